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

Release 1.1: read groups
------------------------

Release 1.1 reads the twelve banks in four read groups, one for each bank row, so 128 read bits
and 4 read-address buses cross the field instead of 384 and 12 (plan, sections Read path and
Channel wire budget). The attempts below all ran on the new netlist ``build/flow_new/1_synth.v``
through placement, the clock tree with its repair and global route with its repair. Base is the
release 1.0 floorplan on the new netlist. The others vary the outline, the queue-table
arrangement (stacked against the field or in the two west corners), the channel heights, the
west gap and the register rows in the channels. With ``REGISTER_ROWS=3`` a channel keeps rows
only in three rows along each bank pin edge. ``GRT_ALLOW_CONGESTION=1`` was set for every
attempt but base, lim_c1 and lim_c3rows, and those two limit-die attempts stopped at the
router's congestion error (GRT-0116) after their first route. wk_e1 and s65_e3 were stopped by
hand after global route, and no attempt went further.

Utilization is the placed cell area at the end of the first global placement (GPL-1002) with
the tap cells, over the core less the macros. Channel heights are those of the plan that the
floorplan wrote, C0 to C4 from the south.

.. csv-table::
   :header: "attempt", "die (um)", "area (mm²)", "queue table", "west gap (um)", "east region (um)", "C0 to C4 (um)", "rows in channels", "utilization"

   base, "3320.3 x 2072.6", 6.882, stacked, 27.6, 598.0, "40.8, 81.2, 143.8, 81.2, 37.7", full, 35.7%
   lim_c1, "3018.5 x 1901.3", 5.739, corners, 27.6, 386.4, "29.1, 45.8, 66.5, 45.8, 26.3", full, 56.7%
   lim_c3rows, "3018.5 x 1901.3", 5.739, corners, 27.6, 386.4, "29.1, 45.8, 66.5, 45.8, 26.3", 3 a pin edge, 56.3%
   lim_s63, "3161.6 x 1991.0", 6.295, corners, 27.6, 529.5, "42.9, 73.4, 80.3, 73.4, 33.3", 3 a pin edge, 43.9%
   lim_s60, "3085.7 x 1942.1", 5.993, corners, 27.6, 453.6, "36.0, 59.6, 66.5, 59.6, 32.6", 3 a pin edge, 49.8%
   wk_corners, "3320.3 x 2072.6", 6.882, corners, 27.6, 688.2, "40.8, 81.2, 143.8, 81.2, 37.7", full, 35.8%
   wk_e1, "3320.3 x 2072.6", 6.882, "stacked, 70 um apart", 45.1, 580.5, "40.8, 81.2, 143.8, 81.2, 37.7", full, 35.8%
   wk_e2, "3320.3 x 2072.6", 6.882, "stacked, 70 um apart", 45.1, 580.5, "40.8, 81.2, 143.8, 81.2, 37.7", 3 a pin edge, 35.6%
   s65_e3, "3211.7 x 2023.7", 6.499, "stacked, 70 um apart", 45.1, 472.0, "40.8, 78.5, 97.5, 78.5, 40.4", "full, density 40%", 40.9%
   wk_e4, "3320.3 x 2072.6", 6.882, corners, 27.6, 688.2, "40.8, 70.3, 165.5, 70.3, 37.7", 3 a pin edge, 35.4%
   wk_e5, "3320.3 x 2072.6", 6.882, corners, 27.6, 688.2, "40.8, 54.0, 195.5, 54.0, 40.4", 3 a pin edge, 35.5%
   s65_e6, "3211.7 x 2023.7", 6.499, corners, 27.6, 579.6, "36.0, 52.7, 156.2, 52.7, 38.3", 3 a pin edge, 40.9%
   f1, "3320.3 x 2072.6", 6.882, corners, 40.0, 675.7, "40.8, 70.3, 165.5, 70.3, 37.7", 3 a pin edge, 35.4%
   f2, "3260.5 x 2053.6", 6.696, corners, 40.0, 615.9, "38.1, 67.6, 157.4, 67.6, 35.0", 3 a pin edge, 37.9%
   f3, "3211.7 x 2023.7", 6.499, corners, 40.0, 567.2, "35.4, 62.2, 143.8, 62.2, 32.3", 3 a pin edge, 40.8%

