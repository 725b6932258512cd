diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -685,6 +685,57 @@
     return case
 
 
+def alpha_order():
+    case = Case("alpha_order")
+    case.send(Clear(color=0xFF000000))
+
+    # n = 0 to 4 at threshold 128, in the order 0, 3, 1, 2 and then in the fixed order
+    spread = RenderState(alpha_to_coverage=1, alpha_order=1)
+    case.send(spread)
+    case.send(quad(0, 0, 0, 0x00FFFFFF, alpha=(0, 32, 96, 160)))
+    case.expect(0xB910, 0xB910)
+    case.send(quad(1, 0, 0, 0x00FFFFFF, alpha=(224, 255, 128, 64)))
+    case.expect(0x19FF)
+    case.send(replace(spread, alpha_order=0))
+    case.send(quad(2, 0, 0, 0x00FFFFFF, alpha=(0, 32, 96, 160)))
+    case.expect(0x7310)
+
+    # dither thresholds 32, 160, 224, 96, each alpha at the lower edge of its n
+    rows = ((0, 24, 72, 168), (248, 152, 72, 40), (56, 88, 136, 232), (120, 0, 200, 0))
+    case.send(replace(spread, dither=1))
+    for qx, alpha in enumerate(rows):
+        case.send(quad(qx, 1, 0, 0x00FFFFFF, alpha=alpha))
+    case.expect(0x0F09)
+    case.send(replace(spread, dither=1, alpha_order=0))
+    for qx, alpha in enumerate(rows):
+        case.send(quad(qx + 4, 1, 0, 0x00FFFFFF, alpha=alpha))
+    case.expect(0x0F03)
+
+    # no effect with alpha to coverage off
+    case.send(RenderState(dither=1, alpha_order=1))
+    case.send(quad(4, 0, 0, 0x000000FF, alpha=(0, 32, 96, 160)))
+    case.expect(0xFFFF)
+
+    # the order changes between quads on one pixel
+    less = RenderState(depth_test=1, depth_func=LESS, depth_write=1, alpha_to_coverage=1)
+    case.send(replace(less, alpha_order=1))
+    case.send(quad(0, 2, 0x400000, 0x11111111, alpha=(96,) * 4))
+    case.expect(0x9999, 0x9999)
+    case.send(less)
+    case.send(quad(0, 2, 0x300000, 0x22222222, alpha=(96,) * 4))
+    case.expect(0x3333, 0x3333)
+    case.send(replace(less, alpha_order=1))
+    case.send(quad(0, 2, 0x380000, 0x33333333, alpha=(160,) * 4))
+    case.expect(0x8888, 0xBBBB)
+    probe_depth(case, 0, 2, 0x300000)
+    case.expect(0x3333, 0xFFFF)
+
+    case.send(Resolve())
+    case.expect_pixel(1, 0, 0xBF404040)
+    case.expect_pixel(0, 4, 0x5E1E1E1E)
+    return case
+
+
 def random_face(rng):
     return StencilFace(
         func=rng.choice(FUNCS_BIASED + (ALWAYS, EQUAL)),
@@ -711,7 +762,8 @@
         alpha_to_coverage=int(rng.random() < 0.3),
         dither=rng.randrange(2),
         color_write=int(rng.random() < 0.85),
-        sample_disable=rng.choice((0, 0, rng.randrange(16))))
+        sample_disable=rng.choice((0, 0, rng.randrange(16))),
+        alpha_order=rng.randrange(2))
 
 
 def random_mask(rng):
@@ -781,8 +833,8 @@
 
 
 CASES = (depth_prepass, stencil_mark, zfail_incr, partial_fail, back_to_back, state_switch,
-         alpha_coverage, depth_slopes, queries, resolve_stall, sample_disable, random_hits,
-         random_mix)
+         alpha_coverage, depth_slopes, queries, resolve_stall, sample_disable, alpha_order,
+         random_hits, random_mix)
 
 
 def write_cases(folder):
diff -ruN a/model/packets.py b/model/packets.py
--- a/model/packets.py
+++ b/model/packets.py
@@ -43,6 +43,7 @@
     dither: int = 0
     color_write: int = 1
     sample_disable: int = 0  # bit s removes sample s of every pixel
+    alpha_order: int = 0  # alpha to coverage takes samples 0, 3, 1, 2
 
 
 @dataclass(frozen=True)
@@ -156,6 +157,7 @@
     packer.put(114, 1, state.dither)
     packer.put(115, 1, state.color_write)
     packer.put(116, 4, state.sample_disable)
+    packer.put(120, 1, state.alpha_order)
     return packer.result(junk)
 
 
@@ -228,7 +230,8 @@
             alpha_to_coverage=bits(word, 113, 1),
             dither=bits(word, 114, 1),
             color_write=bits(word, 115, 1),
-            sample_disable=bits(word, 116, 4))
+            sample_disable=bits(word, 116, 4),
+            alpha_order=bits(word, 120, 1))
 
     if kind == CLEAR:
         return Clear(depth=bits(word, 3, 24), stencil=bits(word, 27, 8), color=bits(word, 35, 32))
