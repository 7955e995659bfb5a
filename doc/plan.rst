Atemoya-SFA design specification
================================

Atemoya-SFA assembles the DVB-S2X superframes of every carrier of the
modulator. Coded frames from the FEC encoder are paged into a buffer of
twelve SRAM banks. A fill scheduler decides what each carrier sends in each
capacity unit (CU), and one lane per carrier turns the chosen frame into two
12-bit I/Q symbols per cycle, with the superframe, frame and pilot headers and
the scrambling that the receiver expects. The block is one flat level,
``atemoya_sfa``, in sky130hd with the kit's SRAM macros, on a 100 MHz symbol
clock. It is built twice from one routed database: stepping A, and stepping B
as an ECO on A.

What is seen at the ports and registers is specified in ``doc/interface.rst``.
This document gives the design behind it: its sizes and rates, units,
pipelines, clocks and resets, floorplan, power grid, clock tree and scan.
Figures that have not been measured yet are marked as planned.

Sizes and rates
---------------

==========================  =========================================  ==============================
item                        value                                      derivation
==========================  =========================================  ==============================
symbol clock ``clk_sym``    100 MHz                                    required
carrier rate                200 Msym/s                                 two symbols a cycle
CU                          90 symbols, 45 cycles
superframe                  612,540 symbols, 6,806 CUs                 306,270 cycles, 3.0627 ms
SOSF and SFFI               270 and 450 symbols                        720 symbols, exactly 8 CUs
PLHEADER, VL-SNR header     90 and 900 symbols                         1 and 10 CUs
pilot block                 36 symbols after every 16 slots
superframe length register  16 to 6,806 CUs                            a frame that can never fit is
                                                                       dropped
carriers ``NUM_CARRIERS``   4 to 9, default 8                          sets lanes and symbol bus
                                                                       width (48 bits a carrier)
terminal queues             256                                        8-bit queue field in
                                                                       ``fec_tuser``
page                        32 beats of 64 bits, 2,048 bits            64 words of 32 bits
buffer                      12 banks of 512x32, 6 pairs, 96 pages      12 x 16 kbit = 96 x 2 kbit
carrier page pool           floor(96 / N) pages, 12 at N = 8           reset value of
                                                                       ``CREDIT_LIMIT``
lane read demand            at most 6 bits a cycle                     8PSK, spreading 1: one word
                                                                       every 5.33 cycles
total read demand           1.5 words a cycle at N = 8, 1.69 at N = 9  against 4 read groups, or 2 in
                                                                       the worst case of one pair
ingress rate                64 bits a cycle                            against at most 48 (54 at N =
                                                                       9) consumed
lane word FIFO              8 words, 42 cycles of demand               against at most 8 cycles of
                                                                       grant wait and 4 of latency (N
                                                                       = 9)
page at full demand         341 cycles                                 a 12-page pool buffers 91 CUs
==========================  =========================================  ==============================

The carrier count is the sizing parameter. Banks, queue tables and pages do
not change with it. The cell count of 81,000 is an estimate until the first
synthesis.

Three points of the sideband and register map shape the design. The carrier
is carried in ``fec_tuser`` on every beat, so credits always return to the
carrier that spent them, and a frame whose carrier differs from its queue's is
dropped. Page start and frame start flags are carried in ``fec_tuser``, so
after a symbol-domain reset the rest of an interrupted frame is recognized
and discarded. Each frame's MODCOD comes from ``fec_tuser``, so a MODCOD
change on a live terminal needs no register write that would race the stream.

Units and data flow
-------------------

===================  ==========  ===================================================================
unit                 clock       function
===================  ==========  ===================================================================
``sfa_ingress``      sym         AXI4-Stream slave and port registers, page allocation from the free
                                 list, page links and fill state, first-page metadata, credit counts
                                 and return, link-up, discards and drops, frees and releases from
                                 the lanes
``sfa_bank_array``   sym         12 ``sfa_sram_512x32`` wrappers; port 0 writes, port 1 reads; a
                                 read-address register at each bank's address pins, bank read
                                 registers and one AND-OR read bus for each bank row
``sfa_queue_table``  sym         two ``sfa_sram_256x32`` wrappers (word 0 and word 1 of each queue),
                                 one read-modify-write pipeline with forwarding for lookup, enqueue,
                                 dequeue and register access, frame links, initialization sweep, and
                                 mirrors of non-empty, enable and carrier for the scheduler
``sfa_scheduler``    sym         per-lane ticket issue, round-robin pick among the carrier's
                                 eligible queues, CU count of the frame, drop tickets
``sfa_read_xbar``    sym         round-robin grant and address select for each bank row, word
                                 select from the four row buses back to the lanes with a fixed
                                 latency
``sfa_lane`` (N)     sym, gated  page walk and word FIFO, bit extraction, mapping with gain,
                                 spreading, header and pilot insertion, PL and superframe
                                 scrambling, output register; frees, releases and underrun
``sfa_sf_timing``    sym         strobe pin register, mid-die retime, lane start pulses
``sfa_regs``         sym, gated  register file in clock-gated groups, MODCOD table, counters,
                                 interrupt, handshake receiver, queue-table port
``sfa_ahb_slave``    fab         AHB-Lite slave, handshake sender, interrupt synchronizer
wrappers                         ``sfa_sram_512x32``, ``sfa_sram_256x32``, ``sfa_clock_gate``
                                 (sky130_fd_sc_hd__sdlclkp), ``sfa_sync`` (two flops),
                                 ``sfa_reset_sync``
===================  ==========  ===================================================================

A frame passes through the block as follows.

#. On the frame's first beat the ingress takes a page from the free list and
   sends a lookup of the frame's queue through the queue-table pipeline. The
   lookup returns the queue's enable, carrier, spreading factor and pilot
   setting. With the MODCOD table entry they decide whether the frame is
   dropped.
#. Each beat is written to one bank pair. Page p lives in pair ``p mod 6`` at
   rows ``(p div 6) * 32`` to ``+31``. The even bank of the pair holds
   ``fec_tdata[63:32]`` and the odd bank holds ``[31:0]``, so word w of a page
   is in bank ``2k + (w mod 2)`` at row ``(p div 6) * 32 + (w div 2)``. Each
   new page is linked behind the frame's previous page.
#. When the first page is complete the frame is enqueued. Its MODCOD, frame
   size, spreading factor and pilot setting stay with the first page, so a
   later write to the queue's word 1 changes only frames that arrive after
   it. Word 1's MODCOD field is updated to the frame's.
#. The scheduler picks the carrier's next frame, dequeues it and builds a
   ticket from the first-page metadata and the MODCOD table: modulation,
   VL-SNR flag, gain and CU count. A frame that can never fit in the
   superframe, or whose MODCOD entry is no longer valid, gets a drop ticket,
   and its pages are freed. A ticket that waits for the next superframe is
   dropped by its lane in the same way at that superframe's start if its
   frame is longer than the ``SF_LENGTH`` taken there, less 8 CUs.
#. At a frame boundary the lane starts its ticket's frame if it fits. It
   walks the page links, requests words, maps, spreads, inserts headers and
   pilots and scrambles. It frees each page once its last word has been read,
   and the ingress returns the page's credit to the carrier in ``fec_tuser``.

A frame becomes eligible as soon as its first page is written. Every frame
ahead of it on the same carrier is complete, because a carrier's frames
arrive whole and in order, so reading an eligible frame always frees pages
and the frame in flight can always progress. The next frame's first page can
only be written after the current frame has been written completely, which
happens about one pool of pages before the current frame ends. The scheduler
therefore issues a ticket at the later of the current frame's start and 2 CUs
before its end, and checks eligibility again in every CU until then.
Decisions are serialized over the carriers, at most 4 cycles each, so nine
carriers are served within 36 cycles, inside the shortest frame (one CU of 45
cycles). A lane whose ticket is not ready at a frame boundary sends a one-CU
dummy frame rather than idle.

