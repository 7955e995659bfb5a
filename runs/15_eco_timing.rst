Stepping B's timing against the sign-off's
==========================================

In release 1.2 stepping B (run 25) read setup +0.280 ns at ss in func on its own extraction,
while the sign-off read +0.094 ns on the same layout. Stepping A (run 24) read +0.665 and
+0.643 ns. Both figures of each stepping were taken from the release build.

Cause
-----

The flow's timing of stepping B and the sign-off's timing of B load the same constraints:
stepping A's SDC with B's appended, the same uncertainties (0.3 ns setup, 0.06 ns hold), the
same drivers on the inputs, case analysis, 5% derates and propagated clocks. Both read the
slow cell Liberty and the SRAMs' typical views with their 10% derate. The flow's copies of
those views differ from the kit's only in the 0.04 ns transition limit, which no arc uses.
The one input that differs is the parasitics. The flow's extraction script extracts with the
router, after the platform's RC script has set via3 and via4 to 0.38 and 0.006 ohm. The
sign-off extracts with OpenROAD from the DEF, with the kit's contact resistances (3.41 and
0.38 ohm).

Read by the flow's timing on run 25's layout, the parasitics give:

.. csv-table::
   :header: "parasitics", "setup, func, ss (ns)"

   "the flow's extraction (router, platform via resistances)", "+0.280"
   "the router's extraction with the kit's via resistances", "+0.277"
   "OpenROAD from the DEF, as between ECO rounds (no via resistances)", "+0.143"
   "the sign-off's SPEF", "+0.093"
   "the sign-off itself", "+0.094"

The sign-off's worst path is the flow's second, from ``u_bank_array.read_word_valid[7]`` to
``g_lane[7].u_lane.u_reader.fifo_data[107]``, through the ECO's buffers ``load_slew28203`` and
``load_slew28204``. The flow read that path at +0.300 ns, and its own worst
(``g_lane[0].u_lane.u_gain.first_times5[12]``, +0.280 ns) the sign-off reads at +0.481 ns. On
the read-word path the sign-off's parasitics make the launch clock 0.18 ns later, the capture
clock 0.17 ns later and the data 0.21 ns slower. The wires are the same, but the sign-off reads
more capacitance on them (0.61 against 0.54 pF on the clock trunk's second stage, 0.174 against
0.161 pF at ``load_slew28203``). The flow's report of run 25:

.. code-block:: text

   4.076    4.076   clock network delay (propagated)
   1.017    9.636 ^ load_slew28203/X (sky130_fd_sc_hd__buf_4)
           12.200   data arrival time
   3.653   13.653   clock network delay (propagated)
            0.300   slack (MET)

The sign-off's:

.. code-block:: text

   174.0044    0.7559    1.0689    9.9467 ^ load_slew28203/X (sky130_fd_sc_hd__buf_4)
                                  12.5867   data arrival time
                       0.0005    13.8217 ^ g_lane[7].u_lane.u_reader.fifo_data[107]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                   0.0943   slack (MET)

The two extractions disagree in both steppings, not only after the ECO. Over the 393
endpoints that are among the 300 worst of either stepping at sign-off, the sign-off's slack
minus the flow's ranged from -0.20 to +0.23 ns in A and from -0.23 to +0.23 ns in B. A's worst
endpoint lies where they differ by 0.023 ns. The lanes' read-word paths read 0.18 to 0.20 ns
short in A too, but had 1.9 ns of slack there, until B's transition buffers made them the worst.
The ECO rounds were exposed in the same way: the first round judged on A's own extraction, and
later rounds on an OpenROAD extraction without the kit's via resistances.

Fix
---

Every parasitic file of the ECO now comes from OpenROAD's extraction of the DEF with the kit's
contact resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm, the extraction
values of the kit's Magic technology file), which is how the sign-off extracts. The first round
reads an extraction of A's final DEF, each later round one of the round before, and stepping B's
three corners are extracted after the last round. The flow's extraction script then only times
B on those files. No constraint was changed. A later ECO on A uses the same extraction step
with its own folders.

