#!/usr/bin/env python3
import argparse
import csv
import os
import sys

COLUMNS = ["level", "mode", "corner", "check", "startpoint", "endpoint", "start_port_clock", "end_port_clock",
           "slack_ps"]


def fail(message):
    print(f"path_agreement: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            row = dict(zip(COLUMNS, fields))
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                fail(f"{path}:{number}: slack {row['slack_ps']!r} is no number")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no path")
    return rows


# each clock's mean arrival at the registers, from which port delays count
def read_means(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    means = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number}: {len(fields)} fields, 2 expected")
            try:
                means[fields[0]] = float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: {fields[1]!r} is no number")
    return means


# A port's delay counts from its clock's mean arrival, which in the flat run
# includes the tiles' registers. An earlier reference there moves an input's
# data and an output's required time by the difference.
def reference_shift(row, top_means, flat_means):
    shift = 0.0
    for column, sign in (("start_port_clock", 1.0), ("end_port_clock", -1.0)):
        clock = row[column]
        if clock == "-":
            continue
        if clock not in top_means or clock not in flat_means:
            fail(f"{row['endpoint']}: no mean arrival of {clock}")
        difference = top_means[clock] - flat_means[clock]
        shift += sign * difference if row["check"] == "setup" else -sign * difference
    return shift


# the sign-off's worst slack of each endpoint, with its startpoint, in ns
def read_signoff(path):
    if not os.path.isfile(path):
        return None
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[2] not in ("setup", "hold"):
                continue
            key = (fields[2], fields[5])
            slack = float(fields[4]) * 1000.0
            if key not in found or slack < found[key][0]:
                found[key] = (slack, fields[6])
    return found


def same_register(pin_a, pin_b):
    return pin_a.rsplit("/", 1)[0] == pin_b.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER names")
    parser.add_argument("--signoff", help="the top's sign-off folder")
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["| mode | corner | check | worst in | startpoint | endpoint | top alone | flat | port reference | "
             "difference | sign-off |",
             "|---|---|---|---|---|---|---|---|---|---|---|"]
    over = []
    compared = 0
    for run in args.runs:
        top_means = read_means(os.path.join(args.folder, f"top_{run}.means"))
        flat_means = read_means(os.path.join(args.folder, f"flat_{run}.means"))
        signoff = None
        if args.signoff:
            mode, corner = run.rsplit("_", 1)
            signoff = read_signoff(os.path.join(args.signoff, "timing", mode, corner.upper(), "sta.tsv"))
            if signoff is None:
                fail(f"{run}: the sign-off's sta.tsv is missing")

        # the top's list timed flat, and the flat run's list timed on the top
        pairs = []
        for listed, first, second in (("top", "top", "flat"), ("flat", "flat_own", "top_back")):
            listing = read_paths(os.path.join(args.folder, f"{first}_{run}.tsv"))
            timed = read_paths(os.path.join(args.folder, f"{second}_{run}.tsv"))
            if len(listing) != len(timed):
                fail(f"{run}: {len(listing)} paths in {first}, {len(timed)} in {second}")
            for row, again in zip(listing, timed):
                if (row["check"], row["startpoint"], row["endpoint"]) != \
                        (again["check"], again["startpoint"], again["endpoint"]):
                    fail(f"{run}: {row['endpoint']} and {again['endpoint']} out of step")
                alone, joint = (row, again) if listed == "top" else (again, row)
                pairs.append((listed, alone, joint))

        seen = set()
        for listed, alone, joint in pairs:
            key = (alone["check"], alone["startpoint"], alone["endpoint"])
            if key in seen:
                continue
            seen.add(key)
            shift = reference_shift(alone, top_means, flat_means)
            difference = joint["slack_ps"] - shift - alone["slack_ps"]
            compared += 1
            reading = "not read"
            if signoff is not None:
                entry = signoff.get((alone["check"], alone["endpoint"]))
                if entry is None:
                    reading = "no entry"
                else:
                    reading = f"{entry[0]:.1f}"
                    if not same_register(entry[1], alone["startpoint"]):
                        reading += f" (from {entry[1]})"
            lines.append(f"| {alone['mode']} | {alone['corner']} | {alone['check']} | {listed} | "
                         f"{alone['startpoint']} | {alone['endpoint']} | {alone['slack_ps']:.1f} | "
                         f"{joint['slack_ps']:.1f} | {shift:+.1f} | {difference:+.1f} | {reading} |")
            if abs(difference) > args.tolerance:
                over.append(f"{run} {alone['check']} {alone['startpoint']} -> {alone['endpoint']}: "
                            f"{alone['slack_ps']:.1f} alone, {joint['slack_ps']:.1f} flat, port reference {shift:+.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"path_agreement: {compared} paths compared, {len(over)} differ by more than {args.tolerance} ps")
    for line in over:
        print(f"  {line}")
    if over:
        fail(f"{len(over)} paths differ by more than {args.tolerance} ps")


if __name__ == "__main__":
    main()