Slack is at ss for setup and at ff for hold, in ns, from the flow's own reports on the
global-route estimate. Overflow is given three times: the router's first routes (the first
GRT-9038 line), its final table after the congestion passes, and the congestion report written
after repair on global routes, which is the router's GRT-9010 figure wherever it printed one.
f1 and f2 were rerun in their folders with a reserve of 10% instead of 20% on met2 and met4,
which overwrote the global-route log and congestion report of the first run before they could
be kept. Their first-run slack is from the make log, which kept only the hold on global routes.
The reruns are listed as f1r and f2r, on the same clock-tree databases.

.. csv-table::
   :header: "attempt", "after the tree and repair", "on global routes", "after repair on global routes", "first routes", "after the passes", "after repair"

   base, "+0.362 / +0.077", "-1.487 / +0.000", "-1.632 / +0.112", "60,290", "4,170", "4,269"
   lim_c1, "+0.583 / +0.079", stopped, stopped, "175,155", "65,226", stopped
   lim_c3rows, "+0.479 / +0.095", stopped, stopped, "192,964", "41,256", stopped
   lim_s63, "+0.761 / +0.102", "-1.964 / +0.019", "-4.969 / -0.010", "142,635", "21,631", "25,978"
   lim_s60, "+0.487 / +0.081", "-1.552 / -0.011", "-8.088 / -5.690", "158,694", "21,812", "33,085"
   wk_corners, "+0.712 / +0.083", "-2.915 / -0.222", "-2.000 / +0.122", "68,693", "12,312", "11,867"
   wk_e1, "+0.427 / +0.087", "-2.240 / -0.090", "-6.323 / +0.116", "119,565", "38,332", "35,456 or more"
   wk_e2, "+0.400 / +0.094", "-4.845 / +0.043", "-1.122 / +0.109", "141,249", "3,593", "3,235"
   s65_e3, "+1.294 / +0.081", "-6.120 / -0.166", "-2.384 / +0.115", "125,289", "42,292", "41,981"
   wk_e4, "+0.255 / +0.082", "-0.882 / -0.215", "-0.190 / +0.107", "143,214", 92, 134
   wk_e5, "+0.303 / +0.085", "-1.042 / +0.013", "-1.042 / +0.114", "102,120", 877, "1,179"
   s65_e6, "+0.217 / +0.085", "-7.042 / -0.212", "-2.969 / +0.118", "136,723", "10,041", "9,883"
   f1, "-0.633 / +0.087", "not kept / +0.023", "+0.297 / +0.114", not kept, not kept, not kept
   f1r, "-0.633 / +0.087", "-1.538 / +0.037", "+0.018 / +0.115", "120,647", 52, 84
   f2, "+0.789 / +0.082", "not kept / +0.002", "-0.194 / +0.112", not kept, not kept, not kept
   f2r, "+0.789 / +0.082", "-0.806 / -0.018", "+0.535 / +0.117", "107,126", 44, 44
   f3, "+0.994 / +0.082", "-1.599 / -0.050", "-2.357 / +0.093", "150,458", "10,765", "10,442"

In lim_c1 the router's last GRT-9038 line before the error gave 65,924 tracks and in lim_c3rows
41,950. Both also reported an edge that the route cannot cross:

.. code-block:: text

   lim_c1:     784 nets must cross the edge of the area from (683.1, 600.3) to (1904.4, 1393.8) um,
               but at these settings the router counts 529 tracks across it
   lim_c3rows: 918 nets must cross the edge of the area from (0.0, 0.0) to (524.4, 1901.3) um,
               but at these settings the router counts 751 tracks across it

