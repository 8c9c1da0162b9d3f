"""Part 1a: a strong frame after idle receiver noise, by BLANK_THR.

Stream per (seed, level): rng = np.random.default_rng(seed); one frame
tx.build_frame(1, 2, 3 random bytes, seed_index=2) placed at sample 1100 on
channels 0, 1 and 2; gen_vectors.quiet_stream(4 * (1100 + frame + 304), ...,
rng, levels (L, L, L, 0), idle noise (1, 2, 8, 8) LSB rms per component), so
channel c has idle Gaussian noise of 1, 2 or 8 LSB rms per component and the
frame at L LSB rms per component on top of it. Receiver: option 1,
SOFT_SHIFT 0x12, STF_THR 0x28, chan_en 0x7, search start 300 (800 samples
before the frame), restart delay 1.
"""

import json
import sys
import time

import numpy as np

from common import decode, gv, rx, tx

THRESHOLDS = (0, 4, 6, 7, 8, 9, 10, 12, 16, 24, 32)
LEVELS = (350, 450)
NOISE = (1.0, 2.0, 8.0, 8.0)
SEEDS = range(10)
RULE_NAMES = ("new", "cbd159b")
FIRST = 1100


def build(seed, level):
    rng = np.random.default_rng(seed)
    frame = tx.build_frame(1, 2, gv.psdu(rng, 3), 2)
    placements = [(c, FIRST, frame) for c in range(3)]
    slots = 4 * (FIRST + len(frame.samples) + 304)
    stream = gv.quiet_stream(slots, placements, rng, (level, level, level, 0.0), NOISE)
    return stream, frame


def outcome(frames, want, c):
    if not frames:
        return "none"
    for f in frames:
        if f.packets == want:
            return "exact"
    first = frames[0]
    if first.packets and first.packets[0][0] == 0x40 + c:
        return "header_error"
    if first.packets and first.packets[0] == want[0]:
        return "payload_wrong"
    return "other"


def main():
    t_start = time.time()
    out = {}
    streams = {(seed, level): build(seed, level) for seed in SEEDS for level in LEVELS}
    for thr in THRESHOLDS:
        for name in RULE_NAMES if thr else ("new",):
            cfg = rx.Config(option=(1, 1, 1, 1), soft_shift=0x12, blank_thr=thr, stf_thr=0x28, chan_en=0x7)
            for level in LEVELS:
                tally = {c: {} for c in range(3)}
                blanked = {c: [] for c in range(3)}
                for seed in SEEDS:
                    stream, frame = streams[(seed, level)]
                    result = decode(stream, cfg, 300, 1, name)
                    for c in range(3):
                        want = gv.frame_packets(c, frame)
                        kind = outcome(result.channels[c].frames, want, c)
                        tally[c][kind] = tally[c].get(kind, 0) + 1
                        blank = result.channels[c].front.blank
                        blanked[c].append(int(blank[FIRST:FIRST + len(frame.samples)].sum()))
                for c in range(3):
                    key = f"{thr},{name},{level},{NOISE[c]}"
                    out[key] = dict(tally=tally[c], blanked_in_frame=blanked[c],
                                    frame_samples=len(frame.samples))
                    print(f"BLANK_THR {thr:2d} rule {name:7s} level {level} idle {NOISE[c]:.0f}: "
                          f"exact {tally[c].get('exact', 0)}/10 {tally[c]} blanked in frame "
                          f"min {min(blanked[c])} median {int(np.median(blanked[c]))} max {max(blanked[c])} "
                          f"of {len(frame.samples)}", flush=True)
    out["wall_s"] = time.time() - t_start
    with open(sys.argv[1], "w") as f:
        json.dump(out, f)


if __name__ == "__main__":
    main()
