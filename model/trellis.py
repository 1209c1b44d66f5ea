#!/usr/bin/env python3
import sys

NUM_STATES = 32
NUM_PATTERNS = 16
MAX_ZEROS = 3
EXPECTED_DEPTH = 8
EXPECTED_LEGAL = 56


def state_index(g, isi):
    return 8 * g + isi


def split_state(s):
    return s >> 3, s & 7


def branch(s, bit):
    # next state and pattern of the branch, or None if pruned
    g, isi = split_state(s)
    w = bit ^ (isi & 1)
    if w:
        g_next = 0
    elif g < MAX_ZEROS:
        g_next = g + 1
    else:
        return None
    isi_next = 4 * bit + (isi >> 1)
    return state_index(g_next, isi_next), 8 * bit + isi


# BRANCH TABLES
BRANCHES = []
SUCCESSORS = [[] for _ in range(NUM_STATES)]
PREDECESSORS = [[] for _ in range(NUM_STATES)]
for s in range(NUM_STATES):
    for bit in (0, 1):
        result = branch(s, bit)
        if result is None:
            continue
        t, p = result
        BRANCHES.append((s, t, p, bit))
        SUCCESSORS[s].append((t, p, bit))
        PREDECESSORS[t].append((s, p))


def reach_matrix():
    return [[any(t == u for u, _, _ in SUCCESSORS[s]) for t in range(NUM_STATES)]
            for s in range(NUM_STATES)]


def multiply(x, y):
    n = len(x)
    return [[any(x[i][k] and y[k][j] for k in range(n)) for j in range(n)]
            for i in range(n)]


def connection_depth(limit=64):
    # shortest n with every state reaching every state in exactly n steps
    step = reach_matrix()
    power = step
    for n in range(1, limit + 1):
        if all(all(row) for row in power):
            return n
        power = multiply(power, step)
    return None


def live_states():
    # states with a legal branch in and out that lie on a cycle through every state
    step = reach_matrix()
    closure = [row[:] for row in step]
    for k in range(NUM_STATES):
        for i in range(NUM_STATES):
            if closure[i][k]:
                closure[i] = [a or b for a, b in zip(closure[i], closure[k])]
    live = []
    for s in range(NUM_STATES):
        if SUCCESSORS[s] and PREDECESSORS[s] and all(closure[s]) and all(closure[t][s] for t in range(NUM_STATES)):
            live.append(s)
    return live


def check():
    errors = []
    if len(BRANCHES) != EXPECTED_LEGAL:
        errors.append("legal branches %d, expected %d" % (len(BRANCHES), EXPECTED_LEGAL))

    # incoming structure of the g' = 0 and g' > 0 states
    for t in range(NUM_STATES):
        g, isi = split_state(t)
        patterns = {p for _, p in PREDECESSORS[t]}
        if g == 0 and (len(PREDECESSORS[t]) != 4 or len(patterns) != 1):
            errors.append("state %d: %d incoming on %d patterns" % (t, len(PREDECESSORS[t]), len(patterns)))
        if g > 0 and len(PREDECESSORS[t]) != 1:
            errors.append("state %d: %d incoming" % (t, len(PREDECESSORS[t])))
        expected_out = 1 if g == MAX_ZEROS else 2
        if len(SUCCESSORS[t]) != expected_out:
            errors.append("state %d: %d outgoing" % (t, len(SUCCESSORS[t])))

    depth = connection_depth()
    if depth != EXPECTED_DEPTH:
        errors.append("connection depth %s, expected %d" % (depth, EXPECTED_DEPTH))
    live = live_states()
    if len(live) != NUM_STATES:
        errors.append("live states %d, expected %d" % (len(live), NUM_STATES))
    return depth, len(live), errors


def main():
    depth, live, errors = check()
    print("legal branches %d, connection depth %s, live states %d" % (len(BRANCHES), depth, live))
    if "--tables" in sys.argv:
        for s in range(NUM_STATES):
            print("state %2d  g %d isi %d  succ %s  pred %s" % (
                s, s >> 3, s & 7,
                " ".join("%d/p%d" % (t, p) for t, p, _ in SUCCESSORS[s]),
                " ".join("%d/p%d" % (u, p) for u, p in PREDECESSORS[s])))
    for error in errors:
        print("FAIL " + error)
    if errors:
        return 1
    print("PASS trellis")
    return 0


if __name__ == "__main__":
    sys.exit(main())
