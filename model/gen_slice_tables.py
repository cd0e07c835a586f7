import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import olivenite_model as model
from gen_cases import random_matrix, random_qualifier
from olivenite_model import QUALIFIERS, Qualifier

ROOT = Path(__file__).resolve().parent.parent
TABLES = ROOT / "tests" / "cases"

ADDRESSES = 2 * model.WORDS
UNUSED_WORD_BITS = model.registers_to_words(model.UNUSED_BITS)

# Targets next to a clamp bound, each with the ten-bit component that is left
# when its clamp decision goes the wrong way: 1 and 1022 clamped to the bound,
# -1 and 1024 taken unclamped and wrapped.
EDGE_TARGETS = {-1: 1023, 1: 0, 1022: 1023, 1024: 0}


class ConfigurationError(Exception):
    pass


def configuration(slice_number):
    rng = random.Random(40 + slice_number)
    qualifiers = {
        0: Qualifier(hue_c=rng.randrange(1470, 1536), sat_c=rng.randrange(500, 900), hue_k=48, sat_k=24,
                     soft=rng.choice((4, 6, 8)), matrix=((300, -60, 16), (-40, 240, 56), (20, -80, 316)),
                     offset=(12, -20, 8)),
        1: Qualifier(hue_c=rng.randrange(400, 620), sat_c=900, luma_c=500, hue_k=80, sat_k=48, luma_k=20,
                     soft=255, matrix=((-128, 384, 0), (256, 0, 0), (0, -64, 320)), offset=(0, 0, 0)),
        2: Qualifier(luma_c=rng.randrange(800, 1000), luma_k=40, soft=8, offset=(1023, 0, -1024)),
        3: Qualifier(sat_c=0, sat_k=64, soft=rng.choice((3, 8, 16)),
                     matrix=((77, 150, 29), (77, 150, 29), (77, 150, 29)), offset=(0, 0, 0)),
    }
    for number in rng.sample(range(4, QUALIFIERS), 7):
        qualifiers[number] = random_qualifier(rng, hard=rng.random() < 0.3)
    qualifiers[rng.randrange(8, QUALIFIERS, 2)] = Qualifier(
        hue_c=rng.randrange(1536), sat_c=rng.randrange(300, 1024), hue_k=24, sat_k=12, soft=255,
        matrix=random_matrix(rng, 150), offset=tuple(rng.randint(-300, 300) for _ in range(3)))

    return configuration_words(rng, qualifiers)


# disabled qualifiers carry junk, and every unnamed bit is set at random
def configuration_words(rng, qualifiers):
    words = []
    enables = 0
    for number in range(QUALIFIERS):
        if number in qualifiers:
            enables |= 1 << number
            own = [word | (rng.getrandbits(64) & unused) for word, unused
                   in zip(qualifiers[number].words(), UNUSED_WORD_BITS)]
        else:
            own = [rng.getrandbits(64) for _ in range(4)]
        words += own
    return words, enables


# Qualifiers 8 to 15 act on every vertex with an identity matrix, so each
# component runs alone through the offsets below, one qualifier after the
# other. Starting from 0 or 1023, the steps form every edge target in both
# units, and no later step clamps a wrong result back to the right one.
CLAMP_OFFSETS = ((-1, 1, -1), (-1, 1, -1), (1, -1, 1), (0, 0, 0), (2, -2, 2), (1, -1, 1), (-1, 1, -1), (0, 0, 0))


def clamp_configuration(slice_number):
    rng = random.Random(60 + slice_number)
    qualifiers = {8 + step: Qualifier(soft=rng.randrange(256), offset=offset)
                  for step, offset in enumerate(CLAMP_OFFSETS)}
    return configuration_words(rng, qualifiers)


