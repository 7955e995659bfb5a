Stepping A1 with the check one cycle after the beat
===================================================

Release 1.3's stepping A1 (run 36) missed setup by 11.9 ns at ss on 939 endpoints. Its worst
paths started in stepping A's ingress (``u_ingress.skid_count`` through ``consume`` and the
carrier select), reached the patch after 7.6 ns, took 4.6 ns more on a ``buf_1`` of A whose
net the patch had lengthened, and then ran through 10 levels of 1x spares over the west
clusters into the page-index flops. Every page-index flop took the shared increment of the
selected index, so the patch's loop joined all 40 flops across the ingress.

The change
----------

``eco/stepping_a1/rtl.patch`` now registers what the check reads from the ingress (the
``consume``, ``act_start`` and ``live`` decisions, the carrier, frame-start, page-start, last
and size fields, and the selected page count: 17 ``seen_*`` flops) and checks the beat one cycle
later from those registers. Each carrier counts its own pages and compares the count with its
frame size's last page; the checked beat's carrier selects that compare and the frame size.
Stepping A's nets then carry one register load each where the check reads them, and the
check's paths start at a register. Bit 4 of ``IRQ_STATUS`` rises at edge s + 3 in place of
s + 2 (interface specification, Stepping A1: stream errors), and the bench's twelfth run
looks for the rise of ``ahb_irq`` one cycle later (``eco/stepping_a1/bench.patch``).

The registered check against release 1.3's
-------------------------------------------

Both forms of the ingress ran side by side in a scratch co-simulation (not committed; the
simulator, five seeds of 200,000 cycles): the same random stream of frames on carriers 0 to 15
(short frames mostly, medium, normal and size 3 besides, consecutive beats often on one
carrier, a new frame often right after the last beat of the one before), with a page start
inside a page, a missing one, ``fec_tlast`` early or missing, and frame starts inside frames
injected, check answers a few cycles after each request (5% refused), and pages returned 1,500
to 3,000 cycles after their first write. Every output of the two matched in every cycle, and
the registered ``stream_error`` was release 1.3's one cycle later: per seed about 170,000
beats, 135 to 162 frames ended at their last position, and 2,981 to 3,078 stream errors, equal
in number. A copy of the registered check that compares the short frame's count with 28 in
place of 29 was seen to fail (142 mismatches on seed 1). A copy whose page counters take
``seen_select`` without ``consume`` was not caught: a beat that stalls is checked again when it
is taken, and the stream stalled a new-page beat too rarely (34 stalls in all on seed 1) for the
double count to show. That is a weakness of this co-simulation. A later review (recorded in the
design review beside the EC rows) ran a stronger one, with page returns held back so that
new-page and start beats stall, kills between a beat and its check and resets in mid-stream, against a model of the
specification as well: no mismatch in six seeds, and that fault and three others caught. Neither
co-simulation is committed; the bench's twelfth run and the gate-level runs of the sign-off are
the committed checks of the change.

Attempts
--------

All ran ``make stepping-a1`` on release 1.3's stepping A (run 34's database, the release
build of 45bc9d7) with 4 threads. The figures are the flow's own timing at ss on A1's
extraction, which is the sign-off's (run 36 agreed to the picosecond). "index select" is the
8:1 select of the 5-bit page index and the frame size at the checked beat's carrier, with the
compare after it; "carrier compare" is a last-page compare in each carrier and a select of
that one bit and the frame size.

.. csv-table::
   :header: "attempt", "check", "cone map", "layout settings", "spares (gates, flops)", "setup at ss (ns)", "TNS (ns)", "pins over 1.5 ns"

   "36 (release)", "in the beat's cycle", "depth, 4 ns", "release 1.3", "312 (268, 44)", "-11.876", "-4377", "312"
   "p1", "registered, index select", "depth, 4 ns", "release 1.3", "403 (341, 62)", "-6.797", "-183", "324"
   "p2", "registered, carrier compare", "depth, 4 ns", "", "stock short: ``nor2_1`` at 116% of the west's", "", "", ""
   "p3", "registered, carrier compare", "area", "release 1.3", "427 (365, 62)", "-6.156", "-104", "323"
   "p4", "registered, index select", "area", "release 1.3", "397 (335, 62)", "-10.660", "-236", "330"
   "p5 (run 37)", "registered, carrier compare", "area", "far nets buffered first, route calls stop on a slow fall", "427 (365, 62)", "-5.688", "-103", "321"
   "p6", "registered, index select", "depth, 4 ns", "as p5", "403 (341, 62)", "-6.550", "-198", "278"
   "p7", "registered, carrier compare", "area", "as p5, reach penalty 6 in place of 2", "427 (365, 62)", "-6.231", "-139", "391"

