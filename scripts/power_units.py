#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
MACRO_CELL = re.compile(r"^(fakeram_\d+x\d+|ufd_tile)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLIP_FLOP = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
CLOCK_GATE = ("ICG",)
LOGIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "INV", "BUF", "HB", "AO", "OA", "AOI", "OAI", "A2O1A1", "O2A1O1",
         "MAJ", "FA", "HA", "TIE", "CKINVDC", "CKINV")
TREE_CELL = ("BUF", "INV", "CKINV", "HB")

# names that the tree builder gives its buffers and dummy loads
TREE_PREFIX = ("clkbuf_", "clkload")

# generate blocks that form one unit
UNIT_ALIAS = {"g_slice": "vertex array"}

GLUE = "glue"
SPARE = re.compile(r"^spare_\d+_")
COLUMNS = ("flip-flop", "clock tree", "clock gate", "data logic", "leakage", "macro", "added")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# clock pins of sequential cells and macros, and the pins that a tree cell passes the clock through
CLOCK_PINS = {"CLK", "clk"}
TREE_INPUT = {"A", "CLK"}
TREE_OUTPUT = {"Y", "GCLK"}


class Unreadable(Exception):
    pass


def family(cell):
    match = KIT_CELL.match(cell)
    if match:
        return match.group(1)
    if MACRO_CELL.match(cell):
        return None
    raise Unreadable(f"cell {cell} is neither a kit cell nor a known macro")


def kind_of(instance, cell):
    base = family(cell)
    if base is None:
        return "macro"
    if base.startswith(PHYSICAL_ONLY):
        return "physical"
    if base.startswith(CLOCK_GATE):
        return "clock gate"
    if base.startswith(FLIP_FLOP):
        return "flip-flop"
    leaf = instance.rsplit("/", 1)[-1]
    if leaf.startswith(TREE_PREFIX):
        if not base.startswith(TREE_CELL):
            raise Unreadable(f"{instance} is named as a clock tree cell but is a {cell}")
        return "clock tree"
    if re.match(r"(%s)[0-9I]*x" % "|".join(LOGIC), base) or base.startswith(("TIEHI", "TIELO")):
        return "data logic"
    raise Unreadable(f"{instance}: cell {cell} is of no known kind")


def unit_of(instance, cell):
    if MACRO_CELL.match(cell):
        return instance
    parts = re.split(r"[/.]", instance, maxsplit=1)
    if SPARE.match(instance):
        return "spare cells"
    if len(parts) == 1:
        return GLUE
    head = re.sub(r"\[\d+\]$", "", parts[0])
    return UNIT_ALIAS.get(head, head)


def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Unreadable(f"{path}: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise Unreadable(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: a power field is not a number")
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                raise Unreadable(f"{path}:{number}: the parts do not add up to total_w")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    cells = {}
    pins = {}
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in instance_pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(body) if net}
    if not cells:
        raise Unreadable(f"{path}: no instances")
    return cells, pins


def clock_sinks(cells, pins):
    # tree cells found by walking back from every clock pin, and the clock pins that each drives
    driver = {}
    for name, cell in cells.items():
        for pin, net in pins[name].items():
            if pin in TREE_OUTPUT and (cell.startswith(TREE_CELL) or cell.startswith(CLOCK_GATE)):
                driver[net] = name
    children = defaultdict(set)
    for name, cell in cells.items():
        base = family(cell)
        if base is not None and not base.startswith(FLIP_FLOP + CLOCK_GATE):
            continue
        for pin, net in pins[name].items():
            if pin in CLOCK_PINS and net in driver:
                children[driver[net]].add(name)
    tree = set()
    pending = list(children)
    while pending:
        name = pending.pop()
        if name in tree:
            continue
        tree.add(name)
        for pin, net in pins[name].items():
            if pin in TREE_INPUT and net in driver:
                children[driver[net]].add(name)
                pending.append(driver[net])
    return tree, children


