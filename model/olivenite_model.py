import random
import re
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "olivenite_pkg.sv"


def package_parameter(name, path=PACKAGE):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise RuntimeError(f"{name} is not defined in {path}")
    return int(match.group(1))


QUAL_UNITS = package_parameter("QUAL_UNITS")
QUALIFIERS = 16
GRID = 17
VERTICES = GRID ** 3
SLICES = 4
WORDS = 615
ROWS = 256
LATENCY = 12
STEPS = (289, 17, 1)
DIAGONAL_STEP = 307

# frame-start edge to swap_pending and to the end of the copy
REBUILD_CLOCKS = 15131
REBUILD_MIN = 14800
REBUILD_MAX = 16500
COPY_CLOCKS = 67

# register map
CONTROL = 0x000
STATUS = 0x001
COMMAND = 0x002
IDENT = 0x003
STAGED_EN = 0x010
ACTIVE_EN = 0x011
STAGED = 0x100
ACTIVE = 0x200
TABLE_REGISTERS = 0x80
IDENT_VALUE = 0x4F4C0000 + QUAL_UNITS

COMMIT = 0x1
CLEAR_ERROR = 0x2

# register maps of the releases, where 1.2 adds STATUS bit 6 (bypass_active)
RELEASES = ("1.1", "1.2")

MASK32 = 0xFFFFFFFF


