#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time
import zlib

import banjul_model
from banjul_model import (BEAT_DIGITS, EVENT_DIGITS, FLUSH_ADDRESS, FLUSH_STEPS, K_ADDRESS, L_ADDRESS,
                          LLR_DIGITS, NUM_TILES, TAG_FIRST, TILE_LLR_DIGITS, WINDOW, Detector, Stats,
                          beat_words, config_beat, data_beat, decode_set, encode_set, event_words,
                          lane_llrs, llr_words, signed, tile_events, tile_llr_words, write_words)
from trellis import BRANCHES

SEED = 20261223
TARGET = (1, 1, -1, -1)
CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# CHANNEL
class Zone:
    """Head-zone set: gain of the target, predictor taps and scales per pattern."""

    def __init__(self, rng, gain, taps=3, sigma=(4, 8)):
        self.gain = gain
        self.patterns = []
        for p in range(16):
            levels = [2 * ((p >> (3 - j)) & 1) - 1 for j in range(4)]
            mu = gain * sum(t * x for t, x in zip(TARGET, levels))
            self.patterns.append((mu, rng.randint(-taps, taps), rng.randint(-taps, taps),
                                  rng.randint(sigma[0], sigma[1])))

    def words(self):
        return encode_set(self.patterns)


class DistinctZone:
    """Directed set: every pattern has its own mean, 16 apart, so only the written pattern scores."""

    def __init__(self, rng):
        levels = [-120 + 16 * p for p in range(16)]
        rng.shuffle(levels)
        self.gain = None
        self.patterns = [(level, 0, 0, 15) for level in levels]

    def words(self):
        return encode_set(self.patterns)


def directed_segment(rng, zone, count):
    # noiseless samples at the written pattern's mean and saturated priors for the written bit
    bits = constrained_bits(rng, count)
    lane = []
    for k in range(3, len(bits)):
        p = 8 * bits[k] + 4 * bits[k - 1] + 2 * bits[k - 2] + bits[k - 3]
        lane.append((zone.patterns[p][0], 15 if bits[k] else -16))
    return lane


def constrained_bits(rng, count):
    # code word w with at most three zeros in a row, precoded so that w[k] = a[k] xor a[k-3]
    history = [rng.randint(0, 1) for _ in range(3)]
    zeros = rng.randint(0, 3)
    bits = list(history)
    for _ in range(count):
        w = 1 if zeros == 3 else rng.randint(0, 1)
        zeros = 0 if w else zeros + 1
        bits.append(w ^ bits[-3])
    return bits


def segment(rng, gain, count, noise, prior_mean, prior_spread):
    bits = constrained_bits(rng, count)
    lane = []
    for k in range(3, len(bits)):
        levels = [2 * bits[k - j] - 1 for j in range(4)]
        ideal = gain * sum(t * x for t, x in zip(TARGET, levels))
        sample = max(-128, min(127, int(round(ideal + rng.gauss(0, noise)))))
        sign = 1 if bits[k] else -1
        prior = 0
        if prior_spread or prior_mean:
            prior = max(-16, min(15, int(round(rng.gauss(sign * prior_mean, prior_spread)))))
        lane.append((sample, prior))
    return lane


# NEAR TIES
class CombineProbe:
    """Records the vectors that the model's combiner takes at each step."""

    def __enter__(self):
        self.seen = {}
        self.combine = banjul_model.combine

        def record(alpha, gamma, beta, scale, stats, k):
            self.seen[k] = (alpha[0], gamma, beta[0])
            return self.combine(alpha, gamma, beta, scale, stats, k)

        banjul_model.combine = record
        return self

    def __exit__(self, *exception):
        banjul_model.combine = self.combine


def branch_sums(alpha, gamma, beta):
    a = [signed(value - alpha[0], 8) for value in alpha]
    b = [signed(value - beta[0], 8) for value in beta]
    return {(s, bit): a[s] + gamma[p] + b[t] for s, t, p, bit in BRANCHES}


# The combiner takes the a = 0 maximum in groups of four branches in source
# state order, and states 16 to 19 form one group. The compare of the branches
# from states 17 and 19 alone decides the LLR when 19 is the a = 0 maximum,
# odd and one above 17, with 16 below 17 and 18 no higher. A compare
# that misreads the lowest bit there moves the LLR by one at a scale of 16.
TIE_LEADER = 19
TIE_RUNNER_UP = 17
TIE_OTHERS = (16, 18)


