"""Bit-exact receiver: front end, three-pass symbol decoding and packets.

    config = rx.Config(option=(1, 1, 1, 1), soft_shift=13, blank_thr=12, stf_thr=36)
    result = rx.receive(stream, config, search_start=(300,) * 4, restart_delay=80)
    result.channels[c].frames      decoded frames of channel c with their packets

stream is a (slots, 2) integer array of I and Q in transceiver order, channel
n mod 4 in slot n. search_start is the per-channel sample index at which the
STF search starts (the end of the power-on BIST), and restart_delay the number
of per-channel samples between the last stored sample of a frame and the
restart of the search, which in the chip depends on the pass schedule.

Config(release="symbol") decodes with the earlier rule, in which pass 3 sent
every bit of its own symbol at once, for comparison with the chip's rule
(release="window").
"""

import numpy as np

from . import packets
from . import tx
from .fft import fft128

MASK10 = 0x3FF
ZERO_START_OTHER = 64
QAM_POINT = {-3: -243, -1: -81, 1: 81, 3: 243}


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def sat5(value):
    return np.clip(value, -15, 15)


# fft

def transform(re, im, inverse):
    return fft128(np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64), inverse)


# configuration

class Config:
    def __init__(self, option=(1, 1, 1, 1), soft_shift=13, blank_thr=12, stf_thr=36,
                 chan_en=0xF, release="window"):
        if release not in ("window", "symbol"):
            raise ValueError(f"unknown release rule {release!r}")
        self.option = tuple(option)
        self.soft_shift = soft_shift
        self.blank_thr = blank_thr
        self.stf_thr = stf_thr
        self.chan_en = chan_en
        self.release = release


class Tones:
    """Bins and indices of one option."""

    def __init__(self, option):
        self.option = option
        self.active = tx.active_tones(option)
        self.data = tx.data_tones(option)
        self.active_bins = np.array([k % 128 for k in self.active])
        self.data_bins = np.array([k % 128 for k in self.data])
        self.data_active = np.array([self.active.index(k) for k in self.data])
        self.ltf = np.array(tx.ltf_values(option), dtype=np.int64)
        self.pilots = tx.PILOTS[option]


# front end

class FrontEnd:
    """Power estimate, blanking and STF timing of one channel's samples."""

    def __init__(self, i, q, blank_thr, stf_thr):
        self.i = np.asarray(i, dtype=np.int64)
        self.q = np.asarray(q, dtype=np.int64)
        self.magnitude = (np.abs(self.i) + np.abs(self.q)).tolist()
        self.sign_i = np.where(self.i >= 0, 1, -1).tolist()
        self.sign_q = np.where(self.q >= 0, 1, -1).tolist()
        self.blank = np.zeros(len(self.i), dtype=bool)
        self.blank_thr = blank_thr
        self.stf_thr = stf_thr
        self.length = len(self.i)
        self.power = 0
        self.streak = 0
        self.start = 0
        self.next = 0

    def _blank_step(self, n):
        m = self.magnitude[n]
        limit = self.blank_thr * max(self.power >> 4, 1)
        blanked = self.blank_thr and n - self.start >= 64 and (m << 2) > limit
        self.blank[n] = blanked

        # impulses hold P, a run of eight or more blanked samples is a rise in level
        if not blanked or self.streak == 7:
            self.power += ((m << 4) - self.power) >> 6
        self.streak = min(self.streak + 1, 7) if blanked else 0

    def search(self, start, end):
        """Run an STF search over samples start..end-1, return t0 or None."""
        self.start = start
        self.power = 0
        self.streak = 0
        history = {}
        correlation = 0
        run = 0
        armed = False
        for n in range(start, end):
            self._blank_step(n)
            seen = n - start
            a = 0
            if seen >= 64:
                a = self.sign_i[n] * self.sign_i[n - 32] + self.sign_q[n] * self.sign_q[n - 32]
            history[n] = a
            correlation += a - history.pop(n - 32, 0)
            if correlation >= self.stf_thr:
                run += 1
                if run >= 64:
                    armed = True
            elif armed:
                self.next = n + 1
                return n - 12
            else:
                run = 0
        self.next = end
        return None

    def advance(self, last):
        for n in range(self.next, last + 1):
            self._blank_step(n)
        self.next = max(self.next, last + 1)

    def window(self, first):
        """Stored window of 128 samples: I, Q (zero where blanked) and flags."""
        self.advance(first + 127)
        seg = slice(first, first + 128)
        flags = self.blank[seg].copy()
        return np.where(flags, 0, self.i[seg]), np.where(flags, 0, self.q[seg]), flags


