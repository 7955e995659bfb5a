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
