#!/usr/bin/env python3
import argparse
import collections
import re
import sys

COLUMNS = ["level", "mode", "corner", "check", "slack_ps", "startpoint", "endpoint", "path_group",
           "launch_clock", "capture_clock", "path_type", "arrival_ps", "required_ps", "launch_latency_ps",
           "capture_latency_ps", "skew_ps", "crpr_ps", "depth", "stages", "launch_ps", "cell_ps", "wire_ps",
           "macro_ps", "span_um", "stages_detail"]
NUMBERS = ["slack_ps", "arrival_ps", "required_ps", "crpr_ps", "launch_ps", "cell_ps", "wire_ps", "macro_ps"]
OPTIONAL_NUMBERS = ["launch_latency_ps", "capture_latency_ps", "skew_ps", "span_um"]
COUNTS = ["depth", "stages"]
LEVELS = ["ufd_tile", "ufd_top", "flat"]
CHECKS = ["setup", "hold"]
PATH_TYPES = ["register", "max_delay", "output", "gating", "data_check"]
MODE_ORDER = ["func", "func_swoff", "scan_shift", "mbist"]

# tile units by endpoint, first match wins
# the label loop is the vertex's one-cycle update, so it takes the label
# registers and the registered compares of the same minimum chain; paths from
# rst_n are kept apart, because the synchronous reset reaches every unit
# through the one port budget
TILE_CLASSES = [
    ("vertex label loop", r"u_vertex/(label|takes)\["),
    ("vertex, other registers", r"u_vertex/"),
    ("halo ports and banks", r"^(u_halo/|halo_[nesw]_)"),
    ("loader", r"^u_loader/"),
    ("peel", r"^(u_peel/|u_peel_gate[./]|cor_)"),
    ("union", r"^u_union/"),
    ("control", r"^(u_ctrl/|g_slice\[\d+\]\.u_slice_gate[./]|sts_|mrg_o_)"),
]

# top units by endpoint, or by startpoint where an SRAM launches
TOP_CLASSES = [
    ("spine link stages", r"^u_spine/"),
    ("merge root table", r"^u_merge/u_table[./]"),
    ("merge forest", r"^u_merge/u_forest[./]"),
    ("merge arbiter", r"^u_merge/"),
    ("round controller", r"^u_round_ctrl/"),
    ("SRAM, collars and BIST", r"^(u_rbuf|u_clog|u_mbist|u_bist_gate)[/._]"),
    ("ingress", r"^u_ingress/"),
    ("egress", r"^u_egress/"),
    ("AHB registers", r"^u_regs/"),
    ("TAP", r"^u_tap/"),
    ("power control and clamps", r"^(u_power|u_clamp)/"),
    ("core reset synchronizer", r"^u_core_reset_sync/"),
]
SRAM_PINS = r"^(u_rbuf|u_clog)/u_macro[/.]"

# top units that meet tile pins, by the top's register
BOUNDARY_UNITS = ["spine link stages", "merge arbiter", "round controller", "ingress", "egress",
                  "power control and clamps"]

PORT_CLASSES = [
    ("port: syndrome in", r"^syn_"),
    ("port: corrections out", r"^cor_"),
    ("port: AHB", r"^ahb_"),
    ("port: test and scan", r"^(tms|tdi|tdo|trst_n|scan_|test_mode)"),
]

TILE_PIN = re.compile(r"^(u_tile_\d+)/")
RUN_FILE = re.compile(r"(ufd_tile|ufd_top|flat)_(\w+)_(ss|ff)\.(setup|hold)\.tsv$")
CELL = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


class ParseError(Exception):
    pass


def class_names(level):
    tile = ["reset input"] + [label for label, pattern in TILE_CLASSES]
    top = ["clock crossings (bounded)"] + [label for label, pattern in PORT_CLASSES] \
        + ["tile boundary, " + label for label in BOUNDARY_UNITS] + [label for label, pattern in TOP_CLASSES]
    if level == "ufd_tile":
        return tile + ["other"]
    if level == "ufd_top":
        return top + ["other"]
    return ["tile: " + label for label in tile] + top + ["other"]


