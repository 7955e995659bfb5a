import dataclasses
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import sfa_model as model

VECTOR_FILE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "scenario_a" / "scenario_a.hex"


@pytest.fixture(scope="module")
def scenario_a():
    return model.scenario_a_words()


def unscramble(symbols, x_init):
    phases = model.scrambling_phases(x_init)
    return [model.rotate(symbol, (4 - phases[i % model.GOLD_PERIOD]) % 4) for i, symbol in enumerate(symbols)]


# amplitudes and mapping

@pytest.mark.parametrize("gain, rounded", [(1024, 724), (1200, 848), (1500, 1061), (900, 636), (2047, 1447), (0, 0)])
def test_rounded_gain(gain, rounded):
    assert model.rounded_gain(gain) == rounded


def test_pi2_bpsk():
    assert model.pi2_bpsk(0, 0, 724) == (724, 724)
    assert model.pi2_bpsk(1, 0, 724) == (-724, -724)
    assert model.pi2_bpsk(0, 1, 724) == (-724, 724)
    assert model.pi2_bpsk(1, 7, 724) == (724, -724)


def test_qpsk():
    assert model.qpsk(0, 0, 848) == (848, 848)
    assert model.qpsk(1, 0, 848) == (-848, 848)
    assert model.qpsk(0, 1, 848) == (848, -848)


def test_psk8_labels():
    assert model.psk8_points(1500) == (
        (1061, 1061),
        (1500, 0),
        (-1500, 0),
        (-1061, -1061),
        (0, 1500),
        (1061, -1061),
        (-1061, 1061),
        (0, -1500),
    )


def test_rotate():
    assert [model.rotate((3, 5), phase) for phase in range(4)] == [(3, 5), (-5, 3), (-3, -5), (5, -3)]


# header sequences

@pytest.mark.parametrize(
    "modcod, pilots, code",
    [
        (0, False, 0x719D83C953422DFE),
        (5, True, 0xDB37D69CF9E878AB),
        (9, False, 0x8E9D7CC9AC42D2FE),
        (2, True, 0x24C8D69CF9E88754),
    ],
)
def test_pls_code(modcod, pilots, code):
    assert model.pls_code(modcod, pilots) == code


def test_plheader_starts_with_sof():
    bits = model.plheader_bits(5, True)
    assert len(bits) == 90
    assert bits[:26] == [0, 1, 1, 0, 0, 0, 1, 1, 0, 1, 0, 0, 1, 0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 0]


def test_sosf_sffi_vlsnr_bits():
    assert model.sosf_bits(0x5A)[:8] == [0, 0, 1, 1, 0, 0, 1, 1]
    assert model.sosf_bits(0x5A)[256:264] == [0, 0, 1, 1, 0, 0, 1, 1]
    assert model.sffi_bits(9)[:8] == [1, 1, 1, 1, 0, 0, 0, 0]
    vlsnr = model.vlsnr_bits(2)
    assert len(vlsnr) == 900
    assert vlsnr[:4] == [0, 0, 1, 1]
    assert vlsnr[128] == 1 and vlsnr[130] == 0 and vlsnr[384] == 1


# gold sequence

def test_gold_first_values():
    # x(0) = 1 and y(0..17) = 1 give z(0) = 0 and z(1..17) = 1; then x(18) = 1, y(18) = 0,
    # x(19..28) = 0, y(19..25) = 0, y(26..28) = 1, y(29) = y(21)^y(18)^y(16)^y(11) = 0,
    # x(29) = x(18)^x(11) = 1
    z = model.gold_z(1)
    assert list(z[:30]) == [0] + [1] * 17 + [1, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1]


def test_gold_period():
    z = model.gold_z(1)
    x, y = 1, model.GOLD_PERIOD
    for _ in range(model.GOLD_PERIOD):
        x = model.gold_step(x, model.GOLD_X_TAPS)
        y = model.gold_step(y, model.GOLD_Y_TAPS)
    assert (x, y) == (1, model.GOLD_PERIOD)
    assert len(z) == model.GOLD_PERIOD


