Mutant survivors
================

The sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in its control
logic. A mutant is caught when one bench run fails on it, and the bars are 85% and 70%. On
the frozen RTL (commit 3e32c39) the check passed with no margin, at 26 of 30 and 18 of 20
(two more proved equivalent), and left six survivors:

.. code-block:: text

   survivor 4 (all): rtl/sfa_lane_reader.sv:190: g_lane[2].u_lane.u_reader.pending_size[0] stuck at 0
   survivor 7 (all): rtl/sfa_page_state.sv:67: u_page_state.beats is never reset
   survivor 8 (all): rtl/sfa_read_xbar.sv:59: u_read_xbar.g_arbiter[4].late_request[7] stuck at 0 in 'late_seen | late_request[lane]'
   survivor 19 (all): rtl/atemoya_sfa.sv:491: sym_rst_n stuck at 0 in '~sym_rst_n', in the logic of g_lane[2].u_clock_gate.enable
   survivor 103 (control): rtl/sfa_queue_busy.sv:31: 'lane_queue[lane][k] == access_queue_q' stuck at 1
   survivor 106 (control): rtl/sfa_scheduler.sv:456: u_scheduler.frame_valid is never reset

The clock-gate enables of the lanes and the register groups, and the reads of padded tables,
were then rewritten in the RTL (commit fb0f03a), which changed part of the draw. Survivor 19
left it, and two runs on the rewritten RTL drew one mutant differently. The first, with only
the first two of the new bench checks below, fell under the bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1134 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 5 (all): rtl/sfa_queue_table.sv:388: 'tail == PAGE_BITS'(page)' inverted as the condition of 'frame_link[page] <= stage3_page;'
           note: survivor 11 (all): rtl/sfa_page_return.sv:48: 'CARRIER_BITS'(lane) >= pointer' stuck at 0 in 'asking[lane] && CARRIER_BITS'(lane) >= pointer'
           note: survivor 13 (all): rtl/sfa_clock_gate.sv:8: g_lane[0].u_clock_gate.test_enable inverted at pin SCE of u_regs.u_control_gate.u_gate

The later runs, with the three checks below, caught survivor 5, but their draw held a new
mutant that the bench did not catch, so the check still failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1125 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 29 (all): rtl/sfa_lane.sv:437: '!in_superframe' stuck at 0, in the logic of g_lane[3].u_lane.want_ticket

The rewrite was then reverted (commit f4477b3), so the RTL is again that of commit 3e32c39.
The last runs in `Figures`_ are on it.

Caught by new checks
--------------------

**Survivor 4.** Bit 0 of the frame size held in lane 2's page walk is stuck at 0, so a medium
frame (size 1) is walked as a normal one (size 0). The symbols stay correct, because the bit
extractor takes only the frame's own words. The walk, however, waits for words past the
frame's last beat, never frees the last page, and hands it back only when the frame ends.
The credit of that page therefore returns at the end of the frame instead of when the lane
has read the page, which is when the interface specification (Credits) returns it. Short and
normal frames have no bit 0 in their size, and no earlier check timed a credit. After its
other checks the ``test=enable`` run now sends one medium QPSK frame with pilots (186 CUs, 54
padding symbols) on every carrier, with nothing queued behind it, and fails unless every
credit of the carrier is back by the frame's last payload symbol. The lane reads its words
ahead of the symbols, so the design has them back 66 to 68 cycles before that symbol on every
carrier. The mutant ends the frame with ``11 of 12 credits back`` on carrier 2.

**Survivor 103.** The queue compare of one lane's ticket or frame is stuck at 1, so every
carrier change of any queue is refused while that lane holds a ticket or sends a frame. The
existing carrier-change cases used queues with traffic of their own, or ran with one busy
lane. The ``test=enable`` run now moves idle queue 251 from carrier to carrier back to back
while every lane sends traffic (2,139 writes) and fails on any response other than OKAY. The
queue is never busy, so every write must be taken. The mutant gets ERROR from the 16th write
on.

