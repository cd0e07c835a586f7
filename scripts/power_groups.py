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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="the slice's power/instances.tsv")
    parser.add_argument("--top", help="the top's power/instances.tsv")
    parser.add_argument("--slices", type=int, default=4)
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
        block = {group: top_groups[group] + args.slices * slice_groups[group] for group in GROUPS}
        block_total = sum(block.values())
        print(f"block (top and {args.slices} slices), mW")
        for group in GROUPS:
            print(f"  {group:<42} {block[group] * 1e3:8.3f}  {block[group] / block_total:6.1%}")
        print(f"  {'total':<42} {block_total * 1e3:8.3f}")


if __name__ == "__main__":
    main()
