import unittest

import gen_cases
from packets import (Clear, Quad, QueryBegin, QueryEnd, RenderState, Reserved, Resolve,
                     StencilFace, bits, decode, encode, NEVER, LESS, EQUAL, LEQUAL, GREATER,
                     NOTEQUAL, GEQUAL, ALWAYS, KEEP, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT,
                     INCR_WRAP, DECR_WRAP)
from rop_model import (RopModel, alpha_mask, alpha_samples, compare, resolve_pixel,
                       sample_depth, stencil_op, stencil_update)


def flat_quad(qx, qy, depth, color=0, **fields):
    return Quad(qx=qx, qy=qy, depth=(depth,) * 4, color=(color,) * 4, **fields)


class PacketTest(unittest.TestCase):
    def test_quad_layout(self):
        word = encode(Quad(qx=5, qy=2, back=1, raster=0x8001, sample_mask=0x00F0,
                           alpha=(1, 2, 3, 0xC4), depth=(0, 0, 0, 0xABCDEF), dzdx=-1,
                           dzdy=0x3FFFFFF, color=(0, 0, 0, 0x11223344)))
        self.assertEqual(bits(word, 0, 3), 1)
        self.assertEqual(bits(word, 3, 3), 5)
        self.assertEqual(bits(word, 6, 3), 2)
        self.assertEqual(bits(word, 9, 1), 1)
        self.assertEqual(bits(word, 10, 16), 0x8001)
        self.assertEqual(bits(word, 26, 16), 0x00F0)
        self.assertEqual(bits(word, 66, 8), 0xC4)
        self.assertEqual(bits(word, 146, 24), 0xABCDEF)
        self.assertEqual(bits(word, 170, 27), (1 << 27) - 1)
        self.assertEqual(bits(word, 197, 27), 0x3FFFFFF)
        self.assertEqual(word >> 320, 0x11223344)

    def test_state_layout(self):
        state = RenderState(depth_test=1, depth_func=GEQUAL, stencil=1,
                            front=StencilFace(ref=0x5A, pass_op=INVERT),
                            back=StencilFace(func=NOTEQUAL, write_mask=0x0F, depth_fail_op=DECR_WRAP),
                            positions=((-8, 7), (0, 0), (0, 0), (7, -1)), dither=1, color_write=0)
        word = encode(state)
        self.assertEqual(bits(word, 0, 9), 0b1_0_110_1_010)
        self.assertEqual(bits(word, 12, 8), 0x5A)
        self.assertEqual(bits(word, 42, 3), INVERT)
        self.assertEqual(bits(word, 45, 3), NOTEQUAL)
        self.assertEqual(bits(word, 64, 8), 0x0F)
        self.assertEqual(bits(word, 75, 3), DECR_WRAP)
        self.assertEqual(bits(word, 81, 8), 0x78)
        self.assertEqual(bits(word, 105, 8), 0xF7)
        self.assertEqual(bits(word, 113, 3), 0b010)

    def test_clear_and_query_layout(self):
        word = encode(Clear(depth=0x123456, stencil=0x9A, color=0xDEADBEEF))
        self.assertEqual(word, 0xDEADBEEF << 35 | 0x9A << 27 | 0x123456 << 3 | 3)
        self.assertEqual(encode(QueryEnd(id=0xC)), 0xC << 3 | 6)

    def test_round_trip_ignores_unnamed_bits(self):
        junk = (1 << 352) - 1
        packets = (flat_quad(7, 7, 0xFFFFFF, 0xFFFFFFFF, dzdx=-(1 << 26), dzdy=(1 << 26) - 1),
                   RenderState(positions=((-8, -8), (7, 7), (-1, 0), (0, -1))),
                   Clear(depth=1, stencil=2, color=3), Resolve(), QueryBegin(id=15),
                   QueryEnd(id=1), Reserved(kind=0), Reserved(kind=7))
        for packet in packets:
            self.assertEqual(decode(encode(packet, junk)), packet)

    def test_range_checked(self):
        with self.assertRaises(ValueError):
            encode(flat_quad(8, 0, 0))
        with self.assertRaises(ValueError):
            encode(flat_quad(0, 0, 0, dzdx=1 << 26))


