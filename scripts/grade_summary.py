#!/usr/bin/env python3

import argparse
import os
import re
import sys

NUMBER = r"(-?[0-9]+\.[0-9]+)"
FIGURES = re.compile(
    rf"^(\w+)\s+(\w+)\s+(propagated|ideal)\s+setup WNS\s+{NUMBER} TNS\s+{NUMBER}\s+hold WNS\s+{NUMBER} TNS\s+{NUMBER}"
    rf"\s+recovery\s+{NUMBER}\s+removal\s+{NUMBER}\s+unconstrained (\d+)\s+unannotated (\d+) \((\d+) unloaded or constant\)$")
CLOCK = re.compile(rf"^  clock (\S+)\s+(\d+) registers, arrival {NUMBER} to {NUMBER} ns, mean {NUMBER}, skew {NUMBER}$")
PROBLEM = re.compile(r"^  ((setup|hold|recovery|removal) slack -?[0-9.]+|\d+ unconstrained endpoints, .*"
                     r"|\d+ loaded nets without parasitics, .*)$")
GROUPS = ("select", "table_read", "macro_inputs", "distribution", "product", "rebuild", "slice_lookup", "pixel",
          "register_port", "scan", "reset", "other")
LEVELS = {"lut_slice": "slice alone", "olivenite_lut": "top on views", "flat": "whole block"}


class SummaryError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise SummaryError(f"{path}: {error.strerror}")


def read_result(path, mode, corner):
    lines = read_lines(path)
    if not lines:
        raise SummaryError(f"{path}: empty")
    match = FIGURES.match(lines[0])
    if not match:
        raise SummaryError(f"{path}:1: not understood: {lines[0]}")
    if match.group(1) != mode or match.group(2) != corner:
        raise SummaryError(f"{path}:1: {match.group(1)} at {match.group(2)}, not {mode} at {corner}")
    if match.group(3) != "propagated":
        raise SummaryError(f"{path}:1: clocks are {match.group(3)}")
    result = {"setup_wns": float(match.group(4)), "setup_tns": float(match.group(5)),
              "hold_wns": float(match.group(6)), "hold_tns": float(match.group(7)),
              "recovery": float(match.group(8)), "removal": float(match.group(9)),
              "unconstrained": int(match.group(10)), "unannotated": int(match.group(11)), "clocks": {}}
    for number, line in enumerate(lines[1:], 2):
        clock = CLOCK.match(line)
        if clock:
            result["clocks"][clock.group(1)] = float(clock.group(6))
        elif not PROBLEM.match(line):
            raise SummaryError(f"{path}:{number}: not understood: {line}")
    return result


def read_groups(path):
    groups = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 8 or fields[0] not in ("max", "min") or fields[1] not in GROUPS:
            raise SummaryError(f"{path}:{number}: not understood: {line}")
        try:
            figures = (int(fields[2]), int(fields[3]), float(fields[4]), float(fields[5]))
        except ValueError:
            raise SummaryError(f"{path}:{number}: not understood: {line}")
        groups[fields[0], fields[1]] = figures + (fields[6], fields[7])
    for side in ("max", "min"):
        if not any(key[0] == side for key in groups):
            raise SummaryError(f"{path}: no {side} group")
    return groups


def figure(value):
    return f"{value:+.3f}" if value else "0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--period", required=True)
    arguments = parser.parse_args()

    errors = []
    sessions = {}
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                stem = os.path.join(arguments.dir, level, f"{mode}.{corner}")
                try:
                    result = read_result(stem + ".result", mode, corner)
                    result["groups"] = read_groups(stem + ".groups")
                except SummaryError as error:
                    errors.append(str(error))
                    continue
                if result["unconstrained"] or result["unannotated"]:
                    errors.append(f"{stem}.result: {result['unconstrained']} unconstrained endpoints, "
                                  f"{result['unannotated']} loaded nets without parasitics")
                sessions[level, mode, corner] = result

    print(f"core clock {arguments.period} ns, sign-off's parasitics, slack in ns")
    print()
    print(f"{'level':<14} {'mode':<8} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>9} {'TNS':>9} "
          f"{'recovery':>9} {'removal':>8}")
    for (level, mode, corner), result in sessions.items():
        print(f"{LEVELS.get(level, level):<14} {mode:<8} {corner:<6} {result['setup_wns']:>+10.3f} "
              f"{figure(result['setup_tns']):>10} {result['hold_wns']:>+9.3f} {figure(result['hold_tns']):>9} "
              f"{result['recovery']:>+9.3f} {result['removal']:>+8.3f}")

    # setup and recovery at the slowest corner, hold and removal at the fastest
    slow, fast = arguments.corners[0], arguments.corners[-1]
    for level in arguments.levels:
        for mode in arguments.modes:
            if (level, mode, slow) not in sessions or (level, mode, fast) not in sessions:
                continue
            late = sessions[level, mode, slow]["groups"]
            early = sessions[level, mode, fast]["groups"]
            print()
            print(f"{LEVELS.get(level, level)}, {mode}: setup at {slow}, hold at {fast}")
            print(f"{'group':<14} {'endpoints':>9} {'failing':>8} {'WNS':>8} {'TNS':>9}  {'hold WNS':>8} {'failing':>8}"
                  f" {'TNS':>8}  worst setup path")
            for group in GROUPS:
                setup = late.get(("max", group))
                hold = early.get(("min", group))
                if not setup and not hold:
                    continue
                row = f"{group:<14} "
                if setup:
                    row += f"{setup[0]:>9} {setup[1]:>8} {setup[2]:>+8.3f} {figure(setup[3]):>9}  "
                else:
                    row += f"{'':>9} {'':>8} {'':>8} {'':>9}  "
                if hold:
                    row += f"{hold[2]:>+8.3f} {hold[1]:>8} {figure(hold[3]):>8}  "
                else:
                    row += f"{'':>8} {'':>8} {'':>8}  "
                if setup:
                    row += f"{setup[4]} -> {setup[5]}"
                print(row.rstrip())

    with open(os.path.join(arguments.dir, "groups.tsv"), "w") as file:
        file.write("level\tmode\tcorner\tside\tgroup\tendpoints\tfailing\twns\ttns\tstart\tend\n")
        for (level, mode, corner), result in sessions.items():
            for (side, group), values in sorted(result["groups"].items()):
                file.write("\t".join([level, mode, corner, side, group] + [str(value) for value in values]) + "\n")

    if errors:
        print()
        for error in errors:
            print(f"error: {error}")
        print(f"timing at {arguments.period} ns: {len(errors)} sessions could not be judged")
        return 1
    print()
    print(f"timing at {arguments.period} ns: {len(sessions)} sessions analysed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
