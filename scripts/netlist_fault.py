#!/usr/bin/env python3
"""Deliberately broken copies of a gate-level netlist, to show that the checks fail."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+ |\w+)\s*\(', re.MULTILINE)


def instances(text):
    """Cell type, name and the text span of every instance."""
    found = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        end = text.index(");", match.end())
        name = match.group(2).strip().lstrip("\\")
        found.append((match.group(1), name, match.start(), end))
    return found


def pin(text, start, end, name):
    match = re.compile(r'\.' + name + r'\s*\(([^()]*)\)').search(text, start, end)
    if match is None:
        return None
    return match


def set_pin(text, start, end, name, net):
    match = pin(text, start, end, name)
    if match is None:
        sys.exit(f"netlist-fault: no pin {name} between characters {start} and {end}")
    return text[:match.start(1)] + net + text[match.end(1):]


def reset_fault(text, flop):
    """Connect one flop's RESET_B to the reset net that most flops share."""
    ties = set(re.findall(r'\.L_(?:HI|LO)\s*\(\s*([^()]*?)\s*\)', text))
    nets = Counter(
        net.strip() for net in re.findall(r'\.RESET_B\s*\(([^()]*)\)', text)
        if net.strip() not in ties and net.strip()
    )
    if not nets:
        sys.exit("netlist-fault: no RESET_B pin on a reset net")
    reset_net = nets.most_common(1)[0][0]
    for kind, name, start, end in instances(text):
        if name == flop:
            print(f"netlist-fault: RESET_B of {flop} ({kind}) moved onto {reset_net}")
            return set_pin(text, start, end, "RESET_B", reset_net + " ")
    sys.exit(f"netlist-fault: no instance {flop}")


def scan_fault(text):
    """Swap the scan inputs of the first and the last scan flop."""
    flops = [entry for entry in instances(text) if entry[0].startswith("sg13g2_sdf")]
    if len(flops) < 2:
        sys.exit("netlist-fault: fewer than two scan flops")
    first, last = flops[0], flops[-1]
    first_net = pin(text, first[2], first[3], "SCD").group(1)
    last_net = pin(text, last[2], last[3], "SCD").group(1)
    if first_net.strip() == last_net.strip():
        sys.exit("netlist-fault: the two scan flops share their scan input")
    # the later instance first, so that the earlier span stays valid
    text = set_pin(text, last[2], last[3], "SCD", first_net)
    text = set_pin(text, first[2], first[3], "SCD", last_net)
    print(f"netlist-fault: scan inputs of {first[1]} and {last[1]} swapped")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["reset", "scan"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--flop", help="flop whose reset pin is moved, for the reset fault")
    args = parser.parse_args()

    text = open(args.source).read()
    if args.fault == "reset":
        if not args.flop:
            sys.exit("netlist-fault: the reset fault needs --flop")
        text = reset_fault(text, args.flop)
    else:
        text = scan_fault(text)
    with open(args.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
