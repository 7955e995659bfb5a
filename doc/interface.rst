Atemoya-SFA interface
=====================

``atemoya_sfa`` takes coded XFECFRAMEs from the FEC encoder on a 64-bit
AXI4-Stream, keeps them in terminal queues and sends every enabled carrier as
a continuous DVB-S2X superframe of two symbols per ``clk_sym`` cycle. It is
configured over an AHB-Lite slave on ``clk_fab``. This document gives what is
seen at the ports and in the registers. The design behind it is described in
the plan (``doc/plan.rst``).

The block has one parameter, ``NUM_CARRIERS`` (4 to 9, default 8). In this
document ``N`` stands for it and ``c`` for a carrier number from 0 to N-1. All
multi-bit fields are unsigned unless stated. A clock edge is a rising edge.

Ports
-----

Every port other than ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready`` and
``ahb_hwrite`` is registered beside its pin. Those four feed the AHB slave's
address-phase and response registers directly, because AHB-Lite needs a
zero-wait OKAY for IDLE and a wait state in the first data-phase cycle.

======================  ===  =====  =====  =========================================================
port                    dir  width  clock  meaning
======================  ===  =====  =====  =========================================================
``clk_sym``             in   1             symbol clock, 100 MHz
``clk_fab``             in   1             fabric clock, 50 MHz, asynchronous to ``clk_sym``
``rst_sym_n``           in   1      async  symbol-domain reset, active low
``rst_fab_n``           in   1      async  fabric-domain reset, active low
``fec_tvalid``          in   1      sym    beat valid
``fec_tready``          out  1      sym    beat taken when ``fec_tvalid`` and ``fec_tready`` are
                                           both high at an edge
``fec_tdata``           in   64     sym    64 frame bits, first bit in bit 63
``fec_tlast``           in   1      sym    last beat of a frame
``fec_tuser``           in   24     sym    sideband, see `Stream sideband`_
``fec_credit_valid``    out  1      sym    one page credit returned to the encoder in this cycle
``fec_credit_carrier``  out  4      sym    carrier of that credit
``fec_link_up``         out  1      sym    low in reset and during the initialization sweep
``sf_strobe``           in   1      sym    one-cycle pulse that starts a superframe on every enabled
                                           carrier
``ahb_hsel``            in   1      fab    slave selected
``ahb_hwrite``          in   1      fab    1 write, 0 read
``ahb_hready``          in   1      fab    bus ready, previous data phase ended
``ahb_haddr``           in   16     fab    byte address, word accesses only
``ahb_htrans``          in   2      fab    IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hsize``           in   3      fab    must be 2 (32 bits)
``ahb_hwdata``          in   32     fab    write data
``ahb_hreadyout``       out  1      fab    transfer done
``ahb_hrdata``          out  32     fab    read data, valid in the OKAY cycle of a read
``ahb_hresp``           out  1      fab    0 OKAY, 1 ERROR
``ahb_irq``             out  1      fab    level interrupt, OR over ``IRQ_STATUS & IRQ_ENABLE``
``sym_data``            out  48N    sym    carrier c at ``[48c+47:48c]``: I0 ``[11:0]``, Q0
                                           ``[23:12]``, I1 ``[35:24]``, Q1 ``[47:36]``; symbol 0 is
                                           first in time; 12-bit two's complement
``sym_valid``           out  N      sym    high on every cycle of a superframe
``sym_sof``             out  N      sym    high on the cycle that carries SOSF symbols 0 and 1
``test_mode``           in   1             0 in functional mode, 1 in shift
``scan_en``             in   1             0 in functional mode, 1 in shift
``scan_in``             in   16            scan chain inputs
``scan_out``            out  16            scan chain outputs (low in the RTL, stitched in the
                                           layout)
======================  ===  =====  =====  =========================================================

FEC encoder stream
------------------

The stream follows the handshake of the ARM AMBA 4 AXI4-Stream protocol
specification, section 2.2: a beat is taken at an edge where ``fec_tvalid``
and ``fec_tready`` are both high, and the encoder holds a beat and its
sideband until it is taken. The stream has no TKEEP, TSTRB, TID or TDEST.

Stream sideband
~~~~~~~~~~~~~~~

=======  ===========  ==============================================================================
bits     field        meaning
=======  ===========  ==============================================================================
[1:0]    frame size   0 normal (64,800 bits), 1 medium (32,400), 2 short (16,200), 3 reserved; read
                      on the frame's first beat
[7:2]    MODCOD       index into the MODCOD table; read on the frame's first beat
[15:8]   queue        terminal queue 0 to 255; read on the frame's first beat
[19:16]  carrier      carrier whose credit paid for this page; valid on every beat
[20]     page start   first beat of a page
[21]     frame start  first beat of a frame (page start is then 1 as well)
[23:22]               reserved, ignored
=======  ===========  ==============================================================================

