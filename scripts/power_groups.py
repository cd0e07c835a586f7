#!/usr/bin/env python3
"""Power of a block on the workload by group, from sign-off's per-instance power (power/instances.tsv).

The top's table counts each slice as one instance at the slice's own figure. With --slice, the
block's split adds the slice's groups four times in place of those instances.
"""
import argparse
import collections
import csv
import re
import sys

GROUPS = ["macros", "clock network", "registers", "combinational", "leakage"]
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv)|_(macro_clk_buf|register_clk_buf)$|_advance\d*$|_register_delay\d*$")
CLOCK_CELL = re.compile(r"^sg13g2_(s?lgcp|slgcp)_")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl)[a-z]*_\d+$")


def read(path):
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            try:
                rows.append((row["instance"], row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                             float(row["leakage_w"])))
            except (KeyError, ValueError):
                sys.exit(f"{path}: unparsed row {row}")
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def group_of(name, cell, blocks):
    base = name.split("/")[-1]
    if cell in blocks:
        return "block"
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if CLOCK_CELL.match(cell) or CLOCK_NAME.search(base):
        return "clock network"
    if REGISTER_CELL.match(cell):
        return "registers"
    return "combinational"


def unit_of(name):
    match = re.match(r"^(g_unit\\?\[\d\\?\]|g_buffer\\?\[\d\\?\]|u_[a-z_]+)\.", name)
    return match.group(1).replace("\\", "") if match else "repair, port and spare cells"


def split(rows, blocks=()):
    groups = collections.Counter()
    units = collections.Counter()
    for name, cell, internal, switching, leakage in rows:
        group = group_of(name, cell, blocks)
        if group == "block":
            continue
        groups[group] += internal + switching
        groups["leakage"] += leakage
        if group in ("macros", "clock network"):
            units[group] += internal + switching + leakage
        else:
            units[unit_of(name)] += internal + switching + leakage
    return groups, units


def spare_flops(rows):
    flops = [internal + switching + leakage for name, cell, internal, switching, leakage in rows
             if name.split("/")[-1].startswith("spare_") and REGISTER_CELL.match(cell)]
    return len(flops), sum(flops)


# An estimate for 1080p60 operation from the split on the workload. Rebuild units scale with the
# share of clocks in a pass, lookup units and the macros with the share of clocks that carry a lookup,
# and the clock network, the cells that synthesis left without a unit name and leakage stay as they
# are. At the top only the combinational power scales, with the pixel rate.
WORKLOAD_CLOCKS = 70_810
WORKLOAD_PASS_CLOCKS = 8 * 1_871
WORKLOAD_LOOKUPS = 2 * 44 * 400
WORKLOAD_PIXEL_RATE = 0.9958
FRAME_PIXELS = 1920 * 1080
REBUILD_UNITS = ("u_convert", "u_control", "g_unit[0]", "g_unit[1]", "g_unit[2]")
LOOKUP_UNITS = ("macros", "u_multiply", "g_buffer[0]", "g_buffer[1]")


def estimate(slice_units, top_groups, slices, period_ns):
    frame_clocks = 1e9 / (60 * period_ns)
    rebuild_scale = (WORKLOAD_PASS_CLOCKS / frame_clocks) / (WORKLOAD_PASS_CLOCKS / WORKLOAD_CLOCKS)
    lookup_scale = (FRAME_PIXELS / frame_clocks) / (WORKLOAD_LOOKUPS / WORKLOAD_CLOCKS)
    pixel_scale = (FRAME_PIXELS / frame_clocks) / WORKLOAD_PIXEL_RATE
    slice_power = 0.0
    for unit, value in slice_units.items():
        scale = rebuild_scale if unit in REBUILD_UNITS else lookup_scale if unit in LOOKUP_UNITS else 1.0
        slice_power += value * scale
    top_power = sum(value * (pixel_scale if group == "combinational" else 1.0) for group, value in top_groups.items())
    print(f"estimate for 1080p60, one rebuild a frame, blanking idle ({frame_clocks:,.0f} clocks a frame), mW")
    print(f"  {'scale of rebuild units, lookup units, top logic':<42} {rebuild_scale:8.3f} {lookup_scale:6.3f} {pixel_scale:6.3f}")
    print(f"  {'one slice':<42} {slice_power * 1e3:8.3f}")
    print(f"  {'top without the slices':<42} {top_power * 1e3:8.3f}")
    print(f"  {'whole block':<42} {(top_power + slices * slice_power) * 1e3:8.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's power/instances.tsv")
    parser.add_argument("--top", help="the top's power/instances.tsv")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--period", type=float, help="core clock period in ns, for the 1080p60 estimate")
    args = parser.parse_args()

    slice_groups, slice_units = split(read(args.slice))
    slice_total = sum(slice_groups.values())
    print("slice, mW")
    for group in GROUPS:
        print(f"  {group:<42} {slice_groups[group] * 1e3:8.3f}  {slice_groups[group] / slice_total:6.1%}")
    print(f"  {'total':<42} {slice_total * 1e3:8.3f}")
    print("slice by unit, mW")
    for unit, value in sorted(slice_units.items(), key=lambda item: -item[1]):
        print(f"  {unit:<42} {value * 1e3:8.3f}  {value / slice_total:6.1%}")
    count, value = spare_flops(read(args.slice))
    print(f"  {f'spare flops, {count} of them, within the above':<42} {value * 1e3:8.3f}  {value / slice_total:6.1%}")

    if args.top:
        top_rows = read(args.top)
        blocks = {"lut_slice"}
        found = sum(1 for row in top_rows if row[1] in blocks)
        if found != args.slices:
            sys.exit(f"{args.top}: {found} slice instances, expected {args.slices}")
        top_groups, _ = split(top_rows, blocks)
        top_total = sum(top_groups.values())
        print("top without the slices, mW")
        for group in GROUPS:
            print(f"  {group:<42} {top_groups[group] * 1e3:8.3f}")
        print(f"  {'total':<42} {top_total * 1e3:8.3f}")
        count, value = spare_flops(top_rows)
        print(f"  {f'spare flops, {count} of them, within the above':<42} {value * 1e3:8.3f}")
        block = {group: top_groups[group] + args.slices * slice_groups[group] for group in GROUPS}
        block_total = sum(block.values())
        print(f"block (top and {args.slices} slices), mW")
        for group in GROUPS:
            print(f"  {group:<42} {block[group] * 1e3:8.3f}  {block[group] / block_total:6.1%}")
        print(f"  {'total':<42} {block_total * 1e3:8.3f}")
        if args.period:
            estimate(slice_units, top_groups, args.slices, args.period)


if __name__ == "__main__":
    main()
