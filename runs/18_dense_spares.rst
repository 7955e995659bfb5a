Denser spares for stepping A1
=============================

Stepping A1 missed setup by 10.7 ns on release 1.3 (runs 28 and 31) because its ingress patch
spread over west clusters 170 um apart, held together by 1x gates and one buf_4 a cluster. Run
32 rebuilds stepping A with core clusters at half the pitch over the ingress and the register
file (design specification, Spare cells), and run 33 is stepping A1 on it. Both ran on 4
threads from release 1.3's synthesis and global placement, which did not change.

Stepping A
----------

The spare stage found 39 core half tiles of 85 um, and the rest of the west, the field and the
east gave 18, 12 and 27 clusters.

.. code-block:: text

   spare clusters     core   west   east  field  total
     west             39     18      0      0     57
     field             0      0      0     12     12
     east              0      0     27      0     27
   spare area by region  spares (um2)  logic (um2)  share
     west              14965.6       375236  3.84%
     field              2387.3        25144  8.67%
     east               5168.7       622241  0.82%
   spare total: 96 clusters, 2862 cells, 22521.6 um2, 2.15% of 1045142 um2 of cells with the spares

.. csv-table::
   :header: "figure", "run 29 (release 1.3)", "run 32"

   "spare clusters (core, west, field, east)", "0, 24, 12, 48", "39, 18, 12, 27"
   "spare cells, area, share of routed cell area", "2,292, 21,065 um², 1.88%", "2,862, 22,522 um², 2.02%"
   "setup / hold on global routes, before / after repair (ns)", "-0.519 / +0.014, +0.076 / +0.128", "-0.806 / +0.002, +0.854 / +0.120"
   "global route over the reserve, after the passes / after repair (GRT-9010)", "83 / 124", "67 / 96"
   "setup / hold extracted (ns)", "+0.273 / +0.125", "+0.564 / +0.145"
   "router DRC / antenna violations, final", "0 / 0", "0 / 0"
   "hold buffers of the cell area", "0.16%", "0.22%"
   "clk_sym from the pin at ss (ns), project's clock report", "3.727 to 3.963, pass", "3.664 to 4.078, fail at 30 sinks"

The floorplan check and the hold-buffer share pass. The project's clock report fails: 30 sinks
(bank read-address registers in the channels, two write clocks of bank SRAMs, and a few
scheduler and register flops) end up to 78 ps past the 4.0 ns end of the window, against none
in run 29. The tree's scripts and settings are unchanged, so the loss comes from the placement
that the new spares leave it. The tree on the dense spares is the subject of the section after
stepping A1's.

Stepping A1
-----------

Each attempt ran the whole A1 chain. The figures are the flow's timing at ss on A1's own
extraction, which is the sign-off's.

.. csv-table::
   :header: "attempt", "stepping A", "change in A1", "setup at ss (ns)", "TNS (ns)", "pins over limits"

   "d1", "core clusters of 25 gates and two buf_4", "an element may take a stronger spare of its kind", -4.48, -1204, 99
   "d2", "as d1", "as d1, and the first buf_4 of a net up to twice the driver's reach away", -3.96, -1262, 110
   "d3", "run 32: xor2_1, mux2_2 and a third buf_4 in each core cluster", "as d2, and A nets with three patch loads or more behind a buf_4 within 60 um of the driver", -4.37, -476, 69
   "d4", "run 32", "as d3, with the annealing weighted by stepping A's arrival of each net", -2.78, -319, 76
   "d5", "run 32", "as d4, isolating within 120 um", -3.02, -142, 65
   "d6", "run 32", "as d5, isolating from two patch loads", -2.22, -214, 43
   "d7", "run 32", "as d6, the isolating buf_4 up to half the span of the patch loads from the driver", -2.33, -163, 49
   "d8", "run 32", "as d7, each buf_4 hop nearer the loads in a straight line", -2.68, -168, 69

The annealing drew in another order on each run, because it walks sets of names whose order
followed Python's hash seed, so neighbouring attempts differ by up to about 0.5 ns for reasons
other than their change. The seed is now fixed (``PYTHONHASHSEED`` in ``eco/a1_logic.mk``). Weighting the nets by stepping A's arrivals took the
most: the map step reads A's arrival at ss of every A net that the patch reads, estimates each
patch net's arrival at the registers at 0.45 ns a level, and weights the nets within 3 ns of the
latest up to five times.

