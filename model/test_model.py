import os
import random
import sys
import tempfile
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rce_model as model


def colors_of(originals, recon, width=model.W):
    return model.run_chunk(originals, recon, width).colors


class Morton(unittest.TestCase):
    def test_bit_order(self):
        self.assertEqual(model.morton(1, 0, 0), 4)
        self.assertEqual(model.morton(0, 1, 0), 2)
        self.assertEqual(model.morton(0, 0, 1), 1)
        self.assertEqual(model.morton(1024, 0, 0), 1 << 32)
        self.assertEqual(model.morton(0, 0, 1024), 1 << 30)
        self.assertEqual(model.morton(2047, 2047, 2047), (1 << 33) - 1)


class Distance(unittest.TestCase):
    def test_values(self):
        origin = (0, 0, 0)
        self.assertEqual(model.distance(origin, origin), 1)
        self.assertEqual(model.distance(origin, (63, 0, 0)), 63 * 63 + 1)
        self.assertEqual(model.distance((0, 63, 0), origin), 3970)
        self.assertEqual(model.distance(origin, (64, 0, 0)), 4095)
        self.assertEqual(model.distance((0, 0, 64), origin), 4095)
        self.assertEqual(model.distance((2047, 0, 0), origin), 4095)
        # 60^2 + 18^2 + 13^2 = 4093, one below saturation; one more in z goes over
        self.assertEqual(model.distance(origin, (60, 18, 13)), 4094)
        self.assertEqual(model.distance(origin, (60, 18, 14)), 4095)
        self.assertEqual(model.distance(origin, (36, 36, 36)), 3 * 1296 + 1)
        self.assertEqual(model.distance(origin, (37, 37, 37)), 4095)

    def test_lane_check_catches_missing_saturation(self):
        def wrapping_lane(p, q):
            return min(sum((abs(p[i] - q[i]) & 63) ** 2 for i in range(3)) + 1, 4095)

        with mock.patch.object(model, "lane_distance", wrapping_lane):
            self.assertEqual(model.distance((0, 0, 0), (63, 0, 0)), 3970)
            with self.assertRaises(AssertionError):
                model.distance((0, 0, 0), (64, 0, 0))

    def test_differences_past_1023_saturate(self):
        self.assertEqual(model.distance((0, 0, 0), (1024, 0, 0)), 4095)
        self.assertEqual(model.distance((5, 2000, 7), (5, 913, 7)), 4095)
        self.assertEqual(model.distance((9, 9, 1087), (9, 9, 0)), 4095)

    def test_lane_check_catches_lost_bit_10(self):
        def lane_without_bit_10(p, q):
            deltas = [abs(p[i] - q[i]) & ~1024 for i in range(3)]
            if any(d >= 64 for d in deltas):
                return 4095
            return min(sum(d * d for d in deltas) + 1, 4095)

        with mock.patch.object(model, "lane_distance", lane_without_bit_10):
            self.assertEqual(model.distance((0, 0, 0), (1088, 0, 0)), 4095)
            with self.assertRaises(AssertionError):
                model.distance((0, 0, 0), (0, 1087, 0))


class Blend(unittest.TestCase):
    def test_rounding(self):
        # (dsum, cf, df, s, n): num / den
        self.assertEqual(model.blend_channel(1, 0, 1, 1, 1), 1)    # 1/2
        self.assertEqual(model.blend_channel(1, 1, 1, 2, 1), 2)    # 3/2
        self.assertEqual(model.blend_channel(1, 2, 1, 3, 1), 3)    # 5/2
        self.assertEqual(model.blend_channel(2, 0, 1, 1, 1), 0)    # 1/3
        self.assertEqual(model.blend_channel(1, 0, 1, 2, 2), 1)    # 2/3
        self.assertEqual(model.blend_channel(3, 0, 1, 255, 1), 64)  # 255/4 = 63.75

    def test_no_match_takes_forward_color(self):
        self.assertEqual(model.blend_channel(0, 77, 4095, 0, 0), 77)

    def test_largest_operands(self):
        self.assertEqual(model.blend_channel(512 * 4095, 255, 4095, 512 * 255, 512), 255)
        self.assertEqual(model.blend_channel(512 * 4095, 0, 1, 0, 512), 0)

    def test_range_check_fails(self):
        with self.assertRaises(AssertionError):
            model.blend_channel(1, 255, 4095, 512 * 255, 1)

    def test_field_check_fails(self):
        slot = model.Slot(sums=[1 << 17, 0, 0], count=512, dsum=0, fidx=0, fdist=1)
        with self.assertRaises(AssertionError):
            model.check_slot(slot)
        slot = model.Slot(sums=[0, 0, 0], count=0, dsum=0, fidx=0, fdist=None)
        with self.assertRaises(AssertionError):
            model.check_slot(slot)


