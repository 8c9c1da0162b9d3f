#!/usr/bin/env python3
"""Stimulus and expected results for the front-end unit test.

The reference follows the front-end rules of the specification directly:
sign autocorrelation summed over the last 32 lags, a running power
estimate, the blank decision and the slot windows.
"""
import random
import sys
from pathlib import Path

SAMPLES_PER_CHANNEL = 3600
CHANNELS = 4
QUIET_START = 2550
QUIET_END = 2750
STEADY_START = 3000


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def sign_pair(i, q):
    return (1 if i >= 0 else -1, 1 if q >= 0 else -1)


class Channel:
    def __init__(self):
        self.restart = True
        self.tracking = False

    def start_search(self, blank_thr):
        self.power = 0
        self.streak = 0
        self.seen = 0
        self.signs = []
        self.lags = []
        self.run = 0
        self.tracking = False
        self.blank_thr = blank_thr
        self.restart = False


def reference(stream, controls, stops):
    """stream: list of (sync, i, q); controls: per-sample dicts; stops:
    (channel, n) pairs, the channel being stopped at its n-th slot report."""
    channels = [Channel() for _ in range(CHANNELS)]
    samples, writes, symbols, blanks = [], [], [], []
    reports = [0] * CHANNELS
    counter = 0
    pending_stops = set(stops)
    for n, (sync, i, q) in enumerate(stream):
        ctrl = controls[n]
        counter = 0 if sync else (counter + 1) % 4
        chan = counter
        for c in range(CHANNELS):
            if ctrl['stop'] >> c & 1 or ctrl['halt'] or not ctrl['chan_en'] >> c & 1:
                channels[c].restart = True
                channels[c].tracking = False
        if ctrl['discard']:
            continue
        samples.append((chan, i, q))
        if ctrl['halt'] or not ctrl['chan_en'] >> chan & 1:
            continue
        ch = channels[chan]
        if ch.restart:
            ch.start_search(ctrl['blank_thr'])
        elif ch.tracking and ch.offset == 0:
            ch.blank_thr = ctrl['blank_thr']

        # blanking and power
        magnitude = abs(i) + abs(q)
        limit = ch.blank_thr * max(ch.power >> 4, 1)
        blank = ch.blank_thr != 0 and ch.seen >= 64 and (magnitude << 2) > limit
        if blank:
            blanks.append(chan)
        if not blank or ch.streak == 7:
            ch.power += ((magnitude << 4) - ch.power) >> 6
        ch.streak = min(ch.streak + 1, 7) if blank else 0

        # sign autocorrelation
        s = sign_pair(i, q)
        if ch.seen >= 64:
            past = ch.signs[ch.seen - 32]
            lag = s[0] * past[0] + s[1] * past[1]
        else:
            lag = 0
        ch.signs.append(s)
        ch.lags.append(lag)
        corr = sum(ch.lags[-32:])

        if not ch.tracking:
            if ch.run == 64 and corr < ctrl['stf_thr']:
                ch.tracking = True
                ch.offset = 13
                ch.slot = 0
            elif corr >= ctrl['stf_thr']:
                ch.run = min(ch.run + 1, 64)
            else:
                ch.run = 0
        else:
            offset = ch.offset
            if 24 <= offset <= 151:
                addr = (ch.slot % 2) * 128 + offset - 24
                if blank:
                    data = 0x80000000
                else:
                    data = ((i & 0x7FFF) << 15) | (q & 0x7FFF)
                writes.append((chan, addr, data))
            if offset == 151:
                symbols.append((chan, ch.slot, ch.slot % 2))
                if (chan, reports[chan]) in pending_stops:
                    pending_stops.discard((chan, reports[chan]))
                    ch.restart = True
                    ch.tracking = False
                reports[chan] += 1
            if offset == 159:
                ch.offset = 0
                ch.slot += 1
            else:
                ch.offset = offset + 1
        ch.seen += 1
    return samples, writes, symbols, blanks, pending_stops