From d3 to d7 the chain of buf_4 that carries the stream error (or, from d4, the stream event)
across the field stopped short of it. The first field cluster lies about 100 um north of the
line to the loads, so by distance along x and y it came no nearer, and one buf_4 drove 2.3 mm
(504 fF at ``spare_w41_buf_4_0/X`` in d6). d8 judges each hop by straight-line distance, and the
chain runs through the four field clusters of the middle channel again. The scripts stand as in
d8.

Run 33 is attempt d6, the best figure. Its worst path starts in A's own ingress logic, which reaches
``_101820_/Y`` at 12.29 ns (9.49 ns in stepping A), and the patch then takes 3.3 ns over three
cells in clusters w25, w21 and w23 to a page-index flop in cluster w03.

.. code-block:: text

   1.001    8.194 ^ rebuffer7513/Y (sky130_fd_sc_hd__inv_4)
   0.512   12.289 v _101820_/Y (sky130_fd_sc_hd__inv_2)
   1.434   13.722 ^ spare_w25_a21oi_2_0/Y (sky130_fd_sc_hd__a21oi_2)
   0.854   14.576 v spare_w21_inv_4_0/Y (sky130_fd_sc_hd__inv_4)
   1.029   15.605 v spare_w23_mux2_2_0/X (sky130_fd_sc_hd__mux2_2)
           15.611   data arrival time
          -2.219   slack (VIOLATED)

Most of the A1 loss now lies in stepping A's own paths. ``net7513`` (driven by ``rebuffer7513``)
takes eight patch loads over 511 um, and no free buf_4 stood within 120 um of its driver once
the nets over their reach had taken theirs, so its inverter went from 0.13 ns in A to 1.00 ns. The
patch also reads A nets that arrive late in A (10.0 ns at ss at the latest), found by signature,
where an earlier net of the same function or a cone taken back to the registers would leave
more of the period.

.. csv-table::
   :header: "figure", "run 31 (release 1.3)", "run 33 (d6)"

   "setup at ss, worst / TNS (ns)", "-10.716 / -2906", "-2.219 / -214"
   "hold at ff (ns)", "+0.122", "+0.147"
   "pins over their transition or capacitance limit at ss", "325", 43
   "nets over their driver's reach / left without a buf_4", "181 / 167", "101 / 14"
   "spares used (buf_4 of them)", "312 + 27", "306 + 63"
   "clusters used by the assignment", 21, 30
   "router faults on changed nets", 0, 0

The sign-off's slack and electrical checks ran on run 33 alone (``--only slack,electrical``).
Setup misses only at ss in the functional mode, and hold, tt, ff and shift pass.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -2.2179 ns (at least 0), u_ingress.skid_count[0]$_DFF_PP0_/Q to spare_w03_dfrtp_1_0/D; 462 of 43716 endpoints miss, by 213 ns in all
   fail slew/func/ss_100C_1v60: 32 pins over; worst spare_e09_a21oi_1_0/B1 2.814 ns (at most 1.5), spare_e06_buf_4_0/A 2.458 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 10 pins over; worst spare_w41_buf_4_0/X 504 fF (at most 353.4), u_regs.carrier_enable[4]$_DFFE_PP0P_/Q 144.9 fF (at most 115.4)
   fail slew/func/tt_025C_1v80: 1 pins over; worst spare_e09_a21oi_1_0/B1 1.853 ns (at most 1.5)

Of the 32 pins over the transition limit at ss, 16 are on west spares, 11 on the register
file's patch in the east and the flops that it reads, and 5 on A cells whose nets the patch
loads. The east clusters, 240 um apart, leave the register file's flops up to 330 um from the
patch cells with no buf_4 within reach.

Stepping A1 on the dense spares and the twin-inverter tree
----------------------------------------------------------

Attempts m1 to m4 ran the A1 chain on run 32's spares with the reworked clock tree of
``09_clock_tree.rst`` (stepping A setup +0.393 ns at ss, attempt fd0 below). Each of them lets A's own nets take their ``buf_4`` ahead of
the patch's nets, the latest in A first. They also isolate every A net that arrives after
8.5 ns at ss in A, and fall back to a free mux2 beside the driver when no buf_4 is left there.
The cone map either keeps the nearest A net of a function (near) or takes the one with the
fewest levels of logic within 100 um of the nearest (early).

.. csv-table::
   :header: "attempt", "reuse", "first buffer of a patch net", "isolating mux2", "setup at ss (ns)", "TNS (ns)", "slew / cap pins"

   "m1", "early", "nearest the loads", "mux2_2 or mux2_1", -2.915, -441, "71 / 13"
   "m2", "near", "nearest the loads", "mux2_2 or mux2_1", -3.734, -65, "25 / 9"
   "m3", "near", "next to the driver", "mux2_2", -3.820, -80, 39
   "m4", "early", "next to the driver", "mux2_2", -3.127, -455, 62

