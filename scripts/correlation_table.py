#!/usr/bin/env python3
"""Table of worst endpoints under several parasitics views against the extracted one.

usage: correlation_table.py EXTRACTED.tsv OTHER.tsv ...
Each TSV comes from scripts/timing_correlation.tcl. For each corner and check the table gives the worst
slack of every view and the mean and largest difference to the extracted view over the endpoints that
both list.
"""
import os
import sys
from collections import defaultdict


def read(path):
    views = defaultdict(dict)
    label = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: expected 5 fields")
        _, corner, check, slack, endpoint = fields
        label = os.path.splitext(os.path.basename(path))[0]
        views[(corner, check)][endpoint] = float(slack)
    if label is None:
        sys.exit(f"{path} is empty")
    return label, views


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    base_label, base = read(sys.argv[1])
    others = [read(path) for path in sys.argv[2:]]
    header = ["corner", "check", f"{base_label} worst"]
    for label, _ in others:
        header += [f"{label} worst", f"{label} mean diff", f"{label} max diff", "shared"]
    rows = []
    for key in sorted(base):
        row = [key[0], key[1], f"{min(base[key].values()):+.3f}"]
        for label, views in others:
            if key not in views:
                sys.exit(f"{label} has no {key[0]} {key[1]} endpoints")
            shared = [endpoint for endpoint in base[key] if endpoint in views[key]]
            differences = [views[key][endpoint] - base[key][endpoint] for endpoint in shared]
            worst = min(views[key].values())
            if differences:
                mean = sum(differences) / len(differences)
                largest = max(differences, key=abs)
                row += [f"{worst:+.3f}", f"{mean:+.3f}", f"{largest:+.3f}", str(len(shared))]
            else:
                row += [f"{worst:+.3f}", "n/a", "n/a", "0"]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