def build_stream(rng):
    """Per-channel plans, interleaved in rotation."""
    stf_base = [(rng.choice([-1, 1]) * 700, rng.choice([-1, 1]) * 700) for _ in range(32)]

    def noise(length, sigma):
        return [(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(length)]

    def stf(sigma=60.0, scale=1.0):
        return [(stf_base[k % 32][0] * scale + rng.gauss(0, sigma),
                 stf_base[k % 32][1] * scale + rng.gauss(0, sigma)) for k in range(640)]

    plans = [
        noise(150, 120) + stf() + noise(1100, 500) + stf() + noise(500, 450),
        noise(100, 150) + stf() + noise(800, 500) + stf(scale=0.6) + noise(900, 400),
        noise(350, 100) + stf() + noise(1110, 500) + stf() + noise(500, 500),
        noise(120, 120) + stf() + noise(1340, 500) + stf() + noise(500, 500),
    ]
    for c in range(CHANNELS):
        plan = plans[c]
        plan = (plan + noise(STEADY_START, 120))[:STEADY_START]
        # impulses of one to four samples
        position = 0
        while True:
            position += rng.randint(40, 160)
            if position >= STEADY_START - 4:
                break
            for k in range(rng.randint(1, 4)):
                plan[position + k] = (rng.choice([-1, 1]) * rng.uniform(1400, 2200),
                                      rng.choice([-1, 1]) * rng.uniform(900, 2200))
        # quiet input without impulses after a restart, then a lasting rise in level
        if c == 3:
            plan[QUIET_START:QUIET_END] = noise(QUIET_END - QUIET_START, 1.5)
            plan[QUIET_END:] = noise(STEADY_START - QUIET_END, 500)
        plans[c] = [(clip12(i), clip12(q)) for i, q in plan]

    # Channel 2 restarts on a steady level. Impulses of one to seven samples
    # must leave P unchanged, so the probe after each is still blanked. In the
    # lasting rise at the end P follows from the eighth blanked sample on.
    def steady(length, level):
        return [(rng.choice([-1, 1]) * level, rng.choice([-1, 1]) * level) for _ in range(length)]

    tail = steady(256, 100)
    for length in range(1, 8):
        tail += steady(length, 1500) + steady(1, 100) + steady(1, 700) + steady(24, 100)
    tail += steady(4, 1500) + steady(1, 100) + steady(4, 1500) + steady(1, 100)
    tail += steady(1, 700) + steady(24, 100)
    tail += steady(SAMPLES_PER_CHANNEL - STEADY_START - len(tail), 1000)
    for c in range(CHANNELS):
        if c == 2:
            plans[c] += tail
        else:
            plans[c] += [(clip12(i), clip12(q)) for i, q in noise(len(tail), 500)]

    stream = []
    for n in range(SAMPLES_PER_CHANNEL * CHANNELS):
        sync = 1 if n % 4 == 0 else 0
        # one lost sync edge costs nothing while the rotation holds
        if n == 4 * 1500:
            sync = 0
        i, q = plans[n % 4][n // 4]
        stream.append((sync, i, q))
    return stream


def build_controls(total):
    controls = []
    for n in range(total):
        ctrl = {'discard': 0, 'halt': 0, 'chan_en': 0xF, 'blank_thr': 24,
                'stf_thr': 40, 'stop': 0}
        if n < 4 * 150:
            ctrl['chan_en'] = 0xB
        if 4 * 700 <= n < 4 * 720:
            ctrl['discard'] = 1
        if 4 * 2050 + 2 <= n < 4 * 2080 + 1:
            ctrl['halt'] = 1
        if 4 * 1900 <= n < 4 * 1950:
            ctrl['chan_en'] = 0xB
        if n >= 4 * 400:
            ctrl['blank_thr'] = 255
        if n >= 4 * 1000:
            ctrl['blank_thr'] = 0
        if n >= 4 * 1400:
            ctrl['blank_thr'] = 100
        if n >= 4 * 2400:
            ctrl['blank_thr'] = 24
        if n >= 4 * QUIET_START - 4:
            ctrl['blank_thr'] = 12
        if n >= 4 * 2200:
            ctrl['stf_thr'] = 50
        if n == 4 * 1300 + 1:
            ctrl['stop'] = 0x2
        if n == 4 * QUIET_START - 1:
            ctrl['stop'] = 0x8
        if n >= 4 * STEADY_START:
            ctrl['blank_thr'] = 24
        if n == 4 * STEADY_START + 2:
            ctrl['stop'] = 0x4
        controls.append(ctrl)
    return controls


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else '.')
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(15)
    stream = build_stream(rng)
    controls = build_controls(len(stream))
    stops = [(0, 4), (2, 3)]
    samples, writes, symbols, blanks, unused = reference(stream, controls, stops)
    if unused:
        sys.exit(f'stop points never reached: {sorted(unused)}')

    with open(out / 'stim.hex', 'w') as f:
        for (sync, i, q), ctrl in zip(stream, controls):
            word = (sync << 49) | ((i & 0xFFF) << 37) | ((q & 0xFFF) << 25)
            word |= ctrl['discard'] << 24 | ctrl['halt'] << 23 | ctrl['chan_en'] << 19
            word |= ctrl['blank_thr'] << 11 | ctrl['stf_thr'] << 4 | ctrl['stop']
            f.write(f'{word:013x}\n')
    with open(out / 'exp_smp.hex', 'w') as f:
        for chan, i, q in samples:
            f.write(f'{chan << 24 | (i & 0xFFF) << 12 | (q & 0xFFF):07x}\n')
    with open(out / 'exp_wr.hex', 'w') as f:
        for chan, addr, data in writes:
            f.write(f'{chan << 40 | addr << 32 | data:011x}\n')
    with open(out / 'exp_sym.hex', 'w') as f:
        for chan, slot, half in symbols:
            f.write(f'{chan << 13 | slot << 1 | half:04x}\n')
    with open(out / 'exp_blank.hex', 'w') as f:
        for chan in blanks:
            f.write(f'{chan:x}\n')
    with open(out / 'stops.hex', 'w') as f:
        for chan, slot in stops:
            f.write(f'{chan << 12 | slot:04x}\n')
    with open(out / 'counts.hex', 'w') as f:
        for count in (len(stream), len(samples), len(writes), len(symbols), len(blanks), len(stops)):
            f.write(f'{count:08x}\n')
    print(f'samples {len(stream)} taken {len(samples)} writes {len(writes)} '
          f'symbols {len(symbols)} blanked {len(blanks)}')
    for chan in range(CHANNELS):
        slots = [s for c, s, _ in symbols if c == chan]
        print(f'  channel {chan}: slots reported {slots}, blanked {blanks.count(chan)}')


if __name__ == '__main__':
    main()
