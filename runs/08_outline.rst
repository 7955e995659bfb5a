Attempts at the 55% outline
===========================

The specification's outline is a 1.6:1 rectangle at 55% starting utilization. The locked limits
hold the die to at most 5,742,000 um² with an aspect between 1.584 and 1.616. The working
outline of run 12 is 3320.3 x 2072.6 um (6.88 mm², 36.5% at the first global placement) and
routes with 3,560 tracks of global-route overflow. Three floorplans were tried in the largest
die that the limits allow, 3018.5 x 1901.3 um (5,739,052 um², 1.588:1), on run 12's netlist.
The die is taken at the low end of the aspect range because the bank field sets the height.
Each attempt ran through placement, the clock tree with its repair and global route with its
repair, with congestion allowed so that timing could be read. None of them routes. The best,
attempt 3, leaves 73,606 tracks of overflow with a quarter of the die over capacity.

Where the area goes
-------------------

In the working outline the four bank rows take 1,666.2 um of the 2,050.9 um core height and the
five channels 384.7 um (40.8, 81.2, 143.8, 81.2 and 37.7 um from the south). Across the core,
the west strip takes 90.2 um, the queue table 479.8 um, the west gap 27.6 um, the bank field
2,104.5 um and the east region 598.0 um. At global route the east region holds 0.617 mm² of
lanes, page state and crossbar (50% of its area), the west 0.415 mm² of ingress, queue table,
registers and scheduler (49% of what the table macros leave), and the channels and column gaps
0.084 mm² under their 20% cap.

The channel demand was counted on run 12's global routes as the nets that cross each channel
at the middle of each bank column. The busiest sections inside the field carry 43, 147, 291, 228
and 63 nets (C0 to C4), and 450 at the east mouth of C2, where the crossbar and the lanes reach
into it. An empty channel with rows loses about 8 of its 20 met1 tracks and 3.5 of its 11 met3
tracks in each gcell to the rails, the grid's via stacks and the router's 20% reserve, which
leaves about 2.8 nets per um. At that rate the channels need about 280 um.

==========================================  =====================  =====================
figure                                      working outline        limit die
==========================================  =====================  =====================
die (um)                                    3320.3 x 2072.6        3018.5 x 1901.3
core (um)                                   3300.0 x 2050.9        2998.3 x 1879.5
core less the macros (mm²)                  2.972                  1.839
height left for the five channels (um)      384.7                  213.4
width left beside the field (um)            1,195.8                893.8
east region with the west kept (um)         598.0                  296.2
cells at the first global placement (mm²)   1.084                  1.06 to 1.08
starting utilization                        36.5%                  57.5 to 58.5%
==========================================  =====================  =====================

The limit die gives up 171 um (45%) of channel height and 302 um (25%) of the width beside the
field. With the west kept as it is, the east region shrinks to 296 um, where its 0.62 mm² of
logic would fill 111% of the rows. With the queue table moved against the west edge, the east
gets 386 um and both sides run at 80 to 85%, while the channels must carry about 30% more nets
per um than they do in run 12. The cell area at the first global placement is 1.06 to 1.08 mm²
rather than the 1.013 mm² of the plan, so this die starts at 57.5 to 58.5%.

Attempt 1: channels from the measured demand
--------------------------------------------

The working floorplan was kept and placed in the limit die, with the channel heights in
proportion to the measured demand instead of the pin-map counts. The edge channels keep 24 um,
one tap row and its two halos, so that rows 1 and 4 never face the core edge with their read
pins. The channels came out at 24.5, 37.7, 73.1, 54.0 and 24.1 um, and the east region at 296.2
um.

The placer could not fit the east logic into 296 um. The page state (0.145 mm²) and 0.09 mm²
of lanes were placed west of the field, in the west strip and around the queue table, so their
query and response nets crossed the field (161 lane nets at the west mouth of C2 alone) on top
of the bank buses. Global route overflowed by 223,812 tracks with 42.7% of the die over capacity,
the worst spot at 1,839% beside the queue table. The west took 117,000 tracks of it, most on
met2 and met4, and 47,000 went to wires that the router drove across macros. Setup and hold
were +0.352 and +0.074 ns after the tree, and -5.593 and -0.515 ns on global routes.

Attempt 2: a wider east region and channel heights by column
------------------------------------------------------------

Attempt 1 showed that the east region sets the outcome, and that the demand in each channel
changes along the field. Two changes followed.

* The queue table stands against the west edge and the west strip goes to the east region,
  which grows to 386.4 um. The clocks, resets and strobe enter through the gap between the two
  table macros, and the encoder and AHB pin groups stay clear of the macros.
* Each bank column gets its own rows 2 and 3. Demand rises eastward in C2 (85, 180 and 291 nets
  in columns 1 to 3) and falls eastward in C3 (228, 185 and 151), so the height needed is set by
  the busiest column, 651 nets in column 3, instead of by the sum of each channel's worst
  section, 774 nets. Every channel section contains the narrower section next to it, so a bus
  that continues along a channel needs no jog at a column gap.

