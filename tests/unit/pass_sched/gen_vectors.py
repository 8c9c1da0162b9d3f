#!/usr/bin/env python3
"""Vectors for the pass_sched unit bench, one folder per run.

    python3 gen_vectors.py OUT_DIR RUN      RUN is decode, load, bist or hold

Frames come from the reference model's transmitter. The bench plays the front
end: it writes each slot's 128-sample window into the sample memory (blanked
samples as zero words with the flag) and reports the slot after the last one.
The expected packets are the model's three-pass decode of the same windows, with
the bits that pass 3 releases.

events.hex  one event a line, in cycle order: [87:56] cycle, [55:52] kind
            (1 sample write, 2 slot report, 3 first write of a frame,
            4 bist request, 5 channel enables from [3:0] of the data),
            [51:48] channel,
            [47:32] address or slot (bit 12 is the half), [31:0] data
expect<c>.hex  packet bytes of channel c: [8] first byte of a packet, [7:0]
            byte; 200 and 300 enclose a frame that a BIST or a disable may cut
            short, after a BIST with a frame aborted packet; FFF ends
config.hex  [3:0] option per channel, [8:4] soft shift, [31:16] front-end stops
            expected per channel, four bits each
"""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from ofdmrx import packets, rx, tx  # noqa: E402

RMS = 128.0
SOFT_SHIFT = 13
SNR_DB = 26.0
FIRST_CYCLE = 200
SAMPLE_CYCLES = 100
CHANNEL_CYCLES = 25
WINDOW_START = 24

# payload symbols whose first pass differed from the third, and all payload symbols
REPAIRED = [0, 0]


def window_words(i, q, flags):
    words = []
    for n in range(128):
        if flags[n]:
            words.append(1 << 31)
        else:
            words.append((int(i[n]) & 0x7FFF) << 15 | (int(q[n]) & 0x7FFF))
    return words


def received(frame, rng, taps, impulse_rate):
    """12-bit I and Q of a frame after the channel, and the blank flags."""
    taps = np.asarray(taps, dtype=complex)
    taps = taps / np.sqrt(np.sum(np.abs(taps) ** 2))
    faded = np.convolve(frame.samples, taps)[:len(frame.samples)]
    noise = (rng.standard_normal(len(faded)) + 1j * rng.standard_normal(len(faded)))
    signal = RMS * faded + noise * RMS / np.sqrt(2) / 10 ** (SNR_DB / 20)
    i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    flags = np.zeros(len(i), dtype=bool)
    position = 0
    while impulse_rate > 0:
        position += int(rng.geometric(impulse_rate))
        if position >= len(i):
            break
        length = int(rng.integers(1, 5))
        flags[position:position + length] = True
        position += length
    i[flags] = 0
    q[flags] = 0
    return i, q, flags


def model_decode(channel, frame, windows):
    """Packets and decoded PSDU of one frame from its stored windows, under the release rule."""
    option = frame.option
    tones = rx.Tones(option)
    h = None
    for slot in (0, 1):
        y_re, y_im = rx.transform(windows[slot][0], windows[slot][1], False)
        h = rx.estimate(y_re, y_im, tones, h)

    header_rate = tx.Rate(option, 0)
    count = tx.HEADER_SYMBOLS[option]
    trellis = rx.Trellis(rx.release_window(header_rate))
    metrics = rx.zero_start()
    history = 0
    header = []
    for index in range(count):
        last = index == count - 1
        symbol = rx.decode_symbol(windows[2 + index], h, tones, header_rate, SOFT_SHIFT,
                                  rx.zero_start() if index == 0 else metrics, last, history)
        release = trellis.job(symbol.pairs[-1], count * header_rate.dbps - 1 if last else None)
        metrics = symbol.metrics
        history = release.start_state
        header += [int(b) for b in release.bits]
    ok, mcs, length, seed_index = tx.parse_header(header)
    if not ok:
        return [packets.header_error(channel, header)], None, 2 + count
    result = [packets.frame_header(channel, mcs, length, seed_index)]
    rate = tx.Rate(option, mcs)
    symbols = tx.payload_symbols(length, rate)
    scramble = tx.pn9(tx.SEEDS[seed_index], symbols * rate.dbps)
    total_bits = 8 * length
    trellis = rx.Trellis(rx.release_window(rate))
    history = 0
    data = []
    for index in range(symbols):
        final = index == symbols - 1
        symbol = rx.decode_symbol(windows[2 + count + index], h, tones, rate, SOFT_SHIFT,
                                  rx.zero_start() if index == 0 else metrics, False, history)
        release = trellis.job(symbol.pairs[-1], total_bits + 5 if final else None)
        metrics = symbol.metrics
        REPAIRED[0] += int(np.any(symbol.bits[0] != symbol.bits[-1]))
        REPAIRED[1] += 1
        history = release.start_state
        first = release.first
        end = min(first + len(release.bits), total_bits)
        plain = release.bits[:max(end - first, 0)] ^ scramble[first:max(end, first)]
        data += [int(b) for b in plain]
        result.append(packets.symbol_data(channel, index, plain, final))
    psdu = bytes(packets.pack_bits(data))
    return result, psdu, 2 + count + symbols


