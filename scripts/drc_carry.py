#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import multiprocessing
import resource
import sys
import time
from pathlib import Path

import klayout.db as db
import numpy as np

import drc_windows
from drc_windows import Fault, Grid

TOP = "ufd_top"

# The cut keeps whole every shape whose box touches the window grown by
# 0.6 um, and a kept shape can reach far past any fixed margin. A window
# therefore counts as changed when the box of any differing shape touches it
# grown by 0.6 um plus, to spare, the deck's largest reach on metal and vias
# (1 um, the M8 and M9 spacing), so that geometry within a rule's reach of the
# grown window is compared too.
MARGIN_UM = drc_windows.MARGIN_UM + 1.0

# The deck's rules below M1 reach far (latch-up 30 um, gate continuity across
# the die), and the cut adds the tap cell nearest each window's centre
# wherever it lies, so a change on these layers leaves no window that can carry.
FRONT_END_LAYERS = {1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18, 88, 97, 98, 99, 110}

# exit status when every input is sound but a changed window is neither drawn nor explained
UNCOVERED = 4


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_gds(path):
    try:
        digest = sha256(path)
        layout = db.Layout()
        layout.read(str(path))
    except (OSError, RuntimeError) as error:
        raise Fault(f"{path}: cannot read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise Fault(f"{path}: top cells {' '.join(tops) or 'none'}, {TOP} alone expected")
    top = layout.cell(TOP)

    # the die's outline is the top's own box on the die layer; the tile brings its own
    die_index = layout.find_layer(*drc_windows.DIE_LAYER)
    outlines = []
    if die_index is not None:
        outlines = [shape.bbox() for shape in top.shapes(die_index).each() if shape.is_box()]
    if not outlines:
        raise Fault(f"{path}: no box on {drc_windows.DIE_LAYER[0]}/{drc_windows.DIE_LAYER[1]} in {TOP}")
    die = max(outlines, key=lambda box: box.area())
    if top.bbox() != die:
        raise Fault(f"{path}: shapes reach beyond the die's outline {die.to_dtype(layout.dbu)}, so the grid is not "
                    f"known")
    return {"path": path, "sha256": digest, "layout": layout, "grid": Grid(die.to_dtype(layout.dbu), layout.dbu)}


def layer_name(info):
    return f"{info.layer}/{info.datatype}"


def cell_differences(old, new):
    found = {"old": collections.defaultdict(list), "new": collections.defaultdict(list)}
    state = {}
    diff = db.LayoutDiff()
    diff.on_begin_cell(lambda cell_a, cell_b: state.update(cell=(cell_a or cell_b).name))
    diff.on_begin_layer(lambda info, index_a, index_b: state.update(layer=layer_name(info)))

    def shape(side):
        return lambda item, properties: found[side][state["cell"]].append((state["layer"], item.bbox()))

    def instance(side, layout):
        return lambda item, properties: found[side][state["cell"]].append(
            (f"instance of {layout.cell(item.cell_index).name}", item.bbox(layout)))

    for side, letter, layout in (("old", "a", old), ("new", "b", new)):
        for kind in ("box", "polygon", "path", "text", "edge"):
            getattr(diff, f"on_{kind}_in_{letter}_only")(shape(side))
        getattr(diff, f"on_instance_in_{letter}_only")(instance(side, layout))
    diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties
                 | db.LayoutDiff.DontSummarizeMissingLayers)
    return found


def placements(layout, top, name):
    cell = layout.cell(name)
    if cell.cell_index() == top.cell_index():
        return [db.ICplxTrans()]
    found = []
    iterator = top.begin_instances_rec()
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() == cell.cell_index():
            found.append(iterator.trans() * iterator.inst_trans())
        iterator.next()
    return found


def top_differences(found, layouts):
    boxes = []
    for side, cells in found.items():
        layout = layouts[side]
        for name, items in cells.items():
            for transformation in placements(layout, layout.cell(TOP), name):
                boxes.extend((side, label, transformation * box) for label, box in items)
    return boxes


# layouts and differing boxes, read before the XOR's workers fork
shared = {}


