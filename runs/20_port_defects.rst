Defects at the ports, and steppings A, B and A1 laid out again
===============================================================

Five defects were seen at the block's ports with input that the interface specification allows,
in stepping A's RTL with stepping A1's patch applied. Each is mended at its cause, and each has a
run in the project's own port-level benches (``tests/superframe``, ``tests/stream_bus``) that
fails on the RTL of commit b6164b9 and passes on the mended RTL. The mends add registers to
stepping A, so A was laid out again from synthesis (runs 38 and 39), and B and A1 were built
again on it (runs 40 and 41). The scan shift simulation now runs on the final netlist of every
stepping.

The defects and their mends
---------------------------

============================  ==================================================  ==================================================
defect                        cause                                               mend
============================  ==================================================  ==================================================
``HDR_GAIN``, ``SF_FORMAT``,  the lane fed the live header gain to its gain       each lane takes a copy of the five values one edge
``SF_SCRAMBLE_INIT`` and      unit, read the SOSF row and SFFI format live, and   after ``SF_LENGTH`` (edge n+3), as the first SOSF
``PL_SCRAMBLE_INIT`` acted    its scramblers loaded the live initial states at    symbol enters its pipeline, and uses only the
inside the running            every restart                                       copies (59 flops a lane)
superframe
a frame dropped on a          an enqueued frame was only closed at its current    the ingress writes the reserved frame size 3 into
sequence error after its      page and stayed in its queue                        the frame's first-page metadata while that page is
first page was still sent                                                         still held; the scheduler turns such a frame into
                                                                                  an uncounted drop ticket and the lane frees it
a kept ticket that can never  the lane compared a kept ticket only with the CUs   in SOSF cycle 1 the lane's fit check has seen the
fit stopped its carrier       left, and the never-fit drop is made at ticket      new superframe's CUs; a kept ticket that fails it
                              issue alone                                         is handed back as a drop, which the scheduler
                                                                                  counts in ``DROP_COUNT``
a one-cycle ERROR after       an ERROR begun in the first cycle after             in that ERROR's first cycle a high ``ahb_hready``
``rst_fab_n`` lost a write    ``rst_fab_n`` always went on to its second cycle,   ends the error, and that cycle's address phase is
                              and its first cycle took no address phase           taken
A1 set ``IRQ_STATUS`` bit 4   the check took E1 and E3 from the frame's live      E1 and E3 of a beat whose frame's first-beat
for the first beats of a      flag, which a first-beat drop clears only when the  lookup is outstanding wait in one flop a carrier
frame dropped at its first    lookup answers                                      and are raised only if the lookup passes the frame
beat
============================  ==================================================  ==================================================

A frame dropped after its enqueue keeps its pages, its credits and its place in its queue's
depth until the scheduler reaches it. A frame whose ticket is already issued when it is dropped
is sent to its end as for an underrun. The interface specification says both (Credits, Frame
drops and discards), and the rise edge of A1's held stream errors (Stepping A1: stream errors).
Synthesis of the mended RTL gives 72,421 cells and 19,498 registers, against 71,136 and 18,978
for b6164b9, of which 472 registers are the lanes' configuration copies.

The port-level runs
-------------------

Both benches drive the block at its ports only. Every run takes a few seconds.

========================  ===========================================================  =================================================
run                       checks                                                       on b6164b9
========================  ===========================================================  =================================================
``hdr_gain``              ``HDR_GAIN`` written 10 cycles after a strobe: the running   carrier 0 superframe 1 symbol 36 (SOSF): expected
                          superframe keeps Hr 1012, the next two use 799               (1012, 1012), seen (799, 799)
``sf_format``             ``SF_FORMAT`` written 20 cycles after a strobe               carrier 0 superframe 1 symbol 57: expected
                                                                                       (-1012, 1012), seen (1012, -1012)
