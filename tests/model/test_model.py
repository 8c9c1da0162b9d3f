import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from ofdmrx import channel, packets, rx, tx  # noqa: E402

CASES = ROOT / "tests" / "cases"
RATES = [(option, mcs) for option in (1, 2) for mcs in range(7)]


def read_hex(path):
    lines = [line.split("//")[0].strip() for line in path.read_text().splitlines()]
    return [int(line, 16) for line in lines if line]


def read_packets(path):
    out = []
    for word in read_hex(path):
        if word == 0xFFF:
            break
        if word & 0x100:
            out.append([])
        out[-1].append(word & 0xFF)
    return out


def read_stream(folder):
    words = read_hex(folder / "smp.hex")
    stream = np.zeros((len(words), 2), dtype=np.int64)
    for n, word in enumerate(words):
        assert (word >> 24) == (1 if n % 4 == 0 else 0)
        stream[n] = [(word >> 12 & 0xFFF) - ((word >> 12 & 0x800) << 1),
                     (word & 0xFFF) - ((word & 0x800) << 1)]
    return stream


def read_config(folder):
    values = {0x01: 0, 0x02: 0, 0x03: 0x18, 0x04: 0x28, 0x05: 0x12}
    for word in read_hex(folder / "cfg.hex"):
        if word == 0xFFFFFF:
            break
        values[word >> 16] = word & 0xFFFF
    options = tuple(2 if values[0x02] >> c & 1 else 1 for c in range(4))
    return rx.Config(options, values[0x05], values[0x03], values[0x04], 0xF)


# coding

def test_hcs_checks_header():
    bits = tx.header_bits(5, 1234, 2)
    register = 0
    for bit in bits[:30]:
        feedback = ((register >> 7) & 1) ^ bit
        register = ((register << 1) & 0xFF) ^ (0x07 if feedback else 0)
    assert register == 0
    assert tx.parse_header(bits) == (True, 5, 1234, 2)
    for position in range(30):
        broken = list(bits)
        broken[position] ^= 1
        assert not tx.parse_header(broken)[0]


def test_scrambler_period_and_inverse():
    sequence = tx.pn9(0x1FF, 1022)
    assert np.array_equal(sequence[:511], sequence[511:])
    assert sequence[:511].sum() == 256
    rate = tx.Rate(1, 3)
    data = bytes(range(40))
    scrambled = tx.payload_bits(data, 3, rate)
    plain = scrambled ^ tx.pn9(tx.SEEDS[3], len(scrambled))
    bits = [(byte >> i) & 1 for byte in data for i in range(8)]
    assert list(plain[:len(bits)]) == bits
    assert not scrambled[len(bits):len(bits) + 6].any()


@pytest.mark.parametrize("option,mcs", RATES)
def test_interleaver_inverse(option, mcs):
    rate = tx.Rate(option, mcs)
    table = tx.interleave_table(rate)
    assert sorted(table) == list(range(rate.cbps))
    coded = np.random.default_rng(mcs).integers(0, 2, rate.cbps)
    soft = np.where(tx.tone_bits(coded, rate) == 1, 9, -9)
    pairs = rx.deinterleave(soft, rate)
    kept = tx.kept_positions(rate.dbps, rate.rate)
    assert [int(pairs[n, b] > 0) for n, b in kept] == list(coded)


@pytest.mark.parametrize("option,mcs", RATES)
def test_code_round_trip(option, mcs):
    rate = tx.Rate(option, mcs)
    bits = np.random.default_rng(10 + mcs).integers(0, 2, 5 * rate.dbps)
    pairs, _ = tx.encode(bits)
    metrics = rx.zero_start()
    history = 0
    decoded = []
    for s in range(5):
        coded = tx.puncture(pairs[s * rate.dbps:(s + 1) * rate.dbps], rate.rate)
        soft = np.where(tx.tone_bits(coded, rate) == 1, 15, -15)
        out, metrics = rx.viterbi(rx.deinterleave(soft, rate), metrics, False)
        decoded += list(out)
        history = rx.next_history(history, out)
    assert decoded == list(bits)


