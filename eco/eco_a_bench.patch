--- a/design.json
+++ b/design.json
@@ -15,7 +15,7 @@
             "plusargs": ["+test=workload", "+test=registers", "+test=onoff",
                          "+test=reset_word", "+test=reset_cfg", "+test=reset_both", "+test=reset_sweep",
                          "+test=tone_switch", "+test=biquad_resonant", "+test=live_write",
-                         "+test=saturate", "+test=fold_edges"]},
+                         "+test=saturate,fold_edges", "+test=dither"]},
   "spec": "doc/plan.rst",
   "model": "model/jig_model.py",
   "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -74,8 +74,9 @@
 
 # CASES
 
-def ctrl(tone_en, noise_en=False):
-    return jig.ON | (jig.NOISE_EN if noise_en else 0) | (tone_en << jig.TONE_EN_SHIFT)
+def ctrl(tone_en, noise_en=False, dither=False):
+    return (jig.ON | (jig.NOISE_EN if noise_en else 0) | (jig.DITHER if dither else 0)
+            | (tone_en << jig.TONE_EN_SHIFT))
 
 
 @dataclass
@@ -84,6 +85,7 @@
     tones: list                      # (INC, START, AMP) per tone, up to three
     tone_en: int = 0b111
     noise_en: bool = False
+    dither: bool = False
     scale: int = 0
     biquad: tuple = (1024, 0, 0, 0, 0)    # B0, B1, B2, A1, A2
     seed: tuple = jig.DEFAULT_SEED
@@ -95,7 +97,7 @@
 
     def registers(self, ntones):
         registers = {
-            jig.CTRL: ctrl(self.tone_en, self.noise_en),
+            jig.CTRL: ctrl(self.tone_en, self.noise_en, self.dither),
             jig.NOISE_SCALE: self.scale,
         }
         for offset, value in zip((jig.B0, jig.B1, jig.B2, jig.A1, jig.A2), self.biquad):
@@ -306,6 +308,37 @@
     return [first, second]
 
 
+def dither():
+    tones = [(0x00A3D70A, 0x00000000, 0x3000),
+             (0x0218DEF4, 0x40000000, 0x2000),
+             (0x04189375, 0x80000000, 0x1000)]
+    first = Setup(
+        words=2000, tones=tones, noise_en=True, dither=True, scale=0x3000,
+        biquad=(coefficient(0.5), coefficient(0.5), 0, coefficient(-0.5), 0),
+        seed=(0x6A09E667, 0xBB67AE85, 0x3C6EF372, 0xA54FF53A), lin=LIN_RANDOM_0,
+        restarts=[(450, 0b111)],
+        # noise off with dither on, then dither alone on an idle sum, then short toggles
+        writes=[(301, jig.CTRL, ctrl(0b111, False, True)),
+                (601, jig.CTRL, ctrl(0b000, False, True)),
+                (901, jig.CTRL, ctrl(0b000, False, False)),
+                (1001, jig.CTRL, ctrl(0b111, True, False)),
+                (1201, jig.CTRL, ctrl(0b111, True, True)),
+                (1233, jig.CTRL, ctrl(0b111, True, False)),
+                (1265, jig.CTRL, ctrl(0b111, True, True)),
+                (1601, jig.CTRL, ctrl(0b011, True, True))],
+    )
+    second = Setup(
+        words=2000, tones=tones[::-1], noise_en=True, scale=0x2000,
+        biquad=(coefficient(1.0), 0, 0, coefficient(-0.75), coefficient(0.25)),
+        seed=(0x510E527F, 0x9B05688C, 0x1F83D9AB, 0x5BE0CD19), lin=LIN_RANDOM_1,
+        # dither set here only while channel 0 has it clear
+        writes=[(933, jig.CTRL, ctrl(0b111, True, True)),
+                (1065, jig.CTRL, ctrl(0b111, False, True)),
+                (1137, jig.CTRL, ctrl(0b111, False, False))],
+    )
+    return [first, second]
+
+
 CASES = {
     "workload": workload,
     "biquad_resonant": biquad_resonant,
@@ -315,6 +348,7 @@
     "saturate": saturate,
     "single_tone": single_tone,
     "fold_edges": fold_edges,
+    "dither": dither,
 }
 
 
