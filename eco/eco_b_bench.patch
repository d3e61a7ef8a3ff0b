--- a/design.json
+++ b/design.json
@@ -14,7 +14,7 @@
             "timescale": "1ns/1ps",
             "plusargs": ["+test=workload", "+test=registers", "+test=onoff",
                          "+test=reset_word", "+test=reset_cfg", "+test=reset_both", "+test=reset_sweep",
-                         "+test=tone_switch", "+test=biquad_resonant", "+test=live_write",
+                         "+test=tone_switch", "+test=biquad_resonant,rounding", "+test=live_write",
                          "+test=saturate,fold_edges", "+test=dither"]},
   "spec": "doc/plan.rst",
   "model": "model/jig_model.py",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -339,6 +339,40 @@
     return [first, second]
 
 
+def rounding():
+    # With A1 = -1.0, A2 = 0 and NOISE_SCALE = 1 the noise is 0 or -1, so a B0 between -1.0 and 0
+    # holds the state and gives an output fraction of 0 or -B0. The scale drops to 1 on words at which
+    # the state has just reached the top or the bottom of its range, found from the model.
+    first = Setup(
+        words=2000, tones=[(0, 0, 0)] * 3, tone_en=0,
+        noise_en=True, scale=0xFFFF, biquad=(-700, 0, 0, coefficient(-1.0), 0),
+        lin=LIN_RANDOM_0,
+        writes=[(163, jig.NOISE_SCALE, 1),
+                (433, jig.B0, coefficient(-0.5)),
+                (601, jig.NOISE_SCALE, 0xFFFF),
+                (647, jig.NOISE_SCALE, 1),
+                (679, jig.B0, -513),
+                (711, jig.B0, -511),
+                (1001, jig.NOISE_SCALE, 0xFFFF),
+                (1033, jig.B0, -513),
+                (1099, jig.NOISE_SCALE, 1),
+                (1401, jig.NOISE_SCALE, 0xFFFF)],
+    )
+    # coefficients in steps of 0.5, so half of the outputs are ties
+    second = Setup(
+        words=2000,
+        tones=[(0x00A3D70A, 0x00000000, 0x2000),
+               (0x0147AE14, 0x40000000, 0x2000),
+               (0x028F5C29, 0x80000000, 0x2000)],
+        noise_en=True, dither=True, scale=0xFFFF,
+        biquad=(coefficient(1.5), 0, coefficient(-0.5), coefficient(-1.5), coefficient(0.5)),
+        seed=(0xA4093822, 0x299F31D0, 0x082EFA98, 0xEC4E6C89), lin=LIN_1,
+        writes=[(801, jig.CTRL, ctrl(0b111, False, True)),
+                (1201, jig.CTRL, ctrl(0b111, True, True))],
+    )
+    return [first, second]
+
+
 CASES = {
     "workload": workload,
     "biquad_resonant": biquad_resonant,
@@ -349,6 +383,7 @@
     "single_tone": single_tone,
     "fold_edges": fold_edges,
     "dither": dither,
+    "rounding": rounding,
 }
 
 
--- a/model/jig_model.py
+++ b/model/jig_model.py
@@ -137,6 +137,15 @@
     return DEFAULT_SEED if seed == (0, 0, 0, 0) else seed
 
 
+def round_up(accumulator):
+    """1 where floor(a / 2^10) rounds up, half to even, and stays below 32767."""
+    whole = accumulator >> 10
+    fraction = accumulator & 0x3FF
+    if whole < -32768 or whole >= 32767:
+        return 0
+    return int(fraction > 512 or (fraction == 512 and whole & 1 == 1))
+
+
 def modulate(x, r1, r2):
     """One word of the error-feedback modulator: (code0, code1, r1 next, r2 next)."""
     va = x + 2 * r1 - r2
@@ -209,6 +218,8 @@
         self.p = 0
         self.s = 0
         self.out = 0
+        self.round_up = 0
+        self.accumulator = 0
 
         self.edge = -1
 
@@ -218,6 +229,9 @@
     def biquad_output(self, accumulator, noise_en):
         return clamp(accumulator >> 10, -32768, 32767) if noise_en else 0
 
