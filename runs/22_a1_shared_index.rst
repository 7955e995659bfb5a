Stepping A1 with one shared page-index update
=============================================

Run 46 (commit ffef2f3) built stepping A1 on run 42 and missed setup by 10.967 ns at ss on 957 of
45,062 endpoints (2,349 ns in all) and by 0.133 ns at tt, with 487, 103 and 12 pins over the
1.5 ns transition limit at ss, tt and ff and 99, 19 and 3 over their capacitance limits. Run 37
(commit 834eb7a, on release 1.3's stepping A) had read -5.687 ns at ss, met at tt, 268, 30 and 0
transition pins and 52, 5 and 0 capacitance pins. This record gives the cause found, the attempts
and run 47.

What run 46's layout shows
--------------------------

Both figures come from the same two faults, read on run 46's database with the flow's own timing
at ss on A1's extraction (which is the sign-off's):

* The patch's worst path, from ``u_ingress.seen_carrier[1]`` to ``u_ingress.stream_error``, runs
  14 levels through the carrier decode, the 8:1 select of the page index and frame size, the
  last-position compare, the error terms and the held-error release. Its two worst stages are the
  decode outputs (a ``nor2_1`` at 4.6 ns and an ``inv_2`` at 2.3 ns) that fan out to every
  carrier's logic over 300 to 500 um. The patch's flops stand up to 940 um from the places that
  the map aims them at (``reports/a1_map.rpt``): 431 gates need 16 or more of the 24 west
  clusters, because each cluster holds only two ``a22oi_1``, four ``mux2_1`` and five ``nor2_1``.
* 900 of the 957 failing endpoints are stepping A's own ingress registers (``skid_data``,
  ``free_bitmap``, ``frame_queue``, ``page_count`` and the other per-carrier state), which meet
  by +0.897 ns in stepping A. The patch reads A's nets from gates up to 600 um away: on the A nets
  that it reads the extracted load grew by 7.4 pF in all and by 0.1 to 0.28 pF on the worst, among
  them stepping A's ``answer_select`` decode (``nor2_1`` drivers, 2.7 ns) and the ``beat_select``
  decode, which lie on A's path from ``skid_count`` through ``consume`` to the skid registers.

Attempts
--------

All ran ``make stepping-a1`` on run 42's database with 4 threads; the figures are the flow's own
timing at ss and its count of pins over 1.5 ns (``6_final_drv.rpt``, both ends of a net). The
check's function at the ports is the same in every attempt: a scratch co-simulation (not
committed) drove the ingress of run 46's patch and of each new form with the same random
streams of frames (all sizes, E1 to E3 and frame starts inside frames injected, beats of another
carrier inside a page, check answers 2 to 68 cycles late, 5% refused, page returns held back,
resets in mid-stream), and compared every output in every cycle; ``stream_error`` of q2 and q9
was compared one cycle later, where their ``u_regs`` takes it without ``stream_event``. q1, q2
and q9 matched over six, six and three seeds of 10^6 cycles (about 500 stream errors, 25 held
errors released and 11 forgotten, and 560 last beats at their position a seed). Copies of q1 and
q2 with one last-position constant changed were caught (124 and 125 mismatching cycles); a copy
of q1 whose held errors do not wait for ``consume`` was not, because a beat that stalls during a
first-beat lookup is a new-page beat, 32 beats after the frame start, which these streams did
not reach while a lookup was open.

.. csv-table::
   :header: "attempt", "check", "map and layout", "gates, flops", "setup at ss (ns)", "TNS (ns)", "pins over 1.5 ns", "route of the changed nets"

   "run 46", "each carrier counts its pages, 8:1 select a cycle after the beat", "as committed at ffef2f3", "431, 70", "-10.968", "-2349", "588", "1,555 s"
   "q1 (run 47)", "page index and frame size selected by A's carrier decode in the beat's cycle, one shared increment", "as committed", "292, 75", "-3.699", "-1014", "342", "1,099 s, 4 rounds"
   "q2", "three register stages: every A net read by one register, held errors a cycle later, no ``stream_event``", "as committed", "330, 108", "-14.247", "-624", "515", "1,786 s, 5 rounds"
   "q3", "each carrier counts and compares its own page (last-page code)", "as committed", "437, 103", "", "", "", "map short of ``a21oi_1`` and ``nor2_1``"
   "q4", "q1 with the page count taken as the bank write address takes it", "as committed", "305, 75", "", "", "", "not laid out (more gates)"
   "q5", "q1", "two free ``inv_2`` in series where no ``buf_4`` is left", "292, 75", "-6.565", "-987", "404", "1,645 s"
   "q6", "q1 with held errors judged a cycle later from registers (q9)", "as q5", "312, 99", "-8.158", "-161", "427", "1,270 s"
   "q7", "q2", "as q5", "330, 108", "", "", "", "stopped in its antenna round"
   "q8", "q1", "kinds shared against the 12 clusters nearest the registers, by function", "301, 75", "-6.505", "-1495", "373", "1,177 s"
   "q9", "q1 with held errors judged a cycle later from registers, no ``stream_event``", "as committed", "312, 99", "-8.084", "-190", "421", "1,390 s, 5 rounds"

