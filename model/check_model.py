import sys

import numpy as np

import meuse_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# ROUNDING AND SATURATION

rng = np.random.default_rng(11)
values = np.concatenate([rng.integers(-1 << 40, 1 << 40, 20000), np.arange(-4096, 4097)])
for bits in (2, 12, 14):
    expected = np.array([round(int(v) / (1 << bits)) for v in values], dtype=np.int64)
    check(np.array_equal(model.rne(values, bits), expected), f"rne with {bits} bits")
check(list(model.rne([2, 6, -2, -6, 3, -3], 2)) == [0, 2, 0, -2, 1, -1], "rne halves")
check(list(model.sat16([-40000, -32768, 32767, 40000])) == [-32768, -32768, 32767, 32767], "saturation")

# TWIDDLES

check(model.TWIDDLES[0] == (16384, 0), "twiddle 0")
check(model.TWIDDLES[8] == (11585, -11585), "twiddle 8")
check(model.TWIDDLES[16] == (0, -16384), "twiddle 16")
for exponent in range(64):
    exact = 16384.0 * np.cos(2 * np.pi * exponent / 64)
    check(abs(abs(exact - np.floor(exact)) - 0.5) > 1e-6, f"twiddle {exponent} is not a tie")

# FFT AGAINST NUMPY

positions = [model.digitrev4(p) for p in range(64)]
check(sorted(positions) == list(range(64)), "digit reversal is a permutation")
check(all(model.digitrev4(model.digitrev4(p)) == p for p in range(64)), "digit reversal is an involution")
check(model.digitrev4(1) == 16 and model.digitrev4(6) == 36, "digit reversal values")

