#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor

KIT = "/opt/pdk/asap7"
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
THRESHOLD_VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_FAMILIES = ("SIMPLE_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                    "SEQ_{vt}_{corner}_nldm_220123.lib")
CORNERS = ("SS", "TT", "FF")
MEASUREMENT = re.compile(r"^(\w+)\s*=\s*([-+]?[0-9.]+(?:[eE][-+]?\d+)?)", re.M)

# arrivals, slews and loads of the AND gates on the worst setup path at SS, as the timer reports them, with the
# loads of cases 2 and 3 known to about 0.1 fF
SWITCHING_CASES = (
    {"case": 1, "cell": "AND3x1_ASAP7_75t_L", "arrivals": {"A": 1252.4, "B": 1239.5, "C": 1233.4},
     "slew": 36.3, "load": 1.27, "timer_delay": "34.5", "timer_extra": "+6.3", "fall": False},
    {"case": 2, "cell": "AND5x1_ASAP7_75t_L",
     "arrivals": {"A": 1295.3, "B": 1230.3, "C": 1247.6, "D": 1211.4, "E": 1239.7},
     "slew": 24.0, "load": 2.1, "timer_delay": "about 51", "timer_extra": "+10.3 to +10.9", "fall": True},
    {"case": 3, "cell": "AND5x1_ASAP7_75t_L",
     "arrivals": {"A": 1357.0, "B": 1299.8, "C": 1258.3, "D": 1237.4, "E": 1226.2},
     "slew": 37.0, "load": 1.5, "timer_delay": "about 51", "timer_extra": "+10.7", "fall": True},
    {"case": 4, "cell": "AND5x1_ASAP7_75t_R",
     "arrivals": {"A": 1418.9, "B": 1389.2, "C": 1389.8, "D": 1386.7, "E": 1345.2},
     "slew": 30.2, "load": 1.33, "timer_delay": "about 64", "timer_extra": "+9.9", "fall": True},
)
GAPS = (0, 5, 10, 20, 30, 50)
LATE_PIN = "A"
OUTPUT_PIN = "Y"
AGREEMENT = 0.10

# the flop's clock pin drives a plain inverter (M0 and M12), whose drain node is probed
NOISE_CELLS = ("INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_R:CLK:N_M0_s")


class Failure(Exception):
    pass


def threshold_vt(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        raise Failure(f"{cell} is not an ASAP7 7.5-track cell name")
    return match.group(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


class Netlists:
    def __init__(self, kit, folder):
        self.kit = kit
        self.folder = folder
        self.sources = {}
        self.ports = {}
        self.lock = threading.Lock()

    def subcircuits(self, vt):
        if vt not in self.sources:
            text = read_text(os.path.join(self.kit, "netlist", f"asap7sc7p5t_28_{vt}.sp"))
            blocks = {}
            for match in re.finditer(r"^\.subckt\s+(\S+)[^\n]*\n.*?^\.ends\b[^\n]*", text, re.S | re.M | re.I):
                blocks[match.group(1)] = match.group(0)
            if not blocks:
                raise Failure(f"no subcircuits in the {vt} netlist")
            self.sources[vt] = blocks
        return self.sources[vt]

    def write(self, cell):
        with self.lock:
            return self.write_once(cell)

    def write_once(self, cell):
        path = os.path.join(self.folder, f"{cell}.sp")
        if cell in self.ports:
            return path, self.ports[cell]
        blocks = self.subcircuits(threshold_vt(cell))
        if cell not in blocks:
            raise Failure(f"cell {cell} is not in the kit's netlist")
        parasitics = [name for name in blocks if name.startswith(f"PM_{cell}%")]
        lines = []
        devices = 0
        for name in parasitics + [cell]:
            for line in blocks[name].splitlines():
                # extraction coordinates follow a dollar sign, which ngspice does not take as a comment
                line = re.sub(r"\s\$.*$", "", line)
                if line.startswith("*") or line.strip() in ("", "+"):
                    continue
                if re.match(r"M\w*\s", line):
                    # the OSDI model needs an N instance name and has no W parameter
                    line = "N" + re.sub(r"\sW=\S+", "", line)
                    devices += 1
                lines.append(line)
        if devices == 0:
            raise Failure(f"cell {cell} has no transistors in the kit's netlist")
        ports = blocks[cell].splitlines()[0].split()[2:]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        self.ports[cell] = ports
        return path, ports


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, name, args=None):
        return [group for group in self.groups if group.name == name and (args is None or group.args == args)]

    def number(self, name):
        if name not in self.attributes:
            raise Failure(f"Liberty group {self.name} ({self.args}) has no {name}")
        try:
            return float(self.attributes[name])
        except ValueError:
            raise Failure(f"Liberty attribute {name} is '{self.attributes[name]}', not a number")


# a simple attribute may end at the line's end without a semicolon, as the area of some kit cells does
LIBERTY_TOKEN = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*([{;])"
                           r"|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*?)[ \t]*[;\n]"
                           r"|(\}))", re.S)


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"cannot parse Liberty text near '{text[position:position + 40].strip()}'")
            break
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                raise Failure("unbalanced braces in Liberty text")
        elif match.group(1):
            args = match.group(2).strip()
            if match.group(3) == "{":
                group = Group(match.group(1), args.strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(match.group(1), args)
        else:
            stack[-1].attributes[match.group(4)] = match.group(5).strip('"')
    return root


def block_at(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise Failure("unbalanced braces in Liberty file")


class Liberty:
    def __init__(self, path, text, match):
        library = re.search(r"^\s*library\s*\([^)]*\)\s*\{", text, re.M)
        first_cell = re.search(r"^\s*cell\s*\(", text, re.M)
        if not library or not first_cell or first_cell.start() < library.end():
            raise Failure(f"{path}: no library group before the first cell")
        header = parse_liberty(text[library.end():first_cell.start()])
        self.path = path
        self.header = header
        self.cell = parse_liberty(block_at(text, match.start())).groups[0]
        self.vdd = header.number("nom_voltage")
        self.temperature = header.number("nom_temperature")
        self.slew_derate = header.number("slew_derate_from_library")

    def threshold(self, kind, edge):
        return self.header.number(f"{kind}_threshold_pct_{edge}") / 100.0

    def slew_levels(self, edge):
        return (self.header.number(f"slew_lower_threshold_pct_{edge}") / 100.0,
                self.header.number(f"slew_upper_threshold_pct_{edge}") / 100.0)

    def timing(self, pin, related):
        for output in self.cell.find("pin", pin):
            for arc in output.find("timing"):
                if arc.attributes.get("related_pin") == related and "when" not in arc.attributes:
                    return arc
        raise Failure(f"{self.path}: no timing arc {related} to {pin} in {self.cell.args}")

    def lookup(self, pin, related, table, slew, load):
        groups = self.timing(pin, related).groups
        matches = [group for group in groups if group.name == table]
        if len(matches) != 1:
            raise Failure(f"{self.path}: {self.cell.args} {related} to {pin} has {len(matches)} {table} tables")
        return bilinear(matches[0], slew, load)

    def driver_waveform(self, edge, slew):
        for group in self.header.find("normalized_driver_waveform"):
            if group.attributes.get("driver_waveform_name", "").endswith(f":{edge}"):
                slews = numbers(group.attributes["index_1"])
                levels = numbers(group.attributes["index_2"])
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", group.attributes["values"])]
                row = section(slews, slew)
                fraction = (slew - slews[row]) / (slews[row + 1] - slews[row])
                times = [low + fraction * (high - low) for low, high in zip(rows[row], rows[row + 1])]
                return list(zip(times, levels))
        raise Failure(f"{self.path}: no normalized driver waveform for {edge}")


def numbers(text):
    try:
        return [float(value) for value in text.strip().strip('"').split(",")]
    except ValueError:
        raise Failure(f"cannot read Liberty numbers '{text[:60]}'")


def section(index, value):
    # the timer extrapolates from the outer two points, so the outer sections are used past the ends
    for position in range(len(index) - 2):
        if value < index[position + 1]:
            return position
    return len(index) - 2


def bilinear(table, slew, load):
    slews = numbers(table.attributes["index_1"])
    loads = numbers(table.attributes["index_2"])
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", table.attributes["values"])]
    i = section(slews, slew)
    j = section(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - x) * (1 - y) * rows[i][j] + x * (1 - y) * rows[i + 1][j] + (1 - x) * y * rows[i][j + 1]
            + x * y * rows[i + 1][j + 1])


def liberty_for(cell, corner, cache):
    key = (cell, corner)
    if key not in cache:
        vt = THRESHOLD_VT[threshold_vt(cell)]
        for family in LIBERTY_FAMILIES:
            path = os.path.join(LIBERTY_DIR, "asap7sc7p5t_" + family.format(vt=vt, corner=corner))
            if not os.path.exists(path):
                raise Failure(f"{path} is missing")
            text = read_text(path)
            match = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text, re.M)
            if match:
                cache[key] = Liberty(path, text, match)
                break
        else:
            raise Failure(f"no {corner} Liberty file holds {cell}")
    return cache[key]


def interpolate(xs, ys, x):
    for position in range(len(xs) - 1):
        if xs[position] <= x <= xs[position + 1]:
            fraction = (x - xs[position]) / (xs[position + 1] - xs[position])
            return ys[position] + fraction * (ys[position + 1] - ys[position])
    raise Failure(f"level {x} is outside the input waveform")


def source(name, node, stimulus, liberty):
    # a stimulus is a held level in volts, or (rising, threshold crossing in ps, waveform as (ps, fraction) pairs)
    if not isinstance(stimulus, tuple):
        return f"{name} {node} 0 {stimulus:g}"
    rising, crossing, waveform = stimulus
    vdd = liberty.vdd
    threshold = liberty.threshold("input", "rise" if rising else "fall")
    times = [time for time, _ in waveform]
    fractions = [fraction for _, fraction in waveform]
    # a falling waveform's fractions are of the swing completed
    start = crossing - interpolate(fractions, times, threshold if rising else 1.0 - threshold)
    if start <= 0:
        raise Failure(f"{name} would start before time zero")
    points = [(0.0, 0.0 if rising else vdd)]
    for time, fraction in waveform:
        points.append((start + time, (fraction if rising else 1.0 - fraction) * vdd))
    return f"{name} {node} 0 PWL(" + " ".join(f"{time:.4f}p {level:.5f}" for time, level in points) + ")"


def linear_waveform(liberty, edge):
    low, high = liberty.slew_levels(edge)
    return [(0.0, 0.0), (1.0 / (high - low), 1.0)]


def run_ngspice(folder, deck, names):
    os.makedirs(folder, exist_ok=True)
    # ngspice starts two model threads by default, and several runs at once then spin against each other
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"set num_threads=1\nosdi {os.path.join(KIT, 'models', 'osdi', 'bsimcmg.osdi')}\n")
    with open(os.path.join(folder, "deck.sp"), "w") as handle:
        handle.write(deck)
    try:
        result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{folder}: ngspice did not run: {error}")
    log = result.stdout + result.stderr
    with open(os.path.join(folder, "ngspice.log"), "w") as handle:
        handle.write(log)
    errors = [line.strip() for line in log.splitlines() if re.search(r"^\s*error\b|\bmeas\b.*\bfailed", line, re.I)]
    if result.returncode != 0 or errors:
        raise Failure(f"{folder}: ngspice exit {result.returncode}: " + "; ".join(errors[:3]))
    values = {name.lower(): float(value) for name, value in MEASUREMENT.findall(log)}
    missing = [name for name in names if name not in values]
    if missing:
        raise Failure(f"{folder}: measurement {', '.join(missing)} missing from the ngspice log")
    return {name: values[name] for name in names}


