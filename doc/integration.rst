Atemoya-SFA integration notes
=============================

``atemoya_sfa`` is one flat hardened block in sky130hd with 14 of the kit's
SRAM macros. It takes coded XFECFRAMEs from the adjacent FEC encoder on a
64-bit AXI4-Stream, pages them into twelve 512x32 banks, and sends every
enabled carrier to the adjacent pulse shaper as a continuous superframe of
ETSI EN 302 307-2, Annex E, two 12-bit I/Q symbols per ``clk_sym`` cycle. It
is configured over an AHB-Lite slave on ``clk_fab``. The block is hardened
at ``NUM_CARRIERS`` = 8, so the symbol bus is 384 bits wide, and the top
instantiates it with no parameter override. The ports and registers are
specified in ``doc/interface.rst`` and the design behind them in
``doc/plan.rst``.

The figures below are those of the current layout, built from the mended RTL:
runs 42 (stepping A), 43 (stepping B) and 46 (stepping A1) of
``runs/README.rst``. Release 1.3, built by its second release run from commit
45bc9d7 (runs 34 to 36), is the last release, and carries the port defects
that the mended RTL removes.
Stepping A carries spare cells, and stepping A1 is a metal-only change on
them. The ports, port budgets, outline, pins and supply straps are those of
release 1.2. Every stepping is extracted as the sign-off extracts, and the
``clk_sym`` tree meets its insertion window on that extraction in all three
(Clocks). Figures that rest on an estimate are marked
as planned. The block is not signed off (see `Status`_).

.. figure:: ../runs/layout_stepping_a.png
   :width: 70%

   Routed layout of stepping A, run 42.

Deliverables
------------

``make handoff`` runs the flow to stepping A's routed database, then stepping
B's ECO on it, and writes the views of each stepping from its own database
and constraints, stepping A's under ``build/flow/handoff`` and stepping B's
under ``build/stepping_b/handoff``. ``make handoff-a`` and ``make handoff-b``
build one stepping each. Stepping B's files carry the name ``atemoya_sfa_b``,
while the cell in every view is ``atemoya_sfa``. ``make handoff`` also writes
the views of stepping A1 (see `Stepping A1`_).

=========================  ===========================  ==============================================
stepping A,                stepping B,                  contents
``make handoff-a``         ``make handoff-b``
=========================  ===========================  ==============================================
``atemoya_sfa.lef``        ``atemoya_sfa_b.lef``        abstract: outline, signal pins, supply pins at
                                                        the strap ends, antenna data of the pins,
                                                        obstructions
``atemoya_sfa.v``          ``atemoya_sfa_b.v``          routed netlist, scan chains stitched, fill
                                                        cells left out
``atemoya_sfa_C.lib``      ``atemoya_sfa_b_C.lib``      timing model of the functional mode for each
                                                        corner C of ss, tt and ff
``atemoya_sfa_C.spef``     ``atemoya_sfa_b_C.spef``     parasitics of the routed layout for ss, tt, ff
``atemoya_sfa_func.sdc``   ``atemoya_sfa_b_func.sdc``   functional constraints, ``flow/atemoya_sfa.sdc``
                                                        for A and that file followed by
                                                        ``eco/atemoya_sfa_b.sdc`` for B, as the
                                                        routed database reads them, clocks
                                                        propagated
``atemoya_sfa_shift.sdc``  ``atemoya_sfa_b_shift.sdc``  shift constraints, ``flow/atemoya_sfa_shift.sdc``
                                                        for A and that file followed by
                                                        ``eco/atemoya_sfa_b.sdc`` for B, in the same
                                                        way
``atemoya_sfa.gds``        ``atemoya_sfa_b.gds``        layout merged with the kit's cell and SRAM
                                                        layouts
=========================  ===========================  ==============================================

``flow/scripts/handoff.tcl`` writes the abstract and the netlist,
``flow/scripts/timing_view.tcl`` one Liberty view a run, which
``flow/scripts/liberty_limits.py`` then edits (see `Timing views at the
top`_), and ``flow/scripts/sdc_view.tcl`` one mode's constraints a run. The
targets copy the SPEF and the GDS beside them. The project's constraint
files take each port budget from the mean clock arrival through a helper
script of the sign-off tool. The hand-off SDCs are written out from the
routed database with every budget resolved to its reference register, so a
top reads them with no helper script.

Stepping B's ECO takes stepping A's routed database as it stands and never
runs stepping A's stages, so stepping A must be routed before ``make
handoff-b`` runs (``make handoff-a`` or ``make route``). Stepping B's
abstract is written from its own database. The ECO changes no pin, outline
or supply strap, so below the ``MACRO`` line the abstracts differ only in
antenna figures. On run 43 none differs; on run 35 one pin, ``scan_in[11]``,
differed, where the ECO sized the cell behind it. ``make handoff-b`` compares the two and prints the result,
which informs and does not fail the target.

``make clock-report`` measures the insertion delay from the clock pins, the
skew and the slew at every pin of both clock trees at each corner and mode,
and fails where a figure is outside its limit. The RTL for the top's
simulation is ``rtl/atemoya_sfa.sv`` with the files that ``design.json``
lists, the same for both steppings.

