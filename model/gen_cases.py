import argparse
import filecmp
import os
import random
import sys
import tempfile
from dataclasses import replace

from packets import (Clear, Quad, QueryBegin, QueryEnd, RenderState, Reserved, Resolve,
                     StencilFace, encode, DEFAULT_POSITIONS, NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL,
                     GEQUAL, ALWAYS, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT,
                     INCR_WRAP, DECR_WRAP)
from rop_model import RopModel, format_events

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Case:
    def __init__(self, name):
        self.name = name
        self.model = RopModel()
        self.lines = []
        self.ready_level = 1
        self.behind_resolve = False

    def send(self, packet, idle=0, junk=0):
        # The packet after a RESOLVE is taken only once the sweep has read address 127,
        # and the sweep needs e_pix_ready high to get there.
        if self.behind_resolve and not self.ready_level:
            raise ValueError(f"{self.name}: e_pix_ready low behind a RESOLVE would hang")
        word = encode(packet, junk)
        self.lines.append(f"P {idle} {word:088x}")
        self.model.accept(word)
        self.behind_resolve = isinstance(packet, Resolve)
        return self

    def ready(self, level):
        self.ready_level = level
        self.lines.append(f"R {level}")

    def expect(self, final, covered=None):
        word = self.model.masks[-1]
        if word >> 16 != final or (covered is not None and word & 0xFFFF != covered):
            raise AssertionError(f"{self.name}: mask {word:08x}, expected final {final:04x}"
                                 + ("" if covered is None else f" covered {covered:04x}"))

    def expect_query(self, count):
        if self.model.queries[-1][1] != count:
            raise AssertionError(f"{self.name}: count {self.model.queries[-1][1]}, expected {count}")

    def expect_pixel(self, x, y, color):
        pair = self.model.pairs[-128 + (y >> 1) * 16 + x]
        value = (pair >> (32 if y & 1 else 0)) & 0xFFFFFFFF
        if value != color:
            raise AssertionError(f"{self.name}: pixel ({x}, {y}) {value:08x}, expected {color:08x}")

    def finish(self):
        if not self.ready_level:
            raise ValueError(f"{self.name}: must end with e_pix_ready high")
        self.model.check_tags()
        return ("".join(line + "\n" for line in self.lines),
                format_events(self.model.events))


def quad(qx, qy, depth, color=0, **fields):
    depth = depth if isinstance(depth, tuple) else (depth,) * 4
    color = color if isinstance(color, tuple) else (color,) * 4
    return Quad(qx=qx, qy=qy, depth=depth, color=color, **fields)


def probe_stencil(case, qx, qy, ref, read_mask=0xFF, func=EQUAL):
    case.send(RenderState(stencil=1, color_write=0,
                          front=StencilFace(func=func, ref=ref, read_mask=read_mask)))
    case.send(quad(qx, qy, 0))


def probe_depth(case, qx, qy, depth, func=EQUAL):
    case.send(RenderState(depth_test=1, depth_func=func, color_write=0))
    case.send(quad(qx, qy, depth))


# DIRECTED CASES
def depth_prepass():
    case = Case("depth_prepass")
    case.send(Clear(depth=0xFFFFFF, stencil=0, color=0x11223344))

    # depth only, color write off
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1, color_write=0))
    case.send(quad(0, 0, 0x400000, 0xDEADBEEF))
    case.expect(0xFFFF, 0xFFFF)
    case.send(quad(1, 0, 0x400000, 0xDEADBEEF, raster=0x0F0F))
    case.expect(0x0F0F)
    case.send(quad(2, 0, 0x400000, 0xDEADBEEF, raster=0x3333), idle=1)
    case.expect(0x3333)
    case.send(quad(3, 0, 0x400000, 0xDEADBEEF), idle=2)
    case.send(quad(0, 0, 0x500000, 0xDEADBEEF))
    case.expect(0x0000, 0xFFFF)

    # farther, equal and partly fresh quads with color on
    case.send(RenderState(depth_test=1, depth_func=LEQUAL, depth_write=0, color_write=1))
    case.send(quad(0, 0, 0x500000, 0x00FF0001))
    case.expect(0x0000)
    case.send(quad(0, 0, 0x400000, 0xFF000080), idle=3)
    case.expect(0xFFFF)
    case.send(quad(1, 0, 0x500000, 0x00FF0001))
    case.expect(0xF0F0)
    case.send(quad(2, 0, 0x500000, 0x00FF0001))
    case.expect(0xCCCC)
    case.send(quad(3, 0, (0x3FFFFF, 0x400000, 0x400001, 0x400000), 0x0000FF00))
    case.expect(0xF0FF)

    # depth write with the test off leaves the depth alone
    case.send(RenderState(depth_test=0, depth_write=1, color_write=0))
    case.send(quad(0, 1, 0x100000))
    case.send(RenderState(depth_test=1, depth_func=GREATER, depth_write=1, color_write=1))
    case.send(quad(0, 1, 0x200000, 0x12345678))
    case.expect(0x0000)
    case.send(quad(0, 1, (0xFFFFFF, 0xFFFFFE, 0, 0xFFFFFF), 0x12345678))
    case.expect(0x0000)

    case.send(Resolve())
    case.expect_pixel(0, 0, 0xFF000080)
    case.expect_pixel(4, 0, 0x09911A23)
    case.expect_pixel(2, 0, 0x11223344)
    case.expect_pixel(3, 1, 0x00FF0001)
    return case