Overflow by region
~~~~~~~~~~~~~~~~~~

``flow/scripts/overflow_regions.py`` adds up the congestion report by the gcell centre against
the floorplan's plan. West counts x west of the west gap and is split into the band of each
table macro's height with 20 um above and below it, and the rest. The channels count inside the
field only, the east mouth is the first 20 um east of the field and the east region the rest.
Over macros counts gcells inside an SRAM. The report's congestion figure is the overflow
against the router's adjusted capacity and adds up to the router's own total, while the capacity
and usage beside it are not on the same basis. The report gives no layer. It holds at most
10,000 entries of each direction, which cut off lim_c1 and wk_e1, so their totals are lower
bounds. lim_c1 and lim_c3rows are counted at the error, the others after repair, and f1 and f2
from their reruns.

.. csv-table::
   :header: "attempt", "west, tables", "west, rest", "west gap", C0, C1, C2, C3, C4, "column gaps", "east mouth", east, "over macros", total

   base, "1,515", 336, "1,196", 0, 18, 3, 55, 0, 128, 24, 856, 138, "4,269"
   lim_c1, 451, 417, "2,594", 9, "6,957", "17,160", "7,649", 12, "3,947", 201, "4,817", "12,400", "56,614"
   lim_c3rows, 818, 886, "1,720", 47, "4,295", "15,777", "1,572", 380, 254, 306, "7,103", "8,098", "41,256"
   lim_s63, "1,573", "2,351", "3,217", 0, 4, "7,806", 228, 16, "1,882", 184, 108, "8,609", "25,978"
   lim_s60, "2,518", "3,286", "3,947", 17, 490, "1,798", "3,681", 1, "1,260", 3, 94, "15,990", "33,085"
   wk_corners, 0, 1, 4, 0, 274, "8,653", 126, 0, "1,972", 260, 567, 10, "11,867"
   wk_e1, "12,446", 493, "5,237", 89, 317, 60, "1,779", 0, "2,545", 59, "2,279", "10,152", "35,456"
   wk_e2, "1,371", 183, 502, 0, 30, 19, 3, 0, 544, 13, 508, 62, "3,235"
   s65_e3, "5,567", "1,031", "3,425", 56, "1,063", "8,361", "5,374", 63, "2,087", 474, "12,408", "2,072", "41,981"
   wk_e4, 8, 14, 55, 3, 4, 2, 5, 0, 0, 2, 41, 0, 134
   wk_e5, 0, 20, 86, 0, 740, 5, 163, 0, 78, 0, 11, 76, "1,179"
   s65_e6, 54, 60, "1,564", 0, "1,775", 40, "3,660", 0, "1,219", 45, 658, 808, "9,883"
   f1r, 4, 11, 24, 0, 13, 2, 0, 0, 0, 1, 24, 5, 84
   f2r, 2, 14, 20, 1, 3, 0, 0, 0, 0, 0, 2, 2, 44
   f3, 917, "1,158", "3,073", 0, 348, 19, 106, 0, 222, 141, "3,098", "1,360", "10,442"

Worst paths
~~~~~~~~~~~

The worst setup endpoints were taken from each ``5_2_grt.odb`` with the flow's global-route
estimate (``estimate_parasitics -global_routing``), which gives the same worst slack as the
flow's log after repair. The database is saved after repair, so the paths before it were not
seen. The placement estimate reads the same wk_e4 database at +0.212 ns against -0.190 ns. f1
and f2 were read from a copy of their first-run databases taken before the rerun finished.
lim_c1 and lim_c3rows have no global-route database and were read after the clock tree with the
placement estimate.

* The slowest endpoints of s65_e6, f3, lim_s63 and lim_s60 are the scheduler's ``meta`` and
  ``mode_invalid`` registers (-2.357 to -8.088 ns). wk_corners ends at
  ``u_scheduler.mode_gain[10]`` (-2.000 ns) and ``u_bank_array.read_word[266]`` (-1.633 ns).
