import math

import numpy as np

FRAME_CLOCKS = 352
CHANNELS = 64
WORDS = 32
SLOTS = 8
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# EDGE OFFSETS FROM s
DRAIN_EDGE = 713          # drain read of channel 0, input frame n at 352n + 713
DECISION_EDGE = 720       # allocator grant register loads, also the timestamp sample
OUTPUT_EDGE = 721         # slot outputs load
LAST_WORD_EDGE = 341      # word 31 of frame n at 352n + 341


# NUMBER FORMATS

def rne(value, bits):
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def sat16(value):
    return np.clip(np.asarray(value, dtype=np.int64), -32768, 32767)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(real, imag):
    return ((int(real) & MASK16) << 16) | (int(imag) & MASK16)


class SaturationCount:
    def __init__(self):
        self.filter = 0
        self.butterfly = 0
        self.twiddle = 0


def rne_sat(value, bits, counter=None, field=None):
    rounded = rne(value, bits)
    result = sat16(rounded)
    if counter is not None:
        setattr(counter, field, getattr(counter, field) + int(np.count_nonzero(result != rounded)))
    return result


# INPUT WORDS

def pack_word(samples_i, samples_q):
    word = 0
    for half in range(2):
        sample = ((int(samples_i[half]) & 0xFFF) << 12) | (int(samples_q[half]) & 0xFFF)
        word |= sample << (24 * half)
    return word


def unpack_words(words):
    frames = len(words) // WORDS
    samples_i = np.zeros((frames, CHANNELS), dtype=np.int64)
    samples_q = np.zeros((frames, CHANNELS), dtype=np.int64)
    for k, word in enumerate(words[:frames * WORDS]):
        n, w = divmod(k, WORDS)
        for half in range(2):
            sample = (int(word) >> (24 * half)) & 0xFFFFFF
            samples_i[n, 2 * w + half] = to_signed(sample >> 12, 12)
            samples_q[n, 2 * w + half] = to_signed(sample, 12)
    return samples_i, samples_q


# POLYPHASE FILTER

def coefficient_words(prototype, taps):
    prototype = [int(h) for h in prototype]
    if len(prototype) != CHANNELS * taps:
        raise ValueError("prototype length must be 64 x TAPS")
    words = []
    for t in range(taps):
        for w in range(WORDS):
            low = prototype[64 * t + 2 * w] & MASK16
            high = prototype[64 * t + 2 * w + 1] & MASK16
            words.append((high << 16) | low)
    return words


def polyphase_filter(samples_i, samples_q, prototype, taps, counter=None):
    prototype = np.asarray(prototype, dtype=np.int64).reshape(taps, CHANNELS)
    frames = samples_i.shape[0]
    out_i = np.zeros_like(samples_i)
    out_q = np.zeros_like(samples_q)
    for n in range(frames):
        sum_i = np.zeros(CHANNELS, dtype=np.int64)
        sum_q = np.zeros(CHANNELS, dtype=np.int64)
        for t in range(taps):
            if n - t < 0:
                continue
            sum_i += prototype[t] * samples_i[n - t]
            sum_q += prototype[t] * samples_q[n - t]
        out_i[n] = rne_sat(sum_i, 12, counter, "filter")
        out_q[n] = rne_sat(sum_q, 12, counter, "filter")
    return out_i, out_q


# FFT

def twiddle(exponent):
    angle = 2.0 * math.pi * exponent / 64.0
    return int(round(16384.0 * math.cos(angle))), int(round(-16384.0 * math.sin(angle)))


TWIDDLES = [twiddle(e) for e in range(64)]


def butterfly(points, exponents, counter=None):
    (a0i, a0q), (a1i, a1q), (a2i, a2q), (a3i, a3q) = points
    sums = [
        (a0i + a1i + a2i + a3i, a0q + a1q + a2q + a3q),
        (a0i + a1q - a2i - a3q, a0q - a1i - a2q + a3i),
        (a0i - a1i + a2i - a3i, a0q - a1q + a2q - a3q),
        (a0i - a1q - a2i + a3q, a0q + a1i - a2q - a3i),
    ]
    outputs = []
    for (real, imag), exponent in zip(sums, exponents):
        real = int(rne_sat(real, 2, counter, "butterfly"))
        imag = int(rne_sat(imag, 2, counter, "butterfly"))
        wr, wi = TWIDDLES[exponent % 64]
        rotated_i = int(rne_sat(real * wr - imag * wi, 14, counter, "twiddle"))
        rotated_q = int(rne_sat(real * wi + imag * wr, 14, counter, "twiddle"))
        outputs.append((rotated_i, rotated_q))
    return outputs