class HandChunks(unittest.TestCase):
    def test_two_originals_one_point(self):
        # codes O0 0, R0 4, O1 36: step 1 takes O0 and R0, step 2 takes O1
        originals = [(0, 0, 0, 0, 0, 0), (3, 0, 0, 255, 100, 7)]
        recon = [(1, 0, 0)]
        result = model.run_chunk(originals, recon)
        self.assertEqual(result.trace, [(0, 0, True, True), (1, 1, True, False)])
        slot = result.slots[0]
        self.assertEqual((slot.sums, slot.count, slot.dsum, slot.fidx, slot.fdist), ([255, 100, 7], 2, 7, 0, 2))
        # den = 2*2 + 7 = 11, num = 2*S: 510/11 = 46.4, 200/11 = 18.2, 14/11 = 1.3
        self.assertEqual(result.colors, [(46, 18, 1)])

    def test_forward_tie_takes_lower_index(self):
        # O0 and O1 are both at distance 2 from R0
        originals = [(0, 0, 0, 10, 0, 255), (2, 0, 0, 20, 0, 0)]
        result = model.run_chunk(originals, [(1, 0, 0)])
        self.assertEqual((result.slots[0].fidx, result.slots[0].fdist), (0, 2))
        # den = 2*2 + 4 = 8: r = (4*10 + 2*30)/8 = 12.5 -> 13, b = (4*255 + 2*255)/8 = 191.25
        self.assertEqual(result.colors, [(13, 0, 191)])

    def test_backward_tie_and_unmatched_point(self):
        # codes R0 0, O0 4, R1 32: O0 is at distance 2 from both
        originals = [(1, 0, 0, 40, 50, 60)]
        recon = [(0, 0, 0), (2, 0, 0)]
        result = model.run_chunk(originals, recon)
        self.assertEqual(result.trace, [(0, 0, True, True), (1, 1, False, True)])
        self.assertEqual([s.count for s in result.slots], [1, 0])
        self.assertEqual(result.slots[1].dsum, 0)
        self.assertEqual(result.colors, [(40, 50, 60), (40, 50, 60)])

    def test_window_edges(self):
        # codes O0 292, O1 512, O2 1024, R0 2048; distances to R0: 2, 129, 129
        originals = [(7, 0, 0, 255, 0, 0), (0, 0, 8, 0, 255, 0), (0, 8, 0, 0, 0, 255)]
        recon = [(8, 0, 0)]

        # W = 2: R0 is taken with O2 at a = 2 and sees O1 and O2 only, the tie goes to O1
        narrow = model.run_chunk(originals, recon, width=2)
        slot = narrow.slots[0]
        self.assertEqual((slot.count, slot.dsum, slot.fidx, slot.fdist), (3, 260, 1, 129))
        # den = 129*3 + 260 = 647: r = 129*255/647 = 50.8, g = (260*255 + 129*255)/647 = 153.3
        self.assertEqual(narrow.colors, [(51, 153, 51)])

        # W = 12: the window reaches O0
        wide = model.run_chunk(originals, recon)
        self.assertEqual((wide.slots[0].fidx, wide.slots[0].fdist), (0, 2))
        # den = 2*3 + 260 = 266: r = (260*255 + 2*255)/266 = 251.2, g = 510/266 = 1.9
        self.assertEqual(wide.colors, [(251, 2, 2)])

    def test_end_lanes_of_both_windows(self):
        # W = 4: forward lanes O[a-2 .. a+1], backward lanes R[b-2 .. b+1]
        color = (10, 20, 30)

        # O0 is taken with R2 at b = 2 and ties on R0, R1, R2: the lowest lane wins
        result = model.run_chunk([(0, 0, 1) + color], [(0, 0, 0)] * 3, width=4)
        self.assertEqual(result.trace[-1], (0, 2, True, True))
        self.assertEqual([s.count for s in result.slots], [1, 0, 0])

        # R0 is taken with O2 at a = 2 and ties on O0, O1, O2
        result = model.run_chunk([(0, 0, 0) + color] * 3, [(0, 0, 1)], width=4)
        self.assertEqual(result.trace[-1], (2, 0, True, True))
        self.assertEqual(result.slots[0].fidx, 0)

        # codes 292, 512, 2048: O0 at b = 0 finds R1 (distance 2) nearer than R0 (114)
        result = model.run_chunk([(7, 0, 0) + color], [(0, 0, 8), (8, 0, 0)], width=4)
        self.assertEqual(result.trace[0], (0, 0, True, True))
        self.assertEqual([s.count for s in result.slots], [0, 1])
        self.assertEqual(result.slots[1].dsum, 2)

        # the same positions swapped: R0 at a = 0 finds O1
        result = model.run_chunk([(0, 0, 8) + color, (8, 0, 0) + color], [(7, 0, 0)], width=4)
        self.assertEqual(result.trace[0], (0, 0, True, True))
        self.assertEqual((result.slots[0].fidx, result.slots[0].fdist), (1, 2))
        self.assertEqual((result.slots[0].count, result.slots[0].dsum), (2, 116))

    def test_equal_codes_put_original_first(self):
        originals = [(1, 0, 0, 1, 2, 3), (1, 0, 0, 5, 6, 7)]
        result = model.run_chunk(originals, [(1, 0, 0)])
        self.assertEqual(result.trace, [(0, 0, True, False), (1, 0, True, True)])
        self.assertEqual(result.slots[0].fidx, 0)

        result = model.run_chunk([(1, 0, 0, 1, 2, 3)], [(0, 0, 0), (1, 0, 0)])
        self.assertEqual(result.trace, [(0, 0, True, True), (1, 1, False, True)])

    def test_all_on_one_point(self):
        # every original is saturated against R0 and is taken at b = 0; R0 goes with O511 at a = 511,
        # whose window starts at 511 - W/2, the lowest index among the tied lanes
        white = (100, 100, 100, 255, 255, 255)
        result = model.run_chunk([white] * 512, [(1500, 1500, 1500)], width=12)
        self.assertEqual(len(result.trace), 512)
        slot = result.slots[0]
        self.assertEqual(slot.sums, [130560] * 3)
        self.assertEqual((slot.count, slot.dsum, slot.fidx, slot.fdist), (512, 2096640, 505, 4095))
        self.assertEqual(result.colors, [(255, 255, 255)])

    def test_overlength(self):
        rng = random.Random(3)
        originals = sorted(((rng.randrange(64), rng.randrange(64), rng.randrange(64), 9, 9, 9) for _ in range(513)),
                           key=lambda p: model.morton(*p[:3]))
        recon = [(5, 5, 5)]
        cut = model.run_chunk(originals, recon)
        exact = model.run_chunk(originals[:512], recon)
        self.assertEqual(cut.errors, 1)
        self.assertEqual((cut.orig_over, cut.recon_over), (True, False))
        self.assertEqual(exact.errors, 0)
        self.assertEqual((exact.orig_over, exact.recon_over), (False, False))
        recon_long = model.run_chunk(originals[:5], [(5, 5, 5)] * 513)
        self.assertEqual((recon_long.errors, recon_long.orig_over, recon_long.recon_over), (1, False, True))
        self.assertEqual(cut.slots[0].count, 512)
        self.assertEqual(cut.colors, exact.colors)