def test_viterbi_erasures_break_ties_low():
    bits, metrics = rx.viterbi(np.zeros((12, 2), dtype=np.int64), rx.zero_start(), False)
    assert not bits.any()
    assert metrics[0] == 12 * 30


@pytest.mark.parametrize("option,mcs", RATES)
def test_clean_frame_decodes(option, mcs):
    rng = np.random.default_rng(100 + 10 * option + mcs)
    frame = tx.build_frame(option, mcs, bytes(rng.integers(0, 256, 23).tolist()), mcs % 4)
    link = channel.Link(snr_db=35.0)
    i, q = channel.channel_samples(len(frame.samples) + 900, [(500, frame)], link, 128.0, rng, [])
    config = rx.Config((option,) * 4, soft_shift=13, blank_thr=12, stf_thr=36)
    receiver = rx.ChannelReceiver(0, i, q, config)
    frames = receiver.run(100, 40)
    bits = [(byte >> k) & 1 for byte in frame.psdu for k in range(8)]
    expected = [packets.frame_header(0, mcs, len(frame.psdu), mcs % 4)]
    steps = frame.rate.dbps
    window = 36 if frame.rate.rate == 2 else 54
    sent = 0
    for index in range(frame.payload_symbols):
        if index == frame.payload_symbols - 1:
            count = len(bits) - sent
        else:
            count = max(0, (index + 1) * steps - window) - max(0, index * steps - window)
        expected.append(packets.symbol_data(0, index, bits[sent:sent + count],
                                            index == frame.payload_symbols - 1))
        sent += count
    assert frames[0].packets == expected


# generated runs

EXACT_RUNS = ["workload", "opt2_low", "opt1_mix", "host_reset", "release_window"]


@pytest.mark.parametrize("name", EXACT_RUNS)
def test_run_decodes(name):
    folder = CASES / name
    stream = read_stream(folder)
    result = rx.receive(stream, read_config(folder), (300,) * 4, 80)
    for c in range(4):
        got = [p for frame in result.channels[c].frames for p in frame.packets]
        want = read_packets(folder / f"exp_ch{c}.hex")
        assert want and got == want


@pytest.mark.parametrize("name", ["core_reset", "bist_packet"])
def test_run_after_interruption_decodes(name):
    folder = CASES / name
    stream = read_stream(folder)
    event = read_hex(folder / "meta.hex")[0] // 4
    result = rx.receive(stream, read_config(folder), (event + 300,) * 4, 80)
    for c in range(4):
        got = [p for frame in result.channels[c].frames for p in frame.packets]
        want = read_packets(folder / f"exp_ch{c}.hex")
        assert got and want[-len(got):] == got
        assert got[0][0] == 0x30 + c


def test_low_snr_run_expects_model_decoding():
    folder = CASES / "low_snr"
    stream = read_stream(folder)
    result = rx.receive(stream, read_config(folder), (300,) * 4, 80)
    for c in range(4):
        got = [p for frame in result.channels[c].frames for p in frame.packets]
        assert got == read_packets(folder / f"exp_ch{c}.hex")


def test_low_snr_meta_counts_wrong_bytes():
    import gen_vectors

    run = gen_vectors.run_low_snr()
    wrong = 0
    for c in range(4):
        sent = [p for p in gen_vectors.frame_packets(c, run.frames[c]) if p[0] >> 4 in (1, 2)]
        got = [p for p in run.expected[c] if p[0] >> 4 in (1, 2)]
        assert len(sent) == len(got)
        wrong += sum(x != y for a, b in zip(sent, got) for x, y in zip(a[4:], b[4:]))
    assert read_hex(CASES / "low_snr" / "meta.hex") == run.meta
    assert 0 < wrong == run.meta[0] < run.meta[1]


