import argparse
import heapq
import itertools
import random
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import code4d, formats
from model.partition import FINAL_DEPTH, METRIC, Partition, ideal, reduce_error, subset_metrics

INJECTIONS = ("label", "trellis", "format")


class Check:
    def __init__(self):
        self.failures = []

    def equal(self, what, got, expected):
        if got != expected:
            self.failures.append("%s: got %r, expected %r" % (what, got, expected))

    def true(self, what, condition):
        if not condition:
            self.failures.append(what)


def worked_example(check, inject):
    d = 0b1011001
    if inject == "label":
        d ^= 0b1000000
    u1, u0, uncoded = code4d.split_decision(d)
    check.equal("u1, u0, p", (u1, u0, uncoded >> 4), (1, 0, 1))
    check.equal("bXI, bXQ, bYI, bYQ", tuple((uncoded >> b) & 1 for b in (3, 2, 1, 0)), (1, 0, 0, 1))
    z = code4d.label(0, u1, u0)
    check.equal("label z", z, 0b100)
    check.equal("next state", code4d.next_state(0, u1, u0), 0b001)
    check.equal("pair 0", code4d.subset_pairs(z)[0], (1, 1))
    check.equal("pair 1", code4d.subset_pairs(z)[1], (2, 2))
    check.equal("level indices", code4d.level_indices(z, uncoded), (3, 0, 1, 2))
    check.equal("levels", code4d.levels(z, uncoded), (3, -3, -1, 1))
    check.equal("ideal values", ideal(code4d.entry_of(z, uncoded)), ((24, -24), (-8, 8)))
    entries, state = code4d.encode([d])
    check.equal("encoder entry", entries[0], (0b100 << 5) | uncoded)
    check.equal("encoder state", state, 0b001)


def set_partition(check, inject):
    points = {}
    for z in range(8):
        for uncoded in range(32):
            points[(z, uncoded)] = code4d.level_indices(z, uncoded)
    check.equal("256 distinct points", len(set(points.values())), 256)
    for (z, uncoded), indices in points.items():
        check.equal("z0 is the index parity of D%d" % z, sum(indices) & 1, z & 1)
        check.equal("inverse of D%d point %d" % (z, uncoded), code4d.subset_of_indices(indices), (z, uncoded))
    for z in range(8):
        (cx0, cy0), (cx1, cy1) = code4d.subset_pairs(z)
        check.equal("pair 1 of D%d" % z, (cx1, cy1), (cx0 ^ 3, cy0 ^ 3))
        for c in range(4):
            half = lambda v: ((v >> 1) ^ v) & 1
            check.equal("checkerboard half of %d" % c, half(c), half(c ^ 3))

    def distance(a, b):
        return sum((code4d.level(x) - code4d.level(y)) ** 2 for x, y in zip(a, b))

    members = {z: [points[(z, u)] for u in range(32)] for z in range(8)}
    intra = min(distance(a, b) for z in range(8) for a, b in itertools.combinations(members[z], 2))
    check.equal("squared distance within a 4D subset", intra, 16)
    between = [[min(distance(a, b) for a in members[y] for b in members[z]) for z in range(8)] for y in range(8)]
    for y in range(8):
        for z in range(8):
            expected = 0 if y == z else 4 if (y ^ z) & 1 else 8
            check.equal("squared distance D%d to D%d" % (y, z), between[y][z], expected)
    return between


