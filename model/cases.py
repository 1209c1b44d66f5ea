#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time
import zlib

from banjul_model import (BEAT_DIGITS, EVENT_DIGITS, FLUSH_ADDRESS, K_ADDRESS, L_ADDRESS, LLR_DIGITS,
                          NUM_TILES, TILE_LLR_DIGITS, WINDOW, Detector, Stats, beat_words,
                          config_beat, data_beat, encode_set, event_words, llr_words, tile_events,
                          tile_llr_words, write_words)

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


# STREAM BUILDER
class Stream:
    def __init__(self, name):
        self.name = name
        self.rng = random.Random(SEED ^ zlib.crc32(name.encode()))
        self.beats = []
        self.zones = {}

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