# equalizer and demapper

def estimate(y_re, y_im, tones, previous=None):
    h_re = y_re[tones.active_bins] * tones.ltf
    h_im = y_im[tones.active_bins] * tones.ltf
    if previous is None:
        return sat(h_re, 16), sat(h_im, 16)
    return sat((previous[0] + h_re) >> 1, 16), sat((previous[1] + h_im) >> 1, 16)


def demap(y_re, y_im, h, tones, bpsc, shift):
    """Soft values per data tone, shape (Ndt, 4), unused fields 0."""
    h_re = h[0][tones.data_active]
    h_im = h[1][tones.data_active]
    yr = y_re[tones.data_bins]
    yi = y_im[tones.data_bins]
    z_re = yr * h_re + yi * h_im
    z_im = yi * h_re - yr * h_im
    energy = h_re * h_re + h_im * h_im
    soft = np.zeros((len(tones.data), 4), dtype=np.int64)
    soft[:, 0] = sat5(z_re >> shift)
    if bpsc == 2:
        soft[:, 1] = sat5(z_im >> shift)
    if bpsc == 4:
        threshold = (81 * energy) >> 7
        soft[:, 1] = sat5((threshold - np.abs(z_re)) >> shift)
        soft[:, 2] = sat5(z_im >> shift)
        soft[:, 3] = sat5((threshold - np.abs(z_im)) >> shift)
    return soft


# deinterleaver

def deinterleave(soft, rate):
    """(Ndbps, 2) soft pairs in decoder order after combining and depuncturing."""
    pairs = np.zeros((rate.dbps, 2), dtype=np.int64)
    effective = rate.data_tones // rate.repeat
    shift = rate.repeat.bit_length() - 1
    table = tx.interleave_table(rate)
    for k, (step, branch) in enumerate(tx.kept_positions(rate.dbps, rate.rate)):
        j = table[k]
        tone = j // rate.bpsc
        total = sum(int(soft[tone + copy * effective, j % rate.bpsc]) for copy in range(rate.repeat))
        pairs[step, branch] = sat5(total >> shift)
    return pairs


# viterbi

_NEXT = np.arange(64)
_PRED = np.stack([_NEXT >> 1, (_NEXT >> 1) | 32], axis=1)
_INPUT = _NEXT & 1


def _outputs():
    out = np.zeros((64, 2, 2), dtype=np.int64)
    for state in range(64):
        for j in range(2):
            previous = int(_PRED[state, j])
            pairs, _ = tx.encode([int(_INPUT[state])], previous)
            out[state, j] = pairs[0]
    return out


_OUT = _outputs()


def zero_start():
    metrics = np.full(64, ZERO_START_OTHER, dtype=np.int64)
    metrics[0] = 0
    return metrics


def best_state(metrics):
    best = 0
    for state in range(1, 64):
        if ((int(metrics[state]) - int(metrics[best])) & MASK10) >= 512:
            best = state
    return best


