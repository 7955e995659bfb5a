Router vias on pin cuts, and stepping A1 routed on the mended RTL
==================================================================

Run 39's stepping A failed the sign-off's DRC on 68 markers of rule ct.1_b, and stepping A1 was not
built on it (run 41). Run 42 is run 39's placement and route with one new step before fill, which
clears the ct.1_b faults. Stepping B was built again on it (run 43), and stepping A1 three times
(runs 44 to 46) with a route of the changed nets that now frees the held wires around walled-in
pins.

The ct.1_b faults
-----------------

The 68 markers are the two long edges of 34 merged cuts, each 0.295 or 0.3 um long. Each cut is a
router via (``L1M1_PR``) at the ``SET_B`` pin of an ``sdfstp_1`` scan flop, merged with the cell's
own mcon, whose center lies 0.125 to 0.13 um from the via's. ``SET_B`` has three ports in the
platform's LEF: a met1 strip with a pad at each end, and two li1 ports below the pads. The LEF
draws the mcon under the east pad inside the pin and leaves out the one under the west pad, which
exists only in the cell's GDS. In all 34 cases the router's met1 wire already ends on the met1
port and a second path of the same net drops a via from that point to the li1 port beside it. The
via adds no connection, because the cell joins its ports inside. Where it lands beside the mcon
that the LEF does not show, the deck reads the two cuts as one. The router's check does not see
this mcon, and its wiring check had reported these vias among 40 loops, which the flow printed and
did not fail on.

``flow/scripts/pin_vias.tcl`` replaces such a via by a patch of its met1 pad. It takes a via only
where it stands alone on its path, a wire of the net on the via's upper layer ends at the same
point inside a port of the same pin, and no wire of the lower layer starts there. The step runs
before fill in stepping A's final stage and in the final steps of steppings B and A1.

* A first form removed the whole via. The router's check then reported 34 met1 spacing faults,
  each a 0.1 um notch between the port's pad and the wire's next via that the via's pad had
  filled. Keeping the pad as a patch leaves the router's check at 0.
* On run 39's routed database the step replaces 34 vias, exactly the 34 that the deck marked,
  and changes no other line of the DEF. The wiring check's loops fell from 40 to 6. Stepping B's
  ECO rounds and stepping A1's final step found no such via.

Steppings A and B
-----------------

``make signoff`` ran on commit 77f4b08 in a build folder that held run 39 and its stepping B, so
that the flow redid stepping A's final stage and everything after it (run 42). The fill, the
picture and the timing are those of run 39: the sign-off reads setup +0.0094 ns at ss and hold
+0.120 ns, as before. The sign-off's DRC passed every rule and failed only the pending row of
the old faults, under which nothing failed any more. With the row removed, stepping A's
sign-off ran again on the same build (commit 85290ea).

Stepping B's ECO on run 42 (run 43) gives run 40's figures: two rounds, 420 cells added and 338
resized (0.81%), setup +0.066 ns at ss and hold +0.100 ns in its own timing, no transition over
1.0 ns. Its checks and sign-off ran on commit 85290ea, on a second build of the same ECO, which
gave the same counts.

Stepping A1
-----------

A1's patch on run 42 is run 41's: 501 spares (431 gates, 70 flops), 810 changed nets. Run 41's
route stopped in its second round with 2,312 violations on the changed nets, and the rounds were
ended there. Three faults of the route's rounds kept it from going on:

* In the second round the router stopped its repair after no iteration, because one changed
  pin (``_067494_/A1``) was walled in by held wires. Only pins without access had their held
  neighbours routed again, so the next round could not free it. Walled-in pins are now treated
  the same way.
* The search for the held neighbours of 2,300 violations took 16 minutes, so a round that left
  more than 500 ended the rounds. The search now bins the violations. It took 300 places from 3
  minutes to 46 s, with the same nets found, and the limit is 5,000.
* The router's report names ``VDD`` and ``VSS`` beside violations, and the route script handed
  them on as neighbours, on which the next round's scratch DEF stopped. Supply nets are never
  neighbours now.

Run 44 (commit 52d9db5, on run 42) then routed clean in the fourth of six rounds:

===============  ===================  =====================================================
round            nets routed          violations on changed nets
===============  ===================  =====================================================
1                810                  7 pins without access, no detailed route
2                863                  2,974, then 2,312
3                2,360                274, then 12 (1,495 held neighbours routed again)
4                2,430                0, and none in the spliced DEF
===============  ===================  =====================================================

Its flow checks, frozen check, equivalence with the patched RTL, clock report, hold-buffer check
and scan shift (16 chains, both damaged cases caught) passed. Its sign-off failed the clock-pin
slew at tt on two pins of one leaf: 182.5 ps against 150 at ``spare_w11_dfrtp_1_3/CLK``. The map
had put ``u_ingress.page_index[16]``'s flop on ``clknet_leaf_102``, an ``inv_1`` leaf with one
sink 55 um away, because no leaf lay within the 50 um reach and the nearest was taken. The
sign-off was stopped after its LVS (passed) and before its DRC, in favour of the next run.