When a lane ends a frame before the encoder has finished writing it (after an
underrun, or when an early strobe cuts the superframe), it retires the frame
to the ingress. The ingress discards the frame's remaining beats up to
``fec_tlast`` and returns their credits without writing them. The lane keeps
the last written page until the ingress closes the frame, so no link is ever
written into a page that has been freed.

The ingress, the scheduler and the AHB port share the queue table through one
read-modify-write pipeline, one request a cycle, granted round-robin among
lookup, enqueue, dequeue and register access, so each waits at most three
cycles. The pipeline reads both 256x32 macros, modifies, and writes them back,
and forwards results to younger requests for the same queue. A carrier change
in word 1 is refused while the queue is busy. Busy includes lookups and
dequeues for the queue that are already in the pipeline, not only the
ingress's open frames and the lanes' tickets, which are set a few cycles
later.

Pipeline and timing-critical paths
----------------------------------

Read path
~~~~~~~~~

The twelve banks are read in four read groups, one for each bank row. The three
banks of a group share one arbiter, one read-address bus and one read-data bus.
The field therefore carries four 32-bit read buses and four address buses to
the crossbar east of it, against twelve of each in release 1.0, where every
bank had its own.

=====  ===  ==========  ============
group  row  banks       read channel
=====  ===  ==========  ============
0      1    0, 2, 4     C0
1      2    1, 3, 5     C2
2      3    6, 8, 10    C2
3      4    7, 9, 11    C4
=====  ===  ==========  ============

Bank b is in group 2 (b div 6) + (b mod 2), at slot (b mod 6) div 2, which is
its column. The even and odd bank of a pair stand in an odd and an even row,
so the two banks of every pair are in different groups. The architecture still
fixes bank grant and read-address select for all carriers in one cycle. The
timeline below counts from the cycle t in which a lane's request register
holds a request.

==========  ========================================================================================
edge        step
==========  ========================================================================================
in cycle t  the request (bank, row) reaches its group's arbiter, which grants one lane round-robin
            and drives the group's address bus: valid, slot and row
t+1         each read-address register of the group, beside its bank's address pins, loads the
            row; the select ``csb1`` goes active at the one bank whose slot matches
t+2         the macro captures the address; ``dout1`` is valid after the falling edge of that cycle
t+3         the bank read register beside ``dout1`` captures the word, and a valid flag follows the
            select
t+4         the group's word, the AND-OR of its three registered words under their valid flags,
            crosses to the east, where the crossbar steers it to the lane that owns it and the
            lane's FIFO register takes it
==========  ========================================================================================

Read latency is therefore 4 cycles, as in release 1.0, and the lanes and the
strobe-to-SOSF delay are unchanged. The grant register of each group follows
its lane through the address and macro stages to a one-hot owner at t+3. A lane
has at most one read in each stage, so it owns at most one group's word in any
cycle.

Each group delivers one word a cycle, four in all, against the 1.5 words a
cycle that eight lanes take at most (1.69 at N = 9). The worst bank pattern is
every lane reading pages of one pair, all in step after a common strobe. Its
words alternate between the pair's two banks, which are in two groups, so
those two groups are loaded to 0.75 words a cycle (0.845 at N = 9) and the
lanes get 2 words a cycle against 1.5. Round-robin grants a lane at most N-1
cycles after its request, however loaded the group is, because a lane holds at
most one request. The longest time from request to FIFO is thus 8 cycles of
grant wait and 4 of latency at N = 9, 12 cycles in which a lane consumes at
most 2.25 words at the highest demand of one word every 5.33 cycles. The word
FIFO holds 8 words, reads in flight included, and a lane requests whenever
fewer than 8 are held or in flight, at most every second cycle.

Throughput is bounded separately, because a lane has one request register and
so gets at most one word per grant wait plus two cycles. A lane's consecutive
words alternate between the two banks of its pair, which are in two groups,
so no group carries more than half of the demand, 0.75 words a cycle (0.845 at
N = 9). With every lane on one pair in step, each lane is granted in turn in
both groups and gets about 2/N words a cycle, 0.222 at N = 9, against its
demand of 0.1875, a margin of 18%. A lane whose pages are written therefore
never runs dry. A pattern in which every lane asks one group for every word
cannot arise, since no page lies in one group. The read-path bench
(``tests/read_path``) runs this pattern and the one in which every lane asks
one group at once, and asserts that no FIFO empties inside a frame and that
no grant waits longer than N-1 cycles.

Three groupings were compared. In each, the read bits and address buses are
those that cross the field to the crossbar.

================  ======  =========  =========  ============================  ====================
grouping          groups  read bits  addresses  worst-pattern load per group  result
================  ======  =========  =========  ============================  ====================
per bank (1.0)    12      384        12         0.75 (0.845 at N = 9)         channels 280 um
by bank row       4       128        4          0.75 (0.845)                  chosen
by read channel   3       96         3          0.75 (0.845), every pattern   C2 group spans two
                                                                              rows of six banks
by column         3       96         3          1.5 (1.69)                    fails the rate
================  ======  =========  =========  ============================  ====================

Grouping by read channel saves one more bus in C2, 44 nets, but its C2 group
always carries half of every read, its AND-OR spans six banks on two rows, and
its address bus reaches twelve register corners on both sides of the channel.
The channel budget below misses the limit die in C1 and C3 as well, which that
bus does not touch. Grouping by column puts both banks of a pair into one
group, so the one-pair pattern gets only one word a cycle. Grouping by bank
row keeps each group on one row and one side of its channel.

A lane requests a word only after the page's fill count shows its beat
written. Port 1 therefore never reads a row in the cycle in which port 0
writes it, a case that the macro does not define.

The one-cycle path runs from the farthest lane through its arbiter to the
farthest bank's read-address register. The arbiters sit in the east region
facing the channel mouths. The path is about 1.0 mm from the northern lane to
the arbiters and about 2.6 mm from there to the read-address corner of a bank
in the western column, 3.6 mm in all. Its planned budget at the slow corner:

============================================  ==========
part                                          planned ns
============================================  ==========
request register clock to output              0.45
3.6 mm of buffered wire at 0.55 ns/mm         2.00
group compare, round-robin over 9 requests    2.00
address select, 9 to 1                        0.80
slot compare at the bank                      0.30
setup of the read-address register            0.15
skew, setup uncertainty and 5% derate         1.20
total against 10 ns                           6.90
============================================  ==========

Each group's address bus reaches six register corners of its row, because
``addr1[8:2]`` sit on the write edge and ``addr1[1:0]`` and ``csb1`` on the
read edge. The return path runs from the bank read register through its row's
AND-OR, across the field and through the lane's select over four groups to the
FIFO register, about 3.7 mm from bank 0 to the northern lane.

============================================  ==========
part                                          planned ns
============================================  ==========
bank read register clock to output            0.45
row AND-OR and 3.7 mm of buffered wire        2.60
select over four groups                       0.60
setup of the FIFO register                    0.15
skew, setup uncertainty and 5% derate         1.20
total against 10 ns                           5.00
============================================  ==========

Strobe to SOSF
~~~~~~~~~~~~~~

``sf_strobe`` is registered beside its pin on the west edge, retimed once in
mid-die, and starts SOSF in every lane. The delay from the strobe's sampling
edge n to the first SOSF symbols on ``sym_data`` is 8 cycles, fixed and equal
for all carriers.