def stencil_mark():
    case = Case("stencil_mark")
    case.send(Clear(depth=0x800000, stencil=0x00, color=0x80808080))

    # marking with color off
    case.send(RenderState(stencil=1, color_write=0,
                          front=StencilFace(func=ALWAYS, ref=0x01, pass_op=REPLACE)))
    case.send(quad(1, 1, 0, 0xDEADBEEF, raster=0x00FF))
    case.expect(0x00FF)
    case.send(quad(2, 1, 0, 0xDEADBEEF, raster=0x9999))
    case.expect(0x9999)

    # a NEVER test still runs its stencil-fail operation
    case.send(RenderState(stencil=1, color_write=1,
                          front=StencilFace(func=NEVER, ref=0xA5, write_mask=0x0F, fail_op=REPLACE)))
    case.send(quad(3, 3, 0, 0xDEADBEEF))
    case.expect(0x0000, 0xFFFF)

    # back face state, front face left at NEVER
    case.send(RenderState(stencil=1, color_write=0, front=StencilFace(func=NEVER),
                          back=StencilFace(func=ALWAYS, pass_op=INVERT, write_mask=0xF0)))
    case.send(quad(4, 4, 0, back=1))
    case.expect(0xFFFF)
    case.send(quad(4, 4, 0, raster=0x000F))
    case.expect(0x0000, 0x000F)

    # masked equal test with pass DECR_WRAP and fail ZERO
    case.send(RenderState(stencil=1, color_write=0,
                          front=StencilFace(func=EQUAL, ref=0x05, read_mask=0x0F,
                                            pass_op=DECR_WRAP, fail_op=ZERO)))
    case.send(quad(3, 3, 0, raster=0x0FF0))
    case.expect(0x0FF0)
    case.send(quad(1, 1, 0, raster=0xF000))
    case.expect(0x0000, 0xF000)
    case.send(quad(4, 4, 0, raster=0x00F0))
    case.expect(0x0000, 0x00F0)
    case.send(quad(5, 5, 0, raster=0x0001))
    case.expect(0x0000)

    # decrement from zero wraps, increment saturates
    case.send(RenderState(stencil=1, color_write=0,
                          front=StencilFace(func=ALWAYS, pass_op=DECR_WRAP),
                          back=StencilFace(func=ALWAYS, pass_op=INCR_SAT)))
    case.send(quad(5, 5, 0, raster=0x000F))
    case.send(quad(5, 5, 0, raster=0x0003, back=1))

    # color test on the marks
    case.send(RenderState(stencil=1, color_write=1, front=StencilFace(func=EQUAL, ref=0x01)))
    case.send(quad(1, 1, 0, 0x40C02010))
    case.expect(0x00FF)
    case.send(quad(2, 1, 0, 0x01020304))
    case.expect(0x9999)

    # read operand order: ref FUNC stored
    probe_stencil(case, 3, 3, 0x05)
    case.expect(0xF00F)
    probe_stencil(case, 3, 3, 0x04)
    case.expect(0x0FF0)
    probe_stencil(case, 3, 3, 0x05, func=GREATER)
    case.expect(0x0FF0)
    probe_stencil(case, 3, 3, 0x04, func=LESS)
    case.expect(0xF00F)
    probe_stencil(case, 4, 4, 0xF0)
    case.expect(0xFF0F)
    probe_stencil(case, 4, 4, 0x03, read_mask=0x0F, func=LEQUAL)
    case.expect(0x0000)
    probe_stencil(case, 4, 4, 0x10, read_mask=0x3F, func=NOTEQUAL)
    case.expect(0xFFFF)
    probe_stencil(case, 4, 4, 0x00, read_mask=0x0F, func=GEQUAL)
    case.expect(0xFFFF)
    probe_stencil(case, 5, 5, 0xFF)
    case.expect(0x000F)
    probe_stencil(case, 5, 5, 0x00, func=LESS)
    case.expect(0x000F)

    case.send(Resolve())
    case.expect_pixel(2, 2, 0x40C02010)
    case.expect_pixel(4, 2, 0x41414242)
    case.expect_pixel(6, 6, 0x80808080)
    return case