The ss view uses the cells at ss, 100 C, 1.60 V with the maximum extraction
rules, tt the cells at tt, 25 C, 1.80 V with the nominal rules, and ff the
cells at ff, -40 C, 1.95 V with the minimum rules, for both steppings. The
kit gives the SRAMs a typical Liberty only, which every corner uses with a
10% derate, so every figure on a path through a macro is an estimate.

Outline and layers
------------------

===========  ===================================================================
item         value
===========  ===================================================================
die          3,211.72 x 2,023.68 um, 6.50 mm², 1.587:1
core         3,191.48 x 2,001.92 um from (10.12, 10.88) um, which leaves margins
             of 22 sites west and east and 4 rows south and north
bank field   12 ``sky130_sram_2kbyte_1rw1r_32x512_8`` in 3 columns and 4 rows,
             x 529.92 to 2,634.42 um, rows from y 46.24, 546.72, 1,074.40 and
             1,561.28 um
queue table  2 ``sky130_sram_1kbyte_1rw1r_32x256_8`` at x 10.12 um in the
             south-west and north-west corners, from y 46.24 and 1,580.32 um
east region  567 um wide, crossbar and the eight lanes, lane 0 at the south
===========  ===================================================================

The block routes its signals on met1 to met4, with the clock nets on met3
and met4 apart from their pin access, and every SRAM blocks met1 to met4
over its whole area. met5 holds nothing but the supply straps. The top may
therefore route over the block on met5 only, in the 12.0 um gaps between the
straps (see `Power`_) and at the met5 spacing from them, and never on met1
to met4.

Note that the abstract LEF obstructs every layer from li1 to met5 over the
whole outline, because it is written with the occupied layers bloated, so a
router that reads it keeps off the block entirely. An abstract that shows
the met5 straps in place of that obstruction is planned and is not part of
the hand-off yet.

Pins
----

The data flows west to east, and the pins follow it. Signal pins are on met3
on the west and east edges (0.8 x 0.3 um) and on met2 on the south edge
(0.14 x 0.49 um), all on routing tracks, with bus bits in ascending order
from the south or from the west. The west pins stand between the two
queue-table macros, which take the corners of that edge. The positions are
the pin centres of run 24. ``flow/scripts/pins.py`` derives them from the
macro positions and the core height, so the LEF is the reference if the
outline changes.

=====  =====================================================================  ==============================
edge   ports, from the south or the west                                      position (um)
=====  =====================================================================  ==============================
west   ``fec_tdata``, ``fec_tuser``, ``fec_tvalid``, ``fec_tlast``,           y 458.7 to 891.8
       ``fec_tready``, ``fec_credit_valid``, ``fec_credit_carrier``,
       ``fec_link_up``
west   ``sf_strobe``, ``rst_sym_n``, ``clk_sym``, ``clk_fab``, ``rst_fab_n``  y 931.9, 972.1, 1,011.5,
                                                                              1,051.6, 1,091.7
west   ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``, ``ahb_hwrite``,          y 1,172.0 to 1,565.0
       ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``, ``ahb_irq``
east   carrier c in band c of eight: ``sym_data[48c+47:48c]``,                carrier 0 y 35.7 to 236.3,
       ``sym_valid[c]``, ``sym_sof[c]``, about 4.1 um apart                   carrier 7 y 1,787.4 to 1,988.0
south  ``scan_in[15]``, ``scan_out[15]``, then chains 0 to 14, each           x 135.9 to 3,075.8
       ``scan_in[i]`` about 4 um west of its ``scan_out[i]``
south  ``test_mode``, ``scan_en``                                             x 1,585.9 and 1,625.9
=====  =====================================================================  ==============================

Every port but four AHB inputs is registered next to its pin (see `Port
budgets`_), and the Liberty views give the capacitance of each input.
Seventeen input bits are read by nothing, by design: ``ahb_htrans[0]``,
``ahb_hwdata[31:18]`` and ``fec_tuser[23:22]``. The top connects them like
the others.

Power
-----

The block has one supply net, ``VDD``, and one ground, ``VSS``. The cells'
supplies and wells and the SRAMs' ``vccd1`` and ``vssd1`` are joined to them
inside the block, which has no ring of its own.

=====  ============================================================================
layer  grid
=====  ============================================================================
met1   rails of 0.48 um on every row
met4   vertical stripes of 1.6 um at a pitch of 27.14 um a net, ``VDD`` and ``VSS``
       13.57 um apart, cut over the SRAMs
met5   horizontal straps of 1.6 um at a pitch of 27.2 um a net, ``VDD`` and ``VSS``
       13.6 um apart, 73 of ``VDD`` and 74 of ``VSS``, from the west edge to the
       east edge, landing on the SRAMs' met4 supply rings through vias
=====  ============================================================================

The chip grid must feed the block at the ends of its met5 straps on the west
and east edges. Both ends of every strap are ``VDD`` or ``VSS`` pins on met5
in the LEF, 146 of ``VDD`` and 148 of ``VSS``. A strap fed at one end only
carries its current over the full 3.21 mm.

