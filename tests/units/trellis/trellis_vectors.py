#!/usr/bin/env python3
"""Write trellis test vectors from the 4D code, subset metric, trellis and error
rules of the Hartebeest-TCEQ specification.

Each line holds one symbol as 14 hex digits: y (28 bits), its tentative
decision (8 bits), its final decision (8 bits, 7 used) and its error word
(12 bits). The trellis here runs forward from each state, unlike the
testbench's reference, which gathers the predecessors of each state.
"""

import argparse
import random

LEVEL_UNIT = 8


def encode(data, state):
    u1, u0 = data >> 6 & 1, data >> 5 & 1
    s0, s1, s2 = state & 1, state >> 1 & 1, state >> 2 & 1
    label = (u1 << 7) | (u0 << 6) | (s0 << 5) | (data & 0x1F)
    next_state = (s1 ^ u1) | ((s2 ^ u0) << 1) | (s0 << 2)
    return label, next_state


def levels(label):
    z2, z1, z0 = label >> 7 & 1, label >> 6 & 1, label >> 5 & 1
    cx = z2
    cy = 2 * z1 + (z0 ^ z1 ^ z2)
    if label >> 4 & 1:
        cx ^= 3
        cy ^= 3
    bits = [label >> 3 & 1, label >> 2 & 1, label >> 1 & 1, label & 1]
    return [cx >> 1 | bits[0] << 1, cx & 1 | bits[1] << 1,
            cy >> 1 | bits[2] << 1, cy & 1 | bits[3] << 1]


def ideal(level):
    return LEVEL_UNIT * (2 * level - 3)


def nearest(y, parity):
    # thresholds as the specification states them
    if parity == 0:
        return 2 if y >= -8 else 0
    return 3 if y >= 8 else 1


def metric(y, level):
    q = min(abs(y - ideal(level)) >> 2, 7)
    return q * q


def subset_metrics(ys):
    per_dim = [[nearest(y, c) for c in (0, 1)] for y in ys]
    m2 = []
    for pol in (0, 1):
        row = []
        for c in range(4):
            yi, yq = ys[2 * pol], ys[2 * pol + 1]
            ai, aq = per_dim[2 * pol][c >> 1], per_dim[2 * pol + 1][c & 1]
            row.append(metric(yi, ai) + metric(yq, aq))
        m2.append(row)
    result = []
    for z in range(8):
        z2, z1, z0 = z >> 2, z >> 1 & 1, z & 1
        cx, cy = z2, 2 * z1 + (z0 ^ z1 ^ z2)
        pair0 = m2[0][cx] + m2[1][cy]
        pair1 = m2[0][cx ^ 3] + m2[1][cy ^ 3]
        p = 1 if pair1 < pair0 else 0
        if p:
            cx, cy = cx ^ 3, cy ^ 3
        bits = (per_dim[0][cx >> 1] >> 1, per_dim[1][cx & 1] >> 1,
                per_dim[2][cy >> 1] >> 1, per_dim[3][cy & 1] >> 1)
        uncoded = p << 4 | bits[0] << 3 | bits[1] << 2 | bits[2] << 1 | bits[3]
        result.append((min(pair0, pair1), uncoded))
    return result


def error_word(label, ys):
    word = 0
    for d, level in enumerate(levels(label)):
        e = ys[d] - ideal(level)
        reduced = min(abs(e) >> 2, 3)
        if e < 0:
            reduced = -reduced
        word |= (reduced & 7) << (3 * d)
    return word


def decode(stream):
    metrics = [0] * 8
    survivors = [[0] * 16 for _ in range(8)]
    tentative, final = {}, {}
    for n, ys in enumerate(stream):
        branches = subset_metrics(ys)
        best = [None] * 8
        # forward: from state s under u to its successor
        for u in range(4):
            for s in range(8):
                u1, u0 = u >> 1, u & 1
                s0, s1, s2 = s & 1, s >> 1 & 1, s >> 2 & 1
                successor = (s1 ^ u1) | ((s2 ^ u0) << 1) | (s0 << 2)
                z = u1 << 2 | u0 << 1 | s0
                total = metrics[s] + branches[z][0]
                entry = z << 5 | branches[z][1]
                if best[successor] is None or total < best[successor][0]:
                    best[successor] = (total, [entry] + survivors[s][:15])
        metrics = [b[0] for b in best]
        survivors = [b[1] for b in best]
        lowest = min(range(8), key=lambda s: (metrics[s], s))
        if n >= 3:
            tentative[n - 3] = survivors[lowest][3]
        if n >= 15:
            entry = survivors[lowest][15]
            final[n - 15] = (entry >> 6) << 5 | (entry & 0x1F)
    return tentative, final


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--symbols", type=int, default=1000)
    parser.add_argument("--noise", type=int, default=14)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # worked example of the specification
    assert encode(0b1011001, 0) == (0b10011001, 1)
    assert [ideal(a) for a in levels(0b10011001)] == [24, -24, -8, 8]

    rng = random.Random(args.seed)
    state = 0
    stream = []
    for _ in range(args.symbols):
        label, state = encode(rng.getrandbits(7), state)
        ys = [max(-64, min(63, ideal(a) + rng.randint(-args.noise, args.noise)))
              for a in levels(label)]
        stream.append(ys)

    tentative, final = decode(stream)
    with open(args.output, "w") as out:
        for n, ys in enumerate(stream):
            word = 0
            for d, y in enumerate(ys):
                word |= (y & 0x7F) << (7 * d)
            tent = tentative.get(n, 0)
            error = error_word(tent, ys) if n in tentative else 0
            out.write(f"{word:07x}{tent:02x}{final.get(n, 0):02x}{error:03x}\n")


if __name__ == "__main__":
    main()
