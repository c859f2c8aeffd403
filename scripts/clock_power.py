#!/usr/bin/env python3
"""Clock network power from sign-off's per-instance power table."""

import argparse
import csv
import os
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="clock cell list written by flow/clock_cells.tcl")
parser.add_argument("table", help="sign-off's power/instances.tsv")
parser.add_argument("--limit", type=float, help="clock network limit in mW")
args = parser.parse_args()

failures = []

# Sign-off table
if not os.path.isfile(args.table):
    print(f"clock-power: FAIL, no power table {args.table}")
    sys.exit(1)
power = {}
block_total = 0.0
with open(args.table, newline="") as handle:
    rows = csv.reader(handle, delimiter="\t")
    if next(rows, None) != COLUMNS:
        print(f"clock-power: FAIL, {args.table} does not start with the columns {' '.join(COLUMNS)}")
        sys.exit(1)
    for number, row in enumerate(rows, start=2):
        try:
            name, cell = row[0], row[1]
            total = float(row[5])
        except (IndexError, ValueError):
            failures.append(f"line {number} of {args.table} not understood")
            continue
        power[name] = (cell, total)
        block_total += total

# Clock cells. The database escapes brackets in instance names, and the
# table does not.
if not os.path.isfile(args.cells):
    print(f"clock-power: FAIL, no clock cell list {args.cells}")
    sys.exit(1)
by_master = defaultdict(lambda: [0, 0.0])
by_kind = defaultdict(float)
missing = []
other_master = []
with open(args.cells, newline="") as handle:
    for entry in csv.DictReader(handle, delimiter="\t"):
        name = entry["instance"].replace("\\", "")
        if name not in power:
            missing.append(name)
            continue
        cell, total = power[name]
        if cell != entry["master"]:
            other_master.append(f"{name} ({entry['master']} in the database, {cell} in the table)")
        group = by_master[(entry["kind"], entry["master"])]
        group[0] += 1
        group[1] += total
        by_kind[entry["kind"]] += total

# Report in mW
for (kind, master), (count, total) in sorted(by_master.items()):
    label = "clock gates" if kind == "gate" else "clock cells"
    print(f"{label} {master:22s} {count:5d} {total * 1e3:8.3f} mW")
network = by_kind["cell"] + by_kind["gate"]
print(f"clock cells total {by_kind['cell'] * 1e3:.3f} mW, clock gates {by_kind['gate'] * 1e3:.3f} mW")
print(f"clock network {network * 1e3:.3f} mW of {block_total * 1e3:.3f} mW for the block")

if missing:
    failures.append(f"{len(missing)} clock cells not in the power table: {' '.join(missing[:5])}")
if other_master:
    failures.append(f"{len(other_master)} clock cells with another master in the power table: {other_master[0]}")
if not by_kind["cell"]:
    failures.append(f"no clock cells matched in {args.cells}")
if args.limit is None:
    print("clock-power: no limit for this revision, reported only")
elif network * 1e3 > args.limit:
    failures.append(f"clock network {network * 1e3:.3f} mW, over {args.limit:g} mW")
for failure in failures:
    print(f"clock-power: FAIL, {failure}")
sys.exit(1 if failures else 0)
