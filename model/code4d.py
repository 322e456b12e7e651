LEVEL_UNIT = 8
STATES = 8


def level(index):
    return 2 * index - 3


def split_decision(d):
    u1 = (d >> 6) & 1
    u0 = (d >> 5) & 1
    return u1, u0, d & 0x1F


def subset_pairs(z):
    z2 = (z >> 2) & 1
    z1 = (z >> 1) & 1
    z0 = z & 1
    cx0 = z2
    cy0 = 2 * z1 + (z0 ^ z1 ^ z2)
    return (cx0, cy0), (cx0 ^ 3, cy0 ^ 3)


def level_indices(z, uncoded):
    pair = (uncoded >> 4) & 1
    cx, cy = subset_pairs(z)[pair]
    a_xi = (cx >> 1) + 2 * ((uncoded >> 3) & 1)
    a_xq = (cx & 1) + 2 * ((uncoded >> 2) & 1)
    a_yi = (cy >> 1) + 2 * ((uncoded >> 1) & 1)
    a_yq = (cy & 1) + 2 * (uncoded & 1)
    return a_xi, a_xq, a_yi, a_yq


def levels(z, uncoded):
    return tuple(level(a) for a in level_indices(z, uncoded))


def subset_of_indices(indices):
    a_xi, a_xq, a_yi, a_yq = indices
    cx = 2 * (a_xi & 1) + (a_xq & 1)
    cy = 2 * (a_yi & 1) + (a_yq & 1)
    for z in range(8):
        for pair, (pcx, pcy) in enumerate(subset_pairs(z)):
            if (pcx, pcy) == (cx, cy):
                uncoded = (pair << 4) | ((a_xi >> 1) << 3) | ((a_xq >> 1) << 2)
                uncoded |= ((a_yi >> 1) << 1) | (a_yq >> 1)
                return z, uncoded
    raise ValueError("no subset holds %r" % (indices,))


def label(state, u1, u0):
    return (u1 << 2) | (u0 << 1) | (state & 1)


def next_state(state, u1, u0):
    s0 = state & 1
    s1 = (state >> 1) & 1
    s2 = (state >> 2) & 1
    return (s0 << 2) | ((s2 ^ u0) << 1) | (s1 ^ u1)


def predecessor(state, u):
    u1 = (u >> 1) & 1
    u0 = u & 1
    n0 = state & 1
    n1 = (state >> 1) & 1
    n2 = (state >> 2) & 1
    return ((n1 ^ u0) << 2) | ((n0 ^ u1) << 1) | n2


def branch_label(state, u):
    return (u << 1) | ((state >> 2) & 1)


PREDECESSOR = [[predecessor(s, u) for u in range(4)] for s in range(STATES)]
BRANCH_LABEL = [[branch_label(s, u) for u in range(4)] for s in range(STATES)]
PAIRS = [subset_pairs(z) for z in range(8)]


def entry_of(z, uncoded):
    return (z << 5) | uncoded


def decision_of_entry(entry):
    return ((entry >> 6) << 5) | (entry & 0x1F)


def encode(decisions, state=0):
    entries = []
    for d in decisions:
        u1, u0, uncoded = split_decision(d)
        z = label(state, u1, u0)
        entries.append(entry_of(z, uncoded))
        state = next_state(state, u1, u0)
    return entries, state


def entry_levels(entry):
    return levels(entry >> 5, entry & 0x1F)
