#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

SOURCES = (("tile_index", 3), ("distance", 4))
TARGET = ("east_boundary", 16)
HELD_LOW = ("scan_en", "test_mode")
ABSENT = "-"

GATES = {
    "$_BUF_": lambda pins: pins["A"],
    "$_NOT_": lambda pins: invert(pins["A"]),
    "$_AND_": lambda pins: both(pins["A"], pins["B"]),
    "$_OR_": lambda pins: either(pins["A"], pins["B"]),
    "$_XOR_": lambda pins: None if None in (pins["A"], pins["B"]) else pins["A"] ^ pins["B"],
    "$_MUX_": lambda pins: mux(pins["S"], pins["A"], pins["B"]),
    "$_NAND_": lambda pins: invert(both(pins["A"], pins["B"])),
    "$_NOR_": lambda pins: invert(either(pins["A"], pins["B"])),
    "$_ANDNOT_": lambda pins: both(pins["A"], invert(pins["B"])),
    "$_ORNOT_": lambda pins: either(pins["A"], invert(pins["B"])),
}
GATES["$_XNOR_"] = lambda pins: invert(GATES["$_XOR_"](pins))


class Failure(Exception):
    pass


def invert(value):
    return None if value is None else 1 - value


def both(first, second):
    return 0 if 0 in (first, second) else None if None in (first, second) else 1


def either(first, second):
    return 1 if 1 in (first, second) else None if None in (first, second) else 0


def mux(select, low, high):
    if select is None:
        return low if low == high else None
    return high if select else low


