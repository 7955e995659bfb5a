Clock tree for the clock-pin slew, and the gate-enable rewrite
==============================================================

Run 12 met setup and hold but not the sign-off's 150 ps limit on register clock pins at tt
(259 ps, 14,455 of 19,101 pins over), and its ``clk_sym`` sinks spread from 3.767 to 4.263 ns at
ss, so the insertion window of 3.5 to 4.0 ns held on the mean only. ``make clock-report`` now
judges every sink, and on run 12 it fails:

.. code-block:: text

   FAIL ss func: clk_sym sinks from 3.767 to 4.263 ns, outside 3.5 to 4.0 ns at 4337 sinks
   FAIL ss shift: clk_sym sinks from 3.767 to 4.263 ns, outside 3.5 to 4.0 ns at 4337 sinks

Sink slew
---------

On run 12 the tt slew at a register clock pin is 1/1.51 to 1/1.84 of its ss slew (median
1/1.61). The leaves were therefore built for 0.20 ns at ss (``CTS_MAX_SINK_SLEW``), of which the
tree builder keeps a tenth for routing. Trees built for 0.18 to 0.22 ns took 1,800 to 3,900
buffers, and their latency moved by up to 0.5 ns from one aim to the next without a trend
(3.53 to 4.03 ns at the tree stage), so the aim was not tuned further. Wider buffer spacing,
clkbuf_16 trunks or leaves, copies of the clock gates and a skew limit with reserve gave no
earlier tree (3.62 to 5.70 ns). Routed, the 0.20 ns tree keeps every register clock pin under
0.12 ns at tt and the SRAM clock pins under 0.15 ns.

Spread after routing
--------------------

The tree builder's estimate of run 16's spread was 0.12 ns, and the routed tree spread over
0.39 ns. Per sink, the routed insertion delay is the global-route estimate plus 0.83 ns within
33 ps (standard deviation), so the spread is already there at global route, where the late
sinks sit behind the register-group gates of ``sfa_regs`` and at the channel mouths. Upsizing
the drivers of the late leaves on the global routes (three rounds, about 600 drivers) moved nothing,
because the delay accrues above the leaves. A tree balanced on the flow's wire values instead of
the extraction rules had 0.10 ns of spread at the tree stage but 0.44 ns routed (run 16b).
Double spacing on the upper half of the tree (``CTS_NDR = half``) cut the coupling that the
routed trunk picks up beside dense logic and brought the spread to 0.34 ns (run 16c); on the
root levels only it gave 0.38 ns (run 16d).

Gate enables
------------

The lane and register-group clock gates take their enable with the inverted symbol reset, which
comes from the end of the reset's buffer tree. They were rewritten with the enable from a flop
beside each gate that is set in reset, and the reads past the ends of the ingress walker's and
the queue table's link tables were padded into range (commit fb0f03a). That RTL passed the
bench, coverage, scan shift and the four-state check, and its equivalence proof passed without
the reference's X as don't-care. Its netlist, however, placed far worse on the working outline:
the west region overflowed at placement by 6,600 to 37,000 tracks against 3,100 for the
frozen RTL, whichever of the rewritten files was taken back alone or in threes, and global
placement split the queue table and register logic across the two table macros. Run 17 records
the attempts on it. The one that routed (placement density 0.58) met setup and hold, but its
clock nets detoured round the congestion, so skew rose to 0.636 ns, 195 sinks came out over
4.0 ns and five register clock pins reached 0.185 ns at tt. The frozen RTL routes with the new
tree and meets the window, and the reset-to-gate path meets setup after repair (run 18), so stepping A keeps the frozen RTL and the rewrite stays in the history.

.. csv-table::
   :header: "run", "netlist", "tree", "placement density", "overflow at global route", "setup / hold (ns)", "clk_sym at ss (ns)", "worst clock pin at tt (ns)"

   12, frozen, "stock aim (0.33 ns)", 0.60, "3,560", "+0.341 / +0.156", "3.767 to 4.263", 0.313
   16, frozen, "0.20 ns, rules", 0.60, "2,409", "+0.170 / +0.143", "3.656 to 4.042", "0.148 (SRAM), 0.115"
   16b, frozen, "0.20 ns, flow wires", 0.60, "2,957", "+0.263 / +0.137", "3.642 to 4.079", "0.130 (SRAM), 0.116"
   16c, frozen, "0.20 ns, double spacing, half", 0.60, "2,959", "+0.065 / +0.147", "3.573 to 3.912", "0.146 (SRAM), 0.115"
   16d, frozen, "0.20 ns, double spacing, root", 0.60, "2,670", "+0.167 / +0.151", "3.637 to 4.013", "0.149 (SRAM), 0.115"
   17, rewritten, as 16c, 0.60, "30,558", "-4.491 / +0.124 on global routes", n/a, n/a
   17b, rewritten, as 16c, 0.55, "6,740", "-3.870 / +0.116", n/a, n/a
   17c, rewritten, as 16c, 0.58, "5,759", "+0.409 / +0.113", "3.559 to 4.195", 0.185
   18, frozen, "as 16c, routed repair 20% under the slew limit", 0.60, "2,959", "+0.587 / +0.147", "3.573 to 3.910", "under 0.15"

