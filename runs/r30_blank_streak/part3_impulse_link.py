"""Part 3: an impulse link at a steady level under the new, cbd159b and 593c3c6 rules.

Stream per (seed, MCS): rng = np.random.default_rng(seed); for channel c = 0..3,
for frame k = 0..5: tx.build_frame(1, MCS, rng.integers(0, 256, 100) bytes,
seed_index=c), placed from sample 800, each next frame 40 samples after the
previous one's end; then channel.build_stream(4 * (last end + 304), placements,
[Link(snr_db=28, impulse_rate=2.5/160)] * 4, 128, rng) with the same rng.
Receiver: option 1 on all channels, SOFT_SHIFT 13, STF_THR 36, search start
300, restart delay 1.
"""

import json
import sys
import time

import numpy as np

from common import channel, decode, exact_count, gv, rx, tx

SEEDS = (0, 1, 2)
CASES = ((3, 24), (3, 20), (3, 12), (6, 24), (6, 20))
RULE_NAMES = ("new", "cbd159b", "593c3c6")


def build(seed, mcs):
    rng = np.random.default_rng(seed)
    placements = []
    for c in range(4):
        first = 800
        for _k in range(6):
            frame = tx.build_frame(1, mcs, gv.psdu(rng, 100), c)
            placements.append((c, first, frame))
            first += len(frame.samples) + 40
    end = max(first + len(frame.samples) for _c, first, frame in placements)
    slots = 4 * (end + 304)
    link = channel.Link(snr_db=28.0, impulse_rate=2.5 / 160)
    stream, truth = channel.build_stream(slots, placements, [link] * 4, 128.0, rng)
    return stream, truth, placements


def impulse_mask(truth, per_channel):
    masks = []
    for c in range(4):
        mask = np.zeros(per_channel, dtype=bool)
        for position, length, _db in truth.impulses[c]:
            lo, hi = max(position, 0), min(position + length, per_channel)
            if hi > lo:
                mask[lo:hi] = True
        masks.append(mask)
    return masks


def main():
    out = {}
    t_start = time.time()
    streams = {}
    for mcs in (3, 6):
        for seed in SEEDS:
            streams[(seed, mcs)] = build(seed, mcs)
    for mcs, thr in CASES:
        for name in RULE_NAMES:
            total = 0
            spurious = 0
            imp = blk = allblk = 0
            imp_after = 0
            packets_by_seed = []
            for seed in SEEDS:
                stream, truth, placements = streams[(seed, mcs)]
                cfg = rx.Config(option=(1, 1, 1, 1), soft_shift=13, blank_thr=thr, stf_thr=36)
                t = time.time()
                result = decode(stream, cfg, 300, 1, name)
                exact, extra = exact_count(result, placements)
                total += exact
                spurious += extra
                per_channel = len(stream) // 4
                masks = impulse_mask(truth, per_channel)
                for c in range(4):
                    blank = result.channels[c].front.blank
                    imp += int(masks[c].sum())
                    imp_after += int(masks[c][300 + 64:].sum())
                    blk += int((blank & masks[c]).sum())
                    allblk += int(blank.sum())
                packets_by_seed.append([[f.packets for f in result.channels[c].frames] for c in range(4)])
                print(f"MCS {mcs} BLANK_THR {thr} rule {name} seed {seed}: exact {exact}/24 "
                      f"extra frames {extra} ({time.time() - t:.0f} s)", flush=True)
            out[f"{mcs},{thr},{name}"] = dict(exact=total, spurious=spurious, impulse_samples=imp,
                                               impulse_samples_after_search_64=imp_after,
                                               impulse_blanked=blk, blanked_all=allblk,
                                               packets=packets_by_seed)
            print(f"== MCS {mcs} BLANK_THR {thr} rule {name}: exact {total}/72, impulse samples "
                  f"{imp} ({imp_after} from search+64), blanked {blk}, all blanked {allblk}", flush=True)
        same = out[f"{mcs},{thr},new"]["packets"] == out[f"{mcs},{thr},593c3c6"]["packets"]
        print(f"== MCS {mcs} BLANK_THR {thr}: new packets identical to 593c3c6: {same}", flush=True)
        out[f"{mcs},{thr},same_new_593"] = same
    out["wall_s"] = time.time() - t_start
    with open(sys.argv[1], "w") as f:
        json.dump(out, f)


if __name__ == "__main__":
    main()
