# ============================================================================
# test_model.py
# Hand-worked checks of the reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import blackbuck_md as md  # noqa: E402


def motion(ref0=-1, mv0=(0, 0), ref1=-1, mv1=(0, 0)):
    l0 = (ref0, mv0[0], mv0[1]) if ref0 >= 0 else md.UNUSED
    l1 = (ref1, mv1[0], mv1[1]) if ref1 >= 0 else md.UNUSED
    return (l0, l1)


def macroblock(block_motion):
    return [block_motion] * 16


def flat_costs(per_shape, bi=1000):
    # per_shape[shape] is the cost of every block of that shape, both lists
    costs = {md.PRED_L0: {}, md.PRED_L1: {}, md.PRED_BI: {}}
    for shape in range(7):
        costs[md.PRED_L0][shape] = [per_shape[shape]] * 16
        costs[md.PRED_L1][shape] = [1000] * 16
    for shape in range(4):
        costs[md.PRED_BI][shape] = [bi] * 16
    return costs


def plain_vectors(ref=0):
    return [[(ref, 0, 0)] * md.VECTORS_PER_LIST for _ in range(2)]


def zero_direct():
    both = motion(0, (0, 0), 0, (0, 0))
    return md.Direct([both] * 4, [both] * 4, [False] * 4)


# ============================================================================
# SATD and code lengths
# ============================================================================

class SatdTest(unittest.TestCase):

    def test_one_row(self):
        # HD has (1 2 3 4) in every row; times H^T gives 10, -4, 0, -2
        original = [1, 2, 3, 4] + [0] * 12
        self.assertEqual(md.satd(original, [0] * 16), (4 * 16) >> 1)

    def test_flat_difference(self):
        self.assertEqual(md.satd([30] * 16, [20] * 16), (16 * 10) >> 1)

    def test_average_rounds_up(self):
        self.assertEqual(md.average([1, 2, 255], [2, 2, 254]), [2, 2, 255])


class ExpGolombTest(unittest.TestCase):

    def test_lengths(self):
        expected = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7,
                    -4: 7, 7: 7, 8: 9, -8: 9}
        for value, length in expected.items():
            self.assertEqual(md.se_length(value), length, value)

    def test_vector_bits(self):
        self.assertEqual(md.vector_bits((5, -3), (1, 1)), 7 + 7)


# ============================================================================
# Predictor (specification 4.5)
# ============================================================================