def deck_start(title, corner, netlist, liberty):
    return [title,
            f".include {os.path.join(KIT, 'models', 'ngspice', f'7nm_{corner}.pm')}",
            f".include {netlist}",
            f".temp {liberty.temperature:g}",
            # the flop's operating point at TT converges with KLU only
            ".option klu",
            f"vsupply vdd 0 {liberty.vdd:g}",
            "vground vss 0 0"]


def transient(netlists, liberty, case, stimuli, reference, folder):
    cell = case["cell"]
    netlist, ports = netlists.write(cell)
    vdd = liberty.vdd
    rising = stimuli[reference][0]
    edge = "rise" if rising else "fall"
    low, high = liberty.slew_levels(edge)
    first, second = (low, high) if rising else (high, low)
    stop = max(stimulus[1] for stimulus in stimuli.values() if isinstance(stimulus, tuple)) + 400.0
    lines = deck_start(f"{cell} case {case['case']}", "SS", netlist, liberty)
    nodes = []
    for port in ports:
        if port.upper() in ("VDD", "VSS"):
            nodes.append(port.lower())
        elif port == OUTPUT_PIN:
            nodes.append("y")
        elif port in stimuli:
            lines.append(source(f"vin_{port.lower()}", f"in_{port.lower()}", stimuli[port], liberty))
            nodes.append(f"in_{port.lower()}")
        else:
            raise Failure(f"{cell} port {port} has no stimulus")
    lines += [f"xcell {' '.join(nodes)} {cell}",
              f"cload y 0 {case['load']:g}f",
              f".tran 0.1p {stop:.1f}p 0 0.1p",
              f".meas tran delay trig v(in_{reference.lower()}) val={liberty.threshold('input', edge) * vdd:.5f} "
              f"{edge}=1 targ v(y) val={liberty.threshold('output', edge) * vdd:.5f} {edge}=1",
              f".meas tran slew trig v(y) val={first * vdd:.5f} {edge}=1 targ v(y) val={second * vdd:.5f} {edge}=1",
              ".end"]
    values = run_ngspice(folder, "\n".join(lines) + "\n", ("delay", "slew"))
    # the tables hold the threshold-to-threshold time divided by the library's slew derate
    return values["delay"] * 1e12, values["slew"] * 1e12 / liberty.slew_derate