def clamp_edges(words, enables, slice_number):
    chain = [(number, q) for number, q in enumerate(model.decode_configuration(words, enables)) if q is not None]
    counts = {(unit, row, target): 0 for unit in range(model.QUAL_UNITS) for row in range(3) for target in EDGE_TARGETS}
    for index in range(slice_number, model.VERTICES, 4):
        source = model.source_color(*model.vertex_coordinates(index))
        hue, saturation, luma = model.hsl(*source)

        def finish(color, start):
            for _, q in chain[start:]:
                color = model.apply_qualifier(q, True, color, hue, saturation, luma)
            return color

        final = finish(source, 0)
        color = source
        for position, (number, q) in enumerate(chain):
            corrected = model.apply_qualifier(q, True, color, hue, saturation, luma)
            if model.membership(q, hue, saturation, luma) == 256:
                for row, (coefficients, offset) in enumerate(zip(q.matrix, q.offset)):
                    target = ((sum(k * c for k, c in zip(coefficients, color)) + 128) >> 8) + offset
                    if target not in EDGE_TARGETS:
                        continue
                    wrong = list(corrected)
                    wrong[row] = EDGE_TARGETS[target]
                    if finish(tuple(wrong), position + 1) != final:
                        counts[(number % model.QUAL_UNITS, row, target)] += 1
            color = corrected
    missing = [f"{target} in unit {unit} row {row}" for (unit, row, target), count in counts.items() if count == 0]
    if missing:
        raise ConfigurationError(f"slice {slice_number}: clamp edge not seen in the table: {', '.join(missing)}")
    return {"clamp edges": len(counts), "fewest vertices at a clamp edge": min(counts.values())}


def exercised(words, enables, slice_number):
    qualifiers = model.decode_configuration(words, enables)
    counts = {"hue wrap": 0, "partial in unit 0": 0, "partial in unit 1": 0,
              "clamp at 0": 0, "clamp at 1023": 0, "override": 0}
    for index in range(slice_number, model.VERTICES, 4):
        color = model.source_color(*model.vertex_coordinates(index))
        hue, saturation, luma = model.hsl(*color)
        full = False
        for number, q in enumerate(qualifiers):
            if q is None:
                continue
            weight = model.membership(q, hue, saturation, luma)
            if weight == 0:
                continue
            if abs(hue - q.hue_c) > 768 and q.hue_k:
                counts["hue wrap"] += 1
            if weight < 256:
                counts[f"partial in unit {number % 2}"] += 1
            if weight == 256:
                counts["override"] += int(full)
                full = True
            for row, offset in zip(q.matrix, q.offset):
                target = ((row[0] * color[0] + row[1] * color[1] + row[2] * color[2] + 128) >> 8) + offset
                counts["clamp at 0"] += int(target < 0)
                counts["clamp at 1023"] += int(target > 1023)
            color = model.apply_qualifier(q, True, color, hue, saturation, luma)
    missing = [name for name, count in counts.items() if count == 0]
    if missing:
        raise ConfigurationError(f"slice {slice_number}: not exercised: {', '.join(missing)}")
    return counts


def table_files(words, enables, slice_number):
    table = model.build_table(words, enables)
    vertices = []
    for address in range(ADDRESSES):
        index = 4 * address + slice_number
        vertices.append(table[index] if index < model.VERTICES else 0)
    return {
        "words.hex": "".join(f"{word:016x}\n" for word in words),
        "enables.hex": f"{enables:04x}\n",
        "vertices.hex": "".join(f"{vertex:08x}\n" for vertex in vertices),
    }


# the reference table in slice_N, the clamp edge table in slice_N/clamp
def slice_files(slice_number):
    words, enables = configuration(slice_number)
    counts = exercised(words, enables, slice_number)
    files = table_files(words, enables, slice_number)
    words, enables = clamp_configuration(slice_number)
    counts.update(clamp_edges(words, enables, slice_number))
    files.update({f"clamp/{name}": text for name, text in table_files(words, enables, slice_number).items()})
    return files, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=TABLES)
    parser.add_argument("--check", action="store_true",
                        help="compare with the folders instead of writing them")
    arguments = parser.parse_args()

    failed = False
    for slice_number in range(model.SLICES):
        try:
            files, counts = slice_files(slice_number)
        except ConfigurationError as error:
            print(error)
            failed = True
            continue
        folder = arguments.out / f"slice_{slice_number}"
        for name, text in files.items():
            path = folder / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    print(f"{path} differs from the model")
                    failed = True
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(f"slice {slice_number}: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
