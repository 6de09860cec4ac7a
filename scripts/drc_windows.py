#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
DIE_LAYER = (235, 0)

# The sign-off's cut keeps each shape whose box touches the window grown by
# 0.6 um, whole, and adds the tap cell nearest the window's centre, which can
# lie well outside it. A window is therefore placed in the one grid cell whose
# grown box every shape touches, bar one cluster no larger than a cell.
MARGIN_UM = 0.6
CLUSTER_UM = 1.0

# exit status when every draw is sound but the coverage falls short
SHORT = 3


class Fault(Exception):
    pass


class Grid:
    def __init__(self, die, dbu):
        self.die, self.dbu = die, dbu
        self.columns = math.ceil(die.width() / WINDOW_UM)
        self.rows = math.ceil(die.height() / WINDOW_UM)
        self.xs = np.linspace(die.left, die.right, self.columns + 1)
        self.ys = np.linspace(die.bottom, die.top, self.rows + 1)

        # grown windows in database units, rounded as the cut rounds them
        first_row = [self.zone(column, 0) for column in range(self.columns)]
        first_column = [self.zone(0, row) for row in range(self.rows)]
        self.left = np.array([zone.left for zone in first_row])
        self.right = np.array([zone.right for zone in first_row])
        self.bottom = np.array([zone.bottom for zone in first_column])
        self.top = np.array([zone.top for zone in first_column])

    def zone(self, column, row):
        window = db.DBox(self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])
        return window.enlarged(MARGIN_UM).to_itype(self.dbu)

    def key(self):
        return (round(self.die.left, 4), round(self.die.bottom, 4), round(self.die.right, 4), round(self.die.top, 4),
                self.columns, self.rows)

    def size(self):
        return self.columns * self.rows


