#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import make_cases
import ufd_model
import workload

# sequence i is random_workload(15, 0.05, 40, SEED + i)
SEED = 1500000
DISTANCE = 15
DENSE = 0.05
LIMIT = 900
BIN = 25
FLOOR = 800

# Windows of one shape share their graph, which decoding only reads. Building
# it anew at every step took a third of the model's time.
graphs = {}
build_graph = ufd_model.Graph


def shared_graph(distance, window, filled, flush, row_active=True):
    key = (distance, window, tuple(filled), flush, row_active)
    if key not in graphs:
        graphs[key] = build_graph(distance, window, filled, flush, row_active)
    return graphs[key]


ufd_model.Graph = shared_graph


def decode(arguments):
    index, seed_base, rounds, window, hardest_floor, distance = arguments
    beats = workload.random_workload(distance, DENSE, rounds, seed_base + index).beats
    records, decoder = ufd_model.run(beats, distance, window, flush=False, row_active=True)
    hardest = max(step.iterations for step in decoder.steps)
    if hardest < hardest_floor:
        return index, hardest, None

    # segment files as make_cases writes them, stats without the segment field
    config = [distance, len(beats), 0, 1, len(records)]
    corrections = [beat for record in records for beat in record.beats()]
    files = {
        "config.hex": make_cases.hex_lines(config, 8),
        "syn.hex": make_cases.hex_lines(beats, 32),
        "cor.hex": make_cases.hex_lines(corrections, 32),
    }
    stats = [line.split(" ", 1)[1] for line in make_cases.stats_lines(0, decoder)]
    return index, hardest, (len(beats), files, stats)


def histogram(values):
    return ", ".join("%d: %d" % item for item in sorted(collections.Counter(values).items()))