The map now passes over a leaf with a 1x driver (102 of the 1,661 ungated leaves) and takes the
nearest stronger leaf when none lies within reach. In run 45 (commit f539851) the flop went to
``clknet_leaf_132``, an ``inv_6`` leaf with 9 sinks 57.7 um away, and the route again closed in
the fourth round (2,680 and 2,186 violations in round 2, 169 and 13 in round 3, none in round 4
with 2,515 nets). Its own clock report then read every ``clk_sym`` sink 0.44 ns late, 3.949 to
4.364 ns at ss against the window of 3.5 to 4.0 ns. The rounds had freed ``clk_sym_trunk_net_1``,
a net of the trunk's non-default rule, and its new route was longer. Wires of a non-default rule
are meant to move only to reach a pin without access. The trunk had come in twice over that
rule: beside a walled-in pin, and as a net that the router's report names beside a violation,
which the rounds freed unfiltered. Commit fd134cd stopped the first, and the same run on it freed
the trunk again by the second, with the same clock figures. Both runs were stopped before
their sign-off. Commit ffef2f3 passes the report's names through the neighbour search's filter,
which keeps out supply nets and the wires of a non-default rule (run 46).

Run 46 routed clean in the fourth round as well (2,680 and 2,186 violations in round 2, 144 and
13 in round 3, none in round 4 with 2,513 nets, and none in the spliced DEF), and no net of a
non-default rule was freed. Its own clock report reads 3.538 to 3.951 ns at ss with a skew of
0.414 ns, and its 70 new sinks 3.694 to 3.875 ns with edges of at most 0.133 ns at tt. The
flow checks (29, none failing outside the pending list), the sign-off's frozen check (9 of 9:
no cell added, removed, moved or resized), the equivalence with the patched RTL, the hold-buffer
share (0.20%) and the scan shift (16 chains, both damaged cases caught) passed. Its abstract
differs from stepping A's in the antenna figures of one pin, ``fec_tdata[61]``, whose net was
routed again.

A1 still misses setup and its electrical limits by far, for the cause recorded in
``19_a1_pipeline.rst``: the check's gates stand on west spare clusters about 170 um apart.

============================  ===========================  ===========================  ===========================
figure                        A1 run 37 (release 1.3's A)  A1 run 44                    A1 run 46
============================  ===========================  ===========================  ===========================
setup                         -5.687 ns, 44 endpoints      -10.044 ns, 969 endpoints    -10.967 ns, 957 endpoints
transition over 1.5 ns        268 pins                     516 pins (99 at tt, 23 ff)   487 pins (103 at tt, 12 ff)
capacitance                   52 pins                      95 pins (20 at tt, 4 ff)     99 pins (19 at tt, 3 ff)
clock-pin slew at tt          139.5 ps                     182.5 ps                     met (sign-off clocks)
clk_sym insertion at ss       3.732 to 3.905 ns            3.510 to 3.925 ns            3.538 to 3.951 ns
============================  ===========================  ===========================  ===========================

Sign-off
--------

The first sign-off of run 42, in ``make signoff`` on commit 77f4b08, read::

    FAIL  drc          3 of 4 items passed, 3159 s
            fail pending/rule/ct.1_b: nothing fails under the pending row atemoya_sfa:drc:rule/ct.1_b: remove the row
    SIGNOFF FAIL atemoya_sfa (not signed off): 26 passed; failed: drc; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record

With the row removed (commit 85290ea), the sign-offs of A and B on the same build read
(``excerpts/run42_a.txt``, ``excerpts/run43_b.txt``)::

    PASS  drc          3 of 3 items passed, 4054 s
    SIGNOFF OPEN atemoya_sfa (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN atemoya_sfa_b (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record

Stepping A's checks in ``make signoff`` (clock report, hold-buffer share, scan shift and its
damaged cases, four-state check, equivalence, floorplan check) and stepping B's (flow checks,
clock report, hold-buffer share, ECO share, frozen objects, equivalence with A, scan shift and its
damaged cases) all passed.

Stepping A1's checks all passed. Its sign-off on commit ffef2f3 read
(``excerpts/run46_a1.txt``; the reasons in brackets are the pending rows as they stood then)::

    PASS  drc          3 of 3 items passed, 3846 s
    SIGNOFF OPEN atemoya_sfa_a1 (not signed off): 26 passed; open: mutants, slack, electrical, goals; not applicable: rebuilt, levels, faults, record

What was not run
----------------

* Run 44's sign-off past its LVS, and so its DRC, and the sign-off of run 45.
* A release run (``signoff run --release``) of any configuration.
* Stepping A1's setup and electrical misses were not worked on.
