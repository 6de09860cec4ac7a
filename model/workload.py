import random


class Patch:
    """Spatial edges of the active d x d patch graph, named (kind, row, column) as in the model."""

    def __init__(self, distance):
        self.distance = distance
        self.rows = (distance + 1) // 2
        self.cols = distance - 1
        self.edges = []
        for r in range(self.rows):
            for c in range(self.cols):
                self.edges.append(("w", r, c))
                if r >= 1:
                    self.edges.append(("n", r, c))
            self.edges.append(("e", r, self.cols - 1))
        self.positions = [(r, c) for r in range(self.rows) for c in range(self.cols)]

    def ends(self, edge):
        kind, r, c = edge
        if kind == "w":
            return [(r, c), (r, c - 1)] if c >= 1 else [(r, c)]
        if kind == "n":
            return [(r, c), (r - 1, c)]
        return [(r, c)]

    def syndrome(self, data):
        beat = 0
        for edge in data:
            for r, c in self.ends(edge):
                beat ^= 1 << (r * 16 + c)
        return beat


def bits(positions):
    beat = 0
    for r, c in positions:
        beat ^= 1 << (r * 16 + c)
    return beat


class Workload:
    def __init__(self, distance):
        self.patch = Patch(distance)
        self.distance = distance
        self.data = set()
        self.offset = 0
        self.physical = True
        self.beats = []
        self.flips = []
        self.measurements = []

    def add_round(self, flips=(), measurements=()):
        for edge in flips:
            self.data ^= {edge}
        self.beats.append(self.patch.syndrome(self.data) ^ self.offset ^ bits(measurements))
        self.flips.append(set(flips))
        self.measurements.append(set(measurements))

    def add_events(self, positions):
        self.offset ^= bits(positions)
        self.physical = False
        self.add_round()

    def add_random(self, count, p, rng, measure=True):
        for step in range(count):
            flips = [edge for edge in self.patch.edges if rng.random() < p]
            measurements = []
            if measure:
                measurements = [v for v in self.patch.positions if rng.random() < p]
            self.add_round(flips, measurements)

    def quiet(self, count):
        for step in range(count):
            self.add_round()


def random_workload(distance, p, count, seed, quiet_tail=0):
    rng = random.Random(seed)
    workload = Workload(distance)
    workload.add_random(count, p, rng)
    workload.add_random(quiet_tail, p, rng, measure=False)
    return workload


def dense(count=24, seed=15005):
    return random_workload(15, 0.05, count, seed)


def d9(count=16, seed=9005):
    return random_workload(9, 0.05, count, seed)


def sparse(count=24, seed=15000):
    return random_workload(15, 0.005, count, seed)


class Segment:
    def __init__(self, workload, flush=True, row_active=True):
        self.workload = workload
        self.distance = workload.distance
        self.beats = workload.beats
        self.flush = flush
        self.row_active = row_active


def single(distance, before, flips=(), measurements=(), after=3):
    workload = Workload(distance)
    workload.quiet(before)
    workload.add_round(flips, measurements)
    workload.quiet(after)
    return workload


def east_boundary():
    first = single(9, 2, [("e", 2, 7)])
    last_row = single(9, 1, [("e", 4, 7)], after=4)
    return [Segment(first, row_active=False), Segment(last_row, row_active=False)]


def three_pieces():
    return [Segment(single(15, 2, [("n", 4, 7), ("w", 4, 8)]))]


def boundary_root():
    return [Segment(single(15, 2, [("w", 1, 12), ("e", 1, 13)]))]


def first_round():
    rng = random.Random(4004)
    traffic = Workload(15)
    traffic.add_random(6, 0.05, rng)
    standing = Workload(15)
    standing.add_round([("w", 2, 5), ("n", 5, 9), ("e", 6, 13), ("w", 0, 0)], [(3, 3)])
    standing.quiet(4)
    smaller = Workload(9)
    smaller.add_round([("w", 1, 2), ("n", 3, 6)])
    smaller.add_random(3, 0.05, rng)
    return [Segment(traffic, flush=False), Segment(standing), Segment(smaller)]


def stamp_wrap():
    workload = Workload(15)
    workload.quiet(252)
    workload.add_round([("w", 3, 6)])
    workload.quiet(1)
    workload.add_round([("n", 6, 2)], [(0, 9)])
    workload.add_round([("e", 7, 13)])
    workload.add_round([], [(4, 4)])
    workload.quiet(1)
    workload.add_round([("w", 5, 10), ("w", 5, 11)])
    workload.quiet(11)
    return [Segment(workload)]


def tile_positions(ty, tx):
    rows = range(4 * ty, 4 * ty + 4)
    cols = range(4 * tx, 4 * tx + 4)
    return [(r, c) for r in rows for c in cols]