class ErrorsRegister(unittest.TestCase):
    def test_saturates_and_clears(self):
        errors = 0
        for _ in range(65535):
            errors = model.next_errors(errors, True)
        self.assertEqual(errors, 65535)
        for overlength in (True, False, True):
            errors = model.next_errors(errors, overlength)
            self.assertEqual(errors, 65535)

        # an overlength list in the cycle of the clear counts after it
        errors = model.next_errors(errors, True, clear=True)
        self.assertEqual(errors, 1)
        self.assertEqual(model.next_errors(errors, True), 2)
        self.assertEqual(model.next_errors(65535, False, clear=True), 0)


class OverlengthFlags(unittest.TestCase):
    def test_set_only_with_the_count(self):
        self.assertEqual(model.next_flags(False, False, True, True), (True, False))
        self.assertEqual(model.next_flags(False, False, True, False), (False, True))
        # a delayed pulse without the count, as after a one-cycle core reset, sets nothing
        self.assertEqual(model.next_flags(False, False, False, True), (False, False))
        self.assertEqual(model.next_flags(True, False, True, False), (True, True))

    def test_clear_acts_before_the_count(self):
        self.assertEqual(model.next_flags(True, True, False, False, clear=True), (False, False))
        self.assertEqual(model.next_flags(True, True, True, True, clear=True), (True, False))
        self.assertEqual(model.next_flags(True, True, True, False, clear=True), (False, True))

    def test_core_value(self):
        self.assertEqual(model.core_value(True, True, False, False), 0x3)
        self.assertEqual(model.core_value(False, True, True, False), 0x6)
        self.assertEqual(model.core_value(False, False, False, True), 0x8)

    def test_lists_taken_in_turn(self):
        self.assertEqual(model.taken_lists([0, 1, 0, 0], [0, 1, 0, 0]), [None, None, "orig", "recon", None, None])
        self.assertEqual(model.taken_lists([0, 0, 1, 0], [0, 1, 0, 0]), [None, None, "recon", "orig", None, None])
        with self.assertRaises(AssertionError):
            model.taken_lists([1, 1, 0], [1, 0, 0])

    def test_meeting_pulses(self):
        counters = model.CoreCounters()
        seen = []
        for cycle in range(6):
            counters.step(orig_pulse=cycle == 1, recon_pulse=cycle == 1)
            seen.append((counters.errors, counters.core_flags(), counters.over_pending))
        # pending in the cycle after the pulses, originals counted then, reconstructed a cycle later
        self.assertEqual(seen, [(0, 0b00, False), (0, 0b00, True), (1, 0b01, False), (2, 0b11, False),
                                (2, 0b11, False), (2, 0b11, False)])

    def test_clear_in_each_cycle_around_a_meeting(self):
        # pulses in cycle 2: the originals list is taken in cycle 3, the reconstructed in cycle 4
        outcomes = {}
        for clear_cycle in range(8):
            counters = model.CoreCounters(errors=7, orig_over=True, recon_over=True)
            for cycle in range(10):
                counters.step(orig_pulse=cycle == 2, recon_pulse=cycle == 2, clear=cycle == clear_cycle)
            outcomes[clear_cycle] = (counters.errors, counters.core_flags())
        self.assertEqual(outcomes, {0: (2, 0b11), 1: (2, 0b11), 2: (2, 0b11), 3: (2, 0b11), 4: (1, 0b10),
                                    5: (0, 0b00), 6: (0, 0b00), 7: (0, 0b00)})

    def test_saturated_errors_still_set_flags(self):
        counters = model.CoreCounters(errors=model.ERRORS_MAX)
        for cycle in range(4):
            counters.step(recon_pulse=cycle == 0)
        self.assertEqual((counters.errors, counters.core_flags()), (model.ERRORS_MAX, 0b10))

    def run_random(self, rng, cycles):
        """Random pulses, clears and resets; every list is checked against taken_lists."""
        orig = [0] * cycles
        recon = [0] * cycles
        for pulses in (orig, recon):
            for cycle in range(1, cycles - 3):
                # a loader pulses once a list, so never in two cycles running
                if not pulses[cycle - 1] and rng.random() < 0.15:
                    pulses[cycle] = 1
        clears = [rng.random() < 0.1 for _ in range(cycles)]
        resets = [cycle == 0 or rng.random() < 0.03 for cycle in range(cycles)]
        taken = model.taken_lists(orig, recon)
        counters = model.CoreCounters(over_pending=True, overlength=True, orig_taken=True, errors=3,
                                      orig_over=False, recon_over=True)
        expected = (False, False)
        lost = set()
        for cycle in range(cycles):
            counters.step(orig[cycle], recon[cycle], clears[cycle], resets[cycle])
            # a core reset clears the flags, and the lists still in the sequencer are lost
            if resets[cycle]:
                lost.update({cycle + 1, cycle + 2} if orig[cycle] and recon[cycle] else {cycle + 1})
                expected = (False, False)
                continue
            stream = taken[cycle] if cycle not in lost else None
            keep = (expected[0] and not clears[cycle], expected[1] and not clears[cycle])
            expected = (keep[0] or stream == "orig", keep[1] or stream == "recon")
            self.assertEqual((counters.orig_over, counters.recon_over), expected, f"cycle {cycle}")
            self.assertTrue(model.flags_agree(counters.errors, counters.orig_over, counters.recon_over),
                            f"cycle {cycle}")

    def test_random_sequences(self):
        rng = random.Random(7)
        for _ in range(300):
            self.run_random(rng, 60)

    def test_flag_from_the_pulse_alone_breaks_the_invariant(self):
        def from_pulse(orig_over, recon_over, overlength, orig_taken, clear=False):
            return bool((orig_over and not clear) or orig_taken), bool((recon_over and not clear) or
                                                                       (overlength and not orig_taken))

        # a one-cycle core reset in the cycle of an originals pulse
        with mock.patch.object(model, "next_flags", from_pulse):
            counters = model.CoreCounters()
            counters.step(orig_pulse=True, reset=True)
            counters.step()
            self.assertFalse(model.flags_agree(counters.errors, counters.orig_over, counters.recon_over))
        with self.assertRaises(AssertionError):
            with mock.patch.object(model, "next_flags", from_pulse):
                self.test_random_sequences()