**Survivor 5.** The frame link of page 3 in the queue table is written by every link write
except its own, so a frame queued behind a frame whose first page is page 3 is lost, and the
queue's next head becomes the page of an unrelated frame. A link is written only when a frame
is enqueued on a queue that is not empty, and with the default pools no run had queued two
frames of one queue before either was sent. The recovery phase of ``test=reset_both`` now
queues two short frames on one queue of every carrier before the first strobe and checks that
each carrier sends them in order. On the buffer just after a reset the carriers' first frames
start on pages 0 to 7, so every one of those pages carries a link. The mutant fails at once
on the first payload symbols of the misplaced frame:

.. code-block:: text

   ERROR cycle 32418: carrier 0 cycle 32374 superframe CU 9 symbol 0: payload of frame 22 (descrambled) expected (822,0) got (-822,0)

Equivalent at the ports
-----------------------

**Survivor 7.** The beat counts of the lanes' copy of the page state keep their old values
through a symbol reset. A lane reads the count only of pages that it reaches after the reset,
which are the first page of a frame enqueued after the reset, with its 32 beats written by
then, and pages reached through a link. The ingress sends a link and the first-beat write of
the linked page in the same update, which sets the count to 1. No count from before the reset
is therefore ever read. The design relies on the same order for a freed page that is
allocated again, whose count is not cleared either.

**Survivor 106.** The ticket stage's valid flop loses its reset but still loads the previous
stage's valid, which the reset holds at 0, at every ``clk_sym`` edge. Everything that it
drives (the ticket register, the ticket valids and the drop pulse) has an asynchronous reset.
A symbol reset always spans at least one ``clk_sym`` edge, because the reset synchronizer
holds the domain in reset until the second edge after the pin rises, and in test mode the
45 ns minimum is longer than the 40 ns shift period. The flop is therefore 0 before anything
that it drives leaves reset.

**Survivor 13.** The test enable of the control group's clock gate is inverted, so the gate
stays open in functional mode. After the rewrite every register of the group loads only while
its own write strobe is high, and that strobe is what opens the gate, so the extra clock edges
load nothing and only the power changes. This holds for the RTL as it stands and has to be
looked at again if the group's enables change.

**Survivor 29.** Lane 3 asks for a ticket only when its CU count is 2 or less, and no longer
also while it is outside a superframe. The count is above 2 outside a superframe only after an
early strobe has cut the lane's frame and stopped the carrier. When the carrier is enabled
again, the design raises its request in the first SOSF cycle of the lane (four cycles after
the strobe is sampled) and drops it in the next, because the lane is then inside the
superframe with 8 CUs to go. The scheduler registers the request and may launch a decision
for it, but its pick stage issues a dequeue only while the request is still up three cycles
later, so that decision always ends without a ticket. Both the design and the mutant
therefore choose the first frame from CU 6. At every other idle start the count is 0 (after
reset) or 1 (after a superframe ended), so the mutant asks exactly as the design does. The
only trace of the mutant is a launch slot in the scheduler's carrier round robin, which can
move the order of other carriers' decisions by a few cycles inside the CU, and the
specification gives no cycle for a decision.

A trace of the design in a scratch run of the same case shows the one-cycle request and the
decision at CU 6 (the strobe is sampled at cycle 10860 of the trace):

.. code-block:: text

   cyc 10865 ... seg 1 frame_cus 8 want_ticket 1 | want 0 ...
   cyc 10866 ... seg 1 frame_cus 8 want_ticket 0 | want 1 launch 1 ...
   cyc 11136 ... seg 2 frame_cus 2 want_ticket 1 | want 0 ...
   cyc 11141 ... seg 2 frame_cus 2 want_ticket 1 | want 1 ... pick_carrier 3 pick_wanted 1 pick_found 1 issue 1 pick_queue 97

The interface specification (Superframe and frames) left the first choice after an idle start
open. It now states that a carrier starting from idle asks from CU 6 as well, so a frame that
was eligible before the strobe has no precedence. The ``test=enable`` run ends with a check
of it on carrier 3. The carrier is stopped by an early strobe in its SFFI (CU count 5) while
it is being disabled, queue 150 gets a whole short frame, and the carrier is enabled again.
The frame for queue 140, which comes first from the carrier's pointer, starts 20 cycles
before the next strobe, so its first page is written after the SOSF has started and its last
beat before CU 6. The check fails unless queue 140's frame goes out first. It passes on the
design and on the mutant, and it fails on a copy of the lane that keeps asking through the
first CU of the SOSF, which chooses before CU 6:

