Stepping A1: drive check after the buffers, and a faster route
===============================================================

Run 47 (commit 0fe4899) met the setup aim of stepping A1 (-3.697 ns at ss against run 37's
-5.687 ns, met at tt) but had 288, 86 and 50 pins over the 1.5 ns transition limit at ss, tt and
ff and 49, 13 and 7 over their capacitance limits, against run 37's 268, 30 and 0 and 52, 5 and
0. CI on 0fe4899 took 3,106 s against its aim of 30 minutes. This record gives the causes found,
the attempts s1 to s8 and run 48.

Causes
------

Electrical limits. The sign-off's reports of run 47 at ff name eight nets, and at tt the same
eight and six more, grouped by net from the final DEF with a scratch script (not committed):

* the carriers' page-index write enables, each an ``o21ai_1`` driving five ``mux2_1`` select
  pins in up to five west clusters (``eco_n212``, ``eco_n245``, ``eco_n246``, ``eco_n54``,
  ``eco_n223``, and at tt ``eco_n248``), 115 to 172 fF at tt;
* two bits of the shared next index, each a ``nor2_1`` driving eight ``mux2_1`` inputs
  (``eco_n241``, ``eco_n283``), 163 to 174 fF;
* ``u_ingress.seen_step`` (a flop to eight enables, 226 fF), two ``a22oi_1`` outputs with one far
  load, and three of stepping A's nets that the patch reads far from their drivers
  (``net5734``, ``_005822_``, ``_026870_``), which no ``buf_4`` isolated.

The map's reach takes 150 um for every 1x kind and ignores the loads. A 1x ``o21ai`` or
``nor2`` has about half the capacitance limit of a 1x ``nand2``, ``mux2`` or flop (80 and 86 fF
at tt against 167 to 175 fF), so the nets above stood at 1.2 to 2.1 times their drivers' limits
while nets of ``nand2_2`` drivers within their limits held ``buf_4`` cells. The patch's nets of
run 47 fitted 0.22 fF/um of span for one load and 0.36 for eight at tt (medians), and about
0.25 plus 0.02 a load at the 90th percentile.

CI time. CI on 0fe4899 built stepping A to its parasitics in 13.5 minutes and stepping A1 in the
36 minutes after that, 21 of them in the route of the changed nets. In that route the router
itself ran for well under a minute a call in most rounds. The rest was the Python conversion of
the 91,000 held nets (about a minute each for the scratch DEF, the neighbour search and the
splice, in every round), and late router iterations on a handful of violations: in attempt s1
the third round ran 13 minutes on 5 violations, its calls restarting again and again with the
count unchanged. Each round also routed every changed net anew from an empty start.

Attempts
--------

All ran ``make stepping-a1`` on run 42's database with the flow's 4 threads and the route's
own thread count; the figures are the flow's own timing at ss and its count of pins over
1.5 ns at ss (``6_final_drv.rpt``, both ends of a net), and where named the sign-off's slack
and electrical groups (``signoff run --only slack,electrical``). The assignment of every attempt
is run 47's: the annealing and its inputs are unchanged.

.. csv-table::
   :header: "attempt", "change", "route of the changed nets", "setup at ss (ns)", "TNS (ns)", "sign-off pins over at ss, tt, ff (transition; capacitance)"

   "s1", "drive check: a net over 0.8 of its driver's limit at tt takes two ``inv_2`` beside the driver (21 nets: 13 pairs, 8 found none)", "8 threads; stopped in its third round after 13 minutes on 5 violations", "", "", ""
   "s2", "s1 with ``nand2_2`` (inputs joined) as an inverting stage and a ``mux2_1`` as a buffer where no stage is free (13 pairs, 2 buffers, 6 left)", "stopped for s3", "", "", ""
   "s3", "s2", "s2 with calls of at most 8 iterations and the held-net work in forked workers: 858 s, 5 rounds", "-3.732", "-1363", "282, 4, 0; 48, 1, 0"
   "s4", "s3", "s3 with each round starting from the last round's wiring, at most two calls a round: 285 s, 3 rounds", "-4.496", "-1689", ""
   "s5", "s4 with stepping A's unisolated nets judged at ss and a ``mux2_1`` taken first for them", "404 s", "-4.828", "-1510", ""
   "s6", "s5 with inverting pairs first for A's nets (0.95 of the limit at ss)", "550 s, 4 rounds", "-4.779", "-1852", ""
   "s7", "s6 with a ``mux2_1`` taken only where it drives its loads within 0.8 of its own limit", "449 s, 5 rounds", "-4.143", "-1631", "294, 17, 0; 50, 3, 0"
   "s8", "s7 with a second stage split in two beside each half of its loads where it would drive more than 0.8 of its limit at ss", "stopped: the splits took the free stages near cluster w03, and ``seen_step`` found none", "", "", ""

