#!/usr/bin/env python3
import argparse
import sys

from trellis import BRANCHES, NUM_PATTERNS, NUM_STATES, PREDECESSORS, SUCCESSORS

NUM_TILES = 8
WINDOW = 64
FLUSH_STEPS = 288
LOAD_DELAY = 16
STORE_WORDS = 256
SET_WORDS = 6
NUM_SETS = 40
L_ADDRESS = 240
K_ADDRESS = 241
FLUSH_ADDRESS = 242
WEIGHT_ADDRESS = 244
RESET_L = 4096
RESET_K = 16
RESET_P = 0
WEIGHT_BIT = 5
MIN_L = 256
TAG_FIRST = 1
TAG_EMPTY = 2
SPREAD_LIMIT = 112
LLR_LIMIT = 31

BEAT_DIGITS = 28
LLR_DIGITS = 13
EVENT_DIGITS = 20
TILE_LLR_DIGITS = 2


class WrapError(AssertionError):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# PARAMETER SETS
def decode_set(words):
    packed = 0
    for j, word in enumerate(words):
        packed |= (word & ((1 << 64) - 1)) << (64 * j)
    patterns = []
    for p in range(NUM_PATTERNS):
        field = (packed >> (24 * p)) & 0xFFFFFF
        mu = signed(field, 8)
        c1 = signed(field >> 8, 6)
        c2 = signed(field >> 14, 6)
        sigma = (field >> 20) & 15
        patterns.append((mu, c1, c2, sigma))
    return patterns


def encode_set(patterns):
    packed = 0
    for p, (mu, c1, c2, sigma) in enumerate(patterns):
        field = (mu & 0xFF) | ((c1 & 63) << 8) | ((c2 & 63) << 14) | ((sigma & 15) << 20)
        packed |= field << (24 * p)
    return [(packed >> (64 * j)) & ((1 << 64) - 1) for j in range(SET_WORDS)]


ZERO_SET = decode_set([0] * SET_WORDS)


# BRANCH METRIC
def prior_bonus(prior, weight):
    return max(-7, min(7, prior >> (1 + weight)))


def branch_metric(p, y0, y1, y2, prior, pattern_params, weight=0):
    mu, c1, c2, sigma = pattern_params
    v = c1 * y1 + c2 * y2
    z = y0 - mu - (v >> 5)
    u = min(abs(z), 31)
    q = sigma * u * u
    d = min(q >> 6, 7)
    b = prior_bonus(prior, weight)
    bonus = max(b, 0) if p >= 8 else max(-b, 0)
    return bonus + 7 - d


def branch_metrics(y0, y1, y2, prior, params, weight=0):
    return [branch_metric(p, y0, y1, y2, prior, params[p], weight) for p in range(NUM_PATTERNS)]


def scale_llr(delta, scale):
    magnitude = (abs(delta) * scale + 8) >> 4
    r = magnitude if delta >= 0 else -magnitude
    return max(-LLR_LIMIT, min(LLR_LIMIT, r))


class Stats:
    def __init__(self):
        self.compares = 0
        self.wrapped_compares = 0
        self.max_compare_gap = 0
        self.vectors = 0
        self.straddling_vectors = 0
        self.max_spread = 0
        self.forward_wraps = 0
        self.backward_wraps = 0
        self.llrs = 0
        self.saturated = 0
        self.half_roundings = 0
        self.histogram = {}

    def merge(self, other):
        for name in ("compares", "wrapped_compares", "vectors", "straddling_vectors",
                     "forward_wraps", "backward_wraps", "llrs", "saturated", "half_roundings"):
            setattr(self, name, getattr(self, name) + getattr(other, name))
        self.max_spread = max(self.max_spread, other.max_spread)
        self.max_compare_gap = max(self.max_compare_gap, other.max_compare_gap)
        for key, count in other.histogram.items():
            self.histogram[key] = self.histogram.get(key, 0) + count


# MODULO METRICS WITH TRUE SHADOW
# Every metric is kept twice: the 8-bit modulo value that the hardware holds
# and the unbounded integer it stands for. Each compare is made on the modulo
# values and must agree with the true compare, or the run stops.
def modmax(stats, am, at, bm, bt):
    stats.compares += 1
    modulo_ge = ((am - bm) & 255) < 128
    if modulo_ge != (at >= bt):
        raise WrapError("modulo compare %d, %d disagrees with true %d, %d" % (am, bm, at, bt))
    if (am >= bm) != (at >= bt):
        stats.wrapped_compares += 1
    gap = abs(at - bt)
    if gap > stats.max_compare_gap:
        stats.max_compare_gap = gap
    return (am, at) if modulo_ge else (bm, bt)