def switching_runs(case, liberty):
    arrivals = case["arrivals"]
    others = [pin for pin in arrivals if pin != LATE_PIN]
    nearest = max(others, key=lambda pin: arrivals[pin])
    earliest = min(others, key=lambda pin: arrivals[pin])
    late = 60.0 + arrivals[LATE_PIN] - arrivals[earliest]
    offsets = {pin: late - arrivals[LATE_PIN] + arrivals[pin] for pin in arrivals}
    slew = case["slew"] * liberty.slew_derate
    shapes = {edge: liberty.driver_waveform(edge, case["slew"]) for edge in ("rise", "fall")}
    ramp = [(time * slew, fraction) for time, fraction in linear_waveform(liberty, "rise")]

    def stimuli(times, rising=True, shape=None):
        # pins that do not switch are held high, the non-controlling level of an AND gate
        waveform = shape or shapes["rise" if rising else "fall"]
        return {pin: (rising, times[pin], waveform) if pin in times else liberty.vdd for pin in arrivals}

    together = {pin: late for pin in arrivals}
    runs = [("rise", "alone", None, LATE_PIN, stimuli({LATE_PIN: late})),
            ("rise", "alone, linear ramp", None, LATE_PIN, stimuli({LATE_PIN: late}, shape=ramp)),
            ("rise", "path offsets", None, LATE_PIN, stimuli(offsets)),
            ("rise", "all together", None, LATE_PIN, stimuli(together))]
    for gap in GAPS:
        runs.append(("rise", f"{nearest} earlier by", gap, LATE_PIN, stimuli({LATE_PIN: late, nearest: late - gap})))
    if case["fall"]:
        runs += [("fall", "alone", None, LATE_PIN, stimuli({LATE_PIN: late}, rising=False)),
                 ("fall", f"{earliest} alone", None, earliest, stimuli({earliest: late}, rising=False)),
                 ("fall", "path offsets", None, earliest, stimuli(offsets, rising=False)),
                 ("fall", "all together", None, LATE_PIN, stimuli(together, rising=False))]
    return runs