=========  ====  =====  =====  =====  ====
um         C0    C1     C2     C3     C4
=========  ====  =====  =====  =====  ====
column 1   24.5  48.6   32.3   83.9   24.1
column 2   24.5  48.6   59.5   56.7   24.1
column 3   24.5  35.0   86.7   43.1   24.1
=========  ====  =====  =====  =====  ====

The page state now stayed east (0.129 mm² of its 0.134), and overflow fell to 88,840 tracks with
26.6% of the die over capacity. The channels still overflowed on met1 and met3 (106 to 115% of
their tracks), the east region, with its cells at 79% of the rows, took 20,000 tracks, and the
west took 24,000 on met2 and met4. The worst spot (380%) was at the west side of the lower
table macro, where against the die edge each table's write address and selects (``addr0[7:1]``,
``csb0``, ``web0``) face the 10 um margin. Setup and hold were +0.308 and +0.088 ns after the
tree, and -3.103 and -0.133 ns on global routes. The worst paths on global routes end at the
page state's query registers in the crowded east region (-2.7 ns), followed by the queue
table's read enables (-2.1 ns).

Attempt 3: channels without rows between their pin edges
--------------------------------------------------------

In attempt 2 every channel overflowed on its horizontal layers, while its interior, which holds
almost no cells, still carried rails, taps and the grid's via stacks. Rows are now kept only in
three rows along each bank pin edge, for the bank read registers and read-address registers,
and the rest of each channel has none. The router's resources grew by 17,700 met1 and 4,700
met3 tracks. The two table macros are mirrored (R180 below, MY above), so that their nine
write-side pins face the field, and the channel heights by column were taken again from the
demand measured on attempt 2 (C0 to C4 by column 41, 62, 65, then 162, 167, 137, then 103, 177,
317, then 242, 185, 160, then 44, 77, 87 nets).

=========  ====  =====  =====  =====  ====
um         C0    C1     C2     C3     C4
=========  ====  =====  =====  =====  ====
column 1   24.5  51.3   32.3   78.5   26.8
column 2   24.5  51.3   54.0   56.7   26.8
column 3   24.5  37.7   83.9   40.4   26.8
=========  ====  =====  =====  =====  ====

Overflow fell to 73,606 tracks with 24.7% of the die over capacity. The channels overflowed by
22,500 tracks (C1 to C3 at 106 to 112% on met1 and met3), the east region by 12,000 and the wires
across macros by 8,800, while the west rose to 27,900 on met2 and met4. The stacked table
macros span 846 um of height in the middle of the west region and leave only the 27.6 um west
gap for its north-south wires, with the west logic at about 85% of its rows. Setup and hold were
+0.946 and +0.079 ns after the tree, and -2.506 and -0.207 ns on global routes, where the worst
paths again end at the page state's query registers. Repair on global routes made attempt 3
worse. The limit repair buffered 1,269 detoured nets, timing repair then started at -12.0 ns on
``u_queue_table.word1_read_addr`` and ended at -8.874 ns.

Mirrored, each table's read address and select (``addr1[3:1]``, ``csb1``) face the die edge
instead. A rerun with a 15 um strip west of the tables for those pins was worse (109,670
tracks, setup -3.192 ns on global routes and -14.124 ns after repair). The east region, 15 um
narrower, overflowed by 23,600 tracks against 12,200, and the worst spot (1,424%) moved to the
corner of the lower table, where its read pins meet the encoder pins.

Results
-------

Slack is at ss for setup and at ff for hold, in ns. Overflow is the router's last full pass.

.. csv-table::
   :header: "figure", "working (run 12)", "attempt 1", "attempt 2", "attempt 3"

   "die (um)", "3320.3 x 2072.6", "3018.5 x 1901.3", "3018.5 x 1901.3", "3018.5 x 1901.3"
   "die area (um²)", "6,881,745", "5,739,052", "5,739,052", "5,739,052"
   "east region (um)", 598.0, 296.2, 386.4, 386.4
   "utilization at the first placement", 36.5%, 58.5%, 58.0%, 57.5%
   "cells at the first placement, taps out", "84,225", "86,817", "84,564", "83,943"
   "cells at global route, taps out", "86,754", "91,207", "89,096", "90,475"
   "placed setup / hold", "+0.976 / +0.176", "+0.210 / +0.158", "+0.717 / +0.177", "+1.135 / +0.176"
   "after the tree, before repair", "+0.235 / -0.065", "-3.333 / -0.080", "+0.125 / -0.315", "-3.632 / -0.493"
   "after the tree and repair", "+0.373 / +0.081", "+0.352 / +0.074", "+0.308 / +0.088", "+0.946 / +0.079"
   "on global routes", "-2.332 / +0.026", "-5.593 / -0.515", "-3.103 / -0.133", "-2.506 / -0.207"
   "after repair on global routes", "-0.087 / +0.126", "-4.743 / -0.214", "-5.482 / +0.122", "-8.874 / -0.721"
   "overflow (tracks)", "3,560", "223,812", "88,840", "73,606"
   "die over capacity", 1.0%, 42.7%, 26.6%, 24.7%