def check_vector(stats, vm, vt, where):
    low = min(vt)
    high = max(vt)
    spread = high - low
    stats.vectors += 1
    if spread > stats.max_spread:
        stats.max_spread = spread
    if spread > SPREAD_LIMIT:
        raise WrapError("%s: spread %d above %d" % (where, spread, SPREAD_LIMIT))
    if low >> 8 != high >> 8:
        stats.straddling_vectors += 1
    for m, t in zip(vm, vt):
        if m != t & 255:
            raise WrapError("%s: modulo value %d is not true value %d" % (where, m, t))


ZERO_VECTOR = [0] * NUM_STATES


def predecessors(samples, tags, k):
    # samples before the segment's first step read as 0
    first = tags[k] & TAG_FIRST
    y1 = 0 if first or k < 1 else samples[k - 1]
    y2 = 0 if first or k < 2 or tags[k - 1] & TAG_FIRST else samples[k - 2]
    return y1, y2


def lane_metrics(samples, priors, tags, params, weights=None):
    # one set of branch metrics per step, shared by all three recursions
    weights = weights or [RESET_P] * len(samples)
    gammas = []
    for k in range(len(samples)):
        y1, y2 = predecessors(samples, tags, k)
        gammas.append(branch_metrics(samples[k], y1, y2, priors[k], params[k], weights[k]))
    return gammas