# The rounds of random_workload(15, 0.05, 3, 179). In the first committed window tile 4 holds exactly
# 16 slot requests in the second and third iteration, and none of them comes from the piece of its vertex (1,0,0).
SLOT_LIMIT = """
0010022002001c0000a808f000000020 2710366430c0128332a0006036a83020 2696327e10c422aa1da520ec05c82026
"""


def overflow():
    workload = Workload(15)
    workload.quiet(1)
    edge = [(r, c) for r, c in tile_positions(1, 1) if c in (4, 7) or r == 4]
    for t in range(6):
        events = [(r, c) for r, c in edge if (r + c + t) % 2 == 0]
        workload.add_events(events)
    workload.quiet(3)
    limit = typed(15, [int(word, 16) for word in SLOT_LIMIT.split()])
    return [Segment(workload), Segment(limit)]


def newest_measurement():
    early = single(15, 2, [], [(1, 6)])
    last = single(15, 3, [], [(1, 6)], after=0)
    return [Segment(early), Segment(last)]


def west_chain():
    return [Segment(single(15, 0, [("w", 1, c) for c in range(5)]))]


def row_edges():
    return [Segment(single(15, 1, [("w", 1, 3), ("w", 1, 4)]))]


def lone_event():
    return [Segment(single(15, 1, [("w", 5, c) for c in range(5)], after=4))]


def distances():
    segments = []
    for distance, seed in ((3, 303), (5, 505), (7, 707), (11, 1111), (13, 1313)):
        workload = random_workload(distance, 0.05, 8, seed)
        segments.append(Segment(workload, row_active=distance > 7 or distance == 5))
    return segments


def near(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1]) <= 1


def pair_rounds(patch):
    """Every inner spatial edge once, spread over rounds so that no two pairs of events touch in space or time."""
    inner = [edge for edge in patch.edges if edge[0] == "n" or (edge[0] == "w" and edge[2] >= 1)]
    rounds = []
    for edge in inner:
        ends = patch.ends(edge)
        for index in range(len(rounds) + 1):
            if index == len(rounds):
                rounds.append(([], []))
            flips, taken = rounds[index]
            if any(near(a, b) for a in ends for b in taken):
                continue
            around = [rounds[i][1] for i in (index - 1, index + 1) if 0 <= i < len(rounds)]
            if any(a in others for a in ends for others in around):
                continue
            flips.append(edge)
            taken.extend(ends)
            break
    return [flips for flips, taken in rounds]


def edge_sweep(distance=15):
    patch = Patch(distance)
    pairs = Workload(distance)
    pairs.quiet(3)
    for flips in pair_rounds(patch):
        pairs.add_round(flips)
    pairs.quiet(2)
    timelike = Workload(distance)
    timelike.quiet(3)
    for parity in (0, 1):
        timelike.add_round([], [v for v in patch.positions if sum(v) % 2 == parity])
        timelike.quiet(3)
    return [Segment(pairs), boundary_sweep(distance), Segment(timelike), lone_east(11), lone_east(9), lone_east(7)]


def boundary_sweep(distance):
    patch = Patch(distance)
    bounds = Workload(distance)
    bounds.quiet(3)
    for parity in (0, 1):
        edges = [("w", r, 0) for r in range(patch.rows) if r % 2 == parity]
        edges += [("e", r, patch.cols - 1) for r in range(patch.rows) if r % 2 == parity]
        bounds.add_round(edges)
        bounds.quiet(1)
    bounds.quiet(1)
    return Segment(bounds)


def lone_east(distance):
    patch = Patch(distance)
    lone = Workload(distance)
    lone.quiet(3)
    for r in range(patch.rows):
        lone.add_round([("e", r, patch.cols - 1)])
        lone.quiet(3)
    return Segment(lone)


def mixed():
    segments = []
    for distance, p, count, seed in ((3, 0.1, 20, 3010), (13, 0.08, 8, 13008), (15, 0.08, 16, 1)):
        workload = random_workload(distance, p, count, seed)
        segments.append(Segment(workload, row_active=distance > 9))
    return segments


def typed(distance, beats):
    workload = Workload(distance)
    workload.physical = False
    for beat in beats:
        workload.beats.append(beat)
        workload.flips.append(set())
        workload.measurements.append(set())
    return workload


# three rounds held in the window while a flush runs
def flush_race():
    workload = Workload(9)
    workload.add_round(measurements=[(0, 3)])
    workload.add_round(measurements=[(1, 3), (1, 5)])
    workload.add_round(measurements=[(2, 3), (2, 5)])
    return [Segment(workload, row_active=False)]


# the first two rounds of flush_race, around the start of a BIST run
def bist_start():
    workload = Workload(9)
    workload.add_round(measurements=[(0, 3)])
    workload.add_round(measurements=[(1, 3), (1, 5)])
    return [Segment(workload, row_active=False)]