class PredictorTest(unittest.TestCase):

    def test_c_replaced_by_d(self):
        # no above-right macroblock, so D gives the third vector
        hood = md.Neighbourhood(left=macroblock(motion(0, (4, 0))),
                                above=macroblock(motion(0, (8, 8))),
                                above_left=macroblock(motion(0, (6, 20))))
        mvp = md.partition_predictor(hood, [None] * 16, md.SHAPE_16X16, 0,
                                     0, 0)
        self.assertEqual(mvp, (6, 8))

    def test_single_match(self):
        hood = md.Neighbourhood(left=macroblock(motion(0, (4, 4))),
                                above=macroblock(motion(1, (8, 8))),
                                above_right=macroblock(motion(1, (12, 12))))
        mvp = md.partition_predictor(hood, [None] * 16, md.SHAPE_16X16, 0,
                                     0, 0)
        self.assertEqual(mvp, (4, 4))

    def test_only_a_available(self):
        # first row: B and C are unavailable, A is taken whatever its ref
        hood = md.Neighbourhood(left=macroblock(motion(1, (3, -5))))
        mvp = md.partition_predictor(hood, [None] * 16, md.SHAPE_16X16, 0,
                                     0, 0)
        self.assertEqual(mvp, (3, -5))

    def test_16x8_directional(self):
        hood = md.Neighbourhood(left=macroblock(motion(0, (1, 1))),
                                above=macroblock(motion(0, (8, 8))),
                                above_right=macroblock(motion(0, (2, 2))))
        inside = [None] * 16
        top = md.partition_predictor(hood, inside, md.SHAPE_16X8, 0, 0, 0)
        self.assertEqual(top, (8, 8))

        # bottom partition: A is the left macroblock, B the top partition
        left = [motion(0, (7, 7))] * 16
        left[md.block_index(3, 2)] = motion(0, (5, 5))
        hood = md.Neighbourhood(left=left, above=macroblock(motion(0, (0, 0))))
        for b in md.partition_blocks(md.SHAPE_16X8, 0):
            inside[b] = motion(0, (9, 9))
        bottom = md.partition_predictor(hood, inside, md.SHAPE_16X8, 1, 0, 0)
        self.assertEqual(bottom, (5, 5))

    def test_16x8_falls_back_to_median(self):
        hood = md.Neighbourhood(left=macroblock(motion(0, (1, 1))),
                                above=macroblock(motion(2, (8, 8))),
                                above_right=macroblock(motion(0, (2, 2))))
        top = md.partition_predictor(hood, [None] * 16, md.SHAPE_16X8, 0,
                                     0, 0)
        self.assertEqual(top, (2, 2))

    def test_8x16_directional(self):
        hood = md.Neighbourhood(left=macroblock(motion(0, (3, 1))),
                                above=macroblock(motion(0, (9, 9))),
                                above_right=macroblock(motion(0, (-4, 6))))
        inside = [None] * 16
        left_part = md.partition_predictor(hood, inside, md.SHAPE_8X16, 0, 0,
                                           0)
        self.assertEqual(left_part, (3, 1))

        for b in md.partition_blocks(md.SHAPE_8X16, 0):
            inside[b] = motion(0, (20, 20))
        right_part = md.partition_predictor(hood, inside, md.SHAPE_8X16, 1,
                                            0, 0)
        self.assertEqual(right_part, (-4, 6))

    def test_min_positive(self):
        cases = {(0, 1): 0, (2, -1): 2, (-1, 3): 3, (-1, -1): -1, (4, 2): 2}
        for (a, b), expected in cases.items():
            self.assertEqual(md.min_positive(a, b), expected, (a, b))


# ============================================================================
# Direct and skip (specification 4.8)
# ============================================================================

