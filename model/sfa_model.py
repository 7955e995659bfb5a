"""Reference model of the Atemoya-SFA superframe and VL-SNR frame assembler.

Standard constructions are taken from ETSI EN 302 307-1 (DVB-S2) and ETSI EN 302 307-2 (DVB-S2X) and are
cited where used. The SOSF, SFFI and VL-SNR header sequences, the 6+1 bit PLS field, the gain rounding and
the capacity-unit scheduling rules are the project's own, as the interface specification defines them.
"""

import heapq
import sys
from collections import deque
from dataclasses import dataclass, field, fields
from functools import lru_cache
from typing import Optional

MASK64 = (1 << 64) - 1

CU_SYMBOLS = 90
CU_CYCLES = 45
SOSF_SYMBOLS = 270
SFFI_SYMBOLS = 450
HEADER_CUS = 8
PLHEADER_SYMBOLS = 90
VLSNR_SYMBOLS = 900
PILOT_SYMBOLS = 36
PILOT_PERIOD_SLOTS = 16
BEAT_BITS = 64
PAGE_BEATS = 32
PAGE_BITS = PAGE_BEATS * BEAT_BITS
NUM_QUEUES = 256
NUM_PAGES = 96
STROBE_LATENCY = 8
TICKET_LEAD_CUS = 2

NORMAL, MEDIUM, SHORT = 0, 1, 2
FRAME_BITS = {NORMAL: 64800, MEDIUM: 32400, SHORT: 16200}
SIZE_NAMES = {NORMAL: "normal", MEDIUM: "medium", SHORT: "short"}

BPSK, QPSK, PSK8 = 0, 1, 2
BITS_PER_SYMBOL = {BPSK: 1, QPSK: 2, PSK8: 3}
MODULATION_NAMES = {BPSK: "pi/2-BPSK", QPSK: "QPSK", PSK8: "8PSK"}

# start of frame and PLS scrambling word, ETSI EN 302 307-1 sections 5.5.2.1 and 5.5.2.4
SOF = 0x18D2E82
SOF_BITS = 26
PLS_SCRAMBLE = 0x719D83C953422DFE
PLS_ROWS = (0x55555555, 0x33333333, 0x0F0F0F0F, 0x00FF00FF, 0x0000FFFF, 0xFFFFFFFF)

# gold sequence, ETSI EN 302 307-1 section 5.5.4
GOLD_BITS = 18
GOLD_PERIOD = (1 << GOLD_BITS) - 1
GOLD_OFFSET = 131072
GOLD_X_TAPS = (0, 7)
GOLD_Y_TAPS = (0, 5, 7, 10)


def rounded_gain(gain):
    return (gain * 181 + 128) >> 8


def parity(value):
    return value.bit_count() & 1


def msb_bits(value, width):
    return [(value >> (width - 1 - n)) & 1 for n in range(width)]


def to_twos(value, width=12):
    return value & ((1 << width) - 1)


def from_twos(value, width=12):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# mapping

def pi2_bpsk(bit, k, amplitude):
    """pi/2-BPSK as ETSI EN 302 307-1 section 5.4.1, with k the symbol index that sets the rotation."""
    level = -amplitude if bit else amplitude
    if k & 1:
        return (-level, level)
    return (level, level)


def qpsk(b0, b1, amplitude):
    return (-amplitude if b0 else amplitude, -amplitude if b1 else amplitude)


def psk8_points(gain):
    """8PSK points by label b0 b1 b2 (b0 most significant), labelling of ETSI EN 302 307-1 section 5.4.2."""
    diagonal = rounded_gain(gain)
    return (
        (diagonal, diagonal),
        (gain, 0),
        (-gain, 0),
        (-diagonal, -diagonal),
        (0, gain),
        (diagonal, -diagonal),
        (-diagonal, diagonal),
        (0, -gain),
    )


def psk8(b0, b1, b2, gain):
    return psk8_points(gain)[(b0 << 2) | (b1 << 1) | b2]


def rotate(symbol, phase):
    """multiply by j**phase, as the scrambling of ETSI EN 302 307-1 section 5.5.4"""
    i, q = symbol
    if phase == 0:
        return (i, q)
    if phase == 1:
        return (-q, i)
    if phase == 2:
        return (-i, -q)
    return (q, -i)


# header bit sequences

def pls_code(modcod, pilots):
    """64-bit PLS code, MSB sent first.

    The (32,6) biorthogonal code, the pairing with the last field bit and the scrambling word follow
    ETSI EN 302 307-1 section 5.5.2.4. The field itself (six MODCOD bits, then pilots) is the project's.
    """
    field_bits = [(modcod >> (5 - n)) & 1 for n in range(6)]
    code = 0
    for bit, row in zip(field_bits, PLS_ROWS):
        if bit:
            code ^= row
    pilot_bit = 1 if pilots else 0
    word = 0
    for n in range(31, -1, -1):
        bit = (code >> n) & 1
        word = (word << 2) | (bit << 1) | (bit ^ pilot_bit)
    return word ^ PLS_SCRAMBLE


def plheader_bits(modcod, pilots):
    return msb_bits(SOF, SOF_BITS) + msb_bits(pls_code(modcod, pilots), 64)


def sosf_bits(row):
    """the project's SOSF: one Walsh-Hadamard row of length 256, repeated to 270 bits"""
    return [parity(row & (k & 0xFF)) for k in range(SOSF_SYMBOLS)]


