import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import olivenite_model as model
from olivenite_model import (ACTIVE, ACTIVE_EN, CLEAR_ERROR, COMMAND, COMMIT, CONTROL, IDENT,
                             IDENT_VALUE, POLL, READ, STAGED, STAGED_EN, STATUS, WRITE, Qualifier,
                             Timing)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

SPACING = 128
POLL_SLACK = 128
COPY_SETTLE = 400
FRAME_AFTER_REBUILD = model.REBUILD_MAX + 200
IDLE_END = 16

# timings every case must give the same vectors for
VARIANTS = (
    Timing(rebuild_clocks=model.REBUILD_MIN, copy_clocks=64, perform=1, length=40, poll=30),
    Timing(rebuild_clocks=model.REBUILD_MAX, copy_clocks=256, perform=96, length=110, poll=100),
    Timing(rebuild_clocks=model.REBUILD_MAX, copy_clocks=64, perform=1, length=40, poll=30),
    Timing(rebuild_clocks=model.REBUILD_MIN, copy_clocks=256, perform=96, length=110, poll=100),
)

class Case:
    def __init__(self, name, seed, release):
        self.name = name
        self.release = release
        self.rng = random.Random(seed)
        self.lines = []
        self.operations = []
        self.intents = []
        self.regions = []
        self.next_operation = 0
        self.words = [None] * 64
        self.enables = 0

    @property
    def now(self):
        return len(self.lines)

    # pixel stream

    def add(self, rst=0, valid=0, sof=0, eol=0, rgb=0):
        self.lines.append((rst, valid, sof, eol, rgb))

    def reset(self, count, source=None):
        for _ in range(count):
            if source is None:
                self.add(rst=1)
            else:
                self.add(rst=1, valid=1, rgb=source())

    def idle(self, count):
        for _ in range(count):
            self.add()

    def idle_until(self, cycle):
        if cycle < self.now:
            raise ValueError(f"{self.name}: cycle {cycle} is already behind {self.now}")
        self.idle(cycle - self.now)

    def idle_past(self, cycle):
        self.idle(max(cycle - self.now, 0))

    def junk(self):
        return dict(sof=self.rng.getrandbits(1), eol=self.rng.getrandbits(1),
                    rgb=self.rng.getrandbits(36))

    def block(self, rows, width, source, sof=False, blank=1, last_blank=True, holes=0.0):
        start = self.now
        for row in range(rows):
            for column in range(width):
                while holes and self.rng.random() < holes:
                    self.add(**self.junk())
                first = sof and row == 0 and column == 0
                self.add(valid=1, sof=int(first), eol=int(column == width - 1),
                         rgb=source(row, column))
            if row < rows - 1 or last_blank:
                self.idle(blank)
        return start

    def frame(self, at, rows, width, source, **options):
        self.idle_until(at)
        return self.block(rows, width, source, sof=True, **options)

    def tail(self, before, rows, width, source, blank=1):
        length = rows * width + (rows - 1) * blank
        self.idle_until(before - length)
        self.block(rows, width, source, blank=blank, last_blank=False)
        assert self.now == before

    def region(self, kind, start, end=None, configuration=None):
        self.regions.append((kind, start, self.now if end is None else end, configuration))

    # register operations

    def operation(self, kind, address, data, at=None, settle=None):
        cycle = self.next_operation if at is None else at
        if cycle < self.next_operation:
            raise ValueError(f"{self.name}: operation at {cycle} before {self.next_operation}")
        self.operations.append([cycle, kind, address, data & model.MASK32])
        ready = cycle if settle is None else max(cycle, settle)
        self.next_operation = ready + SPACING + (POLL_SLACK if kind == POLL else 0)
        return len(self.operations) - 1

    def write(self, address, data, at=None):
        return self.operation(WRITE, address, data, at)

    def read(self, address, expect=None, at=None):
        index = self.operation(READ, address, 0, at)
        if expect is not None:
            self.intents.append((index, expect))
        return index

    def poll(self, address, value, settle, at=None):
        return self.operation(POLL, address, value, at, settle)

    # STATUS as the release reads it: bit 6 exists from release 1.2 on
    def status(self, value, bypass_active):
        return value | (bypass_active << 6 if self.release != "1.1" else 0)

    def commit(self, at=None):
        return self.write(COMMAND, COMMIT, at)

    def stage(self, qualifiers, enables, junk=(), at=None):
        for number, q in sorted(qualifiers.items()):
            registers = q.registers()
            if number in junk:
                registers = [value | (self.rng.getrandbits(32) & unused)
                             for value, unused in zip(registers, model.UNUSED_BITS)]
            for offset, value in enumerate(registers):
                self.write(STAGED + 8 * number + offset, value, at)
                at = None
            self.words[4 * number:4 * number + 4] = model.registers_to_words(registers)
        self.write(STAGED_EN, enables, at)
        self.enables = enables

    def configuration(self):
        return tuple(self.words), self.enables

    def staged_register(self, number, offset):
        word = self.words[4 * number + (offset >> 1)]
        return (word >> (32 * (offset & 1))) & model.MASK32

    # vectors

    def finish(self):
        self.idle(IDLE_END)
        last = max((operation[0] for operation in self.operations), default=0)
        if last + 4 * SPACING > self.now:
            self.idle_until(last + 4 * SPACING)

    def encoded_lines(self):
        return [(rst << 39) | (valid << 38) | (sof << 37) | (eol << 36) | rgb
                for rst, valid, sof, eol, rgb in self.lines]


