Stepping A1: tap check at ss and clock-leaf budgets
===================================================

Run 48 (commit f794620) met stepping A1's setup aims and left no pin over its limits at ff, but
had 276 pins over the 1.5 ns transition limit at ss against run 37's 268. This record gives the
cause found on run 48's layout, the tap check (attempts t1 and t2, run 49), the clock-leaf
budget that run 49's sign-off called for (attempts t3 and t4), and run 50.

Causes
------

The figures below were read from run 48's layout as CI rebuilt it on commit c4a3ead (the same
final DEF and the same sign-off figures): the sign-off's transition report at ss, grouped by
net on A1's final database, stepping A's nets that the patch reads timed at ss on A's own
database and on A1's, with A's constraints and each flow's extraction, and the patch's paths
through them, all with scratch scripts that are not committed.

* 87 of the 276 pins sat on twelve nets of stepping A that feed one or two patch pins
  directly: nine ingress flops (``page_count[22]``, ``[28]``, ``[33]``, ``[45]`` and
  ``frame_size[1]``, ``[3]``, ``[9]``, ``[11]``, ``[12]``, all ``sdfrtp_1`` with four to seven
  loads of their own) and ``net19682`` (``inv_1``), ``_005789_`` (``inv_2``) and
  ``net21720`` (``buf_1``), with nine to ten loads each. In stepping A these nets carry 11 to
  90 fF at ss. The patch pins, 120 to 600 um from the nearest pin of the net, added 54 to
  152 fF; on the flops that is 0.27 to 0.38 fF per um of that distance (median 0.31), with the
  route's detours. That put the nets at 97 to 242 fF against their drivers' limits of 82 to
  210 fF at ss. The patch's paths from the eleven of them that were timed had 1.6 to 4.3 ns
  of slack at ss.
* The drive check judged these nets at tt, by span alone: the flops stayed under 0.8 of
  their limit, ``net19682`` found no free stage within 180 um, and ``_005789_`` had taken a
  ``buf_4`` 600 um away, beside its patch pin.
* Cluster w08, beside the ingress flops, and w07, w10 and w11 around it had no free
  ``buf_4``, ``inv_2``, ``nand2_2`` or ``mux2_1``. Each still held one free
  ``dlygate4sd3_1``, and w02 and w05 held two free ``mux2_1`` each. The kit's slow library gives
  ``dlygate4sd3_1`` a limit of 100.7 fF and an output transition of 1.70 ns at 115 fF: it can
  drive one far patch pin.
* The rest of the 129 pins on nets of stepping A: ``_034990_`` (18) and ``_036367_`` (6), the
  carrier decode that the check's selection reads with nine and ten patch pins, four 1x and
  2x nets with one or two patch pins (15), and ``net17265`` (3), which the patch does not
  read and the route routed again.
* The 147 pins on the check's own nets: 46 on ``buf_4`` hops, 36 of them on the hops of three
  carrier-decode nets (``_036371_``, ``_035088_``, ``_034988_``), whose ``buf_4`` stand 420 to
  560 um from their drivers because the nearer ones were taken, with eleven loads over 830 to
  940 um; 33 on the outputs of five drive stages; 50 on 25 nets of one load, mostly 1x AOI,
  OAI and NOR spares to a pin one cluster away, routed 1.3 to 1.9 times their half-perimeter,
  46 to 80 fF at ss, whose inputs come from the slow decode hops; and 18 on others.

Attempts
--------

All ran ``make stepping-a1`` on the stepping A of CI's build of c4a3ead (run 42's: setup
+0.009 ns and hold +0.120 ns from the same settings) with run 48's map, and then ``signoff run
signoff/atemoya_sfa_a1.toml --only slack,electrical`` (t3 and t4 also ``clocks``). The figures
are the sign-off's. The tap check is commit 72ec545 and the leaf budget commit 1324b67; both
rules are in ``doc/integration.rst`` (Stepping A1).