On run 25's layout the new extraction equals the sign-off's SPEF at ss net by net (capacitance
and resistance identical on all 89,609 nets), and B's own figure becomes +0.093 ns.

Rerun
-----

Stepping B was rebuilt with the new rounds on a copy of the release build's stepping A
(run 26), by ``make build/stepping_b/6_final_ss.spef``, and the sign-off's timing group then ran
on it (``signoff run signoff/atemoya_sfa_b.toml --only timing``). The first round now starts at A's sign-off figure (+0.642 ns) and finds 519 pins over
the transition limit, where the router's extraction found 670. Round 2 repaired 3 pins and round
3 started clean.

.. code-block:: text

   round 1
   before: transition misses 519 pins, worst -0.27 ns over the limit
   before: slow setup 0.642 hold 0.228
   eco: 330 added, 216 resized, 0 moved of 88618 cells (0.62%)
   round 2
   before: transition misses 3 pins, worst -0.08 ns over the limit
   before: slow setup 0.057 hold 0.233
   eco: 340 added, 223 resized, 0 moved of 88618 cells (0.64%)
   round 3
   before: transition misses 0 pins, worst 0 ns over the limit

B's own timing after the last round, and the sign-off's worst setup end:

.. code-block:: text

   worst slack max 0.057
   worst slack min 0.130

   slack  max  setup  0  0.058224  g_lane[7].u_lane.u_reader.fifo_data[107]$_DFFE_PP_/D  u_bank_array.read_word_valid[7]$_DFF_PP0_/Q

.. csv-table::
   :header: "figure", "run 25 (release 1.2)", "run 25, new extraction", "run 26"

   "setup func ss, B's own (ns)", "+0.280", "+0.093", "+0.057"
   "setup func ss, sign-off (ns)", "+0.094", "+0.094", "+0.058"
   "own minus sign-off (ns)", "+0.186", "-0.001", "-0.001"
   "hold, B's own worst (ns)", "+0.128", "+0.131", "+0.130"
   "hold, sign-off worst (ns)", "+0.131", "+0.131", "+0.130"
   "pins over 1.0 ns (B's own)", "0", "0", "0"
   "cells added / resized / moved", "373 / 273 / 0", "same layout", "340 / 223 / 0 (0.64%)"

B's own setup now lies within 1 ps of the sign-off's, against 186 ps before. Run 26's setup is
36 ps below run 25's. The ECO does not repair setup above zero slack, and the two runs placed
and routed the transition buffers differently. The worst path is the same read-word path into
lane 7, between flops, so the figure does not rest on the SRAMs' typical views.

Only the sign-off's timing group ran on run 26, and all eight of its checks passed (parasitics,
electrical, corners, slack, exceptions, clocks, constrained and sdc):

.. code-block:: text

   figures: period_ns=10 setup_slack_ns=0.058224 hold_slack_ns=0.1299 timed_endpoints=1.1109e+05 exceptions=14 excepted_endpoints=300 max_delays_ns=10
   SIGNOFF PARTIAL atemoya_sfa_b (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The sign-off's equivalence, frozen-object, routing, DRC and LVS checks, the project's ECO checks
(``make eco-checks``, ``make equiv-b``) and B's GDS and hand-off views were not rerun on run 26.
Stepping A's own extraction is unchanged and still differs from the sign-off's by up to 0.23 ns
on single paths.

Release 1.3's second release run
--------------------------------

Stepping A now takes the same extraction, and B's rounds start from it. In runs 34 and 35 the
flow's own figures and the sign-off's compare so:

.. csv-table::
   :header: "stepping", "own setup at ss (ns)", "sign-off setup at ss (ns)", "difference"

   "A (run 34)", +0.104, +0.106, "2 ps"
   "B (run 35)", +0.059, +0.091, "32 ps"
   "A1 (run 36)", -11.876, -11.876, "0 ps"

B's and A1's differences lie within the 50 ps bound. Why B's difference grew from 2 ps
(run 30) to 32 ps was not traced.
