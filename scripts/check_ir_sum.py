#!/usr/bin/env python3
# scripts/check_ir_sum.py [--slice REPORT] [--top REPORT] [--limit-pct 3.0]

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?) % \(at most [^)]*\), "
                  r"([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?) mV\b")


class CheckError(Exception):
    pass


def read_drops(path, level):
    """Signed-off clock period of one level's sign-off report, and the worst drop of each rail in
    it, as (percent, millivolts)."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if not isinstance(report, dict):
        raise CheckError(f"{path}: not a sign-off report")
    if report.get("top") != level:
        raise CheckError(f"{path}: report of {report.get('top')!r}, not of {level}")
    period = report.get("figures", {}).get("period_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        raise CheckError(f"{path}: no period_ns figure")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or not isinstance(ir.get("items"), list):
        raise CheckError(f"{path}: no ir check in the report")

    drops = {}
    for item in ir["items"]:
        name = item.get("name", "") if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = DROP.match(str(item.get("text", "")))
        if not match:
            raise CheckError(f"{path}: cannot read {name}: {item.get('text')!r}")
        percent, millivolts = float(match.group(1)), float(match.group(2))
        if percent <= 0 or millivolts <= 0:
            raise CheckError(f"{path}: {name} gives no drop to scale: {item.get('text')!r}")
        drops[rail] = (percent, millivolts)

    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"{path}: no drop for {', '.join(missing)}")
    return period, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/lut_slice/report.json")
    parser.add_argument("--top", default="build/signoff/olivenite_lut/report.json")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    try:
        slice_period, slice_drops = read_drops(args.slice, "lut_slice")
        top_period, top_drops = read_drops(args.top, "olivenite_lut")
        # The drops follow the power at the signed-off period, so both reports must be of one grade.
        if abs(slice_period - top_period) > 1e-6:
            raise CheckError(f"the slice is signed off at {slice_period} ns and the top at {top_period} ns")
    except CheckError as error:
        print(f"ir sum: {error}")
        print("IR SUM FAIL")
        return 1

    print(f"{'rail':<6}{'slice':>10}{'top':>10}{'sum':>10}{'limit':>10}{'sum mV':>10}")
    failed = False
    for rail in RAILS:
        slice_pct, slice_mv = slice_drops[rail]
        top_pct, top_mv = top_drops[rail]

        # Both levels must give their percentages of the same supply. The report rounds millivolts
        # to three digits, so the supplies derived from them are compared within 5%.
        slice_supply = slice_mv / slice_pct * 100
        top_supply = top_mv / top_pct * 100
        if abs(slice_supply - top_supply) > 0.05 * top_supply:
            print(f"{rail}: the slice's drop is of {slice_supply:.0f} mV, the top's of {top_supply:.0f} mV")
            failed = True
            continue

        total_pct = slice_pct + top_pct
        over = total_pct > args.limit_pct
        failed |= over
        print(f"{rail:<6}{slice_pct:9.4f}%{top_pct:9.4f}%{total_pct:9.4f}%{args.limit_pct:9.4f}%"
              f"{slice_mv + top_mv:10.3f}{'  over' if over else ''}")

    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