def near_tie_distance(sums):
    leader = sums[(TIE_LEADER, 0)]
    rest = max(value for (s, bit), value in sums.items() if bit == 0 and s != TIE_LEADER)
    delta = max(value for (s, bit), value in sums.items() if bit == 1) - leader
    distance = 2 * max(0, rest - leader + 1)
    distance += abs(leader - sums[(TIE_RUNNER_UP, 0)] - 1)
    distance += max(0, sums[(TIE_OTHERS[0], 0)] - leader + 2)
    distance += max(0, sums[(TIE_OTHERS[1], 0)] - leader + 1)
    distance += leader & 1 ^ 1
    distance += max(0, delta - 30) + max(0, -31 - delta)
    return distance


def near_tie_segment(rng, zone, count, iterations=3000):
    """A segment with a step of its first window at the near tie above, at a scale of 16.

    Samples and priors next to the closest step are nudged until it meets the
    tie, and a new segment is drawn when that stalls. Only the first two
    windows are modelled, which fixes every LLR of the first.
    """
    params = [decode_set(zone.words())] * (2 * WINDOW)
    tags = [TAG_FIRST] + [0] * (2 * WINDOW - 1)

    def closest(lane):
        with CombineProbe() as probe:
            lane_llrs([x[0] for x in lane[:2 * WINDOW]], [x[1] for x in lane[:2 * WINDOW]], tags, params,
                      [16] * (2 * WINDOW), Stats())
        return min((near_tie_distance(branch_sums(*probe.seen[k])), k) for k in range(8, WINDOW - 4))

    lane = segment(rng, zone.gain, count, 8.0, 0.0, 4.0)
    best = closest(lane)
    stalled = 0
    for _ in range(iterations):
        if best[0] == 0:
            return lane
        trial = list(lane)
        for _ in range(rng.randint(1, 3)):
            j = best[1] + rng.randint(-6, 3)
            sample, prior = trial[j]
            if rng.random() < 0.5:
                sample = max(-128, min(127, sample + rng.randint(-6, 6)))
            else:
                prior = max(-16, min(15, prior + rng.randint(-3, 3)))
            trial[j] = (sample, prior)
        score = closest(trial)
        stalled = 0 if score[0] < best[0] else stalled + 1
        if score[0] <= best[0]:
            lane, best = trial, score
        if stalled > 150:
            lane = segment(rng, zone.gain, count, 8.0, 0.0, 4.0)
            best = closest(lane)
            stalled = 0
    raise ValueError("no segment meets the near tie after %d trials" % iterations)


# STREAM BUILDER
class Stream:
    def __init__(self, name):
        self.name = name
        self.rng = random.Random(SEED ^ zlib.crc32(name.encode()))
        self.beats = []
        self.zones = {}

    def steps(self):
        # steps sent so far, with the empty steps of every flush
        data = sum(1 for beat in self.beats if not beat.cfg)
        flushes = sum(1 for beat in self.beats if beat.cfg and (beat.data >> 64) & 255 == FLUSH_ADDRESS)
        return data + FLUSH_STEPS * flushes

    def config(self, address, value):
        self.beats.append(config_beat(address, value, self.rng.randrange(64), self.rng.getrandbits(32)))

    def write_set(self, number, zone, words=None):
        self.zones[number] = zone
        for j, word in enumerate(words or zone.words()):
            self.config(6 * number + j, word)

    def length(self, value):
        self.config(L_ADDRESS, (self.rng.getrandbits(48) << 16) | value)

    def scale(self, value):
        self.config(K_ADDRESS, (self.rng.getrandbits(59) << 5) | value)

    def flush(self):
        self.config(FLUSH_ADDRESS, self.rng.getrandbits(64))

    def sector_data(self, zone_select, count, noise=6.0, prior_mean=3.0, prior_spread=5.0, gain=None):
        """Data beats of one sector; in_zone is set on the first beat and random on the others."""
        number = min(zone_select, 39)
        zone_gain = gain if gain is not None else self.zones[number].gain
        lanes = [segment(self.rng, zone_gain, count, noise, prior_mean, prior_spread) for _ in range(NUM_TILES)]
        beats = []
        for k in range(count):
            zone = zone_select if k == 0 else self.rng.randrange(64)
            beats.append(data_beat([lane[k] for lane in lanes], zone))
        return beats

    def directed_sector(self, zone_select, count):
        zone = self.zones[min(zone_select, 39)]
        lanes = [directed_segment(self.rng, zone, count) for _ in range(NUM_TILES)]
        for k in range(count):
            zone_field = zone_select if k == 0 else self.rng.randrange(64)
            self.beats.append(data_beat([lane[k] for lane in lanes], zone_field))

    def near_tie_sector(self, zone_select, count, lanes):
        zone = self.zones[min(zone_select, 39)]
        data = [near_tie_segment(self.rng, zone, count) if i in lanes else
                segment(self.rng, zone.gain, count, 6.0, 3.0, 5.0) for i in range(NUM_TILES)]
        for k in range(count):
            zone_field = zone_select if k == 0 else self.rng.randrange(64)
            self.beats.append(data_beat([lane[k] for lane in data], zone_field))

    def sector(self, zone_select, count, **channel):
        self.beats.extend(self.sector_data(zone_select, count, **channel))

    def zone(self, **kwargs):
        return Zone(self.rng, **kwargs)


