Atemoya-SFA design review
=========================

Before any design work the plan was reviewed against the requirements. The
reviewers worked concrete cases through it and reported only faults that they
could show. A second review followed (SR rows).
Faults found while the specification was written are the SP rows, the
protocol models' counterexamples are the MC rows, and the faults that the first
layout showed are the AR rows. The HR rows come from a review of the hand-off
for release 1.0, which read the README, the integration notes, the interface
specification, the hand-off targets and scripts and both sign-off
configurations against the specification and against the built views of runs
18 and 19, working the cases of an integrator: instantiating the block,
joining its grid, timing each stepping at the top and running its scan
chains. It found the port list, outline, pin and strap positions, port
budgets, corner order of the views and the scan chains consistent with the
specification, and did not read the content of the GDS and SPEF. Every testbench run named below exists and
passes, and the layout checks named are part of the flow or the sign-off. The RR rows come from a review of
the read-path change of release 1.1 (four read groups), which read the plan's read path, the
changed RTL and the lane reader against the interface specification and worked the worst bank
patterns, the resets, the early strobe, the underrun path and the carrier counts 4 to 9. It
found the pipeline stages, the one-hot group words, the N-1 grant bound, the FIFO occupancy,
the drop of late words after an underrun, the drain of a granted read before a retire, and the
resets correct, and ran no layout. The PR rows come from a review of the plan of release 1.2,
which read the sections on east-west control, cell area and the arrangements at the
specification's outline, the outline and the scripted top of the clock tree. It counted the
channels of run 22 again with ``flow/scripts/channel_budget.py``, read the clock arrival and
place of every ``clk_sym`` sink of that run, and recomputed the areas, densities and channel
heights of both arrangements and of those that the plan did not consider. It found the supply
model, the busiest sections without east-west control, the control counts, the macro, halo and
row areas and the area steps correct. A field of six columns or six rows does not fit the core,
a rotated 6 x 2 field leaves 1.27 to 1.36 mm² of rows against the 1.38 mm² that the logic needs
at 70% with the three savings, and rows throughout the channels or over the halos do not relieve
the east region, so the verdict holds. On the clock side it found the ss-to-ff ratio of the
delay cells (2.53 to 2.89) close to that of the clock buffers (2.87 to 2.91), the gated branches
within their regions, both modes alike, the reset-recovery path with +1.077 ns at ss and the
domain crossings with 6.6 ns or more. It built no layout and no tree.
The EC rows come from a review of the plan's Spare cells and Stepping A1 sections for release
1.3, before their scripts were written. It applied the placement rule to the routed layout of
release 1.2, estimated A1's cones from the RTL and the interface specification, read the
clock leaves and the reset and IRQ registers' places, and took cell delays and edges from the
kit's Liberty tables with the flow's wire values. It found the cluster counts of the west and
east rules (24 and 48) and their area share correct, and hold on the new paths low in risk
(about 0.5 ns on a counter loop against the 0.14 ns spread of the leaves at ff). It built and
extracted nothing.
A later review, with no part in the change, read stepping A1's registered check (the check one
cycle after the beat, run 37) against the interface specification and release 1.3's form, and
ran both ingress forms beside a model of the specification in a scratch co-simulation: six
seeds of 300,000 to 600,000 cycles with stalled start and new-page beats, frame starts right
after a carrier's last beat, kills between a beat and its check, beats past position 1024,
size-3 frames and resets in mid-stream. Every other output matched in every cycle, and the
new stream error was release 1.3's one cycle later and the model's two cycles after the check.
Four faults put into copies of the new form were all caught, among them page counters without
``consume``. It read the register file's bit 4 (set at edge s + 3, write-1-to-clear, enable,
reset) and did not simulate it, the top-level bench or other values of ``NUM_CARRIERS``. It
found nothing to fix, so it adds no row.

