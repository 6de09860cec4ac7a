#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ufd_model
import workload
from test_model import cancellation_failures, flush_failures, odd_clusters, reference_growth


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def mean(values):
    return sum(values) / len(values) if values else 0.0


def full_windows(decoder):
    return [result for result in decoder.steps if len(result.graph.filled) == sum(result.graph.filled)]


def consistency(segment, records, decoder):
    beats = [record.beats() for record in records]
    failures = cancellation_failures(segment.beats, beats, segment.distance, segment.row_active)
    counts = {
        "records": len(records),
        "unflagged cancellation failures": len([f for f in failures if not f[2]]),
        "flagged records that do not cancel": len(set(f[0] for f in failures if f[2])),
        "carry after flush": len(flush_failures(beats, segment.flush)),
        "odd clusters at the end": 0,
        "growth differs from the global rule": 0,
    }
    for result in decoder.steps:
        if result.overflow:
            continue
        counts["odd clusters at the end"] += len(odd_clusters(result.graph, result.growth, result.events))
        growth, iterations = reference_growth(result.graph, result.events)
        if growth != result.growth or iterations != result.iterations:
            counts["growth differs from the global rule"] += 1
    return counts


def sanity(segment, records):
    same_data = 0
    same_carry = 0
    for index, record in enumerate(records):
        beats = record.beats()
        if workload.record_edges(beats, segment.distance) == segment.workload.flips[index]:
            same_data += 1
        measured = workload.bits(segment.workload.measurements[index])
        carried = 0
        for r in range(8):
            for c in range(16):
                k = 2 * (c // 4) + r // 4
                if (beats[3] >> (16 * k + (r % 4) * 4 + c % 4)) & 1:
                    carried |= 1 << (r * 16 + c)
        if carried == measured:
            same_carry += 1
    return same_data / len(records), same_carry / len(records)


def logical_failures(window, runs, rounds, probability):
    failures = 0
    for run in range(runs):
        segment = workload.Segment(workload.random_workload(15, probability, rounds - 1, 50000 + run, quiet_tail=1))
        records, decoder = ufd_model.run(segment.beats, 15, window, True, True)
        edges = workload.residual(segment.workload, [record.beats() for record in records])
        if segment.workload.patch.syndrome(edges) != 0:
            raise AssertionError("residual of run %d is not closed" % run)
        failures += workload.logical(edges)
    return failures


def measure(arguments):
    window, rounds, seed, runs, run_rounds = arguments
    segment = workload.Segment(workload.random_workload(15, 0.05, rounds - 1, seed, quiet_tail=1))
    records, decoder = ufd_model.run(segment.beats, 15, window, True, True)
    steady = full_windows(decoder)
    iterations = [result.iterations for result in steady]
    per_iteration = [count for result in steady for count in result.unions]
    pairs = [count for result in steady for count in result.pairs]
    per_round = [sum(result.unions) + result.final_unions for result in steady]
    slotted = [max(result.slotted, default=0) for result in steady]
    figures = {
        "window": window,
        "rounds": len(steady),
        "iterations mean": mean(iterations),
        "iterations p99": percentile(iterations, 0.99),
        "iterations max": max(iterations),
        "unions per iteration mean": mean(per_iteration),
        "unions per iteration max": max(per_iteration),
        "slot pairs per iteration max": max(pairs),
        "unions per round mean": mean(per_round),
        "unions per round max": max(per_round),
        "slotted pieces per tile max": max(slotted),
        "slotted pieces per tile p99": percentile(slotted, 0.99),
        "overflow rate": mean([result.overflow for result in steady]),
        "limit rate": mean([result.limit for result in steady]),
    }
    figures.update(consistency(segment, records, decoder))
    same_data, same_carry = sanity(segment, records)
    figures["records equal to the injected data errors"] = same_data
    figures["carries equal to the measurement errors"] = same_carry
    figures["logical failures"] = "%d of %d" % (logical_failures(window, runs, run_rounds, 0.05), runs)
    sparse = workload.Segment(workload.random_workload(15, 0.005, rounds - 1, seed, quiet_tail=1))
    records, decoder = ufd_model.run(sparse.beats, 15, window, True, True)
    same_data, same_carry = sanity(sparse, records)
    figures["sparse: records equal to the injected data errors"] = same_data
    figures["sparse: carries equal to the measurement errors"] = same_carry
    figures["sparse: logical failures"] = "%d of %d" % (logical_failures(window, runs, run_rounds, 0.005), runs)
    return figures


def show(value):
    if isinstance(value, float):
        return "%.4f" % value if value < 1 else "%.2f" % value
    return str(value)


def main(argv=None):
    parser = argparse.ArgumentParser(description="decoder statistics on the dense workload")
    parser.add_argument("--rounds", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--runs", type=int, default=40, help="short runs for the logical failure count")
    parser.add_argument("--run-rounds", type=int, default=50)
    parser.add_argument("--windows", type=int, nargs="+", default=[3, 4, 5])
    args = parser.parse_args(argv)
    jobs = [(window, args.rounds, args.seed, args.runs, args.run_rounds) for window in args.windows]
    with multiprocessing.Pool(min(4, len(jobs))) as pool:
        results = pool.map(measure, jobs)
    for key in results[0]:
        print("%-45s %s" % (key, "  ".join("%12s" % show(figures[key]) for figures in results)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
