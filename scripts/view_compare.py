#!/usr/bin/env python3
"""One set of hand-off views against another, for the integration notes.

Usage: view_compare.py BASE_DIR NEW_DIR (the two hand-off folders, `make view-compare`).
For each of the four timing models it gives, by port and arc, the largest change of any bit and
table entry (new minus base, ns), and it lists the lines of the two SDC files that differ and
whether the LEF and the slice script are equal. It fails when a view is missing, when a model has an
arc or a table axis that the other lacks, or when a values line cannot be read.
"""
import collections
import filecmp
import os
import re
import sys

MODELS = ["spf_slow_1p08V_125C.lib", "spf_fast_1p32V_m40C.lib",
          "spf_shift_slow_1p08V_125C.lib", "spf_shift_fast_1p32V_m40C.lib"]
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint",
          "rise_transition", "fall_transition")
ARC = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold",
       "hold_falling": "hold", "rising_edge": "clock-to-output", "falling_edge": "clock-to-output"}


def fail(text):
    print(f"VIEW COMPARE FAIL: {text}")
    sys.exit(1)


def read_model(path):
    """Every values line as (pin, related pin, timing type, table, count) -> (axes, numbers)."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no model {path}")
    tables = {}
    seen = collections.Counter()
    pin = related = kind = table = None
    axes = []
    for number, line in enumerate(open(path), 1):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_type\s*:\s*"?([^";\s]+)', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) in TABLES:
            table, axes = match.group(1), []
            continue
        match = re.match(r'\s*index_\d\(\s*"([^"]+)"', line)
        if match:
            axes.append(match.group(1))
            continue
        if re.match(r"\s*values\(", line):
            match = re.match(r'\s*values\(\s*"([^"]+)"\s*(,\s*\\)?\s*$', line) or \
                re.match(r'\s*values\(\s*"([^"]+)"\s*\)\s*;', line)
            if not match:
                fail(f"{path}:{number}: a values line that this script cannot read")
            try:
                values = [float(v) for v in match.group(1).split(",")]
            except ValueError:
                fail(f"{path}:{number}: a value that is not a number")
            key = (pin, related, kind, table)
            seen[key] += 1
            tables[key + (seen[key],)] = (tuple(axes), values)
    if not tables:
        fail(f"no timing table in {path}")
    return tables


def main():
    if len(sys.argv) != 3:
        fail("usage: view_compare.py BASE_DIR MOTION_DIR")
    base_dir, motion_dir = sys.argv[1:]
    for folder in (base_dir, motion_dir):
        if not os.path.isdir(folder):
            fail(f"no hand-off folder {folder}")

    lef = [os.path.join(folder, "spf.lef") for folder in (base_dir, motion_dir)]
    for path in lef:
        if not os.path.isfile(path):
            fail(f"no {path}")
    print("LEF:", "equal" if filecmp.cmp(*lef, shallow=False) else "DIFFERENT")

    slices = [os.path.join(folder, "slices") for folder in (base_dir, motion_dir)]
    for path in slices:
        if not os.path.isdir(path):
            fail(f"no {path}")
    compared = filecmp.dircmp(*slices)
    equal = not (compared.diff_files or compared.left_only or compared.right_only)
    print("slice script:", "equal" if equal else "DIFFERENT")

    for name in ("spf_func.sdc", "spf_shift.sdc"):
        texts = []
        for folder in (base_dir, motion_dir):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                fail(f"no {path}")
            texts.append(open(path).read().splitlines())
        if len(texts[0]) != len(texts[1]):
            print(f"{name}: {len(texts[0])} and {len(texts[1])} lines")
        changed = [(i + 1, a, b) for i, (a, b) in enumerate(zip(*texts)) if a != b]
        print(f"{name}: {len(changed)} lines differ")
        for number, old, new in changed:
            print(f"  line {number}\n    - {old}\n    + {new}")

    for name in MODELS:
        base = read_model(os.path.join(base_dir, name))
        motion = read_model(os.path.join(motion_dir, name))
        if set(base) != set(motion):
            fail(f"{name}: {len(set(base) ^ set(motion))} tables in only one of the two models")
        largest = collections.defaultdict(lambda: [0.0, 0.0])
        for key, (axes, values) in base.items():
            other_axes, other = motion[key]
            if axes != other_axes or len(values) != len(other):
                fail(f"{name}: {key[:4]} has other axes in the two models")
            pin, related, kind, table, _ = key
            if kind not in ARC or table.endswith("transition"):
                continue
            port = re.sub(r"\[\d+\]$", "", pin)
            entry = largest[(port, related, ARC[kind])]
            for old, new in zip(values, other):
                entry[0] = min(entry[0], new - old)
                entry[1] = max(entry[1], new - old)
        print(f"{name}: largest change by port and arc, {os.path.basename(os.path.normpath(motion_dir))} minus {os.path.basename(os.path.normpath(base_dir))}, ns")
        for (port, related, arc), (low, high) in sorted(largest.items(),
                                                        key=lambda item: -max(-item[1][0], item[1][1])):
            if max(-low, high) >= 0.0005:
                print(f"  {port:14s} {arc:16s} to {related:9s} {low:+.3f} to {high:+.3f}")
    print("VIEW COMPARE DONE")


main()