# CASES
def case_workload():
    s = Stream("workload")
    gains = [12 + (z % 5) for z in range(40)]
    for number in range(40):
        s.write_set(number, s.zone(gain=gains[number]))
    s.length(517)
    s.scale(16)
    for zone in (3, 17, 29, 8):
        s.sector(zone, 517, noise=s.rng.uniform(5, 8))
    s.length(300)
    s.sector(36, 300, noise=6.5)
    data = s.sector_data(21, 300, noise=7.0)
    s.beats.extend(data[:150])
    s.length(451)
    s.beats.extend(data[150:])
    for zone in (0, 39):
        s.sector(zone, 451, noise=s.rng.uniform(5, 8))
    s.flush()
    return [s]


def case_stalls():
    s = Stream("stalls")
    for number in (2, 5, 11, 23, 30):
        s.write_set(number, s.zone(gain=s.rng.randint(12, 16)))
    s.length(333)
    s.scale(14)
    for zone in (2, 5, 11):
        s.sector(zone, 333, noise=6.0)
    s.length(389)
    for zone in (23, 30):
        s.sector(zone, 389, noise=6.0)
    s.flush()
    return [s]


def case_drain():
    s = Stream("drain")
    for number in (4, 9, 14):
        s.write_set(number, s.zone(gain=14))
    s.length(300)
    s.scale(16)
    s.sector(4, 300)
    s.sector(9, 137)
    s.flush()
    # written after the flush, so they wait for the drain and count for the next sector
    s.write_set(14, s.zone(gain=15))
    s.length(260)
    s.scale(12)
    s.sector(14, 260)
    s.sector(4, 10)
    s.flush()

    # Sectors that end at a window's last step and at its first step. The
    # acquisition of the window before then runs over empty steps right after
    # the segment end, so its restart on them decides the sector's last LLRs.
    # Two configuration beats keep the first data beat out of the input buffer
    # until the drain is over, which the drain test's latency check assumes.
    for window_position in (WINDOW - 1, 0):
        length = 256 + (window_position + 1 - s.steps()) % WINDOW
        s.length(length)
        s.scale(16)
        s.sector(9, length)
        if (s.steps() - 1) % WINDOW != window_position:
            raise ValueError("drain sector ends at the wrong window position")
        s.flush()
    return [s]


def case_wrap():
    s = Stream("wrap")
    s.write_set(6, s.zone(gain=16, taps=1, sigma=(8, 12)))
    s.write_set(7, s.zone(gain=16, taps=0, sigma=(15, 15)))
    s.length(1600)
    s.scale(16)
    s.sector(6, 1600, noise=1.5, prior_mean=8.0, prior_spread=3.0)
    # noiseless, with saturated priors on the written bits, so the spread comes close to its bound
    s.sector(7, 1600, noise=0.0, prior_mean=15.0, prior_spread=0.0)
    # distinct pattern means drive the spread to its bound of 112 and compare gaps above 64
    s.write_set(8, DistinctZone(s.rng))
    s.length(600)
    s.directed_sector(8, 600)
    s.flush()
    return [s]