Static drop is judged at ss, 100 C, 1.60 V with each SRAM taken at 3 mW. The
block's limit is 3% of 1.60 V, 48 mV a rail, from the strap ends to the
cells. The drops of the levels add, so the top must budget its own drop from
the chip's supply to the strap ends within the chip's total, on top of the
block's share. On run 42 the sign-off measured 0.62% (9.88 mV) with every
strap end fed, and the workload drew 245.8 mW at ss, about 154 mA a rail, or
about 1.1 mA a strap end on the 146 ``VDD`` ends. On release 1.3 (run 34) it
drew 242.0 mW and dropped 9.85 mV, and stepping B dropped the same. The block thus used about a fifth of its 3%
budget.

Clocks
------

===========  ========================  ====================================================================
clock        frequency                 tree
===========  ========================  ====================================================================
``clk_sym``  100 MHz, 25 MHz in shift  enters at mid-height on the west edge, an H-tree of inverters east
                                       through the middle channel to taps in the west and east regions,
                                       sinks in the symbol-domain flops, the 28 SRAM clock pins and the
                                       clock gates of the lanes and register groups
``clk_fab``  50 MHz, 25 MHz in shift   own small tree in the west region, for the AHB slave and its side of
                                       the handshake
===========  ========================  ====================================================================

The port budgets are measured from the mean clock arrival at the block's
registers. They hold at the top only when the encoder's and the shaper's
registers see ``clk_sym`` at that same time, so the top balances its clock
to the encoder and the shaper against the block's insertion delay.
For that reason the insertion delay has a fixed window and the block's tree
may not grow to hide skew. Any difference between the top's arrival at the
encoder or shaper and the block's mean arrival comes out of the port budget.

==========================================  ===============  ==============================  ==============================
figure at ss                                limit            stepping A, run 42              stepping B, run 43
==========================================  ===============  ==============================  ==============================
``clk_sym`` insertion delay from the pin    3.5 to 4.0 ns    3.524 to 3.924 ns (mean 3.709)  3.517 to 3.912 ns (mean 3.701)
``clk_sym`` skew, SRAM clock pins included  at most 0.6 ns   0.400 ns                        0.396 ns
``clk_fab`` insertion delay and skew                         0.626 to 0.650 ns, 0.024 ns     0.627 to 0.651 ns, 0.024 ns
slew at every pin of both trees             at most 1.0 ns   0.693 ns                        0.705 ns
hold uncertainty, both clocks                                0.04 ns                         0.06 ns
setup uncertainty, both clocks                               0.3 ns                          0.3 ns
==========================================  ===============  ==============================  ==============================

Stepping A1 (run 50) sees 3.528 to 3.943 ns at ss with a skew of 0.415 ns (see `Stepping A1`_). At tt the ``clk_sym`` sinks see 1.970 to
2.175 ns from the pin and at ff 1.297 to 1.434 ns (stepping A), which the tt and ff views carry
as written from each stepping's own parasitics. Every figure here is on the sign-off's
extraction, from the DEF with the kit's contact resistances, which the steppings use for their
own timing. Release 1.3's first release run tuned the tree on the router's extraction, which
reads every sink 0.17 to 0.25 ns earlier, and missed the window on the sign-off's
(``runs/09_clock_tree.rst``). The lanes' configuration copies made the farthest lanes' gated
groups the latest, and the four clock gates beyond 500 um of the east node now have a
``clkinv_8`` driver (``runs/20_port_defects.rst``).

The insertion delay is the block's own latency from the ``clk_sym`` pin to
each sink, which is the clock tree path that the Liberty views give the top.
The top counts its own driver ahead of the pin. ``make clock-report``
therefore leaves out the delay of the ``sky130_fd_sc_hd__buf_4`` that the
constraints model at the port, and keeps only its edge as the pin's input
transition. The Liberty views carry the clock tree path of both clocks, so
the top's balancing sees the block's insertion.

The top of the tree is an H-tree of ``clkinv_16`` inverters with four on
every path from the pin to a tap, so the taps carry the clock in its own
polarity, and a twin of the centre inverter drives the west run. Group
buffers at the taps, at the clock gates (each driven by a ``clkinv_4``) and,
for the bank field, at the centre feed the leaf trees, and delay cells ahead
of the early groups bring each group's mean arrival to the latest. The tree
comes out at a mean of 3.750 ns from the pin at ss, which the top should
balance against, with 0.103 ns to the window's start and 0.096 ns to its end.

``clk_sym`` and ``clk_fab`` are asynchronous, and the top needs no phase or
frequency relation between them. They cross inside the block only through
its handshake and two-flop synchronizers, which the block constrains itself.
Every functional port belongs to one clock (see the port table of
``doc/interface.rst``), and the top drives each input from a register on
that clock and takes each output into one.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer on their own clock. Either can be asserted alone, and
when both are asserted each must meet its own minimum length.

=============  =======  ==================================================================
reset          minimum  after release
=============  =======  ==================================================================
``rst_sym_n``  45 ns    the 256-cycle initialization sweep runs, and ``fec_link_up`` rises
                        258 to 262 ``clk_sym`` cycles after the pin. Until then every AHB
                        access ends with ERROR.
``rst_fab_n``  25 ns    in the first cycle after release the AHB slave drives
                        ``ahb_hreadyout`` 0 and samples ``ahb_hready``. High, it starts
                        idle. Low, it gives an ERROR, which a high ``ahb_hready`` ends
                        after its first cycle. The symbol domain keeps running.
