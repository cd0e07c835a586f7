#!/usr/bin/env python3
# scripts/check_scan.py --design design.json --netlist final.v --description LEVEL.scan
#   [--block MODULE=NETLIST,DESCRIPTION] --models FILE... --work DIR --simulate 'COMMAND {files} {top}'

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCAN_CELL = re.compile(r"sg13g2_sdf")
SPARE_PREFIX = "spare_"
PERIOD_NS = 40
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class CheckError(Exception):
    pass


def plain(name):
    """An instance name as the netlist means it, whether written escaped for Verilog or for the database."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def escaped(name):
    return "\\" + name + " "


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"{path}: no such netlist")
        self.module = None
        self.ports = {}
        self.instances = {}
        text = self.path.read_text()
        found = re.search(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
        if not found:
            raise CheckError(f"{path}: no module")
        self.module = found.group(1)
        body = text[found.end():]
        end = re.search(r"^\s*endmodule", body, re.M)
        body = body[:end.start()] if end else body

        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
            direction, _, high, low, names = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            for name in names.split(","):
                self.ports[plain(name)] = (direction, width)

        cell = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
        for line in body.splitlines():
            match = cell.match(line)
            if match and match.group(1) not in KEYWORDS:
                self.instances[plain(match.group(2))] = match.group(1)
        if not self.instances:
            raise CheckError(f"{path}: no instances")

    def scan_flops(self):
        return {name for name, master in self.instances.items() if SCAN_CELL.match(master)}


class Chain:
    def __init__(self, index, scan_in, scan_out, clock, stated, lockups, where):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock = clock
        self.stated = stated
        self.lockups = lockups
        self.where = where
        self.items = []
        self.flops = []

    def __str__(self):
        return f"{self.scan_in} -> {self.scan_out}"


class Description:
    def __init__(self, path):
        self.path = Path(path)
        self.design = None
        self.modes = {}
        self.chains = []
        self.spares = {}


# The format is described in the integration manual, section Test mode.
def read_description(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no scan description")
    description = Description(path)
    port = r"(scan_in|scan_out)\[(\d+)\]"
    header = re.compile(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) clock (\S+) length (\d+) lockups (\d+)")
    mode = re.compile(r"mode (\S+) scan_mode ([01]) scan_en ([01])")
    segment = re.compile(r"block (\S+) (\S+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+)")
    chain = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        tokens = raw.split("#", 1)[0].split()
        if not tokens:
            continue
        line = " ".join(tokens)
        if chain is None:
            if tokens[0] == "design" and len(tokens) == 2 and description.design is None:
                description.design = tokens[1]
            elif match := mode.fullmatch(line):
                name, scan_mode, scan_en = match.groups()
                if name in description.modes:
                    raise CheckError(f"{where}: mode {name} is given again")
                description.modes[name] = {"scan_mode": int(scan_mode), "scan_en": int(scan_en)}
            elif match := header.fullmatch(line):
                index, scan_in, scan_out, clock, stated, lockups = match.groups()
                chain = Chain(int(index), scan_in, scan_out, clock, int(stated), int(lockups), where)
                description.chains.append(chain)
            elif tokens[0] == "spare" and len(tokens) == 2:
                description.spares[plain(tokens[1])] = where
            else:
                raise CheckError(f"{where}: can't read '{line}'")
        elif line == "end":
            chain = None
        elif tokens[0] == "flop" and len(tokens) == 2:
            chain.items.append(("flop", plain(tokens[1]), where))
        elif match := segment.fullmatch(line):
            instance, module, scan_in, scan_out, stated = match.groups()
            chain.items.append(("block", (plain(instance), module, scan_in, scan_out, int(stated)), where))
        else:
            raise CheckError(f"{where}: can't read '{line}'")
    if chain is not None:
        raise CheckError(f"{path}: chain {chain} has no end line")
    if description.design is None:
        raise CheckError(f"{path}: no design line")
    for name in ("shift", "capture"):
        if name not in description.modes:
            raise CheckError(f"{path}: no settings for mode {name}")
    if not description.chains:
        raise CheckError(f"{path}: no chains")
    for chain in description.chains:
        for text in (chain.scan_in, chain.scan_out):
            if int(re.fullmatch(port, text).group(2)) != chain.index:
                raise CheckError(f"{chain.where}: chain {chain.index} names port {text}")
    return description


def expand(description, netlist, blocks):
    """Fill each chain's flops as (instance path, line of the file) and check the file against the netlist."""
    problems = []
    seen = {}
    used_segments = {}
    chains = description.chains
    if description.design != netlist.module:
        problems.append(f"{description.path}: describes {description.design}, {netlist.path} holds {netlist.module}")
    for chain in chains:
        if chain.lockups:
            problems.append(f"{chain.where}: chain {chain} has {chain.lockups} lockup elements, which this check can't place")
        for kind, value, where in chain.items:
            if kind == "flop":
                master = netlist.instances.get(value)
                if master is None:
                    problems.append(f"{where}: {value} is not an instance of {netlist.path}")
                    continue
                if not SCAN_CELL.match(master):
                    problems.append(f"{where}: {value} is a {master}, not a scan flop")
                    continue
                if value in seen:
                    problems.append(f"{where}: {value} is listed again (first at {seen[value]})")
                seen[value] = where
                chain.flops.append(((value,), where))
                continue

            instance, named, scan_in, scan_out, stated = value
            module = netlist.instances.get(instance)
            if module is None:
                problems.append(f"{where}: {instance} is not an instance of {netlist.path}")
                continue
            if module != named:
                problems.append(f"{where}: {instance} is a {module}, not a {named}")
                continue
            if module not in blocks:
                problems.append(f"{where}: {instance} is a {module}, whose scan description was not given")
                continue
            inner = [c for c in blocks[module].chains if c.scan_in == scan_in]
            if not inner or inner[0].scan_out != scan_out:
                problems.append(f"{where}: {module} has no chain {scan_in} -> {scan_out}")
                continue
            key = (instance, scan_in)
            if key in used_segments:
                problems.append(f"{where}: {instance} {scan_in} is used again (first at {used_segments[key]})")
            used_segments[key] = where
            inner_flops = inner[0].flops
            if stated != len(inner_flops):
                problems.append(f"{where}: {instance} {scan_in} is given {stated} flops, its description lists {len(inner_flops)}")
            chain.flops.extend(((instance,) + path, inner_where) for path, inner_where in inner_flops)

        if chain.stated != len(chain.flops):
            problems.append(f"{chain.where}: chain {chain} is said to be {chain.stated} long, and lists {len(chain.flops)} flops")

    # Spare cells (instance names starting with spare_) are the only scan flops allowed off the chains.
    unchained = netlist.scan_flops() - set(seen)
    spares = {name for name in unchained if name.startswith(SPARE_PREFIX)}
    missing = sorted(unchained - spares)
    if missing:
        problems.append(f"{netlist.path}: {len(missing)} scan flops are on no chain, e.g. " + ", ".join(missing[:5])
                        + f" (only instances named {SPARE_PREFIX}* may be)")
    for name, where in sorted(description.spares.items()):
        if name not in spares:
            problems.append(f"{where}: {name} is not an unchained scan flop named {SPARE_PREFIX}* of {netlist.path}")
    unlisted = sorted(spares - set(description.spares))
    if unlisted:
        problems.append(f"{description.path}: {len(unlisted)} spare scan flops are not listed, e.g. " + ", ".join(unlisted[:5]))
    description.exempt = sorted(spares)
    for instance, module in sorted(netlist.instances.items()):
        if module in blocks:
            for inner in blocks[module].chains:
                if (instance, inner.scan_in) not in used_segments:
                    problems.append(f"{netlist.path}: chain {inner.scan_in} of {instance} is on no chain")
    return problems