The overflow by layer is from the router's final report, and by region from the same route
repeated on each clock-tree database with the flow's settings, counted against each gcell's
tracks. "Across macros" counts wires that the router drove over SRAM area.

.. csv-table::
   :header: "overflow (tracks)", "working", "attempt 1", "attempt 2", "attempt 3"

   met1, 335, "54,161", "19,767", "17,173"
   met2, 753, "63,829", "23,243", "19,482"
   met3, 875, "56,983", "23,786", "17,796"
   met4, 206, "46,668", "21,519", "17,850"
   "west of the field", "1,798", "116,792", "23,959", "27,941"
   C0, 0, "1,013", 271, 117
   C1, 5, "6,965", "7,616", "5,823"
   C2, 338, "18,519", "9,876", "7,519"
   C3, 167, "14,237", "6,738", "8,673"
   C4, 0, "4,485", "1,720", 410
   "column gaps", 18, "3,242", "2,346", "1,007"
   "across macros", 9, "47,378", "16,266", "8,788"
   "east of the field", 61, "9,812", "19,950", "12,188"

Verdict
-------

The three attempts moved the overflow between the channels, the east region and the west
without removing it, and in attempt 3 all three still overflow. Beside the macros the limit die
has 1.84 mm², which must hold 1.12 mm² of cells at global route and the channels of the field.
The buses alone need about 280 um of channel with rows and 250 um without, against 213 um, and
the logic beside the field then runs at 80 to 85%. The rerun of attempt 3 showed how tight the
east is, since 15 um less width there added 11,000 tracks of overflow in the east alone.
Closing the outline needs fewer nets across the field or more area than the limit gives. The
read path carries 384 bits from the twelve bank read registers to the crossbar, although eight
lanes take at most 1.5 words a cycle, and the write bus is carried twice, once in each write
channel. Both are architecture changes. The die-area target stays a listed miss, with attempt 3
as its best figure.

Attempts 2 and 3 change the bank field and the unit placement, and would need a review before
either is adopted. The bus assignment is that of run 12 (read data of banks 0, 2 and 4 in C0,
the write bus of pairs 0 to 2 in C1, read data of banks 1, 3, 5, 6, 8 and 10 in C2, the write bus
of pairs 3 to 5 in C3, read data of banks 7, 9 and 11 in C4), and only the heights change by
column. In attempt 3 rows 1 and 4 stand at y 35.4 and 1447.0 um in every column, row 2 at 503.2,
503.2 and 489.6 um, and row 3 at 952.0, 973.8 and 990.1 um in columns 1 to 3. The critical
crossings are no longer than in run 12, measured from pin to pin or to the centre of the
crossbar's cells east of the field.

=================================================  ==============  ==============
crossing (Manhattan distance, um)                  run 12          attempt 3
=================================================  ==============  ==============
read data of bank 7 to the crossbar                2,871           2,770
ingress write register to the din pins of bank 11  2,829           2,731
farthest lane to the read-address pins of bank 7   2,498           2,283
=================================================  ==============  ==============

The queue table keeps its stacking, with the write edges facing each other across the gap at
mid-height, so its read-modify-write loop runs around one macro as in run 12. Against the west
edge, one side of each table macro faces the die margin, its write address and selects in
attempt 2 and its read address and select in attempt 3. Attempt 2's worst spot was at those
pins, and the strip added for them in the rerun of attempt 3 made that corner worse.

Not run
-------

No attempt was detail-routed, extracted or signed off, and each ran on one placer seed, which
moves the overflow by up to 30%. The floorplan check was not run. It would fail attempts 2 and
3 by design, since their banks stand in more than four rows, and attempt 3 also because its
table macros are not in MX and R0. Slack rests on the SRAMs' typical-only timing view and is an
estimate.

Reproducing
-----------

The attempts ran on the flow scripts of commit c93164f with ``runs/08_outline.patch`` applied
to a copy of ``flow/scripts`` (``SCRIPTS_DIR`` on make's command line), with
``GRT_ALLOW_CONGESTION=1 FLOORPLAN_OUTLINE=limit DIE_AREA_LIMIT=5742000 CORE_ASPECT_RATIO=1.587``
and these settings, through ``make global-route``:

==========  ==========================================================================
attempt     settings
==========  ==========================================================================
1           ``CHANNEL_DEMAND="43 147 291 228 63"``
2           ``WEST_STRIP=0 CHANNEL_DEMAND="24 43 29 129 147 118 85 180 291 228 185 151 37 63 62"``
3           ``WEST_STRIP=0 REGISTER_ROWS=3 CHANNEL_DEMAND="41 62 65 162 167 137 103 177 317 242 185 160 44 77 87"``
3, rerun    as attempt 3, with ``WEST_STRIP=15``
==========  ==========================================================================

Attempt 2 ran before the table mirroring was added, which the patch applies below a west
strip of 28 um, so the patch gives attempt 2 with mirrored tables. The patch is not part of
the flow.