def test_gold_tap_masks():
    x_mask, y_mask = model.gold_tap_masks()
    print("\nregisters advanced by 131072 steps: x mask 0x%05X, y mask 0x%05X" % (x_mask, y_mask))
    assert (x_mask, y_mask) == (0x08050, 0x0FF60)

    phases = model.scrambling_phases(0x2A5F3)
    x, y = 0x2A5F3, model.GOLD_PERIOD
    for i in range(3000):
        expected = 2 * (model.parity(x & x_mask) ^ model.parity(y & y_mask)) + ((x ^ y) & 1)
        assert phases[i] == expected, i
        x = model.gold_step(x, model.GOLD_X_TAPS)
        y = model.gold_step(y, model.GOLD_Y_TAPS)


def test_first_phases_default_init():
    # z(131072) and z(131073) from the masks: both parities are even, so R(i) = z(i) for i = 0, 1
    assert list(model.scrambling_phases(1)[:2]) == [0, 1]


# frame length

@pytest.mark.parametrize(
    "size, modulation, spreading, pilots, vlsnr, slots, blocks, cus, padding",
    [
        (model.SHORT, model.QPSK, 1, True, False, 90, 5, 93, 0),
        (model.SHORT, model.PSK8, 1, True, False, 60, 3, 63, 72),
        (model.NORMAL, model.PSK8, 1, True, False, 240, 14, 247, 36),
        (model.SHORT, model.PSK8, 2, False, False, 120, 0, 121, 0),
        (model.SHORT, model.BPSK, 1, True, True, 180, 11, 196, 54),
        (model.NORMAL, model.BPSK, 5, True, True, 3600, 224, 3701, 36),
        (model.MEDIUM, model.QPSK, 3, False, False, 540, 0, 541, 0),
    ],
)
def test_frame_length(size, modulation, spreading, pilots, vlsnr, slots, blocks, cus, padding):
    length = model.frame_length(size, modulation, spreading, pilots, vlsnr)
    assert (length.slots, length.pilot_blocks, length.cus, length.padding) == (slots, blocks, cus, padding)