def zfail_incr():
    case = Case("zfail_incr")
    case.send(Clear(depth=0x800000, stencil=0xFD, color=0x20406080))

    # single at (0,0), expanded at (1,0), cleared at (2,0) and (3,0)
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1))
    case.send(quad(0, 0, 0x100000, 0xA0A0A0A0))
    case.send(quad(1, 0, 0x100000, 0xB0B0B0B0, raster=0x5A5A))
    case.expect(0x5A5A)

    zfail = RenderState(depth_test=1, depth_func=LESS, depth_write=1, stencil=1,
                        front=StencilFace(func=ALWAYS, depth_fail_op=INCR_SAT),
                        back=StencilFace(func=ALWAYS, depth_fail_op=DECR_SAT))
    case.send(zfail)
    for step in range(3):
        case.send(quad(0, 0, 0x200000, 0xC0C0C0C0), idle=step)
        case.expect(0x0000)
    for step in range(2):
        case.send(quad(1, 0, 0x200000, 0xD0D0D0D0))
        case.expect(0xA5A5 if step == 0 else 0x0000)
    case.send(quad(2, 0, 0x900000, 0xE0E0E0E0, raster=0x0F0F))
    case.expect(0x0000)
    case.send(quad(3, 0, 0x900000, 0xE0E0E0E0, back=1))
    case.expect(0x0000)

    # wrap on the saturated pixel, color off
    case.send(replace(zfail, front=StencilFace(func=ALWAYS, depth_fail_op=INCR_WRAP), color_write=0))
    case.send(quad(0, 0, 0x200000, 0xC0C0C0C0, raster=0x00FF))

    probe_stencil(case, 0, 0, 0x00)
    case.expect(0x00FF)
    probe_stencil(case, 0, 0, 0xFF)
    case.expect(0xFF00)
    probe_stencil(case, 1, 0, 0xFF)
    case.expect(0x5A5A)
    probe_stencil(case, 1, 0, 0xFE)
    case.expect(0xA5A5)
    probe_stencil(case, 2, 0, 0xFE)
    case.expect(0x0F0F)
    probe_stencil(case, 2, 0, 0xFD)
    case.expect(0xF0F0)
    probe_stencil(case, 3, 0, 0xFC)
    case.expect(0xFFFF)

    case.send(Resolve())
    case.expect_pixel(0, 0, 0xA0A0A0A0)
    case.expect_pixel(2, 0, 0xC0C0C0C0)
    case.expect_pixel(4, 0, 0x20406080)
    return case


def partial_fail():
    case = Case("partial_fail")
    case.send(Clear(depth=0xFFFFFF, color=0x00000000))
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1))

    # single pixel, covered samples all fail
    case.send(quad(3, 3, 0x300000, 0xFF804001))
    case.send(quad(3, 3, 0x400000, 0x11111111, raster=0x3333))
    case.expect(0x0000, 0x3333)
    case.send(quad(3, 3, 0x300000, 0x11111111, raster=0xCCCC))
    case.expect(0x0000, 0xCCCC)

    # some pixels pass
    case.send(quad(3, 3, (0x200000, 0x400000, 0x400000, 0x200000), 0x02030405, raster=0x3333))
    case.expect(0x3003)

    # slope splits the samples of a single pixel
    case.send(quad(4, 3, 0x300000, 0xFF804001))
    case.send(quad(4, 3, 0x300000, 0x00FF00FF, raster=0x7777, dzdx=64))
    case.expect(0x5555, 0x7777)

    # partial quad failing on an expanded pixel
    case.send(quad(4, 3, 0x300000, 0x77777777, raster=0x5555))
    case.expect(0x0000)

    # covered samples fail the stencil test
    case.send(quad(5, 3, 0x300000, 0x10203040))
    case.send(RenderState(depth_test=1, depth_func=ALWAYS, depth_write=1, stencil=1,
                          front=StencilFace(func=EQUAL, ref=1)))
    case.send(quad(5, 3, 0x100000, 0x99999999, raster=0x1248))
    case.expect(0x0000, 0x1248)

    # passing samples with color write off
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1, color_write=0))
    case.send(quad(5, 3, 0x100000, 0x99999999, raster=0x8421))
    case.expect(0x8421)

    case.send(Resolve())
    case.expect_pixel(6, 6, 0x81422203)
    case.expect_pixel(6, 7, 0xFF804001)
    case.expect_pixel(8, 6, 0x80C02080)
    case.expect_pixel(10, 6, 0x10203040)
    return case


