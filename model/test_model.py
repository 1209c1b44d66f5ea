#!/usr/bin/env python3
import itertools
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import banjul_model as model
import trellis


def beats_for(lanes_per_step, zone=0):
    return [model.data_beat(lanes, zone) for lanes in lanes_per_step]


def flat_set(mu=0, c1=0, c2=0, sigma=6):
    return [(mu, c1, c2, sigma)] * 16


def ideal_set(gain, sigma=6):
    patterns = []
    for p in range(16):
        levels = [2 * ((p >> (3 - j)) & 1) - 1 for j in range(4)]
        patterns.append((gain * (levels[0] + levels[1] - levels[2] - levels[3]), 1, -1, sigma))
    return patterns


def random_steps(rng, count):
    return [[(rng.randint(-90, 90), rng.randint(-16, 15)) for _ in range(model.NUM_TILES)] for _ in range(count)]


def set_beats(number, patterns):
    return [model.config_beat(6 * number + j, word) for j, word in enumerate(model.encode_set(patterns))]


class Trellis(unittest.TestCase):
    def test_depth_and_liveness(self):
        depth, live, errors = trellis.check()
        self.assertEqual(errors, [])
        self.assertEqual(depth, 8)
        self.assertEqual(live, 32)

    def test_pruned_branches(self):
        # g = 3 with w = 0 is the only pruned branch
        pruned = [(s, bit) for s in range(32) for bit in (0, 1) if trellis.branch(s, bit) is None]
        self.assertEqual(len(pruned), 8)
        for s, bit in pruned:
            self.assertEqual(s >> 3, 3)
            self.assertEqual(bit, s & 1)


class BranchMetric(unittest.TestCase):
    def test_worked_example_far(self):
        # v = 3*(-20) - 5*10 = -110, v >>> 5 = -4, z = 40 - 30 + 4 = 14, q = 6*196 = 1176, d = 7
        # b = clamp(-9 >>> 1) = -5, bonus 0 for a = 1 and 5 for a = 0
        params = (30, 3, -5, 6)
        self.assertEqual(model.branch_metric(9, 40, -20, 10, -9, params), 0)
        self.assertEqual(model.branch_metric(1, 40, -20, 10, -9, params), 5)

    def test_worked_example_near(self):
        # v = -2*7 + 4*(-3) = -26, v >>> 5 = -1 (not 0), z = 10 - 8 + 1 = 3, q = 15*9 = 135, d = 2, b = 3
        params = (8, -2, 4, 15)
        self.assertEqual(model.branch_metric(12, 10, 7, -3, 6, params), 8)
        self.assertEqual(model.branch_metric(4, 10, 7, -3, 6, params), 5)
        # prior 7 >>> 1 = 3, prior -1 >>> 1 = -1 (not 0)
        self.assertEqual(model.branch_metric(4, 10, 7, -3, -1, params), 6)

    def test_worked_example_truncation(self):
        # z = 5, q = 13*25 = 325, q >> 6 = 5; prior -16 gives b = -7
        params = (0, 0, 0, 13)
        self.assertEqual(model.branch_metric(0, 5, 0, 0, -16, params), 7 + 7 - 5)
        self.assertEqual(model.branch_metric(8, 5, 0, 0, -16, params), 0 + 7 - 5)
        # z = -40 clips to u = 31, sigma 0 keeps d = 0
        self.assertEqual(model.branch_metric(8, -40, 0, 0, 15, (0, 0, 0, 0)), 7 + 7)

    def test_predecessors_zeroed_at_segment_start(self):
        # segments start at steps 0 and 2: y1 and y2 of those steps and y2 of the step after read 0
        samples = [50, -60, 20, 30, -10]
        tags = [model.TAG_FIRST, 0, model.TAG_FIRST, 0, 0]
        self.assertEqual([model.predecessors(samples, tags, k) for k in range(5)],
                         [(0, 0), (50, 0), (0, 0), (20, 0), (30, 20)])
        params = [flat_set(mu=3, c1=31, c2=-32)] * 5
        gammas = model.lane_metrics(samples, [4] * 5, tags, params)
        self.assertEqual(gammas[3], model.branch_metrics(30, 20, 0, 4, params[3]))
        self.assertEqual(gammas[4], model.branch_metrics(-10, 30, 20, 4, params[4]))