--- a/model/jig_model.py
+++ b/model/jig_model.py
@@ -23,6 +23,7 @@
 
 ON = 1 << 0
 NOISE_EN = 1 << 1
+DITHER = 1 << 2
 TONE_EN_SHIFT = 4
 
 
@@ -54,7 +55,7 @@
     """Offset -> (name, reset value, writable bits) of one channel's registers."""
     tone_mask = ((1 << ntones) - 1) << TONE_EN_SHIFT
     fields = {
-        CTRL: ("CTRL", 0, ON | NOISE_EN | tone_mask),
+        CTRL: ("CTRL", 0, ON | NOISE_EN | DITHER | tone_mask),
         NOISE_SCALE: ("NOISE_SCALE", 0, 0xFFFF),
         B0: ("B0", 0x400, 0xFFF),
         B1: ("B1", 0, 0xFFF),
@@ -217,6 +218,10 @@
     def biquad_output(self, accumulator, noise_en):
         return clamp(accumulator >> 10, -32768, 32767) if noise_en else 0
 
+    # The state register still holds the words of the previous edge here.
+    def dither_bit(self, ctrl):
+        return self.state[3] & 1 if ctrl & DITHER else 0
+
     def clock(self, restart_mask=0):
         """One word clock edge with on_w = 1."""
         self.edge += 1
@@ -243,7 +248,7 @@
             code6, r1, r2 = self.code6, 0, 0
 
         # E5 sum
-        x5 = sum(self.tone4) + self.out
+        x5 = sum(self.tone4) + self.out + self.dither_bit(ctrl)
 
         # E4 tone product
         tone4 = [
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -37,7 +37,7 @@
     registers = jig.channel_defaults(2)
     jig.write_register(registers, 2, jig.CTRL, 0xFFFFFFFF)
     jig.write_register(registers, 2, jig.A1, 0xFFFFF830)
-    assert registers[jig.CTRL] == 0x33
+    assert registers[jig.CTRL] == 0x37
     assert registers[jig.A1] == 0x830
 
 
@@ -150,6 +150,88 @@
         assert -131072 <= min(trace["x"]) and max(trace["x"]) <= 131071
 
 
+# DITHER
+
+def dither_channel(ctrl, writes=None, words=200):
+    trace = {}
+    channel = jig.Channel(1, {jig.CTRL: ctrl}, SINE, LIN)
+    channel.run(words, writes=writes, trace=trace)
+    return trace
+
+
+def test_dither_from_state_before_e5_edge():
+    trace = dither_channel(jig.ON | jig.DITHER)
+
+    # state after edge e, from the seed
+    states = [jig.DEFAULT_SEED]
+    for _ in range(210):
+        states.append(jig.noise_words(states[-1]))
+    before = [states[k + 3][3] & 1 for k in range(200)]
+    after = [states[k + 4][3] & 1 for k in range(200)]
+    assert trace["x"][:200] == before
+    assert before != after
+    assert 60 < sum(before) < 140
+    assert trace["s"] == dither_channel(jig.ON)["s"]
+
+
+def test_dither_write_used_at_e5():
+    plain = dither_channel(jig.ON)["x"]
+    dithered = dither_channel(jig.ON | jig.DITHER)["x"]
+    live = dither_channel(jig.ON, writes={97: [(jig.CTRL, jig.ON | jig.DITHER)]})["x"]
+
+    # word 97 is used from E5 of word 93, and d is 1 in words 92 and 93
+    assert dithered[92] == dithered[93] == 1
+    assert live[:93] == plain[:93]
+    assert live[93:200] == dithered[93:200]
+
+
+def test_dither_reaches_both_codes():
+    trace = dither_channel(jig.ON | jig.DITHER, words=1000)
+    assert trace["code0"][:1000] == [jig.modulate(*args)[0] for args in modulator_inputs(trace["x"][:1000])]
+    assert trace["code1"][:1000] == [jig.modulate(*args)[1] for args in modulator_inputs(trace["x"][:1000])]
+    codes_total = 256 * (sum(trace["code0"][:1000]) + sum(trace["code1"][:1000]))
+    assert abs(codes_total - 2 * sum(trace["x"][:1000])) <= 255
+    assert codes_total > 0
+
+
+class DitherAfterEdge(jig.Channel):
+    def dither_bit(self, ctrl):
+        return jig.noise_words(self.state)[3] & 1 if ctrl & jig.DITHER else 0
+
+
+class DitherFirstWord(jig.Channel):
+    def dither_bit(self, ctrl):
+        return self.state[0] & 1 if ctrl & jig.DITHER else 0
+
+
+class DitherWithNoise(jig.Channel):
+    def dither_bit(self, ctrl):
+        return super().dither_bit(ctrl) if ctrl & jig.NOISE_EN else 0
+
+
+class DitherFromE1(jig.Channel):
+    def __init__(self, *args):
+        super().__init__(*args)
+        self.dither_stages = [0] * 4
+
+    def dither_bit(self, ctrl):
+        sampled = self.dither_stages[-1]
+        self.dither_stages = [ctrl & jig.DITHER] + self.dither_stages[:-1]
+        return self.state[3] & 1 if sampled else 0
+
+
+def test_dither_case_catches_variants():
+    for setup in gen_cases.dither():
+        restarts, writes = setup.events(1)
+        expected = gen_cases.expected_words(setup, 1)
+        for variant in (DitherAfterEdge, DitherFirstWord, DitherWithNoise, DitherFromE1):
+            broken = variant(1, setup.registers(1), setup.sine_a, setup.lin, setup.sine_b)
+            assert jig.compare_words(expected, broken.run(setup.words, restarts, writes)), variant.__name__
+        undithered = jig.Channel(1, setup.registers(1), setup.sine_a, setup.lin, setup.sine_b)
+        undithered.dither_bit = lambda ctrl: 0
+        assert jig.compare_words(expected, undithered.run(setup.words, restarts, writes))
+
+
 # MODULATOR
 
 def test_residual_recursion():
--- a/tb/jig_tb.sv
+++ b/tb/jig_tb.sv
@@ -180,7 +180,7 @@
 
   function automatic logic [31:0] field_mask(input int offset);
     case (offset)
-      'h00: return 32'h3 | (((32'h1 << ntones) - 1) << 4);
+      'h00: return 32'h7 | (((32'h1 << ntones) - 1) << 4);
       'h04: return 32'hFFFF;
       'h08, 'h0C, 'h10, 'h14, 'h18: return 32'hFFF;
       'h20, 'h24, 'h28, 'h2C: return 32'hFFFF_FFFF;
@@ -327,6 +327,8 @@
   logic [15:0] subst_new [2][16];
 
   int          stream_target [2];      // the start whose words a test waits for
+  bit          ctrl_watch = 0;         // read CTRL back while a case plays
+  int          ctrl_reads = 0;
 
   // restarts and writes of the case, and the stream that plays them
   int          restart_count [2];
@@ -1028,8 +1030,11 @@
     event_count = 0;
     while (event_count < 512 && event_lines[event_count][79:76] != 4'hF)
       event_count = event_count + 1;
-    for (int ch = 0; ch < 2; ch++)
+    // a run may play several cases, so the events of the last one end here
+    for (int ch = 0; ch < 2; ch++) begin
       restart_count[ch] = 0;
+      events_start[ch]  = -1;
+    end
     for (int i = 0; i < event_count; i++) begin
       c = int'(event_lines[i][75:72]);
       if (event_lines[i][79:76] == 4'h1) begin
@@ -1232,14 +1237,25 @@
   // TESTS
 
   task automatic test_case(input string name);
+    bit playing;
     load_case(name);
     apply_cfg(2);
     start_case(1 << 20, 1);
     if (name == "workload")
       window_state = 1;
+    playing = 1;
     fork
       play_writes();
-      wait_both(1 << 20);
+      begin
+        wait_both(1 << 20);
+        playing = 0;
+      end
+      while (playing && ctrl_watch) begin
+        read_expect(channel_base(0), 0);
+        read_expect(channel_base(1), 0);
+        ctrl_reads = ctrl_reads + 2;
+        clocks(rnd() % 16);
+      end
     join
     for (int c = 0; c < 2; c++)
       if (restart_next[c] != restart_count[c])
@@ -1258,15 +1274,28 @@
     stop_channels();
   endtask
 
+  // a run may name several tests, separated by commas
   task automatic run_test();
-    case (test_name)
+    int first;
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_one(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endtask
+
+  task automatic run_one(input string name);
+    case (name)
       "registers": test_registers();
       "onoff":     test_onoff();
       "reset_word": test_reset_word();
       "reset_cfg": test_reset_cfg();
       "reset_both": test_reset_both();
       "reset_sweep": test_reset_sweep();
-      default:     test_case(test_name);
+      "dither":    test_dither();
+      default:     test_case(name);
     endcase
   endtask
 
@@ -2118,6 +2147,33 @@
     end
   endtask
 
+  // TEST: DITHER
+
+  task automatic check_dither(input int c, input bit value, input string after);
+    logic [31:0] data;
+    read_reg(channel_base(c), data);
+    if (data[2] !== value)
+      fail($sformatf("CTRL of channel %0d reads 0x%08h after %s", c, data, after));
+  endtask
+
+  task automatic test_dither();
+    note("DITHER in CTRL bit 2 written and read back on both channels");
+    for (int c = 0; c < 2; c++) begin
+      write_expect(channel_base(c), 32'h0000_0004, 4'h1, 0);
+      check_dither(c, 1, "DITHER was set");
+      write_expect(channel_base(c), 32'h0000_0000, 4'hE, 0);
+      check_dither(c, 1, "a write without byte lane 0");
+      write_expect(channel_base(c), 32'hFFFF_FFFA, 4'h1, 0);
+      check_dither(c, 0, "DITHER was cleared");
+    end
+
+    note("dither case with CTRL read back while it plays");
+    ctrl_watch = 1;
+    test_case("dither");
+    ctrl_watch = 0;
+    note($sformatf("%0d CTRL reads while the channels ran", ctrl_reads));
+  endtask
+
   // MAIN
 
   initial begin
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -60,6 +60,7 @@
 A kind 2 write changes the register at edge t0 + ``word`` - 1, and every word-clock transfer at edge t0 + ``word`` or later sees the new value.
 The first word affected therefore depends on the stage that reads the register.
 ``INC``, ``START`` and ``TONE_EN`` take effect from word ``word``, while ``AMP`` and ``NOISE_EN`` reach the sum three words earlier, from word ``word`` - 3.
+``DITHER`` is read at the E5 sum, so it takes effect from word ``word`` - 4.
 Note that ``word`` is always odd, because the start edge comes two word clocks after a ``cfg_clk`` edge and ``cfg_clk`` edges are therefore the even edges counted from it.
 Kind 2 events start at word 33 and are at least 32 words apart over both channels, so each write can be issued on its own while the two channels start a few words apart.
 
@@ -100,6 +101,9 @@
    * - ``fold_edges``
      - 1024
      - Phases on exact quadrant boundaries, ``frac`` of 1023 and 1022, phase wrap, increments that step backwards or by half a cycle, and restarts at words 511 and 512. Pseudo-random sine and linearizer tables catch swapped address bits and the sine and slope fields.
+   * - ``dither``
+     - 2000
+     - ``DITHER`` is set on channel 0 and clear on channel 1 at the start. Kind 2 writes then keep it on channel 0 with ``NOISE_EN`` clear and with every tone off, so that the sum is the dither bit alone, and toggle it for 32 words at a time. Channel 1 has it set only while channel 0 has it clear. Pseudo-random linearizer tables.
 
 The linearizer tables are monotone cubic maps of the 1,024 codes, different on the two channels, and every word has distinct low and high bytes.
 Pseudo-random tables come from xorshift128 with fixed seeds.