def generate(args):
    window = args.window or ufd_model.read_window()
    start = time.time()
    if args.distances:
        # every sequence of each distance kept, one folder a distance
        distances = [int(text) for text in args.distances.split(",")]
        jobs = [(index, args.seed + 1000 * distance, args.rounds, window, 0, distance)
                for distance in distances for index in range(args.sequences)]
        args.folders = len(distances)
    else:
        jobs = [(index, args.seed, args.rounds, window, args.hardest, DISTANCE) for index in range(args.sequences)]
    hardest_all = []
    selected = []
    with multiprocessing.Pool(args.jobs) as pool:
        for position, (index, hardest, found) in enumerate(pool.imap(decode, jobs, chunksize=4)):
            hardest_all.append(hardest)
            if found:
                selected.append((position, jobs[position][1] + index, hardest, found))
    elapsed = time.time() - start

    # stale folders would add their segments to the next run
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if re.fullmatch(r"tail\d+", name):
            shutil.rmtree(os.path.join(args.out, name))

    # selected sequences dealt round-robin over the folders
    table = []
    stats = collections.defaultdict(list)
    for rank, (position, seed, hardest, (beats, files, rows)) in enumerate(selected):
        if args.distances:
            folder = "tail%d" % (position // args.sequences)
            segment = position % args.sequences
        else:
            folder = "tail%d" % (rank % args.folders)
            segment = rank // args.folders
        path = os.path.join(args.out, folder, "seg%d" % segment)
        os.makedirs(path)
        for name, text in files.items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write(text)
        stats[folder].extend("%d %s" % (segment, row) for row in rows)
        table.append("%s %d %d %d %d\n" % (folder, segment, seed, beats, hardest))
    for folder in ["tail%d" % k for k in range(args.folders)]:
        os.makedirs(os.path.join(args.out, folder), exist_ok=True)
        with open(os.path.join(args.out, folder, "stats.txt"), "w") as handle:
            handle.write("window %d\n" % window)
            handle.write("segment step committed iterations unions max_unions pairs max_slotted overflow limit\n")
            handle.writelines(stats[folder])

    if args.distances:
        seeds = "sequence i at distance d from seed %d + 1000 d + i" % args.seed
        shape = "at d = %s, one folder each" % args.distances
    else:
        seeds = "sequence i from seed %d + i" % args.seed
        shape = "at d = %d" % DISTANCE
    summary = [
        "seed base %d, %s\n" % (args.seed, seeds),
        "sequences %d of %d rounds %s, p = %.2f, window %d, each from a clear window\n"
        % (args.sequences, args.rounds, shape, DENSE, window),
        "selected %d with a hardest window of %d or more iterations, in %d folders\n"
        % (len(selected), 0 if args.distances else args.hardest, args.folders),
        "hardest window, all sequences: %s\n" % histogram(hardest_all),
        "hardest window, selected: %s\n" % histogram(item[2] for item in selected),
        "model %.1f s with %d workers\n" % (elapsed, args.jobs),
        "folder segment seed beats hardest\n",
    ]
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.writelines(summary + table)
    sys.stdout.writelines(summary[:-1])
    return 0


def read_table(path):
    table = collections.defaultdict(dict)
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = lines.index("folder segment seed beats hardest") + 1
    for line in lines[start:]:
        folder, segment, seed, beats, hardest = line.split()
        table[folder][int(segment)] = (int(seed), int(beats))
    return table


def collect(args):
    summary = os.path.join(args.out, "summary.txt")
    if not os.path.exists(summary):
        print("FAIL %s is missing" % summary)
        return 1
    table = read_table(summary)
    faults = []
    sequences = 0
    rounds = 0
    over = 0
    longest = []
    for folder in ["tail%d" % k for k in range(args.folders)]:
        log = os.path.join(args.logs, folder + ".log")
        if not os.path.exists(log):
            faults.append("%s is missing" % log)
            continue
        with open(log) as handle:
            text = handle.read()
        window = re.search(r"^run dense late, .*, WINDOW (\d+)$", text, re.M)
        verdict = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
        if not window or not verdict:
            faults.append("%s lacks its %s line" % (log, "BENCH" if window else "WINDOW"))
            continue
        if verdict[-1] != "PASS":
            faults.append("%s: BENCH FAIL" % log)
        over += len(re.findall(r"ERROR rounds: segment \d+ beat \d+: \d+ cycles .* exceeds", text))

        # segment lines against the table
        found = {}
        for segment, beats, cycles in re.findall(r"^segment (\d+): (\d+) beats at d = \d+, longest (\d+) cycles$",
                                                 text, re.M):
            found[int(segment)] = (int(beats), int(cycles))
        for segment, (seed, beats) in sorted(table[folder].items()):
            if segment not in found:
                faults.append("%s: no line for segment %d (seed %d)" % (log, segment, seed))
                continue
            if found[segment][0] != beats:
                faults.append("%s: segment %d ran %d beats of %d" % (log, segment, found[segment][0], beats))
            sequences += 1
            rounds += found[segment][0] - (int(window.group(1)) - 1)
            longest.append((found[segment][1], seed, folder, segment))

    print("sequences run %d, rounds checked %d" % (sequences, rounds))
    if longest:
        cycles, seed, folder, segment = max(longest)
        print("worst round %d cycles, seed %d (%s segment %d)" % (cycles, seed, folder, segment))
    print("rounds over %d cycles: %d, in %d sequences" % (LIMIT, over, sum(1 for item in longest if item[0] > LIMIT)))
    print("longest round of each sequence, by %d-cycle bins:" % BIN)
    bins = collections.Counter((item[0] - FLOOR - 1) // BIN for item in longest if item[0] > FLOOR)
    print("  %4d or less  %d" % (FLOOR, sum(1 for item in longest if item[0] <= FLOOR)))
    for step in range(max(bins, default=-1) + 1):
        low = FLOOR + 1 + BIN * step
        print("  %4d to %4d  %d" % (low, low + BIN - 1, bins[step]))
    if over or any(item[0] > LIMIT for item in longest):
        faults.append("rounds exceed %d cycles" % LIMIT)
    if sequences == 0:
        faults.append("no sequence was run")
    for fault in faults:
        print("FAIL " + fault)
    print("rounds tail %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="dense sequences at d = 15 with a hard window, as case folders")
    parser.add_argument("--out", default="build/dense_tail/cases", help="case root of the folders tail0..")
    parser.add_argument("--folders", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=8, help="model workers")
    parser.add_argument("--seed", type=int, default=SEED, help="seed of sequence 0")
    parser.add_argument("--sequences", type=int, default=300000,
                        help="sequences to decode; fewer cuts the run, and the summary records the count")
    parser.add_argument("--rounds", type=int, default=40)
    parser.add_argument("--hardest", type=int, default=7, help="iterations of the hardest window to select")
    parser.add_argument("--window", type=int, help="window depth (default: from the RTL package)")
    parser.add_argument("--distances", help="comma-separated distances: keep --sequences of each, one folder each")
    parser.add_argument("--collect", action="store_true", help="read the bench logs of the folders instead")
    parser.add_argument("--logs", default="build/dense_tail", help="folder of the logs tail<k>.log")
    args = parser.parse_args(argv)
    if args.collect:
        return collect(args)
    return generate(args)


if __name__ == "__main__":
    sys.exit(main())