class CoverageTest(unittest.TestCase):
    def test_alpha_samples(self):
        self.assertEqual(alpha_samples(31, 128), 0)
        self.assertEqual(alpha_samples(32, 128), 1)
        self.assertEqual(alpha_samples(223, 128), 3)
        self.assertEqual(alpha_samples(255, 128), 4)
        self.assertEqual(alpha_samples(8, 224), 1)
        self.assertEqual(alpha_samples(255, 224), 4)

    def test_dither_by_pixel(self):
        state = RenderState(alpha_to_coverage=1, dither=1)
        self.assertEqual(alpha_mask(state, (100, 100, 100, 100)), 0x1331)
        self.assertEqual(alpha_mask(state, (56, 24, 8, 40)), 0x1111)
        state = RenderState(alpha_to_coverage=1)
        self.assertEqual(alpha_mask(state, (100, 100, 100, 100)), 0x3333)
        self.assertEqual(alpha_mask(RenderState(), (0, 0, 0, 0)), 0xFFFF)

    def test_three_masks_and(self):
        model = RopModel()
        model.accept(encode(RenderState(alpha_to_coverage=1)))
        model.accept(encode(Quad(qx=0, qy=0, raster=0x0FF7, sample_mask=0xF3FE,
                                 alpha=(255, 255, 32, 0))))
        self.assertEqual(model.masks, [0x01F6_01F6])


class DepthTest(unittest.TestCase):
    def test_sample_depth(self):
        self.assertEqual(sample_depth(0x100000, 64, 0, 6, -2), 0x100006)
        self.assertEqual(sample_depth(0x100000, 1, 0, -2, 0), 0x0FFFFF)
        self.assertEqual(sample_depth(0x100000, 3, -5, 7, 7), 0x0FFFFF)
        self.assertEqual(sample_depth(0x100000, -64, 64, -8, 7), 0x10000F)
        self.assertEqual(sample_depth(0x000010, -(1 << 26), 0, 7, 0), 0)
        self.assertEqual(sample_depth(0xFFFFF0, (1 << 26) - 1, 0, -8, 0), 0x7FFFF0)
        self.assertEqual(sample_depth(0xFFFFF0, 0, (1 << 26) - 1, 0, 1), 0xFFFFFF)

    def test_compare(self):
        outcomes = {NEVER: (0, 0, 0), LESS: (1, 0, 0), EQUAL: (0, 1, 0), LEQUAL: (1, 1, 0),
                    GREATER: (0, 0, 1), NOTEQUAL: (1, 0, 1), GEQUAL: (0, 1, 1),
                    ALWAYS: (1, 1, 1)}
        for func, expected in outcomes.items():
            self.assertEqual(tuple(int(compare(func, left, 2)) for left in (1, 2, 3)), expected)

    def test_prepass_then_farther(self):
        model = RopModel()
        model.accept(encode(RenderState(depth_test=1, depth_func=LESS, depth_write=1,
                                        color_write=0)))
        model.accept(encode(flat_quad(0, 0, 0x400000, 0x11111111)))
        model.accept(encode(RenderState(depth_test=1, depth_func=LEQUAL)))
        model.accept(encode(flat_quad(0, 0, 0x400001, 0x22222222)))
        model.accept(encode(flat_quad(0, 0, 0x400000, 0x33333333, raster=0x0011)))
        self.assertEqual(model.masks, [0xFFFF_FFFF, 0x0000_FFFF, 0x0011_0011])

    def test_write_needs_test_enable(self):
        model = RopModel()
        model.accept(encode(RenderState(depth_write=1)))
        model.accept(encode(flat_quad(0, 0, 0x000001)))
        model.accept(encode(RenderState(depth_test=1, depth_func=EQUAL)))
        model.accept(encode(flat_quad(0, 0, 0xFFFFFF)))
        self.assertEqual(model.masks[-1] >> 16, 0xFFFF)