Runs 16 to 16d took the placement of the frozen RTL from the flow of commit 1765057 with the
tree settings in the table (16b and 16d with ``CTS_NDR`` none and root_only, 16b with the
extraction rules sourced after the tree); 17 to 17c ran the rewritten RTL of commit fb0f03a
with the settings of commit 7594c66 and ``GRT_ALLOW_CONGESTION = 1`` from 17b on. Run 18 is the
flow of the final commit. On run 18 before that margin the sign-off's electrical check found
four pins over the 1.5 ns limit (worst 1.537 ns at ss), which the repair on the routed wires,
on the router's own extraction, had passed, so that repair now keeps slews 20% under the
limits. The sign-off's clocks, slack and electrical checks then passed on run 18, with setup
+0.544 ns and hold +0.148 ns. Two other attempts on the rewritten RTL, a 41.4 um gap beside the
queue table with the middle channel 10 um wider (26,988 tracks at global route) and fences for
the register file and the ingress flops in the halves of the west region (163,195), did worse.

Open
----

Global route still ends with 2,959 tracks over the router's reserve (all with free tracks
beneath it), at the gap between the queue table and the field and at the middle channel's
east mouth, so detailed routing starts with overflow, though it ends with no violation. The
gate enables still come from the reset tree, and the equivalence proof still needs the
reference's X as don't-care. Both stand in the README's open items.

Release 1.1: the window from the pin
------------------------------------

From release 1.1 the clock report measures the insertion from the ``clk_sym`` pin. The
driver that the constraints model at the port is taken off the clock ports, and its edge is
kept as the pin's input transition. Run 18 then reads 3.424 to 3.761 ns at ss instead of
3.573 to 3.910 ns, so its earliest sinks were under the window. ``make clock-report-detects``
moves the window to 4.0 to 4.5 ns and must see the report fail on it.

The release outline (attempt k1 of ``runs/08_outline.rst``) was first routed with a root-delay
step whose mean arrival took the early arrival from the fast corner and the late one from the
slow corner. It read 2.4 ns for a tree of about 3.9 ns, inserted 1.3 ns of delay and put the
sinks at 5.235 to 5.703 ns. The step now reads the slow corner's late arrivals with the late
derates lifted, on propagated clocks, and inserts nothing on this tree. The tree builder itself
puts the sinks near 3.9 ns on this outline, about 0.35 ns later than on release 1.0's, and after
routing the registers in the channel rows (bank read, write and address registers) and the
page state's beat counters came out latest, up to 0.5 ns after the rest.

The attempts below ran from the same placement through the clock tree, global route, detailed
route and extraction, and were judged by ``make clock-report`` at ss (both modes gave the same
figures). Overflow is over the router's reserve after the repair on global routes, and setup
and hold are the router's figures after the repair on extracted wires.

.. csv-table::
   :header: "attempt", "tree settings", "clk_sym from the pin at ss (ns)", "skew (ns)", "sinks over 4.0 ns", "overflow", "setup / hold (ns)"

   a3, "builder's default clusters", "3.786 to 4.327", 0.540, 333, 193, "+0.077 / +0.080"
   d1, "leaf clusters at most 50 um", "3.626 to 4.117", 0.491, 151, 122, "+0.025 / +0.151"
   d2, "clocks also on met2", "3.625 to 4.199", 0.574, 145, 70, "+0.492 / +0.106"
   d3, "50 um clusters, clocks also on met2", "3.905 to 4.337", 0.431, "15,499", 102, n/a
   e1, "as d3, clock buffers of drive 4 and up only", "4.681 to 5.036", 0.355, "18,892", 126, "+0.025 / +0.153"
   e2, "as d1, clock buffers of drive 4 and up only", "4.783 to 5.318", 0.535, "18,892", 75, "+0.383 / +0.151"
   e3, "as d3, 20 sinks a leaf cluster", "3.922 to 4.444", 0.522, "17,584", 88, n/a
   g1, "leaf clusters at most 30 um", "3.564 to 4.129", 0.565, 33, 176, "+0.024 / +0.151"
   g2, "leaf clusters at most 40 um", "3.808 to 4.200", 0.392, 371, 286, "+0.011 / +0.148"

