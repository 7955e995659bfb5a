Stepping A1
===========

Stepping A1 adds the stream error flag of the interface specification
(Stepping A1: stream errors) to stepping A in metal alone. This folder holds
the change and the script that maps it onto A's spare cells. The make targets
are in ``eco/a1_logic.mk`` and write to ``build/stepping_a1``.

==================  ==================================================================
file                content
==================  ==================================================================
``rtl.patch``       the RTL change, applied to a copy of ``rtl/``
``superseded/``     the check before this one, which the build does not read (below)
``bench.patch``     the testbench change with the ``stream_error`` run, applied to a
                    copy of ``tb/``
``cones.py``        finds the changed registers, extracts their cones and maps them
                    onto the spare kinds, and writes the patch description
``assign.py``       chooses a spare for every patch gate and flop, of its kind or a
                    stronger one of the same function, by simulated annealing over
                    the patch's wire length, weighted by logic depth, with a penalty
                    for nets beyond their driver's reach
``leaf_budget.py``  the largest load at which a clock leaf's driver keeps its
                    output transition within a bound, from the kit's slow tables, for
                    the choice of the new flops' clock leaves
==================  ==================================================================

The layout step (``eco/stepping_a1.tcl``, ``eco/a1_layout.mk``) and the
routing of the changed nets (``eco/held_routes.py``, ``eco/route_changed.tcl``,
``eco/route.mk``) stand beside this folder.

Logic side
----------

``make a1-copies`` writes the patched copies and a ``design.json`` that names
them, with the ``stream_error`` run added. ``make a1-synth`` synthesizes the
copies with stepping A's script and settings. ``make a1-patch`` writes A's
final netlist from its database and runs ``cones.py``, which writes
``patch.json`` and ``a_patched.v``.

``cones.py`` simulates both netlists in functional mode (``scan_en`` and
``test_mode`` at 0) on 8,192 random patterns. Ports, SRAM outputs and register
outputs are the free inputs, and a register is known by its output net. A
register is changed when it is new in A1 or when its next-state function
differs from A's. Its cone is taken from A1's netlist back to registers,
ports, SRAM outputs, or nets whose function an A net already has, found by
signature. A net that is 1 or 0 on fewer than 32 patterns is never reused. An
A net that has the complement is reused through an inverter. Of several A nets
with one function, ``--reuse near`` (the default) takes the nearest and
``--reuse early`` the one with the fewest levels of logic within
``--reuse-reach`` of it; register outputs always take the nearest copy. The cones are
split by the region of the registers that they feed and mapped with the
synthesis tool onto the spare kinds of that region. Over a few rounds the
area of each kind is raised by the share of its stock that the last round
took, and the round that leaves the most of every kind stands. The script
stops with ``FAIL`` on a register that it cannot match, on a change that the
D pin alone cannot carry, on a cell kind outside the spares, and on a region
that runs out of a kind.

``patch.json`` lists the changed and new registers with their D nets, the
mapped gates with their pins, the new nets (gate outputs and the outputs of
the new flops) and the A nets that the patch reads. ``a_patched.v`` is A's
final netlist with the patch as plain instances, and ``make a1-patch-equiv``
proves it equal to A1's synthesized netlist register by register. The
layout step places the patch on spare cells and proves its own netlist.

The change
----------

The stream-error check of ``rtl.patch`` judges a beat one cycle after the
ingress takes it. In the beat's cycle the ingress's decision (``consume``,
``act_start``, ``live``, the new-page step), the beat's carrier as stepping A
decodes it (``beat_select``), and the first terms of each error are taken into
``seen_*`` registers. So are the page index of the beat's carrier and the
compares of its page count with the last positions for its frame size: both
are selected by ``beat_select`` in that cycle. The carriers' page indices
(``page_index``, 5 bits each) share one increment: the next cycle adds one to
the registered index, or clears it on a frame start, and writes it back to the
beat's carrier. A page index changes only on a frame-start or new-page beat of
its carrier, which leaves that carrier's page count at 1, so the index read in
the beat's cycle is the one that the check needs on every beat whose count can
be a last position. Held errors, the release on the first-beat answer and
``stream_error`` are as in the check before, so bit 4 of ``IRQ_STATUS`` rises
at edge s + 3 (interface specification, Stepping A1: stream errors). The
mapping onto the spare kinds is for area (``tools/eco_patch.tcl``).

``superseded/rtl_ffef2f3.patch`` is the check before this one, in which each
carrier counted its own pages from 17 ``seen_*`` registers. Neither the build
nor CI reads it. It runs as ``eco/stepping_a1/rtl.patch`` at commit ffef2f3
(``runs/21_pin_vias.rst``, run 46).

Layout on stepping A
--------------------

On stepping A (run 42) the change is 2 changed registers (``u_regs.irq`` and
``u_regs.control_data_q[4]``) and 75 new ones: ``u_ingress.page_index`` (40
bits), 23 ``u_ingress.seen_*`` registers, ``u_ingress.held_error`` (8) and
``u_ingress.stream_error`` in the ingress, and ``u_regs.stream_event``,
``u_regs.irq_status[4]`` and ``u_regs.stream_irq_enable`` in the registers.
The patch maps to 292 gates, 271 of them on the west clusters. The net from
``u_regs.stream_event``, which the map puts in the west, to
``u_regs.irq_status[4]`` in the east crosses the bank field through ``buf_4``
cells (``runs/22_a1_shared_index.rst``). After the ``buf_4`` chains, 21 nets
whose estimated load exceeds 0.8 of their driver's capacitance limit at tt
take two inverting spares or a ``mux2_1`` beside their driver where one is
free: 13 pairs and 2 ``mux2_1`` in run 50, among them the page-index write
enables and the shared next-index bits (``runs/23_a1_drive.rst``). A tap check
at ss then hands the far patch pins of 7 of stepping A's nets to a spare
``mux2_1`` or ``dlygate4sd3_1``, and each new flop takes a clock leaf within
its driver's load budget (``runs/24_a1_taps.rst``).