def add_compare_select(pairs, start_metrics, snapshot_step=None):
    """Decisions of every step, the metrics after snapshot_step steps, and the end metrics."""
    metrics = start_metrics.copy()
    decisions = np.zeros((len(pairs), 64), dtype=bool)
    snapshot = None
    for n, (soft_a, soft_b) in enumerate(pairs):
        if n == snapshot_step:
            snapshot = metrics.copy()
        cost_a = np.where(_OUT[:, :, 0] == 1, 15 - soft_a, 15 + soft_a)
        cost_b = np.where(_OUT[:, :, 1] == 1, 15 - soft_b, 15 + soft_b)
        candidate = (metrics[_PRED] + cost_a + cost_b) & MASK10
        upper = ((candidate[:, 1] - candidate[:, 0]) & MASK10) >= 512
        metrics = np.where(upper, candidate[:, 1], candidate[:, 0])
        decisions[n] = upper
    if snapshot_step == len(pairs):
        snapshot = metrics.copy()
    return decisions, snapshot, metrics


def traceback(decisions, state, last=None):
    """Bits of steps 0 to last, traced back from state after step last."""
    last = len(decisions) - 1 if last is None else last
    bits = np.zeros(last + 1, dtype=np.int64)
    for n in range(last, -1, -1):
        bits[n] = state & 1
        state = (state >> 1) | (32 if decisions[n, state] else 0)
    return bits


def viterbi(pairs, start_metrics, from_zero):
    """Decoded bits and end metrics of one job of passes 1 and 2."""
    decisions, _, metrics = add_compare_select(pairs, start_metrics)
    state = 0 if from_zero else best_state(metrics)
    return traceback(decisions, state), metrics


# release of decoded bits

def release_window(rate):
    return 36 if rate.rate == 2 else 54


def released_steps(index, count, dbps, window, total_bits):
    """First and end trellis step of the PSDU bits in payload symbol index's packet."""
    first = max(0, index * dbps - window)
    end = total_bits if index == count - 1 else max(0, (index + 1) * dbps - window)
    return min(first, total_bits), min(end, total_bits)


class Release:
    def __init__(self, first, bits, start_state, metrics):
        self.first = first
        self.bits = bits
        self.start_state = start_state
        self.metrics = metrics


class Trellis:
    """Pass 3 of one trellis: metric snapshot, soft history and release.

    A window of 0 gives the earlier rule, a job of the symbol's own steps that
    releases all of them.
    """

    def __init__(self, window):
        self.window = window
        self.decoded = 0
        self.snapshot = None
        self.history = np.zeros((0, 2), dtype=np.int64)

    def job(self, pairs, tail_end=None):
        """Pass 3 of the next symbol from its soft pairs.

        tail_end is the trellis step of the last tail step in the trellis's
        last symbol. The traceback then starts from state 0 there, and every
        bit not yet released is returned up to it.
        """
        replay = min(self.window, self.decoded)
        job_first = self.decoded - replay
        start = zero_start() if self.decoded <= self.window else self.snapshot
        steps = np.concatenate([self.history, np.asarray(pairs, dtype=np.int64)])
        length = len(steps)
        released = max(0, length - self.window)
        decisions, snapshot, metrics = add_compare_select(steps, start,
                                                          released if released else None)

        if tail_end is None:
            state = best_state(metrics)
            bits = traceback(decisions, state)[:released]
        else:
            state = 0
            bits = traceback(decisions, state, tail_end - job_first)

        if released:
            self.snapshot = snapshot
        self.history = steps[length - min(self.window, length):]
        self.decoded += len(pairs)
        return Release(job_first, bits, state, metrics)


# reconstruction

def remap(bits, h, tones, rate):
    """IFFT input per bin from re-encoded tone bits and the channel estimate."""
    x_re = np.zeros(128, dtype=np.int64)
    x_im = np.zeros(128, dtype=np.int64)
    data_index = {k: d for d, k in enumerate(tones.data)}
    for a, k in enumerate(tones.active):
        if k in data_index:
            tone = bits[data_index[k]]
            if rate.bpsc == 1:
                c_re, c_im = 256 * (2 * tone[0] - 1), 0
            elif rate.bpsc == 2:
                c_re, c_im = 181 * (2 * tone[0] - 1), 181 * (2 * tone[1] - 1)
            else:
                c_re = QAM_POINT[tx.QAM_LEVEL[(tone[0], tone[1])]]
                c_im = QAM_POINT[tx.QAM_LEVEL[(tone[2], tone[3])]]
        else:
            c_re, c_im = (256 if k > 0 else -256), 0
        h_re, h_im = int(h[0][a]), int(h[1][a])
        x_re[k % 128] = (h_re * c_re - h_im * c_im) >> 8
        x_im[k % 128] = (h_re * c_im + h_im * c_re) >> 8
    if np.abs(np.concatenate([x_re, x_im])).max() > 32767:
        raise OverflowError("remapped point exceeds the 16-bit FFT input")
    return x_re, x_im