Frames, pages and bit order
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame of B bits is ``ceil(B / 64)`` beats: 1013 (normal), 507 (medium) or
254 (short). The last beat of a normal frame carries 32 frame bits in
``fec_tdata[63:32]``, and the rest of it is ignored. Frame bit i (i = 0 first)
is in beat ``i div 64`` at ``fec_tdata`` bit ``63 - (i mod 64)``.

A frame is split into pages of 32 beats. The last page can be shorter and ends
with ``fec_tlast``. The beats of one page are contiguous on the stream. No beat
of another page comes between them, but ``fec_tvalid`` may be low between any
two of them. Pages of different carriers can interleave between pages. A
carrier's frames arrive whole and in order.

Credits
~~~~~~~

The encoder starts with no credit for any carrier and gains one for carrier
``fec_credit_carrier`` in each cycle with ``fec_credit_valid`` high. It sends a
page for carrier c only when it holds a credit for c, and spends the credit on
the page's first beat. While ``fec_link_up`` is low it must drop every credit
it holds and send nothing.

The block issues credits so that, for each carrier, the credits held by the
encoder plus the pages held or being discarded for that carrier never exceed
``CREDIT_LIMIT[c]``. It issues at most one credit a cycle, round-robin over
the carriers that are owed one. Every page that the encoder sends returns
exactly one credit to the carrier in its ``fec_tuser`` carrier field,
whatever becomes of the page: when its lane has read it, when its frame is
dropped (for a frame dropped after its enqueue, when the scheduler reaches
it), or, for a discarded page, when its last beat has been taken. A
lowered limit takes nothing back. The block then issues no credit to that
carrier until the carrier is below the new limit.

Link-up and acceptance
~~~~~~~~~~~~~~~~~~~~~~

``fec_link_up`` and ``fec_tready`` are low from the assertion of
``rst_sym_n`` until the initialization sweep has ended (see `Resets`_). After
link-up ``fec_tready`` falls only when the ingress holds a beat, and no beat is
lost. A page-start beat is held while the page free list is empty. With the
default limits, or any limits that sum to 96 or less, the free list cannot run
empty. A larger sum lets one carrier's pages hold the stream for every carrier
until a lane frees a page.

A frame-start beat is held while the previous frame of its carrier waits for
its lookup, its enqueue or the start of the walk that frees its pages, and
while the queue-table pipeline has not yet taken the previous lookup. With the
limits above, ``fec_tready`` therefore stays high while frame starts on the
stream are at least 11 beats apart, and frames of the three sizes put them at
least 32 beats apart. A frame start that comes sooner can hold it low for up to
10 cycles. Both figures hold while no other frame's pages are being freed when
a frame is dropped. Otherwise the next frame start of the dropped frame's
carrier also waits while those pages are freed, one a cycle.

After link-up the block discards each carrier's beats, returning one credit a
page, until that carrier's first beat with frame start set. This removes the
rest of a frame that a symbol-domain reset interrupted.

On a frame's first beat the block looks up the queue's word 1 and the MODCOD
table entry. The frame's MODCOD, its frame size, and the queue's spreading
factor and pilot setting at that moment are stored with the frame. The frame
is enqueued when its first page is complete (32 beats, or ``fec_tlast``
earlier). The queue's word-1 MODCOD field is then set to the frame's MODCOD.
A frame is eligible for sending from the moment it is enqueued, even though
its later pages may still be arriving.

Frame drops and discards
~~~~~~~~~~~~~~~~~~~~~~~~

A dropped frame has its written pages freed and its remaining beats
discarded up to ``fec_tlast``, and every page returns its credit. A frame start
that comes before the ``fec_tlast`` of a frame dropped at its first beat is
discarded with the rest of that frame, and so is the new frame, which is not
counted.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - cause
     - where
     - count
   * - frame size 3
     - first beat
     - ``DROP_COUNT``, IRQ bit 1
   * - MODCOD 0, or its table entry not valid, or modulation 3
     - first beat
     - ``DROP_COUNT``, IRQ bit 1
   * - queue not enabled
     - first beat
     - ``DROP_COUNT``, IRQ bit 1
   * - queue's carrier differs from the carrier in ``fec_tuser``
     - first beat
     - ``DROP_COUNT``, IRQ bit 1
   * - page start 0 on a beat where a page is due to start, or frame start
       while the carrier has a frame open that is not yet dropped; the open
       frame is dropped, this beat is discarded, and the carrier's beats are
       discarded until its next frame start
     - any beat
     - ``DROP_COUNT``, IRQ bit 1
   * - MODCOD entry not valid (or modulation 3) when the ticket is issued
     - scheduler
     - ``DROP_COUNT``, IRQ bit 1
   * - frame longer than ``SF_LENGTH - 8`` CUs, which can never fit (the
       register's value when the ticket is issued, or for a ticket kept from
       the last superframe the ``SF_LENGTH`` taken at the next superframe's
       start)
     - scheduler, or lane for a kept ticket
     - ``DROP_COUNT``, IRQ bit 1
   * - ticketed frame of a carrier that is being disabled (software asked for
       it, so it is not counted)
     - lane
     - none
   * - frame in flight when an early strobe cuts the superframe
     - lane
     - ``EARLY_STROBE_COUNT``, IRQ bit 2 (one count for each carrier whose
       superframe the strobe cuts, with or without a frame in flight, a
       carrier being disabled at that strobe included)

