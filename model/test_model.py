import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import ufd_model
import workload

CASES = make_cases.CASES_DIR
RANDOM_CASES = ("dense", "d9", "sparse", "distances")


def tile_bit(r, c):
    return 2 * (c // 4) + r // 4, (r % 4) * 4 + c % 4


def edge_bit(beats, kind, r, c):
    k, bit = tile_bit(r, c)
    word = beats[1] if k < 4 else beats[2]
    offset = 32 * (k % 4) + bit + (16 if kind == "n" else 0)
    return (word >> offset) & 1


def carry_bit(beats, r, c):
    k, bit = tile_bit(r, c)
    return (beats[3] >> (16 * k + bit)) & 1


def carry_positions(beats, rows, cols):
    mask = 0
    for r in range(rows):
        for c in range(cols):
            if carry_bit(beats, r, c):
                mask |= 1 << (r * 16 + c)
    return mask


def round_events(beats, distance, row_active):
    mask = ufd_model.active_mask(distance, row_active)
    previous = 0
    events = []
    for beat in beats:
        events.append((beat ^ previous) & mask)
        previous = beat
    return events


def incident(record, r, c, rows, cols):
    total = edge_bit(record, "w", r, c)
    if c + 1 < cols:
        total += edge_bit(record, "w", r, c + 1)
    if r >= 1:
        total += edge_bit(record, "n", r, c)
    if r + 1 < rows:
        total += edge_bit(record, "n", r + 1, c)
    if c == cols - 1:
        total += (record[0] >> (12 + r)) & 1
    total += carry_bit(record, r, c)
    return total


def stray_bits(record, rows, cols):
    expected = [0, 0, 0, 0]
    for r in range(rows):
        for c in range(cols):
            k, bit = tile_bit(r, c)
            word = 1 if k < 4 else 2
            expected[word] |= 1 << (32 * (k % 4) + bit)
            if r >= 1:
                expected[word] |= 1 << (32 * (k % 4) + 16 + bit)
            expected[3] |= 1 << (16 * k + bit)
    expected[0] = ((1 << rows) - 1) << 12
    header_flags = 0xFF | (0xF << 8) | (0xFF << 20)
    found = []
    for index in range(4):
        allowed = expected[index] | (header_flags if index == 0 else 0)
        if record[index] & ~allowed:
            found.append(index)
    return found


def cancellation_failures(beats, records, distance, row_active):
    """Corrections of each record against the carry-adjusted events of its round, read from the vectors alone."""
    rows = (distance + 1) // 2
    cols = distance - 1
    events = round_events(beats, distance, row_active)
    failures = []
    carry = 0
    for index, record in enumerate(records):
        flagged = (record[0] >> 8) & 1 or (record[0] >> 10) & 1
        if (record[0] & 0xFF) != index % 256:
            failures.append((index, "stamp", flagged))
        if stray_bits(record, rows, cols):
            failures.append((index, "stray", flagged))
        adjusted = events[index] ^ carry
        for r in range(rows):
            for c in range(cols):
                event = (adjusted >> (r * 16 + c)) & 1
                if event != incident(record, r, c, rows, cols) % 2:
                    failures.append((index, (r, c), flagged))
        carry = carry_positions(record, rows, cols)
    return failures


def flush_failures(records, flush):
    if flush and records and records[-1][3] != 0:
        return ["carry after flush"]
    return []


def components(graph, growth):
    parent = {v: v for v in graph.vertices}
    parent["boundary"] = "boundary"

    def find(x):
        while parent[x] != x:
            parent[x] = parent[parent[x]]
            x = parent[x]
        return x

    for edge, ends in graph.ends.items():
        if growth[edge] != 2:
            continue
        nodes = list(ends) if len(ends) == 2 else [ends[0], "boundary"]
        parent[find(nodes[0])] = find(nodes[1])
    return {v: find(v) for v in graph.vertices}, find("boundary")


def odd_clusters(graph, growth, events):
    owner, boundary = components(graph, growth)
    parity = {}
    for v, root in owner.items():
        parity[root] = parity.get(root, 0) ^ events[v]
    return [root for root, value in parity.items() if value and root != boundary]


def reference_growth(graph, events):
    growth = {edge: 0 for edge in graph.ends}
    odd = dict(events)
    iterations = 0
    while any(odd.values()) and iterations < ufd_model.MAX_ITER:
        iterations += 1
        for edge, ends in graph.ends.items():
            growth[edge] = min(2, growth[edge] + sum(odd[v] for v in ends))
        owner, boundary = components(graph, growth)
        roots = set(odd_clusters(graph, growth, events))
        odd = {v: int(owner[v] in roots) for v in graph.vertices}
    return growth, iterations


def read_segment(folder):
    config = ufd_model.read_hex(os.path.join(folder, "config.hex"))
    beats = ufd_model.read_hex(os.path.join(folder, "syn.hex"))
    words = ufd_model.read_hex(os.path.join(folder, "cor.hex"))
    records = [words[i:i + 4] for i in range(0, len(words), 4)]
    return config, beats, records


def segment_folders():
    found = []
    for name in sorted(os.listdir(CASES)):
        case = os.path.join(CASES, name)
        if not os.path.isdir(case):
            continue
        for segment in sorted(os.listdir(case)):
            if segment.startswith("seg"):
                found.append(os.path.join(case, segment))
    return found


def decode(segment, window):
    records, decoder = ufd_model.run(segment.beats, segment.distance, window, segment.flush, segment.row_active)
    return [record.beats() for record in records], decoder


class CheckerSeesFaults(unittest.TestCase):
    def setUp(self):
        self.segment = workload.CASES["dense"]()[0]
        self.records, self.decoder = decode(self.segment, 4)

    def test_clean_workload_passes(self):
        self.assertEqual(cancellation_failures(self.segment.beats, self.records, 15, True), [])
        self.assertEqual(flush_failures(self.records, True), [])

    def test_flipped_correction_fails(self):
        broken = [list(record) for record in self.records]
        broken[5][1] ^= 1 << 5
        failures = cancellation_failures(self.segment.beats, broken, 15, True)
        self.assertTrue(any(index == 5 for index, where, flagged in failures))

    def test_flipped_carry_fails(self):
        broken = [list(record) for record in self.records]
        broken[7][3] ^= 1 << 2
        failures = cancellation_failures(self.segment.beats, broken, 15, True)
        self.assertTrue(any(index in (7, 8) for index, where, flagged in failures))

    def test_flipped_syndrome_fails(self):
        beats = list(self.segment.beats)
        beats[3] ^= 1 << (2 * 16 + 9)
        self.assertNotEqual(cancellation_failures(beats, self.records, 15, True), [])

    def test_carry_after_flush_fails(self):
        broken = [list(record) for record in self.records]
        broken[-1][3] |= 1
        self.assertEqual(flush_failures(broken, True), ["carry after flush"])

    def test_odd_cluster_fails(self):
        result = self.decoder.steps[10]
        self.assertEqual(odd_clusters(result.graph, result.growth, result.events), [])
        owner, boundary = components(result.graph, result.growth)
        lone = next(v for v in result.graph.vertices if owner[v] != boundary)
        events = dict(result.events)
        events[lone] ^= 1
        self.assertNotEqual(odd_clusters(result.graph, result.growth, events), [])

    def test_changed_growth_fails(self):
        result = self.decoder.steps[10]
        growth, iterations = reference_growth(result.graph, result.events)
        self.assertEqual(growth, result.growth)
        edge = next(edge for edge, value in growth.items() if value == 2)
        growth[edge] = 1
        self.assertNotEqual(growth, result.growth)


class WorkloadsDecodeConsistently(unittest.TestCase):
    def check_segment(self, segment, window):
        records, decoder = decode(segment, window)
        self.assertEqual(len(records), len(segment.beats) if segment.flush else len(segment.beats) - window + 1)
        failures = cancellation_failures(segment.beats, records, segment.distance, segment.row_active)
        self.assertEqual([failure for failure in failures if not failure[2]], [])
        self.assertEqual(flush_failures(records, segment.flush), [])
        for result in decoder.steps:
            if result.overflow:
                continue
            self.assertFalse(result.limit)
            self.assertEqual(odd_clusters(result.graph, result.growth, result.events), [])
            growth, iterations = reference_growth(result.graph, result.events)
            self.assertEqual(growth, result.growth)
            self.assertEqual(iterations, result.iterations)
            self.assertEqual(result.unmatched, [])

    def test_every_case_at_each_window(self):
        for window in (3, 4, 5):
            for name, build in workload.CASES.items():
                for segment in build():
                    with self.subTest(window=window, case=name):
                        self.check_segment(segment, window)

    def test_longer_dense_run(self):
        segment = workload.Segment(workload.dense(count=120, seed=77))
        self.check_segment(segment, 4)

    def test_overflow_is_flagged(self):
        records, decoder = decode(workload.CASES["overflow"]()[0], 4)
        self.assertTrue(any((record[0] >> 8) & 1 for record in records))


class DirectedCases(unittest.TestCase):
    def first_error_record(self, name, index=0):
        segment = workload.CASES[name]()[index]
        records, decoder = decode(segment, ufd_model.read_window())
        flipped = next(t for t, flips in enumerate(segment.workload.flips) if flips)
        return records[flipped], segment

    def test_east_boundary(self):
        record, segment = self.first_error_record("east_boundary")
        self.assertEqual((record[0] >> 12) & 0xFF, 1 << 2)
        self.assertEqual(record[1:], [0, 0, 0])

    def test_three_pieces_mark_both_edges(self):
        record, segment = self.first_error_record("three_pieces")
        self.assertEqual(edge_bit(record, "n", 4, 7), 1)
        self.assertEqual(edge_bit(record, "w", 4, 8), 1)
        self.assertEqual(bin(record[1]).count("1") + bin(record[2]).count("1"), 2)

    def test_boundary_root(self):
        record, segment = self.first_error_record("boundary_root")
        self.assertEqual(edge_bit(record, "w", 1, 12), 1)
        self.assertEqual((record[0] >> 12) & 0xFF, 1 << 1)

    def test_residual_is_trivial(self):
        for name, build in workload.CASES.items():
            for segment in build():
                if not segment.flush or segment.workload.measurements[-1] or not segment.workload.physical:
                    continue
                records, decoder = decode(segment, ufd_model.read_window())
                edges = workload.residual(segment.workload, records)
                with self.subTest(case=name):
                    self.assertEqual(segment.workload.patch.syndrome(edges), 0)
                    if name not in RANDOM_CASES:
                        self.assertEqual(workload.logical(edges), 0)

    def test_residual_check_sees_a_chain(self):
        segment = workload.CASES["west_chain"]()[0]
        records, decoder = decode(segment, ufd_model.read_window())
        edges = workload.residual(segment.workload, records)
        self.assertEqual(workload.logical(edges), 0)
        edges ^= {("w", 1, 0)}
        self.assertNotEqual(segment.workload.patch.syndrome(edges), 0)
        across = {("w", 6, c) for c in range(14)} | {("e", 6, 13)}
        self.assertEqual(segment.workload.patch.syndrome(across), 0)
        self.assertEqual(workload.logical(edges ^ {("w", 1, 0)} ^ across), 1)

    def test_measurement_becomes_carry(self):
        segment = workload.CASES["newest_measurement"]()[0]
        measured = next(t for t, flips in enumerate(segment.workload.measurements) if flips)
        records, decoder = decode(segment, ufd_model.read_window())
        self.assertEqual(carry_bit(records[measured], 1, 6), 1)
        self.assertEqual(records[measured][1:3], [0, 0])


class CommittedVectors(unittest.TestCase):
    def test_vectors_match_generator(self):
        window = ufd_model.read_window()
        names = list(workload.CASES)
        files = make_cases.all_files(window, names)
        self.assertEqual(make_cases.check(files, CASES, names), [])

    def test_vectors_cancel_events(self):
        folders = segment_folders()
        self.assertTrue(folders)
        for folder in folders:
            config, beats, records = read_segment(folder)
            distance, count, flush, row_active, expected = config
            with self.subTest(segment=folder):
                self.assertEqual(len(beats), count)
                self.assertEqual(len(records), expected)
                failures = cancellation_failures(beats, records, distance, bool(row_active))
                self.assertEqual([failure for failure in failures if not failure[2]], [])
                self.assertEqual(flush_failures(records, flush), [])


if __name__ == "__main__":
    unittest.main()
