diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -631,6 +631,60 @@
 FUNCS_BIASED = (LESS, LESS, LEQUAL, LEQUAL, GREATER, GEQUAL, EQUAL, NOTEQUAL, ALWAYS, NEVER)
 
 
+def sample_disable():
+    case = Case("sample_disable")
+    case.send(Clear(depth=0xFFFFFF, stencil=0x20, color=0x10203040))
+    less = RenderState(depth_test=1, depth_func=LESS, depth_write=1)
+
+    # samples 0 and 3 removed, together with the raster and shader masks
+    case.send(replace(less, sample_disable=0b1001))
+    case.send(quad(0, 0, 0x400000, 0x80808080))
+    case.expect(0x6666, 0x6666)
+    case.send(quad(1, 0, 0x400000, 0x80808080, raster=0x0FF0, sample_mask=0x3FFC))
+    case.expect(0x0660, 0x0660)
+
+    # every sample removed: nothing tested, written or counted
+    case.send(QueryBegin(id=2))
+    every = StencilFace(ref=0xFF, fail_op=ZERO, depth_fail_op=INVERT, pass_op=REPLACE)
+    case.send(RenderState(depth_test=1, depth_write=1, stencil=1, front=every, back=every,
+                          sample_disable=0xF))
+    case.send(quad(0, 0, 0x100000, 0xFFFFFFFF))
+    case.expect(0x0000, 0x0000)
+    case.send(quad(2, 0, 0x100000, 0xFFFFFFFF, back=1), idle=1)
+    case.expect(0x0000, 0x0000)
+    case.send(QueryEnd(id=2))
+    case.expect_query(0)
+
+    # the mask changes between two quads on one pixel
+    case.send(replace(less, sample_disable=0b0101))
+    case.send(quad(3, 1, 0x400000, 0x11111111))
+    case.expect(0xAAAA, 0xAAAA)
+    case.send(replace(less, sample_disable=0b0011))
+    case.send(quad(3, 1, 0x500000, 0x22222222))
+    case.expect(0x4444, 0xCCCC)
+
+    # a single-color pixel made partial by the mask
+    case.send(less)
+    case.send(quad(4, 2, 0x600000, 0x40404040))
+    case.send(replace(less, sample_disable=0b0100))
+    case.send(quad(4, 2, 0x500000, 0x80808080))
+    case.expect(0xBBBB, 0xBBBB)
+
+    # back to 0: depth and stencil as the enabled samples left them
+    probe_depth(case, 0, 0, 0x400000)
+    case.expect(0x6666, 0xFFFF)
+    probe_stencil(case, 0, 0, 0x20)
+    case.expect(0xFFFF)
+    probe_stencil(case, 2, 0, 0x20)
+    case.expect(0xFFFF)
+
+    case.send(Resolve())
+    case.expect_pixel(0, 0, 0x48505860)
+    case.expect_pixel(4, 0, 0x10203040)
+    case.expect_pixel(8, 4, 0x70707070)
+    return case
+
+
 def random_face(rng):
     return StencilFace(
         func=rng.choice(FUNCS_BIASED + (ALWAYS, EQUAL)),
@@ -656,7 +710,8 @@
         positions=positions,
         alpha_to_coverage=int(rng.random() < 0.3),
         dither=rng.randrange(2),
-        color_write=int(rng.random() < 0.85))
+        color_write=int(rng.random() < 0.85),
+        sample_disable=rng.choice((0, 0, rng.randrange(16))))
 
 
 def random_mask(rng):
@@ -726,7 +781,8 @@
 
 
 CASES = (depth_prepass, stencil_mark, zfail_incr, partial_fail, back_to_back, state_switch,
-         alpha_coverage, depth_slopes, queries, resolve_stall, random_hits, random_mix)
+         alpha_coverage, depth_slopes, queries, resolve_stall, sample_disable, random_hits,
+         random_mix)
 
 
 def write_cases(folder):
diff -ruN a/model/packets.py b/model/packets.py
--- a/model/packets.py
+++ b/model/packets.py
@@ -42,6 +42,7 @@
     alpha_to_coverage: int = 0
     dither: int = 0
     color_write: int = 1
+    sample_disable: int = 0  # bit s removes sample s of every pixel
 
 
 @dataclass(frozen=True)
@@ -154,6 +155,7 @@
     packer.put(113, 1, state.alpha_to_coverage)
     packer.put(114, 1, state.dither)
     packer.put(115, 1, state.color_write)