.. code-block:: text

   design:    idle start: carrier 3 chose queue 140 at CU 6 over queue 150, which was eligible before the strobe
   mutant 29: idle start: carrier 3 chose queue 140 at CU 6 over queue 150, which was eligible before the strobe
   early ask: ERROR cycle 90899: idle start: carrier 3 sent frame 59 first after it was enabled again, expected frame 60 of queue 140, then 59 of queue 150

Not testable from the specification
-----------------------------------

Two survivors change only when pages and their credits return, which the interface
specification leaves free at the ports, so no test written from it can catch them there.

**Survivor 8.** Lane 7 no longer counts as a request after the pointer in bank 4's arbiter, so
it is granted the bank only when no other lane asks for it. The grant order is free (Meeting
points, two lanes on one bank). At the ports the mutant could show as an underrun of lane 7,
which it cannot cause. Each lane asks at most every other cycle and
alternates the two banks of a pair, so it asks bank 4 at most once in four cycles. A lane
fetches more than it consumes only when its walk starts, at a CU boundary, and then at most
eight words, four of them from bank 4. The other seven lanes can thus keep bank 4 busy for
about 28 cycles, and after that they ask it for at most 0.66 words a cycle between them. Lane 7
keeps about eight words buffered or in flight, which last 42 cycles at the highest rate (8PSK
without spreading), and a walk start of its own is covered by the 45-cycle PLHEADER. The wait
does move lane 7's page frees, and with them its credits, by up to about 28 cycles. The
specification (Credits) returns a credit when the lane has read the page, but gives no latency
for it and no order between carriers.

The Meeting points table does bound the grant wait itself at N-1 cycles, which this mutant
can break for lane 7 on bank 4. A check of that bound on the crossbar stands with the unit
checks (see `Unit checks`_). On a copy of the crossbar with the mutant, none of the eleven
runs makes lane 7 wait more than seven cycles, so the check does not fire, and the sign-off
could not count it anyway, as the unit checks stay out of its bench.

**Survivor 11.** Lane 4 is passed over in the round-robin pick of page returns whenever
another lane asks at the same time. Each lane has at most one free and one release waiting,
so lane 4 waits a few cycles at most, and only the time of its credits moves. The
specification states no order or wait for the page returns of different lanes, and the
Meeting points table says of frees only that one free list takes every free and one
allocation in a cycle. Credit return order and timing between lanes are free within the
stated bounds, so no bound is left that the delay breaks.

Unit checks
-----------

The RTL reads several tables at an index that its own logic keeps in range. A number past the
end would read a default in simulation and could go unseen, so ``tb/sfa_unit_checks.sv`` binds
concurrent assertions into the units. The last one holds the crossbar to the grant wait of the
Meeting points table.

===================  ======================================================
unit                 assertion, at every ``clk`` edge out of reset
===================  ======================================================
``sfa_ingress``      ``walk_active |-> walk_page < 96``
``sfa_ingress``      ``take_spare |-> spare_pair < 6``
``sfa_ingress``      ``write_beat && !take_spare |-> selected_pair < 6``
``sfa_queue_table``  ``do_dequeue && !empty |-> head < 96``
``sfa_queue_table``  ``link_write |-> tail < 96``
``sfa_page_return``  ``pointer < NUM_CARRIERS``
``sfa_read_xbar``    a lane's request is granted after at most N-1 cycles of waiting
===================  ======================================================

All eleven runs pass with them, under Verilator and in the simulator. Each was seen to fail
once in a scratch run that forces its signal to a bad value for one use (walk page 100, pairs 6
and 7, head 96, tail 127, pointer 8, and every grant held low), in the simulator for all seven
and under Verilator for the first six:

.. code-block:: text

   ERROR: tb/sfa_unit_checks.sv:21: ingress walks page 100, past the last page
   ERROR: tb/sfa_unit_checks.sv:70: page return pointer at lane 8
   ERROR: tb/sfa_unit_checks.sv:100: lane 0 waits more than 7 cycles for its bank

The sign-off's design check refuses a bench that binds into the design's units, so the file is
not among the bench's files in ``design.json``:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/sfa_unit_checks.sv:104 bind sfa_ingress, ...