def tree_shares(tree, children, cells):
    # Each tree cell is shared out equally among the clock pins that it drives. A pin of a
    # buffer or inverter passes its share on in that cell's own proportions; a clock gate
    # keeps it for the unit that holds the gate.
    shares = {}

    def share(name):
        if name in shares:
            return shares[name]
        found = defaultdict(float)
        loads = children.get(name, ())
        for load in loads:
            if load in tree and not cells[load].startswith(CLOCK_GATE):
                for unit, part in share(load).items():
                    found[unit] += part / len(loads)
            else:
                found[unit_of(load, cells[load])] += 1.0 / len(loads)
        shares[name] = dict(found)
        return shares[name]

    for name in tree:
        share(name)
    return shares


def check_tree(rows, tree, cells, pins):
    # a tree cell that the names would miss, or a named one that is neither on a clock path nor a load of one
    named = {row[0] for row in rows if kind_of(row[0], row[1]) == "clock tree"}
    buffers = {name for name in tree if not cells[name].startswith(CLOCK_GATE)}
    clock_nets = {net for name in tree for pin, net in pins[name].items() if pin in TREE_OUTPUT}
    loads = {name for name in named - buffers if clock_nets & {net for pin, net in pins.get(name, {}).items() if pin in TREE_INPUT}}
    unnamed = sorted(buffers - named)
    stray = sorted(named - buffers - loads)
    return named, unnamed, stray


def tabulate(rows, shares, tree=()):
    table = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    physical = 0
    for instance, cell, internal, switching, leakage, total in rows:
        kind = "clock tree" if instance in tree else kind_of(instance, cell)
        unit = unit_of(instance, cell)
        if kind == "physical":
            physical += 1
            table[unit]["data logic"] += internal + switching
            table[unit]["leakage"] += leakage
            continue
        counts[unit] += 1
        if kind == "macro":
            table[unit]["macro"] += total
            continue
        for share_unit, share in shares.get(instance, {unit: 1.0}).items():
            table[share_unit][kind] += (internal + switching) * share
            table[share_unit]["leakage"] += leakage * share
    return table, counts, physical