def sffi_bits(sffi_format):
    """the project's SFFI: the 4-bit format repeated and masked by the parity of k"""
    return [((sffi_format >> (3 - (k & 3))) & 1) ^ parity(k & 0xFF) for k in range(SFFI_SYMBOLS)]


def vlsnr_bits(modcod):
    """the project's VL-SNR header: Walsh-Hadamard row {1, 0, MODCOD[5:0]} over k mod 256"""
    row = 0x80 | (modcod & 0x3F)
    return [parity(row & (k & 0xFF)) for k in range(VLSNR_SYMBOLS)]


# scrambling sequences

def gold_step(state, taps):
    feedback = 0
    for tap in taps:
        feedback ^= state >> tap
    return (state >> 1) | ((feedback & 1) << (GOLD_BITS - 1))


@lru_cache(maxsize=None)
def gold_z(x_init):
    """z(i) = x(i) ^ y(i) over one period, by stepping both registers (bit j of a register is x(i + j)).

    Both recurrences of ETSI EN 302 307-1 section 5.5.4 are m-sequences of period 2**18 - 1, so one period
    gives z for every index.
    """
    x = x_init & GOLD_PERIOD
    y = GOLD_PERIOD
    z = bytearray(GOLD_PERIOD)
    for i in range(GOLD_PERIOD):
        z[i] = (x ^ y) & 1
        x = (x >> 1) | ((((x >> 7) ^ x) & 1) << 17)
        y = (y >> 1) | ((((y >> 10) ^ (y >> 7) ^ (y >> 5) ^ y) & 1) << 17)
    return bytes(z)


@lru_cache(maxsize=None)
def scrambling_phases(x_init):
    """R(i) = 2 z((i + 131072) mod (2**18 - 1)) + z(i) for i = 0 .. 2**18 - 2"""
    z = gold_z(x_init)
    advanced = z[GOLD_OFFSET:] + z[:GOLD_OFFSET]
    return bytes(2 * a + b for a, b in zip(advanced, z))


def scrambling_phase(x_init, i):
    return scrambling_phases(x_init)[i % GOLD_PERIOD]


def advanced_tap_mask(taps, steps=GOLD_OFFSET):
    """Mask m with s(i + steps) = parity(register(i) & m), where bit j of register(i) is s(i + j).

    Found by running the recurrence over symbolic terms (each term is the set of initial bits it sums), so it
    is independent of the table above and can check a tap shortcut in hardware.
    """
    terms = [1 << j for j in range(GOLD_BITS)]
    for i in range(steps):
        value = 0
        for tap in taps:
            value ^= terms[i + tap]
        terms.append(value)
    return terms[steps]


def gold_tap_masks():
    return advanced_tap_mask(GOLD_X_TAPS), advanced_tap_mask(GOLD_Y_TAPS)


def scramble(symbols, x_init):
    phases = scrambling_phases(x_init)
    return [rotate(symbol, phases[i % GOLD_PERIOD]) for i, symbol in enumerate(symbols)]


# frame length

@dataclass(frozen=True)
class FrameLength:
    payload_symbols: int
    slots: int
    pilot_blocks: int
    symbols: int
    cus: int
    padding: int