Two more were stopped after the tree: balancing without the sinks' own insertion delays put
2.05 ns of skew into the estimate, and 8 sinks a leaf cluster lengthened it to 3.91 to 4.08 ns.
The release takes g1, which leaves 33 sinks, at most 0.129 ns, over the window, with the skew
under its 0.6 ns limit. Its earliest sink is at 3.564 ns, so no root delay can move the late
sinks in without taking the early ones out. g2 has the least skew, but its tree is 0.2 ns too
late as a whole. No attempt met the window at every sink. The miss stands in the README's
open items and in ``signoff/pending`` as the project's own row.

Each attempt is one tree on one placement, and the figures moved by up to 0.3 ns between
settings that differ little, so the table shows the spread of the tree builder's results
rather than a trend. The SRAM clock pins (3.589 to 3.978 ns on g1) are among the sinks above.
The clock-path slew limit of 1.0 ns held on every attempt that routed, and the sign-off's
150 ps rule at the register clock pins at tt was judged on the release run only.

Release 1.2: a designed trunk for ``clk_sym``
---------------------------------------------

The top of the ``clk_sym`` tree is now built by ``flow/scripts/clock_trunk.tcl`` before the tree
builder runs, and the builder grows only the trees below it. The trunk is an H-tree of
``clkinv_16`` inverters, found and placed by query from the bank macros, the core and the pin:

- an inverter at the pin, and one at the centre, midway between the middles of the west and east
  regions in the middle channel C2 (1574 um of wire);
- one at the middle of each of the west and east regions (1324 um each way along C2);
- one tap 500 um north and one 500 um south of each of those (four taps in all).

Every path from the pin to a tap passes four inverters and the same lengths of wire, which carry
double spacing on met3 and met4. Each tap drives group buffers beside it, one for each part of at
most 1,200 sinks of its region. Each clock gate sits at the middle of its registers, which are cut
into groups of at most 500 with a buffer at the gate, and the gate is driven by an inverter of its
own from the west or east node, a level above the taps. The bank field's registers and SRAM clock
pins form groups by channel and column, whose buffers hang on one buffer at the centre, so that
their trees reach the channels through the column gaps and not through the mouths of the write
channels. The builder builds every group net (``-clk_nets``), the field's with 30 um clusters and
plain spacing, the regions' and the gated ones with 50 um clusters, and ``clk_fab`` last with
30 um clusters. After the tree, each group's mean arrival is brought
to the latest group's by delay cells ahead of its buffer, without passing it, and then by the choice
of cell for the buffer. The root delay is kept, but the tree now comes out at the window's middle
without it.

Causes found on the way
~~~~~~~~~~~~~~~~~~~~~~~

The tree builder builds each listed net on its own and balances none against another, so the
trunk alone cannot set the skew. On the first trunk (eight taps, gates and field sinks on the taps)
the builder's trees under the taps took 1.17 to 2.09 ns and the gated registers came 0.6 to 1.2 ns
after the rest. The trim that followed first chased its own target, because a delay cell that
passed the latest group made a new latest one. It now aims at the first latest group and never
passes it.

A ``clkbuf_16`` stage took 0.4 to 0.56 ns at ss, and a tap that drove 15 loads over long wires
(0.62 pF) took 0.92 ns, so the latest groups of the buffered trunk came to 5.0 to 5.4 ns on the
estimate. Group buffers beside the taps, and ``clkinv_16`` in place of ``clkbuf_16`` on the trunk,
took 0.75 ns off the pin-to-tap delay (1.76 against 2.50 ns on the estimate).

The lane gates stood at mid-height while each lane's registers spread over 1,000 to 1,900 um of
the east region's height, and the builder's trees for a whole lane took 1.1 to 1.6 ns, differing by
about 0.6 ns from lane to lane with 30 um clusters and by 0.26 to 0.47 ns with 40, 50 or 70 um.
The latest lane set the trim's target for the whole tree. With the gate at the middle of its
registers, its own inverter one level up and its registers in groups of 500, the 16 lane groups
came within 0.27 ns of each other before the trim, and the latest of them at 4.09 ns against 4.16
to 4.39 ns for whole lanes.

The first routed attempt (r1) read 2.18 to 2.75 ns, which was false: the trunk's instances and
nets had the same names, so the parasitics of 21 trunk nets could not be read back and the timing
saw only pin loads. The nets now have names of their own, and the clock report's logs show no
unread parasitics. The same attempt put the taps and some 20 group buffers at the west mouths of
C1 and C3, where global route overflowed by 753 tracks (115 in C1 and 425 in C3). The nodes moved
into the regions. The field groups, hung on the centre inverter itself, then loaded it with
0.71 pF and 0.71 ns, so they have a buffer of their own at the centre.

