"""Part 1b: frames at a steady level (RMS 128, snr 28 dB, no impulses), by BLANK_THR.

Stream per seed: as part 3 (rng = np.random.default_rng(seed); channel-major,
six tx.build_frame(1, 3, 100 random bytes, seed_index=c) per channel from
sample 800, 40 samples apart; channel.build_stream(..., [Link(snr_db=28)] * 4,
128, rng)), with no impulses, so noise at the frame level lies between frames.
Receiver: option 1, SOFT_SHIFT 13, STF_THR 36, search start 300, restart delay 1.
"""

import json
import sys
import time

import numpy as np

from common import channel, decode, exact_count, gv, rx, tx

THRESHOLDS = (0, 4, 6, 7, 8, 9, 10, 12, 16, 24, 32)
SEEDS = (0, 1, 2)
RULE_NAMES = ("new", "cbd159b")


def build(seed):
    rng = np.random.default_rng(seed)
    placements = []
    for c in range(4):
        first = 800
        for _k in range(6):
            frame = tx.build_frame(1, 3, gv.psdu(rng, 100), c)
            placements.append((c, first, frame))
            first += len(frame.samples) + 40
    end = max(f + len(fr.samples) for _c, f, fr in placements)
    stream, _truth = channel.build_stream(4 * (end + 304), placements, [channel.Link(snr_db=28.0)] * 4,
                                          128.0, rng)
    return stream, placements


def main():
    t_start = time.time()
    out = {}
    streams = {seed: build(seed) for seed in SEEDS}
    for thr in THRESHOLDS:
        for name in RULE_NAMES if thr else ("new",):
            cfg = rx.Config(option=(1, 1, 1, 1), soft_shift=13, blank_thr=thr, stf_thr=36)
            exact = spurious = header_errors = header_ok = blanked = frame_samples = 0
            for seed in SEEDS:
                stream, placements = streams[seed]
                result = decode(stream, cfg, 300, 1, name)
                e, s = exact_count(result, placements)
                exact += e
                spurious += s
                for c in range(4):
                    frames = result.channels[c].frames
                    header_errors += sum(f.packets[0][0] == 0x40 + c for f in frames if f.packets)
                    header_ok += sum(bool(f.header_ok) for f in frames)
                    blank = result.channels[c].front.blank
                    for cc, first, frame in placements:
                        if cc == c:
                            blanked += int(blank[first:first + len(frame.samples)].sum())
                            frame_samples += len(frame.samples)
            out[f"{thr},{name}"] = dict(exact=exact, spurious=spurious, header_errors=header_errors,
                                        header_ok=header_ok, blanked=blanked, frame_samples=frame_samples)
            print(f"BLANK_THR {thr:2d} rule {name:7s}: exact {exact}/72, headers ok {header_ok}, "
                  f"header error packets {header_errors}, extra frames {spurious}, frame samples "
                  f"blanked {blanked}/{frame_samples} ({100 * blanked / frame_samples:.2f}%)", flush=True)
    out["wall_s"] = time.time() - t_start
    with open(sys.argv[1], "w") as f:
        json.dump(out, f)


if __name__ == "__main__":
    main()
