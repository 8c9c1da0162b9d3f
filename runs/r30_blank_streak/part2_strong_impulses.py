"""Part 2: payload impulses in frames at strong levels, BLANK_THR 24.

Stream per (seed, level): rng = np.random.default_rng(seed); for channel c = 0..3
two frames, each tx.build_frame(1, 2, 40 random bytes, seed_index=c) with
impulses added to its payload by gen_vectors.payload_impulses' own draws
(Link(impulse_rate=2.5/160) defaults: 1 to 4 samples, 10 to 30 dB above the
unit-RMS frame), the first at sample 1100, the second 320 samples after the
first one's end; then gen_vectors.quiet_stream(slots, placements, rng, level,
8 LSB rms idle noise per component), so the frames are at `level` LSB rms per
component. The same seed gives the same bytes and impulses at every level.
Receiver: option 1, BLANK_THR 24, STF_THR 0x28, search start 300, restart
delay 1, SOFT_SHIFT from a calibration on the same frames without impulses.
"""

import json
import sys
import time

import numpy as np

from common import channel, decode, exact_count, gv, payload_impulses_logged, rx, tx

LEVELS = (128, 200, 260, 300, 350, 400, 410, 420, 430, 450, 500, 600)
SEEDS = tuple(range(10))
RULE_NAMES = ("new", "cbd159b")
IDLE = 8.0
FIRST = 1100
GAP = 320


def build(seed, level, impulses=True):
    rng = np.random.default_rng(seed)
    link = channel.Link(impulse_rate=2.5 / 160)
    placements = []
    hits = []
    for c in range(4):
        first = FIRST
        for _k in range(2):
            frame = tx.build_frame(1, 2, gv.psdu(rng, 40), c)
            if impulses:
                frame, hit = payload_impulses_logged(frame, rng, link)
            else:
                hit = []
            placements.append((c, first, frame))
            hits.append((c, first, hit))
            first += len(frame.samples) + GAP
    end = max(f + len(fr.samples) for _c, f, fr in placements)
    slots = 4 * (end + 304)
    stream = gv.quiet_stream(slots, placements, rng, (level,) * 4, (IDLE,) * 4)
    return stream, placements, hits


def calibrate(level):
    stream, placements, _ = build(0, level, impulses=False)
    ok = {}
    for shift in range(12, 20):
        cfg = rx.Config(option=(1, 1, 1, 1), soft_shift=shift, blank_thr=24, stf_thr=0x28)
        ok[shift] = exact_count(decode(stream, cfg, 300, 1, "new"), placements)[0]
    good = [s for s, n in ok.items() if n == 8]
    shift = good[len(good) // 2] if good else max(ok, key=ok.get)
    return shift, ok


def main():
    t_start = time.time()
    out = {}
    for level in LEVELS:
        shift, table = calibrate(level)
        print(f"level {level}: calibration exact of 8 by SOFT_SHIFT {table} -> {shift}", flush=True)
        cfg = rx.Config(option=(1, 1, 1, 1), soft_shift=shift, blank_thr=24, stf_thr=0x28)
        for name in RULE_NAMES:
            exact = frames = imp = blk = hit_any = impulses = spurious = 0
            by_index = np.zeros((2, 4), dtype=np.int64)
            other_blanked = 0
            for seed in SEEDS:
                stream, placements, hits = build(seed, level)
                result = decode(stream, cfg, 300, 1, name)
                e, s = exact_count(result, placements)
                exact += e
                spurious += s
                frames += len(placements)
                for c, first, hit in hits:
                    blank = result.channels[c].front.blank
                    idx = np.array(hit, dtype=np.int64) + first
                    imp += len(idx)
                    blk += int(blank[idx].sum()) if len(idx) else 0
                    # split into impulses (runs of consecutive samples) and position within
                    runs = np.split(idx, np.where(np.diff(idx) != 1)[0] + 1) if len(idx) else []
                    for run in runs:
                        impulses += 1
                        hit_any += int(blank[run].any())
                        for k, n in enumerate(run[:4]):
                            by_index[0, k] += 1
                            by_index[1, k] += int(blank[n])
                for c in range(4):
                    mask = np.zeros(len(result.channels[c].front.blank), dtype=bool)
                    for cc, first, hit in hits:
                        if cc == c:
                            mask[np.array(hit, dtype=np.int64) + first] = True
                    frame_mask = np.zeros_like(mask)
                    for cc, first, frame in placements:
                        if cc == c:
                            frame_mask[first:first + len(frame.samples)] = True
                    other_blanked += int((result.channels[c].front.blank & frame_mask & ~mask).sum())
            key = f"{level},{name}"
            out[key] = dict(shift=shift, exact=exact, frames=frames, impulse_samples=imp, blanked=blk,
                            impulses=impulses, impulses_hit=hit_any, by_index=by_index.tolist(),
                            other_frame_samples_blanked=other_blanked, spurious=spurious)
            frac = ", ".join(f"{b}/{n}" for n, b in zip(*by_index))
            print(f"== level {level} rule {name} SOFT_SHIFT {shift}: exact {exact}/{frames}, impulse "
                  f"samples blanked {blk}/{imp} ({100 * blk / max(imp, 1):.1f}%), impulses with a "
                  f"blanked sample {hit_any}/{impulses}, by position in impulse {frac}, other frame "
                  f"samples blanked {other_blanked}, extra frames {spurious}", flush=True)
    out["wall_s"] = time.time() - t_start
    with open(sys.argv[1], "w") as f:
        json.dump(out, f)


if __name__ == "__main__":
    main()