=============  =======  ==================================================================

The minimum lengths are derived in ``doc/interface.rst``, section Minimum
reset lengths. In the functional constraints the reset pins are bounded to
10 ns from pin to register without clock latency and have no hold check. In
``test_mode`` the synchronizers are bypassed and the resets act directly.

Port budgets
------------

Every input is modelled as driven by ``sky130_fd_sc_hd__buf_4`` and every
output as loaded by 10 fF, or 20 fF for the ``ahb_`` outputs. The top must
drive each input at least as strongly, from a buffer near the pin, and keep
each output's load within its figure. The budgets below are those of the
functional mode, from the mean clock arrival. The minimum input delay is 0.3
ns and the minimum output delay 0.

=================================  ===========  =======  ========  ==========================  ======================
ports                              clock        in (ns)  out (ns)  cause                       left inside
=================================  ===========  =======  ========  ==========================  ======================
``fec_``                           ``clk_sym``  4.5      4.5       adjacent encoder            5.2 ns each way
``sf_strobe``                      ``clk_sym``  5.5                timing unit across the die  4.2 ns pin to register
``sym_``                           ``clk_sym``           4.0       adjacent pulse shaper       5.7 ns register to pin
``ahb_``                           ``clk_fab``  9.0      9.0       fabric                      10.7 ns each way
``scan_in``, ``scan_out`` 0 to 14  ``clk_sym``  5.0      5.0       half a period, to time the
                                                                   first and last flops
``scan_in[15]``, ``scan_out[15]``  ``clk_fab``  10.0     10.0      half a period
=================================  ===========  =======  ========  ==========================  ======================

``ahb_hsel``, ``ahb_htrans``, ``ahb_hready`` and ``ahb_hwrite`` are the only
inputs without a pin register. They reach the AHB slave's address-phase and
response registers through logic, because the slave must answer IDLE with a
zero-wait OKAY and hold ``ahb_hreadyout`` low from the first cycle of a data
phase that it waits, both decided in the address phase (ARM AMBA 3 AHB-Lite
protocol specification, chapters 3 and 5). Their path inside has 20 - 9 -
0.3 = 10.7 ns. No input reaches an output without a register, and the
Liberty views hold no combinational arc. The stream follows the handshake of
the ARM AMBA 4 AXI4-Stream protocol specification, section 2.2.

Test
----

=====  =============  ===========  ==============  =================================
mode   ``test_mode``  ``scan_en``  clocks          port budgets
=====  =============  ===========  ==============  =================================
func   0              0            100 and 50 MHz  the table above
shift  1              1            both 25 MHz     10 ns on every port, on its clock
=====  =============  ===========  ==============  =================================

These are the two constrained modes. ``test_mode`` bypasses the reset
synchronizers and holds every SRAM chip select inactive. ``scan_en`` opens
every clock gate and has its own buffer tree in the block. In functional
operation the top holds both at 0.

Capture takes ``test_mode`` at 1 and ``scan_en`` at 0, and has no constraint
file of its own. Its register-to-register paths are the functional mode's,
which are timed at 100 and 50 MHz, so capture at 25 MHz has setup margin on
them, but capture is not timed as a mode.
Paths between ``clk_sym`` and ``clk_fab`` have no hold check in any mode,
and the two trees differ in insertion by 3.07 ns at ss (run 42), so each
capture cycle must pulse one clock only, or the test program must mask the
registers that take data across the handshake.

Full scan has 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 14 are on ``clk_sym`` and chain 15 is on ``clk_fab``, and no chain
mixes clocks. In run 42 chains 0 to 14 hold 1,292 or 1,293 flops each and
chain 15 holds 114, so a load takes about 52 us at 25 MHz. In shift the ``ahb_`` ports, ``rst_fab_n`` and chain 15 are timed on
``clk_fab`` and every other port on ``clk_sym``.

Timing views at the top
-----------------------

Each Liberty view is written in a session with one corner loaded, because
with several corners loaded every view would take the slow clock-to-output.
It is written from the stepping's functional SDC with ``set_driving_cell``
removed, because the drivers are the parent's to model and would otherwise
count into every arc. That intermediate file, ``view.sdc`` beside the views,
still reads the sign-off's helper script and is not part of the hand-off.
The model writer gives every port the design's transition limit and drops
the clock-path one, so ``flow/scripts/liberty_limits.py`` sets
``max_transition`` to 1.0 ns on ``clk_sym`` and ``clk_fab`` in every view of
both steppings after it, and notes this in a comment at the head of the
file. At the top:

* Read the views of the stepping that is built, ``atemoya_sfa_C.lib`` for
  stepping A and ``atemoya_sfa_b_C.lib`` for stepping B. Stepping B's views
  carry its added and resized cells and its 1.0 ns transition limit at the
  pins.
* Read the view of the corner being analysed (ss for setup, ff for hold),
  and let the top's own drivers and loads set the transitions at the pins.
* Apply stepping B's hold uncertainty of 0.06 ns to the paths between the
  top and a stepping B block, since a Liberty view holds no uncertainty.
* Load one stepping's views only. Both sets describe the cell
  ``atemoya_sfa``.