====  ==============================================================================================
edge  register
====  ==============================================================================================
n     pin register in ``sfa_sf_timing``
n+1   mid-die retime register, which splits the 3 mm from the west edge to the lanes into two cycles
n+2   lane start register; the lane takes its superframe configuration here
n+3   segment sequencer (SOSF, k = 0)
n+4   header bit or payload bit extraction
n+5   mapping with the segment's gain
n+6   spreading and segment select
n+7   PL and superframe scrambling (SOSF passes unscrambled)
n+8   output register driving ``sym_data``, ``sym_valid`` and ``sym_sof``
====  ==============================================================================================

A strobe that comes early cuts the current superframe, and a late strobe
leaves the lane idle after the superframe ends until it comes. Nothing else
may idle a lane inside a superframe. Mapping uses a constellation table
scaled by the MODCOD's gain, which the lane computes during the PLHEADER at
each frame start, so no multiplier sits on the symbol path.

Write path and queue pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress writes one 64-bit beat a cycle to one bank pair. Write data,
address and the pair selects form a broadcast bus registered in the ingress
and buffered at each pair. The queue-table pipeline runs in five stages:
arbitration, read address at both macros, macro read, read register with
forwarding compare, and modify with write-back. Forwarding covers every
younger request for the same queue. The initialization sweep uses the write
stage alone, one queue a cycle, for 256 cycles.

SRAM pins
~~~~~~~~~

The macros have typical Liberty only and give read data after the falling
edge. Timing at the slow corner uses that view with a 10% derate, and every
figure that rests on it is an estimate. The Liberty sets a 0.04 ns
transition limit on ``addr0``, ``addr1`` and ``wmask0``, which no cell meets
and which is the end of its characterized range. Each such pin is driven by a
register or buffer placed at the pin and held to the SDC's transition limit,
and it is listed as a macro pin with that reason in the sign-off
configuration. ``wmask0`` and ``web0`` are tied in the wrapper.

Clocks, resets and modes
------------------------

===========  ===================  =====  ===============================================
clock        func                 shift  domain
===========  ===================  =====  ===============================================
``clk_sym``  10 ns                40 ns  everything but the AHB slave
``clk_fab``  20 ns, asynchronous  40 ns  ``sfa_ahb_slave`` and its side of the handshake
===========  ===================  =====  ===============================================

Setup uncertainty is 0.3 ns on both clocks in every mode. Hold uncertainty is
0.04 ns in stepping A and 0.06 ns in stepping B. Derates are 5% on cells and
nets and 10% on the SRAMs. Timing is signed off at ss, 1.60 V, 100 C, and hold
also at ff.

The modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and
``scan_en`` are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses the
reset synchronizers and holds the SRAM chip selects inactive, and
``scan_en`` drives the test enable of every clock gate.

The domains cross only through the register handshake, the ready flag and
the interrupt, each through an ``sfa_sync`` of two flops. The address, write
data, direction, read data and error words cross as buses that are held
stable while the handshake uses them. They are constrained with a maximum
delay of one ``clk_sym`` period rather than cut, because the control reaches
the other side two edges later.

``rst_sym_n`` and ``rst_fab_n`` are asserted asynchronously and released
through ``sfa_reset_sync``. A symbol-domain reset clears the queues, pages and
lanes and is followed by an initialization sweep of 256 cycles, during which
``fec_link_up`` stays low and AHB accesses get ERROR. A fabric-domain reset
leaves the symbol domain and its configuration running. The behaviour at the
ports, the handshake rules and the minimum lengths (45 ns for ``rst_sym_n``,
25 ns for ``rst_fab_n``) are given in ``doc/interface.rst``. They rest on two
design rules. The registers that cross a domain (address, data and direction
on the fabric side, read data and error on the symbol side) have no reset and
change only when a transfer starts or is accepted. Every control flop has an
asynchronous reset, and so have these registers at the SRAM pins: the bank
write and read selects, and the queue table's read and write selects,
addresses and data. A select that changes inside a macro's cycle at the
assertion can disturb only words of that macro. Every bank word is discarded
by the reset, which frees every page, and every queue-table word is rewritten
by the sweep. The bank address and data registers, the other data registers
and the arrays have no reset.

Clock gates
~~~~~~~~~~~

There is one clock gate per lane and one per register group of ``sfa_regs``,
the MODCOD table included. Each gate's enable comes from a flop that is set in
reset, so the gate is open while the reset is asserted and no path runs from
the reset tree to an enable pin. The registers behind an open gate take their
reset values on clock edges too, which matters to a simulation that starts in
reset and never sees a reset edge. The gate passes one more edge after the
release, which finds its lane idle and its register group without a strobe.

===================  ==========================================================
gate                 enable flop
===================  ==========================================================
lane c               the lane's ``clock_enable``, set in reset, at a strobe
                     that finds carrier c enabled and while a ticket is handed
                     back, cleared once a stopped lane has drained
control group        a copy of the group's write strobe, set in reset
credit limits        a copy of the group's write strobe, set in reset
PL scrambler inits   a copy of the group's write strobe, set in reset
SF scrambler inits   a copy of the group's write strobe, set in reset
MODCOD table         a copy of the group's write strobe, set in reset
===================  ==========================================================

The enable flop sits beside its gate, so the enable path is short and does not
depend on the reset tree's buffering. Release 1.0 took the enable through the
inverted reset and met setup there only after timing repair. A lane being
disabled drives ``sym_valid`` low from a flop on the ungated clock before its
gate closes.

Port budgets
------------

Every port is registered beside its pin, except that ``ahb_hsel``,
``ahb_htrans``, ``ahb_hready`` and ``ahb_hwrite`` feed the AHB slave's
address-phase and response registers directly. Budgets are measured from the
mean clock arrival at the registers. The minimum input delay is 0.3 ns and the
minimum output delay 0, and in ``shift`` every port has 10 ns.

======================  =====  ======  ==========================  =================================
ports                   in ns  out ns  cause                       left inside
======================  =====  ======  ==========================  =================================
``fec_``                4.5    4.5     adjacent encoder            5.2 ns pin to register
``sf_strobe``           5.5            timing unit across the die  4.2 ns pin to register
``sym_``                       4.0     adjacent pulse shaper       5.7 ns register to pin
``ahb_`` (``clk_fab``)  9.0    9.0     fabric                      10.7 ns, also for the four direct
                                                                   inputs
======================  =====  ======  ==========================  =================================

The inside figure is the period less the port delay and the setup
uncertainty, for example 20 - 9 - 0.3 = 10.7 ns for the AHB inputs that reach
the response registers without a pin register.

Scan
----

Full scan uses the sky130 scan flops. They are swapped in after the floorplan
and stitched by placement after a first global placement. There are 16
chains. Chains 0 to 14 hold the symbol domain and are balanced within 10% of
each other, at about 1,000 flops each (planned, about 15,000 flops). Chain 15
holds the fabric domain, about 200 flops, which is why it cannot be balanced
with the others. No chain mixes clocks, and none ends on the first stage of a
synchronizer. Flops behind the lane and register clock gates stay on the
``clk_sym`` chains, since their gates are open in shift. ``scan_en`` gets its
own buffer tree. A chain of 1,000 flops loads in 40 us at 25 MHz. The scan
ports stand in the RTL with outputs tied low until stitching.

Floorplan
---------

The data flow runs west to east. The ingress, strobe and AHB pins are on the
west edge, the bank field fills the middle, and the crossbar and lanes stand
against the east edge, where the 384-bit symbol bus leaves. The figures below
are those of the release outline, 3211.72 x 2023.68 um.