def lfsr_bits(degree, start, count):
    taps = {12: (12, 11, 10, 4), 13: (13, 12, 11, 8), 14: (14, 13, 12, 2), 15: (15, 14), 16: (16, 15, 13, 4)}[degree]
    state = start
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (degree - tap)) & 1
        state = (state >> 1) | (feedback << (degree - 1))
    return bits


def write_bench(work, netlist, design, description, rows, peeks):
    chains = description.chains
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    inactive = {reset["port"]: (1 if reset["active"] == "low" else 0) for reset in resets}
    shift = description.modes["shift"]
    width = netlist.ports["scan_in"][1]

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, bits) in netlist.ports.items():
        declared = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input":
            if name in clocks:
                value = "1'b0"
            elif name in inactive:
                value = f"1'b{inactive[name]}"
            elif name in shift:
                value = f"1'b{shift[name]}"
            else:
                value = "'0"
            lines.append(f"  logic {declared}{name} = {value};")
        else:
            lines.append(f"  wire {declared}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  logic [{width - 1}:0] stimulus [{rows}];")
    lines.append("  integer out;")
    lines.append("")
    lines.append(f"  {netlist.module} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  task automatic peek(input string tag);")
    for index, chain in enumerate(chains):
        lines.append(f'    $fwrite(out, "P %0s {index} ", tag);')
        for path, _ in chain.flops:
            reference = ".".join(escaped(part) for part in path)
            lines.append(f'    $fwrite(out, "%b", dut.{reference}.Q);')
        lines.append('    $fwrite(out, "\\n");')
    lines.append("  endtask")
    lines.append("")
    quarter = PERIOD_NS // 4
    rise = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines += [
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    out = $fopen("observed.txt", "w");',
        f"    for (integer row = 0; row < {rows}; row++) begin",
        "      scan_in = stimulus[row];",
        f"      #{quarter};",
        '      $fwrite(out, "O %0d %b\\n", row, scan_out);',
        f"      #{quarter};",
        f"      {rise}",
        f"      #{quarter};",
        f'      if (row >= {rows - peeks}) peek($sformatf("%0d", row));',
        f"      #{quarter};",
        f"      {fall}",
        "    end",
        "",
        "    // one edge of each clock alone, to see which chains it moves",
        "    scan_in = '0;",
    ]
    for clock in clocks:
        lines += [
            f"    #{2 * quarter};",
            f'    peek("before_{clock}");',
            f"    {clock} = 1'b1;",
            f"    #{quarter};",
            f'    peek("after_{clock}");',
            f"    #{quarter};",
            f"    {clock} = 1'b0;",
        ]
    lines += [
        '    $fwrite(out, "END\\n");',
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (work / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=NETLIST,DESCRIPTION")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("observed.txt", "stimulus.mem", "scan_shift_tb.sv", "files.f", "simulation.log"):
        (work / stale).unlink(missing_ok=True)

    design = json.loads(Path(args.design).read_text())
    netlist = Netlist(args.netlist)
    if netlist.module != design["top"]:
        raise CheckError(f"{args.netlist} holds {netlist.module}, {args.design} names {design['top']}")
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CheckError(f"{args.netlist}: no scan_in or scan_out port")

    # hard blocks with their own netlists and chains
    blocks = {}
    problems = []
    netlists = [netlist]
    for entry in args.block:
        module, _, files = entry.partition("=")
        block_netlist, _, block_description = files.partition(",")
        inner_netlist = Netlist(block_netlist)
        if inner_netlist.module != module:
            raise CheckError(f"{block_netlist} holds {inner_netlist.module}, not {module}")
        blocks[module] = read_description(block_description)
        problems += expand(blocks[module], inner_netlist, {})
        netlists.append(inner_netlist)

    description = read_description(args.description)
    problems += expand(description, netlist, blocks)
    chains = description.chains
    clocks = [clock["port"] for clock in design["clocks"]]
    for module, inner in blocks.items():
        if inner.modes != description.modes:
            problems.append(f"{inner.path}: the modes of {module} differ from those of {description.path}")
    for chain in chains:
        if chain.clock not in clocks:
            problems.append(f"{chain.where}: chain {chain} is given clock {chain.clock}, which is not a clock of {args.design}")

    width = netlist.ports["scan_in"][1]
    ports = [f"scan_in[{i}]" if width > 1 else "scan_in" for i in range(width)]
    listed = [chain.scan_in for chain in chains]
    for port in ports:
        if listed.count(port) == 0:
            problems.append(f"{args.description}: no chain starts at {port}")
        elif listed.count(port) > 1:
            problems.append(f"{args.description}: {port} starts {listed.count(port)} chains")
    for chain in chains:
        if chain.scan_in not in ports:
            problems.append(f"{chain.where}: {netlist.module} has no port {chain.scan_in}")
    if problems:
        raise CheckError("\n".join(problems))
    chains.sort(key=lambda chain: ports.index(chain.scan_in))
    outs = [f"scan_out[{i}]" if width > 1 else "scan_out" for i in range(width)]
    for chain in chains:
        if chain.scan_out not in outs:
            raise CheckError(f"{chain.where}: {netlist.module} has no port {chain.scan_out}")

    # A walking 1, then a maximal-length sequence longer than any chain, shifted until it has all come out.
    # Over the last cycles every flop holds a window of that sequence that no other position shares.
    longest = max(len(chain.flops) for chain in chains)
    degree = next(d for d in (12, 13, 14, 15, 16) if 2 ** d - 1 >= 3 * longest + 64)
    peeks = degree
    rows = 3 * longest + 4 + 32 + peeks
    draw = random.Random(args.seed)
    stimulus = []
    for chain in chains:
        length = len(chain.flops)
        head = [1] + [0] * (length + 3)
        stimulus.append(head + lfsr_bits(degree, draw.randrange(1, 2 ** degree), rows - len(head)))
    (work / "stimulus.mem").write_text("".join(
        "".join(str(stimulus[ports.index(port)][row]) for port in reversed(ports)) + "\n" for row in range(rows)))
    write_bench(work, netlist, design, description, rows, peeks)

    files = [str(Path(model).resolve()) for model in args.models]
    files += [str(n.path.resolve()) for n in netlists[1:]] + [str(netlist.path.resolve()), str((work / "scan_shift_tb.sv").resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")

    command = args.simulate.format(files=str((work / "files.f").resolve()), top="scan_shift_tb")
    started = time.monotonic()
    with open(work / "simulation.log", "w") as log:
        try:
            result = subprocess.run(shlex.split(command), cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation did not end within {args.timeout} s (see {work}/simulation.log)")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        tail = (work / "simulation.log").read_text().splitlines()[-15:]
        raise CheckError(f"the simulation ended with {result.returncode}:\n" + "\n".join(tail))

    observed_path = work / "observed.txt"
    if not observed_path.is_file():
        raise CheckError("the simulation wrote no observed.txt")
    outputs = {}
    peeked = {}
    complete = False
    for line in observed_path.read_text().splitlines():
        fields = line.split()
        if fields == ["END"]:
            complete = True
        elif len(fields) == 3 and fields[0] == "O":
            outputs[int(fields[1])] = fields[2][::-1]
        elif len(fields) in (3, 4) and fields[0] == "P":
            peeked[(fields[1], int(fields[2]))] = fields[3] if len(fields) == 4 else ""
        else:
            raise CheckError(f"{observed_path}: can't read '{line}'")
    if not complete or len(outputs) != rows:
        raise CheckError(f"{observed_path} ends early ({len(outputs)} of {rows} cycles)")

    failures = []
    for index, chain in enumerate(chains):
        length = len(chain.flops)
        bit = outs.index(chain.scan_out)
        sent = stimulus[index]
        seen = [outputs[row][bit] for row in range(rows)]
        wrong = [row for row in range(length, rows) if seen[row] != str(sent[row - length])]
        first_one = next((row for row in range(rows) if seen[row] == "1"), None)
        if wrong:
            emerged = "no 1 came out" if first_one is None else f"the walking 1 came out after {first_one} cycles"
            failures.append(f"chain {chain}: {len(wrong)} of {rows - length} cycles wrong, the first after {wrong[0]} "
                            f"cycles; expected a delay of {length} cycles, {emerged}")
            continue

        # each flop's bits over the last cycles are a window of the sequence that no other position shares
        codes = {}
        for position in range(length):
            codes["".join(str(sent[row - position]) for row in range(rows - peeks, rows))] = position
        for position, (path, where) in enumerate(chain.flops):
            code = "".join(peeked.get((str(row), index), "")[position:position + 1] for row in range(rows - peeks, rows))
            name = ".".join(path)
            if len(code) != peeks:
                failures.append(f"chain {chain}: no value of {name} was recorded")
            elif codes.get(code) != position:
                holds = codes.get(code)
                detail = f"the bit of position {holds} ({'.'.join(chain.flops[holds][0])})" if holds is not None else f"'{code}'"
                failures.append(f"{where}: {name} is position {position} of chain {chain}, and holds {detail}")

    # one edge of a clock alone moves exactly the chains that the description gives that clock
    for clock in clocks:
        for index, chain in enumerate(chains):
            before = peeked.get((f"before_{clock}", index))
            after = peeked.get((f"after_{clock}", index))
            if before is None or after is None or len(before) != len(chain.flops) or len(after) != len(chain.flops):
                failures.append(f"chain {chain}: its flops were not recorded around the edge of {clock} alone")
                continue
            moved = after == "0" + before[:-1]
            kept = after == before
            if chain.clock == clock and not moved:
                failures.append(f"{chain.where}: chain {chain} is given clock {clock}, and did not shift on its edge alone")
            elif chain.clock != clock and not kept:
                failures.append(f"{chain.where}: chain {chain} is given clock {chain.clock}, and changed on an edge of {clock} alone")

    for chain in chains:
        print(f"chain {chain}: clock {chain.clock}, {len(chain.flops)} flops")
    for module, inner in list(blocks.items()) + [(netlist.module, description)]:
        print(f"{module}: {len(inner.exempt)} scan flops named {SPARE_PREFIX}* exempt from the chains"
              + (": " + ", ".join(inner.exempt[:5]) + (" ..." if len(inner.exempt) > 5 else "") if inner.exempt else ""))
    print(f"simulated {rows} shift cycles and one edge of each clock in {seconds:.0f} s")
    if failures:
        shown = failures[:40]
        more = len(failures) - len(shown)
        raise CheckError("\n".join(shown + ([f"... and {more} more"] if more else [])))
    print(f"scan shift of {netlist.module} passed: {len(chains)} chains, {sum(len(c.flops) for c in chains)} flops")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan shift check FAILED\n{error}", file=sys.stderr)
        sys.exit(1)