def back_to_back():
    case = Case("back_to_back")
    case.send(Clear(depth=0xFFFFFF, stencil=0, color=0x01010101))
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1, stencil=1,
                          front=StencilFace(func=ALWAYS, depth_fail_op=INCR_WRAP,
                                            pass_op=INCR_WRAP)))

    # one position, two banks of a column at one address
    case.send(quad(2, 5, (0x100000, 0x700000, 0x700000, 0x100000), 0xA0A0A0A0))
    case.expect(0xFFFF)
    case.send(quad(2, 5, 0x200000, 0xB0B0B0B0))
    case.expect(0x0FF0)
    case.send(quad(2, 5, 0x180000, 0xC0C0C0C0, raster=0x6666), idle=1)
    case.expect(0x0660)
    case.send(quad(2, 5, 0x150000, 0xD0D0D0D0))
    case.expect(0x0FF0)
    case.send(quad(2, 5, (0x080000, 0x140000, 0x160000, 0x080000), 0xE0E0E0E0,
                   raster=0x8421), idle=2)
    case.expect(0x8021)
    case.send(quad(2, 5, (0x0F0000, 0x150000, 0x140000, 0x090000), 0xF0F0F0F0), idle=3)
    case.expect(0x7F0E)
    case.send(quad(2, 5, 0x000001, 0x0A0B0C0D, raster=0x0F0F))
    case.expect(0x0F0F)
    case.send(quad(2, 5, 0x000000, 0x1A1B1C1D, raster=0xF0F0), idle=4)
    case.expect(0xF0F0)

    # interleaved positions, hits two slots apart
    for step in range(4):
        case.send(quad(3, 5, 0x300000 - step * 0x10000, 0x10101010 * (step + 1),
                       raster=0xFFFF if step % 2 else 0x3C3C), idle=step % 2)
        case.send(quad(3, 4, (0x300000, 0x310000, 0x2F0000, 0x300000),
                       0x01020304 * (step + 1), raster=0xFFFF >> step), idle=0)
    case.send(quad(3, 5, 0x280000, 0xCAFEF00D))
    case.send(quad(3, 5, 0x290000, 0xBEEFBEEF))
    case.expect(0x0000)

    # single expanded on the very next quad, then filled again
    for step in range(3):
        case.send(quad(6, 1, 0x400000 - step * 0x8000, 0x11223344 * (step + 1) & 0xFFFFFFFF))
        case.send(quad(6, 1, 0x3F0000 - step * 0x8000, 0x55667788 ^ step,
                       raster=0x1111 << step), idle=step)

    # stencil counts every covered quad
    probe_stencil(case, 2, 5, 0x05)
    case.expect(0x1998)
    probe_stencil(case, 2, 5, 0x06)
    case.expect(0xE247)
    probe_stencil(case, 2, 5, 0x07)
    case.expect(0x0420)
    probe_stencil(case, 3, 5, 0x06)

    case.send(Resolve())
    case.expect_pixel(4, 10, 0x0A0B0C0D)
    return case