A frame dropped on a sequence error after its first page has been enqueued
stays in its queue, and in its depth in ``QUEUE_W0``, until the scheduler
reaches it, and is then freed with its pages and credits without being sent
or counted again. If its ticket has
already been issued, it is sent to its end as for an underrun (Underrun) and
also counts once in ``UNDERRUN_COUNT``. For a drop at a beat checked at edge
s, a ticket issued by edge s + 4 counts as issued, and near that edge the
order is free.

Page start 1 with frame start 0 on a beat inside a page, a carrier field of N
or more, and ``fec_tlast`` on any beat other than the last beat of the frame's
size are not allowed, and their outcome is not specified. Stepping A1 flags them in
``IRQ_STATUS`` bit 4 and otherwise treats these beats as stepping A does
(Stepping A1: stream errors).

Underrun
~~~~~~~~

A lane underruns when its word FIFO must supply a payload word that has not
arrived yet (its beat is not written, or its read has not returned). That word
is sent as 32 zero bits and is skipped. The lane's reads go on in order from
the missing word and pass the words already sent as zero at about one a cycle,
so a later word is also sent as zero until the reads have caught up with it,
even though its beat has been written. After an underrun the payload therefore
holds zero words and data words in an order that depends on the encoder's
timing, and a symbol that spans a zero word and a data word carries bits of
both. Headers, pilots, padding and scrambling carry on, and the frame keeps its
length, so the superframe timing is unchanged. The frame counts once
in ``UNDERRUN_COUNT`` and sets IRQ bit 0. At the frame's end the lane frees
its pages, and the block discards the frame's remaining beats and returns
their credits.

Superframe strobe
-----------------

``sf_strobe`` is sampled by a register beside its pin. Every edge at which it
is sampled high is one strobe, so a pulse of two cycles gives two strobes and
the second is early. Strobes are ignored by carriers that are not enabled.

Let a strobe be sampled at edge n. For every enabled carrier c, ``sym_sof[c]``
is 1 and ``sym_data[c]`` carries SOSF symbols 0 and 1 in the cycle between
edges n+8 and n+9. The delay is fixed and equal for every carrier.

Let the previous superframe of carrier c have started from a strobe at edge p
with length L CUs. It ends at edge ``p + 8 + 45L``.

* A strobe at ``n = p + 45L`` is on time. The next SOSF follows the last CU
  with no idle cycle.
* A strobe at ``n < p + 45L`` is early. It cuts the superframe at edge n+8,
  where the new SOSF starts. The frame in flight is dropped, the cut is
  counted, and the ticketed next frame is kept.
* If no strobe has come by ``p + 45L``, the strobe is late. ``sym_valid[c]``
  is 0 from edge ``p + 8 + 45L`` until the SOSF at n+8, and IRQ bit 3 is set
  at the first idle cycle.

Symbol bus
----------

``sym_valid[c]`` is 1 on every cycle of a superframe and 0 otherwise: in
reset, while the carrier is disabled, and while it waits for a late strobe.
``sym_data[c]`` has no meaning while ``sym_valid[c]`` is 0. Inside a
superframe every cycle carries two symbols, headers, pilots and dummies
included. Every segment below has an even length, so a cycle never mixes two
segments.

Carrier enable and disable
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change of ``CARRIER_ENABLE`` bit c takes effect at the next strobe. A
carrier being enabled starts with that strobe's SOSF at n+8. A carrier being
disabled sends its current superframe up to edge n+8 (cut if the strobe is
early) and drives ``sym_valid[c]`` low from then. Its ticketed frame is
released without being counted, its outstanding reads drain, its pages are freed, and its lane clock
stops afterwards. Its queues keep their frames, and the block keeps issuing
its credits and accepting its frames.

Superframe and frames
~~~~~~~~~~~~~~~~~~~~~

A superframe is ``SF_LENGTH`` capacity units (CUs) of 90 symbols, or 45
cycles each: SOSF (270 symbols) and SFFI (450 symbols), which fill 8 CUs, and
then frames that fill the remaining ``SF_LENGTH - 8`` CUs. The superframe
structure follows ETSI EN 302 307-2, Annex E, with the content described
below.

Each frame starts on a CU boundary. At a frame boundary the lane starts its
ticket's frame if the frame's CU count fits in the CUs left in the
superframe. If it does not fit, the lane sends a dummy frame of exactly the
CUs left and keeps the ticket for the next superframe. With no ticket it sends
a one-CU dummy frame.