def run_switching(netlists, out_folder, pool):
    cache = {}
    jobs = []
    for case in SWITCHING_CASES:
        liberty = liberty_for(case["cell"], "SS", cache)
        for edge, label, gap, reference, stimuli in switching_runs(case, liberty):
            name = f"case{case['case']}_{edge}_" + re.sub(r"[^a-z0-9]+", "_", label.lower()).strip("_")
            if gap is not None:
                name += f"_{gap}"
            folder = os.path.join(out_folder, "runs", name)
            job = pool.submit(transient, netlists, liberty, case, stimuli, reference, folder)
            jobs.append({"case": case, "liberty": liberty, "edge": edge, "run": label, "gap": gap,
                         "reference": reference, "job": job})
    failures = []
    for row in jobs:
        try:
            row["delay"], row["slew"] = row.pop("job").result()
        except Failure as error:
            failures.append(str(error))
    if failures:
        raise Failure("\n".join(failures))
    return jobs


def report_switching(rows, out_folder):
    alone = {}
    for row in rows:
        if row["run"].endswith("alone"):
            alone[(row["case"]["case"], row["edge"], row["reference"])] = row
    checks = []
    failures = []
    for row in rows:
        case = row["case"]
        if not row["run"].startswith(("alone", f"{row['reference']} alone")):
            continue
        table = "cell_rise" if row["edge"] == "rise" else "cell_fall"
        transition = "rise_transition" if row["edge"] == "rise" else "fall_transition"
        library_delay = row["liberty"].lookup(OUTPUT_PIN, row["reference"], table, case["slew"], case["load"])
        library_slew = row["liberty"].lookup(OUTPUT_PIN, row["reference"], transition, case["slew"], case["load"])
        error = row["delay"] / library_delay - 1.0
        checks.append((case, row, library_delay, library_slew, error))
        if row["run"] != "alone, linear ramp" and abs(error) > AGREEMENT:
            failures.append(f"case {case['case']} {row['reference']} {row['edge']}: simulated delay "
                            f"{row['delay']:.1f} ps is {100 * error:+.1f}% from the Liberty's {library_delay:.1f} ps")

    with open(os.path.join(out_folder, "liberty_check.tsv"), "w") as handle:
        handle.write("case\tcell\tpin\tedge\twaveform\tslew_ps\tload_ff\tliberty_delay_ps\tspice_delay_ps\t"
                     "delay_error_pct\tliberty_slew_ps\tspice_slew_ps\ttimer_delay_ps\n")
        for case, row, library_delay, library_slew, error in checks:
            waveform = "linear ramp" if "linear" in row["run"] else "driver waveform"
            timer = case["timer_delay"] if row["edge"] == "rise" and row["reference"] == LATE_PIN else ""
            handle.write(f"{case['case']}\t{case['cell']}\t{row['reference']}\t{row['edge']}\t{waveform}\t"
                         f"{case['slew']:g}\t{case['load']:g}\t{library_delay:.1f}\t{row['delay']:.1f}\t"
                         f"{100 * error:+.1f}\t{library_slew:.1f}\t{row['slew']:.1f}\t{timer}\n")

    with open(os.path.join(out_folder, "switching.tsv"), "w") as handle:
        handle.write("case\tcell\tedge\trun\tgap_ps\tfrom_pin\tdelay_ps\tslew_ps\tchange_ps\ttimer_extra_ps\n")
        for row in rows:
            case = row["case"]
            base = alone[(case["case"], row["edge"], row["reference"])]
            change = row["delay"] - base["delay"]
            gap = "" if row["gap"] is None else f"{row['gap']}"
            extra = case["timer_extra"] if row["edge"] == "rise" and row["run"] == "path offsets" else ""
            handle.write(f"{case['case']}\t{case['cell']}\t{row['edge']}\t{row['run']}\t{gap}\t{row['reference']}\t"
                         f"{row['delay']:.1f}\t{row['slew']:.1f}\t{change:+.1f}\t{extra}\n")
    return failures