def state_switch():
    case = Case("state_switch")
    case.send(Clear(depth=0x800000, stencil=0x10, color=0x40404040))

    # state changes with no idle cycle, one pixel
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1))
    case.send(quad(5, 5, 0x400000, 0xAAAAAAAA))
    case.expect(0xFFFF)
    case.send(RenderState(depth_test=1, depth_func=GREATER, depth_write=1))
    case.send(quad(5, 5, 0x300000, 0xBBBBBBBB))
    case.expect(0x0000)
    case.send(RenderState(depth_test=1, depth_func=GEQUAL, depth_write=1, color_write=0))
    case.send(quad(5, 5, 0x500000, 0xCCCCCCCC))
    case.expect(0xFFFF)
    case.send(RenderState(depth_test=1, depth_func=EQUAL, alpha_to_coverage=1))
    case.send(quad(5, 5, 0x500000, 0xDDDDDDDD, alpha=(255, 128, 64, 0)))
    case.expect(0x013F, 0x013F)
    case.send(RenderState(depth_test=1, depth_func=NOTEQUAL, depth_write=1,
                          positions=((0, 0), (4, 0), (0, 4), (-4, -4))))
    case.send(quad(5, 5, 0x500000, 0xEEEEEEEE, dzdx=16, dzdy=16))
    case.expect(0xEEEE)
    case.send(RenderState(depth_test=1, depth_func=LEQUAL, stencil=1,
                          front=StencilFace(func=EQUAL, ref=0x10, pass_op=INCR_SAT)))
    case.send(quad(5, 5, 0x500000, 0x12121212))
    case.expect(0x7777)
    case.send(RenderState(stencil=1, front=StencilFace(func=EQUAL, ref=0x11)))
    case.send(quad(5, 5, 0, 0x34343434))
    case.expect(0x7777)

    # state alternating on every quad over two pixels
    less = RenderState(depth_test=1, depth_func=LESS, depth_write=1)
    off = RenderState(depth_test=1, depth_func=LESS, depth_write=1, color_write=0)
    for step in range(6):
        case.send(less if step % 2 else off)
        case.send(quad(6, 5, 0x700000 - step * 0x1000, 0x01000000 * (step + 1),
                       raster=0xFFFF if step < 3 else 0x0F0F))
        case.send(quad(6, 6, 0x700000 + step * 0x1000, 0x00010000 * (step + 1)), idle=step % 3)

    # CLEAR right behind a quad, quad right behind the CLEAR
    case.send(quad(7, 7, 0x100000, 0x56565656))
    case.send(Clear(depth=0x200000, stencil=0x33, color=0x0F0F0F0F))
    case.send(quad(7, 7, 0x1FFFFF, 0x78787878, raster=0x00FF))
    case.expect(0x00FF)
    case.send(RenderState(stencil=1, front=StencilFace(func=EQUAL, ref=0x33)))
    case.send(quad(7, 6, 0, 0x9A9A9A9A, raster=0xF000))
    case.expect(0xF000)

    case.send(Resolve())
    case.expect_pixel(14, 14, 0x78787878)
    case.expect_pixel(14, 15, 0x0F0F0F0F)
    return case


def alpha_coverage():
    case = Case("alpha_coverage")
    case.send(Clear(color=0xFF000000))

    # threshold 128: n changes at 32, 96, 160 and 224
    case.send(RenderState(alpha_to_coverage=1))
    rows = ((31, 32, 95, 96), (159, 160, 223, 224), (0, 255, 128, 64))
    for qx, alpha in enumerate(rows):
        case.send(quad(qx, 0, 0, 0x00FFFFFF, alpha=alpha), idle=qx)
    case.expect(0x13F0, 0x13F0)

    # dither thresholds 32, 160, 224, 96 by pixel
    case.send(RenderState(alpha_to_coverage=1, dither=1))
    rows = ((55, 23, 7, 39), (56, 24, 8, 40), (247, 215, 199, 231), (248, 216, 200, 232),
            (100, 100, 100, 100))
    for qx, alpha in enumerate(rows):
        case.send(quad(qx, 1, 0, 0x00FFFFFF, alpha=alpha))
    case.expect(0x1331)

    # raster and sample mask on top
    case.send(quad(5, 1, 0, 0x0000FF00, alpha=(255, 200, 100, 50), raster=0x5F5F,
                   sample_mask=0xF3F7))

    # alpha ignored when the enable is off
    case.send(RenderState(alpha_to_coverage=0, dither=1))
    case.send(quad(6, 1, 0, 0x000000FF, alpha=(0, 0, 0, 0)))
    case.expect(0xFFFF)

    # alpha to coverage under a depth test
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1, alpha_to_coverage=1))
    case.send(quad(0, 2, 0x100000, 0x00808080, alpha=(100, 100, 100, 100)))
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1, alpha_to_coverage=1,
                          dither=1))
    case.send(quad(0, 2, 0x080000, 0x00404040, alpha=(100, 100, 100, 100)))
    case.expect(0x1331)

    case.send(Resolve())
    case.expect_pixel(0, 0, 0xFF000000)
    case.expect_pixel(1, 0, 0xBF404040)
    return case