Hold is +0.090 to +0.105 ns at ff in every attempt. Early reuse lowers the latest estimated
arrival at the patch registers from 13.42 to 12.71 ns, and the worst ingress path, but the
earlier nets lie further from the patch and TNS grows sixfold. Near reuse leaves the worst
path in the register file, where a 1x gate crosses the 240 um east clusters twice.

.. code-block:: text

   0.634    9.351 v _077866_/Y (sky130_fd_sc_hd__o22ai_1)
   1.556   11.551 ^ spare_e12_a21oi_1_0/Y (sky130_fd_sc_hd__a21oi_1)
   1.644   14.601 ^ spare_e15_a21oi_1_0/Y (sky130_fd_sc_hd__a21oi_1)
   0.719   16.438 v spare_e12_nand2_1_1/Y (sky130_fd_sc_hd__nand2_1)
          -3.820   slack (VIOLATED)

The chain used to route the patch twice, because the make that had looked at ``6_route.def``
before the map step routed it again afterwards. ``make stepping-a1`` now runs the map in a
make of its own, and the chain took 10 to 11 minutes in place of about 18.

On m3, ``make equiv-a1`` passed and A1's flow checks passed outside the pending list, with the
changed nets routed clean. The frozen check did not run, because the copy of stepping A that
it read had no macro views. The sign-off's slack and electrical checks were not run.

The dense spares under the reworked tree
----------------------------------------

The clock tree was reworked for the sign-off's extraction on release 1.3's spares
(``09_clock_tree.rst``, attempt cx5: 3.603 to 3.904 ns, skew 0.301 ns). Built with run 32's
spares, the same scripts gave a wider tree, and no setting tried met the window. Each attempt
ran from the dense spares' placement through extraction and ``make clock-report``.

=======  =========================================================  ===============  =========  ============
attempt  change against cx5's settings                              ss insertion     skew (ns)  outside
=======  =========================================================  ===============  =========  ============
fd0      none, run 32's spares                                      3.512 to 4.080   0.567      3 sinks
fa1      field groups aimed 0.20 ns early (0.04 before)             3.385 to 3.989   0.604      180 sinks
fa2      field groups aimed 0.12 ns early                           3.507 to 4.016   0.509      1 sink
fb1      field groups hung on the centre net, no field buffer       3.597 to 4.277   0.680      78 sinks
fb2      fb1, field groups aimed 0.12 ns early                      3.582 to 4.168   0.586      6 sinks
fs1      fa2, field group buffers kept to strong cells               3.337 to 3.979   0.642      169 sinks
fs2      fs1, field groups aimed 0.08 ns early                      3.366 to 4.008   0.642      136 sinks
=======  =========================================================  ===============  =========  ============

On fd0 the latest sinks were the write clocks of banks 10 and 11 (4.080 and 4.047 ns) and one
register in the column gap, and per group the field's untrimmed groups, whose trees run north
and south through the column gaps behind a buf_4 chosen by the trim, came out 0.25 to 0.35 ns
later than the rest. Aiming the field early lowered the trimmed field groups too, and so the
earliest sinks (read-word registers in the channels). Without the field buffer the centre
inverter took the field's load and the east run came later. Strong field buffers left the
groups that the trim had raised by sizing early. Stepping A1 on fd0 read -3.585 ns at ss with 34
pins over their limits.

The release therefore keeps release 1.3's spare clusters (84 clusters, 2,292 cells) with the
reworked tree, and A1's mapping of m3 on them. The spare-cell plan in the design specification
stays that of release 1.3. On those spares and the reworked tree the mappings compare so:

.. csv-table::
   :header: "mapping", "setup at ss (ns)", "TNS (ns)", "pins over limits at ss"

   "release 1.3's (run 31's scripts)", -12.284, "", 379
   "m3, isolation by arrival and by loads off", -11.929, "", 301
   "m3, isolation by arrival off", -11.929, "", 301
   "m3 (the release's)", -11.876, -4377, 312

With one buf_4 in a west cluster the isolation finds no free buffer beside the late A drivers, so
switching it off changes little. The miss stays where release 1.3 left it, set by the distance
between the west clusters.

Not run
-------

The sign-off's frozen check passed on run 33 (9 of 9 items, and no cell added, removed, moved
or resized). The whole sign-off of stepping A was not run on run 32, and stepping B was not
rebuilt on it. The equivalence of A1 with the patched RTL and A1's flow checks were not run on
run 33.