Routed, the field groups came out late against the regions (r2). Against the tree-stage estimate,
the regions' groups routed 0.10 to 0.13 ns early and the field groups from 0.08 ns early to
0.12 ns late, the more the further their trees ran north or south through the column gaps. The
trim therefore aims a field group 0.04 ns early plus 0.16 ns for each mm of that run. Groups of a
single SRAM clock pin in a column gap got no buffering from the builder and reached 0.25 ns at tt,
so gap registers and SRAM clock pins join the nearest channel, and parts of fewer than 12 sinks
join the channel's largest part (r4).

.. csv-table::
   :header: "attempt", "change", "clk_sym from the pin at ss (ns)", "skew (ns)", "sinks outside", "worst clock pin at tt (ns)", "overflow", "setup / hold at the tree, global route, extraction (ns)"

   "release 1.1 (g1)", "tree builder alone", "3.564 to 4.129", 0.565, 33, "0.146", "88 / 176", "+0.313 / +0.088, +0.052 / +0.095, +0.115 / +0.144"
   r1, "taps on the field edges, field groups on the taps", "2.177 to 2.747 (parasitics unread)", n/a, n/a, n/a, "507 / 753", "+0.933 / +0.100, +0.288 / +0.121, +0.164 / +0.115"
   r2, "nodes in the regions, field groups on the centre", "3.677 to 4.023", 0.346, 27, "0.239 (SRAM)", "367 / 355", "+0.492 / +0.083, +0.152 / +0.121, +0.212 / +0.100"
   r3, "gated groups of 500, field allowance and 30 um clusters", "3.625 to 3.906", 0.282, 0, "0.246 (SRAM)", "300 / 337", "+0.596 / +0.088, +0.544 / +0.114, +0.128 / +0.146"
   r4, "field groups by nearest channel, plain spacing in the field", "3.633 to 3.872", 0.239, 0, "0.118 (SRAM)", "70 / 160", "+0.336 / +0.082, +0.123 / +0.099, +0.205 / +0.096"
   r5, "as r4, clk_fab back to 30 um clusters, built last", "3.628 to 3.918", 0.290, 0, "0.166 (SRAM)", "82 / 146", "+0.595 / +0.085, +0.821 / +0.106, +0.665 / +0.147"

Overflow is the router's total over its reserve before and after the repair on global routes.
Setup and hold are the flow's figures after repair at the tree and on global routes, and on the
slow and fast extraction after detailed routing. Attempts r1 to r5 ran from release 1.1's
placement through extraction and ``make clock-report``, which passes on r3, r4 and r5 in both
modes at every corner. Before r1, seven tree-stage attempts (buffered trunks, group buffers at the
sinks or at the taps, the first inverter trunks, and 30 to 70 um clusters) were judged on the
estimate alone and stopped there.

The sign-off command's slack, clocks and electrical checks passed on r4 and on r5:

=============  ================  ================  ================
figure         release 1.1       r4                r5
=============  ================  ================  ================
setup (ns)     +0.044            +0.192            +0.643
hold (ns)      +0.132            +0.095            +0.151
=============  ================  ================  ================

