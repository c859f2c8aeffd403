#!/usr/bin/env python3
"""Standard-cell area of a routed base by cause, read from its stage databases.

Usage: area_breakdown.py BUILD_DIR OUTPUT

BUILD_DIR holds 1_synth.v and the instance lists that scripts/area_dump.tcl
writes for each stage database (area/<stage>.tsv). Every cell of the final
database is charged to the stage that first holds it, at the size that it had
there, and every later change of its size is charged to the stage that made
it. Fillers and SRAMs are left out, as `make utilization` counts the cells.
The rows add up to the final standard-cell area, and the script fails if
they do not, or if a stage's list is missing or unreadable.
"""
import re
import sys
from collections import OrderedDict, defaultdict
from pathlib import Path

STAGES = ["2_floorplan", "3_scan", "4_pdn", "5_global", "6_placed", "7_cts", "8_groute",
          "9_droute", "9_clock", "9_post", "9_size", "9_final"]
STAGE_NAMES = {
    "1_synth": "synthesis", "2_floorplan": "floorplan", "3_scan": "scan replacement",
    "4_pdn": "power grid", "5_global": "global placement and scan chains",
    "6_placed": "placement repair", "7_cts": "clock tree and its repair",
    "8_groute": "global-route repair and antennas", "9_droute": "detailed route",
    "9_clock": "routed clock trim", "9_post": "post-route repair",
    "9_size": "post-route sizing", "9_final": "final",
}


def fail(message):
    print(f"area-breakdown: FAIL, {message}")
    sys.exit(1)


def read_tsv(path):
    if not path.is_file():
        fail(f"no instance list {path}")
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "area", "kind", "source"]:
            fail(f"unexpected header in {path}")
        for number, line in enumerate(handle, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 5:
                fail(f"unparsed line {number} of {path}")
            name, master, area, kind, source = parts
            cells[name.replace("\\", "")] = (master, float(area), kind, source)
    if not cells:
        fail(f"no instances in {path}")
    return cells


def read_synth(path, areas):
    if not path.is_file():
        fail(f"no netlist {path}")
    cells = {}
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                master, name = match.groups()
                name = name.replace("\\", "")
                if master not in areas:
                    fail(f"synthesized master {master} is in no stage database")
                cells[name] = (master, areas[master], "CORE", "-")
    if not cells:
        fail(f"no cells in {path}")
    return cells


def counted(cell):
    master, _, kind, _ = cell
    return kind.startswith("CORE") and not master.startswith("sg13g2_fill_")


def added_cause(stage, name, master, source):
    """What a cell is, by the stage that added it, its name, its master and,
    for a buffer, the source that it carries in the final database."""
    if name.startswith("spare_"):
        return "spare cells"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if name.startswith("clk") or name.startswith("clkgate_"):
        if "gcp" in master:
            return "clock gates (copies)"
        return "clock tree buffers"
    if stage == "1_synth":
        if "gcp" in master:
            return "clock gates (RTL)"
        if "df" in master:
            return "flops (as synthesized)"
        if "dl" in master and "dlygate" not in master:
            return "latches (as synthesized)"
        if master.startswith("sg13g2_buf_"):
            return "synthesized buffers"
        return "synthesized logic"
    if source == "port:scan_en" and not name.startswith("input"):
        return f"scan enable tree, {STAGE_NAMES[stage]}"
    if name.startswith("input") or name.startswith("output"):
        return "port buffers"
    if name.startswith("sram_out"):
        return "SRAM output buffers"
    if name.startswith("hold") or "dlygate" in master:
        return f"hold buffers, {STAGE_NAMES[stage]}"
    if name.startswith("slow_edge"):
        return f"slow-edge buffers, {STAGE_NAMES[stage]}"
    if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_inv_"):
        return f"repair buffers, {STAGE_NAMES[stage]}"
    return f"other cells added, {STAGE_NAMES[stage]}"


def main():
    if len(sys.argv) != 3:
        fail("usage: area_breakdown.py BUILD_DIR OUTPUT")
    build = Path(sys.argv[1])
    lists = OrderedDict()
    for stage in STAGES:
        lists[stage] = read_tsv(build / "area" / f"{stage}.tsv")
    areas = {}
    for cells in lists.values():
        for master, area, _, _ in cells.values():
            areas[master] = area
    synth = read_synth(build / "1_synth.v", areas)
    order = ["1_synth"] + STAGES
    lists = OrderedDict([("1_synth", synth)] + list(lists.items()))
    final = lists["9_final"]

    rows = defaultdict(lambda: [0, 0.0])
    resize = defaultdict(lambda: [0, 0.0])
    removed = defaultdict(lambda: [0, 0.0])
    total = 0.0
    for name, cell in final.items():
        if not counted(cell):
            continue
        total += cell[1]
        first = next(stage for stage in order if name in lists[stage])
        master, area, _, _ = lists[first][name]
        cause = added_cause(first, name, master, cell[3])
        rows[cause][0] += 1
        rows[cause][1] += area
        previous = master
        for stage in order[order.index(first) + 1:]:
            now = lists[stage][name][0] if name in lists[stage] else previous
            if now != previous:
                delta = areas[now] - areas[previous]
                if stage == "3_scan" and "sdf" in now:
                    key = "scan flops (scan flop over plain flop)"
                elif name.startswith("clk"):
                    key = f"clock tree sizing, {STAGE_NAMES[stage]}"
                else:
                    key = f"resizing, {STAGE_NAMES[stage]}"
                resize[key][0] += 1
                resize[key][1] += delta
                previous = now
    # Cells of one stage that a later stage took out (for the record only)
    for index, stage in enumerate(order[:-1]):
        following = lists[order[index + 1]]
        for name, cell in lists[stage].items():
            if counted(cell) and name not in following:
                removed[STAGE_NAMES[order[index + 1]]][0] += 1
                removed[STAGE_NAMES[order[index + 1]]][1] += cell[1]

    table = list(rows.items()) + list(resize.items())
    check = sum(area for _, (_, area) in table)
    if abs(check - total) > 0.01:
        fail(f"rows add up to {check:.2f} um2, the final cells to {total:.2f} um2")
    with open(sys.argv[2], "w") as out:
        out.write(f"# Standard-cell area of {build}/9_final.odb by cause (fillers and SRAMs out)\n")
        out.write("# written by scripts/area_breakdown.py\n")
        out.write("cause\tcells\tarea_um2\tshare_pct\n")
        for cause, (count, area) in sorted(table, key=lambda row: -row[1][1]):
            out.write(f"{cause}\t{count}\t{area:.1f}\t{100 * area / total:.2f}\n")
        out.write(f"total\t{sum(1 for c in final.values() if counted(c))}\t{total:.1f}\t100.00\n")
        spares = rows.get("spare cells", [0, 0.0])[1]
        out.write(f"# standard cells other than spares: {total - spares:.1f} um2, spares {spares:.1f} um2 "
                  f"({100 * spares / total:.2f}%)\n")
        for stage, (count, area) in removed.items():
            out.write(f"# removed by {stage}: {count} cells, {area:.1f} um2\n")
    print(f"area-breakdown: {total:.1f} um2 in {len(rows) + len(resize)} causes, written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