.. csv-table::
   :header: "attempt", "change", "route of the changed nets", "setup at ss (ns)", "TNS (ns)", "pins over at ss, tt, ff (transition; capacitance)"

   "t1", "tap check, keep share 0.85: 6 stages, four ``dlygate4sd3_1`` (``net19682``, ``frame_size[3]``, ``page_count[3]``, ``net21720``) and two ``mux2_1`` (``page_count[33]``, ``[40]``)", "157 s", "-3.912", "-1126", "273, 39, 0; 48, 3, 0"
   "t2", "tap check, keep share 0.95: 7 stages, four ``dlygate4sd3_1`` (``net19682``, ``frame_size[3]``, ``page_count[28]``, ``[3]``) and three ``mux2_1`` (``page_count[33]``, ``[45]``, ``net11367``)", "217 s", "-3.748", "-1489", "222, 6, 0; 46, 2, 0"
   "t3", "t2 with the leaf budget at 0.22 ns at ss: 16 of the 75 new flops on other leaves than in t2", "145 s", "-4.035", "-1239", "293, 10, 0; 51, 3, 0"
   "t4", "t2 with the leaf budget at 0.20 ns at ss: 22 new flops on other leaves than in t2", "157 s", "-4.236", "-1048", "239, 11, 0; 46, 3, 0"

In t1 the route freed stepping A's ``_002681_`` (an ``and2b_4`` to 30 loads) beside a
violation and routed it again, and the sign-off read it at 590 fF against 304 at ss and 535
against 469 at tt: 39 pins at tt. The route checks its own violations, not the limits of a
held net that it routes again. t2 was taken as run 49; its keep share lets the check give
``page_count[28]`` and ``[45]`` a stage.

Between run 48 and t2, the nets with a stage account for 30 fewer pins at ss
(``net19682`` 11, ``page_count[33]`` 8, ``[45]`` 6 and ``frame_size[3]`` 5; ``page_count[28]``
kept its 8 and the other two had none). The other 24 come from the route: ``_034990_`` (18),
``page_count[22]``, ``frame_size[12]`` and several of the check's nets dropped under the limit,
and ``page_count[27]`` (8), the second stage of ``eco_n283`` (9) and others rose above it.

Between t2 and t3 the stages are the same and only 16 clock hook-ups differ, yet t3 reads 71
pins more at ss: ``_034990_`` and ``_036367_`` (18 each, both stepping A's carrier decode with
nine and ten patch pins, at 1.48 to 1.63 ns in these runs), the ``buf_4`` hop of ``net7366``
(12), the hop of ``eco_n255`` and the second stage of ``eco_n241`` (9 each) and four ingress
flops rose above the limit. Such nets cross it with all their pins at once, so the count at ss
moves by tens of pins with the route alone. t4 is taken because its route meets the aim at ss;
t3 met every other aim, the clock check included, and its rules differ from t4's only in the
leaf budget's edge.

Run 49
------

Run 49 is ``make stepping-a1`` in a fresh clone at the tree of commit 72ec545 (built from
0bdd03c, whose tree is the same) on CI's build of stepping A, followed by A1's checks (``make
a1-checks a1-clock-report a1-hold-area equiv-a1 scan-shift-a1 scan-shift-a1-detects
stream-bus-a1 handoff-a1``) and its sign-off with ``--record`` (``excerpts/run49_a1.txt``).
Its final DEF is byte for byte attempt t2's; ``make stepping-a1`` took 395 s.

All of A1's own checks passed, but the sign-off failed its clock check: SIGNOFF FAIL, 25
passed, failed clocks, open mutants, slack, electrical and goals. The two new flops on
``clknet_leaf_18_clk_sym_group21966``, an ``inv_2`` leaf with four sinks of stepping A, took
all six of its clock pins to 163 ps at tt against 150 (``spare_w06_dfrtp_1_3/CLK``). The route
drew that leaf 104 um long (74 um in run 48), 23.9 fF of wire at ss against 16.4 in run 48 and
3.1 in stepping A. A1's own clock report had listed the edge, 0.163 ns at tt, and passed it,
since it holds the clock tree to 1.0 ns. The leaf budget (t3, t4) answers this.

