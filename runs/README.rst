Runs
====

Each row is one run of the flow on the full-size design at ``NUM_CARRIERS`` = 8, on the
working outline unless the row says otherwise. Slack is at ss_100C_1v60 for setup and at
ff_n40C_1v95 for hold, with scan flops, clock gates, 5% derates and uncertainty in. Before the
clock tree the clocks are ideal. Overflow is the global router's total on met1 to met4. DRC is
the router's count after detailed routing; the kit's deck found nothing on run 12. A record of each run that decided something is
beside this file.

.. csv-table::
   :header: "run", "change", "stage reached", "WNS (ns)", "TNS (ns)", "hold (ns)", "overflow", "DRC", "cells / utilization"

   1, "first full RTL, 55% outline", placement, +0.565, 0, +0.414, "651,242", n/a, "58.4%"
   2, working outline, placement, +0.485, 0, +0.415, "257,932", n/a, "84,092 placed / 35.0%"
   3, narrowed crossings, placement, +0.674, 0, +0.176, "246,871", n/a, "35%"
   4, channel density cap 30%, placement, +0.640, 0, +0.176, "94,058", n/a, "35%"
   5, "cap 20%, no macro extension in global route", placement, +1.27, 0, +0.10, "9,400", n/a, "35%"
   6, "channel widths 40/80/145/80/40 on run 5", detailed route, -0.90, -5.83, "+0.107 (shift -0.158)", "about 8,100", 0, "73,957 synthesized / 35%"
   7, registered register-read selection, detailed route, +0.283, 0, "+0.121 (shift +0.140)", "3,576", 0, "35%"
   8, "clock tree for 150 ps slew at tt (two tries, stopped)", clock tree, -0.769, n/a, n/a, "14,239", n/a, "1,860 to 2,532 clock buffers"
   9, "tree on extraction-rule estimates, shift mode in repair", detailed route, +0.345, 0, "+0.100 (shift +0.100)", "3,537", 0, "87,633 placed"
   10, scan controls free for design repair, detailed route, +0.403, 0, "+0.111", "3,537", 0, "35%"
   11, repair on extracted wires after routing, detailed route, +0.403, 0, "+0.165 (shift +0.165)", "3,537", 0, "87,845 placed / 36%"
   12, "a free site beside and2_0 (DRC npc.2)", detailed route and sign-off, +0.341, 0, "+0.156 (shift +0.156)", "3,560", 0, "36%"
   13, "55% outline, channels from measured demand", global route, -4.743, n/a, -0.214, "223,812", n/a, "58.5%"
   14, "55% outline, wider east region, channels by column", global route, -5.482, n/a, +0.122, "88,840", n/a, "58.0%"
   15, "55% outline, channels without rows", global route, -8.874, n/a, -0.721, "73,606", n/a, "57.5%"
   16, "tree for 0.20 ns sink slew at ss", detailed route, +0.170, 0, +0.143, "2,409", 0, "36%"
   16c, "as 16, double spacing on the upper half of the tree", detailed route, +0.065, 0, +0.147, "2,959", 0, "36%"
   17, "rewritten gate enables and padded reads (three placements)", detailed route, "-3.870 to +0.409", n/a, "+0.113 to +0.124", "5,759 to 30,558", 0, "36%"
   18, "frozen RTL, tree of 16c, routed repair 20% under the slew limit", detailed route and sign-off, +0.587, 0, +0.147, "2,959", 0, "36%"
   19, "stepping B, ECO on run 18", detailed route and sign-off, +0.591, 0, "+0.126 (0.06 ns uncertainty)", n/a, 0, "0.81% of cells changed"
   20, "release 1.0: run 18 rebuilt in a fresh clone of cbd7ce7, final DEF identical", detailed route and sign-off, +0.587, 0, +0.147, "2,959", 0, "36%"
   21, "release 1.0: run 19 rebuilt on run 20, final DEF identical", detailed route and sign-off, +0.591, 0, "+0.126 (0.06 ns uncertainty)", n/a, 0, "0.81% of cells changed"
   "22", "release 1.1: read groups, 6.50 mm2 outline with the queue tables in the corners, leaf clusters of 30 um, release run of 5788188", detailed route and sign-off, +0.121, 0, +0.151, 176, 0, "70,751 synthesized / 40.8%"
   "23", "release 1.1: stepping B, ECO on run 22", detailed route and sign-off, +0.013, 0, "+0.113 (0.06 ns uncertainty)", n/a, 0, "0.81% of cells changed"
   "24", "release 1.2: scripted clk_sym trunk (H-tree of inverters, group trims) on release 1.1's netlist and outline, release run of 0ff45c1", detailed route and sign-off, +0.665, 0, +0.147, 146, 0, "70,751 synthesized / 40.8%"
   "25", "release 1.2: stepping B, ECO on run 24", detailed route and sign-off, +0.280, 0, "+0.128 (0.06 ns uncertainty)", n/a, 0, "0.73% of cells changed"
   "26", "stepping B rebuilt on run 24 with the sign-off's extraction in its rounds", detailed route and sign-off timing, +0.057, 0, "+0.130 (0.06 ns uncertainty)", n/a, 0, "0.64% of cells changed"
   "27", "spare cells in stepping A (84 clusters, 2,292 cells) on run 24's netlist and outline", detailed route and sign-off, +0.273, 0, +0.125, 124, 0, "70,751 synthesized / 42.0% at placement"
   "28", "stepping A1, metal-only ECO on run 27's spares (attempts a1-1 to a1-3 in 17_stepping_a1.rst)", detailed route, -10.828, -2835, +0.122, n/a, 0, "312 spares used, no cell added, moved or resized"
   "29", "release 1.3: stepping A with spare cells, release run of 75f5124 (repeats run 27)", detailed route and sign-off, +0.273, 0, +0.125, 124, 0, "70,751 synthesized / 42.0% at placement"
   "30", "release 1.3: stepping B, ECO on run 29 with the sign-off's extraction", detailed route and sign-off, +0.202, 0, "+0.102 (0.06 ns uncertainty)", n/a, 0, "0.82% of cells changed"
   "31", "release 1.3: stepping A1, metal-only ECO on run 29's spares", detailed route and sign-off, -10.716, -2906, +0.122, n/a, 0, "312 spares used, no cell added, moved or resized"
   "32", "stepping A with core spare clusters at half the pitch over the ingress and register file (96 clusters, 2,862 cells)", detailed route, +0.564, 0, +0.145, 96, 0, "70,751 synthesized / 42.1% at placement"
   "33", "stepping A1 on run 32's spares, assignment weighted by A's arrivals (attempt d6 in 18_dense_spares.rst)", detailed route and sign-off slack, -2.218, -213, +0.147, n/a, 0, "306 spares and 63 buf_4 used, no cell added, moved or resized"
   "34", "release 1.3, second release run of 45bc9d7: stepping A on release 1.3's spares with the clk_sym tree reworked on the sign-off's extraction (attempt cx5 of 09_clock_tree.rst)", detailed route and sign-off, +0.104, 0, +0.111, 99, 0, "70,751 synthesized / 42.0% at placement"
   "35", "release 1.3, second release run: stepping B, ECO on run 34", detailed route and sign-off, +0.059, 0, "+0.091 (0.06 ns uncertainty)", n/a, 0, "0.67% of cells changed"
   "36", "release 1.3, second release run: stepping A1, metal-only ECO on run 34's spares (mapping m3 of 18_dense_spares.rst)", detailed route and sign-off, -11.876, -4377, +0.111, n/a, 0, "312 spares and 40 buf_4 used, no cell added, moved or resized"
   "37", "stepping A1 with the check one cycle after the beat, on run 34's database (commit 834eb7a, attempt p5 of 19_a1_pipeline.rst)", detailed route and sign-off, -5.687, -103, +0.111, n/a, 0, "427 spares and 40 buf_4 used, no cell added, moved or resized"
   "38", "mended port defects: the RTL with the lanes' configuration copies, release 1.3's flow", detailed route and sign-off, +0.185, 0, +0.121, 215, 0, "72,421 synthesized; insertion window missed by 3 ps, one input port unbuffered, A1's west stock short"
   "39", "run 38 with a clkinv_8 for the four clock gates beyond 500 um and a third inv_2 and fifth nor2_1 in each west spare cluster (attempt t4 of 20_port_defects.rst)", detailed route and sign-off, +0.009, 0, +0.120, 180, 0, "72,421 synthesized / 2,340 spares; sign-off DRC 68 ct.1_b"
   "40", "stepping B, ECO on run 39", detailed route and sign-off, +0.067, 0, "+0.100 (0.06 ns uncertainty)", n/a, 0, "0.82% of cells changed"
   "41", "stepping A1 on run 39's spares: the check with held stream errors (431 gates, 70 flops)", "route of the changed nets, not built", n/a, n/a, n/a, "201 (changed nets)", "2,312 on changed nets", "501 spares used"
   "42", "run 39 with the router's vias on pin ports beside an mcon that the LEF leaves out replaced by their met1 pads (34 vias)", detailed route and sign-off, +0.009, 0, +0.120, 180, 0, "72,421 synthesized; sign-off DRC clean"
   "43", "stepping B, ECO on run 42", detailed route and sign-off, +0.067, 0, "+0.100 (0.06 ns uncertainty)", n/a, 0, "0.81% of cells changed"
   "44", "stepping A1 on run 42, route rounds that free the held wires around walled-in pins", "detailed route, sign-off to LVS", -10.044, -3005, +0.121, n/a, 0, "501 spares used; clock-pin slew 182.5 ps at tt"
   "45", "run 44 with no new flop on a clock leaf of a 1x driver (commits f539851 and fd134cd, the same result)", "detailed route and A1's checks", -11.138, -2210, +0.121, n/a, 0, "501 spares used; a freed trunk net put every clk_sym sink 0.44 ns late"
   "46", "run 45 with the clock tree's wires of a non-default rule never freed as neighbours", detailed route and sign-off, -10.967, -2349, +0.120, n/a, 0, "501 spares used"
   "47", "stepping A1 on run 42 with one shared page-index update selected in the beat's cycle (commit 0fe4899, attempt q1 of 22_a1_shared_index.rst)", detailed route and sign-off, -3.697, -1013, +0.120, n/a, 0, "367 spares used (292 gates, 75 flops)"
   "48", "run 47's map with a drive check after the buffers (13 inverting pairs, 2 mux2_1) and a route whose rounds start from the last round's wiring (commit f794620, attempt s4 of 23_a1_drive.rst)", detailed route and sign-off, -4.462, -1688, +0.120, n/a, 0, "367 spares, 41 buf_4 and 28 drive stages used; route 285 s"
   "49", "run 48's map with a tap check at ss (4 dlygate4sd3_1 and 3 mux2_1 as stages) on CI's rebuild of run 42 (commit 72ec545, attempt t2 of 24_a1_taps.rst)", detailed route and sign-off, -3.748, -1489, +0.120, n/a, 0, "sign-off failed clocks: 163 ps at tt on a leaf with two new sinks"
   "50", "run 49 with clock-leaf load budgets for the new flops (commit 1324b67, attempt t4 of 24_a1_taps.rst)", detailed route and sign-off, -4.236, -1048, +0.120, n/a, 0, "367 spares, 41 buf_4, 28 drive and 7 tap stages; clocks pass; 239 transition pins at ss"

