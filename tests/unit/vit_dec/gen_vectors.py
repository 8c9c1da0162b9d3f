#!/usr/bin/env python3
"""Vectors for the vit_dec unit testbench.

Each channel runs trellises of symbols as the pass scheduler gives them: passes 1
and 2 decode the symbol's own steps from the saved end metrics and send every bit
in forward order, and pass 3 replays the last W steps of the trellis from the
metric snapshot, saves a new snapshot and the end metrics, and releases the bits
that have W later steps behind them in traceback order. The last symbol of a
trellis traces back from state 0 at its tail end.
"""

import argparse
import os
import random

MODULO = 1024
STATES = 64


def code_bits(previous, bit):
    # register b[n] .. b[n-6]; state bit i holds b[n-1-i]
    register = [bit] + [(previous >> i) & 1 for i in range(6)]
    a = register[0] ^ register[2] ^ register[3] ^ register[5] ^ register[6]
    b = register[0] ^ register[1] ^ register[2] ^ register[3] ^ register[6]
    return a, b


def next_state(state, bit):
    return ((state << 1) | bit) & (STATES - 1)


def encode(state, bits):
    coded = []
    for bit in bits:
        coded.append(code_bits(state, bit))
        state = next_state(state, bit)
    return coded, state


def cost(code, soft):
    return 15 - soft if code else 15 + soft


def below(x, y):
    # x < y for 10-bit modulo metrics
    return (x - y) % MODULO >= MODULO // 2


def zero_start():
    return [0] + [64] * (STATES - 1)


def add_compare_select(start, pairs, snapshot_step):
    """Decisions of every step, the metrics after snapshot_step steps, and the end metrics."""
    metrics = list(start)
    decisions = []
    snapshot = None
    for step, (soft_a, soft_b) in enumerate(pairs):
        if step == snapshot_step:
            snapshot = metrics
        new = [0] * STATES
        word = [0] * STATES
        for state in range(STATES):
            low = state >> 1
            high = low + 32
            candidates = []
            for previous in (low, high):
                a, b = code_bits(previous, state & 1)
                branch = cost(a, soft_a) + cost(b, soft_b)
                candidates.append((metrics[previous] + branch) % MODULO)
            if below(candidates[1], candidates[0]):
                new[state] = candidates[1]
                word[state] = 1
            else:
                new[state] = candidates[0]
        metrics = new
        decisions.append(word)
    return decisions, snapshot, metrics