* wk_e1 ends at the ingress pair enables ``u_ingress.write_pair_en`` (-6.323 ns) and s65_e3 at
  the page state's query registers ``u_page_state.query_last`` (-2.384 ns).
* base ends at ``u_regs.credit_data_q[0]`` to ``[5]`` (-0.767 to -1.632 ns), wk_e2 at
  ``g_lane[2].u_lane.ticket_cus_after`` (-1.122 ns) and wk_e5 at ``u_ingress.walk_page[1]``
  (-1.042 ns).
* wk_e4 ends at ``u_regs.hs_rdata[2]`` (-0.190 ns), followed by ``u_ingress.walk_page`` and
  ``u_regs.underrun_clear`` within -0.07 ns.
* In f2 the worst endpoints are reset recovery at the queue table's ``queue_nonempty``,
  ``queue_carrier`` and ``queue_enabled`` registers (-0.194 ns), while ``clk_sym`` meets with
  +0.044 ns at ``g_lane[5].u_lane.ticket_cus_after[12]``. f1 meets everywhere, with
  ``u_page_state.query_beats[38]`` at +0.297 ns.
* After the tree, lim_c1 meets with +0.583 ns at ``u_ingress.walk_page[1]`` and lim_c3rows with
  +0.479 ns at ``g_lane[5].u_lane.ticket_cus_after[12]``.

What limited each attempt
~~~~~~~~~~~~~~~~~~~~~~~~~

The limit die fails in the channels. lim_c1 overflows C1 to C3 by 31,800 tracks and drives
12,400 over the macros, and rows only along the pin edges (lim_c3rows) take C1 and C3 down but
leave C2 at 15,800 and move 7,100 into the east region. At 6.0 and 6.3 mm² global route finishes
with congestion allowed, but the overflow moves over the macros (8,600 and 16,000) and into the
west and its gap, and repair on global routes makes the timing worse (-4.969 and -8.088 ns, hold
-5.690 ns in lim_s60).

Base, the release 1.0 floorplan, ends at 4,269 tracks, mostly in the west beside the stacked
tables (1,515) and in the west gap (1,196). In the working outline, moving the tables to the
corners (wk_corners) clears the west but leaves C2 at 8,700 tracks with the middle channel at
143.8 um. Stacked tables with a 70 um gap and a 45 um west gap (wk_e1) crowd the west beside the
tables (12,400) and the wires over the macros (10,200). Register rows at the pin edges bring the
same floorplan down to 3,235 (wk_e2). With corner tables, register rows at the pin edges and the
middle channel widened to 165.5 um at the cost of the write channels (wk_e4), 134 tracks are
left, with no region above 55. At 195.5 um (wk_e5) the 54.0 um write channels take C1 to 740.

At 6.5 mm² the stacked floorplan (s65_e3) overflows in the 472 um east region (12,400) and in C2
and C3, and the corners floorplan (s65_e6) in C3 (3,660) and C1 (1,775). f3 has the settings of
f1 in 6.5 mm² at the 20% reserve and overflows in the west gap and the east region (about 3,100
each). With the lower reserve on met2 and met4, f1 and f2 leave 84 and 44 tracks.

Routing reserve
~~~~~~~~~~~~~~~

The global route now keeps 20% of met1 and met3 in reserve and 10% of met2 and met4, instead of
20% on every layer. The reserve stands for tracks that detailed routing loses to pin access, and
the vertical met2 and met4 carry no pin access of the cells. On the die of f1 this raises the
router's derated met2 resources from 664,971 (wk_e4) to 728,679 (f1r) and those of met4 from
292,434 to 333,183. The first f1 and f2 runs lost their overflow to the reruns. After repair on
global routes f1 went from +0.297 to +0.018 ns and f2 from -0.194 to +0.535 ns, with hold at
+0.112 to +0.117 ns in all four, and the reruns end at 84 and 44 tracks against 134 for wk_e4,
which has the die and channels of f1 with a 27.6 um west gap.

