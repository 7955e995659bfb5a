Spare cells in stepping A
=========================

Stepping A now carries the spare clusters of the specification (Spare cells). They are added by
the stage ``4_1_spares`` between global placement and scan stitching, so the placement that
they start from is release 1.2's own. Run 27 is release 1.2's build (run 24) rerun from that
stage on, on 4 threads, with nothing else changed. The figures of run 24 below come from its
own logs, and its placed timing from ``make report`` on its own placement.

What was placed
---------------

The stage found the bank field and its three read channels from the macros, and the tile rule
gave the cluster counts of the plan. The cells were created on their tie nets and set on rows
around each centroid. After detailed placement no spare stands more than 22 um from its
cluster's centre.

.. code-block:: text

   bank field x 529.92 to 2634.42 um, column gaps at 1226.82, 1937.52 um, read channels 10.88 to 46.24, 963.26 to 1074.40, 1977.82 to 2012.80 um
   spare clusters     west   east  field  total
     west             24      0      0     24
     field             0      0     12     12
     east              0     48      0     48
   spare total: 84 clusters, 2292 cells, 21065.2 um2, 2.02% of 1043686 um2 of cells with the spares

In the final layout the spares take 1.88% of the cell area (21,065 of 1,118,274 um², fill and
taps aside). Every one of the 2,292 spares kept its master and name, every input is on its
cluster's tie net, no output is connected, and no other pin or buffer joined a tie net. The
spare flops were free in the clock tree's database and dont_touch in the final one, and the
tree's log has no ODB-0370. Placement repair added the same 105 buffers behind tie cells as in
run 24, so none of them is on a spare tie. The scan chains hold the same 18,978 flops, none of
them a spare, and the scan shift passes through all 16 chains.

The distances below run from each logic cell of the final layout to the nearest cluster
centre, in a straight line.

.. csv-table::
   :header: "cells", "count", "95% within (um)", "farthest (um)"

   "west", "30,871", 101, 471
   "east", "53,523", 96, 125
   "field, all", "4,346", 524, 600
   "field, read channels", "1,930", 337, 358
   "field, column gaps", 475, 441, 472
   "field, write channels", "1,941", 549, 600

The far west cells are in the strips between the queue-table macros and the die edge. In the
field, the read channels come to 358 um against the plan's 350 um. The write channels C1 and
C3 and the middle of the column gaps have no cluster, and their registers lie up to 600 um from
one.

Before and after
----------------

.. csv-table::
   :header: "figure", "run 24 (release 1.2)", "run 27 (spares)"

   "utilization at placement (floorplan check)", "41.2%", "42.0%"
   "setup / hold at placement, ideal clocks (ns)", "+0.690 / +0.176", "+0.704 / +0.176"
   "congestion at placement (total)", 52, 68
   "setup / hold after the tree, before repair (ns)", "+0.438 / -0.252", "+0.440 / -0.249"
   "setup / hold after the tree's repair (ns)", "+0.595 / +0.085", "+0.673 / +0.081"
   "setup / hold on global routes, before repair (ns)", "-0.524 / +0.012", "-0.519 / +0.014"
   "global route over the reserve, after the passes / after repair (GRT-9010)", "82 / 146", "83 / 124"
   "setup / hold after repair on global routes (ns)", "+0.821 / +0.106", "+0.076 / +0.128"
   "setup / hold on routed wires before their repair (ns)", "+0.226 / +0.060", "-0.399 / +0.079"
   "setup / hold extracted (ns)", "+0.665 / +0.147", "+0.273 / +0.125"
   "router DRC / antenna violations, final", "0 / 0", "0 / 0"
   "antenna diodes", 193, 226
   "hold buffers of the cell area", "0.14% (362)", "0.16% (439)"
   "clk_sym from the pin at ss (ns), skew", "3.628 to 3.918, 0.290", "3.727 to 3.963, 0.236"

Global routing is no worse. Setup is the same up to global route and then ends 0.39 ns lower.
The worst extracted paths are the ones that led in run 24: the page-state queries from the
lane readers (``u_page_state.query_beats[28]``, +0.273 ns against +1.045 ns in run 24) and
the reset's buffer chain along C2 to the scheduler (``u_scheduler.queue_pointer[54]``,
recovery +0.352 against +1.012 ns). The query path's cells stand within 2 um of where run 24
placed them, although cluster ``spare_e04`` now stands 15 um from three of them, and repair
left them one size smaller (``a221oi_1``, ``nand4_2`` and ``buf_4`` for ``a221oi_2``,
``nand4_4`` and ``buf_6``). On global routes the repair aims at zero slack, and run 24 ended
0.82 ns above that by chance. In run 27 it stopped at +0.08 ns, and on the routed wires the
reset chain, which had gained ``clkbuf_1`` and ``buf_2`` stages, came to -0.399 ns before the
repair after routing. The loss therefore comes from the path that repair took, not from where
the clusters stand, and the cluster rules were not changed.

Sign-off
--------

The whole sign-off of stepping A ran on run 27 with 8 jobs. Every check that passed on
release 1.2 passed again, among them structure, equivalence with the synthesized netlist and the RTL,
gate simulation, slack, clocks, antennas, routing, DRC and LVS among them. Mutants and goals
stay open for the reasons in ``signoff/pending``. The one failure is the record check, because
setup moved further than the 0.2 ns (2% of the period) that it allows from the recorded
figure.

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.32013, recorded as 0.6433 (within 0.2)
   SIGNOFF FAIL atemoya_sfa (not signed off): 27 passed; failed: record; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults

.. csv-table::
   :header: "sign-off figure", "release 1.2 (run 24)", "run 27"

   "setup slack, func at ss (ns)", "+0.643", "+0.320"
   "hold slack, func at ff (ns)", "+0.151", "+0.122"
   "cell area (um²), placed cells", "1,103,094, 88,604", "1,118,274, 91,258"
   "clk_sym arrival at ss (ns), skew", "4.060, 0.296", "4.225, 0.296"
   "power on the workload at ss (mW)", "244.9", "243.6"
   "static drop", "0.62%", "0.62%"
   "DRC / router violations", "0 / 0", "0 / 0"

The project's own checks also passed on run 27: the clock report, the hold-buffer share, the
floorplan check (the spare flops left out of its scan list by name) with its damaged case
still caught, the flow checks (29 checks, none failed and no unconstrained endpoint), the scan
shift through all 16 chains and the equivalence of the final netlist with the RTL.

Not run
-------

The recorded sign-off figures were not written again. The distances are held to no limit in
CI. The spare flops were held only after the clock tree, as planned, so whether a held flop
would stop this tree builder was not tried. Stepping B was not rerun on this stepping A, and
none of stepping A1's own checks (clock leaves, transitions of its new nets, hold on its new
paths) can run before its patch exists.