==========  ============  ==========================================================================
region      x (um)        contents
==========  ============  ==========================================================================
west        10 to 490     the two 256x32 macros in the south-west and north-west corners, and
                          between them pin registers, ingress, queue pipeline, scheduler,
                          registers and AHB slave, with the west pins in front of them
west gap    490 to 530    west-side pins of the western bank column
bank field  530 to 2634   3 columns of 683.1 um with 27.6 um gaps, 4 rows of 416.54 um
east        2634 to 3202  arbiters and crossbar facing the channel mouths, then the lanes stacked
                          south to north, lane c in the c-th band, each with its 50 output pins in
                          front of it
==========  ============  ==========================================================================

Signals may use met1 to met4 only, and each SRAM blocks met1 to met4 over its
whole area. All bank traffic therefore runs in the channels between rows and
in the gaps between columns.

Bank field
~~~~~~~~~~

Rows from the south are MX, R0, MX, R0. A 512x32 macro in R0 has its read
edge to the north and its write edge to the south. MX swaps them, so the
field's five channels from the south are:

=======  ================  =====  ==============================================
channel  y (um)            kind   edges facing it
=======  ================  =====  ==============================================
C0       10.9 to 46.2      read   row 1 read edges (3 banks, read group 0)
C1       462.8 to 546.7    write  row 1 and row 2 write edges (6 banks, 3 pairs)
C2       963.3 to 1074.4   read   row 2 and row 3 read edges (read groups 1, 2)
C3       1490.9 to 1561.3  write  row 3 and row 4 write edges (6 banks, 3 pairs)
C4       1977.8 to 2012.8  read   row 4 read edges (3 banks, read group 3)
=======  ================  =====  ==============================================

A pair is the two banks of one column that face one write channel, rows 1 and
2 or rows 3 and 4, so each write channel serves three pairs. Page p of pair k
thus lives in one column, which keeps a beat's 64 bits in one channel.

The pins of the 512x32 macro, read from its LEF, are not all on the long
edges. Positions below are from the macro's west edge (x) or from its write
edge (y) in R0, and MX keeps them on the same sides.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - side
     - pins
     - use
   * - write edge
     - ``din0[31:0]`` (x 116 to 296), ``addr0[1:0]`` (x 80 to 86),
       ``wmask0`` (x 91 to 109), ``addr1[8:7]`` (x 616), ``dout0``
     - write bus; ``dout0`` unused; ``wmask0`` tied
   * - read edge
     - ``dout1[31:0]`` (x 144 to 531), ``addr1[1:0]`` (x 593 to 599),
       ``clk1`` (x 654)
     - read data to the bank read register
   * - west side
     - ``csb0``, ``clk0``, ``web0`` (y 40 to 50), ``addr0[8:2]`` (y 141 to 185)
     - write select and address; ``web0`` tied
   * - east side
     - ``addr1[6:2]`` (y 68 to 97), ``csb1`` (y 396)
     - read address and select

The read address is thus split between two corners on the east end of each
bank. Its register is split the same way: bits 8 to 2 sit at the corner on
the write edge, and bits 1 and 0 with the select sit at the corner on the
read edge. The supply pins are rings inside the macro, with met4 verticals at
x 1.4 to 3.1 and 680.0 to 681.7 (ground) and x 4.8 to 6.5 and 676.6 to 678.3
(power).

Channel wire budget
~~~~~~~~~~~~~~~~~~~

All bank traffic runs in the five channels and the gaps, so each channel
section is budgeted net by net. The demand is measured on the routed layout of
release 1.0 (run 18) with ``flow/scripts/channel_budget.py``, which cuts every
channel upright at the middle of each bank column and at both mouths, and every
gap across at the middle of each bank row, and counts the nets with wiring
across each cut on met1 to met4. Each branch of a buffered net counts, because
it takes its own track. A net takes the class of the register, port or macro
pin that drives it through buffers: read data, read address and select, write
bus, clock, scan, strobe and reset, and east-west control, which is every other
net between the west units and the lanes. The read groups leave every class
but the first two as measured. Their per-bank read words and addresses are
replaced by the group buses: 32 data bits east along the row's read channel,
and 12 address bits (address, slot and valid) west to the middle of the row,
with ``addr1[8:2]`` of each bank across the gap east of it.

The supply is the tracks of met1 and met3 (channels) or met2 and met4 (gaps)
less the rails and via stacks of the rows kept along each bank pin edge, the
met4 stripes of the grid and the router's reserve of 20%. A 24.5 um edge
channel then gives 70 tracks, a 45.9 um channel 129, a 70.3 um channel 215, and
a 27.6 um gap 56. A section passes when at least 10% of its supply stays free
beyond the reserve.

In the largest die that the outline goal allows, 3018.5 x 1901.3 um, the five
channels share 213.4 um. No split of that height passes every section. The
split that leaves the tightest sections the most is C0 24.5, C1 45.9, C2 48.6,
C3 70.3 and C4 24.1 um:

=====================  ======  ======  ======  =================
section                demand  supply  free    height for 10%
=====================  ======  ======  ======  =================
C3, column 1           219     215     -1.8%   78.5 um
C2, column 2           138     138     0.3%    54.0 um
C1, column 1           125     129     3.0%    51.3 um
C2, west mouth         127     138     8.2%    51.3 um
=====================  ======  ======  ======  =================

Every section passes with C0 24.5, C1 51.3, C2 54.0, C3 78.5 and C4 24.1 um,
232.4 um in all, 19.0 um more than the limit die has. The shortfall is not in
the read path any more. Across all five channels a column carries about 560
nets, of which about 280 are east-west control between the register file,
scheduler and ingress in the west and the lanes in the east, and 150 are the
two write buses. The read groups bring the read path down to 4 x 44 nets
across the field. The west gap beside the table macros carries the write bus
to C3 and fails on this count (84 nets against 56 tracks), and the column gaps
keep at least 41% free.

The logic beside the field does not fit either. The limit die leaves 1.30 mm²
beside the field and its channels, for 0.96 mm² of cells with the scan flops
and about 1.1 mm² after the tree and repair, so the west and east regions run at
80 to 85% wherever the field's traffic goes. The limit die is therefore missed
by this plan, and the release keeps its outline from the budget instead (see
Outline). The global routes of the limit-die attempts are recorded in
``runs/08_outline.rst``.

On the release outline the same count, taken on a routed attempt of it (g1 of
``runs/09_clock_tree.rst``), gives the busiest section of each channel against
the supply of its height:

=======  ===========  ================  ======  ======  ======
channel  height (um)  busiest section   demand  supply  free
=======  ===========  ================  ======  ======  ======
C0       35.4         column 3          102     109     6.3%
C1       83.9         column 1          198     263     24.8%
C2       111.1        column 3          280     359     22.0%
C3       70.3         column 1          176     215     18.2%
C4       35.0         column 2          87      106     18.2%
=======  ===========  ================  ======  ======  ======

The west gap, at 40 um, carries at most 71 nets against 87 tracks, and the
column gaps at most 33 against 56. C0 misses the 10% at its eastern columns,
because each bit of a row's AND-OR is one gate fed by all three banks, so the
words of two banks run side by side there (71 read nets) instead of one chained
bus. Its global routes ended without overflow.

East-west control
~~~~~~~~~~~~~~~~~

The units talk to the lanes over the interfaces below (widths at N = 8). Most
of them carry new data rarely, once a frame or on a register write, and the
widest are tables whose entries are selected next to the table.

