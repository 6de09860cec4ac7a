#!/usr/bin/env python3
import argparse
import os
import re
import sys

MESH_ROWS = 8
MESH_COLS = 16
NUM_TILES = 8
SLOTS = 16
MAX_ITER = 31
STAMPS = 256

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "ufd_pkg.sv")


def read_window(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+WINDOW\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError("no WINDOW localparam in " + path)
    return int(match.group(1))


def vertex(s, r, c):
    return (s << 7) | (r << 4) | c


def split(v):
    return v >> 7, (v >> 4) & 7, v & 15


def tile_of(v):
    s, r, c = split(v)
    return 2 * (c >> 2) + (r >> 2)


def local_index(v):
    s, r, c = split(v)
    return s * 16 + (r & 3) * 4 + (c & 3)


def active_mask(distance, row_active=True):
    rows = (distance + 1) // 2
    cols = distance - 1
    mask = 0
    for r in range(rows):
        for c in range(cols):
            if row_active or c < 8:
                mask |= 1 << (r * 16 + c)
    return mask


class Graph:
    """Active vertices and edges of one window, edges named (kind, owner vertex)."""

    def __init__(self, distance, window, filled, flush, row_active=True):
        self.rows = (distance + 1) // 2
        self.cols = distance - 1
        if not row_active and self.cols > 8:
            raise ValueError("distance above 9 needs the switched row")
        self.window = window
        self.filled = list(filled)
        self.flush = flush
        self.vertices = []
        self.ends = {}
        self.cross = []
        self.boundary = {}
        self.neighbours = {}
        for s in range(window):
            if not self.filled[s]:
                continue
            for r in range(self.rows):
                for c in range(self.cols):
                    self.vertices.append(vertex(s, r, c))
        for v in self.vertices:
            self.add_edges(v)
        for v in self.vertices:
            self.add_neighbours(v)
        self.add_tables()

    def is_active(self, s, r, c):
        return 0 <= s < self.window and self.filled[s] and 0 <= r < self.rows and 0 <= c < self.cols

    def add_edges(self, v):
        s, r, c = split(v)
        boundary = []

        # spatial edges
        if c == 0:
            self.ends[("w", v)] = (v,)
            boundary.append(("w", v))
        else:
            self.ends[("w", v)] = (v, vertex(s, r, c - 1))
            if c % 4 == 0:
                self.cross.append(("w", v))
        if r >= 1:
            self.ends[("n", v)] = (v, vertex(s, r - 1, c))
            if r % 4 == 0:
                self.cross.append(("n", v))
        if c == self.cols - 1:
            self.ends[("e", v)] = (v,)
            boundary.append(("e", v))

        # timelike edges
        if self.is_active(s - 1, r, c):
            self.ends[("t", v)] = (v, vertex(s - 1, r, c))
        if s == self.window - 1 and not self.flush:
            self.ends[("f", v)] = (v,)
            boundary.append(("f", v))
        self.boundary[v] = boundary

    def add_neighbours(self, v):
        s, r, c = split(v)
        found = []
        if c % 4 != 0:
            found.append((vertex(s, r, c - 1), ("w", v)))
        if (c + 1) % 4 != 0 and self.is_active(s, r, c + 1):
            found.append((vertex(s, r, c + 1), ("w", vertex(s, r, c + 1))))
        if r % 4 != 0:
            found.append((vertex(s, r - 1, c), ("n", v)))
        if (r + 1) % 4 != 0 and self.is_active(s, r + 1, c):
            found.append((vertex(s, r + 1, c), ("n", vertex(s, r + 1, c))))
        if self.is_active(s - 1, r, c):
            found.append((vertex(s - 1, r, c), ("t", v)))
        if self.is_active(s + 1, r, c):
            found.append((vertex(s + 1, r, c), ("t", vertex(s + 1, r, c))))
        self.neighbours[v] = found

    def in_tile_edges(self):
        cross = set(self.cross)
        return [edge for edge in self.ends if edge not in cross]

    def add_tables(self):
        size = self.window << 7

        # piece keys sort by tile, then by local index
        self.span = 16 * self.window
        self.key = [None] * size
        for v in self.vertices:
            self.key[v] = tile_of(v) * self.span + local_index(v)

        # in-tile edges by number, with the far end of each (None at the boundary)
        self.inner = self.in_tile_edges()
        number = {edge: index for index, edge in enumerate(self.inner)}
        self.touching = [[] for v in range(size)]
        for index, edge in enumerate(self.inner):
            ends = self.ends[edge]
            if len(ends) == 1:
                self.touching[ends[0]].append((index, None))
            else:
                self.touching[ends[0]].append((index, ends[1]))
                self.touching[ends[1]].append((index, ends[0]))
        self.links = [None] * size
        self.ties = [None] * size
        for v in self.vertices:
            self.links[v] = [(u, number[edge]) for u, edge in self.neighbours[v]]
            self.ties[v] = [number[edge] for edge in self.boundary[v]]

        # halves of cross edge i are 2 i at its owner and 2 i + 1 at the other end
        self.halves = []
        self.halves_at = [[] for v in range(size)]
        for edge in self.cross:
            for end in self.ends[edge]:
                self.halves_at[end].append(len(self.halves))
                self.halves.append((edge, end))
        self.union_order = sorted(range(len(self.cross)), key=lambda index: union_key(self.cross[index]))


def union_key(edge):
    kind, v = edge
    s, r, c = split(v)
    side = 0 if kind == "w" else 1
    position = (r & 3) if kind == "w" else (c & 3)
    return (s, tile_of(v), side, position)


class Pieces:
    """Tile-local components over full in-tile edges, named by the smallest graph.key among their vertices."""

    def __init__(self, graph, events):
        self.of = list(graph.key)
        self.members = {}
        self.parity = {}
        self.bflag = {}
        for v in graph.vertices:
            key = graph.key[v]
            self.members[key] = [v]
            self.parity[key] = events[v]
            self.bflag[key] = 0

    def join(self, a, b):
        key_a = self.of[a]
        key_b = self.of[b]
        if key_a == key_b:
            return
        new = min(key_a, key_b)
        old = max(key_a, key_b)
        for v in self.members[old]:
            self.of[v] = new
        self.members[new].extend(self.members.pop(old))
        self.parity[new] ^= self.parity.pop(old)
        self.bflag[new] |= self.bflag.pop(old)

    def tie(self, v):
        self.bflag[self.of[v]] = 1


def grow(graph, pieces, growth, half, odd):
    for v in odd:
        for edge, other in graph.touching[v]:
            value = growth[edge]
            if value == 2:
                continue
            growth[edge] = value + 1
            if value == 1 and other is None:
                pieces.tie(v)
            elif value == 1:
                pieces.join(v, other)
        for end in graph.halves_at[v]:
            if half[end] < 2:
                half[end] += 1


def assign_slots(graph, pieces, half, received):
    needing = set()
    for index, (edge, end) in enumerate(graph.halves):
        if half[index] + received[index] > 0:
            needing.add(pieces.of[end])
    slots = {}
    overflowed = set()
    counts = [0] * NUM_TILES
    for key in sorted(needing):
        k = key // graph.span
        if counts[k] < SLOTS:
            slots[key] = SLOTS * k + counts[k]
        else:
            overflowed.add(key)
        counts[k] += 1
    return slots, overflowed, counts


def exchange(half):
    return [half[index ^ 1] for index in range(len(half))]


def collect_unions(graph, pieces, slots, half):
    unions = []
    for index in graph.union_order:
        edge = graph.cross[index]
        owner, other = graph.ends[edge]
        if half[2 * index] + half[2 * index + 1] < 2:
            continue
        owner_piece = pieces.of[owner]
        other_piece = pieces.of[other]
        if owner_piece in slots and other_piece in slots:
            unions.append((slots[owner_piece], slots[other_piece], edge))
    return unions


def distinct_pairs(unions):
    return len(set((a, b) for a, b, edge in unions))


class RootTable:
    def __init__(self, registered):
        self.root = {}
        self.members = {}
        self.parity = {}
        self.bflag = {}
        for slot, (parity, bflag) in registered.items():
            self.root[slot] = slot
            self.members[slot] = [slot]
            self.parity[slot] = parity
            self.bflag[slot] = bflag

    def union(self, a, b):
        root_a = self.root[a]
        root_b = self.root[b]
        if root_a == root_b:
            return False
        new = min(root_a, root_b)
        old = max(root_a, root_b)
        for slot in self.members[old]:
            self.root[slot] = new
        self.members[new].extend(self.members.pop(old))
        self.parity[new] ^= self.parity.pop(old)
        self.bflag[new] |= self.bflag.pop(old)
        return True

    def odd(self, slot):
        root = self.root[slot]
        return self.parity[root] & (1 - self.bflag[root])


def merge_pass(pieces, slots, unions):
    registered = {}
    for key, slot in slots.items():
        registered[slot] = (pieces.parity[key], pieces.bflag[key])
    table = RootTable(registered)
    accepted = []
    for a, b, edge in unions:
        if table.union(a, b):
            accepted.append((a, b, edge))
    return table, accepted


def answer(pieces, slots, overflowed, table):
    odd = []
    for key, members in pieces.members.items():
        if key in overflowed:
            continue
        if key in slots:
            value = table.odd(slots[key])
        else:
            value = pieces.parity[key] & (1 - pieces.bflag[key])
        if value:
            odd.extend(members)
    return odd


def forest_marks(pieces, slots, accepted):
    slot_piece = {slot: key for key, slot in slots.items()}
    adjacent = {}
    for a, b, edge in accepted:
        adjacent.setdefault(a, []).append((b, edge))
        adjacent.setdefault(b, []).append((a, edge))
    marks = set()
    seen = set()
    for start in sorted(adjacent):
        if start in seen:
            continue
        tree = tree_slots(adjacent, start)
        seen.update(tree)
        flagged = [slot for slot in tree if pieces.bflag[slot_piece[slot]]]
        root = min(flagged) if flagged else min(tree)
        strip_tree(adjacent, root, pieces, slot_piece, marks)
    return marks


def tree_slots(adjacent, start):
    found = [start]
    seen = {start}
    for slot in found:
        for other, edge in adjacent[slot]:
            if other not in seen:
                seen.add(other)
                found.append(other)
    return found


def strip_tree(adjacent, root, pieces, slot_piece, marks):
    order = [root]
    parent = {root: None}
    for slot in order:
        for other, edge in adjacent[slot]:
            if other not in parent:
                parent[other] = (slot, edge)
                order.append(other)
    subtree = {slot: pieces.parity[slot_piece[slot]] for slot in order}
    for slot in reversed(order[1:]):
        up, edge = parent[slot]
        if subtree[slot]:
            marks.add(edge)
        subtree[up] ^= subtree[slot]


class Peel:
    def __init__(self, graph, growth, events, pieces, joining_marks):
        self.graph = graph
        self.growth = growth
        self.marked = set()
        self.unmatched = []
        residual = dict(events)
        for edge in joining_marks:
            for end in graph.ends[edge]:
                residual[end] ^= 1

        # pieces with an odd vertex, in the order of their first vertex
        waiting = {pieces.of[v] for v, value in residual.items() if value}
        for v in graph.vertices:
            key = pieces.of[v]
            if key in waiting:
                waiting.discard(key)
                self.peel_piece(pieces.members[key], pieces.bflag[key], residual)

    def sources(self, members, bflag):
        if not bflag:
            return {min(members, key=self.graph.key.__getitem__): None}
        tied = {}
        for v in members:
            full = [edge for edge in self.graph.ties[v] if self.growth[edge] == 2]
            if full:
                tied[v] = full[0]
        return tied

    def peel_piece(self, members, bflag, residual):
        links = self.graph.links
        growth = self.growth
        tied = self.sources(members, bflag)
        depth = dict.fromkeys(tied, 0)
        order = list(tied)
        for u in order:
            for v, edge in links[u]:
                if growth[edge] == 2 and v not in depth:
                    depth[v] = depth[u] + 1
                    order.append(v)

        # Parity moves up from each vertex through its first full neighbour one level
        # nearer the sources, so the order within a level does not matter.
        carried = {v: residual[v] for v in order}
        for v in reversed(order):
            p = carried[v]
            if not p:
                continue
            if depth[v]:
                for u, edge in links[v]:
                    if growth[edge] == 2 and depth[u] == depth[v] - 1:
                        break
                self.marked.add(self.graph.inner[edge])
                carried[u] ^= p
            elif bflag:
                self.marked.add(self.graph.inner[tied[v]])
            else:
                self.unmatched.append(v)


class Result:
    def __init__(self):
        self.iterations = 0
        self.overflow = 0
        self.limit = 0
        self.unions = []
        self.pairs = []
        self.slotted = []
        self.final_unions = 0
        self.corrections = set()
        self.growth = {}
        self.events = {}
        self.unmatched = []
        self.graph = None
        self.record = None


def decode_window(graph, events):
    growth = [0] * len(graph.inner)
    half = [0] * len(graph.halves)
    # The slot rule sees the other side's half from the previous exchange, so it is
    # zero in the first iteration of every window.
    received = list(half)
    odd = [v for v in graph.vertices if events[v]]
    result = Result()
    pieces = Pieces(graph, events)
    slots = {}
    overflowed = set()
    unions = []

    # growth loop
    while odd and result.iterations < MAX_ITER:
        result.iterations += 1
        grow(graph, pieces, growth, half, odd)
        slots, overflowed, counts = assign_slots(graph, pieces, half, received)
        received = exchange(half)
        unions = collect_unions(graph, pieces, slots, half)
        table, accepted = merge_pass(pieces, slots, unions)
        odd = answer(pieces, slots, overflowed, table)
        result.unions.append(len(unions))
        result.pairs.append(distinct_pairs(unions))
        result.slotted.append(max(counts))
        if overflowed:
            result.overflow = 1
    if odd:
        result.limit = 1

    # final pass and peel
    table, accepted = merge_pass(pieces, slots, unions)
    result.final_unions = len(unions)
    joining = forest_marks(pieces, slots, accepted)
    peel = Peel(graph, growth, events, pieces, joining)
    result.corrections = joining | peel.marked
    result.unmatched = peel.unmatched
    result.growth = dict(zip(graph.inner, growth))
    for index, edge in enumerate(graph.cross):
        result.growth[edge] = min(2, half[2 * index] + half[2 * index + 1])
    result.events = events
    result.graph = graph
    return result


class Record:
    def __init__(self, stamp, result, flush):
        self.stamp = stamp
        self.overflow = result.overflow
        self.limit = result.limit
        self.flush = flush
        self.iterations = result.iterations
        self.east = 0
        self.edges = [0] * NUM_TILES
        self.carries = [0] * NUM_TILES
        for kind, v in result.corrections:
            s, r, c = split(v)
            bit = (r & 3) * 4 + (c & 3)
            k = tile_of(v)
            if s == 0 and kind == "w":
                self.edges[k] |= 1 << bit
            elif s == 0 and kind == "n":
                self.edges[k] |= 1 << (16 + bit)
            elif s == 0 and kind == "e":
                self.east |= 1 << r
            elif s == 1 and kind == "t":
                self.carries[k] |= 1 << bit

    def header(self, masked=False):
        word = self.stamp | (self.overflow << 8) | (self.limit << 10) | (self.flush << 11)
        word |= self.east << 12
        if not masked:
            word |= min(self.iterations, 255) << 20
        return word

    def beats(self, masked=False):
        low = 0
        high = 0
        carries = 0
        for k in range(NUM_TILES):
            if k < 4:
                low |= self.edges[k] << (32 * k)
            else:
                high |= self.edges[k] << (32 * (k - 4))
            carries |= self.carries[k] << (16 * k)
        return [self.header(masked), low, high, carries]


def carry_mask(result):
    mask = 0
    for kind, v in result.corrections:
        s, r, c = split(v)
        if kind == "t" and s == 1:
            mask |= 1 << (r * 16 + c)
    return mask


class Decoder:
    def __init__(self, distance=15, window=None, row_active=True):
        self.window = read_window() if window is None else window
        self.row_active = row_active
        self.set_distance(distance)
        self.write_stamp = 0
        self.previous = 0
        self.first = True
        self.steps = []

    def set_distance(self, distance):
        if distance not in range(3, 16, 2):
            raise ValueError("distance must be odd, 3 to 15")
        self.distance = distance
        self.mask = active_mask(distance, self.row_active)
        self.graphs = {}
        self.clear()

    def clear(self):
        self.slices = [None] * self.window
        self.carry = 0
        self.first = True

    def push(self, beat):
        reference = 0 if self.first else self.previous
        events = (beat ^ reference) & self.mask
        self.previous = beat
        self.first = False
        entry = {"stamp": self.write_stamp, "events": events}
        self.write_stamp = (self.write_stamp + 1) % STAMPS
        return self.step(entry, flush=False)

    def flush(self):
        records = []
        for step in range(self.window - 1):
            records.extend(self.step(None, flush=True))
        self.slices = [None] * self.window
        self.carry = 0
        return records

    def step(self, entry, flush):
        self.slices = self.slices[1:] + [entry]
        if self.slices[0] is not None:
            self.slices[0] = dict(self.slices[0])
            self.slices[0]["events"] ^= self.carry
        self.carry = 0
        filled = [entry is not None for entry in self.slices]
        shape = (tuple(filled), flush)
        if shape not in self.graphs:
            self.graphs[shape] = Graph(self.distance, self.window, filled, flush, self.row_active)
        graph = self.graphs[shape]

        # the low seven bits of a vertex are its bit in the slice
        events = {}
        for v in graph.vertices:
            events[v] = (self.slices[v >> 7]["events"] >> (v & 127)) & 1
        result = decode_window(graph, events)
        self.steps.append(result)
        if self.slices[0] is None:
            return []
        self.carry = carry_mask(result)
        record = Record(self.slices[0]["stamp"], result, int(flush))
        result.record = record
        return [record]


def run(beats, distance=15, window=None, flush=True, row_active=True):
    decoder = Decoder(distance, window, row_active)
    records = []
    for beat in beats:
        records.extend(decoder.push(beat))
    if flush:
        records.extend(decoder.flush())
    return records, decoder


def read_hex(path):
    with open(path) as handle:
        return [int(line.split()[0], 16) for line in handle if line.strip()]


def main(argv=None):
    parser = argparse.ArgumentParser(description="bit-exact model of the decoder")
    parser.add_argument("syndromes", help="syndrome beats, one hex word a line")
    parser.add_argument("--config", help="config.hex of a case segment")
    parser.add_argument("--window", type=int)
    parser.add_argument("--distance", type=int, default=15)
    parser.add_argument("--no-flush", action="store_true")
    parser.add_argument("--row-off", action="store_true", help="switched row does not take part")
    parser.add_argument("--masked", action="store_true", help="zero the late flag and iteration count")
    args = parser.parse_args(argv)
    distance = args.distance
    flush = not args.no_flush
    row_active = not args.row_off
    if args.config:
        config = read_hex(args.config)
        distance = config[0]
        flush = bool(config[2])
        row_active = bool(config[3])
    records, decoder = run(read_hex(args.syndromes), distance, args.window, flush, row_active)
    for record in records:
        for beat in record.beats(args.masked):
            sys.stdout.write("%032x\n" % beat)
    return 0


if __name__ == "__main__":
    sys.exit(main())