def rebuild(bits, history, h, tones, rate):
    pairs, _ = tx.encode(bits, history)
    coded = tx.puncture(pairs, rate.rate)
    x_re, x_im = remap(tx.tone_bits(coded, rate), h, tones, rate)
    v_re, v_im = transform(x_re, x_im, True)
    return sat((v_re + 4) >> 3, 15), sat((v_im + 4) >> 3, 15)


class SymbolResult:
    def __init__(self):
        self.soft = []
        self.pairs = []
        self.bits = []
        self.blanked = 0
        self.metrics = None


def decode_symbol(window, h, tones, rate, shift, start_metrics, from_zero, history,
                  passes=3, rebuild_blanked=True):
    """Three passes over one symbol; returns a SymbolResult (bits of the last pass)."""
    s_re, s_im, flags = (np.array(v) for v in window)
    result = SymbolResult()
    result.blanked = int(flags.sum())
    for number in range(passes):
        y_re, y_im = transform(s_re, s_im, False)
        soft = demap(y_re, y_im, h, tones, rate.bpsc, shift)
        pairs = deinterleave(soft, rate)
        bits, metrics = viterbi(pairs, start_metrics, from_zero)
        result.soft.append(soft)
        result.pairs.append(pairs)
        result.bits.append(bits)
        if number < passes - 1 and rebuild_blanked and flags.any():
            r_re, r_im = rebuild(bits, history, h, tones, rate)
            s_re = np.where(flags, r_re, s_re)
            s_im = np.where(flags, r_im, s_im)
    result.metrics = metrics
    return result


def next_history(history, bits):
    for bit in bits:
        history = ((history << 1) | int(bit)) & 0x3F
    return history


# frame reception

class FrameResult:
    def __init__(self, t0):
        self.t0 = t0
        self.packets = []
        self.symbols = []
        self.header_ok = None
        self.mcs = None
        self.length = None
        self.last_slot = None
        self.last_sample = None
        self.complete = False