def dc_sweep(netlists, corner, spec, out_folder):
    cell, _, rest = spec.partition(":")
    pin, _, probe = rest.partition(":")
    pin = pin or "A"
    probe = probe or OUTPUT_PIN
    netlist, ports = netlists.write(cell)
    liberty = liberty_for(cell, corner, {})
    vdd = liberty.vdd
    if pin not in ports:
        raise Failure(f"{cell} has no input {pin}")
    lines = deck_start(f"{cell} {corner} transfer", corner, netlist, liberty)
    lines.append("vsweep in 0 0")
    nodes = []
    for port in ports:
        if port.upper() in ("VDD", "VSS"):
            nodes.append(port.lower())
        elif port == pin:
            nodes.append("in")
        elif port == probe or port in ("Y", "QN", "Q"):
            nodes.append(f"out_{port.lower()}")
        else:
            # other inputs are tied low, which leaves an inverter stage or a flop's clock stage unaffected
            nodes.append("vss")
    output = f"v(out_{probe.lower()})" if probe in ports else f"v(xcell.{probe.lower()})"
    # the flop's sweep stalls where its latches change state unless a step may take more iterations
    lines += [f"xcell {' '.join(nodes)} {cell}",
              ".option itl2=1000",
              f".dc vsweep 0 {vdd:g} 0.0005",
              ".control",
              "run",
              f"let gain = deriv({output})",
              "meas dc vil when gain=-1 cross=1",
              "meas dc vih when gain=-1 cross=last",
              f"meas dc voh find {output} when gain=-1 cross=1",
              f"meas dc vol find {output} when gain=-1 cross=last",
              f"meas dc vm when {output}=v(in) cross=1",
              f"meas dc top max {output}",
              f"meas dc bottom min {output}",
              "meas dc peak min gain",
              ".endc",
              ".end"]
    folder = os.path.join(out_folder, "runs", "dc_" + re.sub(r"\W+", "_", spec) + f"_{corner}")
    values = run_ngspice(folder, "\n".join(lines) + "\n", ("vil", "vih", "voh", "vol", "vm", "top", "bottom", "peak"))
    values.update(cell=cell, corner=corner, vdd=vdd, temperature=liberty.temperature, probe=probe)
    order = (0 <= values["vil"] < values["vm"] < values["vih"] <= vdd and values["vol"] < values["voh"])
    if not order:
        raise Failure(f"{folder}: unity-gain points out of order ({values})")
    return values