def bit_text(state):
    return "".join("x" if bit is None else str(bit) for bit in reversed(state))


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"].get(top)
        if module is None:
            raise Failure("%s holds no module %s" % (path, top))
        self.cells = module["cells"]
        self.nets = module["netnames"]
        self.ports = module["ports"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (name, port)
        self.names = {}
        for name, net in sorted(self.nets.items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, name if len(net["bits"]) == 1 else "%s[%d]" % (name, index))

    def net(self, name):
        if name not in self.nets:
            raise Failure("no net %s" % name)
        return self.nets[name]["bits"]

    def port(self, name):
        if name not in self.ports:
            raise Failure("no port %s" % name)
        return self.ports[name]["bits"]

    def held_inputs(self):
        fixed = {self.port("rst_n")[0]: None}
        for name in HELD_LOW:
            if name in self.ports:
                fixed[self.port(name)[0]] = 0
        return fixed

    def flip_flop(self, bit):
        inversions = 0
        while bit in self.driver:
            name, port = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in ("$_NOT_", "$_BUF_"):
                inversions += cell["type"] == "$_NOT_"
                bit = cell["connections"]["A"][0]
            elif cell["type"].startswith("$_DFF") and port == "Q":
                return cell, inversions % 2
            else:
                break
        raise Failure("net %s is not the output of a flip-flop" % self.names.get(bit, bit))

    def cone(self, targets, assigned):
        order = []
        leaves = set()
        visited = set()
        stack = [(bit, False) for bit in targets]
        while stack:
            bit, expanded = stack.pop()
            if isinstance(bit, str) or bit in assigned:
                continue
            if expanded:
                order.append(self.driver[bit][0])
                continue
            if bit in visited:
                continue
            visited.add(bit)
            name, _ = self.driver.get(bit, (None, None))
            if name is None or self.cells[name]["type"].startswith("$_DFF"):
                leaves.add(bit)
                continue
            cell = self.cells[name]
            if cell["type"] not in GATES:
                raise Failure("cell %s of type %s feeds the register and is not modelled" % (name, cell["type"]))
            stack.append((bit, True))
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack += [(input_bit, False) for input_bit in bits]
        return order, leaves

    def evaluate(self, order, assigned):
        values = dict(assigned)
        for name in order:
            cell = self.cells[name]
            inputs = {}
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    bit = bits[0]
                    inputs[port] = {"0": 0, "1": 1}.get(bit) if isinstance(bit, str) else values.get(bit)
            values[cell["connections"]["Y"][0]] = GATES[cell["type"]](inputs)
        return values

    def value(self, values, bit):
        if isinstance(bit, str):
            return {"0": 0, "1": 1}.get(bit)
        return values.get(bit)


def next_states(design, registers, sources, fixed):
    targets = []
    for cell, _ in filter(None, registers):
        targets += [cell["connections"][port][0] for port in ("D", "S", "R") if port in cell["connections"]]
    assigned = {bit: 0 for bit in fixed}
    for bits in sources.values():
        assigned.update({bit: 0 for bit, _ in bits})
    order, leaves = design.cone(targets, assigned)

    results = {}
    for reset in (0, 1):
        for value in range(128):
            assigned = {bit: level if level is not None else reset for bit, level in fixed.items()}
            offset = 0
            for name, width in SOURCES:
                for index, (bit, inverted) in enumerate(sources[name]):
                    assigned[bit] = ((value >> (offset + index)) & 1) ^ inverted
                offset += width
            values = design.evaluate(order, assigned)
            state = []
            for register in registers:
                if register is None:
                    state.append(ABSENT)
                    continue
                cell, inversions = register
                connections = cell["connections"]
                data = design.value(values, connections["D"][0])
                if cell["type"] == "$_DFFSR_PPP_":
                    clear = design.value(values, connections["R"][0])
                    preset = design.value(values, connections["S"][0])
                    if clear == 1:
                        data = 0
                    elif clear == 0 and preset == 1:
                        data = 1
                    elif (clear, preset) != (0, 0):
                        data = None
                elif cell["type"] not in ("$_DFF_P_", "$_DFF_N_"):
                    raise Failure("flip-flop type %s is not modelled" % cell["type"])
                state.append(None if data is None else data ^ inversions)
            results[(reset, value)] = state
    return results, sorted(design.names.get(bit, str(bit)) for bit in leaves)


def run_yosys(script, log, root):
    return subprocess.Popen(["yosys", "-l", log, "-s", script], cwd=root, stdout=subprocess.DEVNULL,
                            stderr=subprocess.PIPE, text=True)


def redirect_read(folder, out):
    path = os.path.join(folder, "read.ys")
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    lines = []
    writes = 0
    with open(path) as handle:
        for line in handle:
            commands = [command.strip() for command in line.split(";")]
            for position, command in enumerate(commands):
                if command.startswith("write_json "):
                    commands[position] = "write_json " + os.path.join(out, "rtl.json")
                    writes += 1
                elif command.startswith(("write", "tee", "dump", "show", "stat -json")):
                    raise Failure("%s writes elsewhere too: %s" % (path, command))
            lines.append("; ".join(commands))
    if writes != 1:
        raise Failure("%s has %d write_json commands, not 1" % (path, writes))
    script = os.path.join(out, "read.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return script


def check_sources(script, root, report):
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    with open(script) as handle:
        names = re.findall(r"(?<![\w/.-])([\w.-]+(?:/[\w.-]+)*\.s?v)\b", handle.read())
    if not names:
        raise Failure("%s names no source file" % script)
    for name in names:
        if name not in inputs:
            raise Failure("%s names %s, which the sign-off run did not record" % (script, name))
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            raise Failure("%s is missing" % path)
        with open(path, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != inputs[name]:
                raise Failure("%s differs from the copy that the sign-off run read" % path)


def read_registers_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure("%s: unparsed line: %s" % (path, line.strip()))
            table[fields[0]] = fields[1:]
    return table


def netlist_register(design, table, scope, name, width):
    bits = []
    for index in range(width):
        key = "%s/%s[%d]" % (scope, name, index)
        if key not in table:
            raise Failure("register %s is not in the register table" % key)
        fate, instance, pin, polarity, _ = table[key]
        if fate != "kept" or polarity not in ("direct", "inverted"):
            raise Failure("register %s is %s, %s on pin %s" % (key, fate, polarity, pin))
        bits.append((design.net("%s.%s" % (instance, pin))[0], polarity == "inverted"))
    return bits


def count_warnings(log):
    with open(log) as handle:
        text = handle.read()
    warnings = re.findall(r"^(?:Warning: |.*: warning: ).*$", text, re.M)
    return len(warnings), [warning for warning in warnings if TARGET[0] in warning]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True, help="folder of the sign-off check that holds the read scripts")
    parser.add_argument("--variant", action="append", required=True, help="subfolder with a read.ys")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="register table of the netlist's synthesis")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--report", required=True, help="sign-off report that records the hashes of its inputs")
    parser.add_argument("--root", help="folder in which the reads run, by default the repository")
    parser.add_argument("--top", default="ufd_tile")
    parser.add_argument("--scope", default="u_loader")
    parser.add_argument("--swap-tile-index", nargs=2, type=int, metavar="BIT",
                        help="swap two tile_index bits of the netlist (a bad input)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = os.path.abspath(args.root or os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    # reads of the RTL and of the netlist, side by side
    for path in [args.netlist, args.registers] + args.liberty:
        if not os.path.isfile(path):
            raise Failure("%s is missing" % path)
    scripts = {}
    for variant in args.variant:
        out = os.path.abspath(os.path.join(args.out, variant))
        os.makedirs(out, exist_ok=True)
        scripts[variant] = (redirect_read(os.path.join(args.check, variant), out), os.path.join(out, "read.log"))
        check_sources(scripts[variant][0], root, args.report)
    out = os.path.abspath(os.path.join(args.out, "netlist"))
    os.makedirs(out, exist_ok=True)
    script = os.path.join(out, "read.ys")
    with open(script, "w") as handle:
        for library in args.liberty:
            handle.write("read_liberty -ignore_miss_func %s\n" % os.path.abspath(library))
        handle.write("read_verilog %s\n" % os.path.abspath(args.netlist))
        handle.write("hierarchy -top %s\nflatten\nwrite_json %s\n" % (args.top, os.path.join(out, "final.json")))
    scripts["netlist"] = (script, os.path.join(out, "read.log"))

    jobs = {name: run_yosys(script, log, root) for name, (script, log) in scripts.items()}
    errors = {name: job.communicate()[1] for name, job in jobs.items()}
    for name, job in jobs.items():
        if job.returncode != 0:
            raise Failure("%s: the read failed (exit %d), see %s %s" % (name, job.returncode, scripts[name][1],
                                                                        errors[name].strip()))

    # final netlist
    design = Netlist(os.path.join(out, "final.json"), args.top)
    table = read_registers_table(args.registers)
    sources = {name: netlist_register(design, table, args.scope, name, width) for name, width in SOURCES}
    if args.swap_tile_index:
        first, second = args.swap_tile_index
        bits = sources["tile_index"]
        bits[first], bits[second] = bits[second], bits[first]
    registers = []
    for bit, inverted in netlist_register(design, table, args.scope, *TARGET):
        cell, inversions = design.flip_flop(bit)
        registers.append((cell, inversions ^ inverted))
    netlist, others = next_states(design, registers, sources, design.held_inputs())
    print("netlist: %s, %d flip-flops, %d other inputs of the cone held unknown"
          % (args.netlist, len(registers), len(others)))

    # each read of the RTL
    failed = False
    for variant in args.variant:
        out = os.path.join(args.out, variant)
        warnings, mentions = count_warnings(os.path.join(out, "read.log"))
        design = Netlist(os.path.join(out, "rtl.json"), args.top)
        sources = {}
        for name, width in SOURCES:
            bits = design.net("%s.%s" % (args.scope, name))
            if len(bits) != width:
                raise Failure("%s: %s.%s has %d bits" % (variant, args.scope, name, len(bits)))
            for bit in bits:
                design.flip_flop(bit)
            sources[name] = [(bit, 0) for bit in bits]
        target = design.net("%s.%s" % (args.scope, TARGET[0]))
        if len(target) != TARGET[1]:
            raise Failure("%s: %s.%s has %d bits" % (variant, args.scope, TARGET[0], len(target)))
        registers = [design.flip_flop(bit) if bit in design.driver else None for bit in target]
        kept = [index for index, register in enumerate(registers) if register is not None]
        missing = [index for index, register in enumerate(registers) if register is None]
        flops = len({id(register[0]) for register in registers if register is not None})
        rtl, others = next_states(design, registers, sources, design.held_inputs())

        differences = []
        cleared = 0
        for value in range(128):
            high = [rtl[(1, value)][index] for index in kept]
            if None in high or high != [netlist[(1, value)][index] for index in kept]:
                differences.append(value)
            low = [rtl[(0, value)][index] for index in kept]
            cleared += low == [0] * len(kept) and netlist[(0, value)] == [0] * TARGET[1]
        print("%s: %d of 128 states agree with the netlist with rst_n high, %d of 128 give 0 with rst_n low, "
              "on the %d bits that the read keeps in %d flip-flops" % (variant, 128 - len(differences), cleared,
                                                                        len(kept), flops))
        if missing:
            print("%s: bits %s of %s.%s have no flip-flop in the read, so their next state cannot be compared"
                  % (variant, " ".join(map(str, missing)), args.scope, TARGET[0]))
        print("%s: %d other inputs of the cone, %d warnings in the read's log, %d of them naming %s"
              % (variant, len(others), warnings, len(mentions), TARGET[0]))
        for name in others:
            print("%s: other input %s" % (variant, name))
        for warning in mentions:
            print("%s: %s" % (variant, warning))
        for value in differences:
            print("%s: tile_index %d distance %d: RTL %s, netlist %s" % (
                variant, value & 7, value >> 3, bit_text(rtl[(1, value)]), bit_text(netlist[(1, value)])))
        failed |= bool(differences) or bool(missing) or cleared != 128
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        sys.exit("east_boundary_reads: %s" % error)