=======================================  ==================================  =====  =============================
interface                                signals                             bits   new data
=======================================  ==================================  =====  =============================
registers to lanes                       ``sf_length``, ``carrier_enable``,  44     register write
                                         ``hdr_gain``, ``sosf_row``,
                                         ``sffi_format``
registers to lane configuration          ``init_write_*``                    24     register write
lane configuration to lanes              ``pl_init``, ``sf_init``            288    register write
registers to ingress and scheduler       ``modcod_table``                    1024   register write
registers to ingress                     ``credit_limit``                    56     register write
lanes to registers                       ``underrun``, ``early_strobe``,     24     event pulse
                                         ``late_strobe``
ingress and scheduler to registers       drop pulses                         2      event pulse
scheduler and lanes                      ``want_ticket``, ``ticket_valid``,  448    once a frame
                                         ``ticket`` (54 bits a lane)
queue table to scheduler                 ``queue_nonempty``,                 1536   on enqueue, dequeue or
                                         ``queue_enabled``,                         register write
                                         ``queue_carrier``
scheduler and queue table                ``dequeue_*``                       19     once a decision (4 cycles)
ingress to scheduler                     ``page_meta`` (12 bits a page)      1152   once a frame
ingress to queue table and scheduler     ``open_valid``, ``open_queue``      72     once a frame
ingress to page state                    ``state_*``                         23     every written beat
page state and lanes                     ``status_*``                        176    every cycle
lanes to page return                     ``free_*``, ``release_*``           144    once a page
page return to ingress                   ``return_*``                        14     once a page (credit)
lanes to queue busy                      ``lane_queue*``                     144    once a frame
queue busy to queue table                ``lane_busy``                       9      status
strobe timing to lanes                   ``lane_sf_start``                   8      once a superframe
lane clock enables                       ``lane_clock_enable``               8      status
=======================================  ==================================  =====  =============================

The layout does not cut the design where these interfaces do, because the
placer sets each register where its loads pull it. In the release layout the
scheduler's pointers and tickets, the page state, the queue-busy and
page-return logic, the lane configuration, the crossbar and the strobe timing
stand east with the lanes, so the ticket, status, free, busy, strobe and
scrambler-initial-value buses never cross the field. The queue table, the
MODCOD table and most of the register file stand west, and only the selected
entry of each table crosses. What crosses is mostly the inside of four units
that the placer split: the ingress (its page links and lane-return buffer
east), the register file (its lane-facing registers and counters east), the
scheduler (its first-page metadata, MODCOD entry and group state west) and the
page state.

The table below counts the control nets of the routed release layout (run 22)
that span the middle bank column. A logical net is a driver with its whole
buffer tree, and its crossings are those of its wires at the cuts of the
channel budget at columns 1 to 3, summed over C0 to C4. The last column counts
the nets with terminals both west and east of the field.

===================================================  =======  =========  =====
crossing                                             logical  column     whole
                                                     nets     crossings  field
===================================================  =======  =========  =====
scheduler: pick, first-page metadata, MODCOD entry   52       152        45
and group state to pointers and tickets
register file: lane-facing registers, counters and   31       93         29
read multiplexer
ingress: page walk, lane returns                     31       91         22
register writes to lane configuration, queue table   26       77         24
and queue busy
ingress page update to its links and the page state  17       47         14
page state: fill counts                              16       31         2
scheduler dequeue to the queue table                 10       30         10
events and status                                    7        21         7
lane configuration: write value                      3        8          2
total east-west control                              193      550        155
write bus, for comparison                            148      256        1
read path, for comparison                            255      496        70
===================================================  =======  =========  =====

The channel budget counts 198, 234 and 314 control nets at columns 1 to 3 of
the same layout. The difference is local traffic of the split units in the
channels near the east mouth.

Cell area
~~~~~~~~~

The table splits the synthesized area by unit. It comes from a synthesis that
keeps the hierarchy (69,686 cells, 8 of them outside the units below, and
0.830 mm², 0.8% under the flat netlist of the release).

======================  ======  ======  =========  =============  =======
unit                    cells   flops   flop area  logic and      total
                                        (um²)      buffers (um²)  (um²)
======================  ======  ======  =========  =============  =======
lanes (8)               25,528  7,944   210,612    118,163        328,775
``sfa_ingress``         7,515   3,101   86,767     28,397         115,164
``sfa_page_state``      12,856  1,583   39,513     75,358         114,871
``sfa_queue_table``     8,367   2,709   66,454     34,260         100,714
``sfa_regs``            4,637   1,597   39,778     23,220         62,998
``sfa_scheduler``       6,469   532     12,007     42,227         54,234
``sfa_bank_array``      1,251   972     19,686     1,940          21,626
top level               1,715   0       0          11,832         11,832
``sfa_lane_config``     638     312     7,741      2,735          10,476
other units             702     228     5,981      3,213          9,194
total                   69,678  18,978  488,539    341,345        829,884
======================  ======  ======  =========  =============  =======

The clock gates (eight lane gates and five register-group gates) take 293 um²
of the logic column. Each lane holds 993 flops: 415 in the word FIFO and page
walk, 121 in the gain table and 72 in the two scramblers. The other large
registers are the first-page metadata of every page (``page_meta``, 1,152
flops) and the page links (672) in the ingress, the queue carriers (1,024)
and frame links (672) in the queue table, the MODCOD table (960) in the
register file, and the links (672) and beat counts (576) in the page state.
The bank array holds the read-address and read registers.

From synthesis to global route the area grows as follows (release 1.1):

===================================================  ======================  ==========
step                                                 cells                   area (mm²)
===================================================  ======================  ==========
specification's estimate                             about 81,000            about 0.9
after synthesis                                      71,122                  0.837
scan flops in place                                  71,122                  0.958
placed, with repair                                  about 85,000            1.034
global route: repair, clock tree (0.037), hold       91,212                  1.086
taps, at every stage                                 27,644                  0.035
===================================================  ======================  ==========

Synthesis lands under the estimate. The scan flops add 0.121 mm² (25% on the
flops), and repair and the tree 0.128 mm², of which 0.018 mm² are buffers at
the bank array's pins.

Three parts of the logic hold data that the function needs only once. The
figures are estimated from the flop counts and were not synthesized.

===========================================  ==============  =============================================
logic                                        saving (um²)    why the function holds without it
===========================================  ==============  =============================================
first-page data held for every page          35,000 to       Only first pages carry metadata and frame
(``page_meta``, 96 x 12, ``frame_link``,     45,000          links. A frame takes at least 8 pages, so at
96 x 7), replaced by a 24-entry table                        most 19 entries are live at N = 8 or 9 (Sizes
tagged by first page                                         and rates).
second copy of the page links in the         28,000 to       The page state holds the same links, written by
ingress (``page_next``, 768 flops), read     30,000          the same update. The walker then waits two
from the page state through a ninth query                    cycles for a new link.
port
scrambler initial values held twice          10,000 to       The lanes use the lane configuration's copy,
(``pl_init`` and ``sf_init`` in the          11,000          which can also serve the read-back.
register file)
===========================================  ==============  =============================================

Together they save at most 0.086 mm², 8% of the placed area. The queue-table
mirrors, the MODCOD table and the lane FIFOs are needed at their sizes. The
three changes are not made in release 1.2, since the limit die fails with them
too (see below), so the cell count and area stay those of release 1.1.

Arrangements at the specification's outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit die, 3018.5 x 1901.3 um, has a core of 2998.3 x 1879.5 um. The
macros take 3.796 mm², which leaves 1.839 mm² beside them, or 1.689 mm² once
the 5 um halos are taken off. The logic starts at 1.034 mm² of placed cells,
and taps take 1.4% of the rows. At 70% it needs 1.507 mm² of rows, so at most
0.182 mm² beside the macros and their halos may be channel without rows,
0.307 mm² with all three savings above. Both arrangements below need more.
Their regions take the logic by unit at global route, without the tree and
hold cells, scaled to the placed total.

