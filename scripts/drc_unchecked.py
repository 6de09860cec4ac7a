#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

from drc_windows import Fault, Grid

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
STATES = (("drawn", "drawn on the new GDS"), ("carried", "carried from the old draws"),
          ("changed", "changed, not drawn"), ("unchecked", "never checked"))


def read_state(path):
    try:
        state = json.loads(path.read_text())
        grid = Grid(db.DBox(*state["die"]), state["dbu"])
        windows = {(window["column"], window["row"]): window for window in state["windows"]}
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Fault(f"{path} is not the --json output of drc_carry.py: {error}")
    if sorted(windows) != sorted((x, y) for x in range(grid.columns) for y in range(grid.rows)):
        raise Fault(f"{path} does not hold every window of the {grid.columns} x {grid.rows} grid once")
    return state, grid, windows


class Wiring:
    def __init__(self):
        self.horizontal, self.vertical, self.vias = [], [], []
        self.nets = 0

    def net(self, words, path):
        use = words.index("USE") if "USE" in words else None
        if use and words[use - 1] == "+" and words[use + 1] in ("POWER", "GROUND"):
            return
        self.nets += 1
        routing, previous, index = False, None, 0
        while index < len(words):
            word = words[index]
            if word == "+":
                routing = words[index + 1] in ROUTING
                index += 3 if routing else 2
                previous = None
            elif not routing or word == ";":
                index += 1
            elif word == "NEW":
                previous, index = None, index + 2
            elif word in ("(", "VIRTUAL"):
                start = index + 1 if word == "(" else index + 2
                end = words.index(")", start)
                values = words[start:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and word == "(":
                    if x == previous[0] and y != previous[1]:
                        self.vertical.append((x, min(y, previous[1]), max(y, previous[1])))
                    elif y == previous[1] and x != previous[0]:
                        self.horizontal.append((y, min(x, previous[0]), max(x, previous[0])))
                    elif (x, y) != previous:
                        raise Fault(f"{path}: a wire of net {words[1]} runs off the axes at {previous} to {(x, y)}")
                previous, index = (x, y), end + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            else:
                if previous is None:
                    raise Fault(f"{path}: via {word} of net {words[1]} has no point")
                self.vias.append(previous)
                index += 1


def read_def(path):
    units, die, wiring = None, None, Wiring()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif words[:1] == ["NETS"]:
                    break
            else:
                raise Fault(f"{path}: no NETS section")
            statement = []
            for line in handle:
                if line.startswith("END NETS"):
                    break
                words = line.split()
                statement.extend(words)
                if words and words[-1] == ";":
                    if statement[0] != "-":
                        raise Fault(f"{path}: a net statement starts with '{statement[0]}'")
                    wiring.net(statement, path)
                    statement = []
            else:
                raise Fault(f"{path}: the NETS section does not end")
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    except (ValueError, IndexError) as error:
        raise Fault(f"{path}: cannot parse a net: {error}")
    if units is None or die is None or len(die) != 4:
        raise Fault(f"{path}: no UNITS or rectangular DIEAREA")
    return units, die, wiring


def per_window(grid, units, wiring):
    xs, ys = grid.xs * units, grid.ys * units
    length = np.zeros((grid.columns, grid.rows))
    vias = np.zeros((grid.columns, grid.rows), dtype=np.int64)

    def place(values, edges, count):
        return np.clip(np.searchsorted(edges, values, "right") - 1, 0, count - 1)

    if wiring.horizontal:
        y, low, high = np.array(wiring.horizontal, dtype=np.float64).T
        rows = place(y, ys, grid.rows)
        for column in range(grid.columns):
            overlap = np.clip(np.minimum(high, xs[column + 1]) - np.maximum(low, xs[column]), 0, None)
            np.add.at(length, (column, rows), overlap)
    if wiring.vertical:
        x, low, high = np.array(wiring.vertical, dtype=np.float64).T
        columns = place(x, xs, grid.columns)
        for row in range(grid.rows):
            overlap = np.clip(np.minimum(high, ys[row + 1]) - np.maximum(low, ys[row]), 0, None)
            np.add.at(length, (columns, row), overlap)
    if wiring.vias:
        x, y = np.array(wiring.vias, dtype=np.float64).T
        np.add.at(vias, (place(x, xs, grid.columns), place(y, ys, grid.rows)), 1)
    return length / units, vias


def main():
    parser = argparse.ArgumentParser(description="the top's own signal wiring in the windows that no check covers, "
                                                 "and the old draws' weighting toward wiring")
    parser.add_argument("state", type=Path, help="--json output of drc_carry.py")
    parser.add_argument("def_file", type=Path, help="the top's final DEF")
    parser.add_argument("--most", type=int, default=10, help="uncovered windows listed, those with most wire first")
    arguments = parser.parse_args()

    try:
        state, grid, windows = read_state(arguments.state)
        units, die, wiring = read_def(arguments.def_file)
        corners = [grid.die.left, grid.die.bottom, grid.die.right, grid.die.top]
        if not np.allclose([value / units for value in die], corners, rtol=0, atol=1e-6):
            raise Fault(f"{arguments.def_file}: DIEAREA {die} is not the GDS's die {grid.die}")
    except Fault as error:
        print(f"ERROR {error}")
        return 1
    length, vias = per_window(grid, units, wiring)
    total_length, total_vias = length.sum(), vias.sum()
    segment_length = (sum(high - low for _, low, high in wiring.horizontal)
                      + sum(high - low for _, low, high in wiring.vertical)) / units
    if abs(segment_length - total_length) > 1e-3:
        print(f"ERROR {segment_length - total_length:.3f} um of wire lie outside the die")
        return 1

    print(f"top signal wiring in {arguments.def_file}: {wiring.nets} nets, {total_length:.1f} um of wire, "
          f"{total_vias} vias; clock nets count, and the tiles' own wiring is not in this DEF")
    print(f"windows of {state['new']} by state:")
    print(f"  {'state':<28} {'windows':>8} {'wire um':>11} {'share':>7} {'vias':>8} {'share':>7}")
    cells = {name: [cell for cell, window in windows.items() if window["status"] == name] for name, _ in STATES}
    rows = [(text, cells[name]) for name, text in STATES]
    rows.append(("not covered (last two)", cells["changed"] + cells["unchecked"]))
    for text, group in rows:
        wire = sum(length[cell] for cell in group)
        count = sum(int(vias[cell]) for cell in group)
        print(f"  {text:<28} {len(group):>8} {wire:>11.1f} {100 * wire / total_length:>6.1f}% {count:>8} "
              f"{100 * count / total_vias:>6.1f}%")

    uncovered = sorted(cells["changed"] + cells["unchecked"], key=lambda cell: -length[cell])
    print(f"uncovered windows with the most top wire ({min(arguments.most, len(uncovered))} of {len(uncovered)}):")
    for cell in uncovered[:arguments.most]:
        print(f"  {cell[0]},{cell[1]}: {length[cell]:.1f} um, {vias[cell]} vias, {windows[cell]['status']}")

    # weighting of the old draws
    draws = len(state["old_draws"])
    order = sorted(windows, key=lambda cell: length[cell])
    drawn = [cell for cell in order if windows[cell]["old_draws"]]
    missed = [cell for cell in order if not windows[cell]["old_draws"]]
    drawn_mean = np.mean([length[cell] for cell in drawn]) if drawn else 0
    missed_mean = np.mean([length[cell] for cell in missed]) if missed else 0
    print(f"old draws ({draws}): mean top wire {drawn_mean:.1f} um in the {len(drawn)} windows drawn, "
          f"{missed_mean:.1f} um in the {len(missed)} never drawn")

    # windows without top wire tie, so they form a group of their own
    bare = [cell for cell in order if length[cell] == 0]
    wired = [cell for cell in order if length[cell] > 0]
    groups = [("none", bare)] + [(str(tenth), [wired[index] for index in part])
                                 for tenth, part in enumerate(np.array_split(np.arange(len(wired)), 10), 1)]
    print("windows without top wire, and tenths of the others ordered by top wire:")
    print(f"  {'group':>5} {'wire um':>11} {'windows':>8} {'drawn':>7} {'share':>7} {'per draw':>9} {'covered':>8}")
    for name, members in groups:
        if not members:
            continue
        taken = sum(1 for cell in members if windows[cell]["old_draws"])
        per_draw = sum(windows[cell]["old_draws"] for cell in members) / (draws * len(members)) if draws else 0
        covered = sum(1 for cell in members if windows[cell]["status"] in ("drawn", "carried"))
        span = f"{length[members[0]]:.0f}-{length[members[-1]]:.0f}"
        print(f"  {name:>5} {span:>11} {len(members):>8} {taken:>7} {100 * taken / len(members):>6.1f}% "
              f"{100 * per_draw:>8.1f}% {100 * covered / len(members):>7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