def test_release_window_run_defeats_symbol_rule():
    import gen_vectors

    folder = CASES / "release_window"
    config = read_config(folder)
    config.release = "symbol"
    result = rx.receive(read_stream(folder), config, (300,) * 4, 80)
    wrong = 0
    total = 0
    for c in range(4):
        got = [p for frame in result.channels[c].frames for p in frame.packets]
        want = read_packets(folder / f"exp_ch{c}.hex")
        errors = gen_vectors.psdu_bit_errors(want, got)
        assert got[0] == want[0] and errors > 0
        wrong += errors
        total += len(gen_vectors.psdu_bits(want))
    assert read_hex(folder / "meta.hex")[:2] == [wrong, total]


def payload_bit_errors(result, expected):
    wrong = 0
    frames = 0
    for c in range(4):
        got = [p for frame in result.channels[c].frames for p in frame.packets]
        frames += got == expected[c]
        for packet, want in zip(got, expected[c]):
            if packet[0] >> 4 in (1, 2):
                wrong += sum(bin(x ^ y).count("1") for x, y in zip(packet[4:], want[4:]))
    return frames, wrong


def test_reconstruction_beats_plain_blanking():
    folder = CASES / "workload"
    stream = read_stream(folder)
    config = read_config(folder)
    expected = [read_packets(folder / f"exp_ch{c}.hex") for c in range(4)]
    full = rx.receive(stream, config, (300,) * 4, 80)
    plain = rx.receive(stream, config, (300,) * 4, 80, rebuild_blanked=False)
    assert payload_bit_errors(full, expected) == (4, 0)
    frames, wrong = payload_bit_errors(plain, expected)
    assert frames < 4 and wrong > 0


# strong frames after receiver noise

def strong_frames_config(folder):
    config = read_config(folder)
    for word in read_hex(folder / "cfg.hex"):
        if word >> 16 == 0x01:
            config.chan_en = word & 0xF
    return config


def test_strong_frames_decode():
    folder = CASES / "strong_frames"
    meta = read_hex(folder / "meta.hex")
    result = rx.receive(read_stream(folder), strong_frames_config(folder), (300,) * 4, 80)
    assert [len(receiver.frames) for receiver in result.channels] == [1, 2, 1, 0]
    for c in range(4):
        got = [p for frame in result.channels[c].frames for p in frame.packets]
        assert got == read_packets(folder / f"exp_ch{c}.hex")
    for c in range(3):
        assert meta[c] & 0xFFFF <= result.channels[c].front.blank.sum() <= meta[c] >> 16
    assert read_packets(folder / "exp_ch1.hex")[0] == packets.frame_header(1, 2, 3, 2)


def test_strong_frame_lost_when_blanked_samples_hold_power():
    import gen_vectors

    folder = CASES / "strong_frames"
    with gen_vectors.held_power():
        result = rx.receive(read_stream(folder), strong_frames_config(folder), (300,) * 4, 80)
    assert result.channels[1].frames[0].packets == [packets.header_error(1, [0] * 36)]


def quiet_channel(folder):
    config = strong_frames_config(folder)
    config.chan_en = 0x1
    return read_stream(folder), config


def test_frame_after_quiet_noise_decodes():
    folder = CASES / "strong_frames"
    stream, config = quiet_channel(folder)
    result = rx.receive(stream, config, (300,) * 4, 80)
    frames = result.channels[0].frames
    assert [p for frame in frames for p in frame.packets] == read_packets(folder / "exp_ch0.hex")

    # the idle noise before the frame takes P below 16
    front = rx.FrontEnd(stream[0::4, 0], stream[0::4, 1], config.blank_thr, config.stf_thr)
    front.start = 300
    powers = []
    for n in range(front.start, frames[0].t0 - tx.STF_LENGTH):
        front._blank_step(n)
        powers.append(front.power)
    assert min(powers[64:]) < 16


