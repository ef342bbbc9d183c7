import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases
from quailfinch_model import (ALTREF, COMPOUND0, COMPOUND1, CONTROL, COST_TABLE, GOLDEN, LAMBDA, LAST, PROB,
                              SIGN_BIAS, STATUS, Header, QuailfinchModel, candidate_images, compound_references,
                              node_contexts, satd_4x4, scaled_cost)


class ScaledCost(unittest.TestCase):
    def test_worked_cases(self):
        cases = [
            (0, 0, 2),
            (0xFFFF, 0xFFFF, 65529),
            (0x8000, 0x0200, 258),
            (0x8000, 0x0001, 2),
            (0x8000, 0x8000, 16386),
            (0xC000, 0x0300, 578),
            (0x0081, 0x8100, 67),
            (0x00FF, 0x0101, 2),
        ]
        for lam, bit_cost, expected in cases:
            with self.subTest(lam=lam, bit_cost=bit_cost):
                self.assertEqual(scaled_cost(lam, bit_cost), expected)

    def test_error_bound(self):
        # the dropped columns below 2^15 are worth 0 to 7 units and the bias adds 1.5 to 2
        # the two pairs that reach the lower bound come first, then random ones
        rng = random.Random(3)
        pairs = [(65535, 32767), (32767, 65535)]
        pairs += [(rng.getrandbits(16), rng.getrandbits(16)) for _ in range(20000)]
        for lam, bit_cost in pairs:
            error = scaled_cost(lam, bit_cost) - lam * bit_cost / 65536
            self.assertGreaterEqual(error, -5.5 - 2 ** -16)
            self.assertLessEqual(error, 2)
            self.assertLessEqual(scaled_cost(lam, bit_cost), 65529)
        self.assertEqual(scaled_cost(65535, 32767) - 65535 * 32767 / 65536, -5.5 - 2 ** -16)


class Candidates(unittest.TestCase):
    def test_sign_bias_table(self):
        self.assertEqual(compound_references(0b100), (ALTREF, LAST, GOLDEN))
        self.assertEqual(compound_references(0b011), (ALTREF, LAST, GOLDEN))
        self.assertEqual(compound_references(0b010), (GOLDEN, LAST, ALTREF))
        self.assertEqual(compound_references(0b001), (LAST, GOLDEN, ALTREF))
        self.assertIsNone(compound_references(0b000))
        self.assertIsNone(compound_references(0b111))

    def test_compound_rounding(self):
        images = candidate_images([[[1, 0]], [[2, 255]], [[4, 255]]], (ALTREF, LAST, GOLDEN))
        self.assertEqual(images[COMPOUND0], [[3, 128]])
        self.assertEqual(images[COMPOUND1], [[3, 255]])


class Distortion(unittest.TestCase):
    def test_hadamard(self):
        self.assertEqual(satd_4x4([[1] * 4 for _ in range(4)]), 16)
        self.assertEqual(satd_4x4([[1, 0, 0, 0]] + [[0] * 4 for _ in range(3)]), 16)
        self.assertEqual(satd_4x4([[1, 1, -1, -1] for _ in range(4)]), 16)
        self.assertEqual(satd_4x4([[0, 0, 0, 0], [0, 0, 0, 0], [0, 0, -255, 0], [0, 0, 0, 0]]), 4080)
        self.assertEqual(satd_4x4([[255] * 4 for _ in range(4)]), 4080)


class Contexts(unittest.TestCase):
    # (above, left) -> (comp_mode, comp_ref, single_ref_p1, single_ref_p2), worked from the VP9 rules
    ALTREF_FIXED = [
        (None, None, (1, 2, 2, 2)),
        (LAST, None, (0, 3, 4, 2)),
        (None, COMPOUND1, (3, 0, 1, 3)),
        (ALTREF, GOLDEN, (1, 1, 0, 2)),
        (COMPOUND0, LAST, (2, 4, 4, 1)),
        (COMPOUND1, COMPOUND0, (4, 2, 2, 2)),
        (COMPOUND1, COMPOUND1, (4, 0, 1, 3)),
        (GOLDEN, GOLDEN, (0, 0, 0, 4)),
        (LAST, ALTREF, (1, 4, 2, 0)),
        (LAST, LAST, (0, 3, 4, 3)),
        (GOLDEN, COMPOUND0, (2, 2, 1, 3)),
        (ALTREF, COMPOUND1, (3, 1, 0, 1)),
        (GOLDEN, None, (0, 0, 0, 4)),
        (None, COMPOUND0, (3, 4, 2, 0)),
        (ALTREF, None, (1, 3, 0, 0)),
    ]
    LAST_FIXED = [
        (COMPOUND0, ALTREF, (2, 2, 1, 1)),
        (LAST, LAST, (0, 3, 4, 3)),
    ]

    def check(self, sign_bias, cases):
        refs = compound_references(sign_bias)
        for above, left, expected in cases:
            with self.subTest(sign_bias=sign_bias, above=above, left=left):
                self.assertEqual(node_contexts(above, left, refs), expected)

    def test_altref_fixed(self):
        self.check(0b100, self.ALTREF_FIXED)

    def test_last_fixed(self):
        self.check(0b001, self.LAST_FIXED)

    def test_compound_disabled(self):
        self.assertEqual(node_contexts(GOLDEN, ALTREF, None), (None, None, 0, 2))
        self.assertEqual(node_contexts(None, LAST, None), (None, None, 4, 2))