* Keep the edge at ``clk_sym`` and ``clk_fab`` within 1.0 ns, the limit of
  the block's clock paths, which the views of both steppings carry on the
  two clock ports.
* Take the setup of the four AHB control inputs from the view, since it
  includes their logic.
* Time the shift mode flat, because the views model the functional mode
  only: read the stepping's netlist, the corner's SPEF under the block's
  instance path, and its shift SDC.

A top timed with the views leaves out the paths inside the block, and only a
flat run with the netlist and SPEF sees both together.
The functional SDC of each stepping keeps the driving cells and serves to
time the block alone with its netlist and SPEF. The views leave out the
block's clock-crossing exceptions (``set_max_delay`` from one clock to the
other), which name a destination clock. Every boundary path lies within one
clock, so no port arc depends on them.

SRAM pins
---------

The SRAM Liberty limits the transition at ``addr0``, ``addr1`` and
``wmask0`` to 0.04 ns, on 304 pins (22 on each 512x32 and 20 on each
256x32). That is the end of its characterized range, and no cell meets it.
The flow's copy of the Liberty drops the limit, each pin is driven from a
register or buffer placed at the pin, and the pins are held to the 1.5 ns
limit of the constraints. The sign-off configuration lists them as macro
pins with that reason. A top-level or flat check that reads the kit's SRAM
Liberty will report these 304 pins and needs the same listing.

Status
------

The current layout is stepping A of run 42, stepping B of run 43 and stepping
A1 of run 50, built from the mended RTL. Release 1.3 (runs 34 to 36, commit
45bc9d7) carries the defects that the mended RTL removes. The block is not
signed off. These items are open:

========================================  =================================  ==========================
item                                      figure                             target
========================================  =================================  ==========================
die area, every stepping                  6,499,494 um², the release         5,742,000 um², the 55%
                                          outline                            outline
global route before detailed routing      180 tracks after the router's      no overflow
                                          passes (run 39's route, which
                                          run 42 keeps)
mutants of the RTL                        25 of 30 caught                    26 of 30
stepping A1 setup and electrical limits   setup -4.236 ns at ss, 239 and 11  met; see Stepping A1
                                          pins over the transition limit
                                          at ss and tt (run 50)
========================================  =================================  ==========================

On run 42 detailed routing finishes without router violations, no antenna
fault is left, the deck's DRC is clean, and the insertion window, the skew
and the clock-path slew are met. The Liberty views limit the edge at both
clock ports to 1.0 ns. The README lists every open item with its figure and
cause, and ``signoff/pending`` holds the rows of the sign-off.

Stepping B
----------

Stepping B is the same block for a second operator, whose qualification
asks for a wider hold margin and faster edges. It is an ECO on stepping A's
routed database with no RTL change, so the ports, pins, outline, SRAMs,
flops and clock tree are those of stepping A, and the abstract, pin table
and power grid above hold for both. Only its own constraints and the cells
that the ECO adds or resizes differ. The ECO runs on stepping A's database
with its spare cells (run 43), which it leaves as they are; its
rounds and its final parasitics now come from the sign-off's extraction.

=========================  ====================  ====================
figure                     stepping A            stepping B
=========================  ====================  ====================
hold uncertainty           0.04 ns               0.06 ns
maximum transition         1.5 ns on data nets,  1.0 ns on every net
                           1.0 ns on clock nets
setup uncertainty, OCV     0.3 ns, 5%            0.3 ns, 5%
=========================  ====================  ====================

The constraints of stepping B are stepping A's with one more file read after
them in each mode, ``eco/atemoya_sfa_b.sdc``, which sets the hold uncertainty
and the transition limit. The top must time stepping B with these, or with
stepping B's own views (see `Deliverables`_).

``make stepping-b`` reads stepping A's final database and parasitics and
writes stepping B's under ``build/stepping_b``. ``eco/stepping_b.tcl``
repairs transitions, then hold in both modes, then setup, by sizing and
buffering alone, with the flops and the clock tree held. It routes what
changed and fills the rows again. Each round starts from an extraction of
the one before, and the rounds end when one starts with every limit met.

=============================  =====================================================
file                           contents
=============================  =====================================================
``6_final.odb``, ``.def``      routed database of stepping B
``6_final.v``                  routed netlist, fill cells left out
``6_final_CORNER.spef``        parasitics for ss, tt and ff, as for stepping A
``6_final.gds``                layout merged with the kit's cell and SRAM layouts
``stepping_a.v``               stepping A's netlist as the ECO read it, the start of
                               the equivalence proof
``reports/eco_counts.txt``     cells added, resized and moved against stepping A
``handoff/``                   stepping B's views for the chip (see `Deliverables`_)
=============================  =====================================================

``make equiv-b`` proves stepping B's netlist equal to stepping A's, register
by register and with the scan inputs free, so the proof covers both modes.
The sign-off configuration is ``signoff/atemoya_sfa_b.toml``. Its frozen
table keeps stepping A's ports, pin shapes and order, outline, logic and
clock tree, and a goal bounds the cells added, resized or moved at 4% of
stepping A's placed cells. The method and release 1.0's figures are in the
run record "Stepping B on run 12", with a section on run 19. Stepping B's
views are built from its own database like stepping A's, so the top can
time either stepping from views or flat.

Stepping A1
-----------

