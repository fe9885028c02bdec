#!/usr/bin/env python3
"""Checks of the reference model against properties that can be derived on their own."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tbtx_model as model

# TBTX_CHECK_FAULT=1 corrupts one CORDIC angle so that the checks can be seen to fail
if os.environ.get("TBTX_CHECK_FAULT"):
    model.CORDIC_ANGLES = model.CORDIC_ANGLES[:5] + (5300,) + model.CORDIC_ANGLES[6:]

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL " + text)


rng = np.random.Generator(np.random.PCG64(20261220))

# tone counts per RU size

SIZE_COUNTS = {0: (24, 2), 1: (48, 4), 2: (102, 4), 3: (234, 8), 4: (468, 16),
               5: (980, 16), 6: (1960, 32), 7: (3920, 64)}
INDEX_COUNTS = {0: 144, 1: 64, 2: 32, 3: 16, 4: 8, 5: 4, 6: 2, 7: 1}

for code, (data_count, pilot_count) in SIZE_COUNTS.items():
    used = set()
    for q in range(INDEX_COUNTS[code]):
        tones, pilots = model.ru_layout(code, q)
        check(len(tones) - len(pilots) == data_count,
              f"RU code {code} index {q}: {len(tones) - len(pilots)} data tones")
        check(len(pilots) == pilot_count, f"RU code {code} index {q}: {len(pilots)} pilots")
        check(set(pilots) <= set(tones), f"RU code {code} index {q}: pilot outside the RU")
        check(len(set(tones)) == len(tones), f"RU code {code} index {q}: repeated tone")
        check(min(tones) >= -2048 and max(tones) <= 2047, f"RU code {code} index {q}: off the grid")
        check(not used & set(tones), f"RU code {code} index {q}: overlaps another RU of its size")
        used |= set(tones)
        check(all(abs(k - c) >= 3 for k in tones for c in model.SUBBLOCK_CENTER),
              f"RU code {code} index {q}: tone on a subblock DC")
    check(model.ru_layout(code, INDEX_COUNTS[code] + 1) == model.ru_layout(code, 1),
          f"RU code {code}: index not taken modulo the count")

# nesting of RU sizes

PARENT = {0: (3, 9), 1: (3, 4), 2: (3, 2), 3: (4, 2), 4: (5, 2), 5: (6, 2), 6: (7, 2)}
for code, (parent_code, per_parent) in PARENT.items():
    for q in range(INDEX_COUNTS[code]):
        inner = set(model.ru_layout(code, q)[0])
        outer = set(model.ru_layout(parent_code, q // per_parent)[0])
        if parent_code == 3:
            base = model.SUBBLOCK_CENTER[(q // per_parent) >> 2] + model.QUARTERS[(q // per_parent) & 3][0]
            outer = set(range(base, base + 242))
        check(inner <= outer, f"RU code {code} index {q}: not inside RU code {parent_code}")

# pilot symmetry about each subblock center

for b, center in enumerate(model.SUBBLOCK_CENTER):
    for code, members in ((5, [b]), (4, [2 * b, 2 * b + 1]), (3, [4 * b + r for r in range(4)])):
        local = set()
        for q in members:
            local |= {k - center for k in model.ru_layout(code, q)[1]}
        check(local == {-m for m in local}, f"subblock {b}: pilots of RU code {code} not symmetric")
    pilots_996 = {k - center for k in model.ru_layout(5, b)[1]}
    pilots_484 = set()
    for q in (2 * b, 2 * b + 1):
        pilots_484 |= {k - center for k in model.ru_layout(4, q)[1]}
    check(pilots_996 <= pilots_484, f"subblock {b}: 996-tone pilots not among the 484-tone pilots")

full_pilots = set(model.ru_layout(7, 0)[1])
check(full_pilots == set().union(*(model.ru_layout(5, b)[1] for b in range(4))),
      "4x996 pilots differ from those of its 996-tone parts")

# bit groups land on data tones in increasing k

for code, q in ((4, 0), (4, 5), (5, 2), (7, 0)):
    tones, pilots = model.ru_layout(code, q)
    positions = model.data_tones(code, q)
    check(list(positions) == sorted(set(tones) - set(pilots)),
          f"RU code {code} index {q}: data tones not in increasing k")
    groups = np.arange(len(positions)) % 4096
    value_i, value_q = model.qam_map(groups, 6)
    lookup = {}
    all_i, all_q = model.qam_map(np.arange(4096), 6)
    for group in range(4096):
        lookup[(int(all_i[group]), int(all_q[group]))] = group
    decoded = [lookup[(int(a), int(b))] for a, b in zip(value_i, value_q)]
    check(decoded == list(groups), f"RU code {code} index {q}: bit group order lost")

# constellations

for code in range(7):
    bits = model.BITS_PER_GROUP[code]
    half = max(bits // 2, 1)
    levels = np.arange(-(2 ** half - 1), 2 ** half, 2)
    energy = np.mean(levels.astype(float) ** 2) * (1 if bits == 1 else 2)
    check(model.QAM_SCALE[code] == round(8192 / math.sqrt(energy)),
          f"constellation {code}: scale {model.QAM_SCALE[code]}")

    value_i, value_q = model.qam_map(np.arange(1 << bits), code)
    power = np.mean(value_i.astype(float) ** 2 + value_q.astype(float) ** 2)
    check(abs(power / 8192 ** 2 - 1) < 0.005, f"constellation {code}: mean power {power:.0f}")
    check(len(set(zip(value_i, value_q))) == 1 << bits, f"constellation {code}: points not distinct")

    points = {(int(a), int(b)): g for g, (a, b) in enumerate(zip(value_i, value_q))}
    step = 2 * model.QAM_SCALE[code]
    for (a, b), group in points.items():
        for neighbour in ((a + step, b), (a, b + step)):
            if neighbour in points:
                check(bin(points[neighbour] ^ group).count("1") == 1,
                      f"constellation {code}: neighbours {group} and {points[neighbour]} not Gray coded")

    high = model.qam_map(np.arange(1 << bits) | (0xFFF << bits) & 0xFFF, code)
    check(np.array_equal(high[0], value_i) and np.array_equal(high[1], value_q),
          f"constellation {code}: bits above the group not ignored")

check(tuple(int(v[0]) for v in model.qam_map([1], 0)) == (8192, 0), "BPSK bit 1 is not +8192")
check(tuple(int(v[0]) for v in model.qam_map([0b0001], 2)) == (3 * 2591, -3 * 2591),
      "16-QAM group 0001 is not (+3, -3)")

# pilots

check(model.POLARITY[:8] == (1, 1, 1, 1, -1, -1, -1, 1), "polarity sequence start")
check(abs(sum(model.POLARITY)) == 1 and len(model.POLARITY) == 127, "polarity sequence is not maximal length")
check(model.pilot_value(0, 0) == 8192 * model.POLARITY[4], "pilot of symbol 0")

# P matrices

for size in (1, 2, 4, 6, 8):
    matrix = model.p_matrix(size)
    check(np.allclose(matrix @ matrix.conj().T, size * np.eye(size)), f"P{size} is not unitary")
check(np.allclose(model.p_matrix(2), [[1, -1], [1, 1]]), "P2 entries")
p4 = np.array(model.P4)
check(np.allclose(model.p_matrix(4), p4), "P4 entries")
omega = np.exp(-2j * np.pi / 6)
p6 = np.array([[omega ** (r * c) * (-1 if c in (1, 5) else 1) for c in range(6)] for r in range(6)])
check(np.allclose(model.p_matrix(6), p6), "P6 entries")
check(np.allclose(model.p_matrix(8), np.block([[p4, p4], [p4, -p4]])),
      "P8 entries")
check(model.p_phase(2, 2, 1) == 0 and model.p_phase(6, 7, 3) == 0, "rows at or beyond N_LTF")
check(all(model.P6TAB[e] == round(e * 2 ** 20 / 6) for e in range(6)), "P phase table")

# cyclic shift and CORDIC constants

for i, ns in enumerate((0, -400, -200, -600, -350, -650, -100, -750)):
    check(model.TCS_SAMPLES[i] == round(ns * 0.32), f"T_CS of stream {i}")
for i, angle in enumerate(model.CORDIC_ANGLES):
    check(angle == round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20), f"CORDIC angle {i}")

# rounding

check([model.rnd(v, 1) for v in (1, -1, 3, -3, 2, -2)] == [1, -1, 2, -2, 1, -1], "rnd ties")
check(model.rnd(np.array([5, -5, 6, -6]), 2).tolist() == [1, -1, 2, -2], "rnd on arrays")
check(model.sat16(40000) == 32767 and model.sat16(-40000) == -32768, "sat16")

# pre-correction against floating point

count = 20000
value_i = rng.integers(-16384, 16384, count)
value_q = rng.integers(-16384, 16384, count)
theta = rng.integers(0, 1 << 20, count)
x, y = model.cordic(value_i, value_q, theta)
exact = (value_i + 1j * value_q) * np.exp(2j * np.pi * theta / 2 ** 20) * 4 * 1.6467602581
error = np.maximum(np.abs(x - exact.real), np.abs(y - exact.imag))
check(error.max() <= 16, f"CORDIC error {error.max():.2f} LSB of 20 bits")

corners = np.array([-32768, 32767, -32768, 32767])
corner_q = np.array([-32768, -32768, 32767, 32767])
sweep = np.arange(0, 1 << 20, 97)
wide_i = np.repeat(corners, len(sweep))
wide_q = np.repeat(corner_q, len(sweep))
wide_theta = np.tile(sweep, 4)
narrow = model.cordic(wide_i, wide_q, wide_theta)
model.CORDIC_BITS = 40
unbounded = model.cordic(wide_i, wide_q, wide_theta)
model.CORDIC_BITS = 20
check(np.array_equal(narrow[0], unbounded[0]) and np.array_equal(narrow[1], unbounded[1]),
      "CORDIC overflows 20 bits")

classes = np.full(count, model.DATA)
k = rng.integers(-2048, 2048, count)
phase = rng.integers(0, 6, count)
out_i, out_q = model.precorrect(k, classes, value_i, value_q, phase, 512, 3, -37, 9949)
turn = (-k * (16 * 512 + 16 * -192 - 37) / 16 / 4096) + phase / 6
exact = (value_i + 1j * value_q) * np.exp(2j * np.pi * turn) * 4 * 1.6467602581 * 9949 / 65536
error = np.maximum(np.abs(out_i - exact.real), np.abs(out_q - exact.imag))
check(error.max() <= 2, f"pre-correction error {error.max():.2f} LSB")

nulls = np.full(count, model.NULL)
out_i, out_q = model.precorrect(k, nulls, value_i, value_q, phase, 0, 0, 0, 9949)
check(not out_i.any() and not out_q.any(), "null tones not zero")
out_i, _ = model.precorrect(np.array([0]), np.array([model.DATA]), np.array([32767]),
                            np.array([0]), np.array([0]), 0, 0, 0, 65535)
check(out_i[0] == 32767, "pre-correction does not saturate")

# sine table and CFO rotation against floating point

cosines, sines = model.sine_entries()
rows = model.sine_rows(cosines, sines)
check(model.sine_from_rows(rows) == (cosines, sines), "sine rows do not unpack")
check(cosines[0] == 32767 and sines[0] == 0 and cosines[256] == sines[256] == 23170, "sine entries")
check(rows[0] == (((32767 << 16) | 101) << 32) | (32767 << 16), "sine row 0 packing")

count = 40000
sample_i = rng.integers(-23000, 23000, count)
sample_q = rng.integers(-23000, 23000, count)
step = int(rng.integers(1, 1 << 32))
out_i, out_q = model.rotate(sample_i, sample_q, step, cosines, sines)
phase = (np.arange(count, dtype=np.uint64) * np.uint64(step)) & np.uint64(0xFFFFFFFF)
angle = 2 * np.pi * (phase >> np.uint64(21)).astype(float) / 2048
exact = (sample_i + 1j * sample_q) * np.exp(1j * angle) * 32767 / 32768
error = np.maximum(np.abs(out_i - exact.real), np.abs(out_q - exact.imag))
check(error.max() <= 2, f"rotation error {error.max():.2f} LSB")
quadrants = set(((phase >> np.uint64(30)) & np.uint64(3)).tolist())
check(quadrants == {0, 1, 2, 3}, "rotation check did not reach every quadrant")
out_i, out_q = model.rotate(np.array([32767]), np.array([32767]), 0, [0] * 512, [0] * 512)
check(out_i[0] == 0 and out_q[0] == 0, "rotation by an empty table")
out_i, out_q = model.rotate(np.array([0, 32767]), np.array([0, 32767]), 1 << 28,
                            cosines, sines)
check(out_q[1] == 32767, "rotation does not saturate")

# training table

words = model.training_table()
stf = model.stf_entries(words)
j = np.arange(-256, 256)
in_band = (j != 0) & (np.abs(8 * j) <= 2036)
check(set(stf[in_band].tolist()) <= {2, 3} and not stf[~in_band].any(), "STF entries outside the band")
check(all(word == 0 for word in words[224:]), "training words 224 to 255 not zero")
ltf = model.ltf_entries(words, True)
check(abs(ltf.mean() - 0.5) < 0.03, "4x LTF signs unbalanced")

# testbench IFFT against floating point

for size in (512, 2048, 4096):
    tone_i = rng.integers(-9000, 9000, size)
    tone_q = rng.integers(-9000, 9000, size)
    re, im = model.inverse_transform(tone_i, tone_q)
    exact = np.fft.ifft(np.roll(tone_i + 1j * tone_q, -size // 2)) * size
    error = np.maximum(np.abs(re - exact.real), np.abs(im - exact.imag))
    check(error.max() < 2 * math.log2(size) * 4, f"IFFT {size}: error {error.max():.1f}")

# guard interval placement in the ramp

ppdu = model.PpduSet(5, 1, 0, 0, 1, 1, 1, 2, 1, 0, 0, 9949, 9949)
classes = model.tone_classes(5, 1)
groups = rng.integers(0, 16, ppdu.groups_per_symbol())
blocks = []
for guard in (0, 512):
    k, tone_class, value_i, value_q, phase = model.block_tones(
        model.DATA_SYMBOL, 0, 4096, 1, classes, words, groups, 2, 1, 0)
    blocks.append(model.precorrect(k, tone_class, value_i, value_q, phase, guard, 0, 0, 9949))
plain = np.fft.ifft(np.roll(blocks[0][0] + 1j * blocks[0][1], -2048))
shifted = np.fft.ifft(np.roll(blocks[1][0] + 1j * blocks[1][1], -2048))
check(np.abs(shifted - np.roll(plain, 512)).max() < 0.05 * np.abs(plain).max(),
      "guard interval ramp does not delay the symbol by G")

# front-end order

ppdu = model.PpduSet(0, 0, 0, 0, 0, 1, 0, 0, 1, 0, 0, 9949, 9949)
stream = model.run_stream(ppdu, 0, rng.integers(0, 2, 24), words, [32767] * 512, [0] * 512)
smp_i = stream["smp"][0]
fe_i = stream["fe"][0]
check(len(fe_i) == ppdu.front_end_count() == 2560 + 2304 + 4352, "front-end count")
expected = np.concatenate([smp_i[:512]] * 5 + [smp_i[512:2560], smp_i[512:768],
                                               smp_i[2560:], smp_i[2560:2816]])
check(np.array_equal(fe_i, model.rnd(expected * 32767, 15)), "front-end order")

if failures:
    print(f"check_model: {len(failures)} failures")
    sys.exit(1)
print("check_model: all checks passed")