def case_edges():
    s = Stream("edges")
    for number in range(11):
        s.write_set(number, s.zone(gain=12 + number % 5))
    # sectors n and n + 2 share a bank, so their sets have opposite polarity
    s.write_set(11, s.zone(gain=16))
    s.write_set(12, s.zone(gain=13))
    s.write_set(13, s.zone(gain=-16))
    s.write_set(14, s.zone(gain=-13))
    s.scale(16)

    # first steps at window positions 0, 0, 1, 2, 1, 0, 63, 62, 62, 63, then 63 for the rest
    plan = [(0, 256), (1, 257), (2, 321), (3, 319), (4, 319), (5, 319), (6, 319),
            (7, 256), (8, 257), (9, 256), (11, 256), (12, 256), (13, 256), (14, 256), (11, 256), (10, 300)]
    previous = None
    for zone, length in plan:
        if length != previous:
            s.length(length)
            previous = length
        s.sector(zone, length, noise=5.0)
    s.flush()
    return [s]


def case_priors():
    s = Stream("priors")
    for number in range(6):
        s.write_set(number, s.zone(gain=14))
    s.length(256)
    plan = [
        (5, dict(noise=6.0, prior_mean=10.0, prior_spread=9.0)),
        (31, dict(noise=4.0, prior_mean=12.0, prior_spread=6.0)),
        (8, dict(noise=14.0, prior_mean=0.0, prior_spread=3.0)),
        (24, dict(noise=14.0, prior_mean=0.0, prior_spread=3.0)),
        (16, dict(noise=8.0, prior_mean=0.0, prior_spread=16.0)),
        (1, dict(noise=6.0, prior_mean=6.0, prior_spread=10.0)),
        (0, dict(noise=6.0, prior_mean=6.0, prior_spread=10.0)),
    ]
    for number, (scale, channel) in enumerate(plan):
        s.scale(scale)
        s.sector(number % 6, 256, **channel)

    # lane 0 holds a near tie of the a = 0 maximum in the sector's first window
    if s.steps() % WINDOW:
        raise ValueError("the near-tie sector must start a window")
    s.scale(16)
    s.near_tie_sector(2, 256, lanes=(0,))
    s.flush()
    return [s]


def case_config():
    s = Stream("config")
    for number in (5, 7, 20, 39):
        s.write_set(number, s.zone(gain=s.rng.randint(12, 16)))
    s.length(100)
    s.scale(16)
    changed = s.zone(gain=15)
    late = s.zone(gain=13)

    # sector 0 (set 5): a word rewritten before the 16th step counts, one after it does not
    data = s.sector_data(5, 256)
    s.beats.extend(data[:15])
    s.config(6 * 5 + 2, changed.words()[2])
    s.beats.extend(data[15:16])
    s.config(6 * 5 + 3, late.words()[3])
    s.beats.extend(data[16:100])
    s.length(290)
    s.scale(22)
    s.beats.extend(data[100:])

    # sector 1 (set 7): rewritten just before the 16th step
    data = s.sector_data(7, 290, gain=changed.gain)
    s.beats.extend(data[:15])
    s.write_set(7, changed)
    s.beats.extend(data[15:])

    # sector 2 takes set 5 with both rewritten words, sectors 3 and 4 select set 39 by zones 45 and 63
    s.sector(5, 290)
    s.sector(45, 290)
    for address in (243, 250, 255):
        s.config(address, s.rng.getrandbits(64))
    s.sector(63, 290)

    # sector 5 (set 20): rewritten just after the 16th step, so it is loaded as it was
    data = s.sector_data(20, 290)
    s.beats.extend(data[:16])
    s.write_set(20, late)
    s.beats.extend(data[16:])
    s.sector(20, 290)
    s.flush()
    return [s]


