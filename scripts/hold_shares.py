#!/usr/bin/env python3
import argparse
import re
import sys
from array import array
from collections import Counter, defaultdict

from power_units import CLOCK_GATE, TREE_CELL, TREE_OUTPUT, Unreadable, read_netlist, unit_of


def clock_roots(path):
    # the net at the root of each cell's clock, through buffers, inverters and clock gates
    cells, pins = read_netlist(path)
    driver = {}
    for name, cell in cells.items():
        if cell.startswith(TREE_CELL + CLOCK_GATE):
            for pin, net in pins[name].items():
                if pin in TREE_OUTPUT:
                    driver[net] = name
    roots = {}
    for name in cells:
        net = pins[name].get("CLK")
        if net is None:
            continue
        for _ in range(100):
            if net not in driver:
                break
            cell = driver[net]
            net = pins[cell].get("CLK" if cells[cell].startswith(CLOCK_GATE) else "A")
        roots[name] = net
    return roots


def read_registers(path, scope, netlist):
    # RTL register bits that synthesis kept, as dump paths, with the unit and clock of each
    roots = clock_roots(netlist)
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    registers = []
    with handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            source, fate, instance = fields[0], fields[1], fields[2]
            if fate == "removed":
                continue
            if fate != "kept":
                raise Unreadable(f"{path}:{number}: unknown fate {fate}")
            if instance not in roots:
                raise Unreadable(f"{path}:{number}: {instance} has no clock pin in {netlist}")
            registers.append((f"{scope}.{source.replace('/', '.')}", unit_of(source, ""), roots[instance]))
    if not registers:
        raise Unreadable(f"{path}: no registers")
    return registers


def read_enum(spec):
    path, _, name = spec.partition(":")
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    match = re.search(r"typedef\s+enum\b[^{]*\{([^}]*)\}\s*%s\s*;" % re.escape(name), text)
    if not match:
        raise Unreadable(f"{path}: no enum {name}")
    names = [item.strip() for item in match.group(1).split(",")]
    if any(not re.fullmatch(r"\w+", item) for item in names):
        raise Unreadable(f"{path}: {name} gives its members values")
    return names


class Dump:
    def __init__(self, path):
        self.path = path
        self.variables = {}
        try:
            self.handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        self.number = 0
        self.read_header()

    def fail(self, text):
        raise Unreadable(f"{self.path}:{self.number}: {text}")

    def read_header(self):
        scopes = []
        words = []
        for line in self.handle:
            self.number += 1
            words.extend(line.split())
            if not words or words[-1] != "$end":
                continue
            keyword = words[0]
            if keyword == "$scope":
                scopes.append(words[2])
            elif keyword == "$upscope":
                scopes.pop()
            elif keyword == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                msb, lsb = width - 1, 0
                if len(words) == 7:
                    bits = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    if not bits:
                        self.fail(f"cannot parse the range of {name}")
                    msb = int(bits.group(1))
                    lsb = int(bits.group(2)) if bits.group(2) is not None else msb
                elif len(words) != 6:
                    self.fail("cannot parse a $var")
                self.variables[".".join(scopes + [name])] = (code, width, msb, lsb)
            elif keyword == "$enddefinitions":
                return
            elif keyword not in ("$date", "$version", "$timescale", "$comment"):
                self.fail(f"unknown keyword {keyword}")
            words = []
        self.fail("the header does not end")

    def find(self, path):
        if path not in self.variables:
            raise Unreadable(f"{path} is not in the dump")
        return self.variables[path]

    def find_bit(self, path):
        # the longest name of the dump that the path starts with, and one index left at most
        match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", path)
        base, indices = match.group(1), re.findall(r"\[(\d+)\]", match.group(2))
        for split in range(len(indices), -1, -1):
            name = base + "".join(f"[{index}]" for index in indices[:split])
            rest = indices[split:]
            if name not in self.variables:
                continue
            code, width, msb, lsb = self.variables[name]
            if not rest and width == 1:
                return code, 0
            if len(rest) == 1:
                bit = int(rest[0])
                if min(msb, lsb) <= bit <= max(msb, lsb):
                    return code, (msb - bit) if msb >= lsb else (bit - msb)
        raise Unreadable(f"register {path} is not in the dump")

    def steps(self):
        # each time step with the values before and after it of the variables that changed
        time = None
        changes = {}
        in_block = False
        for line in self.handle:
            self.number += 1
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                if time is not None and changes:
                    yield time, changes
                changes = {}
                time = int(line[1:])
            elif head in "01xzXZ":
                changes[line[1:]] = head.lower()
            elif head in "bB":
                value, _, code = line[1:].partition(" ")
                changes[code] = value.lower()
            elif head in "rR":
                continue
            elif line.startswith("$"):
                word = line.split()[0]
                if word in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff"):
                    in_block = not line.endswith("$end")
                elif word == "$end" and in_block:
                    in_block = False
                elif word == "$comment":
                    continue
                else:
                    self.fail(f"cannot parse '{line}'")
            else:
                self.fail(f"cannot parse '{line}'")
        if time is not None and changes:
            yield time, changes


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    pad = value[0] if value[0] in "xz" else "0"
    return pad * (width - len(value)) + value