def test_frame_after_quiet_noise_lost_when_threshold_reaches_zero():
    import gen_vectors

    folder = CASES / "strong_frames"
    stream, config = quiet_channel(folder)
    with gen_vectors.zero_threshold():
        result = rx.receive(stream, config, (300,) * 4, 80)
    frame = result.channels[0].frames[0]
    assert frame.packets == [packets.header_error(0, [0] * 36)]
    assert result.channels[0].front.blank[frame.t0:frame.last_sample + 1].all()


def test_strong_frame_after_quiet_noise_lost_when_blanked_samples_hold_power():
    import gen_vectors

    rng = np.random.default_rng(3)
    frame = tx.build_frame(1, 5, bytes(rng.integers(0, 256, 20).tolist()), 0)
    first = 1000
    signal = channel.complex_noise(rng, first + len(frame.samples) + 300, 2 * 2.0 ** 2)
    signal[first:first + len(frame.samples)] += np.sqrt(2) * 450.0 * frame.samples
    i = channel.quantize(signal.real)
    q = channel.quantize(signal.imag)
    config = rx.Config((1,) * 4, soft_shift=13, blank_thr=12, stf_thr=36)

    frames = rx.ChannelReceiver(0, i, q, config).run(100, 40)
    assert [received.packets for received in frames] == [gen_vectors.frame_packets(0, frame)]

    with gen_vectors.held_power():
        frames = rx.ChannelReceiver(0, i, q, config).run(100, 40)
    assert [received.packets for received in frames] == [[packets.header_error(0, [0] * 36)]]


# power estimate on blanked samples

def front_powers(magnitudes, blank_thr):
    front = rx.FrontEnd(magnitudes, np.zeros(len(magnitudes), dtype=np.int64), blank_thr, 40)
    powers = []
    for n in range(len(magnitudes)):
        front._blank_step(n)
        powers.append(front.power)
    return front.blank, powers


def test_impulses_of_up_to_seven_samples_hold_power():
    magnitudes = [200] * 400
    for length in range(1, 8):
        magnitudes += [3000] * length + [200] * 40
    magnitudes += [3000] * 4 + [200] + [3000] * 4 + [200] * 40
    blank, powers = front_powers(magnitudes, 24)

    blanked = np.flatnonzero(blank)
    assert len(blanked) == 36
    assert all(powers[n] == powers[n - 1] for n in blanked)
    assert powers[-1] == powers[399]


def test_lasting_rise_updates_power_from_eighth_blanked_sample():
    blank, powers = front_powers([200] * 400 + [2000] * 200, 24)

    blanked = np.flatnonzero(blank)
    assert list(blanked) == list(range(400, 400 + len(blanked)))
    assert len(blanked) > 8
    assert powers[406] == powers[399]
    assert powers[407] == powers[406] + (((2000 << 4) - powers[406]) >> 6)


# frames at a steady level with impulses

def test_steady_impulses_lost_when_blanked_samples_raise_power():
    import gen_vectors

    folder = CASES / "steady_impulses"
    config = strong_frames_config(folder)
    stream = read_stream(folder)
    want = [read_packets(folder / f"exp_ch{c}.hex") for c in range(4)]
    result = rx.receive(stream, config, (300,) * 4, 80)
    for c in range(4):
        assert [p for frame in result.channels[c].frames for p in frame.packets] == want[c]

    # every sample of the train on channel 2 is blanked, and the earlier
    # rule lets some through
    train = (np.abs(stream[2::4]) >= gen_vectors.TRAIN_COMPONENT[0]).all(axis=1)
    assert train.sum() >= 2 * gen_vectors.TRAIN_IMPULSES
    assert result.channels[2].front.blank[train].all()

    with gen_vectors.power_toward_level():
        earlier = rx.receive(stream, config, (300,) * 4, 80)
    assert not earlier.channels[2].front.blank[train].all()
    for c in range(3):
        got = [p for frame in earlier.channels[c].frames for p in frame.packets]
        assert got[0] == want[c][0]
        assert gen_vectors.psdu_bit_errors(want[c], got) > 0
