#!/usr/bin/env python3
# scripts/count_start_state.py --netlist NETLIST... [--copies MODULE=N ...]

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_(dl[hl]|slgcp|lgcp)")
TIE_HIGH = re.compile(r"^sg13g2_tiehi$")
MACRO = re.compile(r"^RM_IHPSG13_1P_(\d+)x(\d+)_")
SPARE_PREFIX = "spare_"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def modules(text):
    for found in re.finditer(r"^\s*module\s+(\S+?)\s*\(.*?^\s*endmodule", text, re.S | re.M):
        yield found.group(1), found.group(0)


def count(body, known):
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((cell, name.lstrip("\\"), dict(PIN.findall(pins))))

    tied_high = {"1'b1", "1'h1"}
    for cell, _, pins in instances:
        if TIE_HIGH.match(cell):
            tied_high.add(pins.get("L_HI", ""))

    result = {"flops": 0, "without_reset": 0, "spare_flops": 0, "latches": 0, "macros": 0, "words": 0,
              "blocks": {}}
    for cell, name, pins in instances:
        if FLOP.match(cell):
            if name.startswith(SPARE_PREFIX):
                result["spare_flops"] += 1
                continue
            result["flops"] += 1
            reset = pins.get("RESET_B")
            if reset is None:
                raise SystemExit(f"count: flop {name} ({cell}) has no RESET_B connection")
            if reset in tied_high:
                result["without_reset"] += 1
        elif LATCH.match(cell):
            result["latches"] += 1
        elif MACRO.match(cell):
            result["macros"] += 1
            result["words"] += int(MACRO.match(cell).group(1))
        elif cell in known:
            result["blocks"][cell] = result["blocks"].get(cell, 0) + 1
        elif cell.startswith("RM_") or (not cell.startswith("sg13g2_")):
            raise SystemExit(f"count: instance {name} of {cell} is neither a kit cell, a known macro nor a block")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    args = parser.parse_args()

    found = {}
    for path in args.netlist:
        text = Path(path).read_text()
        for name, body in modules(text):
            found[name] = body
    if not found:
        sys.exit("count: no module in the netlists")

    counts = {name: count(body, set(found)) for name, body in found.items()}
    tops = [name for name in counts if not any(name in c["blocks"] for c in counts.values())]
    if len(tops) != 1:
        sys.exit(f"count: expected one top module, found {', '.join(tops) or 'none'}")

    keys = ["flops", "without_reset", "spare_flops", "latches", "macros", "words"]
    print(f"{'module':14} {'copies':>6} " + " ".join(f"{key:>13}" for key in keys))
    totals = dict.fromkeys(keys, 0)

    def add(name, copies):
        entry = counts[name]
        print(f"{name:14} {copies:6d} " + " ".join(f"{entry[key]:13d}" for key in keys))
        for key in keys:
            totals[key] += copies * entry[key]
        for block, number in entry["blocks"].items():
            add(block, copies * number)

    add(tops[0], 1)
    print(f"{'block':14} {'':6} " + " ".join(f"{totals[key]:13d}" for key in keys))
    if totals["flops"] == 0 or totals["words"] == 0:
        sys.exit("count: no flop or no macro word found")


if __name__ == "__main__":
    main()
