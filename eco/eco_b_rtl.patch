--- a/rtl/jig_biquad.sv
+++ b/rtl/jig_biquad.sv
@@ -9,7 +9,8 @@
   input  logic [11:0] coef_a1,
   input  logic [11:0] coef_a2,
   input  logic [15:0] scaled_u,     // U
-  output logic [15:0] filter_out
+  output logic [15:0] filter_out,
+  output logic        round_up      // adds to filter_out to round it
 );
 
   // Sums are modulo 2^30 in carry-save form: Booth rows, 4:2 compressors, one prefix adder per register.
@@ -132,6 +133,10 @@
   logic             in_range;
   logic [15:0]      saturated;
   logic [15:0]      state_s;        // s
+  logic [10:0]      accumulator_low; // a[10:0]
+  logic [28:10]     maximum_carry;
+  logic             at_maximum;
+  logic             round_up_next;
 
   // FEEDFORWARD
   // Nineteen rows: six for each product and the three top-digit ones counted into bits 11:10.
@@ -226,4 +231,24 @@
     end
   end
 
+  // ROUNDING
+  // round_up is formed beside the loop from the carry-save pair. It takes no carry above bit 10 except
+  // through in_range, so its path is no longer than the state's and nothing is added to the loop.
+  // The test for floor(a / 2^10) = 32767 (a[29:10] = MAXIMUM) checks each pair bit against the carry
+  // that MAXIMUM needs from the bit below, so of the resolved bits it needs a[10] alone.
+  localparam logic [29:10] MAXIMUM = 20'h07fff;
+
+  assign accumulator_low = loop_sum[0][10:0] ^ loop_sum[1][10:0] ^ loop_carry[10:0];
+  assign maximum_carry = (loop_sum[0][28:10] & loop_sum[1][28:10]) | ((loop_sum[0][28:10] ^ loop_sum[1][28:10]) & ~MAXIMUM[28:10]);
+  assign at_maximum = accumulator_low[10] && (loop_sum[0][29:11] ^ loop_sum[1][29:11] ^ MAXIMUM[29:11]) == maximum_carry;
+  assign round_up_next = in_range && !at_maximum && accumulator_low[9] && (accumulator_low[8:0] != 9'd0 || accumulator_low[10]);
+
+  always_ff @(posedge clk) begin
+    if (clear || !noise_en) begin
+      round_up <= 1'b0;
+    end else begin
+      round_up <= round_up_next;
+    end
+  end
+
 endmodule
--- a/rtl/jig_channel.sv
+++ b/rtl/jig_channel.sv
@@ -41,6 +41,8 @@
   logic [31:0]       sine_word [NTONES];
   logic [15:0]       product_e4 [NTONES];
   logic [15:0]       filter_out;
+  logic              round_up;
+  logic [15:0]       filter_rounded;
   logic [15:0]       scaled_u;
   logic              dither_bit;
   logic [17:0]       sum_next;
@@ -171,14 +173,18 @@
     .coef_a1    (coef_a1),
     .coef_a2    (coef_a2),
     .scaled_u   (scaled_u),
-    .filter_out (filter_out)
+    .filter_out (filter_out),
+    .round_up   (round_up)
   );
 
   // E5 SUM
   // The dither bit is added after the tones, where synthesis takes it as the carry-in of the last
   // adder. Added ahead of them it costs a second adder.
+  // The rounded output is formed in 16 bits. It never wraps, because round_up is 0 at 32767.
+  assign filter_rounded = filter_out + {15'd0, round_up};
+
   always_comb begin
-    sum_next = {{2{filter_out[15]}}, filter_out};
+    sum_next = {{2{filter_rounded[15]}}, filter_rounded};
     for (int t = 0; t < NTONES; t++) begin
       sum_next = sum_next + {{2{product_e4[t][15]}}, product_e4[t]};
     end