Records: ``01_cell_count.rst`` (runs 1 and 2, and the choice of ``NUM_CARRIERS``),
``02_crossings.rst`` (runs 2 to 4), ``03_first_route.rst`` (runs 5 and 6),
``04_timing_closure.rst`` (runs 7 to 11), ``05_signoff.rst`` (the sign-off runs on runs 11 and
12), ``08_outline.rst`` (runs 13 to 15), ``09_clock_tree.rst`` (runs 16 to 18),
``07_stepping_b.rst`` (stepping B), ``06_mutants.rst`` (the mutant survivors),
``10_signoff.rst`` (the whole sign-off of runs 18 and 19), ``11_release.rst`` (release 1.0,
runs 20 and 21), ``12_release.rst`` (release 1.1, runs 22 and 23), ``13_release.rst`` (release 1.2, runs 24
and 25), ``15_eco_timing.rst`` (stepping B's timing against the sign-off's, run 26),
``16_spares.rst`` (spare cells, run 27), ``17_stepping_a1.rst`` (stepping A1, run 28 and
attempts a1-1 to a1-3), ``14_release.rst`` (release 1.3, runs 29 to 31 and its second release run, 34 to 36),
``18_dense_spares.rst`` (denser spares, runs 32 and 33, attempts d1 to d8, m1 to m4 and the trees fd0 to fs2),
``19_a1_pipeline.rst`` (stepping A1's check one cycle after the beat, run 37 and attempts p1 to p7),
``20_port_defects.rst`` (the mended port defects, runs 38 to 41 and the tree attempts t1 to t5),
``21_pin_vias.rst`` (the ct.1_b faults and stepping A1 routed again, runs 42 to 46),
``22_a1_shared_index.rst`` (stepping A1 with one shared page-index update, run 47 and attempts q1 to q9),
``23_a1_drive.rst`` (stepping A1's drive check and faster route, run 48 and attempts s1 to s8),
``24_a1_taps.rst`` (stepping A1's tap check and clock-leaf budgets, runs 49 and 50 and attempts
t1 to t4). The floorplan attempts of
release 1.1 (base, lim, wk, s, f, h, i, j and k) are in ``08_outline.rst`` and its clock-tree
attempts (a3, d, e and g) in ``09_clock_tree.rst``; they ran on the read-group netlist through
global route or detailed route and are named there rather than numbered here. So are release
1.2's global-route trials (g12a to g12h) in ``08_outline.rst`` and its clock-tree attempts (r1
to r5) in ``09_clock_tree.rst``, as are release 1.3's tree attempts on the sign-off's extraction (cx1
to cx6).