The checks therefore run only when the file is compiled with the bench by hand, between
``tb/sfa_tb_pkg.sv`` and ``tb/atemoya_sfa_tb.sv``. Neither CI nor the sign-off runs them, and
the sign-off's mutant runs simulate the mutated design as one flat module, which the binds
would not reach.

Figures
-------

=================================  ================  ================  ================  ================
figure                             frozen RTL,       rewritten RTL,    rewritten RTL,    frozen RTL,
                                   bench as before   two checks        three checks      this bench
=================================  ================  ================  ================  ================
all mutants caught                 26 of 30 (86.7%)  25 of 30 (83.3%)  25 of 30 (83.3%)  27 of 30 (90%)
control mutants caught             18 of 20 (90%)    19 of 20 (95%)    19 of 20 (95%)    19 of 20 (95%)
bench runs passing                 11 of 11          11 of 11          11 of 11          11 of 11
bench simulation time (Verilator)  14.7 s            18.4 s            16.6 s            15.2 s
lines, branches covered                                                98.6%, 97.4%      98.6%, 97.4%
=================================  ================  ================  ================  ================

The last column comes from these two runs on the frozen RTL with the bench of this record:

.. code-block:: text

   signoff run signoff/atemoya_sfa.toml --only lock,design,bench,coverage -j 2 --out build/tb_work2/bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  bench        15 of 15 items passed, 94 s

   signoff run signoff/atemoya_sfa.toml --only mutants -j 2 --out build/tb_work2/mutants
   PASS  mutants      2 of 2 items passed, 893 s
           note: survivor 7 (all): rtl/sfa_page_state.sv:67: u_page_state.beats is never reset
           note: survivor 8 (all): rtl/sfa_read_xbar.sv:59: u_read_xbar.g_arbiter[4].late_request[7] stuck at 0 in 'late_seen | late_request[lane]', in the logic of u_read_xbar.g_arbiter[4].late_seen
           note: survivor 19 (all): rtl/atemoya_sfa.sv:491: sym_rst_n stuck at 0 in '~sym_rst_n', in the logic of g_lane[2].u_clock_gate.enable
           note: survivor 106 (control): rtl/sfa_scheduler.sv:456: u_scheduler.frame_valid is never reset

The check passes because the revert brought back the frozen RTL's draw, in which the checks
written for survivors 4 and 103 now catch those mutants (numbered 3 and 103 in this draw) and
no mutant of the lane's ticket request is drawn. The idle-start check and the unit checks catch none of this draw's survivors. Survivor
19 returned with the frozen RTL. It keeps lane 2's clock gate closed during a symbol reset, so
the lane's registers with an asynchronous reset are cleared without a clock edge, and no run
shows a difference. Whether a lane register without reset could carry a value from before
the reset to the ports was not examined. The draw of the rewritten RTL, with survivor 29 in it,
would still stand one mutant under its bar, since survivor 29 is equivalent at the ports.

The following failed or was not run:

* The unit checks are outside the sign-off bench and CI, because the design check refuses
  binds into the design. They were run by hand, with all eleven runs under Verilator and in
  the simulator.
* The grant-wait check does not catch survivor 8 on the bench's traffic, and no stimulus was
  built that crowds bank 4 enough to make lane 7 wait more than seven cycles.
* Gate simulation, and the rest of the sign-off, were not run for this change. The bench
  change touches no RTL.

Release 1.1
-----------

Release 1.1 (commit ef08aba) reads the banks through four read groups, one a bank row, each
with its own round-robin arbiter, and takes the clock-gate enables of the lanes and of the
register groups from flops that are set in reset. Both changes move part of the draw, and the
mutant check now falls one mutant under its bar. The run below carries the extra bench
described next, which caught nothing, and the check reports the figures of the design's own
bench beside its own:

.. code-block:: text

   signoff run signoff/atemoya_sfa.toml --only lock,design,bench,mutants,coverage -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   ERROR coverage     1 of 2 items passed, 58 s
           error run: the bench does not build: %Error-UNSUPPORTED: tb/sfa_unit_checks.sv:185:21: Unsupported: Implication with sequence expression
   PASS  bench        15 of 15 items passed, 62 s
   FAIL  mutants      1 of 2 items passed, 621 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: survivor 7 (all): rtl/sfa_page_state.sv:67: u_page_state.beats is never reset
           note: survivor 8 (all): rtl/sfa_read_xbar.sv:65: u_read_xbar.grant_pointer[11] stuck at 0 in 'LANE_BITS'(lane) >= grant_pointer[group]', in the logic of u_read_xbar.g_arbiter[3].after_pointer (Yosys's $ge, pin B, bit 2 of 3)
           note: survivor 12 (all): rtl/sfa_page_return.sv:48: 'CARRIER_BITS'(lane) >= pointer' stuck at 0 in 'asking[lane] && CARRIER_BITS'(lane) >= pointer', in the logic of u_page_return.pick
           note: survivor 14 (all): rtl/sfa_clock_gate.sv:8: g_lane[0].u_clock_gate.test_enable inverted at pin SCE of u_regs.u_control_gate.u_gate
           note: survivor 28 (all): rtl/sfa_lane.sv:437: '!in_superframe' stuck at 0, in the logic of g_lane[3].u_lane.want_ticket
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 106 (control): rtl/sfa_scheduler.sv:456: u_scheduler.frame_valid is never reset

An earlier run on the uncommitted tree of the release drew one mutant differently (a stuck
``header_load`` of lane 4, caught, in place of a stuck bit of the scheduler's
``answer_meta``, which the ``workload`` run catches here) and numbered the ticket-request
survivor 29. Its survivors and figures were the same.

Unit checks as a second bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 8 breaks the grant order that the unit checks hold the crossbar to, so the bench
with ``tb/sfa_unit_checks.sv`` compiled in was tried as an ``[[extra_bench]]`` of the sign-off
(top ``atemoya_sfa_tb``, the locked bench's two files with the unit checks between them, and
the ``+test=workload`` run alone). The design and bench checks passed, since neither reads an
extra bench. The coverage check could not build it, because Verilator does not take the
sequence after the implication in the ``response_after_grant`` assertion (the ERROR line
above).