q1's sign-off slack and electrical groups (``signoff run --only slack,electrical``) read -3.697 ns
at ss on 930 of 45,067 endpoints and met at tt and ff; transition 288 pins at ss (worst 6.28 ns
at the select pin of a page-index write-back ``mux2_1``), 86 at tt and 50 at ff; capacitance 49,
13 and 7. The pins over the limits at tt sit on about fifteen nets: the write enables of the
carriers' page indices (one ``o21ai_1`` to five ``mux2_1`` select pins spread over up to five
clusters), the five bits of the shared next index (eight loads each), ``seen_step`` and
``seen_clear``, and three of stepping A's answer decode nets that the held errors read.

q2 and q9 take the answer and lookup state through registers and so nearly end the damage to
stepping A (TNS -624 and -190 against -1014), but their own paths got longer: in q2 a
``seen_select`` register drives 15 loads (0.47 pF, 4 ns) and the next-index bits 8 loads
(0.30 pF, 6.5 ns) into the write-back. The ``inv_2`` pairs of q5 and q6 lengthened buffer chains to
loads that stay far apart and did not shorten them. Sharing the kinds against the nearest
clusters (q8) kept the patch no more together. Routing the held nets beside every spare pin of
q8's patch again in the first round (3,068 nets) took 20 minutes and left 14 violations, and was
stopped. None of these changes is in the tree.

Run 47
------

q1 is committed (commit 0fe4899): ``eco/stepping_a1/rtl.patch`` holds the new check, and run
46's check stays as ``eco/stepping_a1/superseded/rtl_ffef2f3.patch``, outside the build and CI.
Run 47 is ``make stepping-a1`` of that commit in a fresh clone on run 42's database, followed by
A1's checks and its sign-off with ``--record`` (``excerpts/run47_a1.txt``). Its final DEF is
byte for byte q1's. All of A1's checks passed: the changed nets routed clean in four rounds
(1,346 s), frozen 9/9 with no cell added, removed, moved or resized, equivalence with the patched
RTL, clock window 3.540 to 3.935 ns at ss with skew 0.395 ns, scan shift with both damaged cases
caught, ``stream-bus-a1``, and an abstract whose 629 pins equal stepping A's.

==================================  ==========================================
sign-off, run 47                    figure
==================================  ==========================================
verdict                             SIGNOFF OPEN, 26 passed; open: mutants,
                                    slack, electrical, goals
setup                               -3.697 ns at ss on 930 of 45,067 endpoints
                                    (1,013 ns in all); met at tt and ff
hold                                +0.120 ns
transition                          288 pins at ss (worst 6.28 ns), 86 at tt,
                                    50 at ff
capacitance                         49 pins at ss (worst 274 fF), 13 at tt,
                                    7 at ff
mutants                             25 of 30
DRC, LVS, routing, antenna, IR,     pass
power, frozen, equivalence
==================================  ==========================================

CI (``bash .ci/run``) on 0fe4899, in a fresh clone with an empty HOME beside run 47: 11 passed,
0 failed, 3,106 s.

What stays open
---------------

* Setup at ss still misses, now by 3.7 ns, and on stepping A's ingress as much as on the patch:
  selecting the page index and frame size by ``beat_select`` loads A's decode nets with eight
  patch pins each.
* The electrical limits are missed by more pins than in run 37 at every corner: transition 288,
  86 and 50 pins at ss, tt and ff against 268, 30 and 0, and capacitance 49, 13 and 7 against 52,
  5 and 0 (fewer at ss only), mostly on the page-index write-back nets above. Against run 46 the
  counts fell at ss and tt and rose at ff (12 and 3 there).
* The route of the changed nets still takes four rounds (1,099 s), so CI stays over its
  30-minute aim.