def simulate_case(case):
    outputs, reads = model.simulate(case.lines, case.operations, release=case.release)
    problems = []

    for index, expect in case.intents:
        if reads[index] != expect:
            cycle, _, address, _ = case.operations[index]
            problems.append(f"read of {address:#05x} at {cycle} gives {reads[index]:#x}, "
                            f"meant {expect:#x}")

    for kind, start, end, configuration in case.regions:
        table = None if configuration is None else model.cached_table(*configuration)
        changed = 0
        valid = 0
        for n in range(start, end):
            rst, is_valid, sof, eol, rgb = case.lines[n]
            if kind == "zero" or not is_valid or rst:
                wanted = 0 if kind == "zero" or not is_valid else None
            elif kind == "pass":
                wanted = model.output_word(1, sof, eol, rgb)
            else:
                wanted = model.output_word(1, sof, eol, model.lookup(table, rgb))
            if wanted is not None and outputs[n] != wanted:
                problems.append(f"{kind} region: line {n} gives {outputs[n]:#x}, meant {wanted:#x}")
                break
            if is_valid and kind == "table":
                valid += 1
                changed += (outputs[n] & 0xFFFFFFFFF) != rgb
        if kind == "table" and configuration[1] and changed < valid // 10:
            problems.append(f"table region at {start} changes only {changed} of {valid} pixels")

    for n, line in enumerate(case.lines):
        if line[0] and (n == 0 or not case.lines[n - 1][0]) and n >= 12 and outputs[n - 12]:
            problems.append(f"output line {n - 12} is not zero before the reset at line {n}")
    if not case.lines[0][0]:
        problems.append("the first line does not reset the core")
    if any(any(line) for line in case.lines[-IDLE_END:]) or any(outputs[-IDLE_END:]):
        problems.append("the case does not end idle")

    for timing in VARIANTS:
        try:
            other_outputs, other_reads = model.simulate(case.lines, case.operations, timing,
                                                        case.release)
        except model.CaseError as error:
            problems.append(f"{timing}: {error}")
            continue
        if other_outputs != outputs:
            first = next(n for n, pair in enumerate(zip(outputs, other_outputs)) if pair[0] != pair[1])
            problems.append(f"{timing}: output line {first} differs")
        for index, (kind, pair) in enumerate(zip((op[1] for op in case.operations),
                                                 zip(reads, other_reads))):
            if kind == READ and pair[0] != pair[1]:
                problems.append(f"{timing}: read {index} at {case.operations[index][0]} differs")
                break

    if problems:
        raise model.CaseError(f"{case.name}: " + "; ".join(problems[:6]))

    for index, operation in enumerate(case.operations):
        if operation[1] == READ:
            operation[3] = reads[index]
    return outputs


def case_files(case, outputs):
    pixels = "".join(f"{value:010x}\n" for value in case.encoded_lines())
    expect = "".join(f"{value:010x}\n" for value in outputs)
    regs = "".join(f"{cycle:08x}{kind:x}{address:03x}{data:08x}\n"
                   for cycle, kind, address, data in case.operations)
    return {"pixels.hex": pixels, "expect.hex": expect, "regs.hex": regs}


# pixel sources

def random_source(rng):
    return lambda row, column: rng.getrandbits(36)


def list_source(pixels, width):
    return lambda row, column: pixels[(row * width + column) % len(pixels)]


def image_source(rng, frame, rows, width):
    def pixel(row, column):
        if rng.random() < 0.05:
            return rng.getrandbits(36)
        red = column * 4095 // (width - 1)
        green = row * 4095 // (rows - 1)
        blue = ((column + 3 * row) * 11 + 700 * frame) % 4096
        noisy = [model.clamp(value + rng.randint(-48, 48), 0, 4095) for value in (red, green, blue)]
        return model.join_pixel(*noisy)
    return pixel


def tetra_pixels(rng):
    corners = (0, 1, 128, 255, 256, 257, 2048, 3839, 3840, 3841, 4079, 4080, 4094, 4095)
    pixels = [model.join_pixel(r, g, b) for r in corners for g in corners for b in corners]
    for index in ((0, 0, 0), (15, 15, 15), (3, 9, 14), (15, 0, 7), (8, 8, 8)):
        for fractions in ((200, 120, 40), (200, 40, 120), (120, 200, 40), (40, 200, 120),
                          (120, 40, 200), (40, 120, 200)):
            pixels.append(model.join_pixel(*((i << 8) | f for i, f in zip(index, fractions))))
        for high, low in ((200, 50), (50, 200), (255, 0), (0, 255)):
            for pattern in ((1, 1, 0), (1, 0, 1), (0, 1, 1), (1, 0, 0), (0, 1, 0), (0, 0, 1),
                            (1, 1, 1)):
                fractions = [high if bit else low for bit in pattern]
                pixels.append(model.join_pixel(*((i << 8) | f for i, f in zip(index, fractions))))
    for value in (0, 255, 256, 3840, 4079, 4080, 4095):
        pixels.append(model.join_pixel(value, value, value))
    for _ in range(400):
        pixels.append(rng.getrandbits(36))
    return pixels


