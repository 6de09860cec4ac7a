#!/usr/bin/env python3
"""Count the cells that the layout adds to a synthesized netlist, by kind and
stage, and name the nets whose buffer trees take most of them."""
import argparse
import collections
import re
import sys

# instance name patterns of the cells each step adds, first match wins
KINDS = [
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
    ("taps and end caps", re.compile(r"^(TAP_|PHY_)")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan-out hold buffers", re.compile(r"^scan_out_hold")),
    ("clock tree", re.compile(r"(^|/)(clkbuf|clkload|clkinv|cts_|CTS_)")),
    ("hold buffers", re.compile(r"(^|/)hold\d+$")),
    ("electrical repair", re.compile(r"(^|/)(load_slew|max_length|max_cap|wire)\d+$")),
    ("setup repair", re.compile(r"(^|/)(rebuffer|split|remap|gate_clone|clone)\d+$")),
    ("ties", re.compile(r"^TIE|(^|/)tie\d*")),
]


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return None


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                    words = words[2:]
                for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words)):
                    if current is not None:
                        nets[current].append(pin)
                if words and words[-1] == ";":
                    current = None
    return components, nets


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage's DEF, in flow order")
    parser.add_argument("--synth-cells", type=int, required=True, help="cells of the synthesized netlist")
    parser.add_argument("--nets", type=int, default=15, help="how many buffered nets to name")
    parser.add_argument("--block", action="append", help="master of a hardened block or macro")
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        stages.append((name, read_def(path)))

    kinds = [kind for kind, _ in KINDS]
    counts = []
    for name, (components, _) in stages:
        count = collections.Counter(kind_of(unescape(inst)) or "synthesized or renamed" for inst in components)
        counts.append(count)
    rows = kinds + ["synthesized or renamed"]
    print("%-24s" % "kind" + "".join("%12s" % name for name, _ in stages))
    for row in rows:
        print("%-24s" % row + "".join("%12d" % count[row] for count in counts))
    placed = [sum(n for k, n in count.items() if k != "fill and decap") for count in counts]
    print("%-24s" % "placed, no fill" + "".join("%12d" % n for n in placed))
    print("synthesized cells: %d" % args.synth_cells)

    # Walk each added buffer back to the first net not driven by an added cell:
    # that net is the one whose tree the buffer belongs to.
    name, (components, nets) = stages[-1]
    input_net = {}
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin == "A":
                input_net[inst] = net
            elif pin == "Y":
                output_net[net] = inst
    trees = collections.Counter()
    tree_kind = collections.defaultdict(collections.Counter)
    for inst, master in components.items():
        kind = kind_of(unescape(inst))
        if kind not in ("electrical repair", "setup repair", "hold buffers", "port buffers"):
            continue
        net = input_net.get(inst)
        seen = set()
        while net is not None and net in output_net and kind_of(unescape(output_net[net])) in \
                ("electrical repair", "setup repair", "hold buffers", "port buffers") and net not in seen:
            seen.add(net)
            net = input_net.get(output_net[net])
        root = unescape(net) if net else "(no input net found)"
        trees[root] += 1
        tree_kind[root][kind] += 1
    # what each tree connects: a hardened block's pin, a port, or logic alone
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
    added = ("electrical repair", "setup repair", "hold buffers", "port buffers")

    drivers = collections.defaultdict(list)
    for net, inst in output_net.items():
        drivers[inst].append(net)
    block_masters = set(args.block) if args.block else set()

    def tree_class(root):
        ends = set()
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst != "PIN" and kind_of(unescape(inst)) in added:
                    stack.extend(drivers.get(inst, []))
                    continue
                ends.add(inst)
        if any(inst != "PIN" and components.get(inst) in block_masters for inst in ends):
            return "a hardened block's pin"
        if "PIN" in ends:
            return "a port"
        return "logic alone"

    by_class = collections.defaultdict(collections.Counter)
    for root, count in tree_kind.items():
        by_class[tree_class(root)].update(count)
    print("\nbuffers by what their tree connects (%s)" % name)
    for cls, count in sorted(by_class.items(), key=lambda item: -sum(item[1].values())):
        detail = ", ".join("%s %d" % (k, n) for k, n in count.most_common())
        print("%6d  %s  (%s)" % (sum(count.values()), cls, detail))

    total = sum(trees.values())
    if total == 0:
        print("no repair or hold buffer found in %s" % name)
        return 1
    print("\nnets with the most buffers (%s, %d buffers on %d nets)" % (name, total, len(trees)))
    for root, count in trees.most_common(args.nets):
        detail = ", ".join("%s %d" % (k, n) for k, n in tree_kind[root].most_common())
        print("%6d  %s  (%s)" % (count, root, detail))
    groups = collections.Counter()
    for root, count in trees.items():
        groups[re.sub(r"\[\d+\]", "[*]", root)] += count
    print("\nthe same, with bus bits together")
    for root, count in groups.most_common(args.nets):
        print("%6d  %s" % (count, root))
    return 0


if __name__ == "__main__":
    sys.exit(main())