def depth_slopes():
    case = Case("depth_slopes")
    corners = ((-8, -8), (7, 7), (-8, 7), (7, -8))
    case.send(Clear(depth=0x800000, color=0x00000000))
    case.send(RenderState(depth_test=1, depth_func=ALWAYS, depth_write=1, color_write=0,
                          positions=corners))

    # store per-sample depths
    case.send(quad(0, 0, 0x000010, dzdx=-(1 << 26)))
    case.send(quad(1, 0, 0xFFFFF0, dzdx=(1 << 26) - 1))
    case.send(quad(2, 0, 0x100000, dzdx=1))
    case.send(quad(3, 0, 0x100000, dzdx=3, dzdy=-5))
    case.send(quad(4, 0, 0x100000, dzdx=-64, dzdy=64))
    case.send(quad(5, 0, (0x000000, 0x400000, 0x800000, 0xFFFFFF), dzdx=12345678,
                   dzdy=-23456789))
    case.send(quad(6, 0, 0x000005, dzdy=-(1 << 26)))

    # probes with a flat quad
    probe_depth(case, 0, 0, 0x000000)
    case.expect(0xAAAA)
    probe_depth(case, 0, 0, 0x800010)
    case.expect(0x5555)
    probe_depth(case, 1, 0, 0xFFFFFF)
    case.expect(0xAAAA)
    probe_depth(case, 1, 0, 0x7FFFF0)
    case.expect(0x5555)
    probe_depth(case, 2, 0, 0x0FFFFF)
    case.expect(0x5555)
    probe_depth(case, 2, 0, 0x100000)
    case.expect(0xAAAA)
    probe_depth(case, 3, 0, 0x0FFFFF)
    case.expect(0x6666)
    probe_depth(case, 4, 0, 0x10000F)
    case.expect(0x4444)
    probe_depth(case, 4, 0, 0x0FFFF1)
    case.expect(0x8888)
    probe_depth(case, 6, 0, 0x000000)
    case.expect(0x6666)
    probe_depth(case, 5, 0, 0xFFFFFF, func=GEQUAL)
    probe_depth(case, 5, 0, 0x000000, func=LEQUAL)
    probe_depth(case, 5, 0, 0x000000, func=NEVER)
    case.expect(0x0000)
    probe_depth(case, 5, 0, 0x000000, func=NOTEQUAL)
    probe_depth(case, 5, 0, 0x7FFFFF, func=GREATER)

    # sloped quads against flat stored depths, default positions
    case.send(Clear(depth=0x400000, color=0x00000000))
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=0))
    case.send(quad(0, 3, 0x400000, 0x0000FFFF, dzdx=64))
    case.expect(0x5555)
    case.send(quad(1, 3, 0x400000, 0x0000FFFF, dzdy=-64))
    case.expect(0xCCCC)
    case.send(quad(2, 3, 0x400000, 0x0000FFFF, dzdx=-1, dzdy=1))
    case.expect(0x3333)
    case.send(quad(3, 3, 0x400000, 0x0000FFFF, dzdx=5, dzdy=7))
    case.expect(0x5555)

    # clamped at the top still equals the largest depth
    case.send(Clear(depth=0xFFFFFF, color=0x00000000))
    case.send(RenderState(depth_test=1, depth_func=GEQUAL, depth_write=1))
    case.send(quad(4, 3, 0xFFFF00, 0x00FF0000, dzdx=(1 << 26) - 1, dzdy=(1 << 26) - 1))
    case.expect(0xAAAA)
    case.send(RenderState(depth_test=1, depth_func=LEQUAL, depth_write=1,
                          positions=((-8, 0), (0, -8), (7, 0), (0, 7))))
    case.send(quad(5, 3, 0x000100, 0x000000FF, dzdx=-(1 << 26), dzdy=-(1 << 26)))
    case.expect(0xFFFF)
    case.send(RenderState(depth_test=1, depth_func=EQUAL, depth_write=0))
    case.send(quad(5, 3, 0x000000, 0xFFFFFFFF))
    case.expect(0xCCCC)

    case.send(Resolve())
    return case