def test_frame_length_closed_form():
    for size in model.FRAME_BITS:
        for modulation in model.BITS_PER_SYMBOL:
            for spreading in range(1, 6):
                for pilots in (False, True):
                    for vlsnr in (False, True):
                        length = model.frame_length(size, modulation, spreading, pilots, vlsnr)
                        assert length.payload_symbols % 90 == 0
                        assert length.cus == 1 + 10 * vlsnr + length.slots + -(-2 * length.pilot_blocks // 5)
                        assert 0 <= length.padding < 90 and length.padding % 2 == 0


def test_frame_pages():
    assert [model.frame_beats(size) for size in (model.NORMAL, model.MEDIUM, model.SHORT)] == [1013, 507, 254]
    assert [model.frame_pages(size) for size in (model.NORMAL, model.MEDIUM, model.SHORT)] == [32, 16, 8]


def test_plframe_structure():
    entry = model.ModcodEntry(gain=1200, modulation=model.QPSK)
    bits = [0, 1] * 8100
    symbols = model.plframe_symbols(model.SHORT, bits, 5, entry, 1, True, 1024, 1)
    assert len(symbols) == 93 * 90
    plain = symbols[:90] + unscramble(symbols[90:], 1)
    assert plain[90] == (848, -848)
    assert plain[90 + 1440 - 1] == (848, -848)
    assert plain[90 + 1440 : 90 + 1440 + 36] == [(724, 724)] * 36
    assert plain[90 + 1440 + 36] == (848, -848)


def test_vlsnr_header_k():
    # the header's bits count k from its own first symbol, its pi/2-BPSK phase from the PLHEADER's
    entry = model.ModcodEntry(gain=900, modulation=model.BPSK, vlsnr=True)
    symbols = model.plframe_symbols(model.SHORT, [0] * 16200, 2, entry, 1, False, 1024, 1)
    header = unscramble(symbols[90:], 1)[:900]
    assert header == [model.pi2_bpsk(model.parity(0x82 & (k & 0xFF)), 90 + k, 724) for k in range(900)]


def test_bpsk_spreading_takes_own_k():
    entry = model.ModcodEntry(gain=900, modulation=model.BPSK)
    symbols = model.plframe_symbols(model.SHORT, [0] * 16200, 2, entry, 2, False, 1024, 1)
    plain = unscramble(symbols[90:94], 1)
    assert plain == [(636, 636), (-636, 636), (636, 636), (-636, 636)]


def test_dummy_frame():
    symbols = model.dummy_frame_symbols(3, 1024, 1)
    assert len(symbols) == 270
    assert unscramble(symbols[90:], 1) == [(724, 724)] * 180
    assert symbols[90:92] == [(724, 724), (-724, 724)]


# scheduler

def test_round_robin_pick():
    config = model.scenario_a_config()
    flow = model.FlowModel(config)
    flow.send(
        [
            model.EncodedFrame(0, 0, 7, model.SHORT, 5),
            model.EncodedFrame(1, 0, 3, model.SHORT, 5),
            model.EncodedFrame(2, 0, 7, model.SHORT, 5),
        ]
    )
    superframes = flow.run(3, strobe_delay=200)[0]
    order = [segment.frame.source.number for sf in superframes for segment in sf if segment.kind == "frame"]
    assert order == [1, 0, 2]


def test_never_fitting_frame_dropped():
    config = model.scenario_a_config()
    config.sf_length = 100
    flow = model.FlowModel(config)
    flow.send([model.EncodedFrame(0, 0, 3, model.SHORT, 5), model.EncodedFrame(1, 0, 3, model.SHORT, 9)])
    superframes = flow.run(1, strobe_delay=200)[0]
    assert flow.drops == 1
    assert model.summarize(superframes[0]) == "SOSF+SFFI (8 CUs), f1 (63 CUs), 29 x dummy (1 CU)"
    assert sum(flow.pages_held) == 0


def kept_ticket_run(write_cycle=None, sf_length=150):
    flow = model.FlowModel(model.scenario_a_config())
    flow.send(model.scenario_a_frames() + [model.EncodedFrame(3, 0, 7, model.SHORT, 9)])
    if write_cycle is not None:
        flow.write(write_cycle, sf_length=sf_length)
    superframes = flow.run(3, strobe_cycle=1000)[0]
    return flow, [model.summarize(superframe) for superframe in superframes]


def test_kept_ticket_dropped_at_a_shorter_superframe():
    flow, summaries = kept_ticket_run()
    assert summaries[1] == "SOSF+SFFI (8 CUs), f2 (196 CUs), dummy (46 CUs)"
    assert flow.drops == 0

    # f2's ticket is issued at CU 220 and kept, then the strobe at cycle 12250 takes 150 CUs
    assert flow.cycle_of(220) == 10908 and flow.cycle_of(250) - 8 == 12250
    flow, summaries = kept_ticket_run(write_cycle=12250)
    assert [settings.sf_length for settings in flow.lanes[0].settings] == [250, 150, 150]
    assert summaries[1] == "SOSF+SFFI (8 CUs), f3 (121 CUs), 21 x dummy (1 CU)"
    assert summaries[2] == "SOSF+SFFI (8 CUs), 142 x dummy (1 CU)"
    assert (flow.drops, flow.underruns) == (1, 0)
    dropped = next(frame for frame in flow.frames if frame.source.number == 2)
    assert [page.freed for page in dropped.pages] == [flow.cycle_of(250)] * 8
    assert sum(flow.pages_held) == 0

    # a write one cycle after the strobe is taken at the next one, where f3 fits
    flow, summaries = kept_ticket_run(write_cycle=12251)
    assert [settings.sf_length for settings in flow.lanes[0].settings] == [250, 250, 150]
    assert summaries[1:] == [
        "SOSF+SFFI (8 CUs), f2 (196 CUs), dummy (46 CUs)",
        "SOSF+SFFI (8 CUs), f3 (121 CUs), 21 x dummy (1 CU)",
    ]
    assert flow.drops == 0


def test_superframe_registers_taken_at_the_strobe():
    def words(config, registers=None):
        flow = model.FlowModel(config)
        frames = model.scenario_a_frames()
        flow.send(frames)
        if registers:
            flow.write(5000, **registers)
        flow.run(3, strobe_delay=model.SCENARIO_A_STROBE_DELAY)
        return flow, model.lane_words(flow.lanes[0], model.scenario_bits(frames))

    registers = dict(
        header_gain=1500, sosf_row=0x33, sffi_format=5, pl_init=[0x1234] + [1] * 7, sf_init=[0x3F00F] + [1] * 7
    )
    _, before = words(model.scenario_a_config())
    flow, written = words(model.scenario_a_config(), registers)
    _, after = words(dataclasses.replace(model.scenario_a_config(), **registers))
    # the write lands inside the first superframe, which keeps the values taken at its strobe
    assert flow.strobe_cycle + 8 < 5000 < flow.cycle_of(250)
    assert flow.lanes[0].settings[0] == model.SuperframeConfig(250, 1024, 0x5A, 9, 1, 0x2A5F3)
    assert flow.lanes[0].settings[1] == model.SuperframeConfig(250, 1500, 0x33, 5, 0x1234, 0x3F00F)
    length = 250 * model.CU_CYCLES
    assert written[:length] == before[:length]
    assert written[length:] == after[length:] != before[length:]
    assert model.unpack_word(written[length])[0] == (1061, 1061)
    with pytest.raises(ValueError):
        flow.write(0, credit_limit=[12] * 8)


def test_sequence_drop_of_a_queued_frame():
    # page 3 of f0 lacks page start, after f0 was enqueued and before any ticket
    flow = model.FlowModel(model.scenario_a_config())
    flow.send(
        [
            model.EncodedFrame(0, 0, 3, model.SHORT, 5, unmarked_page=3),
            model.EncodedFrame(1, 0, 7, model.SHORT, 9),
        ]
    )
    superframes = flow.run(2, strobe_delay=model.SCENARIO_A_STROBE_DELAY)[0]
    assert model.summarize(superframes[0]) == "SOSF+SFFI (8 CUs), f1 (121 CUs), 121 x dummy (1 CU)"
    assert (flow.drops, flow.underruns) == (1, 0)
    # its written pages wait in the queue until the scheduler reaches it at CU 6, and every page returns
    # its credit
    dropped = flow.frames[0]
    assert dropped.enqueued < flow.strobe_cycle
    assert [page and page.freed for page in dropped.pages] == [flow.cycle_of(6)] * 3 + [None] * 5
    assert sum(flow.pages_held) == 0 and flow.encoder_credits[0] == 40


def test_sequence_drop_of_a_ticketed_frame():
    # page 12 of a medium frame lacks page start after the lane took its ticket at CU 6
    flow = model.FlowModel(model.scenario_a_config())
    flow.send(
        [
            model.EncodedFrame(0, 0, 3, model.MEDIUM, 5, unmarked_page=12),
            model.EncodedFrame(1, 0, 7, model.SHORT, 9),
        ]
    )
    superframes = flow.run(2, strobe_cycle=0)[0]
    assert flow.cycle_of(6) < 12 * model.PAGE_BEATS
    assert model.summarize(superframes[0]) == "SOSF+SFFI (8 CUs), f0 (186 CUs), dummy (56 CUs)"
    assert model.summarize(superframes[1]) == "SOSF+SFFI (8 CUs), f1 (121 CUs), 121 x dummy (1 CU)"
    assert (flow.drops, flow.underruns) == (1, 1)
    # the lane frees each written page as it reads it
    dropped = flow.frames[0]
    freed = [page.freed for page in dropped.pages[:12]]
    assert freed == sorted(set(freed)) and freed[0] > flow.cycle_of(8) and dropped.pages[12:] == [None] * 4
    assert sum(flow.pages_held) == 0 and flow.encoder_credits[0] == 40


def test_dr1_data_share():
    flow, lanes = model.dr1_run("early", "one_cu")
    assert model.dummies_between_frames(lanes) == 0
    assert flow.underruns == 0
    assert round(model.dr1_share(lanes, 6806), 4) == round(27 * 247 / 6806, 4)

    flow, lanes = model.dr1_run("frame_start", "remainder")
    assert round(model.dr1_share(lanes, 6806), 4) == round(247 / 6806, 4)


# scenario A

def test_scenario_a_schedule(scenario_a):
    superframes, _ = scenario_a
    assert model.summarize(superframes[0]) == "SOSF+SFFI (8 CUs), f0 (93 CUs), f1 (121 CUs), dummy (28 CUs)"
    assert model.summarize(superframes[1]) == "SOSF+SFFI (8 CUs), f2 (196 CUs), 46 x dummy (1 CU)"
    assert model.summarize(superframes[2]) == "SOSF+SFFI (8 CUs), 242 x dummy (1 CU)"


def test_scenario_a_symbol_counts():
    config = model.scenario_a_config()
    lengths = [
        model.frame_length(model.SHORT, model.QPSK, 1, True, False),
        model.frame_length(model.SHORT, model.PSK8, 2, False, False),
        model.frame_length(model.SHORT, model.BPSK, 1, True, True),
    ]
    assert [length.symbols for length in lengths] == [8370, 10890, 17586]
    assert [length.padding for length in lengths] == [0, 0, 54]
    assert config.sf_length * 90 == 270 + 450 + 8370 + 10890 + 28 * 90


def test_scenario_a_words(scenario_a):
    _, words = scenario_a
    assert len(words) == 33750
    assert words[0] == 0x2D4D2C2D42D4
    assert words[1] == 0xD2C2D4D2CD2C
    assert all(word >> 48 == 0 for word in words)


def test_scenario_a_first_payload(scenario_a):
    _, words = scenario_a
    config = model.scenario_a_config()
    beat = model.scenario_beats(0, 1)[0]
    first = model.qpsk(beat >> 63, (beat >> 62) & 1, 848)
    # f0 payload starts at symbol 720 + 90 of the superframe, PL index 0 and superframe index 90
    symbol = model.unpack_word(words[405])[0]
    pl_phase = model.scrambling_phase(1, 0)
    sf_phase = model.scrambling_phase(config.sf_init[0], 90)
    assert symbol == model.rotate(model.rotate(first, pl_phase), sf_phase)


def test_vector_file_is_current(scenario_a):
    _, words = scenario_a
    lines = VECTOR_FILE.read_text().split("\n")
    assert lines[-1] == ""
    assert lines[:-1] == ["%012X" % word for word in words]


# stream errors of stepping A1

def changed(beats, index, **fields):
    beats = list(beats)
    beats[index] = dataclasses.replace(beats[index], **fields)
    return beats


@pytest.fixture
def legal_stream():
    return model.interleave_pages(
        [
            model.frame_stream(0, model.NORMAL),
            model.frame_stream(1, model.MEDIUM) + model.frame_stream(1, model.SHORT),
            model.frame_stream(2, model.SHORT) + model.frame_stream(2, model.SHORT),
            model.frame_stream(7, model.SHORT),
        ]
    )


def beat_of(beats, carrier, position):
    """index in the stream of a carrier's beat, counted over its frames"""
    return [index for index, beat in enumerate(beats) if beat.carrier == carrier][position]


@pytest.mark.parametrize("stepping", ["a", "a1"])
def test_legal_stream(legal_stream, stepping):
    assert [beat.last for beat in legal_stream].count(True) == 6
    assert model.stream_errors(legal_stream, stepping=stepping) == ([], False)


@pytest.mark.parametrize("size, last", [(model.NORMAL, 1012), (model.MEDIUM, 506), (model.SHORT, 253)])
def test_last_positions(size, last):
    beats = model.frame_stream(3, size)
    assert len(beats) == last + 1 and beats[last].last
    assert model.stream_errors(beats) == ([], False)
    early = changed(changed(beats, last - 1, last=True), last, last=False)
    assert model.stream_errors(early[:last]) == ([(last - 1, ("E3",))], True)


@pytest.mark.parametrize("held", [1, 17, 31])
def test_e1_page_start_inside_a_page(legal_stream, held):
    index = beat_of(legal_stream, 2, 32 * 3 + held)
    beats = changed(legal_stream, index, page_start=True)
    assert model.stream_errors(beats) == ([(index, ("E1",))], True)


def test_e1_not_on_a_full_page_or_a_frame_start(legal_stream):
    # a page start after 32 beats is the next page; page start 0 there drops the frame instead
    index = beat_of(legal_stream, 1, 64)
    assert legal_stream[index].page_start
    assert model.stream_errors(changed(legal_stream, index, page_start=False)) == ([], False)
    # frame start with a frame open drops that frame
    index = beat_of(legal_stream, 1, 100)
    assert model.stream_errors(changed(legal_stream, index, page_start=True, frame_start=True)) == ([], False)


@pytest.mark.parametrize("carrier_field", [8, 9, 15])
def test_e2_carrier_out_of_range(legal_stream, carrier_field):
    index = beat_of(legal_stream, 0, 500)
    beats = changed(legal_stream, index, carrier=carrier_field)
    found, bit = model.stream_errors(beats)
    assert found[0] == (index, ("E2",)) and bit
    # the beat belongs to no carrier, so carrier 0's next page starts after 31 beats, and the page due
    # one beat later drops the frame
    assert found[1:] == [(beat_of(legal_stream, 0, 512), ("E1",))]


def test_e2_against_the_carrier_count():
    beats = model.frame_stream(4, model.SHORT)
    assert model.stream_errors(beats, num_carriers=5) == ([], False)
    found, bit = model.stream_errors(beats, num_carriers=4)
    assert len(found) == len(beats) and all(errors == ("E2",) for _, errors in found) and bit


def test_e3_early_tlast_ends_the_frame(legal_stream):
    index = beat_of(legal_stream, 7, 100)
    beats = changed(legal_stream, index, last=True)
    found, bit = model.stream_errors(beats)
    assert found == [(index, ("E3",))] and bit


def test_e3_on_the_frame_start_beat():
    beats = changed(model.frame_stream(5, model.MEDIUM), 0, last=True)[:1] + model.frame_stream(5, model.SHORT)
    assert model.stream_errors(beats) == ([(0, ("E3",))], True)


def test_size_3_is_not_checked_for_e3():
    dropped = model.frame_stream(6, 3, count=40)
    single = changed(model.frame_stream(6, 3, count=1), 0, last=True)
    inside = changed(dropped, 20, last=True, page_start=True)
    assert model.stream_errors(single + dropped + model.frame_stream(6, model.SHORT)) == ([], False)
    assert model.stream_errors(inside[:21] + model.frame_stream(6, model.SHORT)) == ([], False)


def test_position_modulo_1024():
    # a short frame without its tlast: beat 253 + 1024 is the last position again, 252 + 1024 is not
    beats = model.frame_stream(2, model.SHORT, count=1024 + 254)
    missing = changed(beats, 253, last=False)
    assert model.stream_errors(missing) == ([], False)
    early = changed(missing, 1024 + 252, last=True)[: 1024 + 253]
    assert model.stream_errors(early) == ([(1024 + 252, ("E3",))], True)


def test_discarded_beats_are_checked_for_e2_only():
    def bad_beats(carrier, size, **first):
        beats = changed(model.frame_stream(carrier, size), 0, **first) if first else model.frame_stream(carrier, size)
        beats = changed(beats, 50, page_start=True)
        return changed(beats, 70, last=True)[:71]

    # before the first frame start after link-up
    resumed = [beat for beat in bad_beats(1, model.SHORT) if not beat.frame_start]
    assert model.stream_errors(resumed + model.frame_stream(1, model.SHORT)) == ([], False)
    # after a first-beat drop by the configuration, and after a drop by the scheduler or a lane
    refused = model.stream_errors(bad_beats(1, model.SHORT, queue=9), accepts=lambda beat: beat.queue != 9)
    assert refused == ([], False)
    checker = model.StreamChecker()
    beats = bad_beats(1, model.SHORT)
    assert [checker.take(beat) for beat in beats[:10]] == [()] * 10
    checker.drop(1)
    assert all(checker.take(beat) == () for beat in beats[10:])
    # after page start 0 where a page was due
    due = changed(model.frame_stream(1, model.SHORT), 32, page_start=False)
    due = changed(changed(due, 50, page_start=True), 70, last=True)[:71]
    assert model.stream_errors(due) == ([], False)
    # but E2 is found on any of them
    assert model.stream_errors(changed(resumed, 30, carrier=12)) == ([(30, ("E2",))], True)


FIRST_BEAT_CAUSES = [dict(size=3), dict(modcod=0), dict(queue=9), dict(queue=4)]


def first_beat_checks(beat):
    # MODCOD 0, queue 9 not enabled, queue 4 assigned to carrier 2
    return beat.modcod != 0 and beat.queue != 9 and not (beat.queue == 4 and beat.carrier != 2)


@pytest.mark.parametrize("cause", FIRST_BEAT_CAUSES)
def test_first_beat_drop_sets_nothing(cause):
    single = changed(model.frame_stream(1, model.MEDIUM), 0, last=True, **cause)[:1]
    assert model.stream_errors(single + model.frame_stream(1, model.SHORT), accepts=first_beat_checks) == ([], False)

    dropped = [dataclasses.replace(beat, **cause) for beat in model.frame_stream(1, model.MEDIUM)[:40]]
    dropped = changed(dropped, 20, page_start=True)
    # a frame that starts before the dropped frame's tlast is discarded up to its own tlast
    discarded = changed(changed(model.frame_stream(1, model.SHORT), 50, page_start=True), 70, last=True)[:71]
    received = changed(model.frame_stream(1, model.SHORT), 100, last=True)[:101]
    beats = dropped + discarded + received
    assert model.stream_errors(beats, accepts=first_beat_checks) == ([(len(beats) - 1, ("E3",))], True)
    # E2 is found on the discarded beats all the same
    beats = changed(beats, 30, carrier=12)
    found, _ = model.stream_errors(beats, accepts=first_beat_checks)
    assert found == [(30, ("E2",)), (len(beats) - 1, ("E3",))]


def test_bit_4_write_1_to_clear_and_stepping_a():
    beats = changed(model.frame_stream(0, model.SHORT), 40, carrier=9)
    checker = model.StreamChecker(stepping="a1")
    for beat in beats[:41]:
        checker.take(beat)
    assert checker.irq_status == model.STREAM_ERROR_BIT
    checker.write_irq_status(0xF)
    assert checker.irq_status == model.STREAM_ERROR_BIT
    checker.write_irq_status(model.STREAM_ERROR_BIT)
    assert checker.irq_status == 0
    found, bit = model.stream_errors(beats, stepping="a")
    assert found and not bit
    with pytest.raises(ValueError):
        model.StreamChecker(stepping="b")