def case_reset():
    pre = Stream("reset_pre")
    for number in (1, 2, 3):
        pre.write_set(number, pre.zone(gain=pre.rng.randint(12, 16)))
    pre.length(300)
    pre.scale(9)
    for zone in (1, 2, 3, 1, 2):
        pre.sector(zone, 300)
    pre.flush()

    post = Stream("reset_post")
    post.zones = dict(pre.zones)
    post.write_set(3, post.zone(gain=15))
    # no length or scale write before the first sector, which therefore runs at 4096 and 16
    post.sector(2, 4096)
    post.length(333)
    post.sector(1, 333)
    post.sector(3, 333)
    post.flush()
    return [pre, post]


CASES = [case_workload, case_stalls, case_drain, case_wrap, case_edges, case_priors, case_config, case_reset]


# OUTPUT
def write_case(directory, stream, result):
    paths = []
    base = os.path.join(directory, stream.name)
    write_words(base + ".beats.hex", beat_words(stream.beats), BEAT_DIGITS)
    write_words(base + ".llr.hex", llr_words(result), LLR_DIGITS)
    paths += [base + ".beats.hex", base + ".llr.hex"]
    for tile in range(NUM_TILES):
        write_words("%s.tile%d.events.hex" % (base, tile), event_words(tile_events(result, tile)), EVENT_DIGITS)
        write_words("%s.tile%d.llr.hex" % (base, tile), tile_llr_words(result, tile), TILE_LLR_DIGITS)
        paths += ["%s.tile%d.events.hex" % (base, tile), "%s.tile%d.llr.hex" % (base, tile)]
    return sum(os.path.getsize(path) for path in paths)


def config_free_stretch(stream):
    # longest run of data beats with no configuration beat, as data beat indices
    best = (0, 0)
    start = 0
    index = 0
    for beat in stream.beats:
        if beat.cfg:
            start = index
        else:
            index += 1
            if index - start > best[1] - best[0]:
                best = (start, index)
    return best


def main():
    parser = argparse.ArgumentParser(
        usage="python3 model/cases.py [--only NAME ...] [--out DIRECTORY]",
        description="Generate the test vectors in tests/cases from the reference model. Every file there "
                    "is an output of this script (fixed seed, deterministic); rerun it after a model change.")
    parser.add_argument("--only", action="append", help="case function name without case_, e.g. edges")
    parser.add_argument("--out", default=CASE_DIRECTORY)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    total_size = 0
    total = Stats()
    for case in CASES:
        name = case.__name__[len("case_"):]
        if args.only and name not in args.only:
            continue
        detector = Detector()
        for stream in case():
            begin = time.time()
            result = detector.run(stream.beats)
            if not result.ends_with_flush:
                raise ValueError("%s does not end with a flush" % stream.name)
            size = write_case(args.out, stream, result)
            total_size += size
            total.merge(result.stats)
            stats = result.stats
            configs = sum(beat.cfg for beat in stream.beats)
            empty = sum(1 for step in result.steps if step.sector is None)
            starts = " ".join("%d@%d" % (sector.length if sector.beats == sector.length else sector.beats,
                                         sector.first_step % WINDOW) for sector in result.sectors)
            stretch = config_free_stretch(stream)
            print("%-10s beats %5d (config %3d, data %5d)  steps %5d (empty %4d)  sectors %2d  "
                  "%7.1f kB  %4.1f s" % (stream.name, len(stream.beats), configs, result.data_beats,
                                         len(result.steps), empty, len(result.sectors), size / 1000.0,
                                         time.time() - begin))
            print("           sector beats@window position: %s" % starts)
            print("           config-free data beats %d to %d" % stretch)
            print("           compares %d, wrapped compares %d, vectors straddling a wrap %d, "
                  "metric wraps %d forward %d backward, largest spread %d, largest compare gap %d" % (
                      stats.compares, stats.wrapped_compares, stats.straddling_vectors,
                      stats.forward_wraps, stats.backward_wraps, stats.max_spread, stats.max_compare_gap))
            print("           LLRs %d, saturated %d, half roundings %d, zero %d, distinct values %d" % (
                stats.llrs, stats.saturated, stats.half_roundings, stats.histogram.get(0, 0),
                len(stats.histogram)))
    print("total %.1f kB, wrapped compares %d, largest spread %d, largest compare gap %d" % (
        total_size / 1000.0, total.wrapped_compares, total.max_spread, total.max_compare_gap))
    return 0


if __name__ == "__main__":
    sys.exit(main())