# qualifier configurations

def random_matrix(rng, spread):
    return tuple(tuple((256 if row == column else 0) + rng.randint(-spread, spread)
                       for column in range(3)) for row in range(3))


def random_qualifier(rng, hard=False):
    return Qualifier(
        hue_c=rng.randrange(1536), sat_c=rng.randrange(200, 1024), luma_c=rng.randrange(100, 924),
        hue_k=rng.randrange(8, 96), sat_k=rng.randrange(4, 48), luma_k=rng.randrange(0, 32),
        soft=255 if hard else rng.choice((2, 4, 8, 16, 32)),
        matrix=random_matrix(rng, 200), offset=tuple(rng.randint(-200, 200) for _ in range(3)))


def enables_of(qualifiers):
    return sum(1 << number for number in qualifiers)


def workload_configuration():
    return {
        0: Qualifier(matrix=((280, -12, -12), (-12, 280, -12), (-12, -12, 280)),
                     offset=(-10, -10, -10)),
        1: Qualifier(hue_c=80, sat_c=400, luma_c=600, hue_k=96, sat_k=40, luma_k=24, soft=12,
                     matrix=((270, 10, -8), (4, 250, 0), (-6, -10, 236)), offset=(8, 2, -6)),
        2: Qualifier(hue_c=1000, sat_c=700, luma_c=500, hue_k=64, sat_k=32, luma_k=16, soft=255,
                     matrix=((200, -40, 60), (-30, 240, 40), (-20, -20, 300)), offset=(0, 0, 30)),
        5: Qualifier(hue_c=512, sat_c=600, luma_c=450, hue_k=80, sat_k=24, luma_k=12, soft=6,
                     matrix=((230, 40, -14), (-20, 290, -14), (0, 30, 226)), offset=(0, 10, 0)),
        9: Qualifier(luma_c=100, luma_k=128, soft=4, offset=(40, 40, 40)),
    }


def qualifier_configurations(rng):
    first = {
        0: Qualifier(hue_c=1500, sat_c=700, hue_k=48, sat_k=24, soft=6,
                     matrix=((300, -60, 16), (-40, 240, 56), (20, -80, 316)), offset=(12, -20, 8)),
        1: Qualifier(hue_c=512, sat_c=900, luma_c=500, hue_k=80, sat_k=48, luma_k=20, soft=255,
                     matrix=((-128, 384, 0), (256, 0, 0), (0, -64, 320)), offset=(0, 0, 0)),
        2: Qualifier(luma_c=950, luma_k=40, soft=8, offset=(1023, 0, -1024)),
        3: Qualifier(hue_c=20, sat_c=500, hue_k=64, sat_k=16, soft=16,
                     matrix=((256, 0, 0), (0, 200, 56), (0, 56, 200)), offset=(-100, 60, 300)),
    }
    second = {
        4: Qualifier(hue_c=1024, sat_c=800, hue_k=40, sat_k=20, soft=12,
                     matrix=((0, 0, 256), (0, 256, 0), (256, 0, 0)), offset=(50, 0, -50)),
        5: Qualifier(luma_c=0, luma_k=48, soft=3,
                     matrix=((-256, 0, 0), (0, -256, 0), (0, 0, -256)), offset=(1023, 1023, 1023)),
        6: Qualifier(sat_c=0, sat_k=64, soft=8,
                     matrix=((77, 150, 29), (77, 150, 29), (77, 150, 29)), offset=(0, 0, 0)),
        8: Qualifier(hue_c=1024, sat_c=800, hue_k=64, sat_k=32, soft=255,
                     matrix=((128, 128, 0), (-300, 500, 56), (0, 0, 0)), offset=(0, -200, 900)),
    }
    third = {}
    for number in (1, 3, 7, 9, 10, 12, 14, 15):
        third[number] = random_qualifier(rng, hard=number in (3, 12, 15))
    return first, second, third


def later(case, gap=100):
    return max(case.next_operation, case.now) + gap


def start(case):
    case.reset(8)
    case.idle(24)
    case.next_operation = 300


def build_workload(release):
    case = Case("workload", 11, release)
    start(case)
    rows, width, vblank = 44, 400, 64
    configuration = workload_configuration()

    case.stage(configuration, enables_of(configuration), at=400)
    case.commit()
    case.read(STATUS, expect=case.status(0x01, 1))

    # frame 1 runs straight into frame 2, so the swap has pixels in flight
    starts = [100]
    for frame in range(4):
        source = image_source(case.rng, frame, rows, width)
        begin = case.frame(starts[frame], rows, width, source, last_blank=frame != 1)
        if frame < 2:
            case.region("pass", begin)
        else:
            case.region("table", begin, configuration=case.configuration())
        if frame != 1:
            case.idle(vblank)
        starts.append(case.now)

        if frame == 1:
            case.poll(STATUS, case.status(0x02, 1), settle=starts[1] + COPY_SETTLE, at=starts[1] + 100)
            case.read(ACTIVE_EN, expect=case.enables)
        elif frame == 2:
            case.read(STATUS, expect=case.status(0x18, 0), at=starts[2] + COPY_SETTLE)
    case.finish()
    return case