def analyse(dump, clocks, reset, registers, phases, pins):
    main_clock = clocks[0][0]
    clock_codes = {dump.find(path)[0]: name for name, path in clocks}
    reset_code = dump.find(reset)[0]
    phase_codes = [dump.find(path)[0] for path in phases]

    # register bits by the dump's variables
    watched = defaultdict(list)
    for index, (path, unit, clock) in enumerate(registers):
        code, position = dump.find_bit(path)
        watched[code].append((position, index))
    pin_codes = defaultdict(list)
    for scope in pins:
        found = [(path, variable) for path, variable in dump.variables.items() if path.rsplit(".", 1)[0] == scope]
        if not found:
            raise Unreadable(f"scope {scope} is not in the dump")
        for path, (code, width, msb, lsb) in found:
            pin_codes[code].append(path)
    widths = {code: width for code, width, msb, lsb in dump.variables.values()}

    values = {}
    started = False
    start_time = None
    end_time = None
    edges = []
    changes = [array("i") for _ in registers]
    outside = 0
    pin_toggles = Counter()
    pin_high = Counter()
    for time, changed in dump.steps():
        before = {}
        for code, value in changed.items():
            width = widths.get(code)
            if width is None:
                dump.fail(f"unknown identifier {code}")
            before[code] = values.get(code, "x" * width)
            values[code] = widen(value, width)
        if not started:
            if reset_code in changed and before[reset_code] == "0" and values[reset_code] == "1":
                started = True
                start_time = time
            continue
        end_time = time

        rising = [clock_codes[code] for code in changed if code in clock_codes and before[code] == "0" and values[code] == "1"]
        if rising:
            phase_values = tuple(before.get(code, values.get(code)) for code in phase_codes)
            edges.append((time, rising, phase_values))
            if main_clock in rising:
                for code, paths in pin_codes.items():
                    if widths[code] == 1 and before.get(code, values.get(code)) == "1":
                        for path in paths:
                            pin_high[path] += 1
        for code in changed:
            old, new = before[code], values[code]
            if old == new:
                continue
            if code in watched:
                for position, index in watched[code]:
                    if old[position] != new[position]:
                        if rising:
                            changes[index].append(len(edges) - 1)
                        else:
                            outside += 1
            if code in pin_codes:
                flips = sum(1 for a, b in zip(old, new) if a != b)
                for path in pin_codes[code]:
                    pin_toggles[path] += flips
    if not started:
        raise Unreadable(f"{reset} never rises in the dump")
    return edges, changes, outside, start_time, end_time, pin_toggles, pin_high