Later attempts
~~~~~~~~~~~~~~

The later attempts ran on the same netlist at the new reserve, with the queue tables in the
corners and three rows along each bank pin edge. From i1 on (after h1 to h3), the strips between
each corner table and the die edge take the channels' density cap, and the clock tree's root delay
adds a cell only while the mean insertion delay is short of the target by more than three quarters
of a step (half before). From j1 on the router has 100 congestion passes instead of 30. Rerun that
way as f2x and i3x, i1 and i3 stopped after passes 26 and 11 as before with exactly the same
figures, so the reruns are not listed. The floorplan's stage key does not record DIE_AREA, so the
table gives the die that the floorplan wrote. Settings are the channel widths asked for and the
placer seed where it is not 1. j2 finished like the others, and its overflow after repair is the
sum of the congestion report, because the router printed no total.

.. csv-table::
   :header: "attempt", "die (um)", "area (mm²)", "west gap (um)", "C0 to C4 (um)", "settings", "utilization", "first routes", "after the passes", "after repair", "after the tree and repair", "on global routes", "after repair on global routes"

   h1, "3260.5 x 2053.6", 6.696, 55.2, "38.1, 67.6, 157.4, 67.6, 35.0", "40 70 165 70 40", 38.0%, "109,952", 838, 788, "+0.872 / +0.087", "-0.495 / +0.026", "+0.284 / +0.109"
   h2, "3260.5 x 2053.6", 6.696, 40.0, "38.1, 67.6, 157.4, 67.6, 35.0", "40 70 165 70 40, seed 2", 37.7%, "117,668", 240, 266, "+0.183 / +0.082", "-0.789 / +0.015", "+0.453 / +0.095"
   h3, "3236.1 x 2037.3", 6.593, 55.2, "35.4, 62.2, 149.2, 62.2, 40.4", "40 70 165 70 40", 39.4%, "128,815", "1,782", "1,633", "+0.711 / +0.081", "-4.055 / +0.023", "-1.627 / +0.105"
   i1, "3260.5 x 2053.6", 6.696, 40.0, "38.1, 67.6, 157.4, 67.6, 35.0", "40 70 165 70 40", 37.6%, "127,006", 723, 657, "+0.400 / +0.080", "-0.946 / -0.292", "+0.047 / +0.126"
   i2, "3260.5 x 2053.6", 6.696, 40.0, "38.1, 67.6, 157.4, 67.6, 35.0", "40 70 165 70 40, seed 2", 37.6%, "139,682", 121, 264, "+0.202 / +0.080", "-0.849 / -0.019", "+0.219 / +0.113"
   i3, "3236.1 x 2037.3", 6.593, 40.0, "35.4, 62.2, 149.2, 62.2, 40.4", "40 70 165 70 40", 39.4%, "115,122", 352, 189, "+0.644 / +0.082", "-0.140 / -0.189", "+0.301 / +0.122"
   j1, "3236.1 x 2037.3", 6.593, 40.0, "35.4, 75.8, 122.0, 75.8, 40.4", "40 85 135 85 40", 39.5%, "117,119", 96, 150, "+0.319 / +0.081", "-0.441 / +0.041", "-0.011 / +0.122"
   j2, "3236.1 x 2037.3", 6.593, 40.0, "35.4, 73.1, 132.9, 73.1, 35.0", "40 80 145 80 40", 39.1%, "174,689", "6,329", "9,750", "+0.443 / +0.079", "-2.796 / -0.081", "-0.669 / +0.126"
   j3, "3211.7 x 2023.7", 6.499, 40.0, "35.4, 73.1, 116.6, 73.1, 37.7", "40 85 135 85 40", 41.0%, "138,653", 317, 298, "+0.364 / +0.080", "-1.361 / +0.058", "+0.723 / +0.127"
   k1, "3211.7 x 2023.7", 6.499, 40.0, "35.4, 83.9, 111.1, 70.3, 35.0", "40 95 125 80 40", 40.8%, "133,598", 70, 195, "+0.232 / +0.085", "-0.595 / +0.008", "+0.301 / +0.114"
   k2, "3211.7 x 2023.7", 6.499, 50.1, "35.4, 83.9, 111.1, 70.3, 35.0", "40 95 125 80 40", 40.7%, "153,117", "1,008", 900, "+0.358 / +0.083", "-1.660 / -0.090", "+0.301 / +0.101"
   k3, "3236.1 x 2037.3", 6.593, 40.0, "38.1, 86.7, 113.9, 73.1, 37.7", "40 95 125 80 40", 39.4%, "134,427", "1,548", "2,379", "+0.515 / +0.081", "-1.898 / +0.010", "+0.239 / +0.114"