def read_window(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Fault(f"{path}: cannot read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Fault(f"{path}: {len(tops)} top cells, one expected")
    top = tops[0]
    if top.child_cells() != 0:
        raise Fault(f"{path}: the top cell holds instances, and a window is written flat")

    # a hardened block placed in the die brings its own outline on the same layer
    die_index = layout.find_layer(*DIE_LAYER)
    boxes, outlines = [], []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
            if index == die_index and shape.is_box():
                outlines.append(box)
    if not outlines:
        raise Fault(f"{path}: no box on {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    die = max(outlines, key=lambda box: box.area())
    boxes = np.array(boxes, dtype=np.int64)

    # the command grids the whole layout's extent, which is the outline only if nothing lies beyond it
    lowest, highest = boxes[:, :2].min(0), boxes[:, 2:].max(0)
    if lowest[0] < die.left or lowest[1] < die.bottom or highest[0] > die.right or highest[1] > die.top:
        raise Fault(f"{path}: shapes reach beyond the die's outline {die.to_dtype(layout.dbu)}, so the grid is not known")
    return Grid(die.to_dtype(layout.dbu), layout.dbu), boxes


def place(path):
    grid, boxes = read_window(path)

    # range of grown windows that each shape's box touches, edges included
    first_column = np.searchsorted(grid.right, boxes[:, 0], "left")
    last_column = np.searchsorted(grid.left, boxes[:, 2], "right") - 1
    first_row = np.searchsorted(grid.top, boxes[:, 1], "left")
    last_row = np.searchsorted(grid.bottom, boxes[:, 3], "right") - 1

    # shapes touching each grown window, by a summed-area table
    counts = np.zeros((grid.columns + 1, grid.rows + 1), dtype=np.int64)
    inside = (first_column <= last_column) & (first_row <= last_row)
    for columns, rows, sign in ((first_column, first_row, 1), (last_column + 1, first_row, -1),
                                (first_column, last_row + 1, -1), (last_column + 1, last_row + 1, 1)):
        np.add.at(counts, (columns[inside], rows[inside]), sign)
    touching = counts.cumsum(0).cumsum(1)[:grid.columns, :grid.rows]
    misses = len(boxes) - touching

    # the cells missed by no more than a few cells' worth of shapes, tested for one cluster
    placed, nearest = [], []
    candidates = zip(*np.nonzero(misses <= max(1000, len(boxes) // 100)))
    for column, row in sorted(candidates, key=lambda cell: misses[cell]):
        missed = ~((first_column <= column) & (column <= last_column) & (first_row <= row) & (row <= last_row))
        extent = 0.0
        if missed.any():
            lowest, highest = boxes[missed, :2].min(0), boxes[missed, 2:].max(0)
            extent = (highest - lowest).max() * grid.dbu
        nearest.append(f"{column},{row} misses {int(missed.sum())} spread over {extent:.2f} um")
        if extent <= CLUSTER_UM:
            placed.append((int(column), int(row)))
    if len(placed) != 1:
        found = "; ".join(nearest[:4]) or f"every cell misses at least {int(misses.min())} of {len(boxes)} shapes"
        raise Fault(f"{path}: {len(placed)} grid cells hold every shape ({found})")
    return grid, placed[0]


def place_known(path, cache):
    stat = path.stat()
    stamp = [stat.st_size, stat.st_mtime_ns]
    entry = cache.get(str(path.resolve()))
    if entry and entry["stamp"] == stamp:
        return Grid(db.DBox(*entry["die"]), entry["dbu"]), tuple(entry["cell"])
    grid, cell = place(path)
    die = grid.die
    cache[str(path.resolve())] = {"stamp": stamp, "die": [die.left, die.bottom, die.right, die.top], "dbu": grid.dbu,
                                  "cell": cell}
    return grid, cell


def seed_of(folder, given):
    if given is not None:
        return given
    match = re.search(r"(\d+)$", folder.name)
    if not match:
        raise Fault(f"{folder}: the seed is neither given nor the folder name's last number")
    return int(match.group(1))


def read_markers(path):
    markers = collections.Counter()
    places = set()
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            coordinates = tuple(float(word) for word in words[1:])
        except ValueError:
            raise Fault(f"{path}:{number}: cannot parse '{line}'")
        markers[words[0]] += 1
        places.add((words[0], coordinates))
    return markers, places


def read_draw(folder, seed, cache):
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except OSError as error:
        raise Fault(f"draw {seed}: cannot read {report_path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Fault(f"draw {seed}: {report_path} is not JSON: {error}")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict):
        raise Fault(f"draw {seed}: {report_path} holds no drc check")
    if drc.get("status") != "pass":
        failed = [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"]
        raise Fault(f"draw {seed}: drc is '{drc.get('status')}' (items {', '.join(failed) or 'none'})")
    figures = {}
    for name in ("drc_violations", "drc_stock_markers"):
        value = drc.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, int):
            raise Fault(f"draw {seed}: {report_path} has no figure {name}")
        figures[name] = value
    if figures["drc_violations"] != 0:
        raise Fault(f"draw {seed}: drc passed with {figures['drc_violations']} drc_violations")

    paths = {int(path.stem.removeprefix("window")): path for path in (folder / "drc").glob("window*.gds")
             if re.fullmatch(r"window\d+", path.stem)}
    if not paths or sorted(paths) != list(range(len(paths))):
        raise Fault(f"draw {seed}: {folder / 'drc'} holds windows {sorted(paths)}, not 0 to {len(paths) - 1}")
    grid, cells = None, []
    for window in range(len(paths)):
        path = paths[window]
        window_grid, cell = place_known(path, cache)
        if grid is not None and window_grid.key() != grid.key():
            raise Fault(f"{path}: its die differs from the draw's other windows")
        grid = window_grid
        cells.append(cell)
    repeated = [cell for cell, count in collections.Counter(cells).items() if count > 1]
    if repeated:
        raise Fault(f"draw {seed}: windows fall more than once in cells {' '.join(f'{x},{y}' for x, y in repeated)}")

    # the command's own note says how many windows it ran, of how many
    ran = [note for note in drc.get("notes", []) if "windows" in note]
    counted = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(ran))
    expected = (int(counted.group(1)), int(counted.group(2))) if counted else (grid.size(), grid.size())
    if expected != (len(cells), grid.size()):
        raise Fault(f"draw {seed}: {len(cells)} windows of a {grid.columns} x {grid.rows} grid found, but the report says "
                    f"{expected[0]} of {expected[1]}")

    markers, places = read_markers(folder / "drc" / "violations.txt")
    if sum(markers.values()) != figures["drc_violations"] + figures["drc_stock_markers"]:
        raise Fault(f"draw {seed}: violations.txt holds {sum(markers.values())} markers, the report "
                    f"{figures['drc_violations']} + {figures['drc_stock_markers']}")
    return {"seed": seed, "folder": folder, "verdict": drc["status"], "seconds": drc.get("seconds"), "figures": figures,
            "grid": grid, "cells": cells, "markers": markers, "places": places}


def main():
    parser = argparse.ArgumentParser(description="grid cells that each sampled DRC draw checked, and their union")
    parser.add_argument("folders", nargs="+", type=Path, help="output folders of drc runs")
    parser.add_argument("--seed", type=int, action="append",
                        help="seed of each folder in turn (default: the last number of its name)")
    parser.add_argument("--min-percent", type=float, default=100.0, help="coverage that the draws must reach")
    parser.add_argument("--csv", type=Path, help="write seed, window and grid cell of every window checked")
    parser.add_argument("--cache", type=Path, help="keep each window's cell here, by path, size and time, for the next call")
    arguments = parser.parse_args()
    if arguments.seed and len(arguments.seed) != len(arguments.folders):
        parser.error("give --seed for every folder or for none")

    cache = {}
    if arguments.cache and arguments.cache.exists():
        cache = json.loads(arguments.cache.read_text())
    draws = []
    try:
        for number, folder in enumerate(arguments.folders):
            seed = seed_of(folder, arguments.seed[number] if arguments.seed else None)
            if seed in [draw["seed"] for draw in draws]:
                raise Fault(f"draw {seed} is given twice")
            draws.append(read_draw(folder, seed, cache))
        grids = {draw["grid"].key() for draw in draws}
        if len(grids) != 1:
            raise Fault(f"the draws lie on {len(grids)} different dies")
    except Fault as error:
        print(f"ERROR {error}")
        return 1
    finally:
        if arguments.cache:
            arguments.cache.write_text(json.dumps(cache))

    # draws
    grid = draws[0]["grid"]
    for draw in draws:
        figures = draw["figures"]
        print(f"draw {draw['seed']} ({draw['folder']}): drc {draw['verdict']}, drc_violations {figures['drc_violations']}, "
              f"drc_stock_markers {figures['drc_stock_markers']}, {len(draw['cells'])} windows in {draw['seconds']} s")
        print("  " + " ".join(f"{x},{y}" for x, y in draw["cells"]))

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["seed", "window", "column", "row", "left_um", "bottom_um"])
            for draw in draws:
                for window, (x, y) in enumerate(draw["cells"]):
                    writer.writerow([draw["seed"], window, x, y, f"{grid.xs[x]:.4f}", f"{grid.ys[y]:.4f}"])

    # coverage
    covered = {cell for draw in draws for cell in draw["cells"]}
    percent = 100.0 * len(covered) / grid.size()
    never = [(x, y) for y in range(grid.rows) for x in range(grid.columns) if (x, y) not in covered]
    print(f"die {grid.die.width():.3f} x {grid.die.height():.3f} um, {grid.columns} x {grid.rows} windows of "
          f"{grid.die.width() / grid.columns:.4f} x {grid.die.height() / grid.rows:.4f} um")
    print(f"coverage: {len(covered)} of {grid.size()} windows ({percent:.1f}%) in {len(draws)} draws")
    print(f"never checked ({len(never)}): " + (" ".join(f"{x},{y}" for x, y in never) or "none"))

    # markers, summed over draws; a place checked by two draws counts twice
    markers = sum((draw["markers"] for draw in draws), collections.Counter())
    places = collections.Counter(rule for rule, _ in set().union(*(draw["places"] for draw in draws)))
    print(f"markers by rule over {len(draws)} draws, all in rules that stock blocks break, since every drc check passed:")
    print(f"  {'rule':<20} {'markers':>9} {'places':>9}")
    for rule in sorted(markers):
        print(f"  {rule:<20} {markers[rule]:>9} {places[rule]:>9}")
    print(f"  {'total':<20} {sum(markers.values()):>9} {sum(places.values()):>9}")

    if percent < arguments.min_percent:
        print(f"coverage {percent:.1f}% is short of {arguments.min_percent:g}%")
        return SHORT
    return 0


if __name__ == "__main__":
    sys.exit(main())