class MergeRule(unittest.TestCase):
    def test_steps_follow_stable_merge(self):
        rng = random.Random(11)
        for _ in range(200):
            no = rng.randint(1, 40)
            nr = rng.randint(1, 40)
            originals = sorted(((rng.randrange(4), rng.randrange(4), rng.randrange(4), 0, 0, 0) for _ in range(no)),
                               key=lambda p: model.morton(*p[:3]))
            recon = sorted(((rng.randrange(4), rng.randrange(4), rng.randrange(4)) for _ in range(nr)),
                           key=lambda p: model.morton(*p))
            merged = sorted([(model.morton(*p[:3]), 0, i) for i, p in enumerate(originals)] +
                            [(model.morton(*p), 1, j) for j, p in enumerate(recon)])
            expected = []
            a = b = 0
            position = 0
            while position < len(merged):
                first = merged[position][1]
                both = position + 1 < len(merged) and merged[position + 1][1] != first
                expected.append((a, b, first == 0 or both, first == 1 or both))
                a += first == 0 or both
                b += first == 1 or both
                position += 2 if both else 1
            self.assertEqual(model.walk(originals, recon)[1], expected)


class CaseFiles(unittest.TestCase):
    def test_round_trip_and_mismatch(self):
        chunks = [([(0, 0, 0, 0, 0, 0), (3, 0, 0, 255, 100, 7)], [(1, 0, 0)]),
                  ([(2047, 2047, 2047, 1, 2, 3)], [(0, 0, 0), (2047, 2047, 2047)])]
        files, _ = model.case_files(chunks)
        # chunk 1: R0 takes O0 at 4095 with no match, O0 matches R1 at distance 1
        self.assertEqual(files["expect.hex"], ["10001122e", "000030201", "100030201"])
        self.assertEqual(files["counts.hex"], ["00000003", "00000003", "00000003", "00000002"])
        self.assertEqual(files["chunks.hex"], ["000020001", "000010002"])
        with tempfile.TemporaryDirectory() as directory:
            for name, lines in files.items():
                with open(os.path.join(directory, name), "w") as handle:
                    handle.write("\n".join(lines) + "\n")
            self.assertEqual(model.check_case(directory)[2], [])

            lines = list(files["expect.hex"])
            lines[1] = "000030200"
            with open(os.path.join(directory, "expect.hex"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            self.assertEqual(len(model.check_case(directory)[2]), 1)


class LaneWrapChunks(unittest.TestCase):
    def test_every_lane_shows_a_lost_bit_10(self):
        import gen_cases

        chunks = [gen_cases.lane_wrap_chunk(*spec) for spec in gen_cases.LANE_WRAPS]
        self.assertEqual(gen_cases.blind_lanes_missed(chunks, model.W), [])

        # without pairs 1024 apart no lane can show it
        near = ([(10, 10, 10, 1, 2, 3), (12, 10, 10, 4, 5, 6)], [(11, 10, 10), (40, 10, 10)])
        self.assertEqual(len(gen_cases.blind_lanes_missed([near], model.W)), 2 * model.W * 3)


if __name__ == "__main__":
    unittest.main()