s3's and s4's maps are the same; their layouts differ in the route alone, and the worst path,
from stepping A's ``u_ingress.skid_count[1]`` through ``spare_w13_buf_4_0`` and the pair on
``eco_n49`` to ``spare_w01_dfrtp_1_3``, reads -3.73 and -4.50 ns on the two routes. In s5 and
s6 a ``mux2_1`` that isolated stepping A's ``_034990_`` took 2.8 ns at ss under its patch loads
on the worst path. In s7 the capacity rule left ``net5734`` unisolated, which s3 had isolated
through a ``mux2_1``, and the count at ss rose. Most of the pins left over their limits at ss are
on stepping A's ingress nets that the patch's carrier selection reads (``_034990_`` and
``_036367_`` with 18 pins each, ``page_count`` and ``frame_size`` bits with 5 to 8): their
drivers stand 150 to 300 um from the nearest free spare that could isolate them. The route's
per-net Python work gave byte for byte the same scratch DEF and neighbour list on run 47's data
(scratch 54 s to 18 s, neighbours 51 s to 23 s at 8 workers), and a routed layout read back
with its wiring kept was clean after 11 s of routing.

Run 48
------

Commits ca99f95 (s3's drive check with s4's route) and f794620 (CI's order). Run 48 is
``make stepping-a1`` of f794620 in a fresh clone on run 42's database, followed by A1's
checks and its sign-off with ``--record`` (``excerpts/run48_a1.txt``).

Its final DEF is byte for byte attempt s4's. All of A1's checks passed: the changed nets
routed clean in three rounds (285 s; ``make stepping-a1`` 613 s in all), frozen 9/9 with no
cell added, removed, moved or resized, equivalence with the patched RTL, clock window 3.529 to
3.950 ns at ss with skew 0.421 ns (75 new sinks, 3.694 to 3.895 ns, edges at most 0.133 ns at
tt), hold-buffer share 0.20%, scan shift with both damaged cases caught, ``stream-bus-a1``, and
an abstract whose 629 pins equal stepping A's.

==================================  ==========================================
sign-off, run 48                    figure
==================================  ==========================================
verdict                             SIGNOFF OPEN, 26 passed; open: mutants,
                                    slack, electrical, goals
setup                               -4.462 ns at ss on 920 of 45,067 endpoints
                                    (1,688 ns in all); met at tt and ff
hold                                +0.120 ns
transition                          276 pins at ss (worst 3.94 ns), 4 at tt,
                                    none at ff
capacitance                         50 pins at ss (worst 473 fF), 1 at tt,
                                    none at ff
mutants                             25 of 30
DRC, LVS, routing, antenna, IR,     pass
power, frozen, equivalence, clocks
==================================  ==========================================

Against the aims: setup at ss (-4.462 ns against -5.687 ns) and tt (met) are met; no pin is
over its limit at ff (run 47: 50 and 7); at tt 4 transition pins and 1 capacitance pin against
run 37's 30 and 5, all on stepping A's ``_005822_``, for which no free stage stands within
180 um of its driver; at ss 50 capacitance pins against 52, but 276 transition pins against
268. Of those 276, 132 sit on stepping A's ingress nets that the check reads, 46 on ``buf_4``
hops with up to eleven patch loads, 30 on the drive stages' own outputs and 68 on other nets of
the check.

CI (``bash .ci/run`` with an empty ``HOME`` in a fresh clone, which runs ``make check``) ran on
commit c4a3ead, f794620 with the CI script's pytest step mended: the ``python3`` that make runs
had no pytest on the machine that replaced the one of run 48, and the apt package served only
the system interpreter. It passed, 12 passed and 0 failed, in 801 s against the aim of 30
minutes: stepping A to its parasitics by about 7 minutes, stepping A1 built and checked beside
A's own checks after that. A CI run on f794620 itself had started on the earlier machine and
ended with it; its result was not recorded.

What stays open
---------------

* Setup at ss misses by 4.5 ns, on the check's paths from stepping A's ingress and on A's own
  ingress registers. The same map routed anew read -3.73 ns (s3): the route alone moves the
  worst path by 0.8 ns.
* At ss, 8 transition pins more than run 37. The drivers of stepping A's ingress nets that the
  check reads stand 150 to 300 um from the nearest free spare, so their patch loads cannot be
  isolated; splitting the second stages (s8) took the free stages near cluster w03 that other
  nets needed.
* The drive check's estimate is a fit to run 47's nets, not a measurement: it gave stages to
  three nets that were within their limits at tt in run 47 (``eco_n49``, ``eco_n122``,
  ``eco_n9``), and the stage on ``eco_n49`` lies on the worst path.