def trellis(check, inject, between):
    next_state = code4d.next_state
    if inject == "trellis":
        def next_state(state, u1, u0):
            return ((state & 1) << 2) | ((((state >> 2) & 1) ^ u1) << 1) | (((state >> 1) & 1) ^ u1)

    for state in range(8):
        successors = {next_state(state, u >> 1, u & 1) for u in range(4)}
        check.equal("successors of %d" % state, len(successors), 4)
        predecessors = [code4d.predecessor(state, u) for u in range(4)]
        check.equal("distinct predecessors of %d" % state, len(set(predecessors)), 4)
        for u in range(4):
            before = predecessors[u]
            check.equal("predecessor %d of %d" % (u, state), next_state(before, u >> 1, u & 1), state)
            check.equal("branch label %d into %d" % (u, state), code4d.branch_label(state, u),
                        code4d.label(before, u >> 1, u & 1))
    reach = {s: {next_state(t, u >> 1, u & 1) for t in {next_state(s, v >> 1, v & 1) for v in range(4)}
                 for u in range(4)} for s in range(8)}
    check.true("every state reaches every state in two steps", all(len(r) == 8 for r in reach.values()))

    best = 16
    heap = []
    for s in range(8):
        for u, v in itertools.permutations(range(4), 2):
            a = next_state(s, u >> 1, u & 1)
            b = next_state(s, v >> 1, v & 1)
            weight = between[code4d.label(s, u >> 1, u & 1)][code4d.label(s, v >> 1, v & 1)]
            heapq.heappush(heap, (weight, a, b))
    seen = set()
    while heap:
        weight, a, b = heapq.heappop(heap)
        if weight >= best:
            break
        if a == b:
            best = weight
            break
        if (a, b) in seen:
            continue
        seen.add((a, b))
        for u in range(4):
            for v in range(4):
                step = between[code4d.label(a, u >> 1, u & 1)][code4d.label(b, v >> 1, v & 1)]
                heapq.heappush(heap, (weight + step, next_state(a, u >> 1, u & 1), next_state(b, v >> 1, v & 1)))
    check.equal("free squared distance (uncoded 4)", best, 16)


def metric_bounds(check, inject):
    vectors = set()
    for a in range(-64, 64):
        for b in range(-64, 64):
            vectors.add(tuple(METRIC[a][c >> 1][0] + METRIC[b][c & 1][0] for c in range(4)))
    widest = 0
    largest = 0
    for vx in vectors:
        for vy in vectors:
            metrics = [min(vx[p0[0]] + vy[p0[1]], vx[p1[0]] + vy[p1[1]]) for p0, p1 in code4d.PAIRS]
            widest = max(widest, max(metrics) - min(metrics))
            largest = max(largest, max(metrics))
    check.equal("largest branch metric", largest, 196)
    check.equal("widest branch metric range in one step", widest, 80)
    check.true("candidates of one state differ by less than 512", 3 * widest < 512)


def datapath_units(check, inject):
    check.equal("subset decision c=0 at y=-8", METRIC[-8][0], (16, 1))
    check.equal("subset decision c=0 at y=-9", METRIC[-9][0], (9, 0))
    check.equal("subset decision c=1 at y=8", METRIC[8][1], (16, 1))
    check.equal("subset decision c=1 at y=7", METRIC[7][1], (9, 0))
    check.equal("metric saturates at q=7", METRIC[63][0], (49, 1))
    check.true("metric fits 6 bits", all(m < 64 for v in METRIC.values() for m, _ in v))
    check.equal("reduced errors", [reduce_error(e) for e in (-13, -12, -8, -5, -4, -3, 0, 3, 4, 7, 8, 11, 12, 40)],
                [-3, -3, -2, -1, -1, 0, 0, 0, 1, 1, 2, 2, 3, 3])
    check.equal("sat7", [formats.sat7(v) for v in (-65, -64, 63, 64)], [-64, -64, 63, 63])
    metrics, uncoded = subset_metrics(((24, -24), (-8, 8)))
    check.equal("branch metric of the worked example", metrics[0b100], 0)
    check.equal("uncoded bits of the worked example", uncoded[0b100], 0b11001)
    check.equal("branch metrics of the worked example", sorted(metrics), [0, 16, 16, 16, 16, 32, 32, 32])

    partition = Partition(taps=3)
    rng = random.Random(5)
    outputs = []
    for n in range(40):
        x_on = (rng.randint(-32, 31), rng.randint(-32, 31))
        y_on = (rng.randint(-32, 31), rng.randint(-32, 31))
        x_off = (rng.randint(-32, 31), rng.randint(-32, 31))
        y_off = (rng.randint(-32, 31), rng.randint(-32, 31))
        partition.line = [[x_off, x_on, (0, 0), (0, 0)], [y_off, y_on, (0, 0), (0, 0)]]
        outputs.append(partition.fir() == [x_on, y_on])
    check.true("reset taps pass the on-time sample", all(outputs))


