#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [os.path.join(KIT, "lef", name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

TILE_UTILIZATION = (0.47, 0.57)
TILE_ASPECT = (1.8, 2.2)
TOP_CHANNEL_MAX = 12.0
TOP_SPINE = (50.0, 62.0)


def halo_group(side):
    return [f"halo_{side}_o_valid", f"halo_{side}_o_ready", f"halo_{side}_o_data", f"halo_{side}_o_stamp",
            f"halo_{side}_i_valid", f"halo_{side}_i_ready", f"halo_{side}_i_data", f"halo_{side}_i_stamp"]


# the spine's bit order of the tile's pin edge, west to east
TILE_PIN_ORDER = (halo_group("w") + halo_group("n")
                  + ["rst_n", "tile_id", "ctl_valid", "ctl_op", "ctl_dist", "ctl_flush", "syn_filled", "syn_stamp",
                     "syn_events", "sts_done", "sts_odd", "sts_overflow", "sts_error", "clk",
                     "mrg_o_valid", "mrg_o_ready", "mrg_o_type", "mrg_o_data", "mrg_i_valid", "mrg_i_type",
                     "mrg_i_data", "cor_valid", "cor_ready", "cor_stamp", "cor_data", "cor_east", "cor_time",
                     "scan_en", "test_mode", "scan_in", "scan_out"]
                  + halo_group("s") + halo_group("e"))

TOP_LOWER_ROW = ["u_tile_0", "u_tile_1", "u_tile_3", "u_tile_2"]
TOP_UPPER_ROW = ["u_tile_6", "u_tile_7", "u_tile_5", "u_tile_4"]
TOP_SOUTH = ("ahb_", "hclk", "hresetn", "tck", "trst_n", "tms", "tdi", "tdo", "scan_", "test_mode", "clk", "rst_n")
TOP_CHAIN_CLOCKS = {16: "clk", 17: "clk", 18: "hclk", 19: "tck"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = def_sections(text)

    components = {}
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)

    pins = {}
    for entry in sections["PINS"].split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    regions = {}
    for entry in sections["REGIONS"].split(";"):
        match = re.search(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", entry)
        if match:
            numbers = [int(value) / units for value in re.findall(r"-?\d+", match.group(2))]
            regions[match.group(1)] = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
    groups = {}
    for entry in sections["GROUPS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", entry, re.S)
        if match:
            groups[match.group(1)] = (match.group(2).split(), match.group(3))

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             sections["BLOCKAGES"], re.S):
        blockages.append([int(value) / units for value in match.groups()])

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", sections["SPECIALNETS"]))
    core = re.findall(r"ROW \S+ \S+ (-?\d+) (-?\d+)", text)
    return {"die": die, "components": components, "pins": pins, "regions": regions, "groups": groups,
            "blockages": blockages, "special_layers": special_layers, "rows": core, "text": text}


def expand(pins, names):
    bits = []
    for name in names:
        if name in pins:
            bits.append(name)
            continue
        found = []
        for pin in pins:
            match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)
            if match:
                found.append((int(match.group(1)), pin))
        bits += [pin for _, pin in sorted(found)]
    return bits


def cell_area(design, sizes, skip_blocks=True):
    area = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes or master.startswith(("FILLER", "DECAP")):
            continue
        if skip_blocks and (master.startswith("fakeram") or master == "ufd_tile"):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def core_box(design):
    text = design["text"]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    x0 = min(int(r[0]) for r in rows) / units
    y0 = min(int(r[1]) for r in rows) / units
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / units
    y1 = max(int(r[1]) for r in rows) / units + 0.27
    return x0, y0, x1, y1