def best_state(metrics):
    best = None
    for pair in range(STATES // 2):
        low, high = metrics[2 * pair], metrics[2 * pair + 1]
        winner = 2 * pair + 1 if below(high, low) else 2 * pair
        if best is None or below(metrics[winner], metrics[best]):
            best = winner
    return best


def traceback(decisions, state, last):
    bits = [0] * (last + 1)
    for step in range(last, -1, -1):
        bits[step] = state & 1
        state = (decisions[step][state] << 5) | (state >> 1)
    return bits


def metric_words(metrics):
    padded = list(metrics) + [0, 0]
    return [padded[3 * w] | (padded[3 * w + 1] << 10) | (padded[3 * w + 2] << 20) for w in range(22)]


def soft_pairs(rng, coded, rate, phase, snr_scale, erase):
    pairs = []
    for index, (a, b) in enumerate(coded):
        values = []
        for bit in (a, b):
            level = (2 * bit - 1) * snr_scale + rng.gauss(0.0, 6.0)
            values.append(max(-15, min(15, int(round(level)))))
        if rng.random() < erase:
            values[0] = 0
        if rng.random() < erase:
            values[1] = 0
        if rate == 3:
            slot = (phase + index) % 3
            if slot == 1:
                values[1] = 0
            elif slot == 2:
                values[0] = 0
        pairs.append(tuple(values))
    return pairs


def random_pairs(rng, steps):
    # heavy erasures give many metric ties
    pairs = []
    for _ in range(steps):
        pair = []
        for _ in range(2):
            pair.append(0 if rng.random() < 0.4 else rng.randint(-15, 15))
        pairs.append(tuple(pair))
    return pairs


def job(channel, steps, pairs, zero_start=False, tokens=None, discard=0, window=36, snap_load=False,
        snap_save=False, tb_zero=False, direct=False, save=False):
    return {
        "channel": channel,
        "steps": steps,
        "tokens": steps if tokens is None else tokens,
        "discard": discard,
        "window": window,
        "zero_start": zero_start,
        "snap_load": snap_load,
        "snap_save": snap_save,
        "tb_zero": tb_zero,
        "direct": direct,
        "save": save,
        "pairs": pairs,
    }


def trellis_jobs(rng, channel, steps, symbols, rate, header):
    """Three passes of every symbol of one trellis, as the pass scheduler sets them up."""
    window = 36 if rate == 2 else 54
    total = steps * symbols
    # the tail ends somewhere in the last symbol, after at least one data bit
    tail_end = total - 1 if header else rng.randint(max((symbols - 1) * steps, 6), total - 1)
    bits = [rng.randint(0, 1) for _ in range(total)]
    if tail_end >= 6:
        bits[tail_end - 5:tail_end + 1] = [0] * 6
    coded, _ = encode(0, bits)
    jobs = []
    history = []
    replay = 0
    snapshot = False
    phase = 0
    for symbol in range(symbols):
        own = coded[symbol * steps:(symbol + 1) * steps]
        last = symbol == symbols - 1
        for step_pass in range(2):
            if rng.random() < 0.15:
                pairs = random_pairs(rng, steps)
            else:
                pairs = soft_pairs(rng, own, rate, phase, rng.choice([4.0, 8.0, 12.0, 15.0]), rng.choice([0.0, 0.05, 0.3]))
            jobs.append(job(channel, steps, pairs, zero_start=symbol == 0, tb_zero=header and last))
        pairs = soft_pairs(rng, own, rate, phase, rng.choice([4.0, 8.0, 12.0, 15.0]), rng.choice([0.0, 0.05, 0.3]))
        length = replay + steps
        if header and last:
            fields = dict(tokens=length, discard=0, tb_zero=True, direct=False)
        elif last and not header:
            fields = dict(tokens=replay + tail_end + 1 - symbol * steps, discard=6, tb_zero=True, direct=True)
        else:
            fields = dict(tokens=length, discard=window, direct=True)
        jobs.append(job(channel, length, history + pairs, zero_start=not snapshot, window=window, snap_load=snapshot,
                        snap_save=length > window, save=True, **fields))
        snapshot = length > window
        replay = min(window, length)
        history = (history + pairs)[length - replay:]
        phase = (phase + steps) % 3
    return jobs


def channel_jobs(rng, channel, count, short):
    jobs = []
    while len(jobs) < count:
        header = rng.random() < 0.2
        if header:
            rate = 2
            steps = rng.choice([6, 12])
            symbols = 36 // steps
        else:
            rate = rng.choice([2, 3])
            if rate == 2:
                steps = rng.choice([6, 6, 12, 24]) if short else rng.choice([12, 24, 48, 96, 192])
            else:
                steps = rng.choice([72, 144, 288]) if not short else rng.choice([72, 144])
            symbols = rng.randint(2, 9) if steps < 36 else rng.randint(1, 3)
        jobs += trellis_jobs(rng, channel, steps, symbols, rate, header)
    return jobs[:count]


def interleave(rng, streams):
    order = []
    cursors = [0] * len(streams)
    while any(cursors[c] < len(streams[c]) for c in range(len(streams))):
        live = [c for c in range(len(streams)) if cursors[c] < len(streams[c])]
        channel = rng.choice(live)
        burst = rng.randint(1, 4)
        for _ in range(burst):
            if cursors[channel] < len(streams[channel]):
                order.append(streams[channel][cursors[channel]])
                cursors[channel] += 1
    return order


def stress_set(rng, jobs_per_channel):
    streams = [channel_jobs(rng, channel, jobs_per_channel, channel % 2 == 1) for channel in range(4)]
    return interleave(rng, streams)


def throughput_set(rng, periods):
    """Four channels at option 1 MCS6, passes 1 and 2 and the pass 3 replay of each symbol."""
    jobs = []
    history = [[] for _ in range(4)]
    for period in range(periods):
        for step_pass in range(3):
            for channel in range(4):
                bits = [rng.randint(0, 1) for _ in range(288)]
                coded, _ = encode(0, bits)
                pairs = soft_pairs(rng, coded, 3, 0, 8.0, 0.05)
                if step_pass < 2:
                    jobs.append(job(channel, 288, pairs, zero_start=period == 0))
                    continue
                replay = len(history[channel])
                jobs.append(job(channel, replay + 288, history[channel] + pairs, zero_start=period == 0,
                                tokens=replay + 288, discard=54, window=54, snap_load=period > 0, snap_save=True,
                                direct=True, save=True))
                history[channel] = pairs[-54:]
    return jobs


def expected(rng, jobs):
    memory = []
    for _ in range(4):
        base = rng.randrange(MODULO)
        ends = [(base + rng.randrange(300)) % MODULO for _ in range(STATES)]
        snapshot = [(base + rng.randrange(300)) % MODULO for _ in range(STATES)]
        memory.append({"end": ends, "snapshot": snapshot})
    initial = [word for channel in range(4) for key in ("end", "snapshot") for word in metric_words(memory[channel][key])]
    forward = []
    released = []
    states = []
    saves = []
    for tag, item in enumerate(jobs):
        channel = item["channel"]
        if item["zero_start"]:
            start = zero_start()
        elif item["snap_load"]:
            start = memory[channel]["snapshot"]
        else:
            start = memory[channel]["end"]
        snapshot_step = item["steps"] - item["window"] if item["snap_save"] else None
        decisions, snapshot, metrics = add_compare_select(start, item["pairs"], snapshot_step)
        state = 0 if item["tb_zero"] else best_state(metrics)
        tokens = item["tokens"]
        bits = traceback(decisions, state, tokens - 1)
        count = max(0, tokens - item["discard"])
        if item["direct"]:
            for index in range(count - 1, -1, -1):
                released.append((tag & 0xFF, index == 0, index, bits[index]))
        else:
            forward.append((tag & 0xFF, bits))
        states.append((tag & 0xFF, count == 0, state))
        if item["snap_save"]:
            memory[channel]["snapshot"] = snapshot
            for index, word in enumerate(metric_words(snapshot)):
                saves.append((channel, 222 + index, word))
        if item["save"]:
            memory[channel]["end"] = metrics
            for index, word in enumerate(metric_words(metrics)):
                saves.append((channel, 200 + index, word))
    return initial, forward, released, states, saves


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_set(folder, rng, jobs):
    os.makedirs(folder, exist_ok=True)
    initial, forward, released, states, saves = expected(rng, jobs)
    job_lines = []
    soft_lines = []
    for tag, item in enumerate(jobs):
        job_lines.append(item["steps"] | (item["tokens"] << 9) | (item["discard"] << 18) | (item["window"] << 24)
                         | (item["zero_start"] << 30) | (item["snap_load"] << 31) | (item["snap_save"] << 32)
                         | (item["tb_zero"] << 33) | (item["direct"] << 34) | (item["save"] << 35)
                         | (item["channel"] << 36) | ((tag & 0xFF) << 38))
        for soft_a, soft_b in item["pairs"]:
            soft_lines.append((soft_a & 31) | ((soft_b & 31) << 5))
    bit_lines = []
    for tag, bits in forward:
        for index, bit in enumerate(bits):
            bit_lines.append(bit | ((index == len(bits) - 1) << 1) | (tag << 2))
    release_lines = [bit | (index << 1) | (last << 10) | (tag << 11) for tag, last, index, bit in released]
    state_lines = [state | (empty << 6) | (tag << 7) for tag, empty, state in states]
    save_lines = [(channel << 40) | (address << 32) | word for channel, address, word in saves]
    write_hex(os.path.join(folder, "jobs.hex"), job_lines, 12)
    write_hex(os.path.join(folder, "soft.hex"), soft_lines, 3)
    write_hex(os.path.join(folder, "bits.hex"), bit_lines, 3)
    write_hex(os.path.join(folder, "release.hex"), release_lines, 5)
    write_hex(os.path.join(folder, "states.hex"), state_lines, 4)
    write_hex(os.path.join(folder, "saves.hex"), save_lines, 11)
    write_hex(os.path.join(folder, "memory.hex"), initial, 8)
    write_hex(os.path.join(folder, "sizes.hex"), [len(job_lines), len(soft_lines), len(bit_lines), len(save_lines),
                                                  len(release_lines), len(state_lines)], 8)
    return len(job_lines), len(bit_lines), len(release_lines), len(save_lines)


def self_check(rng):
    # clean rate 1/2 and 3/4 streams must decode to their own bits
    bits = [rng.randint(0, 1) for _ in range(200)] + [0] * 6
    coded, state = encode(0, bits)
    assert state == 0
    for rate in (2, 3):
        pairs = []
        for index, (a, b) in enumerate(coded):
            keep_a = rate == 2 or index % 3 != 2
            keep_b = rate == 2 or index % 3 != 1
            pairs.append((keep_a * (30 * a - 15), keep_b * (30 * b - 15)))
        decisions, _, _ = add_compare_select(zero_start(), pairs, None)
        assert traceback(decisions, 0, len(pairs) - 1) == bits, f"model does not decode a clean rate {rate} stream"

    # the replay repeats the symbol before it: the snapshot and the kept pairs give the same end
    # metrics and decisions as one decoding of the whole trellis
    coded, _ = encode(0, [rng.randint(0, 1) for _ in range(60)])
    pairs = soft_pairs(rng, coded, 2, 0, 8.0, 0.05)
    whole, _, whole_end = add_compare_select(zero_start(), pairs, None)
    _, snapshot, _ = add_compare_select(zero_start(), pairs[:30], 6)
    replay, _, replay_end = add_compare_select(snapshot, pairs[6:], None)
    assert replay_end == whole_end and replay == whole[6:], "replay from the snapshot differs"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=24, help="jobs per channel in the stress set")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    self_check(rng)
    stress = write_set(os.path.join(args.folder, "stress"), rng, stress_set(rng, args.jobs))
    throughput = write_set(os.path.join(args.folder, "throughput"), rng, throughput_set(rng, 3))
    print(f"stress: {stress[0]} jobs, {stress[1]} forward bits, {stress[2]} released bits, {stress[3]} saved words")
    print(f"throughput: {throughput[0]} jobs, {throughput[1]} forward bits, {throughput[2]} released bits")


if __name__ == "__main__":
    main()
