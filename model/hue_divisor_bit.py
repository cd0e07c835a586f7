import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from luma_blue_bit import WALKER_BITS, walker_colors
from olivenite_model import hsl

STEPS = 9


# hue as the hue conversion's restoring division forms it, one quotient bit a step
def hue(red, green, blue, forced_step=None):
    high = max(red, green, blue)
    chroma = high - min(red, green, blue)
    red_max = red >= green and red >= blue
    green_max = not red_max and green >= blue
    if red_max:
        numerator, sector = green - blue, 0
    elif green_max:
        numerator, sector = red - blue, 1
    else:
        numerator, sector = red - green, 2

    # the green sector holds b - r as r - b, so its sign is taken the other way
    negative = numerator >= 0 if green_max else numerator < 0
    remainder = abs(numerator) & 1023
    quotient = 0
    for step in range(STEPS):
        partial = remainder if step == 0 else remainder << 1
        divisor = chroma | 1 if step == forced_step else chroma
        trial = partial - divisor
        quotient = (quotient << 1) | int(trial >= 0)
        remainder = (trial if trial >= 0 else partial) & 1023

    if chroma == 0:
        return 0
    if not negative:
        return (sector << 9) | quotient
    base = 1536 if sector == 0 and quotient != 0 else sector << 9
    return (base - quotient) & 2047


def main():
    parser = argparse.ArgumentParser(
        description="Search every color that the slice's grid walker can present to the hue conversion "
                    "for one whose hue changes when bit 0 of the divisor is stuck at 1 in one division step.")
    parser.add_argument("--step", type=int, default=6, choices=range(STEPS),
                        help="division step whose divisor bit 0 is stuck at 1 (default 6)")
    parser.add_argument("--component", type=int, action="append", default=[],
                        help="also try this component value on every axis (0 to 1023)")
    args = parser.parse_args()

    colors = walker_colors()
    components = sorted({c for color in colors for c in color} | set(args.component))
    colors = sorted(colors | {(r, g, b) for r in components for g in components for b in components})

    mismatched = [color for color in colors if hue(*color) != hsl(*color)[0]]
    print(f"{1 << WALKER_BITS} walker states, {len(components)} component values, {len(colors)} colors")
    for color in mismatched[:5]:
        print(f"hue of {color} differs from the reference model")

    counts = []
    for step in range(STEPS):
        changed = [color for color in colors if hue(*color) != hue(*color, forced_step=step)]
        counts.append(f"{step}: {len(changed)}")
        if step == args.step:
            reached = changed
    print("colors that change, by step: " + ", ".join(counts))
    for color in reached[:5]:
        print(f"hue of {color} changes with divisor bit 0 stuck at 1 in step {args.step}")
    print(f"{len(reached)} colors change with divisor bit 0 stuck at 1 in step {args.step}")
    return 1 if reached or mismatched else 0


if __name__ == "__main__":
    sys.exit(main())