class StencilTest(unittest.TestCase):
    def test_operations(self):
        expected = {KEEP: (0x00, 0x80, 0xFF), ZERO: (0, 0, 0), REPLACE: (0x3C, 0x3C, 0x3C),
                    INCR_SAT: (0x01, 0x81, 0xFF), DECR_SAT: (0x00, 0x7F, 0xFE),
                    INVERT: (0xFF, 0x7F, 0x00), INCR_WRAP: (0x01, 0x81, 0x00),
                    DECR_WRAP: (0xFF, 0x7F, 0xFE)}
        for op, values in expected.items():
            self.assertEqual(tuple(stencil_op(op, old, 0x3C) for old in (0x00, 0x80, 0xFF)),
                             values)

    def test_write_mask(self):
        self.assertEqual(stencil_update(REPLACE, 0xA5, 0x3C, 0x0F), 0xAC)
        self.assertEqual(stencil_update(INVERT, 0xA5, 0, 0xF0), 0x55)
        self.assertEqual(stencil_update(INCR_WRAP, 0xFF, 0, 0x00), 0xFF)

    def test_never_runs_fail_op(self):
        model = RopModel()
        model.accept(encode(RenderState(stencil=1, front=StencilFace(
            func=NEVER, ref=0xA5, write_mask=0x0F, fail_op=REPLACE))))
        model.accept(encode(flat_quad(1, 1, 0, raster=0x00F0)))
        self.assertEqual(model.stencil[2 * 16 + 3], [0x05] * 4)
        self.assertEqual(model.stencil[2 * 16 + 2], [0x00] * 4)

    def test_read_mask_and_operand_order(self):
        model = RopModel()
        model.accept(encode(Clear(stencil=0x34)))
        model.accept(encode(RenderState(stencil=1, front=StencilFace(
            func=LESS, ref=0x13, read_mask=0x0F))))
        model.accept(encode(flat_quad(0, 0, 0)))
        model.accept(encode(RenderState(stencil=1, front=StencilFace(
            func=GREATER, ref=0x13, read_mask=0x0F))))
        model.accept(encode(flat_quad(0, 0, 0)))
        self.assertEqual([word >> 16 for word in model.masks], [0xFFFF, 0x0000])

    def test_back_face_and_outcome_order(self):
        model = RopModel()
        model.accept(encode(Clear(depth=0x800000, stencil=0x10)))
        model.accept(encode(RenderState(
            depth_test=1, depth_func=LESS, stencil=1,
            front=StencilFace(func=NEVER, fail_op=ZERO),
            back=StencilFace(func=EQUAL, ref=0x10, fail_op=ZERO, depth_fail_op=INCR_SAT,
                             pass_op=DECR_SAT))))
        model.accept(encode(Quad(qx=0, qy=0, back=1, depth=(0x900000, 0x100000, 0, 0))))
        self.assertEqual(model.stencil[0], [0x11] * 4)
        self.assertEqual(model.stencil[1], [0x0F] * 4)
        model.accept(encode(flat_quad(0, 0, 0, raster=0x0003)))
        self.assertEqual(model.stencil[0], [0x00, 0x00, 0x11, 0x11])
        self.assertEqual(model.masks[-1], 0x0000_0003)


