#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ufd_model
import workload

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def hex_lines(words, digits):
    return "".join("%0*x\n" % (digits, word) for word in words)


def stats_lines(index, decoder):
    lines = []
    for step, result in enumerate(decoder.steps):
        stamp = "%d" % result.record.stamp if result.record else "-"
        fields = [
            index,
            step,
            stamp,
            result.iterations,
            sum(result.unions),
            max(result.unions, default=0),
            sum(result.pairs),
            max(result.slotted, default=0),
            result.overflow,
            result.limit,
        ]
        lines.append(" ".join(str(field) for field in fields) + "\n")
    return lines


def case_files(name, segments, window):
    files = {}
    stats = ["window %d\n" % window]
    stats.append("segment step committed iterations unions max_unions pairs max_slotted overflow limit\n")
    for index, segment in enumerate(segments):
        records, decoder = ufd_model.run(segment.beats, segment.distance, window, segment.flush, segment.row_active)
        folder = os.path.join(name, "seg%d" % index)
        config = [segment.distance, len(segment.beats), int(segment.flush), int(segment.row_active), len(records)]
        beats = []
        for record in records:
            beats.extend(record.beats())
        files[os.path.join(folder, "config.hex")] = hex_lines(config, 8)
        files[os.path.join(folder, "syn.hex")] = hex_lines(segment.beats, 32)
        files[os.path.join(folder, "cor.hex")] = hex_lines(beats, 32)
        stats.extend(stats_lines(index, decoder))
    files[os.path.join(name, "stats.txt")] = "".join(stats)
    return files


def all_files(window, names):
    files = {}
    for name in names:
        files.update(case_files(name, workload.CASES[name](), window))
    return files


def existing_files(root, names):
    found = set()
    for name in names:
        for folder, subfolders, filenames in os.walk(os.path.join(root, name)):
            for filename in filenames:
                found.add(os.path.relpath(os.path.join(folder, filename), root))
    return found


def check(files, root, names):
    stale = []
    for path, text in sorted(files.items()):
        full = os.path.join(root, path)
        if not os.path.exists(full):
            stale.append("missing " + path)
            continue
        with open(full) as handle:
            if handle.read() != text:
                stale.append("differs " + path)
    for path in sorted(existing_files(root, names) - set(files)):
        stale.append("extra " + path)
    return stale


def write(files, root):
    for path, text in sorted(files.items()):
        full = os.path.join(root, path)
        os.makedirs(os.path.dirname(full), exist_ok=True)
        with open(full, "w") as handle:
            handle.write(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the decoder test vectors")
    parser.add_argument("--check", action="store_true", help="compare the committed vectors with the generator")
    parser.add_argument("--window", type=int, help="window depth (default: from the RTL package)")
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args(argv)
    window = args.window or ufd_model.read_window()
    names = args.cases or list(workload.CASES)
    for name in names:
        if name not in workload.CASES:
            parser.error("unknown case " + name)
    files = all_files(window, names)
    if not args.check:
        write(files, args.out)
        print("wrote %d files for %d cases at WINDOW %d" % (len(files), len(names), window))
        return 0
    stale = check(files, args.out, names)
    for line in stale:
        print(line)
    if stale:
        print("vectors are stale: run python3 model/make_cases.py")
        return 1
    print("%d files match the generator at WINDOW %d" % (len(files), window))
    return 0


if __name__ == "__main__":
    sys.exit(main())