The index select mapped for depth under an 8 ns period gave 361 gates, as many as under 4 ns;
that map was not laid out. The counts of pins over 1.5 ns are the flow's (``6_final_drv.rpt``),
which counts pins on both ends of a net; run 36's sign-off counted 270.

In run 36 and in p1, p3 and p4 the stream error's crossing of the bank field (the output of
``u_regs.stream_event``, placed beside its input in the west) found every west ``buf_4`` taken by
A's late nets, and ran 2.3 mm unbuffered with 5 to 7 ns of transition into
``u_regs.irq_status[4]``. Release 1.3's integration notes said that it crossed through the field
clusters' ``buf_4`` cells; in run 36 it did not. From p5 on, patch nets
of four times their driver's reach take their ``buf_4`` before A's nets do
(``A1_FAR_SPAN``), and the crossing takes four of them (``spare_w11_buf_4_0``, ``f04``, ``f05``,
``f06``). A stronger penalty on nets beyond reach (p7) spread the patch further rather than
less. p5 is the committed setting; it rebuilt with the same figures from the committed files.

A weighting of the annealing by a delay model of the placed patch (a fixed delay a gate and a
delay per um of span over the driver's strength, refreshed during the annealing) was tried
offline on p3's problem and not laid out: the model read -7.15, -8.53 and -6.59 ns for the
layouts of p1, p3 and p4, whose timing was -6.80, -6.16 and -10.66, so it did not rank them.

Run 37
------

p5 rebuilt from commit 834eb7a (``make stepping-a1`` with stepping A at the release build of
45bc9d7, whose stepping A inputs it shares). The patch is 2 changed registers, 62 new flops and
365 gates on 427 spares, with 40 ``buf_4``; 702 changed nets, and 27 held nets beside three spare
pins without access routed again with them. The route of the changed nets took four rounds
(601 s). Its views were written by the hand-off's view targets; the abstract's 629 pins are
stepping A's, none differs.

The sign-off ran on it alone, at commit 6e47e77 (whose signoff/pending carries the rows below),
with ``--record``, which renewed A1's rows of ``runs/signoff.csv``: SIGNOFF OPEN, 26 passed, open
on mutants, slack, electrical and goals (2,119 s; ``runs/excerpts/a1_run37.txt``). A run on the
same database at 834eb7a, before the pending rows and the record were renewed, gave the same
figures and failed only the record check, on the setup slack recorded for run 36.

==================================  ==========================================
sign-off, run 37                    figure
==================================  ==========================================
setup                               -5.687 ns at ss, 44 of 43,734 endpoints;
                                    +2.144 ns at tt, +3.075 at ff; shift met
hold                                +0.111 ns (ff)
transition                          268 pins at ss (worst 3.85 ns), 30 at tt,
                                    none at ff
capacitance                         52 pins at ss (worst 528 fF on
                                    ``spare_w00_buf_4_0/X``), 5 at tt
clock-pin slew at tt                139.5 ps (at most 150)
frozen, equivalence, routing, DRC,  pass
LVS, antenna, IR, power
mutants                             25 of 30, control 19 of 20
coverage                            98.9% lines, 97.9% branches
==================================  ==========================================

.. code-block:: text

   nets over their driver's reach: 247, left over it for want of a buf_4: 194
   buffers used: 40, buf_4 left: 56
   patch: 427 spares used, 2 registers changed, 702 nets changed
   worst slack max -5.688
   tns max -103.102
   worst slack min 0.111
   transition misses: 321 pins

The worst path runs from ``u_ingress.seen_carrier[0]`` through the carrier select, the
last-position compare and the error terms to ``u_ingress.stream_error``: 14 levels of 1x
spares over nine west clusters (w10, w13, w09, w07, w06, w03, w04, w05). The page counters'
paths from ``seen_carrier`` and ``seen_consume`` come next. The transition misses are the
patch's nets between clusters that found no ``buf_4`` (194 nets), and five of stepping A's
``frame_size`` and ``page_count`` flops whose nets the patch lengthens.

What is left
------------

A register after the carrier select would split the worst paths again. It was not made, because
a frame's size can change (a frame start on the same carrier) between the beat and the cycle
that would read it, so the select would have to carry the 5-bit index and the size one more
stage. The transition misses need drive that the west clusters do not have: one ``buf_4`` and
two each of ``inv_2`` and ``nand2_2`` a cluster, against the 247 patch nets that span more than
a 1x cell drives. Both point back at stepping A's spares, as run 36 did.
