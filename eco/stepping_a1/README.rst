Stepping A1
===========

Stepping A1 adds the stream error flag of the interface specification
(Stepping A1: stream errors) to stepping A in metal alone. This folder holds
the change and the script that maps it onto A's spare cells. The make targets
are in ``eco/a1_logic.mk`` and write to ``build/stepping_a1``.

================  ==================================================================
file              content
================  ==================================================================
``rtl.patch``     the RTL change, applied to a copy of ``rtl/``
``bench.patch``   the testbench change with the ``stream_error`` run, applied to a
                  copy of ``tb/``
``cones.py``      finds the changed registers, extracts their cones and maps them
                  onto the spare kinds, and writes the patch description
``assign.py``     chooses a spare for every patch gate and flop, of its kind or a
                  stronger one of the same function, by simulated annealing over
                  the patch's wire length, weighted by logic depth, with a penalty
                  for nets beyond their driver's reach
================  ==================================================================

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

The stream-error check of ``rtl.patch`` runs one cycle after the beat. The
ingress's decision on a beat (``consume``, ``act_start``, ``live``), the
beat's fields (carrier, frame start, page start, last, size) and the beat
count of its carrier's page are taken into 17 ``seen_*`` registers, and the
check and the page counters work from those. Each carrier counts the pages of
its frame itself (``page_index``, 5 bits), so the counters share no adder, and
compares its count with its frame size's last page; the checked beat's carrier
selects that compare and the frame size. A stepping A net is thus loaded by
one register where the check reads it, and the check's own paths start at a
register. Bit 4 of ``IRQ_STATUS`` then rises one cycle later than a check in
the beat's cycle would set it (interface specification, Stepping A1: stream
errors). The mapping onto the spare kinds is for area (``tools/eco_patch.tcl``).

Layout on release 1.3's stepping A
----------------------------------

On stepping A of release 1.3 the change is 2 changed registers
(``u_regs.irq`` and ``u_regs.control_data_q[4]``) and 62 new ones:
``u_ingress.page_index`` (40 bits), the 17 ``u_ingress.seen_*`` registers and
``u_ingress.stream_error`` in the west, ``u_regs.stream_event``,
``u_regs.irq_status[4]`` and ``u_regs.stream_irq_enable`` in the east. The
west takes 408 spare cells with its flops (the most used kind, ``nor2_1``, at
92% of the west stock) and the east 18, 365 gates in all. The single net
between the two parts is the output of ``u_regs.stream_event``, which crosses
the bank field through the field clusters' ``buf_4`` cells
(``runs/19_a1_pipeline.rst``).