def report_power(path):
    try:
        with open(path) as handle:
            return float(json.load(handle)["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"no power_mw in {path}: {error}")


def added_power(adds, limits):
    # power that the sign-off adds to each instance of a macro, in mW
    added = {}
    for item in adds:
        cell, _, path = item.partition("=")
        if not MACRO_CELL.match(cell) or not path:
            raise Unreadable(f"cannot parse --macro-report {item}")
        added[cell] = report_power(path)
    if limits:
        try:
            with open(limits, "rb") as handle:
                table = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unreadable(f"cannot read {limits}: {error}")
        for cell, value in table.get("power", {}).get("macro_mw", {}).items():
            added[cell] = added.get(cell, 0.0) + float(value)
    return added


def order(table):
    # units, then the glue, then the macros
    def key(unit):
        if table[unit]["macro"] > 0.0 or table[unit]["added"] > 0.0:
            return (2, not unit.startswith("u_tile"), unit)
        return (1 if unit == GLUE else 0, False, unit)
    return sorted(table, key=key)


def print_text(table, counts, total_w):
    width = max(len(unit) for unit in table) + 2
    print(f"{'unit':<{width}}{'cells':>8}" + "".join(f"{column:>12}" for column in COLUMNS) + f"{'total':>12}{'share':>8}")
    print(f"{'':<{width}}{'':>8}" + "".join(f"{'mW':>12}" for column in COLUMNS) + f"{'mW':>12}{'%':>8}")
    sums = defaultdict(float)
    for unit in order(table):
        row_total = sum(table[unit][column] for column in COLUMNS)
        for column in COLUMNS:
            sums[column] += table[unit][column]
        print(f"{unit:<{width}}{counts.get(unit, 0):>8}" + "".join(f"{table[unit][column] * 1e3:>12.4f}" for column in COLUMNS)
              + f"{row_total * 1e3:>12.4f}{100.0 * row_total / total_w:>8.1f}")
    print(f"{'total':<{width}}{sum(counts.values()):>8}" + "".join(f"{sums[column] * 1e3:>12.4f}" for column in COLUMNS)
          + f"{sum(sums.values()) * 1e3:>12.4f}{100.0 * sum(sums.values()) / total_w:>8.1f}")
    return sum(sums.values())


def print_rst(table, counts):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - unit")
    print("     - cells")
    for column in COLUMNS:
        print(f"     - {column} (mW)")
    print("     - total (mW)")
    sums = defaultdict(float)
    for unit in order(table) + ["total"]:
        if unit == "total":
            values = [sums[column] for column in COLUMNS]
            cells = sum(counts.values())
        else:
            values = [table[unit][column] for column in COLUMNS]
            cells = counts.get(unit, 0)
            for column, value in zip(COLUMNS, values):
                sums[column] += value
        print(f"   * - {unit}")
        print(f"     - {cells:,}")
        for value in values:
            print(f"     - {value * 1e3:.3f}")
        print(f"     - {sum(values) * 1e3:.3f}")


def main():
    parser = argparse.ArgumentParser(description="Power of each unit by kind of cell, from the sign-off's table of instances.")
    parser.add_argument("instances", help="instances.tsv of the sign-off's power item")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the total must match")
    parser.add_argument("--netlist", help="final netlist: check the clock tree names and share the tree out by its sinks")
    parser.add_argument("--macro-report", action="append", default=[], metavar="CELL=JSON",
                        help="report.json of a macro's own run, whose power_mw each instance of CELL adds")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw each instance of the macro adds")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
        total_w = sum(row[5] for row in rows)
        shares = {}
        tree_cells = set()
        if args.netlist:
            cells, pins = read_netlist(args.netlist)
            known = {row[0] for row in rows}
            missing = [name for name in cells if family(cells[name]) is not None and name not in known]
            if missing:
                raise Unreadable(f"{len(missing)} netlist instances are not in the table, such as {missing[0]}")
            tree, children = clock_sinks(cells, pins)
            named, unnamed, stray = check_tree(rows, tree, cells, pins)
            print(f"clock tree: {len(named)} cells by name, {len(tree)} buffers, inverters and gates on clock paths")
            for name in stray[:5]:
                print(f"ERROR {name} is named as a tree cell but drives no clock pin")
            if stray:
                raise Unreadable(f"{len(stray)} cells named as tree cells are off the clock tree")
            # cells on a clock path that the tree builder did not add, such as the inverter of a
            # falling-edge register, count as clock tree too
            for name in unnamed:
                print(f"note: {name} ({cells[name]}) is on a clock path without a tree cell's name")
            tree_cells = named | set(unnamed)
            shares = {name: part for name, part in tree_shares(tree, children, cells).items() if name in tree_cells and part}
            print("clock tree cells are shared out among the units by the clock pins that they drive")
        table, counts, physical = tabulate(rows, shares, tree_cells)
        added = added_power(args.macro_report, args.limits)
        added_w = 0.0
        for instance, cell, *power in rows:
            if cell in added:
                table[unit_of(instance, cell)]["added"] += added[cell] * 1e-3
                added_w += added[cell] * 1e-3
        expected_w = total_w + added_w
    except Unreadable as error:
        print(f"ERROR {error}")
        return 1

    if args.rst:
        print_rst(table, counts)
        printed = sum(sum(table[unit][column] for column in COLUMNS) for unit in table)
    else:
        printed = print_text(table, counts, expected_w)
    print(f"{len(rows)} instances, of which {physical} fill, tap and decap cells are not counted")
    for cell, value in sorted(added.items()):
        number = sum(1 for row in rows if row[1] == cell)
        print(f"added: {number} x {value:.4f} mW for {cell}")

    status = 0
    if abs(printed - expected_w) > 1e-6 * expected_w:
        print(f"ERROR the table adds up to {printed * 1e3:.6f} mW, the instances and additions to {expected_w * 1e3:.6f} mW")
        status = 1
    print(f"total {expected_w * 1e3:.4f} mW, of which the instances' total_w {total_w * 1e3:.4f} mW")
    if args.report:
        try:
            figure = report_power(args.report)
        except Unreadable as error:
            print(f"ERROR {error}")
            return 1
        if abs(figure - expected_w * 1e3) > 5e-4:
            print(f"ERROR total {expected_w * 1e3:.4f} mW against power_mw {figure:.4f} mW of {args.report}")
            status = 1
        else:
            print(f"power_mw {figure:.4f} mW in {args.report}")
    return status


if __name__ == "__main__":
    sys.exit(main())