The channel heights are set from the routed release layout (run 22, measured
with ``flow/scripts/channel_budget.py``), with each channel's busiest section
taken without its east-west control. A channel with pins on both edges gives
3.52 tracks a micron less 33 tracks, one with pins on one edge less 16, and a
section passes with 10% of its supply free. A read channel with one group
then needs 88 nets (32.3 um), one with two groups 165 (61.5 um), and a write
channel with three pairs 164 (61.1 um). The read sections carry each bit of a
row's AND-OR as one gate fed by three banks, with 175 of the 384 bank read
registers outside the read channels (RR-3). Read buses chained from bank to
bank, with the read registers at the ``dout1`` pins, would carry about 33 nets
a group instead.

**Arrangement 1: four columns of three rows over a logic band.** The field
stands in the north, 2815.2 um wide with column gaps of 27.6 um, its rows R0,
MX and R0 from the south. Row 1 turns its write edge to the band, so its two
pairs are written from inside the band. Rows 1 and 2 face each other across a
read channel, rows 2 and 3 across a write channel (four pairs), and row 3
reads into a channel along the north edge. Each read group holds three banks
and the middle channel faces eight, so one group has banks in both read
channels and its word and address buses run in both. The band holds the west
units and both queue-table macros at its west end and the crossbar and lanes
at its east end, so the control runs inside the band and only bank traffic
uses the channels. The write bus runs once in a channel, and once more inside
the band for row 1. The page state stands beside the lanes' readers at the
band's east end. The reset release runs along the band from the west pins,
with one branch up the field's west strip to the channel rows. The ``sym_``
pins stay on the east edge and ``fec_`` and ``ahb_`` on the west edge, but the
lanes reach only the band's part of the east edge, so 400 pins fall on about
430 um.

**Arrangement 2: the three-by-four field with the control beside the lanes.**
The field and channels stay as in release 1.1, at 213.4 um of channel height.
The register file, scheduler and page state stand east with the lanes, the
ingress, queue pipeline and AHB slave west between the corner tables, and only
the ingress, enqueue, dequeue and register traffic crosses. The page state
then stands beside the lanes' readers, and the reset release reaches the east
along C2.

==========================================  ===========================  ===========================
figure                                      arrangement 1                arrangement 2
==========================================  ===========================  ===========================
channels (um)                               75.4 read (209 nets),        32.3, 61.1, 61.5, 58.6,
                                            77.2 write (215), 46.2 read  30.1 (C0 to C4); 20.3,
                                            at the edge (132)            61.1, 44.4, 58.6, 18.4
                                                                         with chained read buses
write bus                                   a 109 um strip west of the   C1 and C3
                                            field up to the write
                                            channel
channel height (um)                         198.8 needed, the band       243.6 needed (202.8 with
                                            keeps 426.1                  chained buses), 213.4
                                                                         available
rows of the logic regions (mm²)             band 0.878, east strip       west 0.521, east 0.694,
                                            0.098, channel rows 0.115    channel rows 0.137
channel without rows, beside the halos      0.598                        0.336
(mm²)
logic at the start                          band 106%, 96% on average    east 100%, west 59%
with the three savings                      band 96%, 88% on average     east 99%
==========================================  ===========================  ===========================

Arrangement 1 gives the channels what they need, but the band that is left
carries the logic at 106%. Arrangement 2 fits its channels only with chained
read buses, and its east region fails in any case. The lanes and the page state
alone (0.552 mm²) need 0.804 mm² of rows at 70%, while the widest east region
that a three-column field leaves beside the table macros and a 27.6 um west
gap (381.4 um) has 0.717 mm², so they would start at 78%. The densities put
the bank array in the channel rows and, in arrangement 1, the east strip at
70%. Other arrangements do no better: a field of six columns does not fit the
core, six columns of rotated banks leave 1.27 to 1.36 mm² of rows against the
1.38 mm² that the logic needs at 70% even with the savings, and rows
throughout the channels or logic over the halos give the east region nothing.
No arrangement of the twelve banks passes, because the bank traffic needs
channel area that the logic cannot give up. The limit die is therefore missed
a third time, on these figures and not on a routed attempt, and the release
keeps the release 1.1 outline below.

Outline
~~~~~~~

The outline is a rectangle of about 1.6:1. Utilization is the standard-cell
area, scan flops and taps included and fill excluded, over the core less the
macros. The macros take 12 x 683.10 x 416.54 + 2 x 479.78 x 397.50 um², or
3.796 mm². Synthesis gives 0.837 mm² of cells, the scan flops bring them to
0.958 mm², placement and its repair to 1.034 mm², and the tree and repair on
global routes to 1.086 mm², with 0.035 mm² of taps besides (see Cell area).

The specification's outline is at most 5,742,000 um² with an aspect of 1.584
to 1.616. That die, 3018.5 x 1901.3 um, starts at 57 to 58% and misses twice:
its 213.4 um of channel height is 19 um short of the channel wire budget, and
the 1.30 mm² beside the field and its channels would carry the logic at 80 to
85%. Its attempts overflowed global route by 41,000 tracks and more
(``runs/08_outline.rst``). Three attempts have now missed it: the floorplans
of release 1.0, the read groups of release 1.1, and the arrangements above,
which fail on paper. The die area stays a listed miss.

The release outline is the smallest die among the attempts that met setup on
global routes with an overflow near the least seen. Its die is 3211.72 x
2023.68 um (6.50 mm², 1.587:1), 5.6% under release 1.0's 6.88 mm², and it
starts at 40.8%.

================================  ==========================  =========================
figure                            specification's outline     release outline
================================  ==========================  =========================
die (um)                          3018.5 x 1901.3             3211.72 x 2023.68
die area (um²)                    5,739,052                   6,499,494
channels C0 to C4 (um)            213.4 in all                35.4, 83.9, 111.1, 70.3,
                                                              35.0
queue-table macros                west corners                west corners
utilization at placement          56.7%                       40.8%
global route                      41,000 tracks and more      195 tracks over the
                                                              reserve
================================  ==========================  =========================

Macro positions snap to the placement grid and are set by the floorplan
script, which finds the macros by master name and places them from the
channel heights above. The two 256x32 macros stand against the west edge, the
word-0 macro (R180) at y 46.2 to 443.7 and the word-1 macro (MY) at y 1580.3
to 1977.8, with their write edges towards the logic between them. The strips
between each of them and the die edge carry the wires of their outer pin edges
and take the channels' density cap. The channels keep three rows along each
bank pin edge, for the read and address registers, and none in between, so
their middle tracks carry no rails or grid vias.

Pins
~~~~

The west edge carries about 190 pins between the two queue-table macros: the
``fec_`` group from y 459 to 892 um, ``sf_strobe``, the resets and both clocks
from 932 to 1092 um, and the ``ahb_`` group from 1172 to 1565 um. The east edge carries the 400
``sym_`` pins at a pitch of about 5 um, each lane's 50 pins in front of it.
The 34 test pins are on the south edge. Pins are on met3 on the west and east
edges and on met2 on the south edge.

Power grid
----------