def frame_length(size, modulation, spreading=1, pilots=False, vlsnr=False):
    payload = FRAME_BITS[size] // BITS_PER_SYMBOL[modulation] * spreading
    slots = payload // CU_SYMBOLS
    blocks = (slots - 1) // PILOT_PERIOD_SLOTS if pilots else 0
    symbols = PLHEADER_SYMBOLS + (VLSNR_SYMBOLS if vlsnr else 0) + payload + PILOT_SYMBOLS * blocks
    cus = -(-symbols // CU_SYMBOLS)
    return FrameLength(payload, slots, blocks, symbols, cus, cus * CU_SYMBOLS - symbols)


def frame_beats(size):
    return -(-FRAME_BITS[size] // BEAT_BITS)


def frame_pages(size):
    return -(-frame_beats(size) // PAGE_BEATS)


def payload_position(index, spreading, pilots, vlsnr):
    """position in the PLFRAME of payload symbol `index` (after spreading)"""
    position = PLHEADER_SYMBOLS + (VLSNR_SYMBOLS if vlsnr else 0) + index
    if pilots:
        position += PILOT_SYMBOLS * (index // (PILOT_PERIOD_SLOTS * CU_SYMBOLS))
    return position


# frames and superframes

@dataclass(frozen=True)
class ModcodEntry:
    gain: int
    modulation: int
    vlsnr: bool = False
    valid: bool = True


def beats_to_bits(beats, size):
    text = "".join(format(beat & MASK64, "064b") for beat in beats)
    return [int(character) for character in text[: FRAME_BITS[size]]]


def plframe_symbols(size, bits, modcod, entry, spreading, pilots, header_gain, pl_init):
    """PLFRAME of one frame as PL-scrambled (I, Q) pairs, before superframe scrambling.

    PLHEADER and pilot structure after ETSI EN 302 307-1 sections 5.5.2 and 5.5.3, with the VL-SNR header
    and spreading placed as the interface specification defines them (ETSI EN 302 307-2 section 5.5.2.2 for
    the VL-SNR frame).
    """
    header_level = rounded_gain(header_gain)
    payload_level = rounded_gain(entry.gain)
    bps = BITS_PER_SYMBOL[entry.modulation]
    if len(bits) != FRAME_BITS[size]:
        raise ValueError("frame has %d bits, %s needs %d" % (len(bits), SIZE_NAMES[size], FRAME_BITS[size]))

    symbols = [pi2_bpsk(bit, k, header_level) for k, bit in enumerate(plheader_bits(modcod, pilots))]
    if entry.vlsnr:
        symbols += [pi2_bpsk(bit, PLHEADER_SYMBOLS + k, header_level) for k, bit in enumerate(vlsnr_bits(modcod))]

    pilot = (header_level, header_level)
    pilot_period = PILOT_PERIOD_SLOTS * CU_SYMBOLS
    if entry.modulation == PSK8:
        points = psk8_points(entry.gain)
    count = 0
    for start in range(0, len(bits), bps):
        if entry.modulation == QPSK:
            mapped = qpsk(bits[start], bits[start + 1], payload_level)
        elif entry.modulation == PSK8:
            mapped = points[(bits[start] << 2) | (bits[start + 1] << 1) | bits[start + 2]]
        for _ in range(spreading):
            if pilots and count and count % pilot_period == 0:
                symbols.extend([pilot] * PILOT_SYMBOLS)
            if entry.modulation == BPSK:
                mapped = pi2_bpsk(bits[start], len(symbols), payload_level)
            symbols.append(mapped)
            count += 1

    length = frame_length(size, entry.modulation, spreading, pilots, entry.vlsnr)
    symbols.extend([pilot] * length.padding)
    if len(symbols) != length.cus * CU_SYMBOLS:
        raise AssertionError("PLFRAME length %d, expected %d" % (len(symbols), length.cus * CU_SYMBOLS))
    return symbols[:PLHEADER_SYMBOLS] + scramble(symbols[PLHEADER_SYMBOLS:], pl_init)


def dummy_frame_symbols(cus, header_gain, pl_init):
    level = rounded_gain(header_gain)
    header = [pi2_bpsk(bit, k, level) for k, bit in enumerate(plheader_bits(0, False))]
    body = [(level, level)] * ((cus - 1) * CU_SYMBOLS)
    return header + scramble(body, pl_init)


def superframe_symbols(frames, sf_length, header_gain, sosf_row, sffi_format, sf_init):
    """One superframe from the PL-scrambled frames in order: SOSF and SFFI unscrambled, then the frames
    under the superframe scrambler, whose index starts at 0 on the first symbol after the SFFI."""
    level = rounded_gain(header_gain)
    sosf = [pi2_bpsk(bit, k, level) for k, bit in enumerate(sosf_bits(sosf_row))]
    sffi = [pi2_bpsk(bit, k, level) for k, bit in enumerate(sffi_bits(sffi_format))]
    body = [symbol for frame in frames for symbol in frame]
    expected = (sf_length - HEADER_CUS) * CU_SYMBOLS
    if len(body) != expected:
        raise ValueError("frames fill %d symbols, superframe needs %d" % (len(body), expected))
    return sosf + sffi + scramble(body, sf_init)


def pack_words(symbols):
    """48-bit sym_data words {Q1, I1, Q0, I0}, symbol 0 of each cycle in the low half"""
    words = []
    for n in range(0, len(symbols), 2):
        (i0, q0), (i1, q1) = symbols[n], symbols[n + 1]
        words.append(to_twos(q1) << 36 | to_twos(i1) << 24 | to_twos(q0) << 12 | to_twos(i0))
    return words


def unpack_word(word):
    return ((from_twos(word), from_twos(word >> 12)), (from_twos(word >> 24), from_twos(word >> 36)))


# page, credit and scheduler model

@dataclass(frozen=True)
class QueueConfig:
    carrier: int
    enable: bool = True
    spreading: int = 1
    pilots: bool = False


@dataclass
class Config:
    num_carriers: int = 8
    sf_length: int = 6806
    carrier_enable: int = 0
    credit_limit: list = field(default_factory=list)
    modcods: dict = field(default_factory=dict)
    queues: dict = field(default_factory=dict)
    header_gain: int = 1024
    sosf_row: int = 0
    sffi_format: int = 0
    pl_init: list = field(default_factory=list)
    sf_init: list = field(default_factory=list)

    def __post_init__(self):
        default_limit = 96 // self.num_carriers
        if not self.credit_limit:
            self.credit_limit = [default_limit] * self.num_carriers
        if not self.pl_init:
            self.pl_init = [1] * self.num_carriers
        if not self.sf_init:
            self.sf_init = [1] * self.num_carriers


@dataclass(frozen=True)
class SuperframeConfig:
    """the registers that one carrier takes at the strobe that starts its superframe"""

    sf_length: int
    header_gain: int
    sosf_row: int
    sffi_format: int
    pl_init: int
    sf_init: int


def taken_config(config, carrier):
    return SuperframeConfig(
        config.sf_length,
        config.header_gain,
        config.sosf_row,
        config.sffi_format,
        config.pl_init[carrier],
        config.sf_init[carrier],
    )


STROBE_REGISTERS = tuple(item.name for item in fields(SuperframeConfig))


@dataclass(frozen=True)
class EncodedFrame:
    """one frame as the encoder sends it; unmarked_page is a page whose first beat lacks page start"""

    number: int
    carrier: int
    queue: int
    size: int
    modcod: int
    unmarked_page: Optional[int] = None


@dataclass(eq=False)
class Frame:
    source: EncodedFrame
    spreading: int = 1
    pilots: bool = False
    entry: Optional[ModcodEntry] = None
    length: Optional[FrameLength] = None
    pages: list = field(default_factory=list)
    arrived: int = 0
    retired: bool = False
    dropped: bool = False
    underrun: bool = False
    passed: int = 0
    enqueued: Optional[int] = None


@dataclass(eq=False)
class Page:
    frame: Frame
    index: int
    beats: int
    start: int
    done: Optional[int] = None
    freed: Optional[int] = None
    discarded: bool = False


@dataclass(frozen=True)
class Segment:
    kind: str
    cus: int
    start: int
    frame: Optional[Frame] = None

    def label(self):
        if self.kind == "frame":
            return "f%d (%d CUs)" % (self.frame.source.number, self.cus)
        return "dummy (%d CU%s)" % (self.cus, "" if self.cus == 1 else "s")


@dataclass
class Lane:
    carrier: int
    ticket: Optional[Frame] = None
    superframe_start: int = 0
    superframe_end: int = 0
    segment_start: int = 0
    segment_end: int = 0
    issue_from: int = 0
    superframes: list = field(default_factory=list)
    settings: list = field(default_factory=list)


class FlowModel:
    """Cycle-timed event model of ingress pages and credits, queues, the CU scheduler and lane reads.

    ticket_rule "early" issues a ticket at the later of the current segment's start and 2 CUs before its
    end and retries every CU; "frame_start" tries once at each segment's start only (ticket one frame
    ahead). idle_fill is the dummy sent at a frame boundary without a ticket: "one_cu" or "remainder".
    The encoder sends one beat a cycle, picking carriers round-robin per page among those holding a credit.
    Credits leave the ingress at most one a cycle, in request order. A page is freed on the cycle after the
    lane has sent the symbol that carries its last bit, which is a few cycles later than the hardware with
    its word FIFO frees it. Strobes come on time, and each one takes the superframe registers as they stand
    after the writes made up to its cycle.
    """

    WRITE, STROBE, CREDIT, PAGE_DONE, STREAM, FREE, CU = range(7)

    def __init__(self, config, ticket_rule="early", idle_fill="one_cu"):
        if ticket_rule not in ("early", "frame_start") or idle_fill not in ("one_cu", "remainder"):
            raise ValueError("unknown scheduling variant")
        self.config = config
        self.ticket_rule = ticket_rule
        self.idle_fill = idle_fill
        carriers = range(config.num_carriers)
        self.events = []
        self.sequence = 0
        self.encoder_frames = [deque() for _ in carriers]
        self.encoder_credits = [0] * config.num_carriers
        self.sending = [None for _ in carriers]
        self.pages_held = [0] * config.num_carriers
        self.credit_slot = 0
        self.stream_free_at = 0
        self.stream_pointer = 0
        self.queues = {queue: deque() for queue in range(NUM_QUEUES)}
        self.carrier_queues = [
            sorted(q for q, c in config.queues.items() if c.carrier == carrier and c.enable) for carrier in carriers
        ]
        self.pointer = [0] * config.num_carriers
        self.lanes = [Lane(carrier) for carrier in carriers]
        self.drops = 0
        self.underruns = 0
        self.last_beat = None
        self.total_frames = 0
        self.sent_frames = 0
        self.strobe_cycle = None
        self.strobe_delay = None
        self.superframes = 0
        self.strobes = 0
        self.taken = None
        self.end_cycle = None
        self.frames = []

    def push(self, time, kind, payload=None):
        heapq.heappush(self.events, (time, kind, self.sequence, payload))
        self.sequence += 1

    def write(self, cycle, **registers):
        """register writes that take effect at `cycle`, so a strobe sampled at that cycle takes them"""
        for name in registers:
            if name not in STROBE_REGISTERS:
                raise ValueError("writes to %s are not modelled" % name)
        self.push(cycle, self.WRITE, registers)

    def register_write(self, registers):
        for name, value in registers.items():
            setattr(self.config, name, list(value) if isinstance(value, list) else value)

    # encoder and ingress

    def send(self, frames):
        for frame in frames:
            self.encoder_frames[frame.carrier].append(frame)
            self.total_frames += 1

    def request_credit(self, carrier, time):
        issue = max(time, self.credit_slot)
        self.credit_slot = issue + 1
        self.push(issue + 1, self.CREDIT, carrier)

    def link_up(self):
        limits = self.config.credit_limit
        for round_index in range(max(limits)):
            for carrier in range(self.config.num_carriers):
                if round_index < limits[carrier]:
                    self.request_credit(carrier, 0)

    def ingress_accepts(self, source):
        queue = self.config.queues.get(source.queue)
        entry = self.config.modcods.get(source.modcod)
        if source.size not in FRAME_BITS or source.modcod == 0:
            return None
        if entry is None or not entry.valid or entry.modulation not in BITS_PER_SYMBOL:
            return None
        if queue is None or not queue.enable or queue.carrier != source.carrier:
            return None
        return queue

    def stream_pick(self, time):
        if time < self.stream_free_at or sum(self.pages_held) >= NUM_PAGES:
            return
        count = self.config.num_carriers
        for offset in range(count):
            carrier = (self.stream_pointer + offset) % count
            if self.encoder_credits[carrier] == 0:
                continue
            if self.sending[carrier] is None:
                if not self.encoder_frames[carrier]:
                    continue
                source = self.encoder_frames[carrier].popleft()
                frame = Frame(source)
                self.frames.append(frame)
                queue = self.ingress_accepts(source)
                if queue is None:
                    frame.retired = True
                    self.drops += 1
                else:
                    frame.spreading = queue.spreading
                    frame.pilots = queue.pilots
                frame.pages = [None] * frame_pages(source.size)
                self.sending[carrier] = frame
            frame = self.sending[carrier]
            index = frame.arrived
            frame.arrived += 1
            beats = min(PAGE_BEATS, frame_beats(frame.source.size) - index * PAGE_BEATS)
            if index == frame.source.unmarked_page and not frame.retired:
                self.sequence_drop(frame, time)
            page = Page(frame, index, beats, time, discarded=frame.dropped)
            if not page.discarded:
                frame.pages[index] = page
                self.pages_held[carrier] += 1
            self.encoder_credits[carrier] -= 1
            if index == len(frame.pages) - 1:
                self.sending[carrier] = None
                self.sent_frames += 1
                if self.sent_frames == self.total_frames:
                    self.last_beat = time + beats - 1
                    if self.strobe_cycle is None and self.strobe_delay is not None:
                        self.schedule_strobe(self.last_beat + self.strobe_delay)
            self.stream_free_at = time + beats
            self.stream_pointer = (carrier + 1) % count
            self.push(time + beats, self.PAGE_DONE, page)
            self.push(time + beats, self.STREAM)
            return

    def sequence_drop(self, frame, time):
        # the rest of the frame is discarded, and a frame already enqueued keeps its written pages until
        # the scheduler reaches it, or until its lane has sent it as an underrun
        self.drops += 1
        frame.dropped = True
        if frame.enqueued is None:
            self.retire(frame, time)

    def page_done(self, page, time):
        page.done = time
        frame = page.frame
        if page.discarded:
            self.request_credit(frame.source.carrier, time)
        elif frame.retired or page.index < frame.passed:
            self.free_page(page, time)
        elif page.index == 0:
            frame.enqueued = time
            self.queues[frame.source.queue].append(frame)

    def free_page(self, page, time):
        if page.freed is not None:
            return
        page.freed = time
        self.pages_held[page.frame.source.carrier] -= 1
        self.request_credit(page.frame.source.carrier, time)

    def retire(self, frame, time):
        frame.retired = True
        for page in frame.pages:
            if page is not None and page.done is not None:
                self.free_page(page, time)

    # scheduler and lanes

    def schedule_strobe(self, cycle):
        self.strobe_cycle = cycle
        self.push(cycle, self.STROBE)

    def strobe(self, time):
        self.taken = [taken_config(self.config, carrier) for carrier in range(self.config.num_carriers)]
        if self.strobes == 0:
            for lane in self.lanes:
                if (self.config.carrier_enable >> lane.carrier) & 1:
                    self.push(time + STROBE_LATENCY, self.CU, (lane, 0))
        self.strobes += 1
        following = time + self.taken[0].sf_length * CU_CYCLES
        if self.strobes < self.superframes:
            self.push(following, self.STROBE)
        else:
            self.end_cycle = following + STROBE_LATENCY

    def cycle_of(self, cu):
        return self.strobe_cycle + STROBE_LATENCY + cu * CU_CYCLES

    def try_issue(self, lane, time):
        queues = self.carrier_queues[lane.carrier]
        if not queues:
            return
        pointer = self.pointer[lane.carrier]
        ordered = [q for q in queues if q >= pointer] + [q for q in queues if q < pointer]
        for queue in ordered:
            if self.queues[queue]:
                break
        else:
            return
        self.pointer[lane.carrier] = (queue + 1) % NUM_QUEUES
        frame = self.queues[queue].popleft()
        if frame.dropped:
            self.retire(frame, time)
            return
        entry = self.config.modcods.get(frame.source.modcod)
        if entry is None or not entry.valid or entry.modulation not in BITS_PER_SYMBOL:
            self.drops += 1
            self.retire(frame, time)
            return
        frame.entry = entry
        frame.length = frame_length(frame.source.size, entry.modulation, frame.spreading, frame.pilots, entry.vlsnr)
        if frame.length.cus > self.config.sf_length - HEADER_CUS:
            self.drops += 1
            self.retire(frame, time)
            return
        lane.ticket = frame

    def start_frame(self, frame, time):
        entry, size = frame.entry, frame.source.size
        bps = BITS_PER_SYMBOL[entry.modulation]
        bits = FRAME_BITS[size]
        for index in range(len(frame.pages)):
            last_bit = min((index + 1) * PAGE_BITS, bits) - 1
            last_symbol = (last_bit // bps) * frame.spreading + frame.spreading - 1
            position = payload_position(last_symbol, frame.spreading, frame.pilots, entry.vlsnr)
            self.push(time + position // 2 + 1, self.FREE, (frame, index))

    def lane_read_free(self, frame, index, time):
        frame.passed = index + 1
        page = frame.pages[index]
        if page is not None and page.done is not None and page.done <= time:
            self.free_page(page, time)
        elif not frame.underrun:
            frame.underrun = True
            self.underruns += 1
        if index == len(frame.pages) - 1:
            self.retire(frame, time)

    def lane_cu(self, lane, cu, time):
        if cu == lane.superframe_end:
            settings = self.taken[lane.carrier]
            lane.superframes.append([])
            lane.settings.append(settings)
            lane.superframe_start = cu
            lane.superframe_end = cu + settings.sf_length
            lane.segment_start = cu
            lane.segment_end = cu + HEADER_CUS
            self.set_issue_window(lane)
            if lane.ticket is not None and lane.ticket.length.cus > settings.sf_length - HEADER_CUS:
                self.drops += 1
                self.retire(lane.ticket, time)
                lane.ticket = None
        elif cu == lane.segment_end:
            local = cu - lane.superframe_start
            left = lane.superframe_end - cu
            record = lane.superframes[-1]
            if lane.ticket is not None and lane.ticket.length.cus <= left:
                frame = lane.ticket
                lane.ticket = None
                record.append(Segment("frame", frame.length.cus, local, frame))
                self.start_frame(frame, time)
                lane.segment_end = cu + frame.length.cus
            else:
                cus = left if lane.ticket is not None or self.idle_fill == "remainder" else 1
                record.append(Segment("dummy", cus, local))
                lane.segment_end = cu + cus
            lane.segment_start = cu
            self.set_issue_window(lane)

        if lane.ticket is None and cu >= lane.issue_from:
            if self.ticket_rule == "early" or cu == lane.segment_start:
                self.try_issue(lane, time)

        if lane.ticket is None and self.ticket_rule == "early":
            following = max(cu + 1, lane.issue_from)
        else:
            following = lane.segment_end
        following = min(following, lane.segment_end)
        if self.end_cycle is None or self.cycle_of(following) < self.end_cycle:
            self.push(self.cycle_of(following), self.CU, (lane, following))

    def set_issue_window(self, lane):
        if self.ticket_rule == "early":
            lane.issue_from = max(lane.segment_start, lane.segment_end - TICKET_LEAD_CUS)
        else:
            lane.issue_from = lane.segment_start

    # run

    def run(self, superframes, strobe_cycle=None, strobe_delay=None):
        """Run from link-up (cycle 0) to the end of `superframes` superframes.

        The first strobe comes at strobe_cycle, or strobe_delay cycles after the last beat of the frames
        sent; later strobes come exactly every SF_LENGTH CUs.
        """
        self.superframes = superframes
        self.strobe_delay = strobe_delay
        self.link_up()
        if strobe_cycle is not None:
            self.schedule_strobe(strobe_cycle)
        while self.events:
            time, kind, _, payload = heapq.heappop(self.events)
            if self.end_cycle is not None and time >= self.end_cycle:
                break
            if kind == self.WRITE:
                self.register_write(payload)
            elif kind == self.STROBE:
                self.strobe(time)
            elif kind == self.CREDIT:
                self.encoder_credits[payload] += 1
                self.stream_pick(time)
            elif kind == self.PAGE_DONE:
                self.page_done(payload, time)
            elif kind == self.STREAM:
                self.stream_pick(time)
            elif kind == self.FREE:
                self.lane_read_free(payload[0], payload[1], time)
            elif kind == self.CU:
                self.lane_cu(payload[0], payload[1], time)
        if self.end_cycle is None:
            raise RuntimeError("no strobe came: the encoder never finished its frames")
        return [lane.superframes for lane in self.lanes]


def summarize(superframe):
    """segments of one superframe as text, runs of one-CU dummies folded"""
    parts = ["SOSF+SFFI (8 CUs)"]
    index = 0
    while index < len(superframe):
        segment = superframe[index]
        run = 1
        if segment.kind == "dummy" and segment.cus == 1:
            while index + run < len(superframe) and superframe[index + run] == Segment("dummy", 1, segment.start + run):
                run += 1
        parts.append(segment.label() if run == 1 else "%d x dummy (1 CU)" % run)
        index += run
    return ", ".join(parts)


def data_cus(superframe):
    return sum(segment.cus for segment in superframe if segment.kind == "frame")


# stream errors of stepping A1

STEPPINGS = ("a", "a1")
STREAM_ERROR_BIT = 1 << 4
RESERVED_SIZE = 3
POSITION_MODULO = 1024
LAST_POSITION = {size: frame_beats(size) - 1 for size in FRAME_BITS}


@dataclass(frozen=True)
class StreamBeat:
    """one beat taken by the ingress, with the sideband fields that the checks read"""

    carrier: int
    size: int = SHORT
    page_start: bool = False
    frame_start: bool = False
    last: bool = False
    queue: int = 0
    modcod: int = 1


class StreamChecker:
    """Stream errors E1 to E3 and bit 4 of IRQ_STATUS, over beats in the order in which the ingress checks them.

    The frame-start beat of a frame of size 3 drops the frame. Other first-beat drops depend on the
    configuration and are left to `accepts`, which is given the frame-start beat. Drops that the scheduler or
    a lane decides are reported with drop(). After a drop, and from link-up to a carrier's first frame start,
    the carrier's beats are discarded and checked for E2 alone. A frame dropped at its first beat is a
    discard from that beat on, so its frame-start beat is not checked for E3, and it is discarded up to its
    tlast with any frame that starts before it.

    What the block does with a bad beat is not specified, so the checker settles it: an E1 page start is
    ignored and the page goes on, an E2 beat belongs to no carrier, and an E3 tlast ends the frame. A beat
    without frame start after a frame has ended is discarded. In stepping A the errors are found all the same,
    but bit 4 is never set.
    """

    def __init__(self, num_carriers=8, stepping="a1", accepts=None):
        if stepping not in STEPPINGS:
            raise ValueError("unknown stepping %r" % stepping)
        self.num_carriers = num_carriers
        self.stepping = stepping
        self.accepts = accepts
        self.irq_status = 0
        self.link_up()

    def link_up(self):
        self.receiving = [False] * self.num_carriers
        self.awaiting_last = [False] * self.num_carriers
        self.size = [SHORT] * self.num_carriers
        self.position = [0] * self.num_carriers
        self.page_beats = [0] * self.num_carriers

    def drop(self, carrier):
        self.receiving[carrier] = False

    def write_irq_status(self, value):
        self.irq_status &= ~value

    def take(self, beat):
        """the stream errors of one beat, as a tuple of names"""
        errors = self.errors(beat)
        if errors and self.stepping == "a1":
            self.irq_status |= STREAM_ERROR_BIT
        return errors

    def errors(self, beat):
        carrier = beat.carrier
        if carrier >= self.num_carriers:
            return ("E2",)
        if self.awaiting_last[carrier]:
            self.awaiting_last[carrier] = not beat.last
            return ()
        if beat.frame_start:
            if self.receiving[carrier]:
                # the open frame is dropped and this beat is discarded
                self.receiving[carrier] = False
                return ()
            return self.first_beat(beat)
        if not self.receiving[carrier]:
            return ()

        errors = []
        self.position[carrier] = (self.position[carrier] + 1) % POSITION_MODULO
        if beat.page_start and self.page_beats[carrier] < PAGE_BEATS:
            errors.append("E1")
            self.page_beats[carrier] += 1
        elif beat.page_start:
            self.page_beats[carrier] = 1
        elif self.page_beats[carrier] == PAGE_BEATS:
            # a page was due: the frame is dropped and this beat is discarded
            self.receiving[carrier] = False
            return ()
        else:
            self.page_beats[carrier] += 1
        if beat.last:
            if self.position[carrier] != LAST_POSITION[self.size[carrier]]:
                errors.append("E3")
            self.receiving[carrier] = False
        return tuple(errors)

    def first_beat(self, beat):
        carrier = beat.carrier
        if beat.size == RESERVED_SIZE or not (self.accepts is None or self.accepts(beat)):
            self.awaiting_last[carrier] = not beat.last
            return ()
        self.receiving[carrier] = not beat.last
        self.size[carrier] = beat.size
        self.position[carrier] = 0
        self.page_beats[carrier] = 1
        return ("E3",) if beat.last else ()


def stream_errors(beats, num_carriers=8, stepping="a1", accepts=None):
    """indices and names of the stream errors in `beats` after link-up, and bit 4 of IRQ_STATUS at the end"""
    checker = StreamChecker(num_carriers, stepping, accepts)
    found = []
    for index, beat in enumerate(beats):
        errors = checker.take(beat)
        if errors:
            found.append((index, errors))
    return found, bool(checker.irq_status & STREAM_ERROR_BIT)


def frame_stream(carrier, size, count=None, queue=0, modcod=1):
    """the beats of one frame, legal unless `count` differs from the size's beat count"""
    if count is None:
        count = frame_beats(size)
    return [
        StreamBeat(carrier, size, index % PAGE_BEATS == 0, index == 0, index == count - 1, queue, modcod)
        for index in range(count)
    ]


def interleave_pages(streams):
    """one page of each carrier's beats in turn, a page starting at each beat with page start"""
    pages = []
    for stream in streams:
        pages.append([])
        for beat in stream:
            if beat.page_start or not pages[-1]:
                pages[-1].append([])
            pages[-1][-1].append(beat)
    beats = []
    for round_index in range(max(len(carrier_pages) for carrier_pages in pages)):
        for carrier_pages in pages:
            if round_index < len(carrier_pages):
                beats.extend(carrier_pages[round_index])
    return beats


# lane symbols from a schedule

def lane_superframe_symbols(settings, superframe, frame_bits):
    """symbols of one lane's superframe from its segments and the registers taken at its strobe;
    frame_bits maps a frame number to its bits"""
    frames = []
    for segment in superframe:
        if segment.kind == "dummy":
            frames.append(dummy_frame_symbols(segment.cus, settings.header_gain, settings.pl_init))
            continue
        frame = segment.frame
        source = frame.source
        frames.append(
            plframe_symbols(
                source.size,
                frame_bits[source.number],
                source.modcod,
                frame.entry,
                frame.spreading,
                frame.pilots,
                settings.header_gain,
                settings.pl_init,
            )
        )
    return superframe_symbols(
        frames, settings.sf_length, settings.header_gain, settings.sosf_row, settings.sffi_format, settings.sf_init
    )


# directed scenario A

def scenario_beats(frame_number, count):
    x = (0x9E3779B97F4A7C15 * (frame_number + 1)) & MASK64
    beats = []
    for _ in range(count):
        x ^= (x << 13) & MASK64
        x ^= x >> 7
        x ^= (x << 17) & MASK64
        beats.append(x)
    return beats


def scenario_a_config():
    return Config(
        num_carriers=8,
        sf_length=250,
        carrier_enable=0x1,
        credit_limit=[40] + [12] * 7,
        modcods={
            5: ModcodEntry(gain=1200, modulation=QPSK),
            9: ModcodEntry(gain=1500, modulation=PSK8),
            2: ModcodEntry(gain=900, modulation=BPSK, vlsnr=True),
        },
        queues={
            3: QueueConfig(carrier=0, spreading=1, pilots=True),
            7: QueueConfig(carrier=0, spreading=2, pilots=False),
        },
        header_gain=1024,
        sosf_row=0x95A & 0xFF,
        sffi_format=(0x95A >> 8) & 0xF,
        pl_init=[1] * 8,
        sf_init=[0x2A5F3] + [1] * 7,
    )


def scenario_a_frames():
    return [
        EncodedFrame(0, 0, 3, SHORT, 5),
        EncodedFrame(1, 0, 7, SHORT, 9),
        EncodedFrame(2, 0, 3, SHORT, 2),
    ]


SCENARIO_A_SUPERFRAMES = 3
SCENARIO_A_STROBE_DELAY = 200


def scenario_bits(frames):
    return {
        frame.number: beats_to_bits(scenario_beats(frame.number, frame_beats(frame.size)), frame.size)
        for frame in frames
    }


def lane_words(lane, frame_bits):
    words = []
    for superframe, settings in zip(lane.superframes, lane.settings):
        words.extend(pack_words(lane_superframe_symbols(settings, superframe, frame_bits)))
    return words


def scenario_a_schedule():
    flow = FlowModel(scenario_a_config())
    frames = scenario_a_frames()
    flow.send(frames)
    flow.run(SCENARIO_A_SUPERFRAMES, strobe_delay=SCENARIO_A_STROBE_DELAY)
    return frames, flow.lanes[0]


def scenario_a_words():
    frames, lane = scenario_a_schedule()
    return lane.superframes, lane_words(lane, scenario_bits(frames))


# DR-1 case

def dr1_config(num_carriers=8, sf_length=6806):
    return Config(
        num_carriers=num_carriers,
        sf_length=sf_length,
        carrier_enable=(1 << num_carriers) - 1,
        modcods={12: ModcodEntry(gain=1500, modulation=PSK8)},
        queues={carrier: QueueConfig(carrier=carrier, spreading=1, pilots=True) for carrier in range(num_carriers)},
    )


def dr1_run(ticket_rule="early", idle_fill="one_cu", superframes=3, num_carriers=8, sf_length=6806):
    """back-to-back normal 8PSK frames with pilots on every carrier, default page pools"""
    config = dr1_config(num_carriers, sf_length)
    flow = FlowModel(config, ticket_rule, idle_fill)
    per_superframe = sf_length // frame_length(NORMAL, PSK8, 1, True).cus + 2
    frames = []
    for number in range(per_superframe * (superframes + 1)):
        for carrier in range(num_carriers):
            frames.append(EncodedFrame(number * num_carriers + carrier, carrier, carrier, NORMAL, 12))
    flow.send(frames)
    lanes = flow.run(superframes, strobe_cycle=1000)
    return flow, lanes


def dr1_share(lanes, sf_length, first=1):
    """share of data CUs over superframes `first` onward, all lanes together"""
    total = data = 0
    for superframes in lanes:
        for superframe in superframes[first:]:
            total += sf_length
            data += data_cus(superframe)
    return data / total


def dummies_between_frames(lanes):
    count = 0
    for superframes in lanes:
        for superframe in superframes:
            kinds = [segment.kind for segment in superframe]
            for index in range(1, len(kinds) - 1):
                if kinds[index] == "dummy" and kinds[index - 1] == "frame" and "frame" in kinds[index + 1 :]:
                    count += 1
    return count


# command line

def print_lengths():
    print("size    modulation spread pilots vlsnr  slots blocks symbols  CUs padding")
    for size in (NORMAL, MEDIUM, SHORT):
        for modulation in (BPSK, QPSK, PSK8):
            for spreading in range(1, 6):
                for pilots in (False, True):
                    for vlsnr in (False, True):
                        length = frame_length(size, modulation, spreading, pilots, vlsnr)
                        print(
                            "%-7s %-10s %6d %6d %5d %6d %6d %7d %4d %7d"
                            % (
                                SIZE_NAMES[size],
                                MODULATION_NAMES[modulation],
                                spreading,
                                pilots,
                                vlsnr,
                                length.slots,
                                length.pilot_blocks,
                                length.symbols,
                                length.cus,
                                length.padding,
                            )
                        )


def eligibility_lead(flow, lanes):
    """smallest time, in CUs, from a frame becoming eligible to the end of the frame before it"""
    lead = None
    for lane, superframes in zip(flow.lanes, lanes):
        first = 0
        for superframe, settings in zip(superframes, lane.settings):
            for before, after in zip(superframe, superframe[1:]):
                if before.kind == "frame" and after.kind == "frame":
                    end = flow.cycle_of(first + after.start)
                    value = (end - after.frame.enqueued) / CU_CYCLES
                    lead = value if lead is None else min(lead, value)
            first += settings.sf_length
    return lead


def print_dr1():
    variants = (
        ("early", "one_cu", "ticket from 2 CUs before the end, checked every CU"),
        ("frame_start", "one_cu", "ticket at the frame start only, one-CU dummy without one"),
        ("frame_start", "remainder", "ticket at the frame start only, dummy to the superframe end without one"),
    )
    for rule, fill, text in variants:
        flow, lanes = dr1_run(rule, fill)
        print(
            "%s: data CUs %.1f%% (superframes 2 and 3), %.1f%% (superframe 1), dummies between frames %d, "
            "underruns %d, drops %d"
            % (
                text,
                100 * dr1_share(lanes, 6806, 1),
                100 * dr1_share([[lane[0]] for lane in lanes], 6806, 0),
                dummies_between_frames([lane[1:] for lane in lanes]),
                flow.underruns,
                flow.drops,
            )
        )
        if rule == "early":
            lead = eligibility_lead(flow, lanes)
            print("  a frame became eligible at least %.1f CUs before the end of the frame before it" % lead)


def main(arguments):
    commands = {
        "taps": lambda: print("x mask 0x%05X, y mask 0x%05X" % gold_tap_masks()),
        "lengths": print_lengths,
        "dr1": print_dr1,
    }
    if len(arguments) != 1 or arguments[0] not in commands:
        print("usage: sfa_model.py taps|lengths|dr1", file=sys.stderr)
        return 2
    commands[arguments[0]]()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