def formats_layout(check, inject):
    for word in range(4096):
        check.true("sample word %03x" % word, formats.pack_sample(formats.unpack_sample(word)) == word)
    check.equal("sample {Q, I}", formats.pack_sample((1, -1)), 0xFC1)
    symbol = formats.pack_symbol((1, 2), (3, 4), (5, 6), (7, 8))
    check.equal("smp_data fields", [(symbol >> (12 * k)) & 0xFFF for k in range(4)], [0x081, 0x103, 0x185, 0x207])
    check.equal("smp_data unpack", formats.unpack_symbol(symbol), ((1, 2), (3, 4), (5, 6), (7, 8)))
    word = formats.rx_word(True, True, [0x123456789ABC] + [0] * 7)
    if inject == "format":
        word = (word & ((1 << 384) - 1)) | (1 << 385)
    line = formats.rx_line(word)
    check.equal("rx line digits", len(line), 97)
    check.equal("rx line top digit {2'b00, frame, valid}", line[0], "3")
    check.equal("rx line subcarrier 0", line[-12:], "123456789abc")
    check.equal("rx line parse", formats.parse_rx_line(line), (1, 1, [0x123456789ABC] + [0] * 7))
    check.equal("idle rx line", formats.rx_line(formats.rx_word(False, True, [1] * 8)), "0" * 97)
    taps = [[[(1, -1), (2, -2)], [(3, -3), (4, -4)]], [[(5, -5), (6, -6)], [(7, -7), (8, -8)]]]
    beat = formats.tap_beat(taps, 1)
    check.equal("tap beat {hYY, hYX, hXY, hXX}", [(beat >> (14 * f)) & 0x3FFF for f in range(4)],
                [(0x7E << 7) | 2, (0x7C << 7) | 4, (0x7A << 7) | 6, (0x78 << 7) | 8])
    entry = formats.history_entry([(1, 2), (3, 4), (5, 6), (7, 8)], [(9, 10), (11, 12), (13, 14), (15, 16)])
    check.equal("history entry X w[1]", (entry >> 12) & 0xFFF, formats.pack_sample((3, 4)))
    check.equal("history entry X w[3]", (entry >> 36) & 0xFFF, formats.pack_sample((7, 8)))
    check.equal("history entry Y w[2]", (entry >> 72) & 0xFFF, formats.pack_sample((13, 14)))


def noiseless_decoding(check, inject):
    rng = random.Random(11)
    for taps in (2, 3, 4):
        decisions = [rng.randrange(128) for _ in range(300)]
        entries, _ = code4d.encode(decisions)
        partition = Partition(taps=taps, step=4)
        delivered = []
        for n, entry in enumerate(entries):
            (xi, xq), (yi, yq) = ideal(entry)
            word = formats.pack_symbol((xi, xq), (0, 0), (yi, yq), (0, 0))
            d = partition.push(word, n & 1, (n >> 1) & 1)
            if d is not None:
                delivered.append(d)
        check.equal("TAPS %d decision count" % taps, len(delivered), len(decisions) - FINAL_DEPTH)
        check.equal("TAPS %d decisions" % taps, delivered, decisions[1:len(decisions) - FINAL_DEPTH + 1])
        check.equal("TAPS %d modular order faults" % taps, partition.order_faults, 0)
        check.equal("TAPS %d accumulator saturations" % taps, partition.saturations, 0)

        partition.disable()
        more = [rng.randrange(128) for _ in range(100)]
        entries, _ = code4d.encode(more)
        delivered = []
        for n, entry in enumerate(entries):
            (xi, xq), (yi, yq) = ideal(entry)
            d = partition.push(formats.pack_symbol((xi, xq), (0, 0), (yi, yq), (0, 0)), n & 1, (n >> 1) & 1)
            if d is not None:
                delivered.append(d)
        check.equal("TAPS %d decisions after a disable and an enable" % taps, delivered,
                    more[1:len(more) - FINAL_DEPTH + 1])


TESTS = [
    ("worked example", worked_example),
    ("set partition", set_partition),
    ("trellis", trellis),
    ("metric bounds", metric_bounds),
    ("datapath units", datapath_units),
    ("formats", formats_layout),
    ("noiseless decoding", noiseless_decoding),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hartebeest-TCEQ model self-test")
    parser.add_argument("--inject", choices=INJECTIONS, default=None,
                        help="feed one deliberately wrong input, so that a check must fail")
    args = parser.parse_args(argv)
    passed = 0
    failed = 0
    between = None
    for name, test in TESTS:
        check = Check()
        if test is trellis:
            result = test(check, args.inject, between)
        else:
            result = test(check, args.inject)
        if test is set_partition:
            between = result
        if check.failures:
            failed += 1
            print("FAIL %s" % name)
            for failure in check.failures[:10]:
                print("  " + failure)
        else:
            passed += 1
            print("pass %s" % name)
    print("selftest: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
