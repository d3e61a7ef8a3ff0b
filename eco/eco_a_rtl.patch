--- a/rtl/jig_channel.sv
+++ b/rtl/jig_channel.sv
@@ -5,6 +5,7 @@
   input  logic                 scan_en,        // clock gate test enable
   input  logic                 run,            // ON bit, forced low while the configuration reset is asserted (configuration domain; can fall asynchronously at reset assertion)
   input  logic                 noise_en,
+  input  logic                 dither_en,
   input  logic [NTONES-1:0]    tone_en,
   input  logic [15:0]          noise_scale,
   input  logic [11:0]          coef_b0,
@@ -41,6 +42,7 @@
   logic [15:0]       product_e4 [NTONES];
   logic [15:0]       filter_out;
   logic [15:0]       scaled_u;
+  logic              dither_bit;
   logic [17:0]       sum_next;
   logic [17:0]       sum_e5;
   logic [9:0]        code0_e6;
@@ -155,7 +157,8 @@
     .clear       (clear),
     .seed        (seed),
     .noise_scale (noise_scale),
-    .scaled_u    (scaled_u)
+    .scaled_u    (scaled_u),
+    .dither_bit  (dither_bit)
   );
 
   jig_biquad u_biquad (
@@ -172,11 +175,14 @@
   );
 
   // E5 SUM
+  // The dither bit is added after the tones, where synthesis takes it as the carry-in of the last
+  // adder. Added ahead of them it costs a second adder.
   always_comb begin
     sum_next = {{2{filter_out[15]}}, filter_out};
     for (int t = 0; t < NTONES; t++) begin
       sum_next = sum_next + {{2{product_e4[t][15]}}, product_e4[t]};
     end
+    sum_next = sum_next + {17'd0, dither_en & dither_bit};
   end
 
   always_ff @(posedge clk_channel) begin
--- a/rtl/jig_noise.sv
+++ b/rtl/jig_noise.sv
@@ -4,7 +4,8 @@
   input  logic         clear,        // start or reset
   input  logic [127:0] seed,         // {w, z, y, x}
   input  logic [15:0]  noise_scale,
-  output logic [15:0]  scaled_u      // U
+  output logic [15:0]  scaled_u,     // U
+  output logic         dither_bit    // w[0] of the state register, not of w4
 );
 
   localparam logic [127:0] DEFAULT_SEED = 128'h05491333_1F123BB5_159A55E5_075BCD15;
@@ -48,6 +49,8 @@
     end
   end
 
+  assign dither_bit = w[0];
+
   // SUM OF UPPER HALVES
   assign sum_next = {{2{w1[31]}}, w1[31:16]} + {{2{w2[31]}}, w2[31:16]} + {{2{w3[31]}}, w3[31:16]} + {{2{w4[31]}}, w4[31:16]};
 
--- a/rtl/jig_regs.sv
+++ b/rtl/jig_regs.sv
@@ -22,6 +22,7 @@
   input  logic [1:0]                    active,          // word domain
   output logic [1:0]                    run,
   output logic [1:0]                    noise_enable,
+  output logic [1:0]                    dither_enable,
   output logic [1:0][NTONES-1:0]        tone_enable,
   output logic [1:0][15:0]              noise_scale,
   output logic [1:0][4:0][11:0]         coefficient,     // B0, B1, B2, A1, A2
@@ -66,6 +67,7 @@
 
   logic [1:0]                    on_q;
   logic [1:0]                    noise_enable_q;
+  logic [1:0]                    dither_enable_q;
   logic [1:0][NTONES-1:0]        tone_enable_q;
   logic [1:0][15:0]              noise_scale_q;
   logic [1:0][4:0][11:0]         coefficient_q;
@@ -161,6 +163,7 @@
       if (reset) begin
         on_q[c] <= 1'b0;
         noise_enable_q[c] <= 1'b0;
+        dither_enable_q[c] <= 1'b0;
         tone_enable_q[c] <= '0;
         noise_scale_q[c] <= '0;
         coefficient_q[c] <= COEFFICIENT_RESET;
@@ -172,6 +175,7 @@
         if (write_word == CTRL_WORD && write_strobe[0]) begin
           on_q[c] <= write_data[0];
           noise_enable_q[c] <= write_data[1];
+          dither_enable_q[c] <= write_data[2];
           tone_enable_q[c] <= write_data[4 +: NTONES];
         end
 
@@ -223,7 +227,7 @@
     always_comb begin
       word_data = 32'h0;
       if (read_word == CTRL_WORD) begin
-        word_data = {25'h0, 3'(tone_enable_q[c]), 2'b00, noise_enable_q[c], on_q[c]};
+        word_data = {25'h0, 3'(tone_enable_q[c]), 1'b0, dither_enable_q[c], noise_enable_q[c], on_q[c]};
       end
       if (read_word == NOISE_SCALE_WORD) begin
         word_data = {16'h0, noise_scale_q[c]};
@@ -286,6 +290,7 @@
   // edge, so a stale ON bit can never start a channel.
   assign run = on_q & ~{2{reset}};
   assign noise_enable = noise_enable_q;
+  assign dither_enable = dither_enable_q;
   assign tone_enable = tone_enable_q;
   assign noise_scale = noise_scale_q;
   assign coefficient = coefficient_q;
--- a/rtl/jig_top.sv
+++ b/rtl/jig_top.sv
@@ -57,6 +57,7 @@
   logic [1:0]                    active;
   logic [1:0]                    run;
   logic [1:0]                    noise_enable;
+  logic [1:0]                    dither_enable;
   logic [1:0][NTONES-1:0]        tone_enable;
   logic [1:0][15:0]              noise_scale;
   logic [1:0][4:0][11:0]         coefficient;
@@ -159,6 +160,7 @@
     .active         (active),
     .run            (run),
     .noise_enable   (noise_enable),
+    .dither_enable  (dither_enable),
     .tone_enable    (tone_enable),
     .noise_scale    (noise_scale),
     .coefficient    (coefficient),
@@ -193,6 +195,7 @@
     .scan_en       (scan_en),
     .run           (run[0]),
     .noise_en      (noise_enable[0]),
+    .dither_en     (dither_enable[0]),
     .tone_en       (tone_enable[0]),
     .noise_scale   (noise_scale[0]),
     .coef_b0       (coefficient[0][0]),
@@ -223,6 +226,7 @@
     .scan_en       (scan_en),
     .run           (run[1]),
     .noise_en      (noise_enable[1]),
+    .dither_en     (dither_enable[1]),
     .tone_en       (tone_enable[1]),
     .noise_scale   (noise_scale[1]),
     .coef_b0       (coefficient[1][0]),