def build_tetra(release):
    case = Case("tetra", 12, release)
    start(case)
    pixels = tetra_pixels(case.rng)
    width = 256
    rows = -(-len(pixels) // width)

    case.read(STAGED_EN, expect=0)
    case.commit()
    case.read(STATUS, expect=case.status(0x01, 1))
    identity = case.configuration()

    first = case.next_operation + 200
    begin = case.frame(first, 2, 200, random_source(case.rng))
    case.region("pass", begin)

    configuration = {
        3: Qualifier(matrix=((180, 100, -24), (-60, 300, 16), (40, -90, 306)), offset=(30, -40, 20)),
        7: Qualifier(hue_c=300, sat_c=800, luma_c=700, hue_k=50, sat_k=30, luma_k=20, soft=255,
                     matrix=((256, 0, 0), (0, 0, 256), (0, 256, 0)), offset=(-300, 100, 0)),
        11: Qualifier(hue_c=900, sat_c=300, hue_k=32, sat_k=20, soft=5,
                      matrix=((300, -44, 0), (-44, 300, 0), (0, 0, 256)), offset=(0, 0, 0)),
    }
    case.poll(STATUS, case.status(0x02, 1), settle=first + COPY_SETTLE, at=first + 100)
    case.stage(configuration, enables_of(configuration))
    case.commit()
    case.read(STATUS, expect=case.status(0x03, 1))
    table = case.configuration()

    second = first + FRAME_AFTER_REBUILD
    case.tail(second, 2, 200, random_source(case.rng))
    begin = case.frame(second, rows, width, list_source(pixels, width))
    case.region("table", begin, configuration=identity)
    case.region("pass", begin)

    third = second + FRAME_AFTER_REBUILD
    begin = case.now
    case.tail(third, 2, 200, random_source(case.rng))
    case.region("table", begin, configuration=identity)
    begin = case.frame(third, rows, width, list_source(pixels, width))
    case.region("table", begin, configuration=table)
    case.finish()
    return case


def build_commit3(release):
    case = Case("commit3", 13, release)
    start(case)
    rng = case.rng
    source = random_source(rng)
    configurations = [
        {0: random_qualifier(rng), 6: random_qualifier(rng, hard=True)},
        {1: random_qualifier(rng), 2: random_qualifier(rng), 13: random_qualifier(rng, hard=True)},
        {0: Qualifier(matrix=random_matrix(rng, 80), offset=(20, -20, 10)),
         4: random_qualifier(rng, hard=True), 15: random_qualifier(rng)},
    ]

    frame0 = 200
    begin = case.frame(frame0, 4, 300, source)
    case.stage(configurations[0], enables_of(configurations[0]))
    case.commit()
    case.read(STATUS, expect=case.status(0x01, 1))
    first = case.configuration()

    frame1 = case.next_operation + 200
    case.tail(frame1, 2, 300, source)
    case.region("pass", begin)
    begin = case.frame(frame1, 4, 300, source)
    case.poll(STATUS, case.status(0x02, 1), settle=frame1 + COPY_SETTLE, at=frame1 + 100)
    case.stage(configurations[1], enables_of(configurations[1]))
    case.commit()
    case.read(STATUS, expect=case.status(0x03, 1))
    second = case.configuration()

    frame2 = frame1 + FRAME_AFTER_REBUILD
    case.tail(frame2, 2, 300, source)
    case.region("pass", begin)
    begin = case.frame(frame2, 4, 300, source)
    case.poll(STATUS, case.status(0x1A, 0), settle=frame2 + COPY_SETTLE, at=frame2 + 100)
    case.stage(configurations[2], enables_of(configurations[2]))
    third = case.configuration()

    # this commit finds swap_pending set
    case.read(STATUS, expect=case.status(0x1C, 0), at=frame2 + model.REBUILD_MAX + 20)
    case.commit()
    case.read(STATUS, expect=case.status(0x1D, 0))

    frame3 = case.next_operation + 100
    case.tail(frame3, 2, 300, source)
    case.region("table", begin, configuration=first)
    begin = case.frame(frame3, 4, 300, source)
    case.poll(STATUS, case.status(0x0A, 0), settle=frame3 + COPY_SETTLE, at=frame3 + 100)

    frame4 = frame3 + FRAME_AFTER_REBUILD
    case.tail(frame4, 2, 300, source)
    case.region("table", begin, configuration=second)
    begin = case.frame(frame4, 4, 300, source)
    case.region("table", begin, configuration=third)
    case.read(STATUS, expect=case.status(0x18, 0), at=frame4 + COPY_SETTLE)
    case.finish()
    return case


def build_staging(release):
    case = Case("staging", 14, release)
    start(case)
    rng = case.rng
    first = {0: random_qualifier(rng), 2: random_qualifier(rng, hard=True)}
    second = {0: random_qualifier(rng), 3: random_qualifier(rng), 4: random_qualifier(rng, hard=True)}

    case.stage(first, enables_of(first))
    case.commit()
    configuration_first = case.configuration()
    case.write(ACTIVE + 3, 0x12345678)
    case.read(STATUS, expect=case.status(0x01, 1))
    for offset, value in enumerate(second[0].registers()):
        case.write(STAGED + offset, value)
    case.read(STATUS, expect=case.status(0x21, 1))
    case.write(STAGED_EN, enables_of(second))
    for offset in (0, 5):
        case.read(STAGED + offset, expect=case.staged_register(0, offset))
    case.read(STAGED_EN, expect=enables_of(first))
    case.commit()
    case.read(STATUS, expect=case.status(0x21, 1))
    case.write(COMMAND, CLEAR_ERROR)
    case.read(STATUS, expect=case.status(0x01, 1))

    frame0 = case.next_operation + 200
    begin = case.frame(frame0, 3, 300, random_source(rng))
    case.region("pass", begin)

    case.poll(STATUS, case.status(0x02, 1), settle=frame0 + COPY_SETTLE, at=frame0 + 100)
    case.stage(second, enables_of(second))
    configuration_second = case.configuration()
    for number, offset in ((0, 0), (0, 7), (3, 2), (4, 6)):
        case.read(STAGED + 8 * number + offset, expect=case.staged_register(number, offset))
    case.read(STAGED_EN, expect=enables_of(second))
    for offset in (0, 1, 6, 7):
        word = configuration_first[0][offset >> 1]
        case.read(ACTIVE + offset, expect=(word >> (32 * (offset & 1))) & model.MASK32)
    case.read(ACTIVE_EN, expect=enables_of(first))
    case.read(STATUS, expect=case.status(0x02, 1))
    case.commit()
    case.write(STAGED + 8 * 3 + 1, 0xFFFFFFFF)
    case.read(STATUS, expect=case.status(0x23, 1))
    case.read(STAGED + 8 * 3 + 1, expect=case.staged_register(3, 1))
    case.write(COMMAND, CLEAR_ERROR)
    case.read(STATUS, expect=case.status(0x03, 1))

    frame1 = frame0 + FRAME_AFTER_REBUILD
    case.tail(frame1, 2, 300, random_source(rng))
    begin = case.frame(frame1, 6, 300, random_source(rng))
    case.region("table", begin, configuration=configuration_first)

    frame2 = frame1 + FRAME_AFTER_REBUILD
    begin = case.now
    case.tail(frame2, 2, 300, random_source(rng))
    case.region("table", begin, configuration=configuration_first)
    begin = case.frame(frame2, 4, 300, random_source(rng))
    case.region("table", begin, configuration=configuration_second)
    case.read(STATUS, expect=case.status(0x08, 0), at=frame2 + COPY_SETTLE)
    case.finish()
    return case


def build_registers(release):
    case = Case("registers", 15, release)
    start(case)
    rng = case.rng

    for address, value in ((CONTROL, 0), (STATUS, case.status(0, 1)), (COMMAND, 0),
                           (IDENT, IDENT_VALUE), (STAGED_EN, 0), (ACTIVE_EN, 0)):
        case.read(address, expect=value)
    for address in (0x004, 0x00F, 0x012, 0x0FF, 0x180, 0x1FF, 0x280, 0x2FF, 0x800, 0xFFF):
        case.read(address, expect=0)

    for address, value, expect in ((STATUS, 0xFFFFFFFF, case.status(0, 1)), (IDENT, 0, IDENT_VALUE),
                                   (ACTIVE_EN, 0xFFFF, 0), (COMMAND, 0xFFFFFFFC, 0),
                                   (0x004, 0xFFFFFFFF, 0), (0x180, 0xA5A5A5A5, 0),
                                   (0xFFF, 0x5A5A5A5A, 0)):
        case.write(address, value)
        case.read(address, expect=expect)
    case.read(STATUS, expect=case.status(0, 1))

    for value, expect in ((0xFFFFFFFE, 0), (1, 1), (0xFFFFFFFF, 1), (0, 0)):
        case.write(CONTROL, value)
        case.read(CONTROL, expect=expect)
    for value, expect in ((0xFFFF5A5A, 0x5A5A), (0, 0)):
        case.write(STAGED_EN, value)
        case.read(STAGED_EN, expect=expect)

    for number, offset in ((5, 4), (9, 0)):
        low, high = rng.getrandbits(32), rng.getrandbits(32)
        case.write(STAGED + 8 * number + offset, low)
        case.write(STAGED + 8 * number + offset + 1, high)
        case.read(STAGED + 8 * number + offset, expect=low)
        case.read(STAGED + 8 * number + offset + 1, expect=high)

    configuration = {0: random_qualifier(rng), 3: random_qualifier(rng, hard=True)}
    case.stage(configuration, enables_of(configuration), junk=(3,))
    for number, offset in ((0, 1), (3, 2)):
        case.read(STAGED + 8 * number + offset, expect=case.staged_register(number, offset))
    case.commit()
    case.read(STATUS, expect=case.status(0x01, 1))
    case.read(STAGED + 8 * 3 + 7, expect=case.staged_register(3, 7))
    table = case.configuration()

    frame0 = case.next_operation + 200
    begin = case.frame(frame0, 2, 300, random_source(rng))
    case.region("pass", begin)

    # the old word is undefined here, so the copy is polled until the new word shows
    case.poll(ACTIVE + 8 * 3 + 7, case.staged_register(3, 7), settle=frame0 + COPY_SETTLE,
              at=frame0 + 10)
    case.poll(STATUS, case.status(0x02, 1), settle=frame0 + COPY_SETTLE)
    for number in (0, 3):
        for offset in range(8):
            case.read(ACTIVE + 8 * number + offset, expect=case.staged_register(number, offset))
    case.read(ACTIVE_EN, expect=enables_of(configuration))
    case.write(ACTIVE, 0xFFFFFFFF)
    case.read(ACTIVE, expect=case.staged_register(0, 0))
    case.write(ACTIVE_EN, 0)
    case.read(ACTIVE_EN, expect=enables_of(configuration))

    # pixels after each bypass write keep the mode of their frame
    frame1 = frame0 + FRAME_AFTER_REBUILD
    case.tail(frame1, 2, 300, random_source(rng))
    begin = case.frame(frame1, 3, 300, random_source(rng))
    written = case.operations[case.write(CONTROL, 1, at=case.now)][0]
    case.idle_past(written + 100)
    case.block(3, 300, random_source(rng))
    case.region("table", begin, configuration=table)
    case.read(CONTROL, expect=1)
    case.read(STATUS, expect=case.status(0x18, 0))

    frame2 = frame1 + 2500
    begin = case.frame(frame2, 3, 300, random_source(rng))
    written = case.operations[case.write(CONTROL, 0, at=case.now)][0]
    case.idle_past(written + 100)
    case.block(3, 300, random_source(rng))
    case.region("pass", begin)
    case.read(CONTROL, expect=0)

    frame3 = frame2 + 2500
    begin = case.frame(frame3, 2, 300, random_source(rng))
    case.commit(at=case.now + 100)
    case.read(STATUS, expect=case.status(0x19, 0))

    # old and new words are equal, so a read during the copy has one answer
    frame4 = frame3 + 2000
    case.tail(frame4, 2, 300, random_source(rng))
    case.region("table", begin, configuration=table)
    begin = case.frame(frame4, 3, 300, random_source(rng))
    case.region("table", begin, configuration=table)
    case.read(ACTIVE + 8 * 3 + 7, expect=case.staged_register(3, 7), at=frame4 + 10)
    case.read(ACTIVE_EN, expect=enables_of(configuration))
    case.poll(STATUS, case.status(0x1A, 0), settle=frame4 + COPY_SETTLE)
    case.read(ACTIVE, expect=case.staged_register(0, 0))
    case.finish()
    return case


def build_bypass(release):
    case = Case("bypass", 16, release)
    start(case)
    rng = case.rng
    source = random_source(rng)

    case.idle_until(60)
    begin = case.block(2, 100, source, holes=0.05)
    for at in (500, 1000):
        case.frame(at, 2, 150, source, holes=0.05)
    case.region("pass", begin)

    configuration = {0: random_qualifier(rng), 2: random_qualifier(rng, hard=True)}
    case.stage(configuration, enables_of(configuration))
    case.commit()
    table = case.configuration()

    # a frame start during the rebuild neither swaps nor takes the repeated commit
    frame2 = case.next_operation + 200
    begin = case.frame(frame2, 2, 150, source)
    case.poll(STATUS, case.status(0x02, 1), settle=frame2 + COPY_SETTLE, at=frame2 + 100)
    case.commit(at=frame2 + 1000)
    frame3 = frame2 + 3000
    case.frame(frame3, 2, 150, source, holes=0.05)
    case.read(STATUS, expect=case.status(0x03, 1), at=frame3 + 400)
    case.write(CONTROL, 1, at=frame3 + 1000)

    # the swap happens with bypass set
    frame4 = frame2 + FRAME_AFTER_REBUILD
    case.tail(frame4, 2, 150, source)
    case.frame(frame4, 3, 150, source, holes=0.05)
    case.read(STATUS, expect=case.status(0x1A, 1), at=frame4 + COPY_SETTLE)
    case.read(CONTROL, expect=1)
    written = case.operations[case.write(CONTROL, 0)][0]
    case.idle_past(written + 100)
    case.block(2, 150, source)
    case.region("pass", begin)

    # lines without a frame start keep the lookup
    frame5 = case.now + 300
    begin = case.now
    case.tail(frame5, 1, 150, source)
    case.region("pass", begin)
    begin = case.frame(frame5, 3, 150, source, holes=0.05)
    written = case.operations[case.write(CONTROL, 1, at=case.now)][0]
    case.idle_past(written + 100)
    case.block(10, 150, source, holes=0.05)
    case.region("table", begin, configuration=table)

    # two frame starts back to back, then invalid cycles that carry sof
    begin = case.now
    case.add(valid=1, sof=1, rgb=rng.getrandbits(36))
    case.block(3, 150, source, sof=True, holes=0.05)
    written = case.operations[case.write(CONTROL, 0, at=case.now + 20)][0]
    case.idle_past(written + 100)
    for _ in range(3):
        case.add(sof=1, rgb=rng.getrandbits(36))
        case.block(1, 150, source, holes=0.05)
    case.region("pass", begin)

    frame7 = case.now + 200
    begin = case.frame(frame7, 4, 150, source, holes=0.1)
    case.region("table", begin, configuration=table)
    case.read(STATUS, expect=case.status(0x1A, 1))
    case.finish()
    return case


def build_qualifiers(release):
    case = Case("qualifiers", 17, release)
    start(case)
    rng = case.rng
    configurations = qualifier_configurations(rng)
    report_qualifiers(configurations)

    case.stage(configurations[0], enables_of(configurations[0]), junk=(1,))
    case.commit()
    starts = [case.next_operation + 200]
    begin = case.frame(starts[0], 2, 200, random_source(rng))
    case.region("pass", begin)
    tables = [case.configuration()]

    copied = (case.status(0x02, 1), case.status(0x1A, 0), case.status(0x0A, 0))
    for frame in range(1, 4):
        case.poll(STATUS, copied[frame - 1], settle=starts[-1] + COPY_SETTLE,
                  at=starts[-1] + 100)
        if frame < 3:
            junk = (7, 15) if frame == 2 else ()
            case.stage(configurations[frame], enables_of(configurations[frame]), junk=junk)
            case.commit()
            tables.append(case.configuration())
        starts.append(starts[-1] + FRAME_AFTER_REBUILD)
        begin = case.now
        case.tail(starts[-1], 1, 200, random_source(rng))
        if frame > 1:
            case.region("table", begin, configuration=tables[frame - 2])
        begin = case.frame(starts[-1], 8, 256, random_source(rng))
        case.region("table", begin, configuration=tables[frame - 1])
    case.finish()
    return case


def report_qualifiers(configurations):
    first, second, _ = configurations
    wrapped = 0
    overridden = 0
    for index in range(model.VERTICES):
        color = model.source_color(*model.vertex_coordinates(index))
        hue, saturation, luma = model.hsl(*color)
        if hue < 200 and model.membership(first[0], hue, saturation, luma) > 0:
            wrapped += 1
        if (model.membership(second[4], hue, saturation, luma) == 256
                and model.membership(second[8], hue, saturation, luma) == 256):
            overridden += 1
    if not wrapped or not overridden:
        raise model.CaseError("qualifiers: the wrap or the priority is not exercised")
    print(f"qualifiers: {wrapped} vertices selected across the hue wrap, "
          f"{overridden} overridden by a later qualifier")


def build_core_reset(release):
    case = Case("core_reset", 18, release)
    start(case)
    rng = case.rng
    source = random_source(rng)
    first = {0: random_qualifier(rng), 1: random_qualifier(rng, hard=True)}
    second = {2: random_qualifier(rng)}

    case.stage(first, enables_of(first))
    case.commit()
    frame0 = case.next_operation + 200
    begin = case.frame(frame0, 2, 300, source)

    # a second table is still being built when the reset comes
    case.poll(STATUS, case.status(0x02, 1), settle=frame0 + COPY_SETTLE, at=frame0 + 100)
    table = case.configuration()
    case.stage(second, enables_of(first) | enables_of(second))
    case.commit()
    case.write(STAGED + 8 * 2, 0)
    case.read(STATUS, expect=case.status(0x23, 1))

    frame1 = frame0 + FRAME_AFTER_REBUILD
    case.tail(frame1, 2, 300, source)
    case.region("pass", begin)
    width = 300
    begin = case.frame(frame1, 10, width, source)
    case.write(CONTROL, 1, at=frame1 + 600)

    # the output due just before the assertion comes from a blank cycle
    blank = case.now - 1
    for column in range(11):
        case.add(valid=1, rgb=source(0, column))
    case.reset(4, source=lambda: rng.getrandbits(36))
    case.add(valid=1, rgb=rng.getrandbits(36))
    case.add(valid=1, sof=1, rgb=rng.getrandbits(36))
    released = case.now
    for column in range(width - 17):
        case.add(valid=1, eol=int(column == width - 18), rgb=source(0, column))
    case.idle(1)
    case.block(6, width, source)
    case.region("table", begin, blank + 1, configuration=table)
    case.region("zero", blank + 1, released)

    case.next_operation = max(case.next_operation, released + 300)
    for address, value in ((STATUS, case.status(0, 1)), (CONTROL, 0), (STAGED_EN, 0),
                           (ACTIVE_EN, 0)):
        case.read(address, expect=value)
    case.read(STAGED + 8 * 2 + 3, expect=case.staged_register(2, 3))
    case.read(ACTIVE + 1, expect=case.staged_register(0, 1))

    frame2 = frame1 + FRAME_AFTER_REBUILD
    case.tail(frame2, 2, 300, source)
    case.frame(frame2, 3, 300, source)
    case.region("pass", released)
    case.read(STATUS, expect=case.status(0, 1), at=frame2 + 300)
    case.finish()
    return case


def build_bypass_active(release):
    case = Case("bypass_active", 19, release)
    start(case)
    rng = case.rng
    source = random_source(rng)

    # no table yet: passed through with bypass clear and set
    case.read(STATUS, expect=case.status(0, 1))
    frame0 = 600
    begin = case.frame(frame0, 2, 200, source)
    case.read(STATUS, expect=case.status(0, 1), at=frame0 + 300)
    case.write(CONTROL, 1)
    frame1 = later(case)
    case.frame(frame1, 2, 200, source)
    case.read(STATUS, expect=case.status(0, 1), at=frame1 + 300)
    case.write(CONTROL, 0)

    configuration = {1: random_qualifier(rng), 4: random_qualifier(rng, hard=True)}
    case.stage(configuration, enables_of(configuration))
    case.commit()
    table = case.configuration()

    # a frame start during the rebuild does not swap
    frame2 = case.next_operation + 200
    case.frame(frame2, 2, 200, source)
    case.poll(STATUS, case.status(0x02, 1), settle=frame2 + COPY_SETTLE, at=frame2 + 100)
    frame3 = frame2 + 3000
    case.frame(frame3, 2, 200, source)
    case.read(STATUS, expect=case.status(0x02, 1), at=frame3 + 300)
    case.read(STATUS, expect=case.status(0x04, 1), at=frame2 + model.REBUILD_MAX + 20)

    # the swap with bypass clear, then bypass set and cleared in mid-frame
    frame4 = later(case)
    case.tail(frame4, 1, 200, source)
    case.region("pass", begin)
    begin = case.frame(frame4, 2, 200, source)
    case.read(STATUS, expect=case.status(0x18, 0), at=frame4 + 300)
    written = case.operations[case.write(CONTROL, 1)][0]
    case.idle_past(written + 100)
    case.block(2, 200, source)
    case.read(STATUS, expect=case.status(0x18, 0))
    case.region("table", begin, configuration=table)

    frame5 = later(case)
    begin = case.frame(frame5, 2, 200, source)
    case.read(STATUS, expect=case.status(0x18, 1), at=frame5 + 300)
    written = case.operations[case.write(CONTROL, 0)][0]
    case.idle_past(written + 100)
    case.block(2, 200, source)
    case.read(STATUS, expect=case.status(0x18, 1))
    case.region("pass", begin)

    frame6 = later(case)
    begin = case.frame(frame6, 2, 200, source)
    case.read(STATUS, expect=case.status(0x18, 0), at=frame6 + 300)
    case.region("table", begin, configuration=table)

    # a rebuild that starts with bypass set, and a frame start during it without bypass
    case.write(CONTROL, 1)
    case.commit()
    frame7 = case.next_operation + 200
    begin = case.frame(frame7, 2, 200, source)
    case.region("pass", begin)
    case.poll(STATUS, case.status(0x1A, 1), settle=frame7 + COPY_SETTLE, at=frame7 + 100)
    case.write(CONTROL, 0)
    frame8 = later(case)
    width = 200
    begin = case.frame(frame8, 3, width, source)
    case.read(STATUS, expect=case.status(0x1A, 0), at=frame8 + 300)

    # the core reset in mid-traffic, read as soon as the core is out of it
    blank = case.now - 1
    for column in range(11):
        case.add(valid=1, rgb=source(0, column))
    case.reset(3, source=lambda: rng.getrandbits(36))
    case.add(valid=1, rgb=rng.getrandbits(36))
    case.add(valid=1, sof=1, rgb=rng.getrandbits(36))
    released = case.now
    case.region("table", begin, blank + 1, configuration=table)
    case.region("zero", blank + 1, released)
    case.read(STATUS, expect=case.status(0, 1), at=released)
    case.block(3, width, source)
    case.read(CONTROL, expect=0)

    # first frames after the reset: no valid table, bypass clear
    frame9 = later(case)
    case.frame(frame9, 2, width, source)
    case.read(STATUS, expect=case.status(0, 1), at=frame9 + 300)
    frame10 = later(case)
    case.frame(frame10, 2, width, source)
    case.region("pass", released)
    case.read(STATUS, expect=case.status(0, 1), at=frame10 + 300)
    case.finish()
    return case


BUILDERS = {
    "workload": build_workload,
    "tetra": build_tetra,
    "commit3": build_commit3,
    "staging": build_staging,
    "registers": build_registers,
    "bypass": build_bypass,
    "qualifiers": build_qualifiers,
    "core_reset": build_core_reset,
    "bypass_active": build_bypass_active,
}

# cases of each register map and their folders under tests/cases
RELEASE_CASES = {
    "1.2": ("", list(BUILDERS)),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--release", choices=list(RELEASE_CASES), action="append",
                        help="one register map's cases only (default: every one)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="compare with the folders instead of writing them")
    arguments = parser.parse_args()

    runs = []
    for release in arguments.release or RELEASE_CASES:
        subfolder, names = RELEASE_CASES[release]
        for name in arguments.names or names:
            if name not in names:
                parser.error(f"release {release} has no case {name}")
            runs.append((release, subfolder, name))

    failed = False
    total_cycles = 0
    total_bytes = 0
    for release, subfolder, name in runs:
        case = BUILDERS[name](release)
        outputs = simulate_case(case)
        files = case_files(case, outputs)
        folder = arguments.out / subfolder / name
        size = sum(len(text) for text in files.values())
        total_cycles += len(case.lines)
        total_bytes += size

        # a later release keeps only the files that differ from the first release's folder
        base = arguments.out / name if subfolder else None
        for file_name, text in files.items():
            path = folder / file_name
            shared = base is not None and (base / file_name).exists() and (base / file_name).read_text() == text
            if arguments.check:
                if shared and path.exists():
                    print(f"{path} repeats {base / file_name}")
                    failed = True
                elif not shared and (not path.exists() or path.read_text() != text):
                    print(f"{path} differs from the model")
                    failed = True
            elif shared:
                path.unlink(missing_ok=True)
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        pixels = sum(line[1] for line in case.lines)
        print(f"{release} {name:14s} {len(case.lines):7d} cycles {pixels:7d} pixels "
              f"{len(case.operations):4d} operations {size / 1e6:6.2f} MB")
    print(f"{'total':18s} {total_cycles:7d} cycles {total_bytes / 1e6:24.2f} MB")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