class ChannelReceiver:
    def __init__(self, channel, i, q, config, passes=3, rebuild_blanked=True):
        self.channel = channel
        self.option = config.option[channel]
        self.config = config
        self.tones = Tones(self.option)
        self.front = FrontEnd(i, q, config.blank_thr, config.stf_thr)
        self.passes = passes
        self.rebuild_blanked = rebuild_blanked
        self.frames = []

    def run(self, start, restart_delay, stop=None):
        """Search from start, decode frames until the stream (or stop) ends."""
        limit = self.front.length if stop is None else min(stop, self.front.length)
        front = self.front
        position = start
        while position < limit:
            t0 = front.search(position, limit)
            if t0 is None:
                break
            frame = self.receive(t0, limit)
            self.frames.append(frame)
            if not frame.complete:
                break
            position = frame.last_sample + restart_delay + 1
        return self.frames

    def slot_window(self, t0, slot):
        return t0 + 160 * slot + 24

    def receive(self, t0, limit):
        frame = FrameResult(t0)
        tones = self.tones
        shift = self.config.soft_shift
        header_rate = tx.Rate(self.option, 0)
        header_count = tx.HEADER_SYMBOLS[self.option]
        slot = 0

        def window():
            first = self.slot_window(t0, slot)
            if first + 127 >= limit:
                return None
            frame.last_slot = slot
            frame.last_sample = first + 127
            return self.front.window(first)

        # channel estimate
        h = None
        for slot in (0, 1):
            stored = window()
            if stored is None:
                return frame
            y_re, y_im = transform(stored[0], stored[1], False)
            h = estimate(y_re, y_im, tones, h)
        frame.h = h

        # header
        trellis = Trellis(self.window_steps(header_rate))
        metrics = zero_start()
        history = 0
        header = []
        for index in range(header_count):
            slot = 2 + index
            stored = window()
            if stored is None:
                return frame
            last = index == header_count - 1
            symbol = decode_symbol(stored, h, tones, header_rate, shift,
                                   zero_start() if index == 0 else metrics, last, history,
                                   self.passes, self.rebuild_blanked)
            symbol.slot = slot
            symbol.release = self.third_pass(trellis, symbol,
                                             header_count * header_rate.dbps - 1 if last else None)
            frame.symbols.append(symbol)
            metrics = symbol.metrics
            history = symbol.release.start_state
            header += [int(b) for b in symbol.release.bits]
        frame.header_bits = header
        ok, mcs, length, seed_index = tx.parse_header(header)
        frame.header_ok = ok
        if not ok:
            frame.packets.append(packets.header_error(self.channel, header))
            frame.complete = True
            return frame
        frame.mcs, frame.length, frame.seed_index = mcs, length, seed_index
        frame.packets.append(packets.frame_header(self.channel, mcs, length, seed_index))

        # payload
        rate = tx.Rate(self.option, mcs)
        count = tx.payload_symbols(length, rate)
        scramble = tx.pn9(tx.SEEDS[seed_index], count * rate.dbps)
        total_bits = 8 * length
        trellis = Trellis(self.window_steps(rate))
        flush = self.config.release == "window"
        history = 0
        frame.payload_slots = []
        for index in range(count):
            slot = 2 + header_count + index
            stored = window()
            if stored is None:
                return frame
            final = index == count - 1
            symbol = decode_symbol(stored, h, tones, rate, shift,
                                   zero_start() if index == 0 else metrics, False, history,
                                   self.passes, self.rebuild_blanked)
            symbol.slot = slot
            symbol.release = self.third_pass(trellis, symbol,
                                             total_bits + 5 if final and flush else None)
            frame.symbols.append(symbol)
            frame.payload_slots.append(slot)
            metrics = symbol.metrics
            history = symbol.release.start_state
            first = symbol.release.first
            end = min(first + len(symbol.release.bits), total_bits)
            data = symbol.release.bits[:max(end - first, 0)] ^ scramble[first:max(end, first)]
            frame.packets.append(packets.symbol_data(self.channel, index, data, final))
        frame.complete = True
        return frame

    def window_steps(self, rate):
        return release_window(rate) if self.config.release == "window" else 0

    @staticmethod
    def third_pass(trellis, symbol, tail_end):
        """The pass 3 job with its replay, checked against the pass's own end metrics."""
        release = trellis.job(symbol.pairs[-1], tail_end)
        if not np.array_equal(release.metrics, symbol.metrics):
            raise AssertionError("the pass 3 replay did not repeat the previous symbol's metrics")
        return release


class StreamResult:
    def __init__(self, channels):
        self.channels = channels


def split_channels(stream):
    stream = np.asarray(stream)
    return [stream[c::4] for c in range(4)]


def receive(stream, config, search_start, restart_delay=40, stop=None, passes=3,
            rebuild_blanked=True):
    """Run the four channel receivers over a transceiver-order stream."""
    receivers = []
    for channel, samples in enumerate(split_channels(stream)):
        receiver = ChannelReceiver(channel, samples[:, 0], samples[:, 1], config, passes,
                                   rebuild_blanked)
        if config.chan_en >> channel & 1:
            receiver.run(search_start[channel], restart_delay,
                         None if stop is None else stop[channel])
        receivers.append(receiver)
    return StreamResult(receivers)
