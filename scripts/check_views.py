#!/usr/bin/env python3
import argparse
import os
import re
import sys

# axes that carry an input pin's own transition, and the related pin's
TRANSITION_AXES = {"input_net_transition", "related_pin_transition"}
CONSTRAINED_AXIS = "constrained_pin_transition"
LOAD_AXIS = "total_output_net_capacitance"
TOLERANCE = 1e-3


def fail(message):
    print(f"check_views: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# the group bodies that follow a header, braces balanced
def groups(text, pattern):
    for match in re.finditer(pattern, text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                fail(f"unbalanced group at {match.group(0)!r}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def number(text, name, where):
    found = re.search(rf"\b{name} : ([-+0-9.eE]+);", text)
    if not found:
        return None
    try:
        return float(found.group(1))
    except ValueError:
        fail(f"{where}: {name} {found.group(1)!r} is no number")


def read_templates(text, path):
    templates = {}
    for name, body in groups(text, r"lu_table_template\((\w+)\)\s*\{"):
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        indices = dict(re.findall(r'index_(\d)\s*\("([^"]*)"\)', body))
        axes = {}
        for key, variable in variables.items():
            if key not in indices:
                fail(f"{path}: template {name} has variable_{key} and no index_{key}")
            axes[variable] = max(float(value) for value in indices[key].split(","))
        templates[name] = axes
    if not templates:
        fail(f"{path}: no table template")
    return templates


def check(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = open(path).read()
    templates = read_templates(text, path)

    pins = dict(groups(text, r'\bpin\("([^"]+)"\)\s*\{'))
    if not pins:
        fail(f"{path}: no pin")

    # the end of each axis that a pin's transition or load is looked up on
    transition_ends = {}
    load_ends = {}
    for name, body in pins.items():
        for timing_body in (body for _, body in groups(body, r"()timing\(\)\s*\{")):
            # a clock pin's own insertion arcs have no related pin
            related = re.search(r'related_pin : "([^"]+)";', timing_body)
            source = related.group(1) if related else name
            for template in re.findall(r"\b\w+\((\w+)\)\s*\{", timing_body):
                # a scalar table has no axis
                if template == "scalar":
                    continue
                if template not in templates:
                    fail(f"{path}: pin {name} uses the unknown template {template}")
                axes = templates[template]
                for axis, end in axes.items():
                    if axis in TRANSITION_AXES:
                        transition_ends.setdefault(source, []).append(end)
                    elif axis == CONSTRAINED_AXIS:
                        transition_ends.setdefault(name, []).append(end)
                    elif axis == LOAD_AXIS:
                        load_ends.setdefault(name, []).append(end)

    faults = []
    timed = untimed = outputs = 0
    for name, body in pins.items():
        direction = re.search(r"direction : (\w+);", body)
        if not direction:
            fail(f"{path}: pin {name} has no direction")
        if direction.group(1) == "input":
            limit = number(body, "max_transition", f"{path}: {name}")
            if name not in transition_ends:
                untimed += 1
                continue
            timed += 1
            if limit is None:
                faults.append(f"{name}: no max_transition over tables that end at {min(transition_ends[name]):.3f} ps")
            elif limit > min(transition_ends[name]) + TOLERANCE:
                faults.append(f"{name}: max_transition {limit:.3f} ps over its tables' {min(transition_ends[name]):.3f} ps")
        elif direction.group(1) == "output" and name in load_ends:
            outputs += 1
            limit = number(body, "max_capacitance", f"{path}: {name}")
            if limit is None:
                faults.append(f"{name}: no max_capacitance over tables that end at {min(load_ends[name]):.3f} fF")
            elif limit > min(load_ends[name]) + TOLERANCE:
                faults.append(f"{name}: max_capacitance {limit:.3f} fF over its tables' {min(load_ends[name]):.3f} fF")
    print(f"check_views: {path}: {timed} timed inputs, {untimed} inputs with no arc, {outputs} timed outputs, "
          f"{len(faults)} limits beyond their tables")
    for line in faults:
        print(f"  {line}")
    if not timed or not outputs:
        fail(f"{path}: no timed input or output")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    total = sum(len(check(path)) for path in args.views)
    if total:
        fail(f"{total} pin limits beyond their tables")


if __name__ == "__main__":
    main()
