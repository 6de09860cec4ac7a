#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

REACH_UM = 25.0

# control registers of each level, as doc/physical.rst section Spare cells lists them
CONTROL = {
    "ufd_tile": (["u_ctrl/*", "u_peel/*", "u_loader/*", "u_union/*", "u_halo/u_bank_*/error*",
                  "u_halo/u_bank_*/i_ready*", "u_halo/u_bank_*/in_count*", "u_halo/u_bank_*/o_valid*",
                  "u_halo/u_bank_*/out_count*"], []),
    "ufd_top": (["u_regs/*", "u_round_ctrl/*", "u_egress/*", "u_ingress/*", "u_power/*", "u_mbist/*", "u_tap/*",
                 "u_merge/*"],
                ["u_merge/head_data*", "u_merge/second_data*", "u_merge/tile_mrg_i_data*", "u_merge/u_table.bflag*",
                 "u_merge/u_table.parity*", "u_merge/u_table.registered*", "u_merge/u_table.root*",
                 "u_merge/u_forest.has_up*", "u_merge/u_forest.mark*", "u_merge/u_forest.own_bflag*",
                 "u_merge/u_forest.tag*", "u_merge/u_forest.token*", "u_merge/u_forest.up*"]),
}
SPARE_NAME = re.compile(r"^(spare_\d+)_([a-z0-9]+?)(?:_\d+)?$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_mix(path):
    """Kinds and counts of one group, from the flow's own table."""
    text = open(path).read()
    body = re.search(r"set ::spare_mix \{(.*?)\}", text, re.S).group(1)
    words = body.split()
    return {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}


def read_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for name, master, x, y in COMPONENT.findall(section):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return components


def read_spare_pins(path):
    """Spare instance -> {pin: net}, from the DEF's nets."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    pins = {}
    for statement in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or "spare_" not in statement:
            continue
        net = head.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            pins.setdefault(inst, {})[pin] = net
    return pins


def is_used(name, kind, group, pins):
    """A spare is used once a pin of it joins a net other than its group's ties;
    a flip-flop, whose clock and scan pins are always joined, once its D is."""
    ties = {f"{group}_low", f"{group}_high"}
    if kind in ("tiehi", "tielo"):
        return False
    if kind == "dff":
        return pins.get("D") not in ties
    return any(net not in ties for net in pins.values())


def read_groups(path):
    groups = {}
    for line in open(path):
        words = line.split()
        if words:
            groups[words[0]] = {"clock": words[1], "cells": int(words[4])}
    return groups


def read_chains(path):
    members = {}
    for line in open(path):
        words = line.split()
        for name in words[5:]:
            members[name.replace("\\", "")] = words[2]
    return members


def is_control(level, name, master):
    if not master.startswith("SDFH"):
        return False
    includes, excludes = CONTROL[level]
    return any(fnmatch.fnmatchcase(name, p) for p in includes) and not any(fnmatch.fnmatchcase(name, p) for p in excludes)


def damage(source, target):
    """A copy without the spare flip-flops, so that no group is complete."""
    lines = open(source).read().split("\n")
    kept = [line for line in lines if not re.match(r"^\s*-\s+spare_\d+_dff", line)]
    open(target, "w").write("\n".join(kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONTROL))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="the flow's list of groups")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--mix", default="flow/lib/spares.tcl")
    parser.add_argument("--damage", help="check a damaged copy written here instead, which must fail")
    parser.add_argument("--expect-failure", action="store_true")
    arguments = parser.parse_args()

    def_file = arguments.def_file
    if arguments.damage:
        damage(def_file, arguments.damage)
        def_file = arguments.damage
    mix = read_mix(arguments.mix)
    components = read_components(def_file)
    groups = read_groups(arguments.spares)
    chains = read_chains(arguments.chains)
    spare_pins = read_spare_pins(def_file)
    failures = []

    # each group complete in the layout, its flip-flops in a chain of its clock
    members = {}
    used = {}
    kinds = {kind: 0 for kind in mix}
    for name, (master, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        group, kind = match.groups()
        if kind not in mix:
            failures.append(f"{name}: kind {kind} is not in the mix")
            continue
        kinds[kind] += 1
        members.setdefault(group, []).append((kind, x, y))
        if is_used(name, kind, group, spare_pins.get(name, {})):
            used.setdefault(group, []).append(name)
        if kind == "dff" and chains.get(name) != groups.get(group, {}).get("clock"):
            failures.append(f"{name}: in the chain of {chains.get(name)}, its group is on {groups.get(group, {}).get('clock')}")
    complete = {}
    for group in groups:
        found = {kind: 0 for kind in mix}
        for kind, _, _ in members.get(group, []):
            found[kind] += 1
        short = [kind for kind, (_, count) in mix.items() if found[kind] < count]
        if short:
            failures.append(f"{group}: short of {', '.join(short)}")
            continue
        cells = members[group]
        complete[group] = (sum(x for _, x, _ in cells) / len(cells), sum(y for _, _, y in cells) / len(cells),
                           max(math.hypot(x - x2, y - y2) for _, x, y in cells for _, x2, y2 in cells))
    for group in members:
        if group not in groups:
            failures.append(f"{group}: in the layout, not in the flow's list")

    # every control register near a complete group of its own clock
    registers = [(name, x, y) for name, (master, x, y) in components.items() if is_control(arguments.level, name, master)]
    if not registers:
        failures.append("no control register found")
    worst = (0.0, "", "")
    for name, x, y in registers:
        clock = chains.get(name)
        if clock is None:
            failures.append(f"{name}: in no chain, so its clock is not known")
            continue
        near = [(math.hypot(x - gx, y - gy), group) for group, (gx, gy, _) in complete.items()
                if groups[group]["clock"] == clock]
        if not near:
            failures.append(f"{name}: no complete group on {clock}")
            continue
        distance, group = min(near)
        if distance > worst[0]:
            worst = (distance, name, group)
        if distance > REACH_UM:
            failures.append(f"{name}: {distance:.1f} um from the nearest group on {clock} ({group})")

    total = sum(kinds.values())
    spread = max((spread for _, _, spread in complete.values()), default=0.0)
    print(f"{arguments.level}: {total} spare cells in {len(complete)} complete groups of {len(groups)}, "
          + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
    print(f"{arguments.level}: {len(registers)} control registers, farthest {worst[0]:.1f} um from a group of its clock "
          f"({worst[1]} to {worst[2]}), against {REACH_UM:.0f} um; widest group {spread:.1f} um")
    used_count = sum(len(names) for names in used.values())
    print(f"{arguments.level}: {used_count} spare cells used, {total - used_count} left"
          + "".join(f"; {group}: {len(names)} used ({', '.join(sorted(names))})" for group, names in sorted(used.items())))
    for item in failures[:40]:
        print(f"FAIL {item}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    failed = bool(failures)
    print(f"{arguments.level}: {'failed' if failed else 'passed'} ({len(failures)} failures)")
    if arguments.expect_failure:
        print("the damaged copy was " + ("refused, as it must be" if failed else "accepted: the check is blind"))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