# 34 dense-workload rounds whose last window needs eight iterations
DENSE_LATE = """
22606fdcec6d0843babca2195648372a 10308cd82c7b8263bcdc66989a443b2a 50f0acd9747b0863f0c462081a903b2b
90f04cd865f19269e0c4638cda98fb29 10f0ecd931d9504d20c0a28cc2bc570e 40f0ec897001344dc7c3620c02bd5548
90f16d3931013cfde6436a8c42d9d408 91b1e909210164e1fe53b28c6d514d01 12f1e121a13124693ccb704c3f11cd40
dafde22d60896469dc13dcd42c104d40 dafd224d83b9e629590f0cc4f9117500 9a3f7249f3bb9710c929cc45e081754c
39fdbf4a3659f501ca700c4dc881654c 9dfdde08360919193e11184da8a7c148 dbac9049360759983e109c156885c6c8
9b6c875ab607593f5eb5b579beb5f6d8 d32c867bee075b395eb37c5be2b5bad8 d36d46e9b5c79b78c233f47a62b51ad8
92a446c3b5dc597bb2b94563e2f51e98 bead41f7b5fe2afb22bd85e3a2f10e98 fead05f235fe22fbeab9a5ec62f5dd98
36ad9bf3f5fe82fbaaa1656eda761d11 4ea15bb7757e7bff2ae1adea5a77ddd9 c8bfdef79c6df27a6ac1656e5bf55dd8
1cb898f7c95d79b8a28fa52d7be5cf4b 9c89807569d54c26e78fe54c79ec8f4b 1c8d40b720d71476b70ee5d43bf546c3
3e5980f7e6dc9172830d24d529d502cb 0e7a10dfa4d47372670da1d73fd682c3 5a6a84ffe4d46374330d35c777d4b2c0
6569b6ff62d4617ceb0cb5c4f7d646d0 8569f6fa63d2a40459044de464d757d0 a3e9b7fe0ad48175ff0d85c4171655d0
476d76feea54d0f59b81c5441326f4d0
"""


