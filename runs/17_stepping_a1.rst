Stepping A1 on the spares
=========================

Stepping A1 was built on run 27 (stepping A with spares) by ``make stepping-a1``. Each attempt
below ran the whole A1 chain: the patched synthesis, the cones, the map onto spares, the route
of the changed nets with every other wire held, the final database and the extraction. The
figures are the flow's own timing at ss on A1's extraction, which is the sign-off's (B's
method, ``15_eco_timing.rst``).

.. csv-table::
   :header: "attempt", "change", "setup at ss (ns)", "TNS (ns)", "pins over 1.5 ns", "router faults on changed nets"

   "a1-1", "nearest free spare of each kind, cones mapped for area (19 levels)", "-24.97 (sign-off)", "", "615 (sign-off)", "86, left by the router"
   "a1-2", "spares chosen by annealing over weighted wire length", "-14.61", "-4436", "399", "273, left by the router"
   "a1-3", "as a1-2, cones mapped for depth under 4 ns (12 levels), first buf_4 at A's driver", "-13.17", "-2775", "351", "207, left by the router"
   "28", "as a1-3, with routing rounds that reroute held neighbours of faults (run 28)", "-10.83", "-2835", "255", "0"

Attempts a1-2 and a1-3 took their timing from layouts whose routes were spliced with faults
left, so they rank the mappings only roughly. A trial with spare ``mux2_1`` cells as repeaters
(-16.5 ns) and one with a two-stage version of the check in the RTL (303 gates, 53 flops,
-13.8 ns) were dropped.

Run 28
------

The patch is 2 changed registers (``u_regs.irq``, ``u_regs.control_data_q[4]``), 44 new flops
and 268 gates, on 312 spares. Its 549 changed nets routed clean in the fourth round, after 164
held nets beside unreachable pins or faults had been routed again with them; every other net
kept its wiring byte for byte, and no cell was added, moved or resized.

.. code-block:: text

   nets over their driver's reach: 184, left over it for want of a buf_4: 170
   buf_4 used: 27 of 96 free
   round 4: held nets 89897 (89402 with wiring, 1989927 shapes), changed nets 712
   router violations on changed nets: 0
   spliced DEF: violations on changed nets: 0
   worst slack max -10.828
   worst slack min 0.122
   transition misses: 255 pins

The worst path runs from ``u_ingress.skid_count[0]`` through A's consume logic into the patch
and on to the page-index flop on ``spare_w06_dfrtp_1_2``. The patch's cones span the west
clusters, which stand about 170 um apart, farther than the roughly 150 um that a 1x spare
drives, and the A nets that they read have drivers up to 1 mm apart. 170 of the 184 nets over
their reach found no free ``buf_4`` near their driver (the west clusters hold one each).

What would close it
-------------------

The spares of stepping A decide A1's timing, and they were placed by a rule that spreads them
evenly. Clusters at half the pitch over the ingress and register file, two or three buf_4 and
stronger gates (nand2_2, nor2_2, a21oi_2) in each, would keep the ingress cones inside two or
three clusters. That changes stepping A's layout, which this release did not do again.

Not run
-------

The sign-off ran on a1-1 only before the release run. Attempts a1-2 and a1-3 were not routed
clean, and none of the attempts was checked for DRC or LVS outside the sign-off of a1-1 and the
release run.