A wider west gap did not help. h1 (55 um) ends at 788 tracks against 44 and 266 for f2r and h2,
and k2 (50 um) at 900 against 195 for k1, with 99 tracks in the gap itself against 61. At 6.593 mm²
h3 (55 um) misses setup after repair by 1.627 ns, while i3, with 40 um and the corner strips
capped, ends at 189 tracks with setup met. Moving height from the middle channel to the write
channels gives 150 tracks in j1 and 298 in j3 (6.499 mm²), but j1 misses setup by 0.011 ns. j2
and k3 end at 9,750 and 2,379 tracks, 7,766 and 2,036 of them in C3, although C3 is as tall as in
j3, so the overflow of one write channel varies between neighbouring requests about as much as
between seeds.

The overflow by region after repair, counted as above:

.. csv-table::
   :header: "attempt", "west, tables", "west, rest", "west gap", C0, C1, C2, C3, C4, "column gaps", "east mouth", east, "over macros", total

   i3, 0, 8, 29, 15, 39, 12, 45, 0, 11, 2, 22, 6, 189
   j3, 0, 0, 51, 0, 133, 6, 2, 0, 13, 0, 92, 1, 298
   k1, 0, 0, 61, 0, 15, 0, 75, 0, 0, 0, 25, 19, 195
   k2, 0, 9, 99, 2, 425, 52, 24, 0, 37, 11, 218, 23, 900
   k3, 15, 7, 195, 0, 8, 4, "2,036", 2, 88, 1, 5, 18, "2,379"

On the global-route databases after repair k1 and j3 meet setup. The worst endpoint of k1 is the
reset recovery of ``u_ingress.update_previous[6]`` (+0.301 ns), followed in ``clk_sym`` by
``u_page_state.query_beats[41]`` (+0.316 ns), and that of j3 is ``g_lane[3].u_lane.ticket_fits``
(+0.723 ns). When repair started they were ``u_regs.control_data_q[3]`` (-0.595 ns, 39 endpoints
failing) and the recovery of ``u_ingress.walk_page[4]`` (-1.107 ns, 616 endpoints).

Outline chosen
~~~~~~~~~~~~~~

The release takes k1, asked at 6.5 mm², with a die of 3211.7 x 2023.7 um (6.499 mm²), channels
asked at 40, 95, 125, 80 and 40 um and a 40 um west gap. Three later attempts have this die and
all met setup after repair on global routes, and k1 leaves the fewest tracks: 70 after the passes
and 195 after repair, in C3 (75), the west gap (61), the east region (25), over the macros (19)
and C1 (15), 166 of them horizontal.

No attempt reached zero overflow. On one outline, a second placer seed moved the overflow after
repair from 44 (f2r) to 266 (h2) and from 657 (i1) to 264 (i2), and setup after repair from
+0.535 to +0.453 ns and from +0.047 to +0.219 ns. A single run therefore does not separate k1
from i3 (189 tracks), j1 (150) or j3 (298). It stands as the smallest die that met setup, with an
overflow among the lowest seen.

