#!/usr/bin/env python3
"""SRAM clock lead and the SRAM read and input paths, from the text that
flow/sram_lead_report.tcl writes.

Usage: sram_lead.py PATHS OUTPUT

For each SRAM port with outputs: the SRAM clock pin's arrival on the launch
side (late, with the 5% derate), the access time to the output on the worst
read path, the delay from the output to the register, the register clock
pin's arrival on the capture side (early, with its derate, less one period),
the lead (that arrival less the SRAM's) and the slack. For every port: the
worst path into its address, data and enable pins, with its slack and start.
A report: it judges no figure, and fails when a section is missing or a
path cannot be read.
"""
import re
import sys


def fail(message):
    print(f"sram-lead: FAIL, {message}")
    sys.exit(1)


def sections(path):
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^sram-(read|input) (\S+) ([AB])$", line.strip())
            if match:
                if current:
                    yield current, lines
                current, lines = match.groups(), []
            elif current:
                lines.append(line.rstrip("\n"))
    if current:
        yield current, lines


def timed(line):
    """(time, description) of a path line, or None"""
    match = re.match(r"^\s*(?:[-\d.]+\s+){1,4}?([-\d.]+)\s+[\^v]\s+(\S+)", line)
    if not match:
        return None
    return float(match.group(1)), match.group(2)


def read_path(kind, sram, port, lines):
    text = "\n".join(lines)
    if kind == "read" and re.search(r"^No paths found\.$", text, re.M):
        # an output that nothing reads, as port A of the bitmaps
        return None
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    if not (slack and start and end):
        fail(f"no complete path for {kind} {sram} {port}")
    row = {"slack": float(slack.group(1)), "start": start.group(1), "end": end.group(1)}
    if kind == "input":
        return row
    period = None
    launch_clock = output = data = capture_clock = None
    side = "launch"
    for line in lines:
        edge = re.match(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock \S+ \(rise edge\)", line)
        if edge:
            if launch_clock is not None:
                side = "capture"
                period = float(edge.group(2))
            continue
        point = timed(line)
        if not point:
            continue
        time, pin = point
        if side == "launch":
            if pin == f"{sram}/{port}_CLK":
                launch_clock = time
            elif pin.startswith(f"{sram}/{port}_DOUT"):
                output = time
            elif pin.endswith("/D") or pin.endswith("/SCD"):
                data = time
        elif pin.endswith("/CLK"):
            capture_clock = time
    if None in (period, launch_clock, output, data, capture_clock):
        fail(f"cannot read the read path of {sram} port {port}")
    row.update(period=period, sram_clock=launch_clock, access=output - launch_clock,
               after=data - output, register_clock=capture_clock - period,
               lead=capture_clock - period - launch_clock)
    return row


def main():
    if len(sys.argv) != 3:
        fail("usage: sram_lead.py PATHS OUTPUT")
    reads, inputs = {}, {}
    for (kind, sram, port), lines in sections(sys.argv[1]):
        row = read_path(kind, sram, port, lines)
        if row:
            (reads if kind == "read" else inputs)[(sram, port)] = row
    if not inputs:
        fail(f"no SRAM sections in {sys.argv[1]}")
    header = ["sram", "port", "sram_clock", "access", "after_output", "register_clock", "lead", "read_slack",
              "read_register", "input_slack", "input_start"]
    rows = ["\t".join(header)]
    for key in sorted(inputs):
        sram, port = key
        read = reads.get(key)
        cells = [sram, port]
        if read:
            cells += [f"{read[k]:.3f}" for k in ("sram_clock", "access", "after", "register_clock", "lead", "slack")]
            cells.append(read["end"])
        else:
            cells += ["-"] * 7
        cells += [f"{inputs[key]['slack']:.3f}", inputs[key]["start"]]
        rows.append("\t".join(cells))
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