def run_noise(netlists, out_folder, pool, specs):
    jobs = [pool.submit(dc_sweep, netlists, corner, spec, out_folder) for spec in specs for corner in CORNERS]
    rows = []
    failures = []
    for job in jobs:
        try:
            rows.append(job.result())
        except Failure as error:
            failures.append(str(error))
    if failures:
        raise Failure("\n".join(dict.fromkeys(failures)))
    with open(os.path.join(out_folder, "noise_margins.tsv"), "w") as handle:
        handle.write("cell\tcorner\tvdd\tvil\tvih\tvol\tvoh\tnml\tnmh\tnml_frac\tnmh_frac\n")
        for row in rows:
            row["nml"] = row["vil"] - row["vol"]
            row["nmh"] = row["voh"] - row["vih"]
            handle.write(f"{row['cell']}\t{row['corner']}\t{row['vdd']:g}\t{row['vil']:.4f}\t{row['vih']:.4f}\t"
                         f"{row['vol']:.4f}\t{row['voh']:.4f}\t{row['nml']:.4f}\t{row['nmh']:.4f}\t"
                         f"{row['nml'] / row['vdd']:.3f}\t{row['nmh'] / row['vdd']:.3f}\n")
    return rows


def main():
    parser = argparse.ArgumentParser(description="simulate kit cells with ngspice: inputs switching together on "
                                                 "the worst setup path's AND gates, and receiver noise margins")
    parser.add_argument("--out", required=True, help="folder for decks, logs and tables")
    parser.add_argument("--part", choices=("all", "switching", "noise"), default="all")
    parser.add_argument("--noise-cells", default=",".join(NOISE_CELLS),
                        help="comma-separated CELL[:INPUT[:OUTPUT]], OUTPUT a port or a node inside the cell")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # each deck runs in its own folder, beside its .spiceinit, so every path in it is absolute
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "netlists"), exist_ok=True)
    netlists = Netlists(KIT, os.path.join(out, "netlists"))

    # a failed run must not leave an earlier run's tables behind for other scripts to read
    tables = {"switching": ("switching.tsv", "liberty_check.tsv"), "noise": ("noise_margins.tsv",)}
    for part, names in tables.items():
        if args.part in ("all", part):
            for name in names:
                if os.path.exists(os.path.join(out, name)):
                    os.remove(os.path.join(out, name))
    failures = []
    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            if args.part in ("all", "switching"):
                rows = run_switching(netlists, out, pool)
                failures += report_switching(rows, out)
                for row in rows:
                    gap = "" if row["gap"] is None else f" {row['gap']} ps"
                    print(f"case {row['case']['case']} {row['case']['cell']} {row['edge']} {row['run']}{gap}: "
                          f"delay {row['delay']:.1f} ps, slew {row['slew']:.1f} ps")
            if args.part in ("all", "noise"):
                specs = [spec for spec in args.noise_cells.split(",") if spec]
                for row in run_noise(netlists, out, pool, specs):
                    print(f"{row['cell']} {row['corner']} {row['vdd']:g} V {row['temperature']:g} C: "
                          f"VIL {row['vil']:.3f} VIH {row['vih']:.3f} VOL {row['vol']:.3f} VOH {row['voh']:.3f} "
                          f"VM {row['vm']:.3f} NML {row['nml']:.3f} NMH {row['nmh']:.3f} peak gain {row['peak']:.1f}")
    except Failure as error:
        print(f"cell_spice: {error}", file=sys.stderr)
        return 1
    for failure in failures:
        print(f"cell_spice: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
