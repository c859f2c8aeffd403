#!/usr/bin/env python3
"""Drivers of the ECO's first-round slow edges, by what the base did to them.

Usage: slow_edge_trace.py ELECTRICAL NETLIST AREA_DIR

ELECTRICAL is the ECO's report of slew violations before its first round
(report_check_types -max_slew -violators at 1.0 ns), NETLIST the routed
base's netlist, and AREA_DIR the instance lists that scripts/area_dump.tcl
wrote for the base's stages. Each violating pin is traced to its net's
driver, and each driver is classed by its size at placement (6_placed), after
the tree stage and its area recovery (7_cts) and in the routed base. A
report: it judges no figure, and fails on a missing file or an unparsed line.
"""
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from area_breakdown import read_tsv

OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"slow-edge-trace: FAIL, {message}")
    sys.exit(1)


def read_masters(path):
    return {name: cell[:2] for name, cell in read_tsv(path).items()}


def read_netlist(path):
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    text = Path(path).read_text()
    pins = {}
    drivers = {}
    cell = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    port = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    for match in cell.finditer(text):
        name = match.group(2).replace("\\", "")
        for pin, net in port.findall(match.group(3)):
            net = net.strip().replace("\\", "").replace(" ", "")
            if not net:
                continue
            pins[f"{name}/{pin}"] = net
            if pin in OUTPUTS:
                drivers[net] = name
    if not pins:
        fail(f"no cells in {path}")
    return pins, drivers


def main():
    if len(sys.argv) != 4:
        fail("usage: slow_edge_trace.py ELECTRICAL NETLIST AREA_DIR")
    report = Path(sys.argv[1])
    if not report.is_file():
        fail(f"no report {report}")
    violating = []
    for line in report.read_text().splitlines():
        match = re.match(r"^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)", line)
        if match:
            violating.append(match.group(1).replace("\\", ""))
    if not violating:
        fail(f"no violations read from {report}")
    pins, drivers = read_netlist(sys.argv[2])
    area = Path(sys.argv[3])
    placed = read_masters(area / "6_placed.tsv")
    tree = read_masters(area / "7_cts.tsv")
    final = read_masters(area / "9_final.tsv")

    nets = {}
    for pin in violating:
        if pin not in pins:
            fail(f"pin {pin} is not in {sys.argv[2]}")
        nets[pins[pin]] = drivers.get(pins[pin], "port")
    classes = Counter()
    examples = defaultdict(list)
    for net, driver in nets.items():
        if driver == "port":
            kind = "driven by a port"
        elif driver not in placed:
            kind = "driver added after placement"
        elif driver not in tree:
            kind = "driver gone at the tree stage"
        elif tree[driver][1] < placed[driver][1]:
            kind = "driver sized down at the tree stage"
        elif tree[driver][1] > placed[driver][1]:
            kind = "driver sized up at the tree stage"
        else:
            kind = "driver kept its size at the tree stage"
        if driver in final and driver in tree and final[driver][1] < tree[driver][1]:
            kind += ", sized down after it"
        classes[kind] += 1
        if len(examples[kind]) < 3:
            examples[kind].append(f"{driver} ({final.get(driver, ('-',))[0]})")
    print(f"slow-edge-trace: {len(violating)} pins on {len(nets)} nets over the limit")
    for kind, count in classes.most_common():
        print(f"{count:6d}  {kind}: {', '.join(examples[kind])}")


if __name__ == "__main__":
    main()