def parse_stage(text):
    parts = text.split("|")
    if len(parts) != 4:
        raise ValueError("stage '%s' is not pin|cell|delay|fanout" % text)
    return {"pin": parts[0], "cell": parts[1], "delay": float(parts[2]), "fanout": int(parts[3])}


def read_paths(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ParseError("%s:1: header is not %s" % (path, " ".join(COLUMNS)))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ParseError("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(COLUMNS)))
            row = dict(zip(COLUMNS, fields))
            for name in NUMBERS + OPTIONAL_NUMBERS + COUNTS:
                field = row[name]
                if name in OPTIONAL_NUMBERS and field == "":
                    row[name] = None
                    continue
                try:
                    row[name] = int(field) if name in COUNTS else float(field)
                except ValueError:
                    raise ParseError("%s:%d: %s is '%s'" % (path, number, name, field))
            try:
                row["stages_detail"] = [parse_stage(stage) for stage in row["stages_detail"].split(";")]
            except ValueError as error:
                raise ParseError("%s:%d: %s" % (path, number, error))
            if row["level"] not in LEVELS or row["check"] not in CHECKS or row["path_type"] not in PATH_TYPES:
                raise ParseError("%s:%d: unknown level, check or path type" % (path, number))
            if row["slack_ps"] > 0:
                raise ParseError("%s:%d: slack %.1f is positive" % (path, number, row["slack_ps"]))
            rows.append(row)
    return rows


def first_match(rules, name):
    for label, pattern in rules:
        if re.search(pattern, name):
            return label
    return None


def tile_class(startpoint, endpoint):
    if startpoint == "rst_n":
        return "reset input"
    return first_match(TILE_CLASSES, endpoint) or "other"


# crossings, then ports, then tile pins, then units
def top_class(row, start_tile, end_tile):
    start = row["startpoint"]
    end = row["endpoint"]
    clocks = (row["launch_clock"], row["capture_clock"])
    if row["path_type"] == "max_delay" or (clocks[0] != clocks[1] and "-" not in clocks):
        return "clock crossings (bounded)"
    if "/" not in start or "/" not in end:
        port = start if "/" not in start else end
        return first_match(PORT_CLASSES, port) or "other"
    if start_tile != end_tile:
        top_pin = end if end_tile is None else start if start_tile is None else None
        unit = first_match(TOP_CLASSES, top_pin) if top_pin else "tile to tile"
        return "tile boundary, %s" % (unit or "other")
    if re.search(SRAM_PINS, start):
        return "SRAM, collars and BIST"
    return first_match(TOP_CLASSES, end) or "other"


# flat paths within one tile take tile classes
def classify(row):
    start = row["startpoint"]
    end = row["endpoint"]
    if row["level"] == "ufd_tile":
        return tile_class(start, end)
    start_match = TILE_PIN.match(start)
    end_match = TILE_PIN.match(end)
    start_tile = start_match.group(1) if start_match else None
    end_tile = end_match.group(1) if end_match else None
    if row["level"] == "flat" and start_tile is not None and start_tile == end_tile:
        return "tile: " + tile_class(start[len(start_tile) + 1:], end[len(end_tile) + 1:])
    return top_class(row, start_tile, end_tile)


def cell_kind(cell):
    match = CELL.match(cell)
    if match:
        return match.group(1), match.group(2)
    return cell, ""


def path_profile(row):
    stages = row["stages_detail"]
    logic = [stage for stage in stages[1:] if cell_kind(stage["cell"])[1]]
    kinds = collections.Counter("%s_%s" % cell_kind(stage["cell"]) for stage in logic)
    thresholds = collections.Counter(cell_kind(stage["cell"])[1] for stage in logic)
    low = thresholds["L"] + thresholds["SL"]
    delay = row["cell_ps"] + row["wire_ps"]
    slowest = sorted(stages, key=lambda stage: -stage["delay"])[:3]
    return {
        "kinds": ", ".join("%s x%d" % (kind, count) for kind, count in kinds.most_common()),
        "thresholds": "R %d, L %d, SL %d" % (thresholds["R"], thresholds["L"], thresholds["SL"]),
        "low_share": low / len(logic) if logic else 0.0,
        "cell_share": row["cell_ps"] / delay if delay > 0 else 0.0,
        "slowest": ", ".join("%s %.0f ps fanout %d" % (stage["cell"].replace("_ASAP7_75t", ""), stage["delay"],
                                                       stage["fanout"]) for stage in slowest),
    }


def causes(row, profile):
    found = []
    delay = row["cell_ps"] + row["wire_ps"]
    if row["macro_ps"] > 0.3 * delay or re.search(SRAM_PINS, row["startpoint"]) \
            or re.search(SRAM_PINS, row["endpoint"]):
        found.append("macro pin")
    if row["skew_ps"] is not None:
        skew = row["skew_ps"] + row["crpr_ps"]
        if skew < 0 and -skew >= -row["slack_ps"]:
            found.append("clock skew")
    buffers = sum(1 for stage in row["stages_detail"][1:] if re.match(r"(BUF|INV|HB)", stage["cell"]))
    if buffers >= 6 and buffers >= row["stages"] / 2:
        found.append("buffer chain")
    if profile["cell_share"] < 0.75 or (row["span_um"] or 0) > 100:
        found.append("long wire")
    for stage in row["stages_detail"][1:]:
        if stage["fanout"] >= 16 and stage["delay"] >= 40:
            found.append("high-fanout net")
            break
    if row["depth"] >= 12:
        found.append("deep logic")
    return ", ".join(found) if found else "none stands out"


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def modes_of(names):
    present = set(names)
    return [mode for mode in MODE_ORDER if mode in present] + sorted(present - set(MODE_ORDER))


# count and worst slack per class and mode
def class_table(rows, level, modes, out):
    cells = collections.defaultdict(lambda: [0, None])
    for row in rows:
        entry = cells[(row["class"], row["mode"])]
        entry[0] += 1
        entry[1] = row["slack_ps"] if entry[1] is None else min(entry[1], row["slack_ps"])
    failing = {row["class"] for row in rows}
    worst_first = sorted(failing, key=lambda name: min(cells[(name, mode)][1] for mode in modes
                                                       if cells[(name, mode)][1] is not None))
    out.write("| class | " + " | ".join(modes) + " |\n")
    out.write("|---|" + "---|" * len(modes) + "\n")
    for name in worst_first + [name for name in class_names(level) if name not in failing]:
        texts = []
        for mode in modes:
            count, worst = cells.get((name, mode), (0, None))
            texts.append("%d (%.1f)" % (count, worst) if count else "0")
        out.write("| %s | %s |\n" % (name, " | ".join(texts)))
    totals = []
    for mode in modes:
        slacks = [row["slack_ps"] for row in rows if row["mode"] == mode]
        totals.append("%d (%.1f)" % (len(slacks), min(slacks)) if slacks else "0")
    out.write("| all | %s |\n\n" % " | ".join(totals))


def worst_paths(rows, out, count):
    by_class = collections.defaultdict(dict)
    for row in rows:
        seen = by_class[row["class"]].get(row["endpoint"])
        if seen is None or row["slack_ps"] < seen["slack_ps"]:
            by_class[row["class"]][row["endpoint"]] = row
    for name in sorted(by_class, key=lambda label: min(row["slack_ps"] for row in by_class[label].values())):
        out.write("#### %s\n\n" % name)
        class_rows = list(by_class[name].values())
        profiles = [path_profile(row) for row in class_rows]
        skews = [row["skew_ps"] + row["crpr_ps"] for row in class_rows if row["skew_ps"] is not None]
        out.write("%d endpoint%s. Median depth %d, median L/SL share %.0f%%, %d of %d paths over half L/SL, "
                  "median net skew %s.\n\n"
                  % (len(class_rows), "" if len(class_rows) == 1 else "s", median([row["depth"] for row in class_rows]),
                     100 * median([profile["low_share"] for profile in profiles]),
                     sum(1 for profile in profiles if profile["low_share"] > 0.5), len(class_rows),
                     "%.0f ps" % median(skews) if skews else "n/a"))
        for row in sorted(class_rows, key=lambda item: item["slack_ps"])[:count]:
            profile = path_profile(row)
            skew = "%.1f ps" % (row["skew_ps"] + row["crpr_ps"]) if row["skew_ps"] is not None else "n/a"
            span = "%.0f um" % row["span_um"] if row["span_um"] is not None else "n/a"
            out.write("- %.1f ps (%s, %s, %s): %s -> %s\n" % (row["slack_ps"], row["mode"], row["path_group"],
                                                             row["path_type"], row["startpoint"], row["endpoint"]))
            out.write("  depth %d of %d stages, cells %.0f ps, wires %.0f ps (cell share %.0f%%), macro arcs %.0f ps, "
                      "skew %s net of CRPR %.1f ps, span %s\n"
                      % (row["depth"], row["stages"], row["cell_ps"], row["wire_ps"], 100 * profile["cell_share"],
                         row["macro_ps"], skew, row["crpr_ps"], span))
            out.write("  thresholds %s (L/SL %.0f%%): %s\n" % (profile["thresholds"], 100 * profile["low_share"],
                                                               profile["kinds"] or "no standard cells"))
            out.write("  slowest stages: %s; cause: %s\n" % (profile["slowest"], causes(row, profile)))
        out.write("\n")


def write_report(rows, runs, worst, out):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["level"], row["check"], row["corner"])].append(row)
    for level in LEVELS:
        for check, corner in (("setup", "ss"), ("setup", "ff"), ("hold", "ss"), ("hold", "ff")):
            selected = groups.get((level, check, corner), [])
            modes = modes_of(run[3] for run in runs if run[:3] == (level, check, corner))
            if not modes:
                continue
            out.write("### %s, %s, %s\n\n" % (level, check, corner.upper()))
            if not selected:
                out.write("No failing endpoint in %s.\n\n" % ", ".join(modes))
                continue
            out.write("Failing endpoints and worst slack in ps, by mode.\n\n")
            class_table(selected, level, modes, out)
    for level in LEVELS:
        for check, corner in (("setup", "ss"), ("hold", "ss"), ("hold", "ff")):
            selected = groups.get((level, check, corner), [])
            if selected:
                out.write("### %s, worst %s paths at %s by class\n\n" % (level, check, corner.upper()))
                worst_paths(selected, out, worst)
    unmatched = sorted({(row["level"], row["endpoint"]) for row in rows if row["class"] == "other"})
    out.write("### Endpoints in no class\n\n")
    for level, endpoint in unmatched:
        out.write("- %s: %s\n" % (level, endpoint))
    if not unmatched:
        out.write("None.\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="failing endpoints, one TSV for each level, mode, corner and check")
    parser.add_argument("--out", help="Markdown report, standard output if left out")
    parser.add_argument("--worst", type=int, default=3, help="paths shown for each class")
    args = parser.parse_args()

    # a run without failures is known by its file name
    rows = []
    runs = set()
    try:
        for path in args.files:
            found = read_paths(path)
            rows.extend(found)
            runs.update((row["level"], row["check"], row["corner"], row["mode"]) for row in found)
            name = RUN_FILE.search(path)
            if name:
                level, mode, corner, check = name.groups()
                runs.add((level, check, corner, mode))
    except (OSError, ParseError) as error:
        print("path_classes: FAIL %s" % error, file=sys.stderr)
        return 1
    for row in rows:
        row["class"] = classify(row)

    if args.out:
        with open(args.out, "w") as out:
            write_report(rows, runs, args.worst, out)
    else:
        write_report(rows, runs, args.worst, sys.stdout)

    counts = collections.Counter(row["class"] for row in rows)
    print("path_classes: %d endpoints from %d files in %d classes, %d in no class"
          % (len(rows), len(args.files), len(counts), counts["other"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