class Run:
    def __init__(self):
        self.events = []
        self.expect = [[] for _ in range(4)]
        self.options = [1, 1, 1, 1]
        self.stops = [0, 0, 0, 0]

    def add_frame(self, channel, first_sample, frame, rng, taps=(1.0,), impulse_rate=3 / 160,
                  extra_slots=1, cut=False, stop=True):
        """Place a frame whose LTF starts at first_sample of the channel."""
        i, q, flags = received(frame, rng, taps, impulse_rate)
        stf = tx.STF_LENGTH
        windows = []
        for slot in range(frame.slots):
            start = stf + 160 * slot + WINDOW_START
            windows.append((i[start:start + 128], q[start:start + 128], flags[start:start + 128]))
        result, psdu, slots = model_decode(channel, frame, windows)
        if frame.header_ok and psdu != frame.psdu:
            raise ValueError("model does not decode the frame")
        self.options[channel] = frame.option
        self.stops[channel] += int(stop)

        # the front end goes on storing slots until it is stopped
        noise = rng.integers(-200, 200, size=(extra_slots, 2, 128))
        for slot in range(frame.slots + extra_slots):
            if slot < frame.slots:
                words = window_words(*windows[slot])
            else:
                words = window_words(noise[slot - frame.slots, 0], noise[slot - frame.slots, 1],
                                     np.zeros(128, dtype=bool))
            half = slot % 2
            for n in range(128):
                sample = first_sample + 160 * slot + WINDOW_START + n
                cycle = FIRST_CYCLE + SAMPLE_CYCLES * sample + CHANNEL_CYCLES * channel
                kind = 3 if slot == 0 and n == 0 else 1
                self.events.append((cycle, kind, channel, half * 128 + n, words[n]))
            cycle += 1
            self.events.append((cycle, 2, channel, half << 12 | slot, 0))

        if cut:
            self.expect[channel].append(0x200)
        for packet in result:
            for index, byte in enumerate(packet):
                self.expect[channel].append((0x100 if index == 0 else 0) | byte)
        if cut:
            self.expect[channel].append(0x300)
        return first_sample + 160 * (frame.slots + extra_slots)

    def bist(self, cycle):
        self.events.append((cycle, 4, 0, 0, 0))

    def enables(self, cycle, value):
        self.events.append((cycle, 5, 0, 0, value))

    def cut(self, channel, cycle):
        self.events = [e for e in self.events if e[0] < cycle or e[2] != channel or e[1] > 3]

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        self.events.sort(key=lambda e: (e[0], e[2]))
        with open(folder / "events.hex", "w") as out:
            for cycle, kind, channel, arg, data in self.events:
                out.write(f"{cycle:08x}{kind:01x}{channel:01x}{arg:04x}{data:08x}\n")
            out.write("f" * 22 + "\n")
        for c in range(4):
            with open(folder / f"expect{c}.hex", "w") as out:
                for value in self.expect[c]:
                    out.write(f"{value:03x}\n")
                out.write("fff\n")
        option_bits = sum((o - 1) << c for c, o in enumerate(self.options))
        with open(folder / "config.hex", "w") as out:
            stops = sum(n << (4 * c) for c, n in enumerate(self.stops))
            out.write(f"{stops << 16 | SOFT_SHIFT << 4 | option_bits:08x}\n")


def psdu(rng, length):
    return bytes(rng.integers(0, 256, size=length, dtype=np.int64).tolist())


def frame_of(rng, option, mcs, length, hcs_flip=0):
    return tx.build_frame(option, mcs, psdu(rng, length), int(rng.integers(0, 4)), hcs_flip)