class PriorWeight(unittest.TestCase):
    def test_bonus_of_every_prior(self):
        for prior in range(-16, 16):
            self.assertEqual(model.prior_bonus(prior, 0), max(-7, min(7, prior // 2)))
            self.assertEqual(model.prior_bonus(prior, 1), prior // 4)
        # -1 stays -1 at both weights; -16 clamps at weight 0 only
        self.assertEqual([model.prior_bonus(-1, w) for w in (0, 1)], [-1, -1])
        self.assertEqual([model.prior_bonus(-16, w) for w in (0, 1)], [-7, -4])
        self.assertEqual([model.prior_bonus(15, w) for w in (0, 1)], [7, 3])
        self.assertEqual([model.prior_bonus(3, w) for w in (0, 1)], [1, 0])

    def test_worked_example_at_half_weight(self):
        # as the far example, but b = -9 >>> 2 = -3
        params = (30, 3, -5, 6)
        self.assertEqual(model.branch_metric(9, 40, -20, 10, -9, params, 1), 0)
        self.assertEqual(model.branch_metric(1, 40, -20, 10, -9, params, 1), 3)
        self.assertEqual(model.branch_metric(1, 40, -20, 10, -9, params), 5)


class Rounding(unittest.TestCase):
    def test_half_away_from_zero(self):
        cases = [
            (5, 16, 5), (-5, 16, -5),
            (1, 8, 1), (-1, 8, -1),        # 0.5
            (3, 8, 2), (-3, 8, -2),        # 1.5
            (8, 5, 3), (-8, 5, -3),        # 2.5
            (7, 5, 2), (-7, 5, -2),        # 2.1875
            (1, 24, 2), (-1, 24, -2),      # 1.5
            (1, 7, 0), (-1, 7, 0),         # 0.4375
            (20, 31, 31), (-20, 31, -31),  # saturation
            (0, 31, 0), (100, 0, 0),
        ]
        for delta, scale, expected in cases:
            self.assertEqual(model.scale_llr(delta, scale), expected, (delta, scale))


class SetLayout(unittest.TestCase):
    def test_fields(self):
        patterns = [(p - 8, (p % 7) - 3, 31 - 2 * p, p) for p in range(16)]
        words = model.encode_set(patterns)
        self.assertEqual(model.decode_set(words), patterns)
        # pattern 0: mu -8, c1 -3, c2 31, sigma 0
        self.assertEqual(words[0] & 0xFFFFFF, 0xF8 | (0x3D << 8) | (31 << 14))


class Wrap(unittest.TestCase):
    def test_compare_disagreement_is_caught(self):
        stats = model.Stats()
        self.assertEqual(model.modmax(stats, 6, 262, 250, 250), (6, 262))
        self.assertEqual(stats.wrapped_compares, 1)
        with self.assertRaises(model.WrapError):
            model.modmax(stats, 122, 122 + 256, 250, 250)

    def test_spread_limit_is_caught(self):
        stats = model.Stats()
        vector = [0] * 31 + [112]
        model.check_vector(stats, vector, vector, "test")
        with self.assertRaises(model.WrapError):
            vector = [0] * 31 + [113]
            model.check_vector(stats, vector, vector, "test")


class Lane(unittest.TestCase):
    def test_short_segment_against_path_enumeration(self):
        rng = random.Random(3)
        patterns = ideal_set(14)
        steps = random_steps(rng, 9)
        beats = set_beats(0, patterns) + [model.config_beat(model.K_ADDRESS, 11)]
        beats += beats_for(steps) + [model.config_beat(model.FLUSH_ADDRESS, 0)]
        result = model.Detector().run(beats)
        for lane in range(model.NUM_TILES):
            samples = [step[lane][0] for step in steps]
            priors = [step[lane][1] for step in steps]
            gammas = []
            for k in range(len(steps)):
                y1 = samples[k - 1] if k >= 1 else 0
                y2 = samples[k - 2] if k >= 2 else 0
                gammas.append(model.branch_metrics(samples[k], y1, y2, priors[k], patterns))
            best = [[None, None] for _ in steps]
            for start in range(32):
                for bits in itertools.product((0, 1), repeat=len(steps)):
                    state = start
                    metric = 0
                    for k, bit in enumerate(bits):
                        nxt = trellis.branch(state, bit)
                        if nxt is None:
                            break
                        state, p = nxt
                        metric += gammas[k][p]
                    else:
                        for k, bit in enumerate(bits):
                            if best[k][bit] is None or metric > best[k][bit]:
                                best[k][bit] = metric
            expected = [model.scale_llr(one - zero, 11) for zero, one in best]
            self.assertEqual([beat[lane] for beat in result.output], expected)

    def test_sector_independent_of_neighbours(self):
        # a segment's LLRs depend on its own steps only
        rng = random.Random(5)
        patterns = ideal_set(13)
        first = random_steps(rng, 256)
        second = random_steps(rng, 256)
        other = random_steps(rng, 256)
        head = set_beats(0, patterns) + [model.config_beat(model.L_ADDRESS, 256)]
        flush = [model.config_beat(model.FLUSH_ADDRESS, 0)]
        one = model.Detector().run(head + beats_for(first + second) + flush)
        two = model.Detector().run(head + beats_for(first + other) + flush)
        self.assertEqual(one.output[:256], two.output[:256])
        self.assertNotEqual(one.output[256:], two.output[256:])

    def test_empty_steps_do_not_matter(self):
        rng = random.Random(7)
        n = 700
        samples = [rng.randint(-80, 80) for _ in range(n)]
        priors = [rng.randint(-16, 15) for _ in range(n)]
        tags = [0] * n
        tags[0] = model.TAG_FIRST
        tags[400] = model.TAG_FIRST
        for k in range(300, 400):
            tags[k] = model.TAG_EMPTY
        params = [ideal_set(14)] * n
        reference = model.lane_llrs(samples, priors, tags, params, [16] * n, model.Stats())
        changed = list(samples)
        changed_params = list(params)
        for k in range(300, 400):
            changed[k] = rng.randint(-128, 127)
            changed_params[k] = ideal_set(-16, sigma=15)
        again = model.lane_llrs(changed, priors, tags, changed_params, [16] * n, model.Stats())
        self.assertEqual(reference, again)


class Stream(unittest.TestCase):
    def run_sectors(self, head, counts, flush=True):
        rng = random.Random(11)
        beats = list(head)
        for count in counts:
            beats += beats_for(random_steps(rng, count), zone=rng.randrange(64))
        if flush:
            beats.append(model.config_beat(model.FLUSH_ADDRESS, 0))
        return model.Detector().run(beats)

    def test_sectors_banks_and_flush(self):
        head = []
        for number in range(40):
            head += set_beats(number, ideal_set(12))
        head.append(model.config_beat(model.L_ADDRESS, 100))
        result = self.run_sectors(head, [256, 256, 100])
        self.assertEqual([s.length for s in result.sectors], [256, 256, 256])
        self.assertEqual([s.bank for s in result.sectors], [0, 1, 0])
        self.assertEqual([s.first_step for s in result.sectors], [0, 256, 512])
        self.assertEqual(len(result.steps), 612 + model.FLUSH_STEPS)
        self.assertEqual(len(result.output), 612)
        self.assertEqual(result.sectors[2].load_step, 527)

    def test_configuration_beats_between_sectors(self):
        # a beat between sectors goes with an empty step in the last sector's
        # bank; one after reset, inside a sector or after a drain takes none
        rng = random.Random(41)
        scale = model.config_beat(model.K_ADDRESS, 16)
        flush = model.config_beat(model.FLUSH_ADDRESS, 0)
        head = set_beats(0, ideal_set(13)) + [scale, model.config_beat(model.L_ADDRESS, 256)]
        data = beats_for(random_steps(rng, 3 * 256))
        beats = head + data[:256] + [scale] + data[256:300] + [scale] + data[300:512]
        beats += [scale, model.config_beat(243, 5), model.config_beat(7, 9)] + data[512:] + [flush, scale]
        beats += beats_for(random_steps(rng, 10)) + [flush]
        result = model.Detector().run(beats)
        self.assertEqual([s.first_step for s in result.sectors], [0, 257, 516, 1060])
        empty = [k for k, step in enumerate(result.steps) if step.tag == model.TAG_EMPTY]
        self.assertEqual(empty[:5], [256, 513, 514, 515, 772])
        self.assertEqual([result.steps[k].bank for k in empty[:4]], [0, 1, 1, 1])
        self.assertEqual(len(result.steps), 3 * 256 + 4 + 288 + 10 + 288)
        self.assertEqual(len(model.Detector().schedule(beats).steps), len(result.steps))
        self.assertEqual(len(result.output), 3 * 256 + 10)

    def test_zone_alias_and_reset_values(self):
        head = set_beats(39, ideal_set(12))
        beats = head + [model.data_beat([(0, 0)] * 8, zone=63)] * 4097
        beats.append(model.config_beat(model.FLUSH_ADDRESS, 0))
        result = model.Detector().run(beats)
        self.assertEqual(result.sectors[0].zone, 39)
        self.assertEqual(result.sectors[0].length, 4096)
        self.assertEqual(result.sectors[0].scale, 16)
        self.assertEqual(len(result.sectors), 2)

    def test_set_loaded_at_sixteenth_step(self):
        old = ideal_set(12)
        new = ideal_set(15)
        rng = random.Random(13)
        data = beats_for(random_steps(rng, 300))
        before = set_beats(0, old) + data[:15] + set_beats(0, new) + data[15:]
        after = set_beats(0, old) + data[:16] + set_beats(0, new) + data[16:]
        self.assertEqual(model.Detector().run(before).sectors[0].params, new)
        self.assertEqual(model.Detector().run(after).sectors[0].params, old)

    def test_tile_events_carry_the_lane(self):
        rng = random.Random(19)
        beats = set_beats(3, ideal_set(13)) + set_beats(4, ideal_set(-15))
        beats.append(model.config_beat(model.L_ADDRESS, 256))
        beats.append(model.config_beat(model.K_ADDRESS, 21))
        beats += beats_for(random_steps(rng, 256), zone=3) + beats_for(random_steps(rng, 70), zone=4)
        beats.append(model.config_beat(model.FLUSH_ADDRESS, 0))
        beats += beats_for(random_steps(rng, 12), zone=3)
        beats.append(model.config_beat(model.FLUSH_ADDRESS, 0))
        result = model.Detector().run(beats)
        for tile in (0, 7):
            events = model.tile_events(result, tile)
            self.assertEqual(sum(1 for e in events if e[0] == 1), 3 * 7)
            expected = [llr for llr in result.lane_llrs[tile] if llr is not None]
            self.assertEqual(model.tile_llrs(events), expected)

    def weight_run(self, beats_between):
        rng = random.Random(23)
        head = set_beats(0, ideal_set(13)) + [model.config_beat(model.L_ADDRESS, 256)]
        first = beats_for(random_steps(rng, 256))
        second = beats_for(random_steps(rng, 256))
        beats = head + first[:1] + beats_between + first[1:] + second
        return model.Detector().run(beats + [model.config_beat(model.FLUSH_ADDRESS, 0)])

    def test_weight_taken_at_first_beat(self):
        ahead = model.config_beat(model.WEIGHT_ADDRESS, 1)
        result = self.weight_run([])
        self.assertEqual([s.weight for s in result.sectors], [0, 0])
        rng = random.Random(29)
        head = set_beats(0, ideal_set(13)) + [model.config_beat(model.L_ADDRESS, 256), ahead]
        again = model.Detector().run(head + beats_for(random_steps(rng, 300)) +
                                     [model.config_beat(model.FLUSH_ADDRESS, 0)])
        self.assertEqual([s.weight for s in again.sectors], [1, 1])
        behind = self.weight_run([ahead])
        self.assertEqual([s.weight for s in behind.sectors], [0, 1])
        self.assertEqual(behind.output[:256], result.output[:256])
        self.assertNotEqual(behind.output[256:], result.output[256:])

    def test_weight_reads_bit_zero_of_244_only(self):
        result = self.weight_run([])
        words = [(1 << 64) - 2, 1 << 63]
        others = [model.config_beat(address, (1 << 64) - 1) for address in (243, 245, 246, 252)]
        upper = self.weight_run([model.config_beat(model.WEIGHT_ADDRESS, word, upper=(1 << 40) - 1)
                                 for word in words] + others)
        self.assertEqual([s.weight for s in upper.sectors], [0, 0])
        self.assertEqual(upper.output, result.output)
        odd = self.weight_run([model.config_beat(model.WEIGHT_ADDRESS, (1 << 64) - 1)])
        self.assertEqual([s.weight for s in odd.sectors], [0, 1])

    def test_weight_in_tile_events(self):
        rng = random.Random(31)
        beats = set_beats(3, ideal_set(13)) + [model.config_beat(model.L_ADDRESS, 256),
                                                model.config_beat(model.K_ADDRESS, 21),
                                                model.config_beat(model.WEIGHT_ADDRESS, 1)]
        beats += beats_for(random_steps(rng, 256), zone=3)
        beats.append(model.config_beat(model.WEIGHT_ADDRESS, 0))
        beats += beats_for(random_steps(rng, 256), zone=3)
        beats.append(model.config_beat(model.FLUSH_ADDRESS, 0))
        result = model.Detector().run(beats)
        for tile in (0, 5):
            events = model.tile_events(result, tile)
            words = [e[4] for e in events if e[0] == 1 and e[2] == model.SET_WORDS]
            self.assertEqual(words, [21 | 1 << 5, 21])
            expected = [llr for llr in result.lane_llrs[tile] if llr is not None]
            self.assertEqual(model.tile_llrs(events), expected)

    def test_reset_returns_weight_to_zero(self):
        detector = model.Detector()
        rng = random.Random(37)
        head = set_beats(1, ideal_set(12)) + [model.config_beat(model.L_ADDRESS, 256),
                                              model.config_beat(model.WEIGHT_ADDRESS, 1)]
        data = beats_for(random_steps(rng, 256), zone=1) + [model.config_beat(model.FLUSH_ADDRESS, 0)]
        self.assertEqual(detector.run(head + data).sectors[0].weight, 1)
        self.assertEqual(detector.run(data).sectors[0].weight, 0)

    def test_store_survives_reset(self):
        detector = model.Detector()
        detector.run(set_beats(2, ideal_set(12)))
        rng = random.Random(17)
        result = detector.run(beats_for(random_steps(rng, 20), zone=2) + [model.config_beat(model.FLUSH_ADDRESS, 0)])
        self.assertEqual(result.sectors[0].params, ideal_set(12))
        self.assertEqual(result.sectors[0].load_step, 15)


if __name__ == "__main__":
    unittest.main()