class DirectTest(unittest.TestCase):

    def overflow_direct(self):
        scale = [md.ScaleEntry(128, 0, False) for _ in range(16)]
        scale[5] = md.ScaleEntry(384, 0, False)
        records = [md.ColRecord(0, 0, 0, False),
                   md.ColRecord(12, 1800, 5, False),
                   md.ColRecord(40, -40, 3, True),
                   md.ColRecord(-4, 8, 0, False)]
        return md.temporal_direct(records, scale)

    def test_scale_384_overflows(self):
        direct = self.overflow_direct()
        self.assertEqual(direct.motion[1][0], (0, 18, 2700))
        self.assertEqual(direct.motion[1][1], (0, 6, 900))
        self.assertEqual(direct.range_fail, [False, True, False, False])

        beat = direct.request[1]
        word = md.request_beat(1, beat)
        self.assertEqual(md.from_field(word, 14, 12), 2047)
        self.assertEqual(md.from_field(word, 44, 12), 900)

    def test_overflow_removes_direct(self):
        direct = self.overflow_direct()
        costs = flat_costs([1000] * 7)
        decision = md.decide(True, 0, plain_vectors(), costs, [0] * 16, direct,
                             md.Neighbourhood(), 0)
        self.assertEqual(decision.mb_type, md.MB_8X8)
        self.assertEqual(decision.sub_types[0], md.SUB_DIRECT)
        self.assertNotEqual(decision.sub_types[1], md.SUB_DIRECT)
        self.assertIn((None, md.MB_DIRECT, "range"), decision.removed)

    def test_intra_colocated(self):
        # an intra record gives refIdxL0 0 and mvCol 0 whatever its fields
        direct = self.overflow_direct()
        self.assertEqual(direct.motion[2], ((0, 0, 0), (0, 0, 0)))

    def test_p_skip_zero_at_edge(self):
        # the predictor would give (6, 4), but no above macroblock
        hood = md.Neighbourhood(left=macroblock(motion(0, (6, 4))))
        self.assertEqual(md.p_skip(hood).motion[0][0], (0, 0, 0))

    def test_p_skip_zero_neighbours(self):
        zero = macroblock(motion(0, (0, 0)))
        moving = macroblock(motion(0, (8, 8)))
        hood_a = md.Neighbourhood(left=zero, above=moving, above_right=moving)
        hood_b = md.Neighbourhood(left=moving, above=zero, above_right=moving)
        self.assertEqual(md.p_skip(hood_a).motion[0][0], (0, 0, 0))
        self.assertEqual(md.p_skip(hood_b).motion[0][0], (0, 0, 0))

    def test_p_skip_predicted(self):
        # A has vector 0 but reference 1, so the median of (0, 0), (8, 8)
        # and (6, 2) applies
        hood = md.Neighbourhood(left=macroblock(motion(1, (0, 0))),
                                above=macroblock(motion(0, (8, 8))),
                                above_right=macroblock(motion(0, (6, 2))))
        self.assertEqual(md.p_skip(hood).motion[0][0], (0, 6, 2))

    def test_spatial_without_neighbours(self):
        records = [md.ColRecord(40, 40, 1, False)] * 4
        direct = md.spatial_direct(md.Neighbourhood(), records, False)
        self.assertEqual(direct.motion[0], ((0, 0, 0), (0, 0, 0)))

    def test_spatial_list0_alone(self):
        records = [md.ColRecord(0, 0, 0, False),
                   md.ColRecord(30, 0, 0, False)] * 2
        hood = md.Neighbourhood(left=macroblock(motion(0, (4, 4))),
                                above=macroblock(motion(1, (8, 8))))
        direct = md.spatial_direct(hood, records, False)
        # col_zero in quadrant 0 only
        self.assertEqual(direct.motion[0], ((0, 0, 0), md.UNUSED))
        self.assertEqual(direct.motion[1], ((0, 4, 4), md.UNUSED))


# ============================================================================
# Vector limit (specification 4.7)
# ============================================================================

class BudgetTest(unittest.TestCase):

    def test_after_fifteen_vectors(self):
        costs = flat_costs([1000, 1000, 1000, 500, 300, 300, 10])
        decision = md.decide(True, 0, plain_vectors(), costs, [1000] * 16,
                             zero_direct(), md.Neighbourhood(), 15)
        self.assertEqual(decision.budget, 1)
        self.assertEqual(decision.vector_count, 1)
        self.assertEqual(decision.mb_type, md.MB_16X16)
        self.assertIn((None, 10, "budget"), decision.removed)
        self.assertIn((None, md.MB_DIRECT, "budget"), decision.removed)

    def test_chain_with_eight_left(self):
        costs = flat_costs([1000, 1000, 1000, 100, 50, 50, 10])
        decision = md.decide(True, 0, plain_vectors(), costs, [1000] * 16,
                             zero_direct(), md.Neighbourhood(), 8)
        self.assertEqual(decision.budget, 8)
        self.assertEqual(decision.mb_type, md.MB_8X8)
        self.assertEqual(decision.sub_types, [4, 2, 1, 1])
        self.assertEqual(decision.vector_count, 8)
        self.assertEqual(decision.cost, 4 * 10 + 4 * 50 + 8 * 100)
        self.assertIn((1, 3, "reserve"), decision.removed)

    def test_ref_mismatch_removes(self):
        vectors = plain_vectors()
        vectors[0][md.VECTOR_BASE[md.SHAPE_4X4] + 3] = (1, 0, 0)
        costs = flat_costs([1000, 1000, 1000, 100, 50, 50, 10])
        decision = md.decide(True, 0, vectors, costs, [1000] * 16,
                             zero_direct(), md.Neighbourhood(), 0)
        self.assertTrue(decision.ref_mismatch)
        self.assertIn((0, 3, "mismatch"), decision.removed)
        self.assertNotEqual(decision.sub_types[0], 4)


if __name__ == "__main__":
    unittest.main()