def run_decode(seed):
    rng = np.random.default_rng(seed)
    run = Run()
    gap = 400
    # option 1 at MCS6, then MCS2
    start = run.add_frame(0, 100, frame_of(rng, 1, 6, 60), rng, taps=(1.0, 0.3j), impulse_rate=6 / 160)
    run.add_frame(0, start + gap, frame_of(rng, 1, 2, 20), rng)
    # option 2 at MCS0, then a single payload symbol at MCS6
    start = run.add_frame(1, 130, frame_of(rng, 2, 0, 6), rng, taps=(0.9, -0.2))
    run.add_frame(1, start + gap, frame_of(rng, 2, 6, 10), rng, impulse_rate=6 / 160, extra_slots=2)
    # option 1 at MCS4, then a header that fails its check
    start = run.add_frame(2, 90, frame_of(rng, 1, 4, 30), rng)
    run.add_frame(2, start + gap, frame_of(rng, 1, 1, 12, hcs_flip=0x21), rng, extra_slots=3)
    # option 2 at MCS5, then MCS1
    start = run.add_frame(3, 110, frame_of(rng, 2, 5, 25), rng, taps=(1.0, 0.25 - 0.2j))
    run.add_frame(3, start + gap, frame_of(rng, 2, 1, 10), rng)
    return run


def run_load(seed):
    """Four channels at option 1 MCS6, symbols ending 25 cycles apart."""
    rng = np.random.default_rng(seed)
    run = Run()
    for c in range(4):
        run.add_frame(c, 100, frame_of(rng, 1, 6, 330), rng, taps=(1.0, 0.2 - 0.1j))
    return run


def run_bist(seed):
    """A BIST request cuts four frames in flight; new frames follow it."""
    rng = np.random.default_rng(seed)
    run = Run()
    options = (1, 2, 1, 2)
    mcs = (6, 3, 5, 0)
    for c in range(4):
        run.add_frame(c, 100 + 7 * c, frame_of(rng, options[c], mcs[c], 200), rng, cut=True,
                      extra_slots=0, stop=False)
    bist_sample = 100 + 160 * 9
    bist_cycle = FIRST_CYCLE + SAMPLE_CYCLES * bist_sample
    for c in range(4):
        run.cut(c, bist_cycle)
    run.bist(bist_cycle)
    restart = bist_sample + 300
    ends = [run.add_frame(c, restart + 11 * c, frame_of(rng, options[c], mcs[c], 200 if c == 2 else 40),
                          rng, cut=(c == 2)) for c in range(4)]

    # channel 2 is switched off in its fourth payload slot, then on again
    off_cycle = FIRST_CYCLE + SAMPLE_CYCLES * (restart + 22 + 160 * 8 + 60)
    run.cut(2, off_cycle)
    run.enables(off_cycle, 0xB)
    run.enables(off_cycle + 3000, 0xF)
    run.add_frame(2, max(ends) + 100, frame_of(rng, 1, 3, 24), rng)
    return run


def run_hold(seed):
    """Option 1 MCS6 beside option 2 MCS0, whose third passes can follow the long ones at once and
    reach their snapshot step while the end metrics of the job before are still in the bank."""
    rng = np.random.default_rng(seed)
    run = Run()
    run.add_frame(0, 100, frame_of(rng, 1, 6, 330), rng, taps=(1.0, 0.2 - 0.1j))
    run.add_frame(1, 100, frame_of(rng, 2, 0, 30), rng, taps=(0.9, -0.2))
    run.add_frame(2, 100, frame_of(rng, 1, 6, 330), rng)
    run.add_frame(3, 100, frame_of(rng, 2, 0, 30), rng, impulse_rate=6 / 160)
    return run


RUNS = {"decode": run_decode, "load": run_load, "bist": run_bist, "hold": run_hold}


def main():
    folder = pathlib.Path(sys.argv[1])
    name = sys.argv[2]
    seed = 1
    while True:
        REPAIRED[0] = 0
        REPAIRED[1] = 0
        try:
            run = RUNS[name](seed)
            break
        except ValueError:
            seed += 1
    run.write(folder)
    print(f"{name}: seed {seed}, {len(run.events)} events, "
          f"{REPAIRED[0]} of {REPAIRED[1]} payload symbols corrected after the first pass")


if __name__ == "__main__":
    main()
