#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ufd_model
import workload

SEED = 700000
HISTORY = 4

# union lists of the passes of the current window, in the order they run
passes = []
merge_pass = ufd_model.merge_pass


def recorded_merge_pass(pieces, slots, unions):
    passes.append(unions)
    return merge_pass(pieces, slots, unions)


ufd_model.merge_pass = recorded_merge_pass


def sent(unions):
    # each owner tile drops a slot pair equal to one of the last four it sent in the pass
    recent = collections.defaultdict(list)
    count = 0
    for a, b, edge in unions:
        history = recent[ufd_model.tile_of(edge[1])]
        if (a, b) in history:
            continue
        count += 1
        history.append((a, b))
        del history[:-HISTORY]
    return count


def segment(arguments):
    distance, index, rounds, window = arguments
    seed = SEED + 1000 * distance + index
    beats = workload.random_workload(distance, 0.05, rounds, seed).beats
    decoder = ufd_model.Decoder(distance, window, distance > 9)
    windows = []
    for round_index, beat in enumerate(beats):
        passes.clear()
        decoder.push(beat)
        result = decoder.steps.pop()
        if sum(result.graph.filled) == window:
            windows.append((result.iterations, sum(sent(unions) for unions in passes), seed, round_index))
    return distance, windows


def main(argv=None):
    parser = argparse.ArgumentParser(description="iterations, unions and estimated round cycles of dense rounds")
    parser.add_argument("--rounds", type=int, default=200000, help="rounds at distance 15")
    parser.add_argument("--small-rounds", type=int, default=20000, help="rounds at each smaller distance")
    parser.add_argument("--segment", type=int, default=2000)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--cost", type=float, nargs=3, default=[85.5, 53.6, 1.35],
                        metavar=("BASE", "ITERATION", "UNION"), help="round cycles fitted on the RTL")
    parser.add_argument("--excess", type=float, default=92.0, help="largest excess over the fit on the RTL")
    parser.add_argument("--limit", type=int, default=900)
    args = parser.parse_args(argv)
    window = ufd_model.read_window()
    jobs = []
    for distance in range(15, 2, -2):
        rounds = args.rounds if distance == 15 else args.small_rounds
        jobs += [(distance, index, args.segment, window) for index in range(max(1, rounds // args.segment))]
    results = collections.defaultdict(list)
    with multiprocessing.Pool(min(8, args.processes)) as pool:
        for distance, windows in pool.imap_unordered(segment, jobs):
            results[distance].extend(windows)
    base, per_iteration, per_union = args.cost
    print("window %d, cost %.1f + %.1f n + %.2f U, excess %.1f" % (window, base, per_iteration, per_union, args.excess))
    for distance in sorted(results, reverse=True):
        windows = results[distance]
        estimates = [base + per_iteration * max(1, n) + per_union * unions for n, unions, seed, index in windows]
        worst = max(range(len(windows)), key=lambda i: estimates[i])
        iterations = collections.Counter(n for n, unions, seed, index in windows)
        over = sum(1 for value in estimates if value > args.limit)
        print("d = %2d: %d rounds, iterations %s" % (distance, len(windows),
              ", ".join("%d: %d" % item for item in sorted(iterations.items()))))
        print("        unions mean %.1f, max %d; estimate mean %.0f, worst %.0f (%d iterations, %d unions)"
              % (sum(window[1] for window in windows) / len(windows), max(window[1] for window in windows),
                 sum(estimates) / len(estimates), estimates[worst], windows[worst][0], windows[worst][1]))
        print("        over %d cycles: %d by the estimate" % (args.limit, over))
        # rounds that the excess could take over the limit, to be run on the RTL
        for value, (n, unions, seed, index) in sorted(zip(estimates, windows)):
            if value + args.excess > args.limit:
                print("        seed %d, round %d: %d iterations, %d unions, estimate %.0f" % (seed, index, n, unions, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