.. csv-table::
   :header: "finding", "failing case", "severity", "fix, or reason for none", "covered by"
   :widths: 16, 32, 8, 26, 18

   "DR-1 next frame never eligible when its ticket is due", "8 carriers of 12 pages, back-to-back
   normal 8PSK frames with pilots: a ticket issued one frame ahead finds the next first page
   about 159 CUs late, so as little as 3.6% of CUs carry data", "critical", "ticket at the later
   of frame start and 2 CUs before its end, eligibility checked every CU, one-CU dummy when
   nothing is eligible", "``+test=workload``: no dummy between data frames, share of
   data CUs"
   "DR-2 late pages of a retired frame link into freed pages", "an early strobe frees pages 1 to
   19 of a 32-page frame, and page 20 is linked behind a page now owned by another
   carrier", "major", "the lane retires the frame, the ingress discards the rest and returns its
   credits, the lane keeps the last written page until the close", "``+test=early_stall``
  "
   "DR-3 new access completes on an old acknowledge after a fabric reset", "a read waits 36
   cycles, ``rst_fab_n`` pulses, and the next write ends OKAY on the read's acknowledge without
   being written", "major", "busy level from acceptance until the request falls; the fabric side
   starts only with busy and acknowledge low", "``+test=reset_fab``"
   "DR-4 disabling a carrier freezes its output with ``sym_valid`` high", "carrier 3 disabled
   mid-frame repeats its last symbols and loses its granted words and its
   pages", "major", "enable and disable at the superframe boundary; drain, free, and
   ``sym_valid`` low from an ungated flop", "``+test=enable``"
   "DR-5 rewriting a queue's MODCOD changes its queued frames", "a QPSK 1/2 short frame goes out
   as 63 CUs of 8PSK instead of 93 CUs of QPSK", "major", "frame metadata kept with the first
   page at enqueue", "``+test=modcod``"
   "DR-6 registered AHB inputs cannot give a correct HREADYOUT", "a read after IDLE returns stale
   data, or every IDLE gets a wait state", "major", "``ahb_hsel``, ``ahb_htrans``,
   ``ahb_hready``, ``ahb_hwrite`` feed the response registers directly (10.7 ns)", "``+test=ahb``
  ; sign-off port timing"
   "DR-7 static drop planned at the typical corner", "46 mV at tt passes 54 mV but fails 48 mV at
   ss, where each SRAM draws 1.875 mA", "major", "drop judged and the grid sized at
   ss_100C_1v60", "sign-off power and IR checks"
   "DR-8 the SRAMs' 0.04 ns transition limit fails 304 pins", "no cell meets the limit on
   ``addr0``, ``addr1``, ``wmask0``", "major", "driver at each pin, SDC limit, listed as macro
   pins with the reason", "sign-off electrical check"
   "DR-9 read-address pins lie on the write side", "the northern lane to a row-1 bank is about
   3.6 mm, not 2.3", "minor", "read-address register at the pins, latency 4, path budgeted for
   3.6 mm", "placed timing report and congestion map (runs 2 to 6)"
   "DR-10 both banks of a pair cannot share a row", "4 rows of 3 banks hold at most 4 whole pairs
   of 6", "minor", "a pair is one column's two banks facing one write channel", "floorplan check
   script (``make check-floorplan``)"
   "DR-11 sixteen chains cannot be balanced within 10%", "about 200 fabric flops against about
   1,000 a symbol chain", "minor", "the 15 symbol chains are balanced, and the fabric chain is
   short", "scan stitching (chains of 1,265 and 1,266 flops, and 114 on ``clk_fab``) and the shift simulation (``make scan-shift``)"
   "DR-12 a shortened superframe can block a carrier", "100 CUs cannot hold 8 CUs of headers and
   a 93-CU frame, which waits forever", "minor", "a frame that can never fit is dropped and
   counted, at ticket issue or, for a ticket kept across the shortening, at the next superframe's
   start", "``+test=short_sf``; ``make superframe-bench`` (run ``kept_ticket``)"
   "DR-13 outline arithmetic", "a 5.6 mm² core at 1.6:1 is 3.00 x 1.87 mm, not 2.96 x
   1.85", "minor", "corrected; the outline formula is in the plan", "outline figure from the
   measured cell area (pending placement)"
   "SR-1 credits of dropped frames go to the wrong carrier after a reset", "after ``rst_sym_n`` a
   frame dropped on an unconfigured queue returns its credits to the carrier of that queue's word
   1, not the sender's", "major", "carrier in ``fec_tuser`` on every beat, credits returned to
   it, a frame whose carrier differs from its queue's is dropped", "``+test=reset_sym``,
   ``+test=drops``"
   "SR-2 moving a queue to another carrier hangs the old one", "a queue holding a frame is moved,
   and the old carrier's frame and pages are stranded", "major", "a carrier change while the
   queue is busy gets ERROR", "``+test=modcod``"
   "SR-3 a MODCOD change on a live terminal drops valid frames", "the word-1 write and the stream
   are unordered, so frames already sent with the new MODCOD mismatch the old word and are
   dropped", "major", "MODCOD taken from ``fec_tuser`` per frame; word 1 follows it; only
   unsupported MODCODs drop", "``+test=modcod``"
   "SR-4 the rest of an interrupted frame is taken as a new frame", "after ``rst_sym_n`` the
   remaining pages of a half-sent frame are written as the start of a frame", "major", "page
   start and frame start in ``fec_tuser``; each carrier discards until its first frame start,
   with credits returned", "``+test=reset_sym``"
   "SR-5 a fabric reset reports OKAY for a lost write", "the reset releases the data phase with
   ``ahb_hreadyout`` high and ``ahb_hresp`` 0 although the write never
   crossed", "major", "``ahb_hreadyout`` low throughout the reset, then a two-cycle
   ERROR", "``+test=reset_fab``"
   "SR-6 a fabric reset writes a partly cleared word", "the reset clears the address or data bus
   while the symbol side takes it, and a mixed word lands in a register", "major", "fabric
   address, data and direction registers have no reset and change only when a transfer
   starts", "``+test=reset_fab``, ``+test=reset_both``"
   "SP-1 a symbol reset reports OKAY for a refused access", "a write to ``ID`` is refused and
   acknowledged; ``rst_sym_n`` falls after the fabric's first synchronizer stage took the
   acknowledge, the error flag is cleared, and the write ends OKAY (a read ends OKAY with
   0)", "major", "symbol-side read-data and error registers have no reset and change only when a
   request is accepted", "``+test=reset_sym`` with the reset in each cycle of a transfer
  "
   "SP-2 a carrier change slips past a lookup in the pipeline", "the first-beat lookup of queue 9
   enters the pipeline one cycle ahead of a write moving queue 9 to another carrier; the ingress
   marks the frame open only when the lookup returns, so the write gets OKAY and the frame is
   sent on the new carrier", "major", "busy also counts lookups and dequeues already in the
   pipeline", "``+test=modcod`` (a sweep of write offsets around the dequeue)"
   "SP-3 one-cycle ERROR after a fabric reset on a shared bus", "another slave ends its data
   phase in the first cycle after release, the bus takes an address phase to this slave, which
   does not accept it, and the master sees only the second ERROR cycle", "minor", "the ERROR is given only when ``ahb_hready`` is low in the first cycle after
   release, which means the data phase on the bus is the one that the reset interrupted", "``+test=reset_fab``
  "
   "MC-1 an open frame ticketed ahead of a complete one", "carrier 0 sends frame A on queue 7
   whole and the first page of frame B on queue 3 with its last credit; the round-robin pick
   takes queue 3, and B's first page waits for a link whose credit only A's pages can
   return", "major", "the queue of a carrier's open frame is not picked while another queue
   of that carrier is eligible", "``pages.m`` (the rule is in the model); ``+test=workload``
   directed case"
   "MC-2 a credit limit of 1", "every frame of more than one page waits for a link that needs
   its own credit, so it underruns", "minor", "``CREDIT_LIMIT`` of 1 gets ERROR", "``pages.m``
   with ``LIMIT_1=1``; ``+test=ahb``"
   "MC-3 a stale acknowledge after a fabric reset", "a request edge reaches the symbol side's
   first synchronizer stage, ``rst_fab_n`` pulses, the fabric side sees busy and acknowledge low
   and starts a second transfer, which the first one's acknowledge completes", "major", "busy
   also covers the request synchronizer, and the fabric side's busy synchronizer is set by its
   reset", "``handshake.m``; ``+test=reset_fab`` with the reset in each cycle"
   "MC-4 read data lost to a symbol reset", "the acknowledge is crossing when ``rst_sym_n``
   clears the read data, and the read ends OKAY with the reset value", "major", "the same fix
   as SP-1", "``handshake.m`` with ``RDATA_KEEPS=0``; ``+test=reset_sym``"
   "MC-5 initialization shorter than the crossing", "two close symbol resets with an
   initialization of 12 edges let a stale ready start a transfer that is accepted
   after its ERROR", "none", "no change: the sweep takes 256 cycles and the model passes from 13
   edges on", "``handshake.m`` with ``INIT_EDGES=12``"
   "AR-1 unit interfaces that cross the bank field", "the first placement routes about 1,500
   page-state signals (link, beat count and last flag of 96 pages for eight lanes), 288
   scrambler settings and 144 page-return signals from the west units to the lanes; with
   signals on met1 to met4 the only way east is the five channels (about 390 um), which the
   banks' own read and write traffic already fills, and global route overflows by about 258,000
   at the east end of the middle channel", "critical", "the page state is copied beside the
   lanes from a 23-bit update bus, each lane asks for one page and gets its state at the next
   edge, the lanes' scrambler settings are copied beside them from the register write, and the
   lanes' frees and releases merge into one channel; the rules of the interface do not change",
   "global-route overflow of the placed design; the whole testbench"
   "AR-2 a carrier change in the window between dequeue and ticket", "queue 9's last frame is
   dequeued and the ticket is still on its way to the lane, so depth is 0 and no lane names the
   queue when a write moves queue 9 to another carrier", "minor", "a dequeue ahead in the
   pipeline and the last eight dequeues count as in use", "``+test=modcod``"
   "HR-1 hand-off views from an earlier routing", "the views in the working build folder
   were written before detailed routing ran again with a new slew margin, so the hand-off
   netlist differed from the final DEF by 155 missing, 70 extra and 124 resized instances,
   while stepping B started from the final DEF", "critical", "views rebuilt from the final
   database; the release views come from one ``make signoff`` in a fresh clone, and every view
   is a target that depends on the final database and parasitics. A content key with the DEF's
   hash in the hand-off folder was not added", "release run (``runs/11_release.rst``)"
   "HR-2 integration notes with run 6 clock figures", "insertion 3.77 to 4.51 ns, mean 4.07,
   skew 0.75 ns and a 3.75 ns build target, against 3.573 to 3.910 ns, mean 3.679, 0.337 ns and
   a 3.55 ns target on run 18; a top balanced on 4.07 ns misses the block's registers by about
   0.4 ns", "major", "figures of runs 18 and 19 and the root-delay steps as the tree script
   makes them", "``make clock-report``, ``make eco-clock-report``"
   "HR-3 power section without the measured drop", "the notes planned 64 mA a rail and called
   the drop unmeasured, while sign-off measured 0.60% and 230.6 mW at ss, 144 mA a rail or 0.96
   mA a strap end", "major", "measured drop, current per strap end and the block's share of its
   3% budget. The drop with one edge fed is not measured", "sign-off ir and power"
   "HR-4 hand-off constraints that source the sign-off's helper script", "the shift SDC of A
   and both SDCs of B were copies of the sources, which read a helper script that a top does not
   have and take the ideal clock edge without it, 3.68 ns before the mean arrival at ss",
   "major", "each stepping's SDC of each mode written out by the timer from the routed
   database, one mode a session, with every budget resolved to its reference register", "one
   load of A's shift and B's functional SDC alone with the hand-off netlist and SPEF at ss (B
   setup +0.592 ns); not a standing check"
   "HR-5 notes that contradict stepping B's views", "the notes said that B has no views and is
   timed flat, the README named stepping A's target only, both sets name the cell
   ``atemoya_sfa``, and neither view holds B's 0.06 ns hold uncertainty", "major", "deliverables
   table by stepping with its target, and the timing-view section says which set to load, to
   load one set only and to apply B's uncertainty at the top", "``make handoff``"
   "HR-6 stepping B's views stop stepping A's sign-off", "with ``handoff`` building both
   steppings first, a failing ECO ended ``make signoff`` before A's verdict, and the abstract
   comparison left scratch files in the hand-off folder", "minor", "``make signoff`` builds A's
   views first and B's after the ECO, and the comparison writes to the logs folder. It informs
   and does not fail, since B's pins are frozen by its sign-off", "``make signoff``"
   "HR-7 clock ports of stepping A's views allow 1.5 ns", "``clk_sym`` has a
   ``max_transition`` of 1.497 ns in the ss view while the block's clock paths allow 1.0
   ns", "minor", "the model writer takes the design's limit and ignores one set on the clock
   ports, so a scripted step after it sets 1.0 ns on both clock ports of every view and says so
   in the file; the step fails on a view without the pins", "``make handoff-a``,
   ``make handoff-b`` (``flow/scripts/liberty_limits.py``)"
   "HR-8 insertion window measured with the modelled driver", "the 3.573 to 3.910 ns include
   the ``buf_4`` that the constraints put at ``clk_sym``; from the pin, as the ss view gives it,
   the tree path is 3.42 to 3.76 ns and the earliest sink is under 3.5 ns", "minor", "the
   window is the block's own latency from the pin, and the clock report measures from the pin
   with the driver's edge kept as the pin's slew; release 1.1's tree still misses the window
   (README, open items)", "``make clock-report``, ``make clock-report-detects``"
   "HR-9 scan capture not described", "capture (``test_mode`` 1, ``scan_en`` 0) has no
   constraints, hold between the two clocks is checked in no mode, and the trees differ by 2.88
   ns at ss, so both clocks pulsed in one capture cycle can race at the handshake", "minor", "the
   notes give the capture values and require one clock a capture cycle or masked crossing
   registers. Capture is not timed as a mode", "not covered"
   "HR-10 deliverables table with targets that do not build the files", "the SPEF and GDS were
   listed under ``make route`` and ``make gds``, and the netlist and SDC had no rule of their
   own", "minor", "every hand-off file is a target of its rule, and the table names
   ``make handoff-a`` and ``make handoff-b``", "``make handoff``"
   "RR-1 gate-enable rewrite brought back", "the five units with the enables from flops set in
   reset are those that were withdrawn from release 1.0 because every placement of their netlist
   overflowed the west region, while the plan's clock-gate section still described the enables
   through the reset", "major", "the plan's clock-gate section describes the enables from flops,
   and the floorplan of release 1.1 takes the west logic between the queue-table macros", "run 22"
   "RR-2 crossing count classed read data as control", "the budget script named an unnamed net
   by its loads, so 313 per-lane word nets at the east mouth of C2 were counted as east-west
   control", "major", "each net takes the class of the register, port or macro pin that drives
   it through buffers, and logic nets the first class among the registers a few gates around
   them", "``flow/scripts/channel_budget.py`` on run 18 (C2 east mouth: 300 read data, 31 read
   address)"
   "RR-3 nothing places the read selects", "no region keeps the row AND-OR beside the banks or
   the lanes' select over four groups east of the field, so the placer could carry 256 per-lane
   bits through C2's mouth as it carried 313 in release 1.0", "major", "none in the floorplan.
   Counted on the routed attempt g1 of the release outline, C2's east mouth carries 117 read
   nets against 300 in release 1.0, so the lane selects stand east of it. Synthesis builds each
   bit of a row's AND-OR as one gate fed by the three banks, so at columns 2 and 3 of a read
   channel the words of two banks travel side by side, up to 71 read nets against the 32 of a
   chained bus. Open in that part", "crossings of g1 by ``flow/scripts/channel_budget.py``"
   "RR-4 channel budget missing", "the plan referred to a budget that it did not hold, and its
   channel counts were those of release 1.0", "minor", "the Channel wire budget section with the
   measured demand, the supply and the verdict at the limit die", "plan, Channel wire budget"
   "RR-5 read-path bench figures depend on scheduling", "every lane's block wrote the lowest
   FIFO fill and the longest wait, so the reported figures and the check that the wait reaches
   N-1 depended on the simulator's order", "minor", "each lane keeps its own extremes, reduced at
   the end of the run", "``make read-path-bench``"
   "RR-6 FIFO argument without throughput", "with one request register a lane gets at most one
   word per wait plus two cycles, which a flood of one group would starve", "minor", "the plan
   bounds throughput by the alternation of a page's words between the two groups of its pair
   (2/N words a cycle against 0.1875 at N = 9)", "plan, Read path; ``make read-path-bench``"
   "RR-7 path budgets not updated", "the request-path budget lacked the slot compare at the
   banks, and the return path from the bank read registers across the field had none",
   "minor", "both budgets in the plan (6.90 and 5.00 ns)", "run 22, sign-off slack"
   "PR-1 balancing group means does not bring every sink into the window", "on run 22 the tree
   builder's estimate was 3.713 to 3.842 ns and the routed tree 3.564 to 4.129 ns from the pin, so
   the spread arises after the tree stage; by the plan's groups the means lie between 3.664 ns
   (west) and 3.900 ns (C0), and inside them the east region spans 3.610 to 4.077 ns, C1 3.648 to
   4.097 ns and the column gaps 3.596 to 4.129 ns, so means moved to 3.75 ns would leave 129 sinks
   outside", "major", "the groups are cut small: regions by height into parts of at most 1,200
   sinks, each clock gate moved to the middle of its registers with groups of 500, and the field by
   channel and column; field groups are aimed early by an allowance for their routing through the
   gaps, set from the routed attempts", "``runs/09_clock_tree.rst`` (r3 to r5: every sink within
   3.628 to 3.918 ns routed); ``make clock-report``"
   "PR-2 the root delay cannot bring the mean down to 3.75 ns", "the trims only add delay, and on
   run 22 the latest groups (C0 3.900 ns, C1 3.882 ns, row-1 SRAM pins 3.878 ns) would hold the
   mean near 3.90 ns", "minor", "the trunk of ``clkinv_16`` inverters took 0.75 ns off the
   pin-to-tap delay against a buffered trunk, so the latest group comes before 3.75 ns less half
   the spread and the root delay step adds nothing (mean 3.736 ns routed)", "``runs/09_clock_tree.rst``
   r5; the tree stage's log reports the group means before and after the trim"
   "PR-3 sinks in the gaps belong to no group", "run 22 has 197 ``clk_sym`` sinks in the west gap
   and the column gaps, the five latest among them", "minor", "every sink outside the regions
   joins the group of its nearest channel, and parts of fewer than 12 sinks join their channel's
   largest", "``flow/scripts/clock_trunk.tcl``; ``make clock-report`` (r5)"
   "PR-4 arrangement 1 cannot keep a read group on one channel", "each read group holds three banks
   and the middle read channel faces eight, so one group has banks in both channels and its buses
   run in both: 209 and 132 nets, 198.8 um of channels instead of 171.0, and the band at 426 um",
   "minor", "the study states the split group and its channel heights; the band then starts at
   106% instead of 98%", "plan, Arrangements at the specification's outline"
   "PR-5 the bank traffic does not fail arrangement 2 alone", "the read sections carry each bit of a
   row's AND-OR as one gate and 175 of the 384 bank read registers outside the read channels; with
   chained buses and the registers at the ``dout1`` pins the five channels need 202.8 um, within
   213.4 um, while the lanes and page state alone start the east region at 78%", "minor", "the
   study gives both channel figures and fails arrangement 2 on its east region", "plan,
   Arrangements at the specification's outline"
   "PR-6 the limit for channel without rows is taken on another basis than the arrangements", "the
   limit excludes the halos and the arrangements' channel areas included them (0.479 and
   0.570 mm²), the logic was 1.034 mm² in one place and 1.047 mm² in another, and the unit table's
   cells did not add up", "minor", "channel area is taken beside the halos in both (0.336 and
   0.598 mm²), the regions' logic is scaled to the placed 1.034 mm², and the table is corrected",
   "plan, Arrangements at the specification's outline and Cell area"
   "PR-7 the third miss of the limit die has no run", "neither arrangement was placed or routed, so
   the third miss rests on arithmetic", "minor", "none: arrangement 1, whose channels fit, leaves
   its band at 106% of its rows, which no legalizer can place, so a run would stop before global
   route. The third miss is stated as one on paper in the plan, the outline record and the README",
   "``runs/08_outline.rst``, Release 1.2"
   "EC-1 A1 also lands in the east", "the interrupt and read-path registers of the register file
   stand at x 2,656 to 2,750 um and the ingress page counters near (444, 771) um, so the stream
   error crosses the 2.1 mm field, where no spare stood; a buf_2 driving 2.3 mm gives a 2.4 to
   3.9 ns edge against 1.5 ns", "major", "field clusters with two buf_4 each at both ends of every
   read channel and at the column gaps, about 700 um apart; A1's east share named in the plan",
   "A1's transition report (runs/17_stepping_a1.rst)"
   "EC-2 the wire estimate left out the driver", "300 um of met2 or met3 is 41 to 65 fF, on which
   a21oi_1 and xor2_1 reach 1.64 and 1.60 ns edges at ss, and A1's error cone is 8 to 9 spare
   stages", "major", "a reach of about 150 um for a 1x cell, nand2_2, inv_2 and buf_4 in the
   clusters, and a buf_4 on longer hops", "A1's setup and transition at ss
   (runs/17_stepping_a1.rst)"
   "EC-3 the distance bound did not hold, and there are three read channels", "with clusters at
   the centroid of a tile's logic the largest distance was 478 um in the west and 1,148 um in the
   field, where 3,996 cells were more than 290 um from a cluster; the read channels are C0, C2 and
   C4", "major", "the measured distances by region in the plan, twelve field clusters along the
   three read channels, and the figures reported by the spare stage", "the spare stage's report
   (runs/16_spares.rst)"
   "EC-4 the mix did not fit A1 and left nothing near the ingress", "A1 needs 43 flops and about
   220 gates; its 8:1 page-index select alone takes 35 mux2 or 20 a22oi, 18 to 20 of the 24 west
   clusters, leaving no mux2 or a22oi within 500 um", "major", "west clusters of 40 cells with 8
   flops, 4 mux2 and 2 a22oi; A1's mapping report lists each spare used and the stock left by
   kind", "A1's map report (runs/17_stepping_a1.rst)"
   "EC-5 dont_touch spare flops stop the tree builder, and the floorplan check lists them",
   "the tree builder stops on a dont_touch flop (ODB-0370), and the floorplan check reports every
   flop that is no scan flop", "major", "the flops get dont_touch after the tree; the floorplan
   check leaves the spare flops out by name", "``make cts``, ``make check-floorplan``
   (runs/16_spares.rst)"
   "EC-6 the nearest leaf can be gated or full", "1,325 of 3,051 leaf nets are behind clock gates,
   and the latest sink has 0.082 ns to the window's end, while six flops on one clkinv_4 leaf
   would add 70 to 130 fF", "major", "an ungated leaf near the flop, at most two new sinks a leaf,
   the leaf with the most room in the window first", "A1's clock report (runs/17_stepping_a1.rst)"
   "EC-7 the routing step did not hold the other wires", "the router moves neighbours and trunks
   whatever their wire type, an old tie wire would short a rewired spare pin, and repair adds
   diodes, which a metal-only change cannot", "major", "held nets made special in a scratch
   session and the changed nets' wiring joined to A's; tie nets among the changed nets; a spare
   diode_2 in every cluster; met5 and via4 in A1's frozen layers", "router DRC, antennas and the
   frozen check of A1 (runs/17_stepping_a1.rst)"
   "EC-8 checks of the new flops unstated", "the new flops take a neighbour's reset (recovery and
   removal), hold their state in scan capture, and the unused spare flops have tied clocks",
   "minor", "the plan states the coverage cost and the capture behaviour; the sign-off's timing
   covers recovery and removal", "A1's sign-off run (runs/14_release.rst)"
   "EC-9 names", "the page counter is the page index in the frame, and A1 needs three new flops
   besides the counters, since the read path's flop exists", "minor", "the plan's wording",
   "plan, Spare cells"