def row_area(design):
    text = design["text"]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = 0.0
    for x, y, count, _, step_x, _ in re.findall(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
        area += int(count) * int(step_x) / units * 0.27
    return area


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 5:
                chains.append({"in": words[0], "out": words[1], "clock": words[2], "count": int(words[3]),
                               "end": words[4], "members": words[5:]})
    return chains


def routing_settings(level):
    layers = []
    folder = os.path.join("flow", level)
    for name in sorted(os.listdir(folder)):
        if name.endswith(".tcl"):
            with open(os.path.join(folder, name)) as handle:
                layers += re.findall(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", handle.read())
    return layers


def check_chains(failures, design, chains, expected):
    flops = {name for name, (master, *_ ) in design["components"].items() if master.startswith("SDFH")}
    plain = [name for name, (master, *_ ) in design["components"].items() if master.startswith("DFFHQN")]
    failures.check(not plain, f"{len(plain)} flip-flops without a scan twin, such as {plain[:3]}")
    seen = set()
    for chain in chains:
        failures.check(chain["count"] == len(chain["members"]), f"chain {chain['in']}: count {chain['count']} "
                       f"against {len(chain['members'])} members")
        failures.check(chain["end"] == chain["out"], f"chain {chain['in']} ends at {chain['end']}, not {chain['out']}")
        for member in chain["members"]:
            failures.check(member.replace("\\", "") in flops, f"chain {chain['in']}: {member} is no scan flip-flop")
            failures.check(member not in seen, f"{member} stands in two chains")
            seen.add(member)
    ports = [(chain["in"], chain["out"], chain["clock"]) for chain in chains]
    failures.check(ports == expected, f"chains {ports}, expected {expected}")
    return seen


def check_tile(design, sizes, chains):
    failures = Failures()
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    failures.check(TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1], f"aspect {aspect:.2f} outside {TILE_ASPECT}")

    utilization = cell_area(design, sizes) / row_area(design)
    failures.check(TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1],
                   f"utilization {utilization:.3f} outside {TILE_UTILIZATION}")

    # every signal pin on M5 along the north edge, in the spine's bit order
    pins = design["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    order = expand(signals, TILE_PIN_ORDER)
    failures.check(sorted(order) == sorted(signals), f"pin order names {len(order)} of {len(signals)} pins")
    for name in order:
        pin = signals[name]
        failures.check(pin["layer"] == "M5", f"pin {name} on {pin['layer']}, not M5")
        failures.check(pin["y"] is not None and abs(pin["y"] - y1) < 1.0, f"pin {name} off the north edge")
    xs = [signals[name]["x"] for name in order if signals[name]["x"] is not None]
    failures.check(all(a < b for a, b in zip(xs, xs[1:])), "pins out of the spine's bit order")
    supplies = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
    failures.check(supplies and all(pin["layer"] == "M6" for pin in supplies), "supply pins not on M6")

    # each halo bank inside its strip, and each strip on its own side
    core = core_box(design)
    sides = {"n": (3, core[3]), "s": (1, core[1]), "e": (2, core[2]), "w": (0, core[0])}
    for side, (index, edge) in sides.items():
        group = design["groups"].get(f"halo_{side}")
        if not failures.check(group is not None, f"no placement group for halo bank {side}"):
            continue
        boxes = design["regions"].get(group[1], [])
        failures.check(any(abs(box[index] - edge) < 0.5 for box in boxes), f"bank {side} strip not on its edge")
        members = [name.replace("\\", "") for name in group[0]]
        outside = 0
        for name in members:
            _, x, y, _ = design["components"].get(name, (None, None, None, None))
            if x is None or not any(box[0] - 0.01 <= x <= box[2] and box[1] - 0.01 <= y <= box[3] for box in boxes):
                outside += 1
        failures.check(members and outside == 0, f"bank {side}: {outside} of {len(members)} cells outside the strip")

    check_chains(failures, design, chains, [("scan_in[0]", "scan_out[0]", "clk"), ("scan_in[1]", "scan_out[1]", "clk")])
    lengths = [chain["count"] for chain in chains]
    failures.check(lengths and max(lengths) - min(lengths) <= 1, f"chains unbalanced: {lengths}")

    layers = routing_settings("ufd_tile")
    failures.check(layers and all(LAYER_ORDER.index(top) <= LAYER_ORDER.index("M6") for _, top in layers),
                   f"tile routing layers {layers} reach above M6")
    failures.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index("M6") for layer in design["special_layers"]),
                   f"tile grid on {sorted(design['special_layers'])}")
    print(f"ufd_tile: die {width:.3f} x {height:.3f} um, aspect {aspect:.2f}, utilization {100 * utilization:.1f}%, "
          f"{len(order)} pins, chains {lengths}")
    return failures