The grid uses met1 rails on every row, met4 vertical stripes (1.6 um wide,
27.14 um pitch for each net) outside the macros, and met5 horizontal straps
(1.6 um wide, 27.2 um pitch for each net, 73 of VDD and 74 of VSS on the release
outline) over the whole die.
The straps cross the SRAMs and connect to their met4 supply rings by vias at
both ends of each macro. At this pitch every channel of 40 um or more is
crossed by at least one strap of each net. The block is fed at the ends of
its met5 straps on the west and east edges (146 and 148 pin ends), where the
chip grid joins it. There is no ring of its own.

Static drop is judged at ss_100C_1v60, where the other targets are set. The
limit is 3% a rail, or 48 mV at 1.60 V. Each SRAM is taken at 3 mW, which is
1.875 mA at 1.60 V and 26.3 mA for all 14. Cell power is planned at 60 mW
until the workload run gives the activity, so the block draws about 64 mA.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - layer
     - case
     - planned drop
   * - met5 strap
     - 73 straps a net, 0.88 mA each, 57.2 ohm end to end (0.0285 ohm/sq x
       3,212 / 1.6), fed at both ends: I R / 8 for a uniform load, I R / 4 if
       it were all at mid-length
     - 6.3 to 12.6 mV
   * - met4 stripe
     - 27 um segment between straps, lane region at 26 mA/mm²
     - under 0.1 mV
   * - met1 rail
     - 27 um between stripes, same density
     - under 0.1 mV
   * - vias and macro rings
     - via stacks at every crossing
     - planned under 5 mV

The planned drop is at most about 18 mV a rail against 48 mV. The margin is
kept because the measured figure rests on the SRAMs' typical model and on a
cell power that is not measured yet.

Clock tree
----------

``clk_sym`` enters on the west edge at mid-height, between the queue macros.
Its trunk runs east along C2, and branches run north and south in the regions
and, for the field's registers, in the column gaps. The sinks are
about 15,000 flops (planned), the 28 clock pins of the 14 SRAMs, which are on
the same tree as the registers, and the clock gates. The farthest sinks are
about 4.3 mm from the pin. At about 0.55 ns/mm for buffered wire at ss, that
gives 2.4 ns of trunk and about 1.1 ns of local levels and gates. This puts
the insertion delay near the bottom of the required window of 3.5 to 4.0 ns,
which the top level needs to balance this tree against the encoder's and the
shaper's. The window holds at every sink, register and SRAM clock pins alike,
at ss in both modes, so the earliest and the latest sink are judged and not the
mean. The window applies to the block's own latency, from the ``clk_sym`` pin
to each sink, which is the figure that the hand-off Liberty gives the top and
the one that the top balances on. The driver that the constraints model at the
port sets only the slew at the pin, and its delay is not counted. Skew is at
most 0.6 ns at every corner across all sinks, the fourteen macros included. If
the tree comes out short of 3.5 ns, delay is added once at the root, where it
does not change skew. The root delay aims the mean slow-corner arrival at
3.70 ns at the placement estimate, where the modelled driver's delay is
counted. The tree is not allowed to grow to hide skew. In release 1.1 the
builder's tree alone came to a mean of 3.92 ns on that measure and, routed,
spanned 3.564 to 4.129 ns from the pin at ss, so 33 sinks missed the window by
up to 0.129 ns.

From release 1.2 the top of the tree is built by script ahead of the tree
builder (``flow/scripts/clock_trunk.tcl``), because the builder alone spread
its sinks by up to 0.3 ns between settings that differ little and balances no
listed net against another (``runs/09_clock_tree.rst``). The trunk is an
H-tree of ``clkinv_16`` inverters: one at the pin, one at the centre in C2
midway between the middles of the west and east regions, one at the middle of
each region, and one tap 500 um north and one 500 um south of each. The
centre inverter has a twin beside it that drives the west run, so that neither
drives both 1.4 mm runs. Every path from the pin to a tap passes four
inverters and equal lengths of wire, routed at double spacing on met3 and
met4. Each tap drives group buffers beside it,
one for each part of at most 1,200 sinks of its region. Each clock gate stands
at the middle of its registers, which are cut into groups of at most 500 with
a buffer at the gate, and is driven by a ``clkinv_4`` of its own a level
above the taps, which keeps the load on the region's node light. The bank field's registers and SRAM clock pins form groups by
channel and column, hung on one buffer at the centre, so that their trees
reach the channels through the column gaps and not through the mouths of the
write channels. The builder grows the leaf tree of every group below its
buffer. After the tree, each group's mean arrival is brought to that of the
latest group by delay cells ahead of its buffer and by the choice of cell for
the buffer. The field's groups are aimed a little early for their slower
routing through the gaps, and the west region's groups 0.1 ns late, because
they route earlier than the east's against the estimate. The root delay step
adds nothing. Routed and extracted as the sign-off extracts, the tree spans
3.603 to 3.904 ns from the pin at ss in both modes, skew 0.301 ns
(``runs/09_clock_tree.rst``, attempt cx5; release 1.2's tree, tuned on the
router's extraction, read 0.17 to 0.25 ns later there).

Gated branches are balanced with the rest of the tree. The lane gates sit at
their lanes, and the register-group gates sit beside their groups.
``clk_fab`` has its own small tree in the west region. The slew limit at
every pin of both trees (buffers, gates and clock pins) is 1.0 ns, and the
trees are built to meet it at the slow corner. The project's own scripts
measure insertion, skew, clock-pin slew, hold-buffer area (under 2% of cell
area) and utilization, because the sign-off command counts only registers and
the bounding box.

Stepping B
----------

Stepping B is an ECO on A's routed database, with no RTL change. It widens the
hold uncertainty to 0.06 ns and sets a maximum transition of 1.0 ns on every
net. The clock tree, macros, pins and flops are frozen. At most 4% of A's
placed instances, fill excluded, may be added, resized or moved, which is
about 3,200 at the planned size. Hold paths with less than 20 ps of slack at
ff in A get delay cells, and nets with transitions between 1.0 and 1.5 ns get
larger drivers or a buffer. The counts of both come from A's reports and are
not known yet. Setup must still close. The ECO netlist is proved equivalent
to A's, and B has its own sign-off configuration with A's limits, a
``[frozen]`` table and its own targets.

Spare cells
-----------

Stepping A carries spare cells, so that a later functional change can be made
in metal alone on the placed cells (stepping A1 is the first). The spares
serve no function in A.

Likely changes and their cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mix follows the changes that a block of this kind most often needs after
its first masks. Each is counted in sky130_fd_sc_hd cells.

=================================================  ==========================================  =====
change                                             cells                                       flops
=================================================  ==========================================  =====
register bit (load enable, read-back term)         mux2, a22oi or a21oi                        1
status or interrupt term (set, write-1-clear, OR)  a21oi, o21ai, nor2, inv                     1
4-bit compare in a lane or in the scheduler        4 xnor2 or xor2, 2 nand2, nor2              0
mux select or a forced value                       mux2, nand2, inv                            0
drive, hold or antenna fix on a new net            buf_4, dlygate4sd3, diode_2                 0
=================================================  ==========================================  =====

Stepping A1's own change is larger than any of these and falls in two places.
In the ingress (west) it needs each carrier's page index in its frame (40
flops), the event flop, and about 180 gates: the counters' increment and
clear (about 18 gates a carrier), the 8:1 select of the page index and the
frame size (about 35 mux2 or 20 a22oi, and 14 gates), the compare with the
last position and the three error terms. That was the count for a check in
the beat's own cycle. The check that A1 now makes registers the beat's
fields and the ingress decision first (17 more flops) and checks the beat a
cycle later, with a counter and a last-page compare in each carrier: 260
gates of the synthesized netlist, 360 spare cells once mapped onto the spare
kinds (Stepping A1). In the register file, whose
interrupt registers and read path stand in the east (x 2,656 to 2,750 um on
the release outline), it needs the input event flop, the status and enable
flops of bit 4 and about 10 gates. One new net, the stream error, crosses the
2.1 mm bank field between the two.