def lane_llrs(samples, priors, tags, params, scales, stats, weights=None):
    """LLR of every step of one lane (None for empty steps)."""
    n = len(samples)
    gammas = lane_metrics(samples, priors, tags, params, weights)

    # forward
    entering = []
    am = ZERO_VECTOR
    at = ZERO_VECTOR
    for k in range(n):
        if k == 0 or tags[k] & TAG_FIRST:
            am = ZERO_VECTOR
            at = ZERO_VECTOR
        entering.append((am, at))
        gamma = gammas[k]
        nm = [0] * NUM_STATES
        nt = [0] * NUM_STATES
        for t in range(NUM_STATES):
            preds = PREDECESSORS[t]
            p = preds[0][1]
            if len(preds) == 4:
                s0, s1, s2, s3 = (s for s, _ in preds)
                xm, xt = modmax(stats, am[s0], at[s0], am[s1], at[s1])
                ym, yt = modmax(stats, am[s2], at[s2], am[s3], at[s3])
                bm, bt = modmax(stats, xm, xt, ym, yt)
            else:
                s0 = preds[0][0]
                bm, bt = am[s0], at[s0]
            nm[t] = (bm + gamma[p]) & 255
            nt[t] = bt + gamma[p]
        check_vector(stats, nm, nt, "forward step %d" % k)
        if max(nt) >> 8 != max(at) >> 8:
            stats.forward_wraps += 1
        am, at = nm, nt

    # backward step k gives B[k-1] from B[k]; a first or empty step k restarts it
    def backward_step(bm, bt, k, where):
        if k >= n or tags[k] & (TAG_FIRST | TAG_EMPTY):
            return ZERO_VECTOR, ZERO_VECTOR
        gamma = gammas[k]
        rm = [0] * NUM_STATES
        rt = [0] * NUM_STATES
        for s in range(NUM_STATES):
            succ = SUCCESSORS[s]
            t, p, _ = succ[0]
            xm, xt = (bm[t] + gamma[p]) & 255, bt[t] + gamma[p]
            if len(succ) == 2:
                t, p, _ = succ[1]
                xm, xt = modmax(stats, xm, xt, (bm[t] + gamma[p]) & 255, bt[t] + gamma[p])
            rm[s] = xm
            rt[s] = xt
        check_vector(stats, rm, rt, "%s step %d" % (where, k))
        if max(rt) >> 8 != max(bt) >> 8:
            stats.backward_wraps += 1
        return rm, rt

    llrs = [None] * n
    for w in range((n + WINDOW - 1) // WINDOW):
        base = w * WINDOW

        # acquisition over window w + 1 from B = 0
        bm = ZERO_VECTOR
        bt = ZERO_VECTOR
        for k in range(base + 2 * WINDOW - 1, base + WINDOW - 1, -1):
            bm, bt = backward_step(bm, bt, k, "acquisition")

        # backward over window w with the LLR
        for k in range(base + WINDOW - 1, base - 1, -1):
            if k < n and not tags[k] & TAG_EMPTY:
                llrs[k] = combine(entering[k], gammas[k], (bm, bt), scales[k], stats, k)
            bm, bt = backward_step(bm, bt, k, "backward")
    return llrs


def combine(alpha, gamma, beta, scale, stats, k):
    am, at = alpha
    bm, bt = beta
    a = []
    b = []
    for s in range(NUM_STATES):
        ra = signed(am[s] - am[0], 8)
        rb = signed(bm[s] - bm[0], 8)
        if ra != at[s] - at[0] or rb != bt[s] - bt[0]:
            raise WrapError("step %d: rebase of state %d is not exact" % (k, s))
        a.append(ra)
        b.append(rb)
    best = [None, None]
    for s, t, p, bit in BRANCHES:
        m = a[s] + gamma[p] + b[t]
        if best[bit] is None or m > best[bit]:
            best[bit] = m
    delta = best[1] - best[0]
    llr = scale_llr(delta, scale)
    stats.llrs += 1
    if abs(llr) == LLR_LIMIT:
        stats.saturated += 1
    if delta != 0 and (abs(delta) * scale) & 15 == 8:
        stats.half_roundings += 1
    stats.histogram[llr] = stats.histogram.get(llr, 0) + 1
    return llr


# STREAM
class Beat:
    def __init__(self, cfg, zone, data):
        self.cfg = cfg
        self.zone = zone
        self.data = data

    def word(self):
        return (self.cfg << 110) | (self.zone << 104) | self.data


def config_beat(address, value, zone=0, upper=0):
    return Beat(1, zone, (upper << 72) | (address << 64) | (value & ((1 << 64) - 1)))


def data_beat(lanes, zone=0):
    data = 0
    for i, (sample, prior) in enumerate(lanes):
        data |= (((prior & 31) << 8) | (sample & 255)) << (13 * i)
    return Beat(0, zone, data)


class Step:
    __slots__ = ("lanes", "tag", "bank", "sector", "beat")

    def __init__(self, lanes, tag, bank, sector, beat):
        self.lanes = lanes
        self.tag = tag
        self.bank = bank
        self.sector = sector
        self.beat = beat


class Sector:
    def __init__(self, index, first_step, zone, length, scale, weight=RESET_P):
        self.index = index
        self.bank = index & 1
        self.first_step = first_step
        self.zone = zone
        self.length = length
        self.scale = scale
        self.weight = weight
        self.beats = 0
        self.load_step = None
        self.words = None
        self.params = None


class Result:
    pass


class Detector:
    """Bit-exact model of the top level. The store persists across runs, as across a reset."""

    def __init__(self, store=None):
        self.store = list(store) if store else [None] * STORE_WORDS

    def schedule(self, beats):
        """Steps, sectors and set loads of a stream, without its LLRs."""
        store = self.store
        length_register = RESET_L
        scale_register = RESET_K
        weight_register = RESET_P
        steps = []
        sectors = []
        pending = []
        current = None
        data_beats = 0

        def advance(step):
            steps.append(step)
            for sector in list(pending):
                if len(steps) - sector.first_step == LOAD_DELAY:
                    sector.load_step = len(steps) - 1
                    sector.words = [store[6 * sector.zone + j] for j in range(SET_WORDS)]
                    if None in sector.words:
                        raise ValueError("sector %d loads set %d, which is not written" % (sector.index, sector.zone))
                    sector.params = decode_set(sector.words)
                    pending.remove(sector)

        for beat in beats:
            if beat.cfg:
                address = (beat.data >> 64) & 255
                value = beat.data & ((1 << 64) - 1)
                if address == FLUSH_ADDRESS:
                    current = None
                    bank = sectors[-1].bank if sectors else 0
                    for _ in range(FLUSH_STEPS):
                        advance(Step([(0, 0)] * NUM_TILES, TAG_EMPTY, bank, None, None))
                    continue
                # between two sectors the beat goes with an empty step, so the
                # sector before it keeps draining
                if current is not None and current.beats == current.length:
                    bank = current.bank
                    advance(Step([(0, 0)] * NUM_TILES, TAG_EMPTY, bank, None, None))
                store[address] = value
                if address == L_ADDRESS:
                    length_register = value & 0xFFFF
                elif address == K_ADDRESS:
                    scale_register = value & 31
                elif address == WEIGHT_ADDRESS:
                    weight_register = value & 1
                continue

            if current is None or current.beats == current.length:
                current = Sector(len(sectors), len(steps), min(beat.zone, NUM_SETS - 1),
                                 max(length_register, MIN_L), scale_register, weight_register)
                sectors.append(current)
                pending.append(current)
                tag = TAG_FIRST
            else:
                tag = 0
            lanes = []
            for i in range(NUM_TILES):
                field = beat.data >> (13 * i)
                lanes.append((signed(field, 8), signed(field >> 8, 5)))
            current.beats += 1
            advance(Step(lanes, tag, current.bank, current, data_beats))
            data_beats += 1

        result = Result()
        result.steps = steps
        result.sectors = sectors
        result.data_beats = data_beats
        result.unloaded = list(pending)
        result.ends_with_flush = bool(steps) and steps[-1].tag == TAG_EMPTY
        return result

    def run(self, beats):
        result = self.schedule(beats)
        steps = result.steps
        result.stats = Stats()

        # parameters per step; empty steps take the last loaded set, which no result uses
        params = []
        scales = []
        weights = []
        last = ZERO_SET
        last_scale = RESET_K
        last_weight = RESET_P
        for step in steps:
            if step.sector is not None:
                if step.sector.params is None:
                    raise ValueError("sector %d never reaches its 16th step" % step.sector.index)
                last = step.sector.params
                last_scale = step.sector.scale
                last_weight = step.sector.weight
            params.append(last)
            scales.append(last_scale)
            weights.append(last_weight)
        tags = [step.tag for step in steps]

        result.lane_llrs = []
        for i in range(NUM_TILES):
            samples = [step.lanes[i][0] for step in steps]
            priors = [step.lanes[i][1] for step in steps]
            stats = Stats()
            result.lane_llrs.append(lane_llrs(samples, priors, tags, params, scales, stats, weights))
            result.stats.merge(stats)

        result.output = []
        for k, step in enumerate(steps):
            if step.sector is not None:
                result.output.append([result.lane_llrs[i][k] for i in range(NUM_TILES)])
        return result


# TILE EVENTS
def tile_events(result, tile):
    """Sequence of (kind, bank, address, tag, payload) that the hub sends one tile."""
    writes = {}
    for sector in result.sectors:
        for j in range(SET_WORDS + 1):
            value = sector.words[j] if j < SET_WORDS else sector.scale | sector.weight << WEIGHT_BIT
            writes.setdefault(sector.load_step + j, []).append((1, sector.bank, j, 0, value))
    events = []
    for k, step in enumerate(result.steps):
        sample, prior = step.lanes[tile]
        events.append((0, step.bank, 0, step.tag, ((prior & 31) << 8) | (sample & 255)))
        events.extend(writes.pop(k, []))
    if writes:
        raise ValueError("parameter writes after the last step")
    return events


# FILES
def write_words(path, words, digits, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write("// %s\n" % header)
        for word in words:
            handle.write("%0*x\n" % (digits, word))
        handle.write("%0*x\n" % (digits, 1 << (4 * digits - 1)))


def read_words(path, digits):
    words = []
    end = 1 << (4 * digits - 1)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("//"):
                continue
            if len(text) != digits:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
            word = int(text, 16)
            if word == end:
                return words
            if word & end:
                raise ValueError("%s:%d: end marker with other bits set" % (path, number))
            words.append(word)
    raise ValueError("%s: no end marker" % path)


def beat_words(beats):
    return [beat.word() for beat in beats]


def read_beats(path):
    beats = []
    for word in read_words(path, BEAT_DIGITS):
        beats.append(Beat((word >> 110) & 1, (word >> 104) & 63, word & ((1 << 104) - 1)))
    return beats


def llr_words(result):
    words = []
    for llrs in result.output:
        word = 0
        for i, llr in enumerate(llrs):
            word |= (llr & 63) << (6 * i)
        words.append(word)
    return words


def event_words(events):
    words = []
    for kind, bank, address, tag, payload in events:
        words.append((kind << 78) | (bank << 77) | (address << 74) | (tag << 72) | payload)
    return words


def tile_llr_words(result, tile):
    return [llr & 63 for llr in result.lane_llrs[tile] if llr is not None]


def read_events(path):
    events = []
    for word in read_words(path, EVENT_DIGITS):
        events.append(((word >> 78) & 1, (word >> 77) & 1, (word >> 74) & 7, (word >> 72) & 3,
                       word & ((1 << 64) - 1)))
    return events


def tile_llrs(events, stats=None):
    """LLRs of one tile from its event stream alone, as the tile bench sees it."""
    banks = [[None] * (SET_WORDS + 1) for _ in range(2)]
    writes = []
    steps = []
    for kind, bank, address, tag, payload in events:
        if kind:
            banks[bank][address] = payload
            writes.append((len(steps), bank, list(banks[bank])))
        else:
            steps.append((bank, tag, signed(payload, 8), signed(payload >> 8, 5)))

    # a step runs on its bank as written by the loader of its own sector, which is done
    # within 32 steps of its first step and is not rewritten until two sectors later
    params = []
    scales = []
    weights = []
    position = 0
    content = [[None] * (SET_WORDS + 1) for _ in range(2)]
    for k, (bank, tag, _, _) in enumerate(steps):
        while position < len(writes) and writes[position][0] <= k + 32:
            content[writes[position][1]] = writes[position][2]
            position += 1
        words = content[bank]
        if tag & TAG_EMPTY or None in words:
            params.append(ZERO_SET)
            scales.append(RESET_K)
            weights.append(RESET_P)
        else:
            params.append(decode_set(words[:SET_WORDS]))
            scales.append(words[SET_WORDS] & 31)
            weights.append(words[SET_WORDS] >> WEIGHT_BIT & 1)
    llrs = lane_llrs([s[2] for s in steps], [s[3] for s in steps], [s[1] for s in steps],
                     params, scales, stats or Stats(), weights)
    return [llr for llr in llrs if llr is not None]


def main():
    parser = argparse.ArgumentParser(
        usage="python3 model/banjul_model.py BEATS [--after BEATS ...] [--llr OUT] [--compare LLR]\n"
              "       python3 model/banjul_model.py --tile EVENTS [--llr OUT] [--compare LLR]",
        description="Run the reference model on a beats file (or on one tile's event file) and write "
                    "or compare the expected LLRs.")
    parser.add_argument("beats", nargs="?")
    parser.add_argument("--after", action="append", default=[],
                        help="stream sent before a reset; its store writes carry over")
    parser.add_argument("--tile", help="tile event file instead of a beats file")
    parser.add_argument("--llr", help="write the expected LLRs to this file")
    parser.add_argument("--compare", help="compare against this LLR file")
    args = parser.parse_args()

    if args.tile:
        stats = Stats()
        words = [llr & 63 for llr in tile_llrs(read_events(args.tile), stats)]
        digits = TILE_LLR_DIGITS
        print("LLRs %d, compares %d, wrapped compares %d, largest spread %d" % (
            stats.llrs, stats.compares, stats.wrapped_compares, stats.max_spread))
    elif args.beats:
        detector = Detector()
        for path in args.after:
            detector.run(read_beats(path))
        result = detector.run(read_beats(args.beats))
        stats = result.stats
        print("steps %d, data beats %d, sectors %d, LLRs %d" % (
            len(result.steps), result.data_beats, len(result.sectors), stats.llrs))
        print("compares %d, wrapped compares %d, largest spread %d" % (
            stats.compares, stats.wrapped_compares, stats.max_spread))
        if not result.ends_with_flush:
            print("WARNING stream does not end with a flush, so its last LLRs never leave the detector")
        words = llr_words(result)
        digits = LLR_DIGITS
    else:
        parser.error("give a beats file or --tile")

    if args.llr:
        write_words(args.llr, words, digits)
    if args.compare:
        expected = read_words(args.compare, digits)
        if expected != words:
            count = sum(1 for x, y in zip(expected, words) if x != y) + abs(len(expected) - len(words))
            print("FAIL %d of %d LLR words differ" % (count, len(expected)))
            return 1
        print("PASS %d LLR words" % len(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
