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

The later runs, with every check below, caught survivor 5, but their draw held a new mutant
that the bench cannot catch, so the check still fails:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1125 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 29 (all): rtl/sfa_lane.sv:437: '!in_superframe' stuck at 0, in the logic of g_lane[3].u_lane.want_ticket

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

Not testable from the specification
-----------------------------------

Three survivors change behaviour that the interface specification leaves free or states the
other way round, so no test written from it can catch them without failing the design.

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
does move lane 7's page frees, and with them its credits, by up to about 28 cycles.

**Survivor 11.** Lane 4 is passed over in the round-robin pick of page returns whenever
another lane asks at the same time. Each lane has at most one free and one release waiting,
so lane 4 waits a few cycles at most, and only the time of its credits moves.

**Survivor 29.** A lane asks for a ticket while it is outside a superframe, whatever its CU
count, and the mutant removes that term for lane 3. The count is above 2 outside a
superframe only after an early strobe has cut the lane's frame and stopped the carrier. When
the carrier is enabled again, the design then asks for its first ticket at the strobe, and
the mutant asks at CU 6 of the new superframe, which is when the interface specification
(Superframe and frames) has a lane ask. The two can pick different frames only when a frame
of a queue nearer the round-robin pointer becomes eligible between the strobe and CU 6, and
there the specification sides with the mutant. The same early request happens in the design
at the first strobe after a reset, so the specification and the RTL disagree on when the
first ticket of a newly enabled carrier is chosen. That is left open, and no test of it has
been added.

Figures
-------

=================================  ===========================  ===========================  ===========================
figure                             frozen RTL, bench as before  rewritten RTL, two checks    rewritten RTL, every check
=================================  ===========================  ===========================  ===========================
all mutants caught                 26 of 30 (86.7%)             25 of 30 (83.3%)             25 of 30 (83.3%)
control mutants caught             18 of 20 (90%)               19 of 20 (95%)               19 of 20 (95%)
bench runs passing                 11 of 11                     11 of 11                     11 of 11
bench simulation time (Verilator)  14.7 s                       18.4 s                       16.6 s
=================================  ===========================  ===========================  ===========================

The last two columns are ``signoff run signoff/atemoya_sfa.toml --only lock,design,bench``
and ``--only mutants`` on the rewritten RTL. The last column was run twice, the second time
with doubled proof time-outs, and gave the same draw and survivors. The ``--only coverage``
run on the same RTL gave 98.6% of lines and 97.4% of branches, and every run of the bench also
passes in the simulator. With survivors 7, 8, 11, 13 and 29 the all-module draw stays one
mutant under its bar, and survivor 106 is the only one of the control draw. None of them can
be caught by a test written from the specification.
