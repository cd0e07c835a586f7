import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from olivenite_model import hsl

WALKER_BITS = 15

# faults of the luma_blue register (29 * B) that no test reaches
FAULTS = {
    "bit 0 of 29 * B stuck at 0": lambda term: term & ~1,
    "bit 3 of 29 * B inverted": lambda term: term ^ 8,
}


def source(index):
    return 1023 if index == 16 else (index & 15) << 6


# luma as the hue conversion forms it, with 150 G taken as 75 G shifted
def luma(red, green, blue, fault=None):
    blue_term = 29 * blue
    if fault is not None:
        blue_term = FAULTS[fault](blue_term) & 0x7FFF
    return ((77 * red + (75 * green << 1) + blue_term + 128) >> 8) & 1023


def walker_colors():
    colors = set()
    for lead in range(1 << WALKER_BITS):
        colors.add((source(lead >> 10), source((lead >> 5) & 31), source(lead & 31)))
    return colors


def main():
    parser = argparse.ArgumentParser(
        description="Search every color that the slice's grid walker can present to the hue conversion "
                    "for one whose luma changes under a fault of the 29 * B term.")
    parser.add_argument("--component", type=int, action="append", default=[],
                        help="also try this component value on every axis (0 to 1023)")
    args = parser.parse_args()

    colors = walker_colors()
    components = sorted({c for color in colors for c in color} | set(args.component))
    colors |= {(r, g, b) for r in components for g in components for b in components}

    mismatched = [color for color in sorted(colors) if luma(*color) != hsl(*color)[2]]
    print(f"{1 << WALKER_BITS} walker states, {len(components)} component values, {len(colors)} colors")
    for color in mismatched[:5]:
        print(f"luma of {color} differs from the reference model")

    reached = 0
    for fault in FAULTS:
        changed = [color for color in sorted(colors) if luma(*color) != luma(*color, fault=fault)]
        for color in changed[:5]:
            print(f"luma of {color} changes with {fault}")
        print(f"{len(changed)} colors change with {fault}")
        reached += len(changed)
    return 1 if reached or mismatched else 0


if __name__ == "__main__":
    sys.exit(main())
