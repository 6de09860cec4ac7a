#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "timeunit",
            "timeprecision"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")


class Unreadable(Exception):
    pass


def strip_comments(text):
    # an escaped name may hold // or /*, so escaped names are skipped over
    out = []
    position = 0
    pattern = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\"[^\"]*\"", re.S)
    for match in pattern.finditer(text):
        out.append(text[position:match.start()])
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            out.append(" ")
        else:
            out.append(token)
        position = match.end()
    out.append(text[position:])
    return "".join(out)


def statements(tokens):
    statement = []
    depth = 0
    for token in tokens:
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
            if depth < 0:
                raise Unreadable("unbalanced brackets")
        if token == ";" and depth == 0:
            yield statement
            statement = []
        elif token == "endmodule" and depth == 0:
            if statement:
                raise Unreadable("a statement runs into endmodule")
            yield ["endmodule"]
        else:
            statement.append(token)
    if depth != 0 or statement:
        raise Unreadable("the file ends inside a statement")


def read_verilog(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    current = None
    for statement in statements(TOKEN.findall(text)):
        head = statement[0]
        if head == "module":
            if current is not None:
                raise Unreadable(f"module {statement[1]} starts inside module {current}")
            current = statement[1].lstrip("\\")
            modules[current] = []
        elif head == "endmodule":
            if current is None:
                raise Unreadable("endmodule without a module")
            current = None
        elif current is None:
            if not head.startswith("`") and head not in ("timeunit", "timeprecision"):
                raise Unreadable(f"'{head}' outside any module")
        elif head in KEYWORDS or head.startswith("`"):
            continue
        else:
            # cell [#(...)] name ( ... )
            index = 1
            if len(statement) > 1 and statement[1] == "#":
                depth = 0
                for index in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[index], 0)
                    if depth == 0:
                        break
                index += 1
            if index + 1 >= len(statement) or statement[index + 1] != "(":
                raise Unreadable(f"cannot read the statement beginning '{' '.join(statement[:4])}' in {current}")
            modules[current].append(head.lstrip("\\"))
    if current is not None:
        raise Unreadable(f"module {current} has no endmodule")
    if not modules:
        raise Unreadable("no module")
    return modules


def verilog_masters(path, top):
    modules = read_verilog(path)
    if top is None:
        children = {cell for cells in modules.values() for cell in cells}
        tops = [name for name in modules if name not in children]
        if len(tops) != 1:
            raise Unreadable(f"cannot tell the top among {sorted(tops)[:5]}; name it with --top")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"no module {top}")

    counts = {}

    def expand(name, trail):
        if name in counts:
            return counts[name]
        if name in trail:
            raise Unreadable(f"module {name} instantiates itself")
        total = Counter()
        for cell in modules[name]:
            if cell in modules:
                total.update(expand(cell, trail + (name,)))
            else:
                total[cell] += 1
        counts[name] = total
        return total

    return top, expand(top, ())


def def_masters(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise Unreadable("no DESIGN or no COMPONENTS section")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS declares {section.group(1)} entries and holds {len(entries)}")
    return design.group(1), Counter(master for _, master in entries)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances of one level")
    parser.add_argument("input", help="a Verilog netlist or a DEF")
    parser.add_argument("--top", help="top module of a netlist, if it holds several")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        if arguments.input.endswith(".def"):
            top, masters = def_masters(arguments.input)
        else:
            top, masters = verilog_masters(arguments.input, arguments.top)
    except OSError as error:
        print(f"slvt_share: cannot read {arguments.input}: {error.strerror}")
        return 1
    except (Unreadable, IndexError) as error:
        print(f"slvt_share: {arguments.input} is not a readable netlist or DEF: {error}")
        return 1

    by_threshold = Counter()
    others = Counter()
    for master, count in masters.items():
        match = KIT_CELL.search(master)
        if match and not master.startswith(PHYSICAL_ONLY):
            by_threshold[match.group(1)] += count
        elif not match:
            others[master] += count
    cells = sum(by_threshold.values())
    if cells == 0:
        print(f"slvt_share: {arguments.input} holds no standard cell")
        return 1

    share = 100.0 * by_threshold["SL"] / cells
    mix = ", ".join(f"{name} {by_threshold[name]}" for name in ("R", "L", "SL", "SRAM") if by_threshold[name])
    print(f"{top}: {cells} standard cells ({mix})")
    if others:
        print("not counted: " + ", ".join(f"{count} {name}" for name, count in sorted(others.items())))
    verdict = "passed" if share <= arguments.limit else "failed"
    print(f"{top}: SLVT share {share:.2f}% (at most {arguments.limit:g}%), {verdict}")
    return 0 if share <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