# dense-workload sequences, each from a CLEAR, whose last window needs eight iterations: the first three ran over
# 900 cycles on release 1.6, the fourth on release 1.7
DENSE_TAIL = [
    """
08000000031000103000002000000066 02190c002a9624303c271840070c0477 021914612ad624303c6d1c3006b40523
079d18652bf424b22c6e1ab816d50590 08bd108529c626c03dbd19360ed30592 08bb307529bb26c13d980b901ed70592
393a3445293b0ecd3c982a980ed70493 283a30c1293326cd349020cb07c70151 3c38268308eb2f85379338d82fc70513
3eab32800ce82f04379b2e4829770313 28b93282392b33153793164807ae0753 28b832903b793325173b10d80e9e0253
2cb90286187a12e517fb10c00ebd2e53 271908c6380a1b67387a10c00c9c0c53 26290bc620081b673b5a1cc11cc53cb3
263909cb35ab17673e6a0fa10dfd3cb3 25090bd23589137f3e5c3d912d9d1cbb 274b0992350521ff3c7c3da12f9d16b3
27593dd231c5017f2c3439992fed15b3 03453dd33103017f2b743da93fdd06b3 26471dd11700037f0b441caa17cc05b3
27c51d933601001e134c01221bcc09b2 06c71d912e071d5e0a0c21803a2c3bb2 21c61d712e8611773c0323803c5235b6
21453cd80e8501f53d032b90384235be 21413c700e9511653c012bf8326834be 21c53c70388501752a592be2324835aa
2847343238e4225d0310236030ca25be 21e732323bf6024d0208236230ce35be 2df72a223be127f83e4a037830ce35be
""",
    """
22080120002104402000174002401003 3024222a2001004030200646104c0063 220821fa2231025024340646004f0165
200f21f8330f08f030b02656280f0864 020e05f92c1700f620f03646280f0875 260e29cc3c0c08d601311666286f08e5
260c29c4040639f60331174629f11845 0a7c2bc414060db705120f6300d32845 2acd2b4405460daf091e0f4301c92845
2a0f26c42a460c37091e0f433009295e 2a1b28c42a462433097e0f163019294e 16130ccc2a26243e11320f42309929d2
13131cce3806263e0dd0085221d925c2 1513144f0e06060a1cba085335d91431 110b1e4b2c651e180dba083e3fd01c33
17091f4c05c01680059c007e1f9a1473 1709185f0cd41e341dbc007e3fc41073 178803de0ad4222d3dbc01be3fc415f3
""",
    """
000000483349068001040d0020080000 068013091e2f04400748098814000062 061711ad1cab04400d48332814200070
061b3cad10ab0441114817281c211860 32073cec238b0c0133f8322518a419e0 31053c0d219a040510dc0245192401ed
3307250d2f830c6111d003651524052c 341d24142a020c0410f700750ea4052c 3011245e2a100cb410bf203516240520
3010245f2a511c3a10bf00153f841d20 300014492a510a3c04bf10051eb40500 3d011f6b2a7d0b3c08bf10051eb41d00
3b3315692a4d0ba408b7102e16b41900 3b1105712a4d333001b7106d10343980 3b9126f92e2d376406b6114c30743988
3b9527d12ee937600694184c327c3990 3bd30bd10ffd37240615106c305c1980 03512dcc33f114ea0715176c325c2f80
13553dcc01a124aa064b177c2e7d2fb0 13533d8201f127ab26ca33fc2cbd2f90 1b1305c101ed23bb2e8a33742c272e30
1b1506c100e62b3b074a176424292931 1a950ec100c62b3b377a356008291150 1a14024007662b1a377c0d402c290176
1ad50d4117e72b0a37fe0b403c2b1f70 1af40dc008e62b9a3dfc07703c251f70 06041d5818d02bad37fc06703a251ff6
""",
    """
060002000000200000082c1810002100 076000400090382700022cda10920901 37ce00c0009308a1038228d812920802
37cd000c00900ba32e620bd810d008c4 31fb004b069309a32e540b5930f008e0 3a99014a01d10ff7247621be3ce908e1
399d014600590ff724b62bef18ad1c61 3945012402d90fbb22be39b538a90d61 1945214002d80f9b12a839b518af3ca7
098d014802c91db210a839b618a52c83 099d215800d90d5230a839b718b30c8d 098d01b932f915c01ab83d3f1b900c8f
118927bc12f91dc20a1637bb3bb42c8f 118a27bc0af915c214b435fd3ff424c9 138a233e0bf913c214ad357c3f642508
338a233c12d803221ca51478181d14c8 3ba633bc16d103ac142b32643a1d05d0 310337b416d100a716e936640b1d16c0
014225b534a1006f1ee930f80b1916fc 114004b135a902cf3f8828380b1b16fe 014024f217a100c40da72ca50b1815bc
06602c5217a101cc298728030b0813ee 0a6134421ba3268a0ba72a26296f33ee 0a613a6d146a07cb0b0f2827294c33b0
08a13233156a07cf090b2a2d396e33b0 2c3132d3144d078e0b3a2d1d30c833f1 294034f0146b160f3b5a3f6e024b37e0
280816da3069370437081f6e120b33e0 384832c0378137bc35081d621a2a35f1 39cb35c33691353a05081d62260b31f8
380f358327bd241603081f083e831570 0d0a108606bd3426038b05a93eaf2950 0d8c30e7073d372613c514693fa339d0
0f9913a60e3c3d2011b41ce939233958 0fbc1df60e383d381ba714e909233ad8 0e381fe50723353838e734f819a33cd8
2e441fd1262715b83dd73d9d1b633c58
""",
]


def dense_late():
    beats = [int(word, 16) for word in DENSE_LATE.split()]
    segments = [Segment(typed(15, beats), flush=False)]
    for text in DENSE_TAIL:
        segments.append(Segment(typed(15, [int(word, 16) for word in text.split()]), flush=False))
    return segments




CASES = {
    "dense": lambda: [Segment(dense())],
    "d9": lambda: [Segment(d9(), row_active=False)],
    "sparse": lambda: [Segment(sparse())],
    "east_boundary": east_boundary,
    "three_pieces": three_pieces,
    "boundary_root": boundary_root,
    "first_round": first_round,
    "stamp_wrap": stamp_wrap,
    "overflow": overflow,
    "newest_measurement": newest_measurement,
    "west_chain": west_chain,
    "row_edges": row_edges,
    "lone_event": lone_event,
    "distances": distances,
    "mixed": mixed,
    "edge_sweep": edge_sweep,
    "queue_stall": lambda: [Segment(dense(400))],
    "flush_race": flush_race,
    "bist_start": bist_start,
    "dense_late": dense_late,
}


def record_edges(beats, distance):
    patch = Patch(distance)
    found = set()
    for kind, r, c in patch.edges:
        k = 2 * (c // 4) + r // 4
        bit = (r % 4) * 4 + c % 4
        if kind == "e":
            value = (beats[0] >> (12 + r)) & 1
        else:
            word = beats[1] if k < 4 else beats[2]
            value = (word >> (32 * (k % 4) + bit + (16 if kind == "n" else 0))) & 1
        if value:
            found.add((kind, r, c))
    return found


def residual(workload, records):
    """Injected data errors plus every spatial correction, as one set of edges."""
    edges = set()
    for flips in workload.flips:
        edges ^= flips
    for beats in records:
        edges ^= record_edges(beats, workload.distance)
    return edges


def logical(edges):
    return sum(1 for kind, r, c in edges if kind == "w" and c == 0) % 2