def pass_addresses(stage, group):
    if stage == 0:
        return [group + 8 * r for r in range(4)]
    if stage == 1:
        return [8 * (group // 2) + (group % 2) + 2 * r for r in range(4)]
    return [4 * group + r for r in range(4)]


def transform_page(page, counter=None):
    # a word is a pair of (I, Q) points, point 2p in half 0
    memory = [list(word) for word in page]
    for stage in range(3):
        result = [None] * WORDS
        for group in range(8):
            addresses = pass_addresses(stage, group)
            words = [memory[a] for a in addresses]
            written = [[None, None] for _ in range(4)]
            for b in range(2):
                if stage == 0:
                    i = 2 * group + b
                    inputs = [words[r][b] for r in range(4)]
                    outputs = butterfly(inputs, [q * i for q in range(4)], counter)
                    for q in range(4):
                        written[q][b] = outputs[q]
                elif stage == 1:
                    i = 2 * (group % 2) + b
                    inputs = [words[r][b] for r in range(4)]
                    outputs = butterfly(inputs, [4 * q * i for q in range(4)], counter)
                    for q in range(4):
                        written[q][b] = outputs[q]
                else:
                    inputs = [words[2 * b][0], words[2 * b][1], words[2 * b + 1][0], words[2 * b + 1][1]]
                    outputs = butterfly(inputs, [0, 0, 0, 0], counter)
                    for q in range(4):
                        written[2 * b + q // 2][q % 2] = outputs[q]
            for r in range(4):
                result[addresses[r]] = written[r]
        memory = result
    return memory


def digitrev4(value):
    return ((value & 3) << 4) | (value & 0xC) | ((value >> 4) & 3)


def channel_bin(channel):
    return (channel + 33) % 64


def channel_position(channel):
    return digitrev4(channel_bin(channel))


def fft_frames(filter_i, filter_q, counter=None):
    frames = filter_i.shape[0]
    drain_i = np.zeros((frames, CHANNELS), dtype=np.int64)
    drain_q = np.zeros((frames, CHANNELS), dtype=np.int64)
    for n in range(frames):
        page = [((int(filter_i[n, 2 * w]), int(filter_q[n, 2 * w])),
                 (int(filter_i[n, 2 * w + 1]), int(filter_q[n, 2 * w + 1]))) for w in range(WORDS)]
        output = transform_page(page, counter)
        for c in range(CHANNELS):
            p = channel_position(c)
            drain_i[n, c], drain_q[n, c] = output[p // 2][p % 2]
    return drain_i, drain_q


# DETECTOR

class DetectorConfig:
    def __init__(self, threshold=2, sfd0=0x904E, sfd1=0x6F4E, power_floor=0):
        self.threshold = threshold & 3
        self.sfd0 = sfd0 & MASK16
        self.sfd1 = sfd1 & MASK16
        self.power_floor = power_floor & MASK32


def detect_frames(drain_i, drain_q, config):
    frames = drain_i.shape[0]
    history = np.zeros((4, CHANNELS), dtype=np.int64)
    previous_i = [0] * CHANNELS
    previous_q = [0] * CHANNELS
    power = [0] * CHANNELS
    detects = np.zeros((frames, CHANNELS), dtype=bool)
    powers = np.zeros((frames, CHANNELS), dtype=np.int64)
    for n in range(frames):
        phase = n % 4
        for c in range(CHANNELS):
            xi = int(drain_i[n, c])
            xq = int(drain_q[n, c])
            discriminator = xq * previous_i[c] - xi * previous_q[c]
            energy = xi * xi + xq * xq
            bits = ((int(history[phase, c]) << 1) | (1 if discriminator > 0 else 0)) & MASK16
            power[c] = power[c] - (power[c] >> 4) + (energy >> 4)
            distance0 = bin(bits ^ config.sfd0).count("1")
            distance1 = bin(bits ^ config.sfd1).count("1")
            match = distance0 <= config.threshold or distance1 <= config.threshold
            detects[n, c] = match and power[c] >= config.power_floor
            history[phase, c] = bits
            previous_i[c] = xi
            previous_q[c] = xq
            powers[n, c] = power[c]
    return detects, powers


# HOP TRACKER

def rot(value, count):
    return ((value << count) | (value >> (32 - count))) & MASK32


def hash3(key0, key1, key2):
    a = b = c = (0xDEADBEEF + 12) & MASK32
    a = (a + key0) & MASK32
    b = (b + key1) & MASK32
    c = (c + key2) & MASK32

    # final mix
    c ^= b
    c = (c - rot(b, 14)) & MASK32
    a ^= c
    a = (a - rot(c, 11)) & MASK32
    b ^= a
    b = (b - rot(a, 25)) & MASK32
    c ^= b
    c = (c - rot(b, 16)) & MASK32
    a ^= c
    a = (a - rot(c, 4)) & MASK32
    b ^= a
    b = (b - rot(a, 14)) & MASK32
    c ^= b
    c = (c - rot(b, 24)) & MASK32
    return c


def timing_word(slot, elapsed, dwell):
    return ((slot & MASK16) << 16) | ((elapsed & 0xFF) << 8) | (dwell & 0xFF)


def timing_fields(word):
    return (word >> 16) & MASK16, (word >> 8) & 0xFF, word & 0xFF


def neighbor_channel(timing, mac):
    slot, _, _ = timing_fields(timing)
    return hash3(slot, mac & MASK32, (mac >> 32) & MASK32) % 64


def tick_entry(timing):
    slot, elapsed, dwell = timing_fields(timing)
    if dwell == 0:
        return timing
    elapsed += 1
    if elapsed >= dwell:
        elapsed = 0
        slot = (slot + 1) & MASK16
    return timing_word(slot, elapsed, dwell)


def expected_map(entries):
    result = 0
    for timing, mac in entries.values():
        if timing & 0xFF:
            result |= 1 << neighbor_channel(timing, mac)
    return result


def tick_due(time_base, next_tick):
    return ((time_base - next_tick) & MASK32) < (1 << 31)


def run_tracker(entries, writes, start_time, steps, step_us=1000):
    # A firmware write of a step lands after that step's write-back, so it is
    # applied after the tick. Element 0 is the state before the first step.
    table = dict(entries)
    next_tick = (start_time + 1000) & MASK32
    snapshots = [(dict(table), expected_map(table))]
    for step in range(1, steps + 1):
        time_base = (start_time + step * step_us) & MASK32
        ticks = 0
        while tick_due(time_base, next_tick):
            table = {index: (tick_entry(timing), mac) for index, (timing, mac) in table.items()}
            next_tick = (next_tick + 1000) & MASK32
            ticks += 1
        if ticks != 1:
            raise ValueError(f"step {step} takes {ticks} ticks")
        for index, timing, mac in writes.get(step, []):
            table[index] = (timing, mac)
        snapshots.append((dict(table), expected_map(table)))
    return snapshots


# SLOT STEERING

class SlotEvent:
    def __init__(self, edge, frame, slot, channel, data, record):
        self.edge = edge
        self.frame = frame
        self.slot = slot
        self.channel = channel
        self.data = data
        self.record = record


def steer(detects, drain_i, drain_q, channel_map, reserve, releases):
    # A release offset is the edge that samples the pulse. The grant register
    # loads at the decision edge and the outputs one edge later, so a release
    # sampled at a decision edge cancels that grant and its record.
    frames = detects.shape[0]
    reserve = min(reserve & 0xF, SLOTS)
    actions = []
    for edge, mask in releases:
        actions.append((edge, 2, mask))
    for n in range(frames):
        for c in range(CHANNELS):
            decision = FRAME_CLOCKS * n + DECISION_EDGE + 2 * c
            actions.append((decision, 1, (n, c)))
            actions.append((decision + 1, 0, (n, c)))

    # loads, then decisions, then releases at one edge
    actions.sort(key=lambda action: (action[0], action[1]))

    holder = [None] * SLOTS
    fresh = [False] * SLOTS
    drops = 0
    events = []
    for edge, kind, payload in actions:
        if kind == 0:
            n, c = payload
            for slot in range(SLOTS):
                if holder[slot] == c:
                    data = pack_iq(drain_i[n, c], drain_q[n, c])
                    events.append(SlotEvent(edge, n, slot, c, data, fresh[slot]))
                    fresh[slot] = False
        elif kind == 1:
            n, c = payload
            if not detects[n, c] or c in holder:
                continue
            free = [slot for slot in range(SLOTS) if holder[slot] is None]
            expected = (channel_map >> c) & 1
            if free and (expected or len(free) > reserve):
                holder[free[0]] = c
                fresh[free[0]] = True
            else:
                drops = min(drops + 1, MASK32)
        else:
            for slot in range(SLOTS):
                if (payload >> slot) & 1:
                    holder[slot] = None
                    fresh[slot] = False
    return events, drops


# WHOLE DATAPATH

class Result:
    pass


def run_datapath(words, prototype, taps, config, channel_map, reserve, releases):
    counter = SaturationCount()
    result = Result()
    result.samples_i, result.samples_q = unpack_words(words)
    result.filter_i, result.filter_q = polyphase_filter(result.samples_i, result.samples_q,
                                                        prototype, taps, counter)
    result.drain_i, result.drain_q = fft_frames(result.filter_i, result.filter_q, counter)
    result.detects, result.powers = detect_frames(result.drain_i, result.drain_q, config)
    result.events, result.drops = steer(result.detects, result.drain_i, result.drain_q,
                                       channel_map, reserve, releases)
    result.saturation = counter
    return result


# PROTOTYPE FILTER

def design_prototype(taps=8, beta=7.0):
    # The branch sum runs forward through each block of 64 samples, so the table
    # holds every block of the lowpass g reversed: h(64t + b) = g(64t + 63 - b).
    length = CHANNELS * taps
    j = np.arange(length)
    lowpass = np.kaiser(length, beta) * np.sinc((j - (length - 1) / 2.0) / CHANNELS)
    lowpass = np.round(lowpass * (32767.0 / np.max(np.abs(lowpass)))).astype(np.int64)
    table = np.zeros(length, dtype=np.int64)
    for t in range(taps):
        for b in range(CHANNELS):
            table[64 * t + b] = lowpass[64 * t + 63 - b]
    return table
