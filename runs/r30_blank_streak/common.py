"""Shared helpers of the blanking measurements of run 30, on the project's model."""

import contextlib
import pathlib
import sys

import numpy as np

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL))

from ofdmrx import channel, packets, rx, tx  # noqa: E402
import gen_vectors as gv  # noqa: E402

assert "streak" in pathlib.Path(MODEL / "ofdmrx" / "rx.py").read_text()

NEW_STEP = rx.FrontEnd._blank_step


def cbd_step(front, n):
    """cbd159b: blanked sample moves P toward 4L, at least +1 while 4L > P."""
    m = front.magnitude[n]
    limit = front.blank_thr * max(front.power >> 4, 1)
    if front.blank_thr and n - front.start >= 64 and (m << 2) > limit:
        front.blank[n] = True
        step = ((limit << 2) - front.power) >> 6
        if step == 0 and (limit << 2) > front.power:
            step = 1
        front.power += step
    else:
        front.power += ((m << 4) - front.power) >> 6


def held_step(front, n):
    """593c3c6 (gen_vectors.held_power): blanked sample holds P, no floor of 1."""
    m = front.magnitude[n]
    if front.blank_thr and n - front.start >= 64 and (m << 2) > front.blank_thr * (front.power >> 4):
        front.blank[n] = True
    else:
        front.power += ((m << 4) - front.power) >> 6


RULES = {"new": NEW_STEP, "cbd159b": cbd_step, "593c3c6": held_step}


@contextlib.contextmanager
def rule(name):
    original = rx.FrontEnd._blank_step
    rx.FrontEnd._blank_step = RULES[name]
    try:
        yield
    finally:
        rx.FrontEnd._blank_step = original


def decode(stream, cfg, search, delay, rule_name):
    with rule(rule_name):
        return rx.receive(stream, cfg, [search] * 4, delay)


def exact_count(result, placements):
    """Frames whose packet list (header packet and data) is received exactly."""
    exact = 0
    spurious = 0
    for c in range(4):
        got = [f.packets for f in result.channels[c].frames]
        want = [gv.frame_packets(ch, frame) for ch, _first, frame in placements if ch == c]
        for w in want:
            if w in got:
                exact += 1
        spurious += max(0, len(got) - len(want))
    return exact, spurious


def payload_impulses_logged(frame, rng, link):
    """gen_vectors.payload_impulses with the same rng draws, returning frame-relative samples."""
    hit = []
    position = tx.STF_LENGTH + tx.SLOT * (2 + tx.HEADER_SYMBOLS[frame.option])
    end = len(frame.samples)
    while True:
        position += int(rng.geometric(link.impulse_rate))
        if position >= end:
            return frame, hit
        length = int(rng.integers(link.impulse_length[0], link.impulse_length[1] + 1))
        stop = min(position + length, end)
        amplitude = 10 ** (rng.uniform(*link.impulse_db) / 20)
        frame.samples[position:stop] += amplitude * np.exp(2j * np.pi * rng.random(stop - position))
        hit += list(range(position, stop))
        position = stop