+    def biquad_round_up(self, accumulator, noise_en):
+        return round_up(accumulator) if noise_en else 0
+
     # The state register still holds the words of the previous edge here.
     def dither_bit(self, ctrl):
         return self.state[3] & 1 if ctrl & DITHER else 0
@@ -248,7 +262,7 @@
             code6, r1, r2 = self.code6, 0, 0
 
         # E5 sum
-        x5 = sum(self.tone4) + self.out + self.dither_bit(ctrl)
+        x5 = sum(self.tone4) + self.out + self.round_up + self.dither_bit(ctrl)
 
         # E4 tone product
         tone4 = [
@@ -275,7 +289,7 @@
         # NOISE PATH
         if start:
             state = start_seed(cfg)
-            S = U = f = u1 = u2 = p = s = out = 0
+            S = U = f = u1 = u2 = p = s = out = up = accumulator = 0
         else:
             state = noise_words(self.state)
             S = noise_sum(state)
@@ -288,6 +302,7 @@
             accumulator = self.p - self.coefficient(A1) * self.s
             s = clamp(accumulator >> 10, -32768, 32767)
             out = self.biquad_output(accumulator, ctrl & NOISE_EN)
+            up = self.biquad_round_up(accumulator, ctrl & NOISE_EN)
 
         # REGISTER UPDATE
         self.valid = [0, 1] + v[1:8]
@@ -305,14 +320,16 @@
         self.en1 = en1
         self.state, self.S, self.U = state, S, U
         self.f, self.u1, self.u2, self.p = f, u1, u2, p
-        self.s, self.out = s, out
+        self.s, self.out, self.round_up = s, out, up
+        self.accumulator = accumulator
 
     def run(self, count, restarts=None, writes=None, trace=None):
         """Words 0..count-1 as seen on dl_chN_data.
 
         restarts: {word: tone mask}.  writes: {word: [(offset, data), ...]},
         each used from that word on.  trace, if given, is a dict that gets
-        per-word lists x, code0, code1 and per-edge lists s, out.
+        per-word lists x, code0, code1 and per-edge lists s, out, round_up
+        and a (the biquad accumulator).
         """
         restarts = restarts or {}
         writes = writes or {}
@@ -324,6 +341,8 @@
             if trace is not None:
                 trace.setdefault("s", []).append(self.s)
                 trace.setdefault("out", []).append(self.out)
+                trace.setdefault("round_up", []).append(self.round_up)
+                trace.setdefault("a", []).append(self.accumulator)
                 if self.valid[5]:
                     trace.setdefault("x", []).append(self.x5)
                 if self.valid[6]:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,7 @@
 import os
+import random
 import sys
+from fractions import Fraction
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
@@ -110,7 +112,8 @@
     trace = {}
     noise_channel(2, setup).run(8, trace=trace)
     assert trace["x"][0] == 0 and trace["x"][1] == 0 and trace["x"][2] != 0
-    assert trace["x"][:8] == trace["out"][3:11]
+    outputs = [out + up for out, up in zip(trace["out"], trace["round_up"])]
+    assert trace["x"][:8] == outputs[3:11]
 
 
 def test_biquad_matches_recursion():
@@ -147,6 +150,8 @@
         noise_channel(3, setup).run(setup.words, *setup.events(3), trace=trace)
         for name in ("s", "out"):
             assert min(trace[name]) == -32768 and max(trace[name]) == 32767
+        outputs = [out + up for out, up in zip(trace["out"], trace["round_up"])]
+        assert min(outputs) == -32768 and max(outputs) == 32767
         assert -131072 <= min(trace["x"]) and max(trace["x"]) <= 131071
 
 
@@ -232,6 +237,161 @@
         assert jig.compare_words(expected, undithered.run(setup.words, restarts, writes))
 
 
+# ROUNDING OF THE BIQUAD OUTPUT
+
+def rounded(accumulator):
+    return jig.clamp(round(Fraction(accumulator, 1024)), -32768, 32767)
+
+
+def output(accumulator):
+    return jig.clamp(accumulator >> 10, -32768, 32767) + jig.round_up(accumulator)
+
+
+def test_round_up_points():
+    top = 32767 * 1024
+    bottom = -32768 * 1024
+    points = [
+        # ties, even and odd floor, and their neighbours
+        (512, 0), (511, 0), (513, 1), (1024 + 512, 2), (1024 + 511, 1), (1024 + 513, 2),
+        (-512, 0), (-1536, -2), (-513, -1), (-511, 0), (-1024 - 511, -1),
+        # top of the range
+        (top - 1024 + 512, 32766), (top - 1024 + 513, 32767), (top - 1024 - 512, 32766),
+        (top, 32767), (top + 1, 32767), (top + 511, 32767), (top + 512, 32767), (top + 1023, 32767),
+        # saturation
+        (top + 1024, 32767), (top + 1024 + 700, 32767), (1 << 30, 32767),
+        (bottom, -32768), (bottom + 511, -32768), (bottom + 512, -32768), (bottom + 513, -32767),
+        (bottom + 1024 + 512, -32766), (bottom - 1, -32768), (bottom - 512, -32768), (bottom - 513, -32768),
+        (bottom - 1024 + 700, -32768), (-(1 << 30), -32768),
+    ]
+    for accumulator, value in points:
+        assert output(accumulator) == value == rounded(accumulator), accumulator
+    assert jig.round_up(top + 512) == 0 and jig.round_up(top - 1024 + 513) == 1
+    assert jig.round_up(bottom - 1024 + 700) == 0 and jig.round_up(bottom + 513) == 1
+
+
+def test_round_up_matches_half_even():
+    for whole in list(range(-32771, -32764)) + list(range(-4, 4)) + list(range(32763, 32771)):
+        for fraction in range(1024):
+            accumulator = whole * 1024 + fraction
+            assert output(accumulator) == rounded(accumulator), accumulator
+    generator = random.Random(1)
+    for _ in range(20000):
+        accumulator = generator.randrange(-(1 << 29), 1 << 29)
+        assert output(accumulator) == rounded(accumulator), accumulator
+
+
+def rounding_traces():
+    traces = []
+    for setup in gen_cases.rounding():
+        trace = {}
+        noise_channel(1, setup).run(setup.words, *setup.events(1), trace=trace)
+        # the output after edge e reaches the sum of word e - 3
+        for name in ("s", "out", "round_up", "a"):
+            trace[name] = trace[name][1:setup.words + 3]
+        traces.append(trace)
+    return traces
+
+
+def test_rounding_keeps_state_truncated():
+    first, second = rounding_traces()
+    for trace in (first, second):
+        assert trace["s"] == [jig.clamp(a >> 10, -32768, 32767) for a in trace["a"]]
+    outputs = [out + up for out, up in zip(first["out"], first["round_up"])]
+    assert outputs == [rounded(a) for a in first["a"]]
+    assert sum(1 for state, value in zip(first["s"], outputs) if state != value) > 100
+
+
+def test_rounding_case_reaches_ties_and_edges():
+    found = {}
+    for trace in rounding_traces():
+        for accumulator in trace["a"]:
+            whole, fraction = accumulator >> 10, accumulator & 0x3FF
+            keys = []
+            if fraction == 512 and -32768 <= whole < 32767:
+                keys.append("tie, odd floor" if whole & 1 else "tie, even floor")
+            if fraction in (511, 513):
+                keys.append("fraction %d" % fraction)
+            if whole == 32767 and fraction:
+                keys.append("top, fraction 512" if fraction == 512 else "top, other fraction")
+            if whole == -32768 and fraction > 512:
+                keys.append("bottom, rounded up")
+            if whole > 32767:
+                keys.append("above the range")
+            if whole < -32768:
+                keys.append("below the range")
+            for key in keys:
+                found[key] = found.get(key, 0) + 1
+    assert len(found) == 9 and min(found.values()) >= 10, found
+
+
+def test_round_up_cleared_without_noise_en():
+    second = rounding_traces()[1]
+    # NOISE_EN is clear at edges 801 to 1200, and the trace starts at edge 1
+    window = range(800, 1200)
+    assert all(second["out"][e] == 0 and second["round_up"][e] == 0 for e in window)
+    assert second["out"][799] != 0 and second["out"][1200] != 0
+    assert sum(jig.round_up(second["a"][e]) for e in window) > 50
+    assert sum(second["round_up"]) > 50
+
+
+class RoundHalfUp(jig.Channel):
+    def biquad_round_up(self, accumulator, noise_en):
+        whole = accumulator >> 10
+        return int(noise_en and -32768 <= whole < 32767 and accumulator & 0x3FF >= 512)
+
+
+class RoundHalfAway(jig.Channel):
+    def biquad_round_up(self, accumulator, noise_en):
+        whole, fraction = accumulator >> 10, accumulator & 0x3FF
+        up = fraction > 512 or (fraction == 512 and whole >= 0)
+        return int(noise_en and -32768 <= whole < 32767 and up)
+
+
+class NoTopGuard(jig.Channel):
+    def biquad_round_up(self, accumulator, noise_en):
+        whole, fraction = accumulator >> 10, accumulator & 0x3FF
+        up = fraction > 512 or (fraction == 512 and whole & 1)
+        return int(noise_en and whole == 32767 and up) or super().biquad_round_up(accumulator, noise_en)
+
+
+class NoBottomGuard(jig.Channel):
+    def biquad_round_up(self, accumulator, noise_en):
+        whole, fraction = accumulator >> 10, accumulator & 0x3FF
+        up = fraction > 512 or (fraction == 512 and whole & 1)
+        return int(noise_en and whole < 32767 and up)
+
+
+class RoundUpWithoutNoiseEn(jig.Channel):
+    def biquad_round_up(self, accumulator, noise_en):
+        return jig.round_up(accumulator)
+
+
+class Truncated(jig.Channel):
+    def biquad_round_up(self, accumulator, noise_en):
+        return 0
+
+
+class RoundedState(jig.Channel):
+    def clock(self, restart_mask=0):
+        super().clock(restart_mask)
+        if self.edge:
+            self.s = rounded(self.accumulator)
+
+
+def test_rounding_case_catches_variants():
+    variants = (RoundHalfUp, RoundHalfAway, NoTopGuard, NoBottomGuard, RoundUpWithoutNoiseEn, Truncated,
+                RoundedState)
+    caught = {variant: 0 for variant in variants}
+    for setup in gen_cases.rounding():
+        restarts, writes = setup.events(1)
+        expected = gen_cases.expected_words(setup, 1)
+        for variant in variants:
+            broken = variant(1, setup.registers(1), setup.sine_a, setup.lin, setup.sine_b)
+            if jig.compare_words(expected, broken.run(setup.words, restarts, writes)):
+                caught[variant] += 1
+    assert all(caught.values()), caught
+
+
 # MODULATOR
 
 def test_residual_recursion():
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -104,6 +104,9 @@
    * - ``dither``
      - 2000
      - ``DITHER`` is set on channel 0 and clear on channel 1 at the start. Kind 2 writes then keep it on channel 0 with ``NOISE_EN`` clear and with every tone off, so that the sum is the dither bit alone, and toggle it for 32 words at a time. Channel 1 has it set only while channel 0 has it clear. Pseudo-random linearizer tables.
+   * - ``rounding``
+     - 2000
+     - Channel 0 integrates the noise (``A1`` = -1.0, ``A2`` = 0) and drops ``NOISE_SCALE`` to 1 on words at which the state has reached the top or the bottom of its range, so the state stays there and ``B0`` sets the output fraction. The top is held with fractions 512, 513 and 700, where the output must stay 32767, and the bottom with fractions 511, 512 and 513, between phases that saturate on both sides. Channel 1 has coefficients in steps of 0.5, so half of its outputs are ties of either parity, with every tone on and ``DITHER`` set. Its ``NOISE_EN`` is cleared by the write used from word 801 and set again from word 1201.
 
 The linearizer tables are monotone cubic maps of the 1,024 codes, different on the two channels, and every word has distinct low and high bytes.
 Pseudo-random tables come from xorshift128 with fixed seeds.