The next frame of a carrier is chosen when its lane asks for a ticket, which
it does from 2 CUs before the end of its current frame (from CU 6 of a
superframe, counting SOSF and SFFI as one frame), and again in every CU until
it has one. A carrier that starts a superframe from idle, after reset or after
it was disabled, asks for its first ticket from CU 6 as well, so a frame that
was eligible before the strobe has no precedence over one that becomes
eligible before CU 6. The choice is made among the carrier's eligible queues:
enabled, assigned to the carrier, and holding a frame whose first page is
written.
Each carrier has a round-robin pointer, 0 after reset. The first eligible
queue at or after the pointer is taken, wrapping past 255, and the pointer
moves to the queue after it. The queue of the carrier's open frame (one still
arriving at the block) is passed over while any other queue of the carrier is
eligible, even if that queue's oldest frame is complete, because the open
frame can wait for credits that only the other frames' pages return. A
queue's frames leave in the order they arrived.

A PLFRAME is a PLHEADER (90 symbols), then a VL-SNR header (900 symbols) if
the frame's MODCOD entry has VL-SNR set, then the payload with pilot blocks,
then padding dummy symbols up to the next CU boundary. A dummy frame of k CUs
is a PLHEADER with MODCOD 0 and pilots 0, then ``90(k - 1)`` dummy symbols.

Frame length
~~~~~~~~~~~~

For a frame of N_b bits (64,800, 32,400 or 16,200), b bits a symbol (1 for
pi/2-BPSK, 2 for QPSK, 3 for 8PSK) and spreading factor s (1 to 5):

* payload symbols ``P_s = N_b s / b`` and slots ``S = P_s / 90``;
* with pilots, one 36-symbol pilot block follows every 16 slots of payload
  while payload remains, so there are ``P = floor((S - 1) / 16)`` blocks, and
  ``P = 0`` without pilots;
* length ``L = 90 + 900 v + 90 S + 36 P`` symbols, with v = 1 for a VL-SNR
  frame;
* CU count ``ceil(L / 90) = 1 + 10 v + S + ceil(2P / 5)``, and padding
  ``90 CU - L`` symbols.

Spreading repeats each mapped payload symbol s times in a row. Slots and pilot
blocks are counted on the repeated symbols. For example, a short QPSK frame
with pilots is 93 CUs, a short 8PSK frame with spreading 2 and no pilots is
121 CUs, and a short pi/2-BPSK VL-SNR frame with pilots is 196 CUs.

Amplitudes and mapping
~~~~~~~~~~~~~~~~~~~~~~

For an amplitude A (11 bits), ``Ar = (181 A + 128) >> 8``. Payload symbols use
the gain A of the frame's MODCOD entry. Every other symbol uses ``HDR_GAIN``
(H, and Hr). Bits are taken in frame order, first bit b0.

============  ======================================================================================
modulation    (I, Q) before scrambling
============  ======================================================================================
pi/2-BPSK     with k the symbol's index in the PLFRAME (first PLHEADER symbol at 0): k even gives
              (+Ar, +Ar) for b = 0 and (-Ar, -Ar) for b = 1; k odd gives (-Ar, +Ar) for b = 0 and
              (+Ar, -Ar) for b = 1. Each spread copy takes its own k.
QPSK          I = -Ar if b0 else +Ar; Q = -Ar if b1 else +Ar
8PSK          b0 b1 b2 (b0 most significant): 000 (Ar, Ar), 001 (A, 0), 010 (-A, 0), 011 (-Ar, -Ar),
              100 (0, A), 101 (Ar, -Ar), 110 (-Ar, Ar), 111 (0, -A)
pilot, dummy  (Hr, Hr)
============  ======================================================================================

The QPSK and 8PSK labelling is that of ETSI EN 302 307-1, sections 5.4.1 and
5.4.2. The integer amplitudes and the per-MODCOD gain are the project's.

Header bits
~~~~~~~~~~~

Every header symbol is pi/2-BPSK of one bit with amplitude H. For SOSF and
SFFI, k counts from the segment's own first symbol, in the table and for the
pi/2-BPSK phase. The table's k of the VL-SNR header also counts from the
header's own first symbol, while its pi/2-BPSK phase, like the PLHEADER's,
counts from the PLHEADER's first symbol. Both give the same parity, because the
PLHEADER is 90 symbols.

=========================  =========================================================================
segment                    bit k
=========================  =========================================================================
PLHEADER                   26 SOF bits ``0x18D2E82`` (most significant first), then 64 PLS bits. The
                           PLS field is b0..b6 = MODCOD[5] .. MODCOD[0], pilots. The code word is
                           ``y = b0·0x55555555 ^ b1·0x33333333 ^ b2·0x0F0F0F0F ^ b3·0x00FF00FF ^
                           b4·0x0000FFFF ^ b5·0xFFFFFFFF`` (bit 31 first), the 64 bits are y31,
                           y31^b6, y30, y30^b6, ..., y0, y0^b6, and they are XORed with
                           ``0x719D83C953422DFE`` (most significant first).