def queries():
    case = Case("queries")

    # reset state and count since reset
    case.send(quad(0, 0, 0, 0x11111111, raster=0x1234))
    case.expect(0x1234)
    case.send(QueryEnd(id=3))
    case.expect_query(5)
    case.send(QueryBegin(id=9))
    case.send(Reserved(kind=0), junk=(1 << 352) - 1)
    case.send(quad(1, 0, 0, 0x22222222), idle=1)
    case.send(Reserved(kind=7), junk=0x5A << 100)
    case.send(QueryEnd(id=0xA))
    case.expect_query(16)
    case.send(quad(1, 0, 0, 0x33333333, raster=0x000F))
    case.send(QueryEnd(id=0xB))
    case.expect_query(20)

    # default clear depth is the largest depth
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1))
    case.send(quad(2, 0, 0xFFFFFF, 0x44444444))
    case.expect(0x0000)
    case.send(RenderState(depth_test=1, depth_func=LEQUAL, depth_write=1))
    case.send(quad(2, 0, 0xFFFFFF, 0x55555555))
    case.expect(0xFFFF)
    case.send(QueryBegin(id=0))
    case.send(quad(3, 0, 0x800000, 0x66666666, raster=0x0101))
    case.send(Resolve())
    case.send(QueryEnd(id=0xC))
    case.expect_query(2)

    # a query across a tile end
    case.send(QueryBegin(id=1), idle=2)
    case.send(Clear(depth=0x100000, color=0x77777777))
    case.send(quad(0, 7, 0x080000, 0x88888888, raster=0x00F0))
    case.send(QueryEnd(id=0xD))
    case.expect_query(4)
    case.send(quad(7, 7, 0x080000, 0x99999999))
    case.send(quad(7, 7, 0x070000, 0xAAAAAAAA, raster=0x8000))
    case.send(QueryBegin(id=2))
    case.send(Resolve())
    case.send(QueryEnd(id=0xE))
    case.expect_query(0)
    case.send(quad(7, 7, 0x060000, 0xBBBBBBBB))
    case.send(QueryEnd(id=0xF))
    case.expect_query(16)

    # a mask and a result together, every id
    for id in range(16):
        case.send(quad(id % 8, id // 8, 0x050000 - id, 0x01010101 * id, raster=0x0FFF >> id))
        case.send(QueryEnd(id=id))
    case.send(Resolve())
    return case


def resolve_stall():
    case = Case("resolve_stall")
    case.send(Clear(depth=0xFFFFFF, color=0x10203040))
    for step in range(12):
        qx, qy = (step * 5) % 8, 7 - step % 3
        case.send(quad(qx, qy, 0x100000, 0x01010101 * (step * 19 + 7) & 0xFFFFFFFF,
                       raster=0xFFFF if step % 3 else 0xA5A5))

    # next tile's packets behind the sweep while pairs are still queued
    case.send(Resolve())
    case.send(quad(7, 7, 0x000000, 0xFFFFFFFF))
    case.ready(0)
    case.send(quad(6, 7, 0x000000, 0xEEEEEEEE), idle=1)
    case.send(RenderState(depth_test=1, depth_func=LESS, depth_write=1))
    case.send(quad(7, 7, 0x000000, 0xDDDDDDDD, raster=0x00FF), idle=2)
    case.send(QueryEnd(id=5), idle=3)
    case.send(Clear(depth=0x800000, color=0x55AA55AA))
    case.send(quad(7, 7, 0x400000, 0xCCCCCCCC, raster=0xFF00))
    case.ready(1)
    case.send(quad(0, 0, 0x400000, 0xBBBBBBBB), idle=5)

    # RESOLVE taken with e_pix_ready low
    case.ready(0)
    case.send(Resolve())
    case.ready(1)
    case.send(Clear(color=0x0A0B0C0D))
    case.ready(0)
    case.send(quad(7, 7, 0x400000, 0x12345678, raster=0x0F0F))
    case.ready(1)
    case.send(quad(7, 6, 0x400000, 0x9ABCDEF0))
    case.ready(0)
    case.send(quad(6, 6, 0x400000, 0x0FEDCBA9), idle=4)
    case.ready(1)
    case.send(Resolve())
    case.send(quad(7, 7, 0x300000, 0x31313131))
    case.ready(0)
    case.send(QueryEnd(id=6), idle=3)
    case.ready(1)
    case.send(Resolve())
    case.expect_pixel(15, 15, 0x31313131)
    return case


# RANDOM CASES
FUNCS_BIASED = (LESS, LESS, LEQUAL, LEQUAL, GREATER, GEQUAL, EQUAL, NOTEQUAL, ALWAYS, NEVER)


def random_face(rng):
    return StencilFace(
        func=rng.choice(FUNCS_BIASED + (ALWAYS, EQUAL)),
        ref=rng.choice((0, 1, 2, 0xFF, rng.randrange(256))),
        read_mask=rng.choice((0xFF, 0xFF, 0x0F, 0x03, rng.randrange(256))),
        write_mask=rng.choice((0xFF, 0xFF, 0xF0, rng.randrange(256))),
        fail_op=rng.randrange(8),
        depth_fail_op=rng.randrange(8),
        pass_op=rng.randrange(8))


def random_state(rng):
    positions = DEFAULT_POSITIONS
    if rng.random() < 0.5:
        positions = tuple((rng.randrange(-8, 8), rng.randrange(-8, 8)) for _ in range(4))
    return RenderState(
        depth_test=int(rng.random() < 0.8),
        depth_func=rng.choice(FUNCS_BIASED),
        depth_write=int(rng.random() < 0.7),
        stencil=int(rng.random() < 0.5),
        front=random_face(rng),
        back=random_face(rng),
        positions=positions,
        alpha_to_coverage=int(rng.random() < 0.3),
        dither=rng.randrange(2),
        color_write=int(rng.random() < 0.85))


def random_mask(rng):
    return rng.choice((0xFFFF, 0xFFFF, 0x0F0F, 0x3333, rng.randrange(1 << 16)))


def random_slope(rng):
    return rng.choice((0, 0, rng.randrange(-256, 256), rng.randrange(-(1 << 26), 1 << 26)))


def random_quad(rng, positions):
    qx, qy = rng.choice(positions)
    base = rng.choice((0x000000, 0x100000, 0x400000, 0x800000, 0xFFFFFF))
    depth = tuple(min(base + rng.choice((0, 0, 1, 0x800)), 0xFFFFFF) for _ in range(4))
    return Quad(qx=qx, qy=qy, back=rng.randrange(2), raster=random_mask(rng),
                sample_mask=rng.choice((0xFFFF, 0xFFFF, random_mask(rng))),
                alpha=tuple(rng.randrange(256) for _ in range(4)), depth=depth,
                dzdx=random_slope(rng), dzdy=random_slope(rng),
                color=tuple(rng.randrange(1 << 32) for _ in range(4)))


def random_case(name, seed, count, positions):
    rng = random.Random(seed)
    case = Case(name)
    case.send(Clear(depth=rng.choice((0xFFFFFF, 0x800000)), stencil=rng.randrange(256),
                    color=rng.randrange(1 << 32)))

    for _ in range(count):
        idle = rng.choice((0, 0, 0, 1, 2, 3, rng.randrange(12)))
        junk = rng.randrange(1 << 352) if rng.random() < 0.3 else 0
        choice = rng.random()

        if case.behind_resolve:
            if not case.ready_level:
                case.ready(1)
        elif rng.random() < 0.05:
            case.ready(1 - case.ready_level)

        if choice < 0.72:
            case.send(random_quad(rng, positions), idle)
        elif choice < 0.84:
            case.send(random_state(rng), idle, junk)
        elif choice < 0.87:
            case.send(Clear(depth=rng.randrange(1 << 24), stencil=rng.randrange(256),
                            color=rng.randrange(1 << 32)), idle, junk)
        elif choice < 0.89:
            case.send(Resolve(), idle, junk)
        elif choice < 0.92:
            case.send(QueryBegin(id=rng.randrange(16)), idle, junk)
        elif choice < 0.97:
            case.send(QueryEnd(id=rng.randrange(16)), idle, junk)
        else:
            case.send(Reserved(kind=rng.choice((0, 7))), idle, rng.randrange(1 << 352))

    if not case.ready_level:
        case.ready(1)
    case.send(Resolve())
    return case


def random_hits():
    return random_case("random_hits", 1, 220, ((3, 3), (3, 4), (4, 3)))


def random_mix():
    return random_case("random_mix", 2, 260, tuple((qx, qy) for qx in range(8) for qy in range(8)))


CASES = (depth_prepass, stencil_mark, zfail_incr, partial_fail, back_to_back, state_switch,
         alpha_coverage, depth_slopes, queries, resolve_stall, random_hits, random_mix)


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    names = []
    for build in CASES:
        case = build()
        stimulus, expected = case.finish()
        for suffix, text in ((".in", stimulus), (".out", expected)):
            with open(os.path.join(folder, case.name + suffix), "w", newline="\n") as stream:
                stream.write(text)
        names.append(case.name)
    with open(os.path.join(folder, "index.txt"), "w", newline="\n") as stream:
        stream.write("".join(name + "\n" for name in names))
    return names


def generated_files(folder):
    return sorted(name for name in os.listdir(folder)
                  if name == "index.txt" or name.endswith((".in", ".out")))


def check_cases(folder):
    with tempfile.TemporaryDirectory() as scratch:
        write_cases(scratch)
        fresh = generated_files(scratch)
        committed = generated_files(folder) if os.path.isdir(folder) else []
        problems = [f"missing {name}" for name in fresh if name not in committed]
        problems += [f"not generated {name}" for name in committed if name not in fresh]
        problems += [f"differs {name}" for name in fresh if name in committed and not
                     filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name),
                                 shallow=False)]
    for problem in problems:
        print(f"cases: {problem}", file=sys.stderr)
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    arguments = parser.parse_args()

    if arguments.check:
        if not check_cases(arguments.out):
            sys.exit("cases: generated files differ from the committed ones")
        print(f"cases: {len(CASES)} cases match")
    else:
        names = write_cases(arguments.out)
        print(f"cases: wrote {len(names)} cases to {os.path.normpath(arguments.out)}")


if __name__ == "__main__":
    main()