Run 50
------

Run 50 is ``make stepping-a1`` in a fresh clone of commit 1324b67 on the same stepping A,
followed by the same checks and the sign-off with ``--record`` (``excerpts/run50_a1.txt``).

Its final DEF is byte for byte attempt t4's. ``make stepping-a1`` took 351 s, its route
165 s in four rounds, which routed 707 changed nets and 2,203 held nets of stepping A beside
violations again. All of A1's checks passed: 29 flow checks with none failed outside the
pending list, the changed nets routed clean, frozen 9/9 with no cell added, removed, moved or
resized, equivalence with the patched RTL, clock window 3.528 to 3.943 ns at ss with skew
0.415 ns (75 new sinks, 3.696 to 3.909 ns, edges at most 0.137 ns at tt, none of them over its
leaf's budget), hold-buffer share 0.20%, scan shift with both damaged cases caught,
``stream-bus-a1`` and an abstract whose 629 pins equal stepping A's. The layout picture ``layout_stepping_a1.png``
is drawn from run 50's final DEF.

==================================  ==========================================
sign-off, run 50                    figure
==================================  ==========================================
verdict                             SIGNOFF OPEN, 26 passed; open: mutants,
                                    slack, electrical, goals
setup                               -4.236 ns at ss on 916 of 45,067 endpoints
                                    (1,048 ns in all); met at tt and ff
hold                                +0.120 ns
transition                          239 pins at ss (worst 3.40 ns), 11 at tt,
                                    none at ff
capacitance                         46 pins at ss (worst 452 fF), 3 at tt, none
                                    at ff
clocks                              pass (run 49: 163 ps at tt, failed)
mutants                             25 of 30
DRC, LVS, routing, antenna, IR,     pass
power, frozen, equivalence
==================================  ==========================================

Against the aims, from run 37 (commit 834eb7a): setup at ss -4.236 ns against -5.687 ns,
met at tt; no transition or capacitance pin over at ff; at ss 239 transition pins against 268
and 46 capacitance pins against 52; at tt 11 against 30 and 3 against 5. The worst path now
runs inside the check, from ``u_ingress.seen_index[0]`` (``spare_w03_dfrtp_1_1``) through the
``buf_4`` hops of ``eco_n80`` in clusters w18 and w19 to ``u_ingress.stream_error``
(``spare_w14_dfrtp_1_1``). The held-error behaviour is unchanged (the RTL patch is as in run
48), and its port-level run, ``stream-bus-a1``, passes on the patched RTL.

CI (``bash .ci/run`` with an empty ``HOME`` in a fresh clone, which runs ``make check``) on
commit bde5d8a, the record commit after 1324b67: 12 passed, 0 failed, 746 s against the aim
of 30 minutes. Its stepping A1 final DEF is byte for byte run 50's.

What stays open
---------------

* Setup at ss misses by 4.24 ns, on the check's paths from stepping A's ingress.
* At ss 239 pins are over the transition limit, within run 37's 268, but by a margin
  that the route alone can erase: t3, with the same stages, read 293. The carrier decode nets
  of stepping A that the check reads unbuffered, the ``buf_4`` hops and the second drive
  stages, each with 9 to 18 pins near the limit, are where the count moves.
* The route frees held nets of stepping A beside its violations and routes them again
  without a check on their limits (t1: ``_002681_`` at 590 fF; run 50: 2,203 held nets
  routed again). Only the sign-off finds such a net.
* The tap check's estimate is the median of run 48's taps; ``page_count[28]`` took a
  ``dlygate4sd3_1`` and is still over, and ``page_count[3]`` took one whose estimated load is
  95 fF against 100.7.
* The leaf budget's edge, 0.20 ns at ss, is an estimate for 0.150 ns at tt by the ratio seen
  on run 49's leaves; A1's own clock report holds the tree to 1.0 ns, and only the sign-off
  checks the 150 ps.