def xor_layer(key):
    started = time.monotonic()
    if "store" not in shared:
        shared["store"] = db.DeepShapeStore()
    store = shared["store"]
    regions = []
    for layout in shared["layouts"]:
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.cell(TOP).begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    layer = f"{key[0]}/{key[1]}"
    found = {"layer": layer, "boxes": [], "count": 0, "area": 0, "missed": None}
    if not difference.is_empty():
        difference.flatten()
        boxes = [polygon.bbox() for polygon in difference.each()]
        found.update(boxes=[(box.left, box.bottom, box.right, box.top) for box in boxes], count=difference.count(),
                     area=difference.area())

        # each difference of geometry lies in a differing shape or instance
        missed = difference - db.Region(shared["covering"].get(layer, []) + shared["covering"]["instances"])
        if not missed.is_empty():
            found["missed"] = str(missed.bbox().to_dtype(shared["layouts"][0].dbu))
    found["seconds"] = time.monotonic() - started
    return found


def xor_layers(old, new, changed_items, jobs):
    keys = sorted({(info.layer, info.datatype) for layout in (old, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    covering = collections.defaultdict(list)
    for _, label, box in changed_items:
        covering["instances" if label.startswith("instance of ") else label].append(box)
    shared.update(layouts=(old, new), covering=covering)

    # a deep XOR runs on one core, so layers go to forked workers that share the layouts read
    if jobs == 1:
        return [xor_layer(key) for key in keys]
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        return list(pool.imap_unordered(xor_layer, keys))


class Windows:
    def __init__(self, grid, margin_um):
        columns = [db.DBox(grid.xs[column], grid.ys[0], grid.xs[column + 1], grid.ys[1]).enlarged(margin_um)
                   .to_itype(grid.dbu) for column in range(grid.columns)]
        rows = [db.DBox(grid.xs[0], grid.ys[row], grid.xs[1], grid.ys[row + 1]).enlarged(margin_um).to_itype(grid.dbu)
                for row in range(grid.rows)]
        self.left = np.array([box.left for box in columns])
        self.right = np.array([box.right for box in columns])
        self.bottom = np.array([box.bottom for box in rows])
        self.top = np.array([box.top for box in rows])

    def touched(self, box):
        first_column = int(np.searchsorted(self.right, box.left, "left"))
        last_column = int(np.searchsorted(self.left, box.right, "right")) - 1
        first_row = int(np.searchsorted(self.top, box.bottom, "left"))
        last_row = int(np.searchsorted(self.bottom, box.top, "right")) - 1
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]


def read_draws(folders, gds, cache):
    draws = []
    for folder in folders:
        try:
            report = json.loads((folder / "report.json").read_text())
        except (OSError, json.JSONDecodeError) as error:
            raise Fault(f"draw {folder}: cannot read its report.json: {error}")
        if gds["sha256"] not in (report.get("inputs") or {}).values():
            raise Fault(f"draw {folder}: its report's inputs do not hold {gds['path']} "
                        f"(sha256 {gds['sha256'][:12]}), so it checked other bytes")
        draw = drc_windows.read_draw(folder, str(folder), cache)
        if draw["grid"].key() != gds["grid"].key():
            raise Fault(f"draw {folder}: its windows lie on another die than {gds['path']}")
        draws.append(draw)
    return draws


def read_reasons(path):
    reasons = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        cell, _, reason = line.strip().partition(" ")
        try:
            column, row = (int(word) for word in cell.split(","))
        except ValueError:
            raise Fault(f"{path}:{number}: '{line}' is not 'COLUMN,ROW reason'")
        if not reason.strip():
            raise Fault(f"{path}:{number}: window {column},{row} has no reason")
        reasons[(column, row)] = reason.strip()
    return reasons


def cells_text(cells):
    return " ".join(f"{x},{y}" for x, y in sorted(cells, key=lambda cell: (cell[1], cell[0]))) or "none"


def main():
    parser = argparse.ArgumentParser(description="windows whose DRC cut differs between two layouts of the top, "
                                                 "and the coverage that the old layout's passing draws carry to the "
                                                 "new one")
    parser.add_argument("old", type=Path, help="final GDS that the old draws checked")
    parser.add_argument("new", type=Path, help="final GDS of the new layout")
    parser.add_argument("--old-draws", nargs="*", type=Path, default=[],
                        help="output folders of drc runs on the old GDS")
    parser.add_argument("--new-draws", nargs="*", type=Path, default=[],
                        help="output folders of drc runs on the new GDS")
    parser.add_argument("--cache", type=Path, help="window cache of drc_windows.py, read and updated")
    parser.add_argument("--reasons", type=Path, help="lines 'COLUMN,ROW reason' for changed windows left undrawn")
    parser.add_argument("--expect-all-changed-drawn", action="store_true",
                        help="fail when a changed window is neither drawn on the new GDS nor given a reason")
    parser.add_argument("--json", type=Path, help="write every window's state here")
    parser.add_argument("--jobs", type=int, default=4, help="processes of the XOR")
    arguments = parser.parse_args()

    started = time.monotonic()
    seconds = {}
    cache = {}
    if arguments.cache and arguments.cache.exists():
        cache = json.loads(arguments.cache.read_text())
    try:
        folders = [folder.resolve() for folder in arguments.old_draws + arguments.new_draws]
        repeated = [str(folder) for folder, count in collections.Counter(folders).items() if count > 1]
        if repeated:
            raise Fault(f"draws given twice: {' '.join(repeated)}")
        reasons = read_reasons(arguments.reasons) if arguments.reasons else {}

        # layouts
        old, new = read_gds(arguments.old), read_gds(arguments.new)
        if old["layout"].dbu != new["layout"].dbu or old["grid"].key() != new["grid"].key():
            raise Fault(f"{arguments.old} and {arguments.new} differ in database unit or die")
        grid = old["grid"]
        seconds["read"] = time.monotonic() - started

        # draws
        mark = time.monotonic()
        old_draws = read_draws(arguments.old_draws, old, cache)
        new_draws = read_draws(arguments.new_draws, new, cache)
        seconds["draws"] = time.monotonic() - mark

        # shapes and instances that differ, cell by cell
        mark = time.monotonic()
        layouts = {"old": old["layout"], "new": new["layout"]}
        changed_items = top_differences(cell_differences(old["layout"], new["layout"]), layouts)
        seconds["compare"] = time.monotonic() - mark

        # geometry that differs, layer by layer
        mark = time.monotonic()
        layers = xor_layers(old["layout"], new["layout"], changed_items, arguments.jobs)
        xor = [found for found in layers if found["count"]]
        seconds["xor"] = time.monotonic() - mark
        for found in xor:
            if found["missed"]:
                raise Fault(f"the XOR finds a difference on {found['layer']} at {found['missed']} that the cell by "
                            f"cell comparison does not")
        labels = {label for _, label, _ in changed_items} | {found["layer"] for found in xor}
        front = sorted(label for label in labels if label.split("/")[0].isdigit()
                       and int(label.split("/")[0]) in FRONT_END_LAYERS)
        if front:
            raise Fault(f"layers below M1 differ ({' '.join(front)}), so no window can carry its result")
    except Fault as error:
        print(f"ERROR {error}")
        return 1
    finally:
        if arguments.cache:
            arguments.cache.write_text(json.dumps(cache))

    # differences on the grid
    windows = Windows(grid, MARGIN_UM)
    geometry = collections.defaultdict(set)
    shapes = collections.defaultdict(set)
    mark = time.monotonic()
    for found in xor:
        for box in found["boxes"]:
            for cell in windows.touched(db.Box(*box)):
                geometry[cell].add(found["layer"])
    for _, label, box in changed_items:
        for cell in windows.touched(box):
            shapes[cell].add(label)
    changed = set(shapes) | set(geometry)
    seconds["grid"] = time.monotonic() - mark

    print(f"old {old['path']} (sha256 {old['sha256'][:12]})")
    print(f"new {new['path']} (sha256 {new['sha256'][:12]})")
    print(f"die {grid.die.width():.3f} x {grid.die.height():.3f} um, {grid.columns} x {grid.rows} windows, each "
          f"compared over the window grown by {MARGIN_UM:g} um")
    by_side = collections.Counter(side for side, _, _ in changed_items)
    by_label = collections.Counter(label for _, label, _ in changed_items)
    print(f"differing shapes and instances: {by_side['old']} in the old layout only, {by_side['new']} in the new only")
    for label in sorted(by_label):
        print(f"  {label:<30} {by_label[label]:>8}")
    print("geometry that differs (XOR), by layer:")
    for found in sorted(xor, key=lambda found: found["layer"]):
        print(f"  {found['layer']:<10} {found['count']:>8} polygons {found['area'] * grid.dbu ** 2:>12.4f} um2")
    if not xor:
        print("  none")

    print(f"changed windows ({len(changed)}):")
    for cell in sorted(changed, key=lambda cell: (cell[1], cell[0])):
        instances = sorted(label.removeprefix("instance of ") for label in shapes[cell]
                           if label.startswith("instance of "))
        shape_layers = sorted(label for label in shapes[cell] if not label.startswith("instance of "))
        parts = [f"{name} {' '.join(items)}" for name, items in
                 (("geometry", sorted(geometry[cell])), ("shapes", shape_layers), ("instances", instances)) if items]
        print(f"  {cell[0]},{cell[1]}: {'; '.join(parts)}")

    # carry-over
    old_passed = collections.Counter(cell for draw in old_draws for cell in draw["cells"])
    new_drawn = collections.Counter(cell for draw in new_draws for cell in draw["cells"])
    carried = set(old_passed) - changed
    covered = carried | set(new_drawn)
    percent = 100.0 * len(covered) / grid.size()
    undrawn = changed - set(new_drawn)
    stale = sorted(set(reasons) - undrawn)
    print(f"old draws: {len(old_draws)} passing, {len(old_passed)} windows, of which {len(set(old_passed) & changed)} "
          f"changed and {len(carried)} carried")
    print(f"new draws: {len(new_draws)} passing, {len(new_drawn)} windows, of which {len(set(new_drawn) & changed)} "
          f"changed")
    print(f"coverage: {len(covered)} of {grid.size()} windows ({percent:.1f}%), {len(new_drawn)} drawn on the new GDS "
          f"and {len(carried - set(new_drawn))} more carried")
    print(f"changed and not drawn on the new GDS ({len(undrawn)}):")
    for cell in sorted(undrawn, key=lambda cell: (cell[1], cell[0])):
        print(f"  {cell[0]},{cell[1]}: {reasons.get(cell, 'no reason given')}")
    never = [(x, y) for y in range(grid.rows) for x in range(grid.columns) if (x, y) not in covered]
    print(f"never checked on the new GDS ({len(never)}): {cells_text(never)}")

    seconds["total"] = time.monotonic() - started
    slowest = sorted(layers, key=lambda found: -found["seconds"])[:3]
    print(f"times: read {seconds['read']:.1f} s, draws {seconds['draws']:.1f} s, cell comparison "
          f"{seconds['compare']:.1f} s, XOR {seconds['xor']:.1f} s in {arguments.jobs} processes (slowest "
          + ", ".join(f"{found['layer']} {found['seconds']:.1f} s" for found in slowest)
          + f"), grid {seconds['grid']:.1f} s, total {seconds['total']:.1f} s, peak memory "
          f"{resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6:.1f} GB, "
          f"{resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1e6:.1f} GB in a worker")

    if arguments.json:
        state = []
        for y in range(grid.rows):
            for x in range(grid.columns):
                cell = (x, y)
                status = ("drawn" if cell in new_drawn else "carried" if cell in carried
                          else "changed" if cell in changed else "unchecked")
                state.append({"column": x, "row": y, "status": status, "old_draws": old_passed[cell],
                              "new_draws": new_drawn[cell], "geometry": sorted(geometry[cell]),
                              "shapes": sorted(shapes[cell]), "reason": reasons.get(cell)})
        arguments.json.write_text(json.dumps({
            "old": str(old["path"]), "old_sha256": old["sha256"], "new": str(new["path"]), "new_sha256": new["sha256"],
            "die": [grid.die.left, grid.die.bottom, grid.die.right, grid.die.top], "dbu": grid.dbu,
            "margin_um": MARGIN_UM, "old_draws": [str(draw["folder"]) for draw in old_draws],
            "new_draws": [str(draw["folder"]) for draw in new_draws], "coverage_percent": percent,
            "windows": state}, indent=1))

    if stale:
        print(f"ERROR reasons given for windows that are drawn or unchanged: {cells_text(stale)}")
        return 1
    unexplained = [cell for cell in undrawn if cell not in reasons]
    if arguments.expect_all_changed_drawn and unexplained:
        print(f"{len(unexplained)} changed windows are neither drawn on the new GDS nor given a reason")
        return UNCOVERED
    return 0


if __name__ == "__main__":
    sys.exit(main())