def main():
    parser = argparse.ArgumentParser(description="Hold shares of each unit's registers, from a dump of the dense workload.")
    parser.add_argument("dump", help="value change dump of the run")
    parser.add_argument("--registers", nargs=3, action="append", metavar=("SCOPE", "TSV", "NETLIST"), required=True,
                        help="dump scope of a level, the register record of its synthesis and its final netlist")
    parser.add_argument("--clock", action="append", metavar="NAME=PATH", required=True,
                        help="a clock of the dump; the first is the one that the phases and pins are sampled on")
    parser.add_argument("--reset", required=True, help="reset whose rise starts the window")
    parser.add_argument("--phase", nargs=2, action="append", default=[], metavar=("PATH", "FILE:TYPE"),
                        help="phase register of a level and its enum")
    parser.add_argument("--pins", action="append", default=[], metavar="SCOPE", help="scope whose ports are counted")
    args = parser.parse_args()

    try:
        clocks = []
        for item in args.clock:
            name, _, path = item.partition("=")
            if not name or not path:
                raise Unreadable(f"cannot parse --clock {item}")
            clocks.append((name, path))
        main_clock = clocks[0][0]
        registers = []
        levels = []
        for scope, path, netlist in args.registers:
            level = read_registers(path, scope, netlist)
            levels.append((scope, len(registers), len(registers) + len(level)))
            registers.extend(level)
        phase_names = [read_enum(enum) for path, enum in args.phase]
        dump = Dump(args.dump)
        edges, changes, outside, start_time, end_time, pin_toggles, pin_high = analyse(
            dump, clocks, args.reset, registers, [path for path, enum in args.phase], args.pins)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 1

    edge_count = Counter(name for time, rising, phase in edges for name in rising)
    if edge_count[main_clock] == 0:
        print(f"ERROR no edge of {main_clock} after the reset")
        return 1
    coincident = sum(1 for time, rising, phase in edges if len(rising) > 1)
    print(f"window {start_time} to {end_time} in the dump's time unit, from the rise of {args.reset}")
    print("edges: " + ", ".join(f"{name} {edge_count[name]}" for name, path in clocks) + f", {coincident} shared by two clocks")
    print(f"register changes away from a rising clock edge: {outside}")
    if outside:
        print("ERROR a register changed away from a rising clock edge, which this count does not take")
        return 1

    # each register's clock is the root of its clock pin in the netlist
    clock_names = [name for name, path in clocks]
    domains = [register[2] for register in registers]
    unknown = sorted({clock for clock in domains if clock not in clock_names})
    if unknown:
        print(f"ERROR registers are clocked from {', '.join(unknown)}, which is no clock given")
        return 1
    stray = sum(1 for index in range(len(registers)) for edge in changes[index] if domains[index] not in edges[edge][1])
    print(f"register changes on another clock's edge: {stray}")
    if stray:
        print("ERROR a register changed on an edge of a clock other than its own")
        return 1

    # units per level and clock
    print()
    print(f"{'level':<34}{'unit':<18}{'clock':<7}{'bits':>6}{'never':>7}{'cycles':>8}{'all hold':>10}{'mean bit':>10}")
    print(f"{'':<34}{'':<18}{'':<7}{'':>6}{'change':>7}{'':>8}{'%':>10}{'holds %':>10}")
    unit_edges = {}
    for scope, first, last in levels:
        groups = defaultdict(list)
        for index in range(first, last):
            groups[(registers[index][1], domains[index])].append(index)
        for unit, clock in sorted(groups, key=lambda key: (key[0], clock_names.index(key[1]))):
            bits = groups[(unit, clock)]
            cycles = edge_count[clock]
            touched = set()
            for index in bits:
                touched.update(changes[index])
            unit_edges[(scope, unit, clock)] = touched
            never = sum(1 for index in bits if not changes[index])
            mean_hold = sum(1.0 - len(changes[index]) / cycles for index in bits) / len(bits)
            print(f"{scope:<34}{unit:<18}{clock:<7}{len(bits):>6}{never:>7}{cycles:>8}"
                  f"{100.0 * (1.0 - len(touched) / cycles):>10.1f}{100.0 * mean_hold:>10.1f}")

    # phases of each level that has a phase register, and the units of every level that holds it
    for number, (phase_path, enum) in enumerate(args.phase):
        names = phase_names[number]
        labels = []
        for time, rising, values in edges:
            value = values[number]
            if main_clock not in rising:
                labels.append(None)
            elif value is None or any(bit not in "01" for bit in value):
                print(f"ERROR {phase_path} is unknown at time {time}")
                return 1
            elif int(value, 2) >= len(names):
                print(f"ERROR {phase_path} is {int(value, 2)}, which {enum} does not name")
                return 1
            else:
                labels.append(names[int(value, 2)])
        phases = Counter(label for label in labels if label)
        total = sum(phases.values())
        print()
        print(f"phase of {phase_path} over {total} {main_clock} cycles")
        print(f"{'phase':<16}{'cycles':>8}{'%':>8}")
        for name in names:
            print(f"{name:<16}{phases[name]:>8}{100.0 * phases[name] / total:>8.1f}")

        short = [re.sub(r"^[A-Z]+_", "", name) for name in names]
        print()
        print(f"cycles of each phase of {phase_path} in which a unit's {main_clock} registers change, %")
        print(f"{'level':<34}{'unit':<18}" + "".join(f"{name[:8]:>9}" for name in short))
        for (scope, unit, clock), touched in unit_edges.items():
            if clock != main_clock or not phase_path.startswith(scope + "."):
                continue
            counts = Counter(labels[edge] for edge in touched)
            cells = [f"{100.0 * counts[name] / phases[name]:>9.1f}" if phases[name] else f"{'-':>9}" for name in names]
            print(f"{scope:<34}{unit:<18}" + "".join(cells))

    if args.pins:
        cycles = edge_count[main_clock]
        print()
        print(f"ports over {cycles} {main_clock} cycles")
        print(f"{'port':<52}{'bits':>6}{'high at edge %':>16}{'toggles per cycle':>19}")
        for path, (code, width, msb, lsb) in sorted(dump.variables.items()):
            if path.rsplit(".", 1)[0] not in args.pins:
                continue
            high = f"{100.0 * pin_high[path] / cycles:.1f}" if width == 1 else "-"
            print(f"{path:<52}{width:>6}{high:>16}{pin_toggles[path] / cycles:>19.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