def check_top(design, sizes, chains):
    failures = Failures()
    x0, y0, x1, y1 = design["die"]
    components = design["components"]
    tile_width, tile_height = sizes["ufd_tile"]

    # two rows of four tiles facing the spine, in slot order
    lower = [components.get(name) for name in TOP_LOWER_ROW]
    upper = [components.get(name) for name in TOP_UPPER_ROW]
    if failures.check(all(lower) and all(upper), "a tile is missing"):
        for name, tile in zip(TOP_LOWER_ROW, lower):
            failures.check(ORIENTATIONS.get(tile[3]) == "R0", f"{name} is {ORIENTATIONS.get(tile[3])}, not R0")
        for name, tile in zip(TOP_UPPER_ROW, upper):
            failures.check(ORIENTATIONS.get(tile[3]) == "MX", f"{name} is {ORIENTATIONS.get(tile[3])}, not MX")
        for row in (lower, upper):
            xs = [tile[1] for tile in row]
            failures.check(xs == sorted(xs), "tiles out of slot order")
            for left, right in zip(xs, xs[1:]):
                channel = right - left - tile_width
                failures.check(0 <= channel <= TOP_CHANNEL_MAX, f"channel of {channel:.2f} um")
        for bottom, top in zip(lower, upper):
            failures.check(abs(bottom[1] - top[1]) < 0.01, "rows not aligned by slot")
        spine = upper[0][2] - (lower[0][2] + tile_height)
        failures.check(TOP_SPINE[0] <= spine <= TOP_SPINE[1], f"spine of {spine:.2f} um")

    # SRAMs at the ends, pins towards the tiles
    rbuf = components.get("u_rbuf/u_macro")
    clog = components.get("u_clog/u_macro")
    if failures.check(rbuf and clog, "an SRAM is missing"):
        failures.check(ORIENTATIONS.get(rbuf[3]) == "MY" and rbuf[1] < lower[0][1], "u_rbuf not west with pins east")
        failures.check(ORIENTATIONS.get(clog[3]) == "R0" and clog[1] > lower[-1][1] + tile_width,
                       "u_clog not east with pins west")

    # pin sides
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name.startswith("syn_"):
            failures.check(abs(pin["x"] - x0) < 1.0, f"{name} off the west edge")
        elif name.startswith("cor_"):
            failures.check(abs(pin["x"] - x1) < 1.0, f"{name} off the east edge")
        elif name.startswith(TOP_SOUTH):
            failures.check(abs(pin["y"] - y0) < 1.0, f"{name} off the south edge")
        failures.check(LAYER_ORDER.index(pin["layer"]) <= LAYER_ORDER.index("M7"), f"{name} on {pin['layer']}")

    # no cell in a channel or over the switched row
    for name, (master, x, y, _) in components.items():
        if x is None or master in ("ufd_tile",) or master.startswith("fakeram"):
            continue
        for box in design["blockages"]:
            if box[0] + 0.01 < x < box[2] - 0.01 and box[1] + 0.01 < y < box[3] - 0.01:
                failures.items.append(f"{name} stands in a blockage")
                break

    expected = [(f"scan_in[{index}]", f"scan_out[{index}]", clock) for index, clock in TOP_CHAIN_CLOCKS.items()]
    check_chains(failures, design, chains, expected)

    layers = routing_settings("ufd_top")
    failures.check(layers and all(LAYER_ORDER.index(top) <= LAYER_ORDER.index("M7") for _, top in layers),
                   f"top routing layers {layers} reach above M7")
    failures.check({"M8", "M9"} <= design["special_layers"], "no M8 and M9 grid")
    utilization = cell_area(design, sizes) / row_area(design)
    print(f"ufd_top: die {x1 - x0:.3f} x {y1 - y0:.3f} um, row utilization {100 * utilization:.1f}%, "
          f"chains {[chain['count'] for chain in chains]}")
    return failures


def damage(source, target):
    """A copy with the first two pins of the tile's order trading places."""
    with open(source) as handle:
        text = handle.read()
    design = read_def(source)
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    first, second = expand(signals, TILE_PIN_ORDER)[:2]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    spots = {}
    for name in (first, second):
        spots[name] = f"( {round(signals[name]['x'] * units)} {round(signals[name]['y'] * units)} )"
    pattern = re.compile(r"(- (\S+) \+ NET.*?(?:PLACED|FIXED|FIRM) )(\(\s*-?\d+\s+-?\d+\s*\))", re.S)

    def swap(match):
        name = match.group(2).replace("\\", "")
        if name == first:
            return match.group(1) + spots[second]
        if name == second:
            return match.group(1) + spots[first]
        return match.group(0)
    with open(target, "w") as handle:
        handle.write(pattern.sub(swap, text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["ufd_tile", "ufd_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-lef", default="build/ufd_tile/ufd_tile.lef")
    parser.add_argument("--damage", help="check a damaged copy written here instead, which must fail")
    parser.add_argument("--expect-failure", action="store_true")
    arguments = parser.parse_args()

    def_file = arguments.def_file
    if arguments.damage:
        damage(def_file, arguments.damage)
        def_file = arguments.damage
    lefs = CELL_LEFS + ([arguments.tile_lef] if arguments.level == "ufd_top" else [])
    sizes = read_lef_sizes(lefs)
    design = read_def(def_file)
    chains = read_chains(arguments.chains)
    failures = (check_tile if arguments.level == "ufd_tile" else check_top)(design, sizes, chains)

    for item in failures.items[:40]:
        print(f"FAIL {item}")
    if len(failures.items) > 40:
        print(f"FAIL and {len(failures.items) - 40} more")
    failed = bool(failures.items)
    print(f"{arguments.level}: {'failed' if failed else 'passed'} ({len(failures.items)} failures)")
    if arguments.expect_failure:
        print("the damaged copy was " + ("refused, as it must be" if failed else "accepted: the check is blind"))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