``sf_scramble_init``      ``SF_SCRAMBLE_INIT[3]`` written before SFFI ends             carrier 3 superframe 1: 793 symbols differ
``pl_scramble_init``      ``PL_SCRAMBLE_INIT[5]`` written among queued frames          carrier 5 superframe 0: 12,771 symbols differ
``kept_ticket``           ``SF_LENGTH`` 200 to 100 behind a kept 121-CU ticket: it is  ``DROP_COUNT`` 0 against 1, the 61-CU frame never
                          dropped and counted once, the 61-CU frame follows at CU 8,   sent, 0 of 12 credits back
                          every credit returns
``restart_drop``          a frame start after 1 to 3 whole pages of a frame, three     the dropped frames sent as PLFRAMEs
                          carriers: neither frame is sent, one drop each, the
                          dropped frame's pages held while queued and every credit
                          back after the later frames
``page_drop``             page start 0 where page p begins, seven carriers             the dropped frames sent as PLFRAMEs
``fabric_reset_wait``     ``rst_fab_n`` released during another slave's wait states,   a one-cycle ERROR in the write's first data-phase
                          six cases: the write of ``MODCOD[43]`` gets a wait state,    cycle, ``MODCOD[43]`` not written
                          OKAY, and reads back
``first_beat_flag``       A1 only: four first-beat drop causes with ``fec_tlast`` or   bit 4 set for ``fec_tlast`` on beats 1 to 5, 40
                          page start 1 on beats 1 to 7 leave bit 4 and ``ahb_irq``     failures
                          low; a received frame sets it
========================  ===========================================================  =================================================

``make superframe-bench-detects`` also runs each superframe case with its write taken a strobe
early or without the shorter length, and passes only when every run fails. The two drop runs
were first written to want every credit back while the carriers were disabled; the mend frees a
queued dropped frame when the scheduler reaches it, which the specification now states, so the
first credit check wants the dropped frame's pages held. The reference model takes the same
rules (``model/``, 68 checks).

Scan shift on the final netlists
--------------------------------

The shift simulation and its two damaged cases (a cut chain, two chains swapped) ran on the
netlist at stitching alone. They now run on the final netlist of each stepping: A's written from
``6_final.odb`` without fill, and the ``6_final.v`` of B and A1 (``make scan-shift``,
``scan-shift-b``, ``scan-shift-a1`` and their ``-detects`` twins, in ``make check`` and ``make
signoff``). On a rebuild of b6164b9 (steppings A and B as in release 1.3, A1 as in run 37) all
three shifted through 16 chains of 1,257, 1,258 and 114 flops (18,978), and both damaged cases
failed on each (631 mismatches for the cut, 1,284 and 952 for the swap). The shift took 3 s on A
and B and 9 s on A1. A1's new flops are on no chain.

Run 38: the first layout of the mended RTL
-------------------------------------------