diff -ruN a/model/rop_model.py b/model/rop_model.py
--- a/model/rop_model.py
+++ b/model/rop_model.py
@@ -12,6 +12,9 @@
 # Dither threshold of pixel p = 2*dy + dx.
 DITHER_THRESHOLDS = (32, 160, 224, 96)
 
+# Alpha to coverage covers the first n samples of one of these orders.
+SAMPLE_ORDERS = ((0, 1, 2, 3), (0, 3, 1, 2))
+
 
 # COVERAGE
 def alpha_samples(alpha, threshold):
@@ -25,10 +28,12 @@
 def alpha_mask(state, alphas):
     if not state.alpha_to_coverage:
         return 0xFFFF
+    order = SAMPLE_ORDERS[state.alpha_order]
     mask = 0
     for p in range(4):
         threshold = DITHER_THRESHOLDS[p] if state.dither else 128
-        mask |= ((1 << alpha_samples(alphas[p], threshold)) - 1) << (4 * p)
+        for s in order[:alpha_samples(alphas[p], threshold)]:
+            mask |= 1 << (4 * p + s)
     return mask
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,5 @@
 import unittest
+from dataclasses import replace
 
 import gen_cases
 from packets import (Clear, Quad, QueryBegin, QueryEnd, RenderState, Reserved, Resolve,
@@ -47,6 +48,8 @@
         self.assertEqual(bits(word, 113, 3), 0b010)
         self.assertEqual(bits(word, 116, 4), 0)
         self.assertEqual(bits(encode(RenderState(sample_disable=0b1001)), 113, 7), 0b1001_100)
+        self.assertEqual(bits(word, 120, 1), 0)
+        self.assertEqual(bits(encode(RenderState(alpha_order=1)), 113, 8), 0b1_0000_100)
 
     def test_clear_and_query_layout(self):
         word = encode(Clear(depth=0x123456, stencil=0x9A, color=0xDEADBEEF))
@@ -58,6 +61,7 @@
         packets = (flat_quad(7, 7, 0xFFFFFF, 0xFFFFFFFF, dzdx=-(1 << 26), dzdy=(1 << 26) - 1),
                    RenderState(positions=((-8, -8), (7, 7), (-1, 0), (0, -1))),
                    RenderState(sample_disable=0xA),
+                   RenderState(alpha_to_coverage=1, alpha_order=1),
                    Clear(depth=1, stencil=2, color=3), Resolve(), QueryBegin(id=15),
                    QueryEnd(id=1), Reserved(kind=0), Reserved(kind=7))
         for packet in packets:
@@ -115,6 +119,28 @@
         self.assertEqual(model.color[0], [0] * 4)
         model.check_tags()
 
+    def test_alpha_order(self):
+        fixed = RenderState(alpha_to_coverage=1)
+        spread = RenderState(alpha_to_coverage=1, alpha_order=1)
+        for alphas, fixed_mask, spread_mask in (((0, 32, 96, 160), 0x7310, 0xB910),
+                                                ((224, 255, 159, 223), 0x73FF, 0xB9FF)):
+            self.assertEqual(alpha_mask(fixed, alphas), fixed_mask)
+            self.assertEqual(alpha_mask(spread, alphas), spread_mask)
+        self.assertEqual(alpha_mask(replace(fixed, dither=1), (100, 100, 100, 100)), 0x1331)
+        self.assertEqual(alpha_mask(replace(spread, dither=1), (100, 100, 100, 100)), 0x1991)
+        self.assertEqual(alpha_mask(replace(spread, dither=1), (184, 216, 255, 168)), 0xBFFB)
+        self.assertEqual(alpha_mask(RenderState(alpha_order=1), (0, 0, 0, 0)), 0xFFFF)
+
+    def test_alpha_order_in_order(self):
+        model = RopModel()
+        model.accept(encode(RenderState(alpha_to_coverage=1, alpha_order=1)))
+        model.accept(encode(flat_quad(0, 0, 0, alpha=(96,) * 4)))
+        model.accept(encode(RenderState(alpha_to_coverage=1)))
+        model.accept(encode(flat_quad(0, 0, 0, alpha=(96,) * 4)))
+        model.accept(encode(RenderState(alpha_order=1)))
+        model.accept(encode(flat_quad(0, 0, 0, alpha=(96,) * 4)))
+        self.assertEqual(model.masks, [0x9999_9999, 0x3333_3333, 0xFFFF_FFFF])
+
 
 class DepthTest(unittest.TestCase):
     def test_sample_depth(self):
@@ -273,12 +299,13 @@
     def test_reset_restores_defaults(self):
         model = RopModel()
         model.accept(encode(Clear(depth=0, stencil=1, color=2)))
-        model.accept(encode(RenderState(depth_test=1, color_write=0)))
+        model.accept(encode(RenderState(depth_test=1, color_write=0, alpha_order=1)))
         model.accept(encode(flat_quad(0, 0, 0)))
         model.reset()
         self.assertEqual(model.state, RenderState())
         self.assertEqual(model.state.positions, ((-2, -6), (6, -2), (-6, 2), (2, 6)))
         self.assertEqual(model.state.sample_disable, 0)
+        self.assertEqual(model.state.alpha_order, 0)
         self.assertEqual((model.clear_values, model.counter, model.events),
                          (Clear(0xFFFFFF, 0, 0), 0, []))
         model.check_tags()