Clusters
~~~~~~~~

Spares come in clusters of fixed contents. Every cluster has its own two tie
cells (one for the flops, one for the gates), so that no tie net leaves the
cluster.

=======  ======================================================================  =====  ==========
kind     cells                                                                   cells  area (um²)
=======  ======================================================================  =====  ==========
west     8 dfrtp_1, 4 mux2_1, 2 a22oi_1, 4 nand2_1, 2 nand2_2, 5 nor2_1,          42     402.9
         2 xor2_1, 2 xnor2_1, 2 a21oi_1, 2 o21ai_1, 3 inv_2, buf_4,
         dlygate4sd3_1, 2 diode_2, 2 conb_1
east     3 dfrtp_1, 2 mux2_1, a22oi_1, 3 nand2_1, 2 nor2_1, xor2_1, 2 xnor2_1,    22     191.4
         a21oi_1, o21ai_1, inv_2, buf_4, dlygate4sd3_1, diode_2, 2 conb_1
field    as east with a second buf_4                                             23     198.9
=======  ======================================================================  =====  ==========

The flop is dfrtp_1, a D flop with an asynchronous active-low reset, so that a
new register gets the reset of its neighbours. Every input is tied to the
cluster's low tie: D, clock and reset of the flops, so that a spare flop is
held in reset with its output at 0 and never toggles. Outputs stay open. The
gates, the diodes and both tie nets are dont_touch from their creation, so that
repair neither resizes nor buffers them. The flops get dont_touch only once the
clock tree is built, because the tree builder stops on a dont_touch flop.
Spare flops are not scan flops, so the scan swap and stitch pass them by, and
their tied clock pins keep them out of the clock tree. The drives follow the
wire a new net may need: a 1x gate drives at most about 150 um (at the slow
corner 300 um of met2 or met3 is 41 to 65 fF, which takes a21oi_1 and xor2_1
past the 1.5 ns transition limit), and buf_4 or nand2_2 drive longer hops.

Places
~~~~~~

The clusters are placed after global placement by flow/scripts/spares.tcl,
which reads the placed logic by query. The core is cut into tiles of 170 um.
A tile whose logic cells (taps, fill and macros aside) cover 5% of it or more
gets one cluster at the centroid of those cells, of the west or east kind by
the region that holds the centroid. The field's logic is too thin for that
rule. Each of the three read channels (C0, C2 and C4) gets a field cluster at
both ends and where it crosses each of the two column gaps, twelve in all, so
that a net across the field finds a buf_4 at most about 700 um on. On the
release outline this gives 24 west, 48 east and 12 field clusters, 2,340 cells
and 21,245 um², 2.0% of A's cell area at global placement and 1.9% of the
routed cell area (run 39). The west kind holds a third inv_2 and a fifth
nor2_1 since stepping A1's check with held stream errors, which needs 54 and
109 of them in the west.

spares.tcl reports the distance from each logic cell to its nearest cluster,
by region, after detailed placement. On run 27 it is at most 125 um in the
east (96 um for 95% of the cells), 101 um for 95% in the west but up to
471 um in the thin strips between the queue-table SRAMs and the die edge, and
358 um along the read channels. The write channels (C1 and C3) and the middle
of the column gaps have no cluster of their own and reach 600 um, so a change
there draws on the clusters at the channel mouths.

Counts in the checks
~~~~~~~~~~~~~~~~~~~~

Spares are placed cells. They count in A's cell area and cell count, and in
the denominator of the hold-buffer share and of stepping B's ECO share, but
they are neither hold buffers nor cells that B adds, resizes or moves. B keeps
them as they are. The floorplan check's list of flops without scan leaves the
spare flops out by name. A check that lists spare outputs without loads, or
their constant inputs, finds them for that reason.

Stepping A1
-----------

Stepping A1 is a metal-only ECO on A's routed database. It adds the stream
error flag of the interface specification (Stepping A1: stream errors) on A's
placed cells, changing only metal and via layers below met5. No cell is added,
removed, moved or resized, fill included.

1. make applies eco/stepping_a1/rtl.patch to a copy of rtl/ and the bench patch
   to a copy of the testbench, and writes a design description for them.
2. The patched copy is synthesized with A's synthesis script. This netlist is
   the start of A1's equivalence proof.
3. The changed registers are those that are new, or whose next-state function
   differs from A's under random simulation of both netlists in functional
   mode. For each, its fan-in cone is taken from the patched netlist back to
   registers, ports, or nets whose function already exists in A's final netlist
   (found by simulation signature and reused as they are; nets that are almost
   constant under random patterns are not reused).
4. The cones are mapped onto the cell kinds of the spare clusters and placed
   on spares found by query. The spares are chosen together by annealing over
   the patch's wire length, with the nets on A's latest paths weighted most,
   and an element may take a 2x spare of its kind for a long net. A net
   longer than its driver's reach gets a spare buf_4 on its way. Patch nets
   of four times their driver's reach or more take theirs first, then an A net
   that the patch loads twice or more, or that arrives after 8.5 ns at ss in A,
   hands those loads to a buf_4 beside its driver, ahead of the patch's other
   nets, and the stream error crosses the field through the field clusters.
   A net whose estimated load, from its span and loads, is over 0.8 of its
   driver's capacitance limit at tt then takes two inverting spares (or a
   spare ``mux2_1``) beside its driver, and a net of A whose own load at ss
   with its patch pins is estimated over its driver's limit hands them to a
   spare ``mux2_1`` or ``dlygate4sd3_1`` where one fits. The changed registers'
   D pins, the new flops' clocks and resets, and the spare pins are rewired by
   plain connect and disconnect commands. A new flop takes its clock from an
   ungated ``clk_sym`` leaf net of A's tree near it, with at most two new sinks
   on a leaf, within the load at which the leaf's driver stays under 0.20 ns
   at ss, and the leaf with the most room in the insertion window first,
   and its reset from the reset net of its nearest flop in the same unit.
5. Only the changed nets are routed: the new nets, the spare tie nets that lose
   pins, the old D nets, and the clock leaf and reset nets that gain sinks. In
   a scratch session from A1's DEF every other net is a special net with its
   shapes fixed, the changed nets are routed, and their wiring is joined to A's
   in A1's DEF, so every other wire and via stays as A drew it. A round
   that leaves violations frees the held nets beside them, and the next round
   starts from the wiring that it left. met5 and via4
   are not touched. A spare diode_2 takes an antenna fault on a new net, since
   the ECO can add no diode.
6. A1 is extracted and timed with A's constraints at every corner, hold at the
   fast corner with A's uncertainty included, and its clock tree is measured
   with the new sinks. It is proved equivalent to the patched netlist. Its
   sign-off configuration holds its base layers, ports, pins, outline and clock
   tree to A's, with the new flops listed as added clock sinks, and met5 and
   via4 to A's.

Stepping B stays an ECO on A; A1 is not its start. The new flops are not on a
scan chain, so A1's fault coverage loses their faults and those of the logic
that only they observe, and in scan capture they hold their functional state.

Planned figures
---------------

These figures are planned and will be replaced by measurements: the cell
count and cell area (from the first synthesis and global placement), the
channel widths (from global-route congestion), the macro coordinates, the
grant path budget (from the placed timing report), the insertion delay and
skew (from the clock tree), the chain lengths (from stitching), the cell
power and static drop (from the workload's activity and the grid analysis),
and the ECO counts of stepping B.