Run 38 took the mended RTL through the flow of release 1.3 unchanged (4 threads, 12 minutes to
GDS) and ran ``make signoff``. Stepping A met timing (setup +0.185 ns at ss, hold +0.121 ns at
ff on the sign-off's extraction), but three things failed:

* the clock report: ``clk_sym`` sinks at 3.634 to 4.003 ns at ss, five of them over the 4.0 ns
  window (``u_bank_array.read_word[301]`` and four of lane 0);
* the sign-off's electrical check, item ``port_buffers``: ``fec_tdata[18]`` reached its input
  register with no buffer between;
* stepping A1's mapping: the patch needed 54 ``inv_2`` and 109 ``nor2_1`` in the west clusters,
  which hold 48 and 96 (``FAIL the stock is short``).

Mutants were 25 of 30 (control 17 of 20, 2 proved equivalent), as listed.

Before the trim the latest ``clk_sym`` groups on the estimate were the gated groups of the lanes
farthest from the east node, at 3.954 and 3.877 ns against 3.835 ns for release 1.3's latest, and
the trim aims every other group at the latest. The lanes' gates stand 130 to 700 um from the
east node; at lanes 6 and 7 (640 and 700 um) their ``clkinv_4`` drivers gave 0.47 and 0.53 ns
of slew at the gate. The configuration copies had also pushed each lane's gated domain from 967
to 1,054 sinks, which split it into three groups where there had been two, so the group size
was tried first:

=======  ==========================================  =============  ================  ==================
attempt  change on run 38                            latest group   groups after      routed at ss
                                                     (estimate)     the trim
=======  ==========================================  =============  ================  ==================
run 38   release 1.3's tree                          3.954 ns       3.694 to 4.102    3.634 to 4.003
t1       gated groups of at most 540 (514 sinks)     4.064          3.861 to 4.196    not routed
t2       at most 270 (264 sinks)                     4.002          3.752 to 4.171    not routed
t3       at most 200 (176 sinks)                     4.018          3.807 to 4.184    not routed
t4       ``clkinv_8`` for gates beyond 500 um        3.849          3.649 to 3.962    3.562 to 3.947
t5       ``clkinv_16`` for gates beyond 500 um       3.924          not read          not routed
run 39   t4 and the west spares below                3.839          3.632 to 3.965    3.524 to 3.924
=======  ==========================================  =============  ================  ==================

Larger and smaller bands both made the latest group later, so the band size was not the cause.
A ``clkinv_8`` on the four gates beyond 500 um (lanes 4 to 7) took the latest group 0.105 ns
earlier; a ``clkinv_16`` loaded the east node, and the nearest lane's groups came later with it.
The flow takes t4 (``CLOCK_GATE_DRIVER_REACH``, ``CLOCK_FAR_GATE_DRIVER``); t4 alone read setup
+0.257 ns at ss. Each west spare cluster now holds three ``inv_2`` and five ``nor2_1`` (2,340
spare cells, 21,245 um², 1.99% of the cell area), so that A1's patch fits. Run 39 is t4 with
those spares.

Runs 39 to 41
-------------

``make signoff`` ran on commit 890ff99 in a build folder that held run 39 and its stepping B
from the same settings, so that the hand-off views, B's ECO, the checks and the sign-off ran
again. It took about 150 minutes and ended with ``failed: signoff-a signoff-b stepping-a1``. Stepping
B's sign-off failed on its DRC item only because the pending row of A's ct.1_b faults, written
during the run, named B as well; B's deck found no fault. The row now names A alone, and
``signoff run signoff/atemoya_sfa_b.toml --only drc`` with it passes DRC on run 40 (3 of 3
items, SIGNOFF PARTIAL; ``runs/excerpts/run40_b_drc.txt``). The whole sign-off of B was not run
again.

============================  ================================  ========================  =================================================
figure                        stepping A, run 34 (release 1.3)  stepping A, run 39        stepping B, run 40
============================  ================================  ========================  =================================================
cells synthesized, registers  70,751, 18,978                    72,421, 19,498            as A
setup at ss (sign-off)        +0.106 ns                         +0.009 ns                 +0.067 ns
setup at tt, ff               met                               +2.473, +3.118 ns         +2.472 ns at tt
hold at ff                    +0.111 ns                         +0.120 ns                 +0.100 ns (0.06 ns uncertainty)
clk_sym at ss, skew           3.603 to 3.904, 0.301 ns          3.524 to 3.924, 0.400 ns  3.517 to 3.912, 0.396 ns
hold buffers                  0.41%                             0.20% (567 cells)         0.20%
ECO share                                                                                 0.82% (420 added, 338 resized)
global route, end of passes   91 tracks                         180 tracks                not rerouted
IR drop at ss                 0.62% (9.85 mV)                   0.62% (9.88 mV)           0.62% (9.88 mV)
sign-off DRC                  clean                             68 ct.1_b                 clean
mutants, control              25 of 30, 19 of 20                25 of 30, 17 of 20        same RTL
verdict                       SIGNOFF OPEN                      SIGNOFF FAIL (drc)        SIGNOFF FAIL (drc: the row of A's faults named B)
============================  ================================  ========================  =================================================

Setup at ss fell from +0.185 ns (run 38) to +0.009 ns. The worst path of run 39 runs from lane 7's
``u_reader.read_page[1]`` into ``u_page_state.query_next[53]``, the page-link query of the
lanes' walk across the die. The scan shift passes on A's and B's final netlists: 16 chains of 1,292, 1,293 and
114 flops (19,498), both damaged cases caught (640 mismatches for the cut; 1,328 and 1,012 for
the swap).

The sign-off's DRC found 68 mcon cuts longer than 0.17 um (rule ct.1_b), each 0.295 um long, on
``sdfstp_1`` scan flops with set: ``u_ingress.free_bitmap[93]`` and lane registers such as the
scramblers' ``y_state`` and ``d_symbol0``. Each lies where a router via's mcon overlaps an mcon
of the cell, which the deck reads as one cut. The router's own check sees two cuts of one net and
reports nothing, and run 38's layout of the same RTL is clean of it. It is listed
(``signoff/pending``) and not mended: a mend changes the route of stepping A, and with it B and
A1.

Stepping A1 on run 39
~~~~~~~~~~~~~~~~~~~~~

The patch maps to 431 gates and 70 flops (501 spares: 477 west, 8 east, 16 field; 810 changed
nets; 295 nets over their driver's reach, 246 of them without a free ``buf_4``). Seven spare pins
had no access in the first round. In the second round the global route of the changed nets ended
201 tracks over with 44 gcell edges short of tracks, most along the west edge of the bank field
(x 400 to 500 um, y 900 to 1,300 um) beside the ingress, against 118 tracks and none short in
run 37. Two detailed route calls left 2,974 and then 2,312 violations on the changed nets, mostly
shorts between them; a trial with four calls ended at 1,929. Run 37's rounds left at most 314.

The held neighbours of those violations took 16 minutes to find and included ``VDD`` and
``VSS``, on which the next round stopped. Supply nets are now never neighbours, and a round that
leaves more than 500 violations ends the rounds with its faults. The final step then connected
spare diodes to antenna faults and routed those nets again; its fourth round ended on pins
without access, and the splice stopped on changed nets missing from the router's DEF. Stepping
A1 is therefore not built on run 39, and its checks, its scan shift and its sign-off did not run.
``signoff/pending`` lists it (``a1-route``), and CI reports it as open. Run 37's A1, on release
1.3's stepping A, stays the last A1 that was built and signed off.

Mutants
~~~~~~~

The sign-off drew a new set from the mended RTL: 25 of 30 caught (survivors 7, 8, 12, 14 and 28,
the first four as in release 1.3) and 17 of 20 in control logic, with 2 more proved equivalent.
Control survivors 101 (lane 7's release of a held ticket stuck at 0) and 105 (lane 7's SFFI format
copy loaded every cycle) sit in the new logic, which the locked bench never exercises. With each
fault put into every lane, the superframe bench fails: ``kept_ticket`` on 101, and ``hdr_gain``,
``sf_format``, ``sf_scramble_init`` and ``pl_scramble_init`` on 105. ``sf_format`` checks every
carrier and so covers 105 as drawn. ``kept_ticket`` uses carrier 2 alone, so the bench gained
``kept_ticket_7``, the same case on carrier 7, which fails with 101 and passes on the RTL. The
sign-off's mutant check runs the locked bench alone and still counts both as survivors. Control survivor 107 (``u_scheduler.frame_valid`` never reset) and survivor 28
(the lane ticket request) are release 1.3's survivors 106 and 29 under new numbers, whose
arguments in ``06_mutants.rst`` stand.

What was not run
----------------

* Stepping A1's sign-off, frozen check, equivalence and scan shift on run 39 (not built).
* A release run (``signoff run --release``) of any configuration.
* The ct.1_b faults were not traced to the router's choice of access point.