Not run
~~~~~~~

No attempt was detail-routed, extracted or signed off. Only the outlines of f2 and i1 ran on a
second placer seed (h2 and i2), and every other figure rests on one placement. The floorplan
check was not run on these attempts. The first-run overflow and global-route log of f1 and f2
are lost, as is their setup slack on global routes before repair, and their regions are those of
the reruns. Of the later attempts only j3 and k1 had their paths read. The paths before repair on
global routes were not read, beyond the first row of the repair in j3 and k1, and those of
lim_c1 and lim_c3rows rest on the placement estimate after the tree. The congestion report
carries no layer, so the regions are not split by layer. Slack rests on the SRAMs' typical-only
timing view and is an estimate.

Release 1.2
-----------

The third attempt at the limit die was made on paper. The plan compares two arrangements there,
four columns of three banks over a logic band and the three-by-four field with the control beside
the lanes, each with its channel budget and the density of its regions (``doc/plan.rst``,
Arrangements at the specification's outline). Neither passes: the first leaves the band at 106%
of its rows, and the second needs 243.6 um of channels against 213.4 (202.8 with chained read
buses) and starts its east region at 78% with the lanes and page state alone. No arrangement was
placed, since a band at 106% cannot be legalized. The release keeps the outline of release 1.1.

Global route on the release outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's congestion passes end on their own once every edge that is over the reserve still
has free tracks beneath it. On the release database they stopped after pass 26 whatever limit was
set (60, 100, 200, or 200 with the early end off), so more passes do not reach zero. A second full
global route after repair ended at 147 tracks, against 176 for the incremental update.

The trials below ran from release 1.1's netlist and settings with one change each, through
placement, the tree and global route. Overflow is in tracks over the reserve, after the passes and
after repair on global routes.

.. csv-table::
   :header: "trial", "change", "seed", "after the passes", "after repair", "setup after repair (ns)"

   release, "none (run 22)", 1, 88, 176, "+0.052"
   g12a, "C3 90 um, C2 115 um", 1, 121, 128, "+0.037"
   g12b, "as g12a, column gaps 40 um", 1, 22, 47, "+0.054"
   g12c, "as g12b", 2, "10,989", "not read", ""
   g12d, "column gaps 40 um", 1, "1,483", "not read", ""
   g12e, "bank registers held in the channel rows", 1, "", "8,372", ""
   g12f, "as g12e", 2, "", "37,812", ""
   g12g, none, 2, "global route stopped (GRT-0116) at 34,001", "", ""
   g12h, none, 3, 530, 488, "+0.009"

On seed 1 the taller third channel and the wider column gaps took the overflow from 176 to 47
tracks, but the same floorplan on seed 2 ended the passes at 10,989. The release settings
themselves do not route on seed 2: the placer split the ingress the other way (1,824 of its
registers east against 798 on seed 1), pulled three lanes partly into the field and the west, and
every channel overflowed (C3 11,633, C2 9,338, C1 4,530, C0 3,849 tracks). Holding the bank
registers in the channel rows (g12e, g12f) spread them along the channels and moved the overflow
into the column gaps and over the macros. Holding whole units on their side of the field by
regions did not place at all, because the placer gives a region's area to its members alone
and left the rest of the logic the channels (GPL-0301).

The release therefore keeps release 1.1's floorplan and seed, whose overflow is among the lowest
seen, and the global-route-overflow row stays in ``signoff/pending``. The seeds show that the
release outline routes on some placements only. The fixes that would make it robust act on the
placement of the split units, which the plan's east-west control section measures, and no trial
here held them.

Not run: the after-repair figures of g12c and g12d, which were stopped once their passes ended
far above the release, and any detailed routing of these trials.