+    packer.put(116, 4, state.sample_disable)
     return packer.result(junk)
 
 
@@ -225,7 +227,8 @@
             positions=positions,
             alpha_to_coverage=bits(word, 113, 1),
             dither=bits(word, 114, 1),
-            color_write=bits(word, 115, 1))
+            color_write=bits(word, 115, 1),
+            sample_disable=bits(word, 116, 4))
 
     if kind == CLEAR:
         return Clear(depth=bits(word, 3, 24), stencil=bits(word, 27, 8), color=bits(word, 35, 32))
diff -ruN a/model/rop_model.py b/model/rop_model.py
--- a/model/rop_model.py
+++ b/model/rop_model.py
@@ -18,6 +18,10 @@
     return (4 * alpha + threshold) >> 8
 
 
+def enabled_samples(state):
+    return (~state.sample_disable & 0xF) * 0x1111
+
+
 def alpha_mask(state, alphas):
     if not state.alpha_to_coverage:
         return 0xFFFF
@@ -135,7 +139,8 @@
     def quad(self, quad):
         state = self.state
         face = state.back if quad.back else state.front
-        covered = quad.raster & quad.sample_mask & alpha_mask(state, quad.alpha)
+        covered = (quad.raster & quad.sample_mask & alpha_mask(state, quad.alpha)
+                   & enabled_samples(state))
         final = 0
 
         for p in range(4):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -45,6 +45,8 @@
         self.assertEqual(bits(word, 81, 8), 0x78)
         self.assertEqual(bits(word, 105, 8), 0xF7)
         self.assertEqual(bits(word, 113, 3), 0b010)
+        self.assertEqual(bits(word, 116, 4), 0)
+        self.assertEqual(bits(encode(RenderState(sample_disable=0b1001)), 113, 7), 0b1001_100)
 
     def test_clear_and_query_layout(self):
         word = encode(Clear(depth=0x123456, stencil=0x9A, color=0xDEADBEEF))
@@ -55,6 +57,7 @@
         junk = (1 << 352) - 1
         packets = (flat_quad(7, 7, 0xFFFFFF, 0xFFFFFFFF, dzdx=-(1 << 26), dzdy=(1 << 26) - 1),
                    RenderState(positions=((-8, -8), (7, 7), (-1, 0), (0, -1))),
+                   RenderState(sample_disable=0xA),
                    Clear(depth=1, stencil=2, color=3), Resolve(), QueryBegin(id=15),
                    QueryEnd(id=1), Reserved(kind=0), Reserved(kind=7))
         for packet in packets:
@@ -91,6 +94,27 @@
                                  alpha=(255, 255, 32, 0))))
         self.assertEqual(model.masks, [0x01F6_01F6])
 
+    def test_sample_disable_and(self):
+        model = RopModel()
+        model.accept(encode(RenderState(alpha_to_coverage=1, sample_disable=0b0100)))
+        model.accept(encode(Quad(qx=0, qy=0, raster=0x0FF7, sample_mask=0xF3FE,
+                                 alpha=(255, 255, 32, 0))))
+        self.assertEqual(model.masks, [0x01B2_01B2])
+
+    def test_sample_disable_in_order(self):
+        model = RopModel()
+        model.accept(encode(flat_quad(0, 0, 0)))
+        model.accept(encode(RenderState(sample_disable=0xF)))
+        model.accept(encode(QueryBegin()))
+        model.accept(encode(flat_quad(0, 0, 0, 0x12345678)))
+        model.accept(encode(QueryEnd(id=1)))
+        model.accept(encode(RenderState(sample_disable=0b1110)))
+        model.accept(encode(flat_quad(1, 0, 0)))
+        self.assertEqual(model.masks, [0xFFFF_FFFF, 0x0000_0000, 0x1111_1111])
+        self.assertEqual(model.queries, [(1, 0)])
+        self.assertEqual(model.color[0], [0] * 4)
+        model.check_tags()
+
 
 class DepthTest(unittest.TestCase):
     def test_sample_depth(self):
@@ -254,6 +278,7 @@
         model.reset()
         self.assertEqual(model.state, RenderState())
         self.assertEqual(model.state.positions, ((-2, -6), (6, -2), (-6, 2), (2, 6)))
+        self.assertEqual(model.state.sample_disable, 0)
         self.assertEqual((model.clear_values, model.counter, model.events),
                          (Clear(0xFFFFFF, 0, 0), 0, []))
         model.check_tags()
