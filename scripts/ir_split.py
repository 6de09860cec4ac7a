#!/usr/bin/env python3
import argparse
import json
import re
import sys

# share of the supply at the dense workload's power, and at 1.25 times it
LIMIT_PCT = 2.4
SCALE = 1.25
LIMIT_SCALED_PCT = 3.0

# each top rail and the tile rail that feeds from it
TOP_RAILS = {"VDD_AO": "VDD", "VDD_SW": "VDD", "VSS": "VSS"}


class Missing(Exception):
    pass


def read_drops(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Missing(f"{level}: cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Missing(f"{level}: {path} is not JSON: {error}")

    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise Missing(f"{level}: {path} holds no ir check")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        raise Missing(f"{level}: {path} has no figure ir_drop_pct, so some rail was not analysed")

    drops = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise Missing(f"{level}: {path} has no drop of any rail")
    if abs(max(drops.values()) - worst) > 1e-3:
        raise Missing(f"{level}: the rails' drops {drops} disagree with ir_drop_pct {worst}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static drop of tile and top added up, rail by rail")
    parser.add_argument("--tile", default="build/signoff/ufd_tile/report.json")
    parser.add_argument("--top", default="build/signoff/ufd_top/report.json")
    arguments = parser.parse_args()

    try:
        tile = read_drops(arguments.tile, "ufd_tile")
        top = read_drops(arguments.top, "ufd_top")
    except Missing as error:
        print(f"ir_split: {error}")
        return 1

    failed = False
    print(f"{'rail':<8} {'top %':>7} {'tile %':>7} {'sum %':>7} {'x1.25 %':>8}")
    for rail, tile_rail in TOP_RAILS.items():
        if rail not in top or tile_rail not in tile:
            print(f"{rail:<8} not analysed at {'ufd_top' if rail not in top else 'ufd_tile'}")
            failed = True
            continue
        total = top[rail] + tile[tile_rail]
        scaled = SCALE * total
        within = total <= LIMIT_PCT and scaled <= LIMIT_SCALED_PCT
        failed |= not within
        print(f"{rail:<8} {top[rail]:7.3f} {tile[tile_rail]:7.3f} {total:7.3f} {scaled:8.3f} {'' if within else 'over'}")
    print(f"ir_split: {'failed' if failed else 'passed'} (at most {LIMIT_PCT}% at the workload's power, "
          f"{LIMIT_SCALED_PCT}% at {SCALE} times)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
