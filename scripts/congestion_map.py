#!/usr/bin/env python3
"""Draw the global router's overflowing gcells over a block's macros as SVG."""

import argparse
import re
import sys
from pathlib import Path


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|LOCKED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            macros.append((name, float(x) / units, float(y) / units, width, height))
    return die, macros


def read_report(path):
    entry = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) "
                       r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    cells = []
    for kind, capacity, usage, over, x0, y0, x1, y1 in entry.findall(Path(path).read_text()):
        cells.append((kind, int(over), float(x0), float(y0), float(x1), float(y1)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per micron")
    arguments = parser.parse_args()

    die, macros = read_def(arguments.def_path, macro_sizes(arguments.lef))
    cells = read_report(arguments.report)
    if not macros:
        sys.exit(f"no macro of {arguments.lef} placed in {arguments.def_path}")
    if "violation type" in Path(arguments.report).read_text() and not cells:
        sys.exit(f"no entry of {arguments.report} could be read")

    scale = arguments.scale
    width = (die[2] - die[0]) * scale
    height = (die[3] - die[1]) * scale
    margin = 24

    def box(x0, y0, x1, y1):
        return (f'x="{(x0 - die[0]) * scale:.1f}" y="{margin + (die[3] - y1) * scale:.1f}" '
                f'width="{max((x1 - x0) * scale, 1.5):.1f}" height="{max((y1 - y0) * scale, 1.5):.1f}"')

    total = sum(over for _, over, *_ in cells)
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + margin:.0f}">',
             f'<rect x="0" y="{margin}" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black"/>']
    for name, x, y, macro_width, macro_height in macros:
        lines.append(f'<rect {box(x, y, x + macro_width, y + macro_height)} fill="#c8d8e8" stroke="#4a6a8a"/>')
    for kind, over, x0, y0, x1, y1 in cells:
        color = "#d62728" if kind == "Vertical" else "#ff9f1c"
        lines.append(f'<rect {box(x0, y0, x1, y1)} fill="{color}" fill-opacity="{min(0.5 + 0.25 * over, 1):.2f}"/>')
    caption = (f"{arguments.title}  {len(cells)} gcell edges over capacity by {total} tracks "
               f"(red: upright, orange: across)")
    lines.append(f'<text x="4" y="16" font-family="sans-serif" font-size="13">{caption.strip()}</text>')
    lines.append("</svg>")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(macros)} macros, {len(cells)} gcell edges, {total} tracks")


if __name__ == "__main__":
    main()