def flat_superblock(header, offsets):
    source = [[100 + (x + y) % 7 for x in range(64)] for y in range(64)]
    predictions = [[[[pixel + offset for pixel in line] for line in source] for offset in offsets]] * 4
    return make_cases.source_beats(header, source), make_cases.prediction_beats(predictions)


def armed_model(sign_bias):
    model = QuailfinchModel()
    model.write(COST_TABLE + 128, 256 << 16 | 256)
    arm(model, sign_bias)
    return model


def arm(model, sign_bias):
    model.write(SIGN_BIAS, sign_bias)
    for index in range(20):
        model.write(PROB + index, 128)
    model.write(CONTROL, 1)


class Frames(unittest.TestCase):
    # golden and altref are offset by -4 and +4, so their average is exact
    OFFSETS = (6, -4, 4)

    def test_compound_excluded_when_biases_equal(self):
        model = armed_model(0b100)
        records = model.run(*flat_superblock(Header(frame_start=1, start=1), self.OFFSETS))
        self.assertEqual({record.candidate for record in records}, {COMPOUND1})
        arm(model, 0b000)
        records = model.run(*flat_superblock(Header(frame_start=1, start=1), self.OFFSETS))
        # golden and altref tie on cost, so the lower code wins
        self.assertEqual(len(records), 85)
        self.assertEqual({record.candidate for record in records}, {GOLDEN})

    def test_frame_start_waits_for_arm(self):
        model = armed_model(0b100)
        self.assertEqual(len(model.run(*flat_superblock(Header(frame_start=1, start=1), self.OFFSETS))), 85)
        self.assertEqual(model.read(CONTROL), 0)
        self.assertEqual(model.run(*flat_superblock(Header(frame_start=1, start=1), self.OFFSETS)), [])
        model.write(CONTROL, 1)
        self.assertEqual(model.read(CONTROL), 0)
        self.assertEqual(len(model.run()), 85)

    def test_commit_takes_shadow_set(self):
        model = QuailfinchModel()
        model.write(COST_TABLE + 128, 256 << 16 | 256)
        model.write(LAMBDA, 0xFFFF)
        arm(model, 0b100)
        first = model.run(*flat_superblock(Header(frame_start=1, start=1), self.OFFSETS))
        self.assertEqual(model.read(STATUS), 0b10)
        model.write(LAMBDA, 0)
        second = model.run(*flat_superblock(Header(column=1, start=1, tile_left=1), self.OFFSETS))
        self.assertEqual(first[0].cost, 2 * 257)
        self.assertEqual([r.cost for r in first], [r.cost for r in second])

    def test_neighbor_availability(self):
        model = armed_model(0b100)
        headers = [Header(column=0, row=0, frame_start=1, start=1),
                   Header(column=1, row=0, start=1),
                   Header(column=2, row=0, start=1, tile_left=1),
                   Header(column=1, row=1, start=1)]
        contexts = [model.run(*flat_superblock(header, self.OFFSETS))[0].contexts for header in headers]
        self.assertEqual(contexts[0], (1, 2, 2, 2))
        self.assertEqual(contexts[1], (3, 0, 1, 3))
        self.assertEqual(contexts[2], (1, 2, 2, 2))
        self.assertEqual(contexts[3], (4, 0, 1, 3))

    def test_framing_error(self):
        model = armed_model(0b100)
        source, prediction = flat_superblock(Header(frame_start=1, start=1), self.OFFSETS)
        source[5] = (source[5][0] | 1 << 19, source[5][1])
        self.assertEqual(model.run(source, prediction), [])
        self.assertEqual(model.read(STATUS) & 1, 1)
        model.reset()
        arm(model, 0b100)
        good_source, good_prediction = flat_superblock(Header(frame_start=1, start=1), self.OFFSETS)
        source, prediction = flat_superblock(Header(column=1), self.OFFSETS)
        source[0] = (source[0][0] & ~(1 << 19), source[0][1])
        self.assertEqual(len(model.run(good_source + source, good_prediction + prediction)), 85)
        self.assertEqual(model.read(STATUS) & 1, 1)
        model.reset()
        model.write(CONTROL, 1)
        source, prediction = flat_superblock(Header(start=1), self.OFFSETS)
        self.assertEqual(model.run(source, prediction), [])
        self.assertEqual(model.read(STATUS) & 1, 1)


class Cases(unittest.TestCase):
    def test_generator_is_deterministic(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            make_cases.write_cases(first)
            make_cases.write_cases(second)
            names = sorted(path.name for path in Path(first).iterdir())
            self.assertEqual(len(names), 5)
            for name in names:
                generated = (Path(first) / name).read_bytes()
                self.assertEqual(generated, (Path(second) / name).read_bytes(), name)
                committed = make_cases.DEFAULT_DIRECTORY / name
                self.assertEqual(generated, committed.read_bytes(), f"{name} differs from tests/cases")

    def test_line_counts(self):
        counts = {"golden_src.hex": 3072, "golden_pred.hex": 3072, "golden_records.hex": 510}
        for name, count in counts.items():
            lines = (make_cases.DEFAULT_DIRECTORY / name).read_text().splitlines()
            self.assertEqual(lines[0], make_cases.FIRST_LINE.strip())
            self.assertEqual(len(lines) - 1, count, name)


if __name__ == "__main__":
    unittest.main()
