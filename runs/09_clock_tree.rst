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