On r4 the worst hold lay between ``clk_fab`` registers (the fabric reset synchronizer into the AHB
slave's synchronizers), whose tree the tree builder had built with the 50 um clusters. Built with
release 1.1's 30 um clusters again, in a call of its own after the others, it gave the hold back
(r5). Moving ``clk_fab`` out of the second call changed the builder's ``clk_sym`` trees as well,
as every such change did: the latest group came 0.016 ns later, and one SRAM clock pin at the
south-west corner (``u_queue_table.u_word0.u_macro/clk1``) reached 0.166 ns at tt, over the
0.15 ns that the register pins are held to. A further attempt that gave each region's SRAM
clock pin a group of its own, with its buffer at the pin, put global route at -0.306 ns of setup
and was dropped.

The flow's settings are r5's. The mean arrival from the pin is 3.736 ns at ss, so the earliest sink keeps
0.128 ns and the latest 0.082 ns to the window's ends, and skew is 0.290 ns at ss, 0.148 ns at tt
and 0.141 ns at ff. The west region spans 3.654 to 3.852 ns, the east region 3.692 to 3.859 ns,
and the field 3.628 to 3.918 ns, of which the registers in C1 and in the west column gap are the
latest. The SRAM clock pins lie at 3.628 to 3.885 ns. Overflow by region against release 1.1 is
47 against 63 tracks in the west gap, 8 against 6 in C1, 2 against 3 in C2, 40 against 76 in C3,
none in the column gaps, and 41 against 17 in the east region, all with free tracks beneath. Hold
at the tree is 0.003 ns under release 1.1's, both above the repair's 0.08 ns margin, and above
release 1.1's on global routes, after extraction and at sign-off. Setup is better at every stage.

Unchecked: the whole sign-off run, and the DRC, LVS, antenna and equivalence checks of the
sign-off command, were not run on r4 or r5. The flow's own router checks found no DRC or
antenna violation on either. The 0.166 ns SRAM clock pin at tt stands open. The clock-tree
stage's key in the Makefile does not yet cover ``flow/scripts/clock_trunk.tcl`` or the ``CLOCK_``
settings, so each attempt above removed ``5_1_cts.key`` to make the stage run again.

The tree on the sign-off's extraction
-------------------------------------

Release 1.3's tree (run 29) met the window on the router's extraction, on which it had been
tuned, at 3.727 to 3.963 ns, and missed it on the sign-off's, at 3.896 to 4.214 ns from the pin
at ss. Stepping A's extraction is now the sign-off's (OpenROAD from the DEF with the kit's
contact resistances, as steppings B and A1 already were), and the clock report reads it.

The latest sinks were the lanes' gated registers. Their path on the sign-off's extraction:

.. code-block:: text

   clk_sym_trunk_1/Y   clkinv_16  0.350 pF  0.349 ns   root, the run to the centre
   clk_sym_trunk_2/Y   clkinv_16  0.648 pF  0.631 ns   centre, both 1.4 mm runs and the field buffer
   clk_sym_trunk_10/Y  clkinv_16  0.620 pF  0.816 ns   east node, 8 clkinv_16 gate drivers and 2 branches
   clk_sym_gate_11/Y   clkinv_16  0.030 pF  0.267 ns   gate driver
   u_gate/GCLK         sdlclkp_4            0.353 ns   lane clock gate
   gated group and its tree                 1.96 ns    trim, group buffer, six levels

Attempts cx1 to cx6 ran from run 27's placement through detailed routing, extraction and ``make
clock-report``:

=======  ===========================================================  ===============  ==========  ==========
attempt  change                                                       ss insertion     skew (ns)   setup (ns)
=======  ===========================================================  ===============  ==========  ==========
run 29   release 1.3                                                  3.896 to 4.214   0.318       +0.320
cx1      clkinv_4 gate drivers                                        3.798 to 4.103   0.305       +0.333
cx2      cx1 and a twin inverter at the centre for the west run       3.522 to 3.834   0.312       +0.146
cx3      cx2 with every group aimed 0.10 ns past the latest           3.678 to 4.046   0.368       +0.032
cx4      cx2 with every group aimed 0.06 ns past the latest           3.609 to 4.047   0.438       +0.289
cx5      cx2 with the west groups aimed 0.10 ns late                  3.603 to 3.904   0.301       +0.104
cx6      cx2 with the west groups aimed 0.15 ns late                  3.596 to 4.034   0.439       +0.385
=======  ===========================================================  ===============  ==========  ==========

The setup column is the flow's own on the sign-off's extraction, and run 29's is the sign-off's.
A gate driver drives one clock gate, so a clkinv_4 serves and takes a quarter of the input load
off its node. The twin inverter takes the west run off the centre inverter, with no inverter added
on the path. cx2 then met the window by 0.022 ns at its start. A lift that every group shares
moved the groups near the top as well, which took slower buffers and routed later than foretold
(cx3, cx4). Per group on cx2, the west region's and west gated groups' mean arrivals were 0.1 to
0.15 ns under the east's and the field's, so cx5 aims only the west groups late, as the field
groups are already aimed early by an allowance. cx6 overshot on a few groups.

The flow takes cx5's settings. In cx5 the SRAM clock pins lie at 3.620 to 3.903 ns at ss. The
worst at tt have a 0.145 ns edge (``u_queue_table.u_word0.u_macro/clk1`` and
``u_bank_array.u_bank_1.u_macro/clk0``), under the 0.15 ns that the register pins are held to.
The hold buffers rose from 0.16% to 0.41% of cell area (1,085 cells). Stepping B on cx5 reads
3.602 to 3.931 ns, share 0.68%, setup +0.059 ns and hold +0.091 ns at 0.06 ns uncertainty.

Unchecked: the sign-off command did not run on cx1 to cx6; the release run's figures are in
``14_release.rst``.