class ColorTest(unittest.TestCase):
    def pixel(self, model, x, y):
        model.accept(encode(Resolve()))
        pair = model.pairs[-128 + (y >> 1) * 16 + x]
        return (pair >> (32 if y & 1 else 0)) & 0xFFFFFFFF

    def test_resolve_rounding(self):
        self.assertEqual(resolve_pixel((0xFF, 0x01, 0, 0)), 0x40)
        self.assertEqual(resolve_pixel((0x01, 0x01, 0, 0)), 0x01)
        self.assertEqual(resolve_pixel((0x01, 0, 0, 0)), 0x00)
        self.assertEqual(resolve_pixel((0x03000000, 0x03000000, 0x03000000, 0x02000000)),
                         0x03000000)
        self.assertEqual(resolve_pixel((0xFFFFFFFF,) * 4), 0xFFFFFFFF)

    def test_partial_on_cleared_takes_clear_color(self):
        model = RopModel()
        model.accept(encode(Clear(color=0x000000FF)))
        model.accept(encode(flat_quad(0, 0, 0, 0x00000001, raster=0x0001)))
        self.assertEqual(self.pixel(model, 0, 0), 0x000000C0)

    def test_partial_on_single_keeps_its_color(self):
        model = RopModel()
        model.accept(encode(Clear(color=0x000000FF)))
        model.accept(encode(flat_quad(0, 0, 0, 0x00000020)))
        model.accept(encode(flat_quad(0, 0, 0, 0x00000041, raster=0x0003)))
        self.assertEqual(self.pixel(model, 0, 0), 0x00000031)

    def test_failing_coverage_keeps_single(self):
        model = RopModel()
        model.accept(encode(RenderState(depth_test=1, depth_func=LESS, depth_write=1)))
        model.accept(encode(flat_quad(0, 0, 0x100000, 0x00000020)))
        model.accept(encode(flat_quad(0, 0, 0x200000, 0x00000041, raster=0x0003)))
        self.assertEqual(self.pixel(model, 0, 0), 0x00000020)

    def test_resolve_order_and_last(self):
        model = RopModel()
        model.accept(encode(flat_quad(7, 7, 0, 0x01020304, raster=0x0F00)))
        model.accept(encode(Resolve()))
        pairs = model.pairs
        self.assertEqual(len(pairs), 128)
        self.assertEqual([pair >> 64 for pair in pairs[:2]], [0, 1])
        self.assertEqual(pairs[126], 126 << 64 | 0x01020304 << 32)
        self.assertEqual(pairs[127], 1 << 71 | 127 << 64)


class QueryTest(unittest.TestCase):
    def test_counting(self):
        model = RopModel()
        model.accept(encode(flat_quad(0, 0, 0, raster=0x1234)))
        model.accept(encode(QueryEnd(id=3)))
        model.accept(encode(QueryBegin(id=9)))
        model.accept(encode(flat_quad(0, 0, 0)))
        model.accept(encode(Reserved(kind=7), junk=(1 << 352) - 1))
        model.accept(encode(QueryEnd(id=10)))
        model.accept(encode(Clear()))
        model.accept(encode(flat_quad(0, 0, 0, raster=0x000F)))
        model.accept(encode(QueryEnd(id=11)))
        self.assertEqual(model.queries, [(3, 5), (10, 16), (11, 20)])

    def test_counter_wraps(self):
        model = RopModel()
        model.counter = 0xFFFFFFF8
        model.accept(encode(flat_quad(0, 0, 0)))
        model.accept(encode(QueryEnd(id=0)))
        self.assertEqual(model.queries, [(0, 8)])


class ResetTest(unittest.TestCase):
    def test_reset_restores_defaults(self):
        model = RopModel()
        model.accept(encode(Clear(depth=0, stencil=1, color=2)))
        model.accept(encode(RenderState(depth_test=1, color_write=0)))
        model.accept(encode(flat_quad(0, 0, 0)))
        model.reset()
        self.assertEqual(model.state, RenderState())
        self.assertEqual(model.state.positions, ((-2, -6), (6, -2), (-6, 2), (2, 6)))
        self.assertEqual((model.clear_values, model.counter, model.events),
                         (Clear(0xFFFFFF, 0, 0), 0, []))
        model.check_tags()

    def test_tags_stay_consistent(self):
        case = gen_cases.random_case("scratch", 7, 300, ((0, 0), (0, 1), (1, 0)))
        case.model.check_tags()


if __name__ == "__main__":
    unittest.main()