Stepping A1 adds the stream-error flag of the interface specification
(section Stepping A1: stream errors) to stepping A in metal alone. It is built
from stepping A's routed database on the spare cells that stepping A carries
(design specification, section Spare cells), so no cell is added, removed, moved or resized, fill included,
and met5 and via4 are those of stepping A. The outline, pins, supply straps,
SRAMs, scan chains and constraints are stepping A's, and so are the abstract,
the pin table and the power grid above. Stepping B stays an ECO on stepping
A.

=====================  ==============================  ==========================================
item                   stepping A                      stepping A1
=====================  ==============================  ==========================================
``IRQ_STATUS`` bit 4   reads 0, ignores writes         set by a stream error three cycles after
                                                       the beat's check (edge s + 3, interface
                                                       specification; s + 2 in release 1.3), or
                                                       once the frame's first-beat checks pass,
                                                       write-1-to-clear
``IRQ_ENABLE`` bit 4   reads 0, ignores writes         taken on a write, reads 0
``ahb_irq``            from bits 0 to 3                also from bit 4 when it is enabled
new registers                                          75 flops on spare ``dfrtp_1`` cells: the
                                                       beat's decoded carrier, the ingress
                                                       decision, the first error terms, the
                                                       selected page index and the last-position
                                                       compares (23 ``u_ingress.seen_*``), the
                                                       page index of each carrier's frame
                                                       (``u_ingress.page_index``, 40 bits), a
                                                       held error of each carrier
                                                       (``u_ingress.held_error``, 8 bits),
                                                       ``u_ingress.stream_error``,
                                                       ``u_regs.stream_event``,
                                                       ``u_regs.irq_status[4]`` and
                                                       ``u_regs.stream_irq_enable``
changed registers                                      ``u_regs.irq`` and
                                                       ``u_regs.control_data_q[4]`` take their D
                                                       input from the new logic
clock tree                                             new sinks (75 in run 50) on ungated
                                                       ``clk_sym`` leaves, at most two a leaf
wiring                                                 met1 to met4 and via to via3 on the changed
                                                       nets alone
=====================  ==============================  ==========================================

The top connects stepping A1 exactly as stepping A. Its views carry the name
``atemoya_sfa_a1`` (``make handoff-a1``, under ``build/stepping_a1/handoff``),
with the same files as stepping A's and the cell ``atemoya_sfa`` in each.
They are written from A1's database with stepping A's constraints.
``make handoff-a1`` compares the abstract with stepping A's pin by pin and
prints the result, which informs and does not fail the target.

Build
~~~~~

``make stepping-a1`` reads stepping A's final database as ``make route``
builds it and writes A1's under ``build/stepping_a1``. It never runs stepping
A's stages.

