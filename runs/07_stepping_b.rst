Stepping B on run 12
====================

Stepping B was built by ``make stepping-b`` from the routed database of run 12, with that run's
extraction as the start. Under stepping B's constraints (hold uncertainty 0.06 ns and a
transition limit of 1.0 ns on every net) run 12 met setup and hold in both modes but had 1,436
pins over the transition limit, the worst at 1.35 ns. These are long nets that stepping A's
repair had held to 1.5 ns: the write data and address buses from the ingress into the write
channels, and the buffer chains along the west edge of the bank field.

Transition. Each round repairs by sizing and buffering, with the flops and the clock tree held,
and aims 10% under the limit. The first round found 496 nets, resized 346 cells and inserted 338
buffers. A repaired net carries no extracted parasitics until the layout is extracted again,
so later rounds start from an extraction of the round before. The second round found 94 more nets, the third 8,
and the fourth started with no pin over the limit, so the third round is stepping B.

Hold and setup. No round found a hold end under the 0.02 ns margin in either mode, nor a setup
miss, so neither repair changed a cell. The wider uncertainty costs 20 ps of hold against
stepping A, and the new buffers cost setup 0.05 to 0.12 ns, which stays positive.

.. csv-table::
   :header: "figure", "run 12 under B's constraints", "stepping B"

   "pins over 1.0 ns, ss, scan controls free", "1,436 (worst 1.35 ns)", "0"
   "setup WNS func / shift, ss (ns)", "+0.341 / +7.047", "+0.255 / +7.082"
   "hold WNS func, ss / ff (ns)", "+0.256 / +0.136", "+0.237 / +0.143"
   "hold WNS shift, ss / ff (ns)", "+0.238 / +0.136", "+0.210 / +0.143"
   "cells added / resized / moved", "", "452 / 373 / 0"
   "share of run 12's 87,760 cells (fill and taps aside)", "", "0.94% (limit 4%)"
   "hold buffers (share of cell area)", "1,100 (0.41%)", "1,101 (0.41%)"
   "router DRC, antennas, wiring faults", "0, 0, 0", "0, 0, 0"

The run 12 column is the router's timing on run 12's own extraction. The stepping B column is
the start of the fourth round, on OpenROAD's extraction of the third. The extraction of
stepping A's flow on stepping B gives setup +0.222 ns and hold +0.135 ns, with no pin over
the limit. The sign-off gives setup +0.201 ns (func, ss) and +7.082 ns (shift, ss), and hold
+0.140 ns at ff and +0.228 and +0.212 ns at ss (func, shift). Its frozen check counts 443 cells
added, 373 resized and 12 moved against 87,755 placed in run 12, a share of 0.94%.

Three attempts failed before this one:

* With the incremental global router's capacity limit, the repaired nets through the channel
  mouths west of the bank field got guides round a bank, up to 2.4 mm long for 90 um of
  distance. After extraction 39 pins were over the limit (worst 2.23 ns) and setup missed by
  0.453 ns, and two more rounds left 16 pins. The incremental route now ends with
  ``-infinite_cap``, and the detailed router found the tracks on the direct path.
* Rounds on the router's own extraction, aiming 10% under the limit, left 4 pins over it at
  sign-off (``rebuffer17464/A`` 1.018 ns, two SRAM ``csb0`` pins 1.013 ns), which that
  extraction put at 0.885 and 0.890 ns.
* Aiming 15% under the limit on the same extraction (1,385 cells changed, 1.58%) still left 2
  pins over at sign-off, 1.039 ns at ``u_ingress.discard_return_carrier[0]``. That net was not
  changed, but new wires beside it raised its capacitance to 0.140 pF in the sign-off's
  extraction and only to 0.101 pF in the router's. Rounds now start from OpenROAD's extraction
  of the DEF, which gave 0.140 pF on that net as the sign-off does.

The project's own checks on stepping B: ``make eco-checks`` passes (29 flow checks against
stepping B's constraints and the pending list, the share, no flop or macro moved or resized, and
the damaged layout caught), ``make equiv-b`` proves stepping B equal to run 12 register by
register (19,114 registers paired, 4 s), and ``make eco-hold-area`` passes.

``make eco-clock-report`` fails. The tree's cells and nets are stepping A's, but the detailed
router moved a trunk net out of the way of new wires (``clknet_8_3_0_clk_sym``, 1,051 um to
1,123 um, 0.216 to 0.255 pF), which delayed its sinks in the ingress by 0.12 ns. clk_sym then
reaches its sinks from 3.778 to 4.382 ns at ss (mean 3.980 ns), so the skew of 0.604 ns is 4 ps
over the limit of 0.6 ns. Run 12 itself gives 3.767 to 4.263 ns (mean 3.973 ns, skew 0.496 ns),
and the window of 3.5 to 4.0 ns is missed at single sinks in both. Routing the clock nets first
(``-first_nets``) left the trunk as it was, and the worst clock-path slew stays 0.523 ns at ss.

Sign-off on stepping B, in three ``--only`` runs:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   figures: period_ns=10 setup_slack_ns=0.2013 hold_slack_ns=0.13958
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 249.26 ps (at most 150), u_ingress.page_meta[1147]$_DFFE_PP_/CLK; 14457 of 19101 pins over
   PASS  sdc          23 of 23 items passed
   FAIL  goals        4 of 6 items passed
         error bench_carrier_msym_per_s: this run measured no figure bench_carrier_msym_per_s ...
         fail die_area_um2: 6.8817e+06 (at most 5.742e+06)
   figures: ... eco_share_pct=0.94354
   PASS  antenna      1 of 1 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed

The clock-pin slew at tt and the die area are stepping A's open items, which stepping B keeps
with its tree and outline, and the bench figure comes only from a run with the bench.

``make stepping-b`` took 11.4 minutes on 4 threads: 2 to 3 minutes for the first round, 1 to 2
for each later one and 1.5 for each extraction between rounds, then half a minute for the final
extraction and the GDS. Not run on stepping B: the whole sign-off, so the bench, gate
simulation, coverage, mutants, the RTL match, crossings, power, IR drop and the macros and grid
checks are unchecked on it.

Stepping B on run 18 (run 19)
-----------------------------

The same ECO on stepping A's run 18, in the whole ``make signoff`` of commit 5896c39 onwards
(see the README for the run's commit), found 1,135 pins over 1.0 ns (worst 1.24 ns). Two rounds
cleared them and the third started clean. Hold and setup again needed no repair.

.. csv-table::
   :header: "figure", "run 18 under B's constraints", "stepping B (run 19)"

   "pins over 1.0 ns, ss", "1,135 (worst 1.24 ns)", "0"
   "setup WNS func / shift, ss (ns)", "+0.587 / +7.102", "+0.591 (func)"
   "hold WNS func, ss / ff (ns)", "+0.296 / +0.127", "+0.126 (ff)"
   "cells added / resized / moved", "", "413 / 319 / 0"
   "share of run 18's 90,731 cells", "", "0.81% (limit 4%)"
   "clk_sym sinks at ss (ns), skew", "3.573 to 3.910, 0.337", "3.574 to 3.912, 0.338"
   "hold buffers (share of cell area)", "558 (0.27%)", "558 (0.26%)"

The equivalence proof of B against A (``make equiv-b``) passes, and the frozen-object check
finds every flop and macro of A unchanged and catches its damaged case.
