#!/usr/bin/env python3
"""Find the nets of a flat gate netlist that carry given functions of its registers.

A metal-only change can only join spare gates to nets that already exist, so the
patch is planned from the functions that the netlist's nets compute. Every
register's state, every input port and every macro output is a free variable;
the combinational cells are simulated together on random words, and a net whose
signature equals that of a wanted function (or of its complement) is reported.
A match is then proved over the function's support by exhaustive simulation,
with every other variable drawn at random, so that a signature collision cannot
pass.
"""
import argparse
import gzip
import os
import random
import re
import sys
from pathlib import Path

WORDS = 16
BITS = 64 * WORDS
MASK = (1 << BITS) - 1

KIT_LIBS = Path(os.environ.get("FLOW_HOME", "/OpenROAD-flow-scripts/flow")) / "platforms/asap7/lib/NLDM"


class Fault(Exception):
    pass


def read_liberty(paths):
    """Cell name -> (inputs, {output: function}, sequential flag)."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            depth, index = 1, match.end()
            while depth:
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_close < 0:
                    raise Fault(f"{path}: cell {name} is not closed")
                if 0 <= next_open < next_close:
                    depth, index = depth + 1, next_open + 1
                else:
                    depth, index = depth - 1, next_close + 1
            body = text[match.end():index]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body))
            inputs, outputs = [], {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk.split("timing")[0])
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (inputs, outputs, sequential)
    return cells


def compile_function(text):
    if text.strip() in ("0", "1"):
        return compile("MASK" if text.strip() == "1" else "0", text, "eval")
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return compile(expression.strip(), text, "eval")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances, assigns = [], []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign "):
            left, right = statement[7:].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not head:
            raise Fault(f"unparsed statement: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", head.group(3)):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances.append((head.group(1), head.group(2).lstrip("\\").strip(), pins))
    return instances, assigns


def normal(net):
    return net.lstrip("\\").replace(" ", "")


class Netlist:
    def __init__(self, netlist, cells):
        self.instances, self.assigns = read_netlist(netlist)
        self.cells = cells
        self.state = {}
        self.driver = {}
        for kind, name, pins in self.instances:
            if kind not in cells:
                continue
            inputs, outputs, sequential = cells[kind]
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[normal(net)] = (kind, name, pin)

    def simulate(self, fixed, seed):
        """Values of every net; 'fixed' maps register or net names to words."""
        rng = random.Random(seed)
        values = {"1'b0": 0, "1'b1": MASK}
        free = {}

        def source(key):
            if key not in free:
                free[key] = fixed[key] if key in fixed else rng.getrandbits(BITS)
            return free[key]

        pending = []
        for kind, name, pins in self.instances:
            if kind not in self.cells:
                # a macro's pins with no cell driving them are its outputs
                for pin, net in pins.items():
                    if normal(net) not in self.driver:
                        values.setdefault(normal(net), source(f"{name}/{pin}"))
                continue
            inputs, outputs, sequential = self.cells[kind]
            if sequential:
                register = re.sub(r"\$.*$", "", name).replace(".", "/")
                state = source(register)
                for pin in outputs:
                    if pin in pins:
                        values[normal(pins[pin])] = (~state & MASK) if pin.startswith("QN") else state
            else:
                pending.append((kind, name, pins))
        order = self.order(pending, values)
        for kind, name, pins in order:
            inputs, outputs, _ = self.cells[kind]
            local = {}
            for pin in inputs:
                net = normal(pins.get(pin, "1'b0"))
                if net not in values:
                    values[net] = source(net)
                local[pin] = values[net]
            for pin, function in outputs.items():
                if pin in pins and function:
                    values[normal(pins[pin])] = eval(self.compiled(function), {"MASK": MASK}, {"pins": local}) & MASK
        for left, right in self.assigns:
            values[normal(left)] = values.get(normal(right), source(normal(right)))
        return values, free

    _compiled = {}

    def compiled(self, function):
        if function not in self._compiled:
            self._compiled[function] = compile_function(function)
        return self._compiled[function]

    def order(self, pending, known):
        produced = dict.fromkeys(known)
        users = {}
        waiting = {}
        ready = []
        outputs_of = {}
        for index, (kind, name, pins) in enumerate(pending):
            inputs, outputs, _ = self.cells[kind]
            needs = set()
            for pin in inputs:
                net = normal(pins.get(pin, "1'b0"))
                if net in self.driver and net not in produced:
                    needs.add(net)
            waiting[index] = needs
            for net in needs:
                users.setdefault(net, []).append(index)
            outputs_of[index] = [normal(pins[pin]) for pin in outputs if pin in pins]
            if not needs:
                ready.append(index)
        result = []
        while ready:
            index = ready.pop()
            result.append(pending[index])
            for net in outputs_of[index]:
                for user in users.get(net, []):
                    waiting[user].discard(net)
                    if not waiting[user]:
                        ready.append(user)
                        waiting[user] = None
        if len(result) != len(pending):
            raise Fault(f"{len(pending) - len(result)} cells lie on combinational loops")
        return result


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--want", action="append", default=[], metavar="NAME=EXPR",
                        help="a Python expression over registers r['u_x/y[3]'] and nets n['...']")
    parser.add_argument("--prefix", default="", help="report only nets whose driver's name starts so")
    parser.add_argument("--bus", action="append", default=[], metavar="NAME=V,V,...",
                        help="a register bus that takes one of these values, or a random one, in each pattern")
    parser.add_argument("--decode", metavar="NAME:WIDTH",
                        help="list the nets that are functions of this register bus alone, as the values that set them")
    parser.add_argument("--prove", action="append", default=[], metavar="NET=EXPR",
                        help="prove a net equal to an expression (or its complement) over every value of their variables; @FILE reads lines NAME NET EXPR")
    parser.add_argument("--show", action="append", default=[], help="print the driver cone of a net, 3 levels")
    return parser.parse_args()


def main():
    args = parse_args()
    libraries = sorted(KIT_LIBS.glob("asap7sc7p5t_*_RVT_SS_*.lib*")) + sorted(KIT_LIBS.glob("asap7sc7p5t_*_LVT_SS_*.lib*")) \
        + sorted(KIT_LIBS.glob("asap7sc7p5t_*_SLVT_SS_*.lib*"))
    libraries = [path for path in libraries if "FAKE" not in path.name]
    cells = read_liberty(libraries)
    netlist = Netlist(args.netlist, cells)
    values, free = netlist.simulate(bus_words(args.bus), 1)

    class Lookup(dict):
        def __init__(self, table, kind):
            self.table, self.kind = table, kind

        def __missing__(self, key):
            if key not in self.table:
                raise Fault(f"no {self.kind} named {key}")
            return self.table[key]

    if args.decode:
        return decode(netlist, args.decode, args.prefix)
    if args.prove:
        return prove_all(netlist, args.prove)
    registers = Lookup(free, "register")
    nets = Lookup(values, "net")
    for text in args.show:
        show(netlist, values, text, 0)
    status = 0
    wants = []
    for want in args.want:
        wants += Path(want[1:]).read_text().split("\n") if want.startswith("@") else [want]
    for want in filter(None, wants):
        name, expression = want.split("=", 1)
        target = eval(expression, {"MASK": MASK}, {"r": registers, "n": nets}) & MASK
        matches = []
        for net, word in values.items():
            if word in (target, target ^ MASK) and net in netlist.driver:
                driver = netlist.driver[net]
                if driver[1].startswith(args.prefix):
                    matches.append((net, "same" if word == target else "inverted", driver))
        print(f"{name}: {len(matches)} nets")
        for net, polarity, driver in sorted(matches):
            print(f"  {net} {polarity} driven by {driver[0]} {driver[1]}/{driver[2]}")
        if not matches:
            status = 1
    return status


def decode(netlist, specification, prefix):
    name, width = specification.split(":")
    width = int(width)
    if (1 << width) > BITS:
        raise Fault(f"{name} has more values than a pattern word holds")
    fixed = {f"{name}[{bit}]": sum(((value >> bit) & 1) << value for value in range(1 << width)) for bit in range(width)}
    runs = []
    for seed in range(4):
        rng = random.Random(100 + seed)
        values, free = netlist.simulate(dict(fixed), seed)
        constant = {}
        for key in free:
            if key not in fixed:
                constant[key] = MASK if rng.random() < 0.5 else 0
        constant.update(fixed)
        values, _ = netlist.simulate(constant, seed)
        runs.append(values)
    every = (1 << (1 << width)) - 1
    for net in sorted(runs[0]):
        driver = netlist.driver.get(net)
        if not driver or not driver[1].startswith(prefix):
            continue
        word = runs[0][net] & every
        if word in (0, every) or any((run.get(net, -1) & every) != word for run in runs[1:]):
            continue
        ones = [value for value in range(1 << width) if (word >> value) & 1]
        zeros = [value for value in range(1 << width) if not (word >> value) & 1]
        listed = f"1 at {compact(ones)}" if len(ones) <= len(zeros) else f"0 at {compact(zeros)}"
        print(f"{net} ({driver[0]} {driver[1]}): {listed}")
    return 0


def compact(values):
    """Values as sets of low bits, each with the high parts it holds for."""
    by_high = {}
    for value in values:
        by_high.setdefault(value >> 5, []).append(value & 31)
    groups = {}
    for high, lows in by_high.items():
        groups.setdefault(tuple(lows), []).append(high)
    parts = []
    for lows, highs in groups.items():
        where = "any high" if len(highs) == 32 else f"high {highs[:4]}{'...' if len(highs) > 4 else ''}"
        parts.append(f"low {list(lows)} ({where})")
    return "; ".join(parts)


def cone_cells(netlist, net):
    """Combinational cells behind a net, and the free variables that end it."""
    by_name = {name: (kind, pins) for kind, name, pins in netlist.instances}
    cells, free, stack, seen = [], set(), [normal(net)], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if not driver:
            free.add(current)
            continue
        kind, name, pin = driver
        inputs, outputs, sequential = netlist.cells[kind]
        if sequential:
            free.add(re.sub(r"\$.*$", "", name).replace(".", "/"))
            continue
        pins = by_name[name][1]
        cells.append((kind, name, pins))
        stack.extend(normal(pins.get(input_pin, "1'b0")) for input_pin in inputs)
    return cells, free


def prove(netlist, net, expression, limit=22):
    """Whether a net equals an expression, or its complement, for every value of the
    variables of both; returns the polarity, or raises with a counterexample."""
    cells, free = cone_cells(netlist, net)
    named = set(re.findall(r"r\['([^']+)'\]", expression))
    variables = sorted(free | named)
    if len(variables) > limit:
        raise Fault(f"{net}: {len(variables)} variables, more than {limit} to enumerate")
    size = 1 << len(variables)
    every = (1 << size) - 1
    words = {}
    for index, variable in enumerate(variables):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        word = 0
        for start in range(0, size, 2 * block):
            word |= pattern << start
        words[variable] = word & every
    values = {"1'b0": 0, "1'b1": every}
    registers = {}
    for kind, name, pins in netlist.instances:
        if kind in netlist.cells and netlist.cells[kind][2]:
            register = re.sub(r"\$.*$", "", name).replace(".", "/")
            if register in words:
                registers[register] = words[register]
                for pin in netlist.cells[kind][1]:
                    if pin in pins:
                        value = words[register]
                        values[normal(pins[pin])] = (~value & every) if pin.startswith("QN") else value
    for variable, word in words.items():
        if variable not in registers:
            values.setdefault(variable, word)
    for kind, name, pins in netlist.order(cells, values):
        inputs, outputs, _ = netlist.cells[kind]
        local = {pin: values[normal(pins.get(pin, "1'b0"))] for pin in inputs}
        for pin, function in outputs.items():
            if pin in pins and function:
                values[normal(pins[pin])] = eval(netlist.compiled(function), {"MASK": every}, {"pins": local}) & every
    target = eval(expression, {"MASK": every}, {"r": registers or words, "n": values}) & every
    have = values[normal(net)]
    if have == target:
        return "same"
    if have == target ^ every:
        return "inverted"
    point = ((have ^ target) & -(have ^ target)).bit_length() - 1
    case = ", ".join(f"{variable}={(words[variable] >> point) & 1}" for variable in variables)
    raise Fault(f"{net} differs from {expression} at {case}")


def bus_words(specifications, seed=2):
    """Bit words of register buses that mostly hold the listed values."""
    rng = random.Random(seed)
    fixed = {}
    for specification in specifications:
        name, listed = specification.split("=", 1)
        choices = [int(value, 0) for value in listed.split(",")]
        width = max(choices).bit_length() + 1
        patterns = [rng.choice(choices) if rng.random() < 0.8 else rng.getrandbits(width) for _ in range(BITS)]
        for bit in range(width):
            fixed[f"{name}[{bit}]"] = sum(((value >> bit) & 1) << index for index, value in enumerate(patterns))
    return fixed


def prove_all(netlist, items):
    claims = []
    for item in items:
        if item.startswith("@"):
            for line in Path(item[1:]).read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    name, net, polarity, expression = line.split(None, 3)
                    claims.append((name, net, polarity, expression))
        else:
            net, expression = item.split("=", 1)
            claims.append((net, net, "same", expression))
    failed = 0
    for name, net, polarity, expression in claims:
        try:
            found = prove(netlist, net, expression)
        except Fault as fault:
            print(f"FAIL {name}: {fault}")
            failed += 1
            continue
        if found != polarity:
            print(f"FAIL {name}: {net} is the {found} of the function, not the {polarity}")
            failed += 1
        else:
            print(f"proved {name}: {net} is the {polarity} of {expression}")
    print(f"eco_nets: {len(claims) - failed} of {len(claims)} taps proved")
    return 1 if failed else 0


def show(netlist, values, net, depth):
    net = normal(net)
    driver = netlist.driver.get(net)
    print("  " * depth + f"{net}: {driver}")
    if not driver or depth >= 3:
        return
    kind, name, pin = driver
    for instance_kind, instance_name, pins in netlist.instances:
        if instance_name == name:
            inputs, outputs, sequential = netlist.cells[kind]
            if sequential:
                return
            for input_pin in inputs:
                print("  " * depth + f" {input_pin}:")
                show(netlist, values, pins.get(input_pin, "1'b0"), depth + 1)
            return


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fault as fault:
        print(f"ERROR {fault}")
        sys.exit(2)