1. ``eco/stepping_a1/rtl.patch`` and the bench patch are applied to copies of
   the RTL and bench, and the copies are synthesized with stepping A's script
   (``1_synth.v``, the start of A1's equivalence proof).
2. The changed registers' cones are taken and mapped onto the spare kinds
   (``patch.json``, described in ``eco/stepping_a1/README.rst``).
3. ``eco/stepping_a1.tcl`` puts the patch on the spares and rewires their
   pins (``6_eco.def``, ``changed_nets.txt``, ``reports/a1_map.rpt``).
4. Only the changed nets are routed, with every other wire held
   (``6_route.def``). A round that leaves violations on changed nets, or a
   pin without access, frees the held nets beside them for the next round,
   which starts from the wiring that the last round left. A spare whose pin
   the router cannot reach through stepping A's wiring is left, and the patch
   is mapped and routed again. A spare ``diode_2`` within 50 um takes each
   antenna fault on a changed net, and the changed nets are routed again, for
   at most three rounds.
5. The final database, netlist and DEF are written from the routed DEF, and
   A1 is extracted and timed at every corner with stepping A's constraints,
   and streamed to GDS.

The spares are chosen together by simulated annealing over the patch's wire
length, weighted by logic depth, with a penalty for a net beyond its driver's
reach. An element may take a stronger spare of its kind (``nand2_2`` for
``nand2_1``), which the annealing prefers where the net that it drives is
long. A flop keeps to the cells of its own unit. Its clock is the ungated leaf
within 50 um that has taken fewer than two new sinks, has room in its load
budget, and whose latest sink has the most room before the 4.0 ns end of the
insertion window, read from stepping A's clock report at ss; where no leaf
within 50 um has room, the nearest that has. A leaf's budget is the load at
which its driver, at its input transition in stepping A, reaches 0.20 ns at ss
in the kit's slow tables (about 0.121 ns at tt), less the leaf's own load in
stepping A's parasitics; a new sink is counted as 0.31 fF for each um to the
leaf's nearest sink and 4 fF for its pin. Its reset is the reset net of the nearest
flop of its unit. A 1x cell is taken to drive 150 um of wire, a cell of drive
n n times that, and ``buf_4`` 800 um. A net that spans more than its driver's
reach hands its patch loads to a chain of spare ``buf_4`` cells, the first
of them next to the driver. Where no ``buf_4`` stands within the driver's
reach, the first may stand up to twice as far. A net of stepping A that the
patch loads twice or more, or that arrives after 8.5 ns at ss in A, hands all
its patch loads to a ``buf_4`` within 120 um of its driver, so that stepping
A's own paths through it keep their timing. Patch nets of four times their
driver's reach or more take their buffers first, the longest first; then
these nets of A, the latest in A first; then the patch's other nets. Where every ``buf_4``
near such a driver is taken, the map may use a free ``mux2_2`` as the buffer,
with its select and second input left on the cluster's low tie, but stepping
A's clusters hold none. The stream error crosses the bank field as the output
of ``u_regs.stream_event``, which the map puts beside its input in the west,
through five ``buf_4`` (one in cluster w17 and four in the field clusters f04
to f07).

After the ``buf_4`` chains a drive check runs, since the reach above is one
length for every 1x kind while a 1x ``o21ai_1`` or ``nor2_1`` has about half
the capacitance limit of a 1x ``nand2_1``, ``mux2_1`` or flop. The load of
each net that a patch cell drives is estimated as 0.25 fF per um of its span
and 0.02 fF/um more for each load after the first (about the 90th percentile
of run 47's patch nets at tt). A net over 0.8 of its driver's limit at tt
takes two inverting stages beside its driver, each a free ``inv_2`` or a free
``nand2_2`` with its inputs joined, the first within 180 um of the driver, or
where none is free a ``mux2_1`` there with its select and other input on the
cluster's low tie. A net of stepping A that found no ``buf_4`` above and is
over in the same way hands its patch loads to such stages. On run 50 this
takes 13 pairs and 2 ``mux2_1`` for 21 nets; 6 nets, among them stepping A's
``_005822_`` and ``_026870_``, find no free stage within reach
(``runs/23_a1_drive.rst``).

A tap check follows. Each net of stepping A that still feeds patch pins
directly is estimated at ss: its own load in stepping A's parasitics, which
the map step reads, plus 0.31 fF for each um from a patch pin to the nearest
pin of the net (the median of run 48's routed taps, detours included) and
4 fF a pin. A net over its driver's capacitance limit at ss hands its patch
pins to one buffer stage: a free ``mux2_1``, or, where the net arrives by
6.5 ns at ss in stepping A (clock insertion included), a free
``dlygate4sd3_1``, which the clusters around the ingress still hold. The
stage stands where the net with the stage's pin and the stage with the patch
pins each stay within 0.95 of their limits by the same estimate, at the
least wire, a ``mux2_1`` before a ``dlygate4sd3_1``. On run 50, 26 nets are
over and 7 find a stage: four ``dlygate4sd3_1`` (``net19682``,
``frame_size[3]``, ``page_count[28]`` and ``[3]``) and three ``mux2_1``
(``page_count[33]`` and ``[45]``, ``net11367``), all of them ingress flops
or 1x drivers with one or two far patch pins (``runs/24_a1_taps.rst``).

Spare cells
~~~~~~~~~~~

Stepping A carries 84 clusters: 24 of the west kind, 12 of the field kind
along the read channels and 48 of the east kind. The table gives the spares
of each kind in stock, taken by A1's map and left after it, by region (run
42's stock, which is run 39's, and run 49's map: 367 patch cells, 41
``buf_4``, 28 drive stages and 7 tap stages).

=================  =================  =================  =================
kind               west               field              east
                   (stock/used/left)  (stock/used/left)  (stock/used/left)
=================  =================  =================  =================
``dfrtp_1``        192 / 73 / 119     36 / 0 / 36        144 / 2 / 142
``mux2_1``         96 / 46 / 50       24 / 0 / 24        96 / 0 / 96
``a22oi_1``        48 / 26 / 22       12 / 1 / 11        48 / 3 / 45
``a21oi_1``        48 / 21 / 27       12 / 0 / 12        48 / 3 / 45
``o21ai_1``        48 / 27 / 21       12 / 0 / 12        48 / 1 / 47
``nand2_1``        96 / 52 / 44       36 / 3 / 33        144 / 9 / 135
``nand2_2``        48 / 27 / 21       0                  0
``nor2_1``         120 / 58 / 62      24 / 1 / 23        96 / 2 / 94
``xor2_1``         48 / 0 / 48        12 / 0 / 12        48 / 0 / 48
``xnor2_1``        48 / 4 / 44        24 / 0 / 24        96 / 0 / 96
``inv_2``          72 / 36 / 36       12 / 0 / 12        48 / 3 / 45
``buf_4``          24 / 22 / 2        24 / 8 / 16        48 / 11 / 37
``dlygate4sd3_1``  24 / 4 / 20        12 / 0 / 12        48 / 0 / 48
``diode_2``        48 / 0 / 48        12 / 0 / 12        48 / 0 / 48
=================  =================  =================  =================

A next change in the ingress finds two ``buf_4`` left in the west, both in
its outer clusters, the inverting stages near cluster w03 taken, and in the
clusters around the ingress (w07, w08, w10, w11) no free buffer or inverter
but ``xor2_1``, ``xnor2_1`` and, in w10, a ``dlygate4sd3_1``.

The map report, ``build/stepping_a1/reports/a1_map.rpt``, lists each patch
element with its spare and the distance from the cells that it connects to,
the clock leaf and reset net of each new flop, the ``buf_4`` chains, the
drive check's estimates and stages, the tap check's, and the spares left by region and within 350 um of ``u_ingress`` and ``u_regs``.

Test
~~~~

The new flops (75 in the current patch) are on no scan chain, so a test
program can neither load nor unload them. In capture they take the value of their own logic, and
their outputs are unknown to the pattern generator. The faults of the used
spares are therefore lost to scan test: on run 37 the 467 used spares have
1,532 connected pins, 0.42% of the 368,360 connected pins of A1's logic cells
(``eco/stepping_a1/scan_cost.py`` counts them from A1's final DEF; run 36:
352 spares, 0.32%). This is a bound, because
part of the new logic is also seen by the scanned registers ``u_regs.irq``
and ``u_regs.control_data_q[4]``.

Checks
~~~~~~

``make a1-checks`` runs stepping A's flow checks on A1 with stepping A's
constraints and A1's rows of ``signoff/pending`` (``make a1-flow-checks``),
and the sign-off's frozen check against stepping A's DEF (``make
a1-frozen``); CI runs the two side by side. ``make equiv-a1`` proves A1's final netlist
equal to the synthesized netlist of the patched RTL, register by register,
with ``scan_en`` and ``test_mode`` held at 0. ``make a1-clock-report`` lists
every new sink with its insertion at ss and its edge at tt besides the clock
report's own figures, and ``make a1-hold-area`` gives the hold-buffer share.
The sign-off configuration is ``signoff/atemoya_sfa_a1.toml``. Its frozen
table keeps stepping A's cells and their places with fill (``base_layers``),
ports, pin shapes and order, outline and clock tree, with the new flops as
added clock sinks, and met5 and via4. Goals hold the cells added, removed,
moved and resized at 0.

Open items
~~~~~~~~~~

Stepping A1 is not fit for hand-off. On the current stepping A (run 42) it is
built as run 50. It meets the frozen table, the equivalence, the routing,
the hold target and the insertion window with its new sinks, meets setup at
tt and ff and has no pin over its electrical limits at ff, and misses setup
at ss and its electrical limits at ss and tt. Run 37, on release 1.3's
stepping A without the held stream errors, stands beside it.

==================================  ==========================================  ==========================================
figure                              stepping A1 (run 50, commit 1324b67)        run 37 (commit 834eb7a)
==================================  ==========================================  ==========================================
cells added, removed, moved,        0, 0, 0, 0 (sign-off frozen check); 367     0, 0, 0, 0; 427 spares and 40 ``buf_4``,
resized                             spares (292 gates, 75 flops), 41            702 changed nets and 275 held nets
                                    ``buf_4``, 28 drive and 7 tap stages, 707   beside them routed again
                                    changed nets and 2,203 held nets beside
                                    them routed again
met5, via4, pins, outline           unchanged                                   unchanged
equivalence with the patched RTL    proved (sign-off equiv and rtl)             proved
router faults, antennas             none                                        none
new clock sinks                     75, 3.696 to 3.909 ns at ss, edges at most  62, 3.732 to 3.905 ns at ss, edges at most
                                    0.137 ns at tt                              0.140 ns at tt
all clk_sym sinks at ss             3.528 to 3.943 ns, skew 0.415 ns            3.608 to 3.912 ns, skew 0.303 ns
setup                               -4.236 ns at ss on 916 of 45,067            -5.687 ns at ss (44 of 43,734 endpoints,
                                    endpoints, met at tt and ff; hold           the worst on the new flops), met at tt;
                                    +0.120 ns                                   hold +0.111 ns
transition and capacitance          239 pins over 1.5 ns (worst 3.40 ns), 46    268 pins over 1.5 ns (worst 3.85 ns), 52
                                    over their capacitance limit at ss; 11      over their capacitance limit at ss; 30
                                    and 3 at tt; none at ff                     and 5 at tt; none at ff
hold-buffer share                   0.20%                                       0.41%
==================================  ==========================================  ==========================================

In run 50 the cause of the misses is still the place and drive of the
spares. The check takes 292 gates and 75 flops over the west clusters, which
stand about 170 um apart, farther than the roughly 150 um that a 1x spare
drives, and 22 of the 24 west ``buf_4`` are taken. Its worst path runs inside
the check, from ``u_ingress.seen_index[0]`` through the ``buf_4`` hops of
``eco_n80`` in clusters w18 and w19 to ``u_ingress.stream_error``. The pins
over the transition limit at ss sit on stepping A's carrier decode nets that
the check reads with nine and ten patch pins (``_034990_``, ``_036367_``),
on ``buf_4`` hops and second drive stages with up to eleven patch loads, on
A's ingress flops and 1x drivers whose far patch pins found no free stage,
and on two-pin nets of 1x spares one cluster apart. Such nets cross the limit
with all their pins at once: on the same stages the count at ss read 222 to
293 with the route alone (``runs/24_a1_taps.rst``).

In run 37 the check took 365 gates and 62 flops. Registering the check took
that form from -11.9 to -5.7 ns and the capacitance misses from 38 to 52 pins
(``runs/19_a1_pipeline.rst``). Denser core clusters over the ingress took the
first form of the check to -2.2 to -3.8 ns but widened the ``clk_sym`` tree
past its insertion window, so stepping A keeps these clusters
(``runs/18_dense_spares.rst``).