The mutant check built the same bench without an error, but only because nothing in it is
bound. Its runs simulate the mutated design as the single flat module ``atemoya_sfa``, so no
instance of ``sfa_read_xbar`` or of the other checked units exists there, and the build holds
no code of the checks (no ``grant_order`` in Verilator's output). The last run of survivor 8
was the extra bench's ``workload`` run, which ended in ``BENCH PASS``. Even with the sequence
rewritten, the extra bench would add only a plain ``workload`` run to the mutant check, so the
table was taken out of the configuration again.

=================================  ================  ==================  ==========================
figure                             release 1.0       release 1.1         release 1.1 with the
                                                                         unit-check bench
=================================  ================  ==================  ==========================
all mutants caught                 27 of 30 (90%)    25 of 30 (83.3%)    25 of 30 (83.3%)
control mutants caught             19 of 20 (95%)    19 of 20 (95%)      19 of 20 (95%)
lines, branches covered            98.6%, 97.4%      98.62%, 97.41%      not built
bench simulation time (Verilator)  15.2 s            12.2 s              12.2 s and 2.9 s
=================================  ================  ==================  ==========================

The coverage of release 1.1 comes from a run of the coverage check alone without the extra
bench (3 of 3 items passed). The extra bench's ``workload`` run took 2.9 s in Verilator.

An extra bench would not count at ``--release`` in any case, where the mutant and coverage
checks take the bench of ``design.json`` alone and no open item is accepted. The release run
of 1.1 therefore fails the mutant check at 25 of 30 whatever extra bench is configured.

Caught outside the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Survivor 8.** Bit 2 of read group 3's pointer is lost in the compare that marks the lanes at
or after the pointer, so a pointer of 4 to 7 acts as 0 to 3 when the arbiter looks for the
next lane, while the pointer itself still moves past the granted lane. Lanes 0 to 3 are then
granted ahead of lanes at or after the pointer, and lanes 4 to 7 wait for as long as lower
lanes ask. The grant order is free at the ports (Meeting points, two lanes on one bank), and
the sign-off bench never keeps group 3 busy long enough to make a lane miss a word, because a
page walk alternates the two groups of its pair and asks at most once in two cycles. The
mutant does break the wait of at most N-1 cycles that the same row gives. With a copy of the
crossbar that carries the mutant, both the unit checks and the read path bench fail:

.. code-block:: text

   make unit-checks UNIT_CHECK_RUNS=workload
   ERROR: tb/sfa_unit_checks.sv:205: read group 3 grants lanes 01000000, round robin from lane 7 gives 00000001
   make unit-checks UNIT_CHECK_RUNS=enable
   ERROR: tb/sfa_unit_checks.sv:205: read group 3 grants lanes 00001000, round robin from lane 6 gives 01000000
   make read-path-bench
   ERROR: tests/read_path/read_path_tb.sv:316: lane 4 has waited 8 cycles for its grant, more than 7
   read path, 8 lanes: longest grant wait 7 cycles reading one pair, 398 flooding one group, bound 7
   READ PATH FAIL (1565 errors)

All three pass on the released crossbar. The unit-check runs still end in ``BENCH PASS``, and
the simulator's exit status carries the failure.

No effect at the ports
~~~~~~~~~~~~~~~~~~~~~~

**Survivor 14.** The test enable of the control group's clock gate is inverted, so with
``scan_en`` low the gate passes every edge. Every register behind it (``SF_LENGTH``,
``CARRIER_ENABLE``, the header gain, the superframe format and the interrupt enables) has an
asynchronous reset and otherwise loads only under ``control_write``. Both ``control_write``
and the gate enable ``control_enable`` are registered copies of ``control_next``, and they
differ only between the release of the reset and the next edge, where ``control_enable`` is 1
and ``control_write`` 0. At that edge the design's gate is open as well and nothing loads. At
every later edge a register loads in the design exactly when ``control_write`` is 1, and the
always-open gate adds only edges at which ``control_write`` is 0. With ``scan_en`` high the
roles swap and the same holds. The mutant therefore changes no register, only the activity of
``control_clk``. Nothing else is clocked by ``control_clk`` (``rtl/sfa_regs.sv`` was read for
this). The sign-off's own proof did not replace the mutant.

**Survivor 28** (numbered 29 in the release run, whose draw is otherwise the same). Lane 3 asks for a ticket only at a CU count of 2 or less, and no longer also
while it is outside a superframe. The argument of release 1.0 (see `Equivalent at the
ports`_) still applies. In release 1.1 the lane changed only in its gate enable, which is set
in reset and passes one edge after release to an idle lane, and in its bit window, and the
ticket request and the scheduler are unchanged. The idle-start check of ``test=enable``
passed on this draw's mutant, as in 1.0.

**Survivors 7 and 106.** ``rtl/sfa_page_state.sv``, ``rtl/sfa_scheduler.sv`` and
``rtl/sfa_reset_sync.sv`` are as in release 1.0, and the arguments of `Equivalent at the
ports`_ stand. For survivor 7 they rest on the ingress sending a link and the first-beat write
of the linked page in one update. The ingress of 1.1 still sets ``update_link`` and
``update_write`` in the same register, and its changes touch only the write enables of the
bank pairs and the padding of the walker's tables.

Free at the ports
~~~~~~~~~~~~~~~~~

**Survivor 12.** For one lane of the page-return loop the compare with the pointer is stuck
at 0, so that lane is picked only when no other lane at or after the pointer asks and it is
the lowest asking lane. It waits only while another lane asks. Each lane holds at most one
free and one release at a time, and frees about one page for every 2,048 bits that it sends.
At two 8PSK symbols a cycle without spreading that is one page in 341 cycles or more, with a
second free and a release or two at the end of a frame, so the return slot is mostly idle and
the lane is taken within a few cycles. The delay moves its pages back to the free list later,
and its credits with them. That can move ``fec_credit_valid`` and ``fec_credit_carrier`` by a
few cycles, but only within what the interface specification leaves open. Its Credits section
returns a credit when the lane has read the page, with no latency and no order between
carriers, and the Meeting points table says of frees only that one free list takes every free
and one allocation in a cycle. Credit issue stays round-robin over the carriers that are owed
one. No test written from the specification can catch it.

What was not run
~~~~~~~~~~~~~~~~

* No proof was run for survivors 12, 14 and 28. Their arguments come from reading the RTL and
  ``doc/interface.rst``, and the sign-off's eleven bench runs pass with each of them.
* The arguments for survivors 7 and 106 were not examined beyond the files that changed.
* The sign-off's mutant check on stepping B's configuration was not run. It reads the same
  ``design.json`` and would draw the same mutants.

Release 1.2
-----------

Release 1.2 keeps the RTL and the bench of release 1.1, so the draw is the same. No run and
no vector file were added, because no input that the locked bench takes changes the traffic
that survivor 8 would need, and no traffic that the design takes makes survivor 8 show at the
ports. The check still catches 25 of 30.

Inputs of the locked bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

A run's traffic follows from ``+test`` alone. The bench reads these inputs and no others:

===================  ===========================================================================
input                effect
===================  ===========================================================================
``+test=NAME``       selects one of the eleven runs, all of which ``design.json`` lists already
``+verbose``         prints notes, and writes ``IRQ_ENABLE`` once before the workload's setup
``+max_errors=N``    stops a failing run after N errors
``+period_ns=T``     sets the symbol clock, and the fabric clock to 2.006 times it
scenario A vectors   read by ``test=scenario_a`` from their fixed path, and locked with the bench
===================  ===========================================================================

The bench counts symbol-clock cycles, so a period moves only the phase of the fabric clock
and of the reset edges within a cycle. The sign-off appends its own ``+period_ns``, and the
bench takes the first one on the command line, so a run may carry its own. Verilator's seed
and start state can also be set per run, but the bench draws no random number. A new vector
file would be read by no run.

Survivor 8 on the bench's traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scratch copies of the crossbar and the lane reader with counters added measured read group 3
in every run, on the design and with the mutant:

=============  ============  =====================  ==========================
run            group 3       longest wait of lane   lowest FIFO fill at a
               busy          7, design / mutant     take, design / mutant
=============  ============  =====================  ==========================
workload       9.6%          3 / 5 cycles           7 / 7 words
scenario_a     1.1%          idle                   8 / 8 words
reset_sym      8.9%          5 / 6 cycles           6 / 7 words
reset_fab      10.5%         4 / 5 cycles           6 / 6 words
reset_both     9.8%          4 / 5 cycles           7 / 6 words
early_stall    12.6%         4 / 5 cycles           7 / 7 words
enable         10.4%         5 / 5 cycles           6 / 6 words
modcod         6.7%          4 / 7 cycles           5 / 5 words
ahb            0%            idle                   no reads
short_sf       2.0%          idle                   7 / 7 words
drops          0.6%          idle                   7 / 7 words
=============  ============  =====================  ==========================

The fill leaves out lane 2 of ``early_stall``, whose encoder is stalled on purpose and which
runs empty 1,098 times on both. Every run passes with the mutant. A lane holds at most 7 words,
fetched or in flight, when it loads a request, and at 6 bits a cycle they last 37 cycles. With
the 4 cycles of read latency, an underrun needs a grant wait of more than about 33 cycles. The
longest wait that the bench gives the mutant is 7.

Worst traffic
~~~~~~~~~~~~~

With group 3's pointer at 4 to 7, the mutant grants lanes 0 to 3 from the pointer less 4
ahead of lanes 4 to 7, and lane 7 gets the group only when no lane from the pointer (modulo 4)
to lane 6 asks. A scratch copy of the read path bench (not kept) gave each lane its own frame
start, with all eight lanes reading short frames from one pair of groups 2 and 3 at 6 bits a
cycle, which is the highest load on group 3 that eight lanes can give. One set of lanes
started first, and the rest started 1 to 16 CUs later:

==========================  =======================  =======================  ================
lanes started first         longest wait, design     longest wait, mutant     lowest fill,
                                                                              mutant
==========================  =======================  =======================  ================
all at once                 7 cycles                 7 cycles                 6 words
4 to 7                      4 to 7 cycles            6 to 19 cycles           4 words
7, 6 and 7, 5 to 7, 4 to 6  5 to 7 cycles            5 to 8 cycles            6 words
==========================  =======================  =======================  ================

The worst case has lanes 0 to 3 starting 2 CUs after lanes 4 to 7. Lanes 0 to 3 then fill
their FIFOs together, which takes 16 words from group 3, and lane 7 waits 19 cycles. After
that the four lanes ask the group for 0.375 words a cycle between them, since each lane asks
at most once in two cycles and takes every other word of a page from group 3. No FIFO ran
empty in any of the 160 runs, 80 of them with the mutant. On this evidence survivor 8 leaves
every symbol, header and valid at the ports as it is, and moves only the page frees of the
lanes that wait, with their credits, which the interface specification (Credits) leaves free.
A bench that checks the ports cannot catch it, and it stays caught outside the sign-off by the
unit checks and the read path bench.

Other survivors
~~~~~~~~~~~~~~~

The sign-off's own mutated build ran survivors 7, 8, 12, 14, 29 and 106 in each of the eleven
runs with seven sets of extra plusargs: none, ``+verbose``, ``+period_ns=9.95``,
``+period_ns=10.05``, ``+verilator+rand+reset+1``, and ``+verilator+rand+reset+2`` with seeds
11 and 12. All 462 runs ended in ``BENCH PASS`` with no error. Mutant 3 of the same build fails
``test=early_stall``, so the mutant selection was active. The arguments of release 1.1
stand for the other five. Survivor 29 is the ticket request of lane 3, numbered 28 in the
release run.

Check run
~~~~~~~~~

The check ran on commit 9120393, whose RTL, bench and ``design.json`` are those of release 1.1:

.. code-block:: text

   signoff run signoff/atemoya_sfa.toml --only lock,design,bench,mutants,coverage -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 70 s
   OPEN  mutants      1 of 2 items passed, 721 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 7 (all): rtl/sfa_page_state.sv:67: u_page_state.beats is never reset
           note: survivor 8 (all): rtl/sfa_read_xbar.sv:65: u_read_xbar.grant_pointer[11] stuck at 0 in 'LANE_BITS'(lane) >= grant_pointer[group]', in the logic of u_read_xbar.g_arbiter[3].after_pointer (Yosys's $ge, pin B, bit 2 of 3)
           note: survivor 12 (all): rtl/sfa_page_return.sv:48: 'CARRIER_BITS'(lane) >= pointer' stuck at 0 in 'asking[lane] && CARRIER_BITS'(lane) >= pointer', in the logic of u_page_return.pick
           note: survivor 14 (all): rtl/sfa_clock_gate.sv:8: g_lane[0].u_clock_gate.test_enable inverted at pin SCE of u_regs.u_control_gate.u_gate
           note: survivor 29 (all): rtl/sfa_lane.sv:437: '!in_superframe' stuck at 0, in the logic of g_lane[3].u_lane.want_ticket
           note: survivor 106 (control): rtl/sfa_scheduler.sv:456: u_scheduler.frame_valid is never reset
   SIGNOFF PARTIAL atemoya_sfa (not signed off): 4 passed; open: mutants; not run: gatesim, size, equiv, ...

