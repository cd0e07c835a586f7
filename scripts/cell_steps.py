#!/usr/bin/env python3
"""Placed cells and standard-cell area of a layout by the flow step that put them in.

Each instance of the last database is given to the first stage database that holds its name,
and within a stage to a step by the name that the step gives its cells. The cell lists come from
scripts/list_cells.tcl, one file a stage, named after the stage's database.
"""
import argparse
import collections
import os
import re
import sys

STAGES = ["1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
          "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
          "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_final"]

STEPS = [
    "synthesis",
    "tie cells",
    "port buffers",
    "design-rule repair at floorplan and placement",
    "select trees and DOUT buffers",
    "setup repair at placement",
    "clock tree",
    "macro clock branches",
    "macro clock advance",
    "timing repair after the tree",
    "timing repair after global route",
    "hold repair before routing",
    "hold repair after routing",
    "spares with their tie cells",
    "diodes",
]
APART = ["fill", "tap"]

DESIGN_RULE = re.compile(r"^(load_slew|max_cap|max_length|fanout|wire|split)\d+$")
PORT_BUFFER = re.compile(r"^(input|output|scan_in_buffer_?|scan_out_buffer_?)\d+$")


def load(path):
    cells = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}: unparsed line {line!r}")
            name, master, area, kind = fields
            cells[name] = (master, float(area), kind)
    return cells


def step(name, master, kind, first):
    base = re.split(r"[./]", name.replace("\\.", "_"))[-1]
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "fill"
    if "tap" in master.lower():
        return "tap"
    if kind == "BLOCK":
        return None
    if first == "1_synth":
        return "synthesis"
    if base.startswith("spare_"):
        return "spares with their tie cells"
    if "diode" in base or "antenna" in master or base.startswith("ANTENNA"):
        return "diodes"
    if PORT_BUFFER.match(base):
        return "port buffers"
    if master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        return "tie cells"
    if base.startswith(("clkbuf", "clkload", "clkinv", "clone_clk")):
        return "clock tree"
    if "_advance" in base or "_register_delay" in base:
        return "macro clock advance"
    if base.endswith(("_macro_clk_buf", "_register_clk_buf")):
        return "macro clock branches"
    if base.startswith(("select_root", "select_leaf", "dout_buffer")):
        return "select trees and DOUT buffers"
    if re.match(r"^hold\d+$", base):
        return "hold repair after routing" if first == "5_2_route" else "hold repair before routing"
    if first.startswith(("2_", "3_")):
        return "design-rule repair at floorplan and placement" if DESIGN_RULE.match(base) else "setup repair at placement"
    if first == "4_1_cts":
        return "timing repair after the tree"
    if first == "5_1_grt":
        return "timing repair after global route"
    return f"other ({first})"


def attribute(folder):
    stages = [stage for stage in STAGES if os.path.exists(os.path.join(folder, stage + ".tsv"))]
    if "1_synth" not in stages or "5_2_route" not in stages:
        sys.exit(f"{folder}: needs the cell lists of 1_synth and 5_2_route at least")
    lists = {stage: load(os.path.join(folder, stage + ".tsv")) for stage in stages}
    last = lists[stages[-1]]
    counts = collections.Counter()
    areas = collections.Counter()
    for name, (master, area, kind) in last.items():
        first = next(stage for stage in stages if name in lists[stage])
        kind_of = step(name, master, kind, first)
        if kind_of is None:
            continue
        counts[kind_of] += 1
        areas[kind_of] += area
    synthesized = sum(1 for master, area, kind in lists["1_synth"].values() if kind != "BLOCK")
    synthesized_area = sum(area for master, area, kind in lists["1_synth"].values() if kind != "BLOCK")
    return counts, areas, synthesized, synthesized_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="folders of cell lists, one column each")
    parser.add_argument("--names", nargs="+", help="column names")
    args = parser.parse_args()
    names = args.names or args.folders
    if len(names) != len(args.folders):
        sys.exit("one name for each folder")
    results = [attribute(folder) for folder in args.folders]
    steps = STEPS + sorted({key for counts, *_ in results for key in counts if key not in STEPS + APART})
    width = max(len(step) for step in steps + ["placed cells"])
    header = f"{'step':<{width}}" + "".join(f" | {name:>9} cells {'um2':>11}" for name in names)
    print(header)
    print("-" * len(header))
    for kind in steps + ["placed cells"] + APART:
        row = f"{kind:<{width}}"
        for counts, areas, *_ in results:
            if kind == "placed cells":
                count = sum(value for key, value in counts.items() if key not in APART)
                area = sum(value for key, value in areas.items() if key not in APART)
            else:
                count, area = counts[kind], areas[kind]
            row += f" | {count:>15} {area:>11.1f}"
        print(row)
    row = f"{'synthesized (netlist)':<{width}}"
    for counts, areas, synthesized, synthesized_area in results:
        row += f" | {synthesized:>15} {synthesized_area:>11.1f}"
    print(row)


if __name__ == "__main__":
    main()