SOSF, k = 0..269           ``parity(SOSF_ROW & (k mod 256))``
SFFI, k = 0..449           ``SFFI_FORMAT[3 - (k mod 4)] ^ parity(0xFF & (k mod 256))``
VL-SNR header, k = 0..899  ``parity((k mod 256) & {2'b10, MODCOD[5:0]})``
dummy PLHEADER             MODCOD 0, pilots 0
=========================  =========================================================================

The SOF, the biorthogonal code and its scrambling follow ETSI EN 302 307-1,
section 5.5.2. The 6+1-bit PLS field, which carries a 6-bit MODCOD index and
the pilot flag instead of the standard's MODCOD and TYPE fields, is the
project's own. The SOSF, SFFI and VL-SNR header sequences are the project's
own. They have the lengths of ETSI EN 302 307-2 (Annex E for SOSF and SFFI,
section 5.5.2 for the VL-SNR header) but not its contents.

Scrambling
~~~~~~~~~~

Both scramblers multiply the symbol by ``j^R``: R = 0 gives (I, Q), 1 gives
(-Q, I), 2 gives (-I, -Q) and 3 gives (Q, -I).

==========  ========================================================================================
scrambler   rule
==========  ========================================================================================
PL          the Gold sequence of ETSI EN 302 307-1, section 5.5.4: ``x(i+18) = x(i+7) ^ x(i)``,
            ``y(i+18) = y(i+10) ^ y(i+7) ^ y(i+5) ^ y(i)``, y starts all ones, x starts from
            ``PL_SCRAMBLE_INIT[c]`` (bit j is x(j)), ``z(i) = x(i) ^ y(i)``, ``R(i) = 2 z((i +
            131072) mod 262143) + z(i)``. i = 0 on the first symbol after each PLHEADER, and it runs
            over every later symbol of that PLFRAME or dummy frame.
superframe  the same generator started from ``SF_SCRAMBLE_INIT[c]``, with i = 0 on the first symbol
            after SFFI, running over every later symbol of the superframe, PLHEADERs included. It is
            applied after PL scrambling.
==========  ========================================================================================

SOSF and SFFI are not scrambled. The superframe scrambler reuses the PL
scrambler's generator with its own initial state. This is the project's own
choice and not the scrambling of ETSI EN 302 307-2, Annex E.

AHB-Lite slave
--------------

The slave follows the ARM AMBA 3 AHB-Lite protocol specification, chapter 3
(transfers) and chapter 5 (slave responses). Only 32-bit accesses are
supported, and there are no bursts of its own: SEQ is treated like NONSEQ.

=======================================================  ===========================================
bus state                                                response
=======================================================  ===========================================
``ahb_hsel`` low, or IDLE, or BUSY                       zero-wait OKAY (``ahb_hreadyout`` 1,
                                                         ``ahb_hresp`` 0)
NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high  address phase taken; the data phase has at
                                                         least one wait state (``ahb_hreadyout`` 0,
                                                         ``ahb_hresp`` 0) while the access crosses
                                                         to the symbol domain
OKAY                                                     one cycle with ``ahb_hreadyout`` 1 and
                                                         ``ahb_hresp`` 0; read data on
                                                         ``ahb_hrdata``
ERROR                                                    cycle 1 ``ahb_hreadyout`` 0 and
                                                         ``ahb_hresp`` 1, cycle 2 ``ahb_hreadyout``
                                                         1 and ``ahb_hresp`` 1
=======================================================  ===========================================

Write data is taken in the first data-phase cycle. An address phase can
coincide with the last cycle of the previous response. At the rated clocks,
and while the symbol domain runs, an access ends within 32 ``clk_fab`` cycles
of its address phase. A register access usually takes 6 to 8 wait states. A queue-table access can
take a few more, because it shares a pipeline with the frame traffic.

An access gets ERROR and changes nothing when ``ahb_hsize`` is not 2,
``ahb_haddr[1:0]`` is not 0, the address is not mapped, it writes a read-only
register, a written value is outside its range, or the symbol domain is in
reset or initializing. Reads of unused bits return 0, and writes to them are
ignored.

Handshake between the clock domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access is a four-phase handshake. The fabric side raises a request with
address, data and direction held. The symbol side takes them when it accepts
the request, shows busy from then until the request falls after its
acknowledge, and holds the acknowledge until the request falls. Busy is also
high while the request synchronizer of the symbol side holds a 1, and the
fabric side's busy synchronizer is set by a fabric reset, so a request edge
from before a fabric reset is never completed by the next transfer. A request
that falls before the symbol side has accepted it is accepted or dropped
whole, never mixed with the next one. The fabric side
starts a transfer only when it sees busy and acknowledge both low. Busy,
acknowledge and a ready flag (symbol domain out of reset and initialized)
reach the fabric side through two-flop synchronizers. The address, data and
direction registers of the fabric side, and the read-data and error registers
of the symbol side, have no reset and change only when a new transfer starts
or is accepted, so a reset on either side never changes a word while the other
side samples it.

Register map
~~~~~~~~~~~~

All registers are in the symbol domain and are reset by ``rst_sym_n``. The
register map is the project's own.

===========  ===========================  ================  =================  ==============================
address      name                         access            reset              fields
===========  ===========================  ================  =================  ==============================
0x0000       ``ID``                       RO                0x5FA10000 + N
0x0004       ``STATUS``                   RO                                   [0] link up
0x0008       ``SF_LENGTH``                RW                6806               [12:0] superframe length in
                                                                               CUs, 16 to 6806
0x000C       ``CARRIER_ENABLE``           RW                0                  [N-1:0] one bit a carrier
0x0010       ``HDR_GAIN``                 RW                1024               [10:0] amplitude of header,
                                                                               pilot and dummy symbols
0x0014       ``SF_FORMAT``                RW                0                  [7:0] SOSF row, [11:8] SFFI
                                                                               format
0x0018       ``IRQ_STATUS``               RW1C              0                  [0] underrun, [1] frame
                                                                               dropped, [2] early strobe, [3]
                                                                               late strobe; A1: [4] stream
                                                                               error
0x001C       ``IRQ_ENABLE``               RW                0                  [3:0]; A1: [4] write-only,
                                                                               reads 0
0x0020       ``DROP_COUNT``               RO, write clears  0                  [15:0] frames dropped,
                                                                               saturating
0x0024       ``UNDERRUN_COUNT``           RO, write clears  0                  [15:0] frames that underran,
                                                                               saturating
0x0028       ``EARLY_STROBE_COUNT``       RO, write clears  0                  [15:0] superframes cut, one
                                                                               for each carrier whose
                                                                               superframe an early strobe
                                                                               cuts, with or without a frame
                                                                               in flight, a carrier being
                                                                               disabled at that strobe
                                                                               included, saturating
0x0040 + 4c  ``CREDIT_LIMIT[c]``          RW                floor(96 / N)      [6:0] page pool of carrier c,
                                                                               0 to 96
0x0080 + 4c  ``PL_SCRAMBLE_INIT[c]``      RW                1                  [17:0] initial x state of
                                                                               carrier c's PL scrambler
0x00C0 + 4c  ``SF_SCRAMBLE_INIT[c]``      RW                1                  [17:0] initial x state of
                                                                               carrier c's superframe
                                                                               scrambler
0x0100 + 4m  ``MODCOD[m]``, m = 0..63     RW                0                  [10:0] gain A, [13:12]
                                                                               modulation (0 pi/2-BPSK, 1
                                                                               QPSK, 2 8PSK, 3 reserved),
                                                                               [14] VL-SNR, [15] valid
0x0800 + 8q  ``QUEUE_W0[q]``, q = 0..255  RO                0 after sweep      [6:0] head page, [14:8] tail
                                                                               page, [22:16] depth in frames
0x0804 + 8q  ``QUEUE_W1[q]``, q = 0..255  RW                0x040 after sweep  [5:0] MODCOD (last enqueued,
                                                                               or written until the next
                                                                               enqueue), [8:6] spreading
                                                                               factor 1 to 5,
                                                                               [9] pilots, [13:10] carrier,
                                                                               [14] enable
===========  ===========================  ================  =================  ==============================

Addresses of carriers c >= N are not mapped. These writes get ERROR:
``SF_LENGTH`` outside 16 to 6806, ``CREDIT_LIMIT`` of 1 or above 96 (with one credit a
frame's first page can never get its successor linked, so every frame of more
than one page would underrun), ``QUEUE_W1``
with spreading factor 0, 6 or 7 or with carrier >= N, and a ``QUEUE_W1``
write that changes the carrier of a queue that is busy. A queue is busy while
its depth is not 0, while a frame for it is open on the ingress (from the
cycle its first-beat lookup enters the queue-table pipeline), and while one of
its frames is ticketed or being sent (from the cycle its dequeue enters the
pipeline). ``QUEUE_W0`` head and tail have no meaning while the depth is 0.

``MODCOD[0]`` is reserved for dummy frames. It can be written, but frames with
MODCOD 0 are dropped and dummy frames use ``HDR_GAIN``. Any write to a counter
clears it, whatever the data. A write of 1 to an ``IRQ_STATUS`` bit clears it.
``STATUS`` reads 1 whenever the access succeeds, since accesses during
initialization get ERROR.

When configuration is taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - register
     - taken
   * - ``SF_LENGTH``, ``HDR_GAIN``, ``SF_FORMAT``, ``PL_SCRAMBLE_INIT[c]``,
       ``SF_SCRAMBLE_INIT[c]``, ``CARRIER_ENABLE`` bit c
     - by each carrier at the strobe that starts its superframe, at edge n+2
       of a strobe sampled at n (``SF_LENGTH`` and ``CARRIER_ENABLE``) or
       edge n+3 (the others); used for that whole superframe
   * - ``QUEUE_W1`` enable, carrier, spreading factor, pilots
     - on a frame's first beat, when its lookup passes the queue-table
       pipeline; spreading and pilots are then kept with the frame
   * - ``MODCOD[m]`` valid and modulation
     - on a frame's first beat (drop check) and again at ticket issue
   * - ``MODCOD[m]`` gain, modulation, VL-SNR
     - at ticket issue, for the whole frame
   * - ``CREDIT_LIMIT[c]``
     - from the cycle after the write
   * - ``IRQ_ENABLE``
     - at once

A write whose OKAY has ended before the edge at which a strobe is sampled is
taken at that strobe. A write whose address phase starts after that edge is
not. For a write in between the order is free. Software that changes a
``MODCOD`` entry while frames with that MODCOD are queued changes how those
frames are sent.

Resets
------

Both resets are asserted asynchronously and released through two-flop reset
synchronizers, so a domain leaves reset on the second edge of its clock after
the pin rises. No port takes a transfer while the logic behind it is in reset.

===================  ===============================================================================
reset                effect
===================  ===============================================================================
``rst_sym_n`` alone  Registers return to their reset values, every queue, page, ticket and lane is
                     cleared, and ``fec_tready``, ``fec_link_up``, ``fec_credit_valid``,
                     ``sym_valid`` and ``sym_sof`` go low at once. After release the initialization
                     sweep writes the 256 queue entries (256 ``clk_sym`` cycles), and then
                     ``fec_link_up`` rises, between 258 and 262 cycles after the pin rises. The
                     fabric side keeps running. Every AHB access made while the symbol domain is in
                     reset or initializing ends with ERROR. An access whose acknowledge had already
                     reached the fabric side ends with the response the symbol side gave before the
                     reset. ``ahb_irq`` falls within two ``clk_fab`` cycles.
``rst_fab_n`` alone  ``ahb_hreadyout`` is low and ``ahb_hresp`` 0 throughout the reset, and
                     ``ahb_irq`` is low. In the first cycle after release the slave still drives
                     ``ahb_hreadyout`` 0 and ``ahb_hresp`` 0, and it samples ``ahb_hready``. If
                     ``ahb_hready`` is high, no data phase of this slave is pending, and the slave
                     starts idle and takes an address phase in that cycle as usual. If it is low,
                     the bus still waits on a data phase that the reset interrupted, and the slave
                     ends it with a two-cycle ERROR (one address phase in the second cycle is taken
                     as usual). A high ``ahb_hready`` in the first cycle of that ERROR ends the
                     error there, because the data phase was another slave's, and that cycle's
                     address phase is taken as usual. The symbol domain and its configuration keep
                     running. A request that the symbol side had accepted completes there (a write
                     takes effect) but its response is lost. One not yet accepted has no effect.
both                 Each does what it does alone. After both are released, accesses get ERROR until
                     the sweep has ended and the fabric side has seen it, which takes at most three
                     ``clk_fab`` cycles more.
===================  ===============================================================================

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must be held until every flop that it clears has been taken by each
synchronizer on the other clock that watches it, and until the SRAM macros
have taken the cleared selects. A watched level must meet two edges of the
watching clock inside the pulse, because the first can fall on the transition
and resolve either way. The second stage passes it on the next edge, and the
resetting side cannot raise the level again before then. Each figure adds 2 ns
for the reset network and 0.5 ns for setup and hold.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - reset
     - what must be cleared
     - edges
     - time
   * - ``rst_sym_n``
     - the select registers at the SRAM pins are cleared with the control
       flops, and the macros take the cleared selects at the next edge (one
       edge may fall while the clear is propagating)
     - 2 ``clk_sym``
     - 22.5 ns
   * - 
     - fabric-side synchronizers of acknowledge, busy, ready and the
       interrupt see them low; the symbol side cannot raise acknowledge or
       busy again until three ``clk_sym`` edges after release
     - 2 ``clk_fab``
     - 42.5 ns
   * - ``rst_fab_n``
     - the symbol-side request synchronizer sees the request low, which the
       reset holds low throughout
     - 2 ``clk_sym``
     - 22.5 ns
   * - 
     - fabric registers: all cleared asynchronously, and the registers without
       reset must keep their values
     - none
     - 

The minimum lengths are therefore 45 ns for ``rst_sym_n`` and 25 ns for
``rst_fab_n``. When both are asserted, each must meet its own minimum. In
``test_mode`` the synchronizers are bypassed and both resets act directly.

Meeting points
--------------

=================================================================  =================================
requests that meet                                                 outcome
=================================================================  =================================
enqueue and dequeue on one queue                                   One read-modify-write pipeline
                                                                   with forwarding serves both, one
                                                                   request a cycle. A dequeue that
                                                                   enters after an enqueue sees it,
                                                                   and a dequeue of an empty queue
                                                                   answers empty. The scheduler then
                                                                   picks another eligible queue or
                                                                   sends a one-CU dummy.
a lane frees pages while the ingress allocates                     One free list takes every free
                                                                   and one allocation in the same
                                                                   cycle. A page freed at edge t can
                                                                   be allocated at edge t+1 at the
                                                                   earliest.
two lanes on one bank row (read group)                             Round-robin grant, one a cycle;
                                                                   the other lane waits, at most N-1
                                                                   cycles. Nothing is seen at the
                                                                   ports.
register write and the lane that uses it                           Configuration is taken at
                                                                   superframe start or ticket issue
                                                                   (see `When configuration is
                                                                   taken`_), so a write takes effect
                                                                   from the next such point.
``QUEUE_W1`` write and the first-beat lookup of the same queue     The order is free. Whichever
                                                                   enters the queue-table pipeline
                                                                   first is seen by the other: a
                                                                   lookup after the write uses the
                                                                   new word, and a carrier-changing
                                                                   write after the lookup gets
                                                                   ERROR.
``QUEUE_W0`` or ``QUEUE_W1`` read and frame traffic on that queue  The read returns the entry as it
                                                                   stands at its place in the
                                                                   pipeline.
credit return and credit issue                                     Both are taken in the same cycle.
                                                                   A credit returned at edge t can
                                                                   be issued again at edge t+1 at
                                                                   the earliest, at most one a
                                                                   cycle.
counter clear and counter event in one cycle                       The counter is cleared and the
                                                                   event counted, so it reads 1 (or
                                                                   the number of events).
``IRQ_STATUS`` write of 1 and a new event in one cycle             The bit stays set.
AHB access and ``rst_sym_n``                                       ERROR, or the pre-reset response
                                                                   if its acknowledge had already
                                                                   reached the fabric side. A write
                                                                   may have taken effect before the
                                                                   reset, which then clears it.
AHB access and ``rst_fab_n``                                       The response is lost. A write
                                                                   takes effect if the symbol side
                                                                   had accepted it. Software reads
                                                                   the register back to learn which.
strobe and ``CARRIER_ENABLE`` or ``SF_LENGTH`` write               As for any register write: the
                                                                   strobe's sampling edge decides.
=================================================================  =================================

Stepping A1: stream errors
--------------------------

Stepping A1 is a metal-only revision of stepping A. It differs from A only in
what this section gives. In stepping A, bit 4 of ``IRQ_STATUS`` and of
``IRQ_ENABLE`` reads 0 and ignores writes.

A beat is checked when the ingress takes it from its input register: at edge
s = t + 1 for a beat taken at the port at edge t, or later by the cycles that
the ingress holds it (``fec_tready`` then falls). A checked beat is a stream
error if any of these holds:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - error
     - condition
   * - E1
     - page start 1 and frame start 0 on a beat of a frame that the block is
       receiving, while that frame's current page holds 1 to 31 beats
   * - E2
     - carrier field (``fec_tuser[19:16]``) of N or more, on any beat
   * - E3
     - ``fec_tlast`` on a beat whose position in its frame is not the frame
       size's last (1012 for normal, 506 for medium, 253 for short), on a beat
       of a frame that the block is receiving or on its frame-start beat

A frame is being received from its frame-start beat until the beat that
carries ``fec_tlast`` or until it is dropped (Frame drops and discards);
beats that the block discards (after a drop, or before a carrier's first frame
start after link-up) are checked for E2 only. A beat's position counts the
carrier's beats from the frame-start beat (position 0) modulo 1024. A
frame-start beat of frame size 3 is not checked for E3.

For a beat checked at edge s with any of these, ``IRQ_STATUS`` bit 4 is set at
edge s + 3 and reads 1 from then on. An E1 or E3 on a beat that is checked
before the first-beat checks of its frame (Frame drops and discards) have
ended waits for them. If they pass the frame, bit 4 is set at the later of
edge s + 3 and edge f + 8, where f is the edge at which the frame-start beat
was checked, or up to edge f + 11 while other requests hold the queue table.
If they drop the frame, its beats are discards and set nothing.

With ``IRQ_ENABLE`` bit 4 set, the symbol side's interrupt rises one edge
after bit 4 is set (s + 4) and ``ahb_irq`` rises at the
second or third ``clk_fab`` edge after that (two-flop synchronizer). Bit 4 is
write-1-to-clear like bits 0 to 3; a write of 1 in the cycle in which a new
stream error sets it leaves it set. ``IRQ_ENABLE`` bit 4 is taken at once,
like bits 0 to 3, but reads 0, so that software of stepping A reads the
register back as before. ``rst_sym_n`` clears both bits.

What the block does with the beat itself (write, discard or drop, the credit
it returns, and the counts) is stepping A's, as Frame drops and discards gives.
Several stream errors before software clears the bit leave it set once; A1
counts none of them.

Test mode
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In the shift mode both
are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses the reset
synchronizers and holds every SRAM chip select inactive, and ``scan_en``
opens every clock gate. Scan chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are on ``clk_sym``, and chain 15 is on
``clk_fab``.
