import functools
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from ofdmrx import channel, rx, tx  # noqa: E402

HISTORY_VALUES = 72
LARGEST_PACKET_BITS = 336


def window_of(rate):
    return 36 if rate.rate == 2 else 54


def kept_count(first, steps, rate):
    if rate.rate == 2:
        return 2 * steps
    return sum(2 if n % 3 == 0 else 1 for n in range(first, first + steps))


# soft pairs of a coded trellis

def noisy_pairs(bits, rate, rng, sigma=9.0):
    """Soft pairs of every symbol, with zeros where rate 3/4 punctures."""
    coded, _ = tx.encode(bits)
    kept = np.zeros((len(bits), 2), dtype=bool)
    for n, branch in tx.kept_positions(len(bits), rate.rate):
        kept[n, branch] = True
    noise = sigma * rng.standard_normal(coded.shape)
    soft = np.clip(np.round(8 * (2 * coded - 1) + noise), -15, 15)
    soft = np.where(kept, soft, 0).astype(np.int64)
    return [soft[n:n + rate.dbps] for n in range(0, len(bits), rate.dbps)]


def continuous_release(symbols, window, tail_end):
    """One decoding of the whole trellis, traced back at each symbol end."""
    metrics = rx.zero_start()
    decisions = []
    releases = []
    dbps = len(symbols[0])
    for index, pairs in enumerate(symbols):
        symbol_decisions, _, metrics = rx.add_compare_select(pairs, metrics)
        decisions.append(symbol_decisions)
        trellis = np.concatenate(decisions)
        first = max(0, index * dbps - window)
        if index == len(symbols) - 1:
            bits = rx.traceback(trellis, 0, tail_end)[first:]
        else:
            end = max(0, (index + 1) * dbps - window)
            bits = rx.traceback(trellis, rx.best_state(metrics))[first:end]
        releases.append((first, list(bits), metrics))
    return releases


def trellis_cases():
    cases = []
    for option in (1, 2):
        cases.append((option, 0, tx.HEADER_SYMBOLS[option], 35, "header"))
        for mcs in range(7):
            rate = tx.Rate(option, mcs)
            for count in range(1, 8):
                lengths = [n for n in range(1, 400) if tx.payload_symbols(n, rate) == count]
                for length in sorted({min(lengths), max(lengths)} if lengths else set()):
                    cases.append((option, mcs, count, 8 * length + 5, f"{length}B"))
    return cases


@pytest.mark.parametrize("option,mcs,count,tail_end,label", trellis_cases())
def test_release_matches_continuous_decoding(option, mcs, count, tail_end, label):
    rate = tx.Rate(option, mcs)
    window = window_of(rate)
    rng = np.random.default_rng(1000 * option + 100 * mcs + 10 * count + tail_end % 7)
    bits = rng.integers(0, 2, count * rate.dbps)
    bits[tail_end - 5:tail_end + 1] = 0
    symbols = noisy_pairs(bits, rate, rng)

    trellis = rx.Trellis(window)
    released = []
    wanted = continuous_release(symbols, window, tail_end)
    for index, (pairs, want) in enumerate(zip(symbols, wanted)):
        last = index == count - 1
        release = trellis.job(pairs, tail_end if last else None)
        assert (release.first, list(release.bits)) == want[:2]
        assert np.array_equal(release.metrics, want[2])
        kept = kept_count(trellis.decoded - len(trellis.history), len(trellis.history), rate)
        assert kept <= HISTORY_VALUES
        if rate.rate == 3:
            assert release.first % 3 == 0
        if not last:
            assert release.first + len(release.bits) <= tail_end - 5
        released += [release.first + n for n in range(len(release.bits))]
    assert released == list(range(tail_end + 1))
    assert tail_end - 5 - max(0, (count - 1) * rate.dbps - window) <= LARGEST_PACKET_BITS


def test_symbol_rule_is_a_zero_window():
    rate = tx.Rate(2, 0)
    rng = np.random.default_rng(7)
    bits = rng.integers(0, 2, 5 * rate.dbps)
    symbols = noisy_pairs(bits, rate, rng)
    trellis = rx.Trellis(0)
    metrics = rx.zero_start()
    for index, pairs in enumerate(symbols):
        release = trellis.job(pairs)
        want, metrics = rx.viterbi(pairs, metrics, False)
        assert release.first == index * rate.dbps
        assert list(release.bits) == list(want)


# bit errors of both rules on noisy frames

SCENARIOS = {
    "opt2_mcs0": dict(option=2, mcs=0, length=20, frames=20, snr_db=-5.5, seed=5),
    "opt1_mcs6": dict(option=1, mcs=6, length=215, frames=24, snr_db=13.0, seed=5),
}