def passes(qual_units=QUAL_UNITS):
    return -(-QUALIFIERS // qual_units)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


# pixels and vertices

def split_pixel(rgb):
    return (rgb >> 24) & 0xFFF, (rgb >> 12) & 0xFFF, rgb & 0xFFF


def join_pixel(r, g, b):
    return (r << 24) | (g << 12) | b


def pack_vertex(color):
    r, g, b = color
    return (r << 20) | (g << 10) | b


def unpack_vertex(vertex):
    return (vertex >> 20) & 0x3FF, (vertex >> 10) & 0x3FF, vertex & 0x3FF


def vertex_index(r, g, b):
    return 289 * r + 17 * g + b


def vertex_coordinates(index):
    return index // 289, (index // 17) % 17, index % 17


def source_color(r, g, b):
    return min(64 * r, 1023), min(64 * g, 1023), min(64 * b, 1023)


# slice mapping

def slice_of(index):
    return index & 3


def slice_address(index):
    return index >> 2


def word_of(index):
    return index >> 3


def half_of(index):
    return (index >> 2) & 1


def macro_of(word):
    return word >> 8


def row_of(word):
    return word & 0xFF


def vertex_at(slice_number, word, half):
    index = 8 * word + 4 * half + slice_number
    return index if index < VERTICES else None


def pack_word(vertex0, vertex1):
    word = 0
    for bit in range(30):
        word |= ((vertex0 >> bit) & 1) << (2 * bit)
        word |= ((vertex1 >> bit) & 1) << (2 * bit + 1)
    return word


def unpack_word(word):
    vertex0 = 0
    vertex1 = 0
    for bit in range(30):
        vertex0 |= ((word >> (2 * bit)) & 1) << bit
        vertex1 |= ((word >> (2 * bit + 1)) & 1) << bit
    return vertex0, vertex1


def slice_words(table, slice_number):
    words = []
    for word in range(WORDS):
        halves = []
        for half in range(2):
            index = vertex_at(slice_number, word, half)
            halves.append(0 if index is None else table[index])
        words.append(pack_word(*halves))
    return words


# hue, saturation and luma

def hsl(red, green, blue):
    luma = (77 * red + 150 * green + 29 * blue + 128) >> 8
    high = max(red, green, blue)
    chroma = high - min(red, green, blue)
    if chroma == 0:
        return 0, 0, luma
    if red == high:
        numerator, base = green - blue, 0
    elif green == high:
        numerator, base = blue - red, 512
    else:
        numerator, base = red - green, 1024
    quotient = (256 * abs(numerator)) // chroma
    hue = base + quotient if numerator >= 0 else base - quotient
    if hue < 0:
        hue += 1536
    return hue, chroma, luma


# qualifiers

@dataclass(frozen=True)
class Qualifier:
    hue_c: int = 0
    sat_c: int = 0
    luma_c: int = 0
    hue_k: int = 0
    sat_k: int = 0
    luma_k: int = 0
    soft: int = 0
    matrix: tuple = ((256, 0, 0), (0, 256, 0), (0, 0, 256))
    offset: tuple = (0, 0, 0)

    def __post_init__(self):
        limits = ((self.hue_c, 0, 2047), (self.sat_c, 0, 1023), (self.luma_c, 0, 1023),
                  (self.hue_k, 0, 255), (self.sat_k, 0, 255), (self.luma_k, 0, 255),
                  (self.soft, 0, 255))
        limits += tuple((value, -2048, 2047) for row in self.matrix for value in row)
        limits += tuple((value, -1024, 1023) for value in self.offset)
        for value, low, high in limits:
            if not low <= value <= high:
                raise ValueError(f"qualifier field {value} outside {low}..{high}")

    def registers(self):
        registers = [
            self.hue_c | (self.sat_c << 11) | (self.luma_c << 21),
            self.hue_k | (self.sat_k << 8) | (self.luma_k << 16) | (self.soft << 24),
        ]
        for row, offset in zip(self.matrix, self.offset):
            registers.append((row[0] & 0xFFF) | ((row[1] & 0xFFF) << 16))
            registers.append((row[2] & 0xFFF) | ((offset & 0x7FF) << 16))
        return registers

    def words(self):
        return registers_to_words(self.registers())

    @classmethod
    def from_words(cls, words):
        registers = words_to_registers(words)
        matrix = []
        offset = []
        for row in range(3):
            low, high = registers[2 + 2 * row], registers[3 + 2 * row]
            matrix.append((signed(low, 12), signed(low >> 16, 12), signed(high, 12)))
            offset.append(signed(high >> 16, 11))
        return cls(
            hue_c=registers[0] & 0x7FF,
            sat_c=(registers[0] >> 11) & 0x3FF,
            luma_c=(registers[0] >> 21) & 0x3FF,
            hue_k=registers[1] & 0xFF,
            sat_k=(registers[1] >> 8) & 0xFF,
            luma_k=(registers[1] >> 16) & 0xFF,
            soft=(registers[1] >> 24) & 0xFF,
            matrix=tuple(matrix),
            offset=tuple(offset),
        )


# unnamed bits of the eight qualifier registers
UNUSED_BITS = (0x80000000, 0x00000000, 0xF000F000, 0xF800F000, 0xF000F000, 0xF800F000,
               0xF000F000, 0xF800F000)


def registers_to_words(registers):
    return [registers[2 * word] | (registers[2 * word + 1] << 32) for word in range(4)]


def words_to_registers(words):
    registers = []
    for word in words:
        registers += [word & MASK32, word >> 32]
    return registers


def membership(q, hue, saturation, luma, enable=True):
    if not enable:
        return 0
    delta = hue - q.hue_c
    if delta > 767:
        delta -= 1536
    elif delta < -768:
        delta += 1536
    hue_term = min((abs(delta) * q.hue_k) >> 6, 255)
    saturation_term = min((abs(saturation - q.sat_c) * q.sat_k) >> 6, 255)
    luma_term = min((abs(luma - q.luma_c) * q.luma_k) >> 6, 255)
    distance = (hue_term ** 2 + saturation_term ** 2 + luma_term ** 2) >> 6
    return max(256 - ((max(distance - 256, 0) * q.soft) >> 4), 0)


def apply_qualifier(q, enable, c, hue, saturation, luma):
    weight = membership(q, hue, saturation, luma, enable)
    result = []
    for row, offset, value in zip(q.matrix, q.offset, c):
        target = ((row[0] * c[0] + row[1] * c[1] + row[2] * c[2] + 128) >> 8) + offset
        target = clamp(target, 0, 1023)
        result.append(value + ((weight * (target - value) + 128) >> 8))
    return tuple(result)


def pass_schedule(qual_units=QUAL_UNITS):
    return [[p * qual_units + unit for unit in range(qual_units)] for p in range(passes(qual_units))]


def pass_parameters(words, enables, p, qual_units=QUAL_UNITS):
    parameters = []
    for number in pass_schedule(qual_units)[p]:
        if number >= QUALIFIERS:
            parameters.append(([0, 0, 0, 0], 0))
        else:
            parameters.append((list(words[4 * number:4 * number + 4]), (enables >> number) & 1))
    return parameters


def decode_configuration(words, enables):
    qualifiers = []
    for number in range(QUALIFIERS):
        if not (enables >> number) & 1:
            qualifiers.append(None)
            continue
        own = words[4 * number:4 * number + 4]
        if any(word is None for word in own):
            raise ValueError(f"qualifier {number} is enabled with undefined table words")
        qualifiers.append(Qualifier.from_words(own))
    return qualifiers


def build_table(words, enables, qual_units=QUAL_UNITS, last_pass=None):
    qualifiers = decode_configuration(words, enables)
    schedule = pass_schedule(qual_units)
    if last_pass is not None:
        schedule = schedule[:last_pass + 1]

    # a disabled qualifier has membership 0 and leaves the color exactly as it is
    chain = [number for units in schedule for number in units
             if number < QUALIFIERS and qualifiers[number] is not None]

    table = []
    for index in range(VERTICES):
        color = source_color(*vertex_coordinates(index))
        hue, saturation, luma = hsl(*color)
        for number in chain:
            color = apply_qualifier(qualifiers[number], True, color, hue, saturation, luma)
        table.append(pack_vertex(color))
    return table


def identity_table():
    return [pack_vertex(source_color(*vertex_coordinates(index))) for index in range(VERTICES)]


# lookup

def tetrahedron(rgb):
    components = split_pixel(rgb)
    index = [component >> 8 for component in components]
    fraction = [component & 0xFF for component in components]
    order = sorted(range(3), key=lambda axis: -fraction[axis])
    first, second, third = (fraction[axis] for axis in order)
    weights = (256 - first, first - second, second - third, third)
    base = vertex_index(*index)
    step1 = STEPS[order[0]]
    step2 = step1 + STEPS[order[1]]
    vertices = (base, base + step1, base + step2, base + DIAGONAL_STEP)
    return tuple(order), vertices, weights


def expand(value):
    return 1024 if value == 1023 else value


def slice_requests(rgb):
    _, vertices, weights = tetrahedron(rgb)
    requests = []
    for slice_number in range(SLICES):
        k = (slice_number - vertices[0]) % 4
        requests.append((k, slice_address(vertices[k]), weights[k]))
    return requests


def slice_products(table, rgb):
    _, vertices, _ = tetrahedron(rgb)
    products = []
    for k, _, weight in slice_requests(rgb):
        vertex = unpack_vertex(table[vertices[k]])
        products.append(tuple(expand(component) * weight for component in vertex))
    return products


def lookup(table, rgb):
    _, vertices, weights = tetrahedron(rgb)
    result = 0
    for shift in (20, 10, 0):
        total = 0
        for index, weight in zip(vertices, weights):
            total += expand((table[index] >> shift) & 0x3FF) * weight
        result = (result << 12) | min((total + 32) >> 6, 4095)
    return result


# core

class CaseError(Exception):
    pass


_table_cache = {}


def cached_table(words, enables):
    key = (tuple(words), enables)
    if key not in _table_cache:
        _table_cache[key] = build_table(list(words), enables)
    return _table_cache[key]


def output_word(valid, sof, eol, rgb):
    return (valid << 38) | (sof << 37) | (eol << 36) | rgb


class Core:
    def __init__(self, rebuild_clocks=REBUILD_CLOCKS, copy_clocks=COPY_CLOCKS, release="1.1"):
        if copy_clocks < 64:
            raise ValueError("the copy lasts at least 64 clocks")
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.rebuild_clocks = rebuild_clocks
        self.copy_clocks = copy_clocks
        self.cycle = 0
        self.started = False
        self.reset_edges = 0
        self.staged = [[None, None] for _ in range(4 * QUALIFIERS)]
        self.active = [[None, None] for _ in range(4 * QUALIFIERS)]
        self.buffers = [None, None]
        self.clear()

    def clear(self):
        self.control = 0
        self.staged_en = 0
        self.active_en = 0
        self.active_buf = 0
        self.table_valid = 0
        self.swap_pending = 0
        self.commit_pending = 0
        self.rebuild_busy = 0
        self.frame_bypass = 1
        self.stage_error = 0
        self.copy_start = None
        self.copy_end = None
        self.previous_active = None
        self.previous_en = 0
        self.rebuild_end = None
        self.rebuild_buffer = None
        self.rebuild_table = None
        self.delay = deque([0] * (LATENCY - 1))

    @property
    def in_reset(self):
        return not self.started or self.reset_edges > 0

    @property
    def bypass_active(self):
        return self.frame_bypass | (self.table_valid ^ 1)

    @property
    def status(self):
        value = (self.commit_pending | (self.rebuild_busy << 1) | (self.swap_pending << 2)
                 | (self.table_valid << 3) | (self.active_buf << 4) | (self.stage_error << 5))
        if self.release != "1.1":
            value |= self.bypass_active << 6
        return value

    # one rising edge, returns the outputs after it
    def clock(self, rst=0, valid=0, sof=0, eol=0, rgb=0):
        edge = self.cycle
        self.cycle += 1

        # the synchronized reset is released two edges after rst_n rises
        if rst:
            self.started = True
            self.reset_edges = 3
        if self.reset_edges:
            self.reset_edges -= 1
            self.clear()
            return 0
        if not self.started:
            raise CaseError("pixel before the first core reset")

        if self.copy_end is not None and edge >= self.copy_end:
            self.commit_pending = 0
            self.copy_end = None
        if self.rebuild_end is not None and edge >= self.rebuild_end:
            self.buffers[self.rebuild_buffer] = self.rebuild_table
            self.rebuild_busy = 0
            self.swap_pending = 1
            self.rebuild_end = None

        result = 0
        if valid:
            if sof:
                self.frame_start(edge)
            if self.frame_bypass:
                result = output_word(1, sof, eol, rgb)
            else:
                table = self.buffers[self.active_buf]
                if table is None:
                    raise CaseError(f"lookup in buffer {self.active_buf} without a table")
                result = output_word(1, sof, eol, lookup(table, rgb))

        self.delay.append(result)
        return self.delay.popleft()

    def frame_start(self, edge):
        if self.swap_pending:
            self.active_buf ^= 1
            self.table_valid = 1
            self.swap_pending = 0

        self.frame_bypass = self.control | (self.table_valid ^ 1)

        if self.commit_pending and not self.rebuild_busy:
            self.previous_active = self.active
            self.previous_en = self.active_en
            self.active = [list(halves) for halves in self.staged]
            self.active_en = self.staged_en
            self.copy_start = edge
            self.copy_end = edge + self.copy_clocks
            self.rebuild_buffer = self.active_buf ^ 1
            self.buffers[self.rebuild_buffer] = None
            try:
                self.rebuild_table = cached_table(self.table_words(self.active), self.active_en)
            except ValueError as error:
                raise CaseError(f"commit at edge {edge}: {error}") from None
            self.rebuild_busy = 1
            self.rebuild_end = edge + self.rebuild_clocks

    @staticmethod
    def table_words(halves):
        words = []
        for low, high in halves:
            words.append(None if low is None or high is None else low | (high << 32))
        return words

    def copying(self):
        return self.copy_end is not None and self.cycle <= self.copy_end

    # register accesses act between the previous edge and the next one
    def write(self, address, data):
        if self.in_reset:
            raise CaseError(f"register write to {address:#05x} while the core is in reset")
        data &= MASK32
        if address == CONTROL:
            self.control = data & 1
        elif address == COMMAND:
            if data & CLEAR_ERROR:
                self.stage_error = 0
            if data & COMMIT:
                self.commit_pending = 1
        elif address == STAGED_EN or STAGED <= address < STAGED + TABLE_REGISTERS:
            if self.commit_pending:
                self.stage_error = 1
            elif address == STAGED_EN:
                self.staged_en = data & 0xFFFF
            else:
                offset = address - STAGED
                self.staged[offset >> 1][offset & 1] = data

    def read(self, address, strict=True):
        if self.in_reset:
            raise CaseError(f"register read of {address:#05x} while the core is in reset")
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return self.status
        if address == IDENT:
            return IDENT_VALUE
        if address == STAGED_EN:
            return self.staged_en
        if address == ACTIVE_EN:
            if self.copying() and self.cycle <= self.copy_start + 1:
                return self.previous_en
            return self.active_en
        if STAGED <= address < STAGED + TABLE_REGISTERS:
            offset = address - STAGED
            value = self.staged[offset >> 1][offset & 1]
        elif ACTIVE <= address < ACTIVE + TABLE_REGISTERS:
            offset = address - ACTIVE
            table = self.active
            if self.copying() and self.cycle <= self.copy_start + 1 + (offset >> 1):
                table = self.previous_active
            value = table[offset >> 1][offset & 1]
        else:
            return 0
        # a poll may see an undefined word and read again
        if value is None and strict:
            raise CaseError(f"read of {address:#05x}, which was never written")
        return value

    def buffer_words(self, slice_number, buffer):
        table = self.buffers[buffer]
        if table is None:
            raise CaseError(f"buffer {buffer} holds no built table")
        return slice_words(table, slice_number)


# stamped register operations

WRITE = 1
READ = 2
POLL = 3
POLL_LIMIT = 2000


@dataclass
class Timing:
    rebuild_clocks: int = REBUILD_CLOCKS
    copy_clocks: int = COPY_CLOCKS
    perform: int = 24
    length: int = 64
    poll: int = 48


def simulate(lines, operations, timing=Timing(), release="1.1"):
    """lines are (rst, valid, sof, eol, rgb); operations are [cycle, kind, address, data].

    Returns the expected output of every line and the value of every read."""
    core = Core(timing.rebuild_clocks, timing.copy_clocks, release)
    outputs = []
    reads = [None] * len(operations)
    index = 0
    previous_end = 0
    perform = None
    polls = 0
    idle = (0, 0, 0, 0, 0)

    for edge in range(len(lines) + LATENCY - 1):
        while index < len(operations):
            cycle, kind, address, data = operations[index]
            if perform is None:
                if previous_end > cycle:
                    raise CaseError(f"operation {index} at cycle {cycle} waits for the "
                                    f"previous one until {previous_end}")
                perform = cycle + timing.perform
                polls = 0
            if perform > edge:
                break
            if kind == WRITE:
                core.write(address, data)
            else:
                value = core.read(address, strict=kind == READ)
                reads[index] = value
                if kind == POLL and value != data:
                    polls += 1
                    if polls >= POLL_LIMIT:
                        raise CaseError(f"operation {index} polled {POLL_LIMIT} times")
                    perform += timing.poll
                    break
            previous_end = perform + timing.length - timing.perform
            perform = None
            index += 1

        outputs_now = core.clock(*(lines[edge] if edge < len(lines) else idle))
        if edge >= LATENCY - 1:
            outputs.append(outputs_now)

    if index < len(operations):
        raise CaseError(f"operation {index} at cycle {operations[index][0]} never ran")
    return outputs, reads


# self-test

def _check(results, name, passed):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'}  {name}")


def _random_table(rng):
    return [rng.getrandbits(30) for _ in range(VERTICES)]


def _lookup_with_order(table, rgb, order):
    components = split_pixel(rgb)
    base = vertex_index(*(component >> 8 for component in components))
    fraction = [component & 0xFF for component in components]
    first, second, third = (fraction[axis] for axis in order)
    weights = (256 - first, first - second, second - third, third)
    vertices = (base, base + STEPS[order[0]], base + STEPS[order[0]] + STEPS[order[1]],
                base + DIAGONAL_STEP)
    result = 0
    for shift in (20, 10, 0):
        total = sum(expand((table[i] >> shift) & 0x3FF) * w for i, w in zip(vertices, weights))
        result = (result << 12) | min((total + 32) >> 6, 4095)
    return result


def self_test():
    rng = random.Random(1)
    results = []
    identity = build_table([None] * 64, 0)

    _check(results, "identity table equals source colors", identity == identity_table())

    passed = all(lookup(identity, join_pixel(c, c, c)) == join_pixel(c, c, c) for c in range(4096))
    _check(results, "identity on the diagonal", passed)

    passed = True
    for axis in range(3):
        for c in range(4096):
            components = [rng.getrandbits(12) for _ in range(3)]
            components[axis] = c
            rgb = join_pixel(*components)
            passed &= lookup(identity, rgb) == rgb
    _check(results, "identity over each component", passed)

    pixels = [rng.getrandbits(36) for _ in range(20000)]
    _check(results, "identity on random pixels", all(lookup(identity, p) == p for p in pixels))

    full_scale = [join_pixel(c, c, c) for c in (4079, 4080, 4095)]
    _check(results, "full scale 4079 and 4095",
           all(lookup(identity, p) == p for p in full_scale))

    seen = set()
    passed = True
    for fractions in ((200, 120, 40), (200, 40, 120), (120, 200, 40), (40, 200, 120),
                      (120, 40, 200), (40, 120, 200)):
        order, vertices, weights = tetrahedron(join_pixel(*(0x500 | f for f in fractions)))
        seen.add(order)
        expected = sorted(range(3), key=lambda axis: -fractions[axis])
        passed &= list(order) == expected
    _check(results, "six tetrahedra", passed and len(seen) == 6)

    ties = {(1, 1, 0): (0, 1, 2), (1, 0, 1): (0, 2, 1), (0, 1, 1): (1, 2, 0),
            (1, 1, 1): (0, 1, 2), (0, 0, 1): (2, 0, 1), (0, 1, 0): (1, 0, 2),
            (1, 0, 0): (0, 1, 2)}
    passed = True
    for high, order in ties.items():
        fractions = [200 if bit else 50 for bit in high]
        passed &= tetrahedron(join_pixel(*fractions))[0] == order
    _check(results, "tie order R, G, B", passed)

    values = sorted(set(range(0, 256, 5)) | {1, 127, 128, 254, 255})
    passed = True
    for fr in values:
        for fg in values:
            for fb in values:
                weights = tetrahedron(join_pixel(fr, fg, fb))[2]
                passed &= sum(weights) == 256 and min(weights) >= 0 and max(weights) <= 256
    _check(results, "weights sum 256", passed)

    table = _random_table(rng)
    passed = True
    for _ in range(3000):
        components = [rng.getrandbits(12) for _ in range(3)]
        shared = rng.getrandbits(8)
        for axis in rng.sample(range(3), rng.choice((2, 3))):
            components[axis] = (components[axis] & 0xF00) | shared
        rgb = join_pixel(*components)
        fractions = [c & 0xFF for c in components]
        expected = lookup(table, rgb)
        for order in ((0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)):
            if all(fractions[order[i]] >= fractions[order[i + 1]] for i in range(2)):
                passed &= _lookup_with_order(table, rgb, order) == expected
    _check(results, "ties agree across tetrahedra", passed)

    passed = True
    for r in range(16):
        for g in range(16):
            for b in range(16):
                for order in ((0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)):
                    fractions = [0, 0, 0]
                    for rank, axis in enumerate(order):
                        fractions[axis] = 200 - 50 * rank
                    rgb = join_pixel(*((i << 8) | f for i, f in zip((r, g, b), fractions)))
                    _, vertices, _ = tetrahedron(rgb)
                    slices = [slice_of(v) for v in vertices]
                    passed &= sorted(slices) == [0, 1, 2, 3]
                    passed &= all(slices[k] == (vertices[0] + k) % 4 for k in range(4))
                    passed &= max(vertices) < VERTICES
                    requests = slice_requests(rgb)
                    passed &= all(vertices[k] >> 2 == address for k, address, _ in requests)
    _check(results, "four vertices in four slices", passed)

    counts = [0] * SLICES
    placed = [0] * VERTICES
    passed = True
    for slice_number in range(SLICES):
        for word in range(WORDS):
            passed &= macro_of(word) <= 2 and row_of(word) < ROWS
            for half in range(2):
                index = vertex_at(slice_number, word, half)
                if index is not None:
                    counts[slice_number] += 1
                    placed[index] += 1
                    passed &= (slice_of(index), word_of(index), half_of(index)) == (slice_number, word, half)
    _check(results, "slice storage", passed and counts == [1229, 1228, 1228, 1228] and set(placed) == {1})

    passed = True
    for _ in range(1000):
        v0, v1 = rng.getrandbits(30), rng.getrandbits(30)
        word = pack_word(v0, v1)
        passed &= unpack_word(word) == (v0, v1) and word >> 60 == 0
    passed &= pack_word(1, 0) == 1 and pack_word(0, 1) == 2 and pack_word(1 << 29, 0) == 1 << 58
    passed &= unpack_word(slice_words(identity, 0)[614]) == (identity[4912], 0)
    passed &= all(slice_words(identity, number)[614] == 0 for number in (1, 2, 3))
    _check(results, "word packing", passed)

    expected = {(1023, 0, 0): (0, 1023, 308), (0, 1023, 0): (512, 1023, 599),
                (0, 0, 1023): (1024, 1023, 116), (1023, 1023, 0): (256, 1023, 907),
                (0, 1023, 1023): (768, 1023, 715), (1023, 0, 1023): (1280, 1023, 424),
                (512, 512, 512): (0, 0, 512), (1023, 1023, 1023): (0, 0, 1023)}
    _check(results, "hue, saturation and luma",
           all(hsl(*color) == value for color, value in expected.items()))

    passed = True
    everywhere = Qualifier(soft=0, offset=(100, -50, 0))
    for index in range(0, VERTICES, 37):
        color = source_color(*vertex_coordinates(index))
        moved = apply_qualifier(everywhere, True, color, *hsl(*color))
        passed &= moved == (min(color[0] + 100, 1023), max(color[1] - 50, 0), color[2])
        passed &= apply_qualifier(everywhere, False, color, *hsl(*color)) == color
        passed &= apply_qualifier(Qualifier(), True, color, *hsl(*color)) == color
    hard = Qualifier(hue_c=0, sat_c=1023, luma_c=306, hue_k=64, sat_k=64, luma_k=64, soft=255)
    passed &= membership(hard, 0, 1023, 306) == 256 and membership(hard, 768, 0, 900) == 0
    passed &= membership(hard, 0, 1023, 306, enable=False) == 0
    wrap = Qualifier(hue_c=1530, hue_k=32, soft=16)
    passed &= membership(wrap, 10, 0, 0) == membership(wrap, 1514, 0, 0) == 256
    _check(results, "qualifier arithmetic", passed)

    qualifiers = {}
    for number in rng.sample(range(QUALIFIERS), 7):
        qualifiers[number] = Qualifier(
            hue_c=rng.randrange(1536), sat_c=rng.randrange(1024), luma_c=rng.randrange(1024),
            hue_k=rng.randrange(256), sat_k=rng.randrange(256), luma_k=rng.randrange(256),
            soft=rng.randrange(256),
            matrix=tuple(tuple(rng.randrange(-600, 600) for _ in range(3)) for _ in range(3)),
            offset=tuple(rng.randrange(-1024, 1024) for _ in range(3)))
    words = [None] * 64
    enables = 0
    for number, q in qualifiers.items():
        words[4 * number:4 * number + 4] = q.words()
        enables |= 1 << number
    reference = []
    for index in range(VERTICES):
        color = source_color(*vertex_coordinates(index))
        hue, saturation, luma = hsl(*color)
        for number in range(QUALIFIERS):
            if number in qualifiers:
                color = apply_qualifier(qualifiers[number], True, color, hue, saturation, luma)
        reference.append(pack_vertex(color))
    passed = all(build_table(words, enables, units) == reference for units in (1, 2, 3))
    passed &= all(Qualifier.from_words(q.words()) == q for q in qualifiers.values())
    passed &= reference != identity
    _check(results, "passes equal qualifiers in order", passed)

    core_passed = _core_self_test(words, enables, reference)
    _check(results, "frame start, commit and swap", core_passed)

    _check(results, "STATUS bit 6 by release", _bypass_active_self_test(words, enables))

    failed = [name for name, passed in results if not passed]
    print("FAIL" if failed else "PASS")
    return not failed


def _core_self_test(words, enables, table):
    core = Core(rebuild_clocks=1000)
    passed = True
    for _ in range(4):
        core.clock(rst=1)
    for _ in range(3):
        passed &= core.clock(valid=1, rgb=5) == 0
    for number, word in enumerate(words):
        if word is not None:
            core.write(STAGED + 2 * number, word & MASK32)
            core.write(STAGED + 2 * number + 1, word >> 32)
    core.write(STAGED_EN, enables)
    core.write(COMMAND, COMMIT)
    core.write(STAGED_EN, 0)
    passed &= core.read(STATUS) == 0x21 and core.read(STAGED_EN) == enables
    core.write(COMMAND, CLEAR_ERROR)
    passed &= core.read(STATUS) == 0x01

    pixel = join_pixel(0x123, 0x8FF, 0xA01)
    expected = output_word(1, 0, 0, lookup(table, pixel))
    outputs = []
    for frame in range(3):
        outputs.append(core.clock(valid=1, sof=1, rgb=pixel))
        for cycle in range(1199):
            outputs.append(core.clock(valid=1, rgb=pixel))
            if frame == 0 and cycle == 100:
                passed &= core.read(STATUS) == 0x02 and core.read(ACTIVE_EN) == enables
        if frame == 0:
            passed &= core.read(STATUS) == 0x04
    outputs += [core.clock() for _ in range(LATENCY - 1)]
    outputs = outputs[LATENCY - 1:]
    start = output_word(1, 1, 0, 0)
    passed &= outputs[0] == start | pixel
    passed &= all(out == output_word(1, 0, 0, pixel) for out in outputs[1:1200])
    passed &= outputs[1200] == expected | start and outputs[2400] == expected | start
    passed &= all(out == expected for n, out in enumerate(outputs[1201:], 1201) if n != 2400)
    passed &= core.read(STATUS) == 0x18
    return passed


def _bypass_active_self_test(words, enables):
    passed = True
    for release in RELEASES:
        core = Core(rebuild_clocks=1000, release=release)
        bit = 0x40 if release == "1.2" else 0
        seen = []

        def line(sof=0):
            core.clock(valid=1, sof=sof, rgb=0x123456789)

        def frame(length=300):
            line(sof=1)
            for _ in range(length - 1):
                line()

        for _ in range(4):
            core.clock(rst=1)
        for _ in range(3):
            line()
        seen.append(core.read(STATUS) == bit)

        # no table yet, with bypass clear and then set
        frame()
        seen.append(core.read(STATUS) == bit)
        core.write(CONTROL, 1)
        frame()
        seen.append(core.read(STATUS) == bit)
        core.write(CONTROL, 0)

        for number, word in enumerate(words):
            if word is not None:
                core.write(STAGED + 2 * number, word & MASK32)
                core.write(STAGED + 2 * number + 1, word >> 32)
        core.write(STAGED_EN, enables)
        core.write(COMMAND, COMMIT)
        frame()
        seen.append(core.read(STATUS) == (0x02 | bit))

        # a frame start during the rebuild, then the swap with bypass clear
        frame()
        seen.append(core.read(STATUS) == (0x02 | bit))
        frame(800)
        seen.append(core.read(STATUS) == (0x04 | bit))
        frame()
        seen.append(core.read(STATUS) == 0x18)

        # bypass written in mid-frame acts at the next frame start
        core.write(CONTROL, 1)
        for _ in range(100):
            line()
        seen.append(core.read(STATUS) == 0x18)
        frame()
        seen.append(core.read(STATUS) == (0x18 | bit))
        core.write(CONTROL, 0)
        for _ in range(100):
            line()
        seen.append(core.read(STATUS) == (0x18 | bit))
        frame()
        seen.append(core.read(STATUS) == 0x18)

        # the core reset leaves no valid table
        core.clock(rst=1)
        for _ in range(3):
            core.clock()
        seen.append(core.read(STATUS) == bit)
        frame()
        seen.append(core.read(STATUS) == bit)
        passed &= all(seen)
    return passed


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