=================================  ==================  ==================
figure                             release 1.1         release 1.2
=================================  ==================  ==================
all mutants caught                 25 of 30 (83.3%)    25 of 30 (83.3%)
control mutants caught             19 of 20 (95%)      19 of 20 (95%)
lines, branches covered            98.62%, 97.41%      98.62%, 97.41%
bench simulation time (Verilator)  12.2 s              18.0 s
=================================  ==================  ==================

The check is open because ``signoff/pending`` lists it, and a release run fails it.

Not run
~~~~~~~

* No test was added, so the mutant check stays one mutant under its bar.
* The counters and the staggered starts ran on scratch copies of the crossbar, the lane reader
  and the read path bench, which were not kept. The bound for survivor 8 rests on those runs
  and on the rate argument above, not on a proof.
* No proof was run for survivors 12, 14 and 29.
* The mutant check on stepping B's configuration was not run.

Outputs that survivors 8 and 12 move
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Earlier text here and in the pending list said that no survivor changes an output at the
ports. Survivors 8 and 12 do. Survivor 8 delays a lane's reads by up to 19 cycles, so the
lane frees its pages later, and the credits that those pages return leave on
``fec_credit_valid`` and ``fec_credit_carrier`` later too. Survivor 12 changes which of the
carriers that are owed a credit gets it first. Both move credit issue in time within what the
interface specification leaves free (Credits), so no check of the locked bench fails on them,
and neither changes a symbol output.

The draw of the mended RTL (run 39, ``20_port_defects.rst``) numbers survivor 29 as 28 and
control survivor 106 as 107, with the same changes, and adds control survivors 101 and 105 in
the lanes' new logic, which that record treats.