class Outcome:
    def __init__(self):
        self.header_failures = 0
        self.frames_wrong = 0
        self.bit_errors = 0
        self.late_errors = 0
        self.received = []


@functools.lru_cache(maxsize=None)
def decode_scenario(name):
    """Frames of one scenario through the receiver with either release rule."""
    plan = SCENARIOS[name]
    rng = np.random.default_rng(plan["seed"])
    sent = []
    position = 200
    for index in range(plan["frames"]):
        psdu = bytes(rng.integers(0, 256, plan["length"]).tolist())
        frame = tx.build_frame(plan["option"], plan["mcs"], psdu, index % 4)
        sent.append((position, frame))
        position += len(frame.samples) + 400
    link = channel.Link(snr_db=plan["snr_db"])
    i, q = channel.channel_samples(position, sent, link, 128.0, rng, [])

    rate = tx.Rate(plan["option"], plan["mcs"])
    outcomes = {}
    for release in ("symbol", "window"):
        config = rx.Config((plan["option"],) * 4, soft_shift=13, blank_thr=0, stf_thr=36,
                           release=release)
        receiver = rx.ChannelReceiver(0, i, q, config)
        outcome = Outcome()
        for start, frame in sent:
            received = receiver.receive(start + tx.STF_LENGTH, len(i))
            outcome.received.append(received)
            if not received.header_ok or received.length != len(frame.psdu):
                outcome.header_failures += 1
                continue
            want = np.array([(byte >> k) & 1 for byte in frame.psdu for k in range(8)])
            got = []
            for packet in received.packets[1:]:
                count = packet[2] << 8 | packet[3]
                got += [(byte >> k) & 1 for byte in packet[4:] for k in range(8)][:count]
            wrong = np.nonzero(np.array(got) != want)[0]
            outcome.frames_wrong += len(wrong) > 0
            outcome.bit_errors += len(wrong)
            outcome.late_errors += int(np.sum(wrong % rate.dbps >= rate.dbps - window_of(rate)))
        outcomes[release] = outcome
    return outcomes


@pytest.mark.parametrize("name", SCENARIOS)
def test_window_rule_has_fewer_errors(name):
    """Bit errors of the symbol rule and the window rule on the same frames.

    The receiver starts at each frame's true LTF, with no impulses and
    blanking off, over a flat link at the channel model's sample SNR. With
    seed 5 (pytest -s prints these lines):

    frames                      SNR      rule    headers  frames  bit     in the
                                                 failed   wrong   errors  last W
    20 of 20 B, option 2 MCS0   -5.5 dB  symbol  3        9       36      36
                                         window  0        0       0       0
    24 of 215 B, option 1 MCS6  13.0 dB  symbol  0        8       34      34
                                         window  0        0       0       0

    Payload bit errors count only frames whose header passed. The last column
    counts errors in the last W bit positions of a symbol, where the symbol
    rule decides a bit with fewer than W later steps. At option 2 MCS0 that
    is every position.
    """
    outcomes = decode_scenario(name)
    plan = SCENARIOS[name]
    for release, outcome in outcomes.items():
        print(f"{name} {plan['snr_db']} dB {release}: headers failed {outcome.header_failures}, "
              f"frames wrong {outcome.frames_wrong}, bit errors {outcome.bit_errors}, "
              f"in the last W {outcome.late_errors}")
    old, new = outcomes["symbol"], outcomes["window"]
    assert old.bit_errors > 0
    assert new.bit_errors < old.bit_errors
    assert new.header_failures <= old.header_failures


@pytest.mark.parametrize("name", SCENARIOS)
def test_receiver_releases_continuous_decoding(name):
    plan = SCENARIOS[name]
    rate = tx.Rate(plan["option"], plan["mcs"])
    header_rate = tx.Rate(plan["option"], 0)
    for received in decode_scenario(name)["window"].received:
        header_symbols = tx.HEADER_SYMBOLS[plan["option"]]
        header = [symbol.pairs[-1] for symbol in received.symbols[:header_symbols]]
        want = continuous_release(header, window_of(header_rate), 35)
        assert received.header_bits == want[-1][1]
        if not received.header_ok:
            continue
        payload = [symbol.pairs[-1] for symbol in received.symbols[header_symbols:]]
        want = continuous_release(payload, window_of(rate), 8 * received.length + 5)
        for symbol, (first, bits, _metrics) in zip(received.symbols[header_symbols:], want):
            assert symbol.release.first == first
            assert list(symbol.release.bits) == bits
