diff -ruN a/model/murphi/pipeline.m b/model/murphi/pipeline.m
--- a/model/murphi/pipeline.m
+++ b/model/murphi/pipeline.m
@@ -2,6 +2,11 @@
   LANES : 8;                            -- 8 or 4
   BUG_NO_BANK : false;                  -- hit compare on the address alone
   BUG_NO_D2 : false;                    -- forwarding window without D2
+  BUG_READ_IGNORES_HITS : false;        -- read rule on the tag alone, without the beats in flight
+  BUG_TAG_BEFORE_HITS : false;          -- a cleared tag read at issue wins over a hit
+  BUG_HIT_UNTOUCHED : false;            -- a beat that touches nothing can hit
+  BUG_READ_UNTOUCHED : false;           -- a beat reads a pixel that it does not touch
+  BUG_SWEEP_READS_CLEARED : false;      -- the sweep reads cleared pixels too
 
   GROUPS : LANES / 4;                   -- pixels per beat
   BEATS : 16 / LANES;                   -- beats per quad
@@ -20,6 +25,8 @@
   pixel_t : record
     bank : bank_t;
     address : address_t;
+    touched : boolean;                  -- a sample of the pixel is covered, known at issue
+    read : boolean;                     -- the SRAM read made at S1 (release 1.9's read rule)
     writes : boolean;                   -- the beat changes this pixel
     tag : tag_t;                        -- tag read at S1, then the tag result
     word : value_t;                     -- SRAM read data, S2 and T
@@ -101,6 +108,28 @@
        & !u_reg.valid & !d1.valid & !d2.valid;
 end;
 
+-- READ RULE OF RELEASE 1.9
+-- Only a beat that touches a pixel can be its forward source, since one that does not makes no read.
+function forward_source(q : pixel_t) : boolean;
+begin
+  return q.touched | BUG_HIT_UNTOUCHED;
+end;
+
+-- At S1 the beats in T, U and the U register are those that S2 compares one cycle later. A pixel is read
+-- when it is touched, none of them is a touched beat on it and its tag is not cleared.
+function read_rule(p : pixel_t; g : group_t) : boolean;
+var
+  hit : boolean;
+begin
+  hit := (t.valid & forward_source(t.pixel[g]) & same_pixel(p, t.pixel[g]))
+       | (u.valid & forward_source(u.pixel[g]) & same_pixel(p, u.pixel[g]))
+       | (u_reg.valid & forward_source(u_reg.pixel[g]) & same_pixel(p, u_reg.pixel[g]));
+  if BUG_READ_IGNORES_HITS then
+    hit := false;
+  end;
+  return (p.touched | BUG_READ_UNTOUCHED) & !hit & p.tag = WRITTEN;
+end;
+
 -- ONE CLOCK CYCLE
 
 function collision(g : group_t) : boolean;
@@ -110,7 +139,7 @@
        & u_reg.pixel[g].address = s1.pixel[g].address;
 end;
 
-procedure cycle(start : boolean; writes : flags_t; collision_value : values_t);
+procedure cycle(start : boolean; touch : boolean; writes : flags_t; collision_value : values_t);
 var
   next_s2 : beat_t;
   next_t : beat_t;
@@ -142,8 +171,11 @@
         reference[b][a] := (reference[b][a] + 1) % VALUES;
         reference_tag[b][a] := WRITTEN;
       end;
-      assert p.value = reference[b][a] "U result differs from the sequential reference";
-      assert p.tag = reference_tag[b][a] "U tag differs from the sequential reference";
+      -- An untouched pixel writes nothing and its operand is no result: it may come from no read.
+      if p.touched then
+        assert p.value = reference[b][a] "U result differs from the sequential reference";
+        assert p.tag = reference_tag[b][a] "U tag differs from the sequential reference";
+      end;
       next_u_reg.pixel[g] := p;
     end;
   end;
@@ -162,7 +194,16 @@
         end;
       end;
 
-      if p.hit_u then
+      -- The SRAM word is used exactly when a touched pixel has no hit and is not cleared.
+      if p.touched & !p.hit_u & !p.hit_w & !(p.hit_d1 & !BUG_NO_D2) & p.tag = WRITTEN then
+        assert p.read "operand taken from an SRAM read that was not made";
+      else
+        assert !p.read "SRAM read whose data is not used";
+      end;
+
+      if BUG_TAG_BEFORE_HITS & p.tag = CLEARED then
+        p.value := CLEAR_VALUE;
+      elsif p.hit_u then
         p.value := u_reg.pixel[g].value;
         p.tag := u_reg.pixel[g].tag;
       elsif p.hit_w then
@@ -173,11 +214,14 @@
         p.tag := d2.pixel[g].tag;
       elsif p.tag = CLEARED then
         p.value := CLEAR_VALUE;
+      elsif isundefined(p.word) then
+        undefine p.value;
       else
         p.value := p.word;
       end;
 
       undefine p.word;
+      undefine p.read;
       undefine p.hit_u;
       undefine p.hit_w;
       undefine p.hit_d1;
@@ -190,9 +234,9 @@
   if s2.valid then
     for g : group_t do
       p := s2.pixel[g];
-      p.hit_u := u.valid & same_pixel(p, u.pixel[g]);
-      p.hit_w := u_reg.valid & same_pixel(p, u_reg.pixel[g]);
-      p.hit_d1 := d1.valid & same_pixel(p, d1.pixel[g]);
+      p.hit_u := u.valid & forward_source(u.pixel[g]) & same_pixel(p, u.pixel[g]);
+      p.hit_w := u_reg.valid & forward_source(u_reg.pixel[g]) & same_pixel(p, u_reg.pixel[g]);
+      p.hit_d1 := d1.valid & forward_source(d1.pixel[g]) & same_pixel(p, d1.pixel[g]);
       next_t.pixel[g] := p;
     end;
   end;
@@ -205,7 +249,10 @@
       b := p.bank;
       a := p.address;
       p.tag := tag[b][a];
-      if collision(g) then
+      p.read := read_rule(p, g);
+      if !p.read then
+        undefine p.word;
+      elsif collision(g) then
         p.word := collision_value[g];
       elsif isundefined(sram[b][a]) then
         undefine p.word;
@@ -249,6 +296,7 @@
     for g : group_t do
       s1.pixel[g].bank := pixel_bank(source_index, g);
       s1.pixel[g].address := pixel_address(source_index, g);
+      s1.pixel[g].touched := touch;
     end;
     if source_index = BEATS - 1 then
       source_busy := false;
@@ -287,12 +335,18 @@
 -- RULES
 
 -- A new quad may start whenever the source is idle, so any number of idle cycles
--- separates quads. Whether a beat changes a pixel is known only after the tests
--- at T, so it is chosen when the beat reaches U. A collision read returns any value.
-ruleset start : boolean; w0 : boolean; w1 : boolean; g0 : value_t; g1 : value_t do
+-- separates quads, a STATE packet's slot among them. Whether a beat touches its
+-- pixels is known at issue and chosen with it, for both pixels of a beat at once,
+-- since the two groups never meet. Whether it changes a pixel is known only after
+-- the tests at T, so it is chosen when the beat reaches U, and only a touched pixel
+-- can change. A collision read returns any value.
+ruleset start : boolean; touch : boolean; w0 : boolean; w1 : boolean; g0 : value_t; g1 : value_t do
   rule "cycle"
     (!start | !source_busy)
+    & (source_busy | start | !touch)
     & (u.valid | (!w0 & !w1))
+    & (!w0 | u.pixel[0].touched)
+    & (!w1 | u.pixel[GROUPS - 1].touched)
     & (GROUPS = 2 | !w1)
     & (g0 = 0 | collision(0))
     & (g1 = 0 | (GROUPS = 2 & collision(GROUPS - 1)))
@@ -307,7 +361,7 @@
       writes[1] := w1;
       collision_value[1] := g1;
     end;
-    cycle(start, writes, collision_value);
+    cycle(start, touch, writes, collision_value);
   end;
 end;
 
@@ -326,6 +380,28 @@
     end;
   end;
 end;
+
+-- RESOLVE after drain: the sweep reads a pixel's word only when its tag is not
+-- cleared, and the filter uses the word exactly then
+rule "sweep"
+  pipeline_empty()
+==>
+var
+  read : boolean;
+  used : boolean;
+begin
+  for b : bank_t do
+    for a : address_t do
+      read := tag[b][a] = WRITTEN | BUG_SWEEP_READS_CLEARED;
+      used := reference_tag[b][a] = WRITTEN;
+      assert used | !read "sweep read whose data is not used";
+      assert read | !used "filter uses a word that was not read";
+      if used then
+        assert sram[b][a] = reference[b][a] "sweep reads a word other than the reference";
+      end;
+    end;
+  end;
+end;
 
 -- PROPERTIES
 
