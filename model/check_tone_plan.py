#!/usr/bin/env python3
"""Compare the tone classes of a model with the EHT tone plan in eht_tone_plan.txt."""

import argparse
import collections
import importlib.util
import os
import sys

import numpy as np

GRID = 4096
CLASS_NAMES = ("null", "data", "pilot")
SIZES = ("26", "52", "106", "242", "484", "996", "2x996", "4x996")
INDEX_COUNTS = (144, 64, 32, 16, 8, 4, 2, 1)
TONE_COUNTS = (26, 52, 106, 242, 484, 996, 1992, 3984)
PILOT_COUNTS = (2, 4, 4, 8, 16, 16, 32, 64)
SMALL_PER_242 = {0: 9, 1: 4, 2: 2}


class Unreadable(Exception):
    pass


def read_tones(text):
    if text == "-":
        return None
    tones = []
    for span in text.split(","):
        low, high = (int(value) for value in span.split(":"))
        if low > high:
            raise ValueError(span)
        tones += range(low, high + 1)
    return tones


def read_pilots(tokens):
    tones = set()
    for token in tokens:
        if token.startswith("+-"):
            magnitude = int(token[2:])
            tones |= {magnitude, -magnitude}
        else:
            tones.add(int(token))
    return tones


def read_table(path):
    rus = []
    pilots = {}
    shifts = collections.defaultdict(dict)
    with open(path) as handle:
        lines = list(handle)

    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            if fields[0] == "ru" and len(fields) == 7:
                bandwidth, size, ru, subcarriers, code, index = fields[1:]
                tones = read_tones(subcarriers)
                if (tones is None) != (code == "-" and index == "-"):
                    raise ValueError("undefined RU with a block index")
                if size not in SIZES:
                    raise ValueError(size)
                entry = (int(bandwidth), size, int(ru), tones,
                         None if tones is None else int(code),
                         None if tones is None else int(index))
                if entry[0] not in (80, 320) or (entry[4] is not None and SIZES[entry[4]] != size):
                    raise ValueError("bandwidth or size code")
                if tones and (min(tones) < -GRID // 2 or max(tones) >= GRID // 2):
                    raise ValueError("tone off the grid")
                rus.append(entry)
            elif fields[0] == "pilots" and len(fields) >= 3:
                for size in fields[1].split(","):
                    if size not in SIZES or size in pilots:
                        raise ValueError(size)
                    pilots[size] = read_pilots(fields[2:])
            elif fields[0] == "shift" and len(fields) == 4:
                shifts[int(fields[1])][int(fields[2])] = int(fields[3])
            else:
                raise ValueError("unknown line")
        except ValueError as error:
            raise Unreadable(f"{path}:{number}: cannot read ({error}): {line.strip()}")

    missing = [size for size in SIZES if size not in pilots]
    if missing or sorted(shifts) != [160, 320] or sorted(shifts[320]) != [1, 2, 3, 4] \
            or sorted(shifts[160]) != [1, 2]:
        raise Unreadable(f"{path}: pilots of {missing} or subblock shifts missing")
    return rus, pilots, shifts


def expected_plan(rus, pilots, shifts):
    """Tones and pilot tones of every block RU, and the table's own faults."""
    faults = []
    plan = {}
    subblock_shift = shifts[320]

    def subblock_of(k):
        return (k + GRID // 2) // 1024 + 1

    def add(code, index, tones, source):
        if (code, index) in plan:
            faults.append(f"{source}: block RU code {code} index {index} listed twice")
        pilot_tones = {k for k in tones if k - subblock_shift[subblock_of(k)] in pilots[SIZES[code]]}
        plan[(code, index)] = (set(tones), pilot_tones)
        if len(tones) != TONE_COUNTS[code] or len(set(tones)) != len(tones):
            faults.append(f"{source}: {len(tones)} tones")
        if len(pilot_tones) != PILOT_COUNTS[code]:
            faults.append(f"{source}: {len(pilot_tones)} pilots")

    # 80 MHz RUs in each subblock of the 320 MHz grid
    numbers = collections.defaultdict(list)
    for bandwidth, size, ru, tones, code, index in rus:
        numbers[(bandwidth, size)].append(ru)
    for key, listed in numbers.items():
        if listed != list(range(1, len(listed) + 1)):
            faults.append(f"{key[0]} MHz {key[1]}-tone RUs not numbered 1 to {len(listed)}")

    for bandwidth, size, ru, tones, code, index in rus:
        if bandwidth != 80 or tones is None:
            continue
        per_subblock = INDEX_COUNTS[code] // 4
        if not 0 <= index < per_subblock or any(abs(m) > 500 for m in tones):
            faults.append(f"80 MHz {size}-tone RU{ru}: index {index} or tones out of range")
            continue
        for subblock in range(1, 5):
            placed = [m + subblock_shift[subblock] for m in tones]
            add(code, index + per_subblock * (subblock - 1), placed,
                f"80 MHz {size}-tone RU{ru} in subblock {subblock}")

    # RUs of the 320 MHz tables
    parts = {k for (code, _), (tones, _) in plan.items() if code == 5 for k in tones}
    for bandwidth, size, ru, tones, code, index in rus:
        if bandwidth != 320:
            continue
        add(code, index, tones, f"320 MHz {size}-tone RU{ru}")
        spanned = {subblock_of(k) for k in tones}
        own = {k for (c, q), (t, _) in plan.items() if c == 5 and q + 1 in spanned for k in t}
        if set(tones) != own or not set(tones) <= parts:
            faults.append(f"320 MHz {size}-tone RU{ru}: not the 996-tone RUs of its subblocks")

    for half in (0, 1):
        low, high = subblock_shift[2 * half + 1], subblock_shift[2 * half + 2]
        center = (low + high) // 2
        if (low - center, high - center) != (shifts[160][1], shifts[160][2]):
            faults.append(f"320 MHz subblocks {2 * half + 1} and {2 * half + 2} "
                          "are not placed as the 160 MHz table places its two")

    for code, count in enumerate(INDEX_COUNTS):
        found = sorted(index for c, index in plan if c == code)
        if found != list(range(count)):
            faults.append(f"RU size code {code}: indices {found[:3]}... instead of 0 to {count - 1}")
        owner = {}
        for (c, index), (tones, _) in sorted(plan.items()):
            for k in sorted(tones) if c == code else ():
                if k in owner:
                    faults.append(f"RU size code {code}: indices {owner[k]} and {index} share tone {k}")
                    break
                owner[k] = index
    return plan, faults


def load_model(path):
    spec = importlib.util.spec_from_file_location("tone_plan_model", path)
    if spec is None or not os.path.isfile(path):
        raise Unreadable(f"{path}: no such model")
    module = importlib.util.module_from_spec(spec)
    try:
        spec.loader.exec_module(module)
        codes = {int(module.NULL): 0, int(module.DATA): 1, int(module.PILOT): 2}
        tone_classes = module.tone_classes
    except Exception as error:
        raise Unreadable(f"{path}: cannot load the model's tone classes ({error!r})")
    if len(codes) != 3:
        raise Unreadable(f"{path}: class codes are not distinct")

    def classes(code, index):
        try:
            values = np.asarray(tone_classes(code, index)).astype(np.int64)
        except Exception as error:
            raise Unreadable(f"{path}: tone_classes({code}, {index}) failed ({error!r})")
        if values.shape != (GRID,) or not np.isin(values, list(codes)).all():
            raise Unreadable(f"{path}: tone_classes({code}, {index}) is not {GRID} classes")
        lookup = np.zeros(max(codes) + 1, dtype=np.int64)
        for value, name in codes.items():
            lookup[value] = name
        return lookup[values]

    return classes


def local_name(k):
    subblock = (k + GRID // 2) // 1024
    return f"subblock {subblock + 1} m {k + 1536 - 1024 * subblock:+d}"


def main():
    root = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="path of the model, such as model/tbtx_model.py")
    parser.add_argument("--table", default=os.path.join(root, "eht_tone_plan.txt"))
    arguments = parser.parse_args()

    try:
        plan, faults = expected_plan(*read_table(arguments.table))
        for fault in faults:
            print(f"TABLE {fault}")
        if faults:
            print(f"tone plan check: FAIL, {arguments.table} contradicts itself on the lines above")
            return 2
        classes_of = load_model(arguments.model)

        failing = collections.defaultdict(list)
        kinds = collections.Counter()
        tones_wrong = collections.Counter()
        for code, index in sorted(plan):
            tones, pilot_tones = plan[(code, index)]
            expected = np.zeros(GRID, dtype=np.int64)
            expected[np.array(sorted(tones)) + GRID // 2] = 1
            expected[np.array(sorted(pilot_tones)) + GRID // 2] = 2
            got = classes_of(code, index)
            wrong = np.flatnonzero(expected != got)
            for position in wrong:
                k = int(position) - GRID // 2
                want, have = CLASS_NAMES[expected[position]], CLASS_NAMES[got[position]]
                kinds[(code, want, have)] += 1
                print(f"MISMATCH size {SIZES[code]} code {code} index {index} tone {k} "
                      f"({local_name(k)}) expected {want} got {have}")
            if len(wrong):
                failing[code].append(index)
                tones_wrong[code] += len(wrong)
    except Unreadable as error:
        print(f"tone plan check: FAIL, {error}")
        return 2

    print()
    print("size   code  RUs  failing  tones  where")
    for code, size in enumerate(SIZES):
        indices = failing.get(code, [])
        where = ""
        if code in SMALL_PER_242 and indices:
            positions = sorted({index % SMALL_PER_242[code] for index in indices})
            where = "positions " + " ".join(str(p) for p in positions) + " in their 242-tone RU"
        elif indices:
            where = "indices " + " ".join(str(index) for index in indices)
        print(f"{size:6s} {code:4d} {INDEX_COUNTS[code]:4d} {len(indices):8d} "
              f"{tones_wrong[code]:6d}  {where}")
    for (code, want, have), count in sorted(kinds.items()):
        print(f"code {code}: {count} tones expected {want}, got {have}")

    rus = sum(INDEX_COUNTS)
    if failing:
        print(f"tone plan check: FAIL, {sum(len(v) for v in failing.values())} of {rus} RUs "
              f"differ in {sum(tones_wrong.values())} tones")
        return 1
    print(f"tone plan check: PASS, {rus} RUs, {rus * GRID} tones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