worst = 0
for trial in range(200):
    points_i = rng.integers(-8000, 8000, 64)
    points_q = rng.integers(-8000, 8000, 64)
    page = [((int(points_i[2 * w]), int(points_q[2 * w])), (int(points_i[2 * w + 1]), int(points_q[2 * w + 1])))
            for w in range(32)]
    output = model.transform_page(page)
    reference = np.fft.fft(points_i + 1j * points_q) / 64.0
    for p in range(64):
        got = output[p // 2][p % 2]
        want = reference[model.digitrev4(p)]
        worst = max(worst, abs(got[0] - want.real), abs(got[1] - want.imag))
check(worst <= 2.0, f"FFT error {worst:.2f} LSB against numpy")

# output 1 is 30000 + 30000j after scaling, rotated by W(8)
rotating = [(30000, 30000), (-30000, 30000), (-30000, -30000), (30000, -30000)]
check(model.butterfly(rotating, [0, 8, 0, 0]) == [(0, 0), (32767, 0), (0, 0), (0, 0)], "saturated rotation by W(8)")

# CHANNEL ORDER

prototype = model.design_prototype()
for channel in (0, 5, 31, 32, 47, 63):
    index = np.arange(64 * 12)
    tone = 1500.0 * np.exp(2j * np.pi * (channel - 31) / 64.0 * index)
    samples_i = np.round(tone.real).astype(np.int64).reshape(12, 64)
    samples_q = np.round(tone.imag).astype(np.int64).reshape(12, 64)
    filter_i, filter_q = model.polyphase_filter(samples_i, samples_q, prototype, 8)
    drain_i, drain_q = model.fft_frames(filter_i, filter_q)
    magnitude = drain_i[11] ** 2 + drain_q[11] ** 2
    check(int(np.argmax(magnitude)) == channel, f"tone of channel {channel} drains from channel {np.argmax(magnitude)}")

# INPUT WORD LAYOUT

word = model.pack_word([-2048, 2047], [1, -1])
check(word == (((2047 << 12) | 0xFFF) << 24) | ((0x800 << 12) | 1), "word packing")
samples_i, samples_q = model.unpack_words([word] + [0] * 31)
check((samples_i[0, 0], samples_q[0, 0], samples_i[0, 1], samples_q[0, 1]) == (-2048, 1, 2047, -1), "word unpacking")
coefficients = model.coefficient_words(list(range(-256, 256)), 8)
check(coefficients[33] == (((-256 + 67) & 0xFFFF) << 16) | ((-256 + 66) & 0xFFFF), "coefficient word layout")

# LOOKUP3 REFERENCE


def reference_hashlittle(data, initval):
    def rot(x, k):
        return ((x << k) | (x >> (32 - k))) & 0xFFFFFFFF

    def mix(a, b, c):
        a = (a - c) & 0xFFFFFFFF; a ^= rot(c, 4); c = (c + b) & 0xFFFFFFFF
        b = (b - a) & 0xFFFFFFFF; b ^= rot(a, 6); a = (a + c) & 0xFFFFFFFF
        c = (c - b) & 0xFFFFFFFF; c ^= rot(b, 8); b = (b + a) & 0xFFFFFFFF
        a = (a - c) & 0xFFFFFFFF; a ^= rot(c, 16); c = (c + b) & 0xFFFFFFFF
        b = (b - a) & 0xFFFFFFFF; b ^= rot(a, 19); a = (a + c) & 0xFFFFFFFF
        c = (c - b) & 0xFFFFFFFF; c ^= rot(b, 4); b = (b + a) & 0xFFFFFFFF
        return a, b, c

    def final(a, b, c):
        c ^= b; c = (c - rot(b, 14)) & 0xFFFFFFFF
        a ^= c; a = (a - rot(c, 11)) & 0xFFFFFFFF
        b ^= a; b = (b - rot(a, 25)) & 0xFFFFFFFF
        c ^= b; c = (c - rot(b, 16)) & 0xFFFFFFFF
        a ^= c; a = (a - rot(c, 4)) & 0xFFFFFFFF
        b ^= a; b = (b - rot(a, 14)) & 0xFFFFFFFF
        c ^= b; c = (c - rot(b, 24)) & 0xFFFFFFFF
        return a, b, c

    length = len(data)
    a = b = c = (0xDEADBEEF + length + initval) & 0xFFFFFFFF
    while length > 12:
        a = (a + int.from_bytes(data[0:4], "little")) & 0xFFFFFFFF
        b = (b + int.from_bytes(data[4:8], "little")) & 0xFFFFFFFF
        c = (c + int.from_bytes(data[8:12], "little")) & 0xFFFFFFFF
        a, b, c = mix(a, b, c)
        data = data[12:]
        length -= 12
    if length == 0:
        return c
    tail = data + bytes(12 - length)
    a = (a + int.from_bytes(tail[0:4], "little")) & 0xFFFFFFFF
    b = (b + int.from_bytes(tail[4:8], "little")) & 0xFFFFFFFF
    c = (c + int.from_bytes(tail[8:12], "little")) & 0xFFFFFFFF
    return final(a, b, c)[2]


# lookup3.c, driver5
check(reference_hashlittle(b"", 0) == 0xDEADBEEF, "lookup3 empty key")
check(reference_hashlittle(b"Four score and seven years ago", 0) == 0x17770551, "lookup3 driver5, initval 0")
check(reference_hashlittle(b"Four score and seven years ago", 1) == 0xCD628161, "lookup3 driver5, initval 1")

check(model.hash3(1, 2, 3) == 0xA46158F5, "hashword of 1, 2, 3")
for trial in range(2000):
    key = [int(k) for k in rng.integers(0, 1 << 32, 3, dtype=np.uint64)]
    data = b"".join(k.to_bytes(4, "little") for k in key)
    check(model.hash3(*key) == reference_hashlittle(data, 0), f"hashword against hashlittle for {key}")

# TICK RULE

check(model.tick_entry(model.timing_word(7, 13, 15)) == model.timing_word(7, 14, 15), "tick within a slot")
check(model.tick_entry(model.timing_word(7, 14, 15)) == model.timing_word(8, 0, 15), "tick ends a slot")
check(model.tick_entry(model.timing_word(65535, 254, 255)) == model.timing_word(0, 0, 255), "slot number wraps")
check(model.tick_entry(model.timing_word(9, 3, 0)) == model.timing_word(9, 3, 0), "invalid entry is kept")
check(model.tick_due(5, 0xFFFFFF00) and not model.tick_due(0xFFFFFF00, 5), "wrap-safe tick compare")

# ALLOCATOR

frames = 3
detects = np.zeros((frames, 64), dtype=bool)
zeros = np.zeros((frames, 64), dtype=np.int64)
detects[0, 10] = True
detects[0, 20] = True
detects[1, 10] = True
base = model.FRAME_CLOCKS
decision_10 = base + model.DECISION_EDGE + 20
events, drops = model.steer(detects, zeros, zeros, 0, 7, [])
check([(e.slot, e.channel, e.record) for e in events if e.frame == 0] == [(0, 10, True)] and drops == 1,
      "reserve 7 grants one unexpected channel")
events, drops = model.steer(detects, zeros, zeros, 1 << 20, 8, [])
check([(e.slot, e.channel) for e in events if e.frame == 0] == [(0, 20)] and drops == 2, "reserve 8 grants expected only")
events, drops = model.steer(detects, zeros, zeros, 0, 2, [(decision_10 - 1, 1)])
check([(e.frame, e.slot, e.channel, e.record) for e in events] ==
      [(0, 0, 10, True), (0, 1, 20, True), (1, 0, 10, True), (1, 1, 20, False), (2, 0, 10, False), (2, 1, 20, False)],
      "release before a detect of the held channel gives a new record")
events, drops = model.steer(detects, zeros, zeros, 0, 2, [(model.DECISION_EDGE + 20, 1)])
check([(e.frame, e.slot, e.channel, e.record) for e in events] ==
      [(0, 0, 20, True), (1, 1, 10, True), (1, 0, 20, False), (2, 1, 10, False), (2, 0, 20, False)] and drops == 0,
      "grant released at its own edge is dropped with its record")

if failures:
    for message in failures:
        print("FAIL", message)
    sys.exit(1)
print("model checks passed")
