#!/usr/bin/env python3
"""Stimulus and expected outputs for the fft128 testbench."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from ofdmrx.fft import bit_reverse, pipeline_order  # noqa: E402

DRAIN = 140


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.expected = []
        self.frames = []
        self.tag = 0

    def idle(self, count):
        self.cycles.extend([0] * count)

    def reset(self, count):
        self.cycles.extend([1 << 44] * count)

    def push(self, re, im, first=False, inverse=False, tag=0, counted=False):
        word = (1 << 43) | (int(first) << 42) | (int(inverse) << 41) | (int(counted) << 40)
        word |= (tag & 0xFF) << 32 | (int(re) & 0xFFFF) << 16 | (int(im) & 0xFFFF)
        self.cycles.append(word)

    def frame(self, kind, samples, inverse, stall, cut=False, counted=False, numeric=True):
        self.tag += 1
        tag = self.tag
        re = np.real(samples).astype(np.int64)
        im = np.imag(samples).astype(np.int64)
        for n in range(128):
            self.idle(stall())
            self.push(re[n], im[n], first=(n == 0), inverse=inverse, tag=tag, counted=counted)
        out_re, out_im = pipeline_order(re, im, inverse)
        for t in range(128):
            word = (int(cut) << 59) | (int(t == 0) << 58) | (int(t == 127) << 57) | (int(inverse) << 56)
            word |= tag << 48 | bit_reverse(t) << 40
            word |= (int(out_re[t]) & 0xFFFFF) << 20 | (int(out_im[t]) & 0xFFFFF)
            self.expected.append(word)
        self.frames.append((tag, kind, inverse, re, im, numeric and not cut))

    def zeros(self, count, stall):
        for _ in range(count):
            self.idle(stall())
            self.push(0, 0)


def unpaced():
    return 0


def paced():
    return 1


def make_random_stall(rng):
    def stall():
        draw = rng.random()
        if draw < 0.5:
            return 0
        if draw < 0.75:
            return 1
        if draw < 0.97:
            return int(rng.integers(2, 7))
        return int(rng.integers(20, 400))
    return stall


def tone(amplitude, bin_index, limit):
    n = np.arange(128)
    value = amplitude * np.exp(2j * np.pi * bin_index * n / 128)
    re = np.clip(np.round(value.real), -limit, limit)
    im = np.clip(np.round(value.imag), -limit, limit)
    return re + 1j * im


def growth(bin_index, amplitude):
    # every sample at a corner, turned to add up in one bin
    n = np.arange(128)
    phase = 2 * np.pi * bin_index * n / 128 + np.pi / 4
    return amplitude * (np.where(np.cos(phase) >= 0, 1, -1) + 1j * np.where(np.sin(phase) >= 0, 1, -1))


def random_frame(rng, amplitude):
    re = rng.integers(-amplitude, amplitude + 1, 128)
    im = rng.integers(-amplitude, amplitude + 1, 128)
    return re + 1j * im


def pick_frame(rng):
    kind = rng.choice(["random12", "random15", "random16", "tone", "growth", "qam"])
    if kind == "random12":
        return kind, random_frame(rng, 2047)
    if kind == "random15":
        return kind, random_frame(rng, 16383)
    if kind == "random16":
        return kind, random_frame(rng, 32767)
    if kind == "tone":
        return kind, tone(16383, int(rng.integers(0, 128)), 16383)
    if kind == "growth":
        return kind, growth(int(rng.integers(0, 128)), 32767)
    points = np.array([-3, -1, 1, 3]) * 6000
    frame = np.zeros(128, dtype=complex)
    tones = [k % 128 for k in range(-52, 53) if k != 0]
    frame[tones] = rng.choice(points, len(tones)) + 1j * rng.choice(points, len(tones))
    return kind, frame


def build(seed):
    rng = np.random.default_rng(seed)
    stimulus = Stimulus(rng)
    stall_random = make_random_stall(rng)

    # after reset, unpaced, back to back, first push in the first cycle after release
    stimulus.reset(3)
    impulse = np.zeros(128, dtype=complex)
    impulse[0] = 16383
    stimulus.frame("impulse", impulse, False, unpaced, counted=True)
    stimulus.frame("dc", np.full(128, 16383 + 0j), False, unpaced)
    stimulus.frame("tone", tone(16383, 5, 16383), False, unpaced)
    stimulus.frame("tone16", tone(32767, 93, 32767), True, unpaced)
    stimulus.frame("saturate", np.full(128, 32767 + 32767j), True, unpaced)
    stimulus.frame("impulse", impulse * 2, True, unpaced)

    # bins that land exactly one step past either output limit
    stimulus.frame("limit", np.full(128, 16384 + 0j), False, unpaced)
    below = np.full(128, -16384 + 0j)
    below[::32] = -16385
    stimulus.frame("limit", below, False, unpaced)
    stimulus.frame("limit", np.full(128, 16384j), True, unpaced)
    stimulus.zeros(DRAIN, unpaced)
    stimulus.idle(10)

    # paced at one sample every two cycles, as for forward frames
    stimulus.frame("random15", random_frame(rng, 16383), False, paced, counted=True)
    stimulus.frame("random15", random_frame(rng, 16383), False, paced)
    stimulus.frame("growth", growth(37, 32767), False, paced)
    stimulus.zeros(DRAIN, paced)
    stimulus.idle(7)

    # stalls, gaps shorter and longer than the drain, inverse frames among forward ones
    for _ in range(40):
        kind, samples = pick_frame(rng)
        stimulus.frame(kind, samples, bool(rng.random() < 0.5), stall_random)
        gap = 0 if rng.random() < 0.4 else int(rng.integers(1, 300))
        stimulus.zeros(gap, stall_random)
        if rng.random() < 0.1:
            stimulus.idle(int(rng.integers(50, 500)))

    # -32768 lies outside the range but must still match the model
    wild = random_frame(rng, 32767)
    wild[::5] = -32768 - 32768j
    wild[64::7] = 32767 - 32768j
    stimulus.frame("wrap", wild, True, stall_random, numeric=False)
    stimulus.frame("wrap", wild, False, stall_random, numeric=False)
    stimulus.zeros(DRAIN, stall_random)
    stimulus.idle(20)

    # reset with one frame leaving the pipeline and one entering
    stimulus.frame("random16", random_frame(rng, 32767), False, stall_random, cut=True)
    stimulus.zeros(60, stall_random)
    partial = random_frame(rng, 32767)
    stimulus.tag += 1
    for n in range(50):
        stimulus.idle(stall_random())
        stimulus.push(partial.real[n], partial.imag[n], first=(n == 0), tag=stimulus.tag)
    stimulus.reset(2)
    stimulus.frame("random16", random_frame(rng, 32767), True, unpaced, counted=True)
    stimulus.frame("impulse", impulse, False, stall_random)

    # the last frame leaves with exactly DRAIN zero pushes
    stimulus.zeros(DRAIN, stall_random)
    stimulus.idle(40)

    # Three frames since the last reset, so both frame pointers are odd when
    # the next reset falls with the pipeline empty. A pointer that kept its
    # value would pair the next frame with another frame's tag.
    stimulus.frame("tone", tone(16383, 17, 16383), False, unpaced)
    stimulus.zeros(DRAIN, unpaced)
    stimulus.idle(10)
    stimulus.reset(2)
    stimulus.frame("random15", random_frame(rng, 16383), True, stall_random)
    stimulus.zeros(DRAIN, stall_random)
    stimulus.idle(40)
    return stimulus


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    stimulus = build(args.seed)
    (args.out / "stimulus.hex").write_text("".join(f"{w:012x}\n" for w in stimulus.cycles))
    (args.out / "expected.hex").write_text("".join(f"{w:016x}\n" for w in stimulus.expected))
    tags, kinds, inverse, re, im, numeric = zip(*stimulus.frames)
    np.savez(args.out / "frames.npz", tag=np.array(tags), kind=np.array(kinds), inverse=np.array(inverse),
             re=np.array(re), im=np.array(im), numeric=np.array(numeric))
    print(f"{len(stimulus.cycles)} cycles, {len(stimulus.frames)} frames, {len(stimulus.expected)} outputs")


if __name__ == "__main__":
    main()
