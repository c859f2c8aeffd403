#!/usr/bin/env python3
"""Flops that reach SRAM input pins must have no asynchronous reset or set."""

import argparse
import json
import re
import sys
from collections import deque


def read_liberty(path):
    """Sequential cells of a Liberty file and their asynchronous pins."""
    sequential = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                sequential.setdefault(cell, set())
                continue
            match = re.match(r'\s*(clear|preset)\s*:\s*"([^"]*)"', line)
            if match:
                pins = set(re.findall(r'[A-Za-z_]\w*', match.group(2)))
                sequential.setdefault(cell, set()).update(pins)
    return sequential


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist as Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", action="append", required=True)
    parser.add_argument("--list", help="file for the names of the flops checked")
    args = parser.parse_args()

    sequential = read_liberty(args.liberty)
    if not sequential:
        sys.exit(f"sram-pin-reset: no sequential cell found in {args.liberty}")
    module = json.load(open(args.netlist))["modules"][args.top]
    cells = module["cells"]

    # net names, the readable ones first
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0), reverse=True):
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            names[bit] = label

    # the cell and pin that drive each bit
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"sram-pin-reset: cell {name} of type {cell['type']} has no known pins")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    driver[bit] = (name, pin)

    # tie cells count as constants
    def constant(bit):
        if isinstance(bit, str):
            return True
        source = driver.get(bit)
        return source is not None and cells[source[0]]["type"].startswith("sg13g2_tie")

    # input cone of every SRAM pin other than the clocks, stopping at state
    srams = [name for name, cell in cells.items() if cell["type"] in args.macro]
    if not srams:
        sys.exit("sram-pin-reset: no SRAM macro in the netlist")
    reached = {}
    pins = 0
    for sram in sorted(srams):
        cell = cells[sram]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "input" or pin.endswith("CLK"):
                continue
            for index, bit in enumerate(bits):
                pins += 1
                target = f"{sram}/{pin}[{index}]"
                seen = set()
                queue = deque([bit])
                while queue:
                    current = queue.popleft()
                    if current in seen or constant(current):
                        continue
                    seen.add(current)
                    source = driver.get(current)
                    if source is None:
                        continue
                    name, _ = source
                    kind = cells[name]["type"]
                    if kind in args.macro:
                        continue
                    if kind in sequential:
                        reached.setdefault(name, target)
                        continue
                    for input_pin, input_bits in cells[name]["connections"].items():
                        if cells[name]["port_directions"][input_pin] == "input":
                            queue.extend(input_bits)

    if not reached:
        sys.exit(f"sram-pin-reset: no flop reaches the {pins} SRAM pins, which cannot be right")

    offenders = []
    for name in sorted(reached):
        cell = cells[name]
        for pin in sorted(sequential[cell["type"]]):
            bits = cell["connections"].get(pin, [])
            if not all(constant(bit) for bit in bits):
                net = ", ".join(names.get(bit, str(bit)) for bit in bits)
                offenders.append(f"{name} ({cell['type']}) {pin} on {net}, reaches {reached[name]}")

    if args.list:
        with open(args.list, "w") as handle:
            for name in sorted(reached):
                handle.write(f"{name} {cells[name]['type']} {reached[name]}\n")

    print(f"sram-pin-reset: {len(srams)} SRAMs, {pins} input pins, {len(reached)} flops checked")
    for line in offenders:
        print(f"sram-pin-reset: asynchronous reset on {line}")
    if offenders:
        print(f"sram-pin-reset: FAIL, {len(offenders)} of {len(reached)} flops have an asynchronous reset or set")
        sys.exit(1)
    print("sram-pin-reset: passed")


if __name__ == "__main__":
    main()
