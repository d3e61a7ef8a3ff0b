// Noise shaping biquad with a 16-bit saturating state.
module jig_biquad (
  input  logic        clk,
  input  logic        clear,        // start or reset
  input  logic        noise_en,
  input  logic [11:0] coef_b0,
  input  logic [11:0] coef_b1,
  input  logic [11:0] coef_b2,
  input  logic [11:0] coef_a1,
  input  logic [11:0] coef_a2,
  input  logic [15:0] scaled_u,     // U
  output logic [15:0] filter_out
);

  // Sums are modulo 2^30 in carry-save form: Booth rows, 4:2 compressors, one prefix adder per register.
  // The Booth digits are decoded from the coefficient inputs within the cycle, so a coefficient write
  // takes effect at the same edge as in a plain product.

  // BOOTH ROWS
  // Radix-4 rows of coefficient * multiplicand, negated when negate is set.
  // A negative digit inverts its row, and the missing one goes into the free low bits of the next row,
  // or into row 6 for the top digit.
  // Each row holds its sign inverted instead of extended, which adds 2^16 * 4^digit; the constant
  // 2^30 - 1365 * 2^16 that takes this back fills the free top of row 0.
  function automatic logic [6:0][29:0] booth_rows(
    input logic [11:0] coefficient,
    input logic        negate,
    input logic [15:0] multiplicand
  );
    logic [12:0] window;
    logic [16:0] single;
    logic [16:0] double;
    logic [16:0] selected;
    logic [29:0] pending;
    logic        one;
    logic        two;
    logic        negative;
    window = {coefficient, 1'b0};
    single = {multiplicand[15], multiplicand};
    double = {multiplicand, 1'b0};
    pending = '0;
    for (int digit = 0; digit < 6; digit++) begin
      one = window[2 * digit + 1] ^ window[2 * digit];
      two = (window[2 * digit + 2] ^ window[2 * digit + 1]) & !one;
      negative = window[2 * digit + 2] ^ negate;
      selected = (({17{one}} & single) | ({17{two}} & double)) ^ {17{negative}};
      booth_rows[digit] = ({13'd0, !selected[16], selected[15:0]} << (2 * digit)) | pending;
      pending = {29'd0, negative} << (2 * digit);
    end
    booth_rows[0][29:16] = {11'b11101010101, booth_rows[0][16], !booth_rows[0][16], !booth_rows[0][16]};
    booth_rows[6] = pending;
  endfunction

  // 4:2 COMPRESSOR
  // a + b + c + d = sum + carry; the majority of a, b and c moves to the next bit without waiting for d.
  function automatic logic [1:0][29:0] compress4(
    input logic [29:0] a,
    input logic [29:0] b,
    input logic [29:0] c,
    input logic [29:0] d
  );
    logic [29:0] majority;
    logic [29:0] parity;
    majority = ((a & b) | (a & c) | (b & c)) << 1;
    parity = (a ^ b) ^ (c ^ d);
    compress4[0] = parity ^ majority;
    compress4[1] = ((parity & majority) | (~parity & d)) << 1;
  endfunction

  // 3:2 COMPRESSOR
  function automatic logic [1:0][29:0] compress3(
    input logic [29:0] a,
    input logic [29:0] b,
    input logic [29:0] c
  );
    compress3[0] = a ^ b ^ c;
    compress3[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // PREFIX CARRIES
  // Carry into each bit of x + y, from a Kogge-Stone tree.
  function automatic logic [29:0] carries(
    input logic [29:0] x,
    input logic [29:0] y
  );
    logic [29:0] generated;
    logic [29:0] propagated;
    generated = x & y;
    propagated = x ^ y;
    for (int span = 1; span < 30; span = 2 * span) begin
      generated = generated | (propagated & (generated << span));
      propagated = propagated & (propagated << span);
    end
    carries = generated << 1;
  endfunction

  logic [6:0][29:0] b0_rows;
  logic [6:0][29:0] b1_rows;
  logic [6:0][29:0] b2_rows;
  logic [6:0][29:0] a2_rows;
  logic [6:0][29:0] a1_rows;
  logic [1:0]       completion_count;
  logic [29:0]      completion_row;
  logic [1:0][29:0] forward_level1_a;
  logic [1:0][29:0] forward_level1_b;
  logic [1:0][29:0] forward_level1_c;
  logic [1:0][29:0] forward_level1_d;
  logic [1:0][29:0] forward_level1_e;
  logic [1:0][29:0] forward_level2_a;
  logic [1:0][29:0] forward_level2_b;
  logic [1:0][29:0] forward_level3_a;
  logic [1:0][29:0] forward_level3_b;
  logic [1:0][29:0] forward_sum;
  logic [29:0]      forward_carry;
  logic [28:0]      forward_next;
  logic [28:0]      forward_f;      // f
  logic [15:0]      u1;
  logic [15:0]      u2;
  logic [1:0][29:0] partial_level1_a;
  logic [1:0][29:0] partial_level1_b;
  logic [1:0][29:0] partial_sum;
  logic [29:0]      partial_carry;
  logic [28:0]      partial_next;
  logic [28:0]      partial_p;      // p
  logic [1:0][29:0] loop_level1_a;
  logic [1:0][29:0] loop_level1_b;
  logic [1:0][29:0] loop_sum;
  logic [29:0]      loop_carry;
  logic             sign;
  logic [14:0]      truncated;
  logic [4:0]       top_sum;
  logic             in_range;
  logic [15:0]      saturated;
  logic [15:0]      state_s;        // s

  // FEEDFORWARD
  // Nineteen rows: six for each product and the three top-digit ones counted into bits 11:10.
  assign b0_rows = booth_rows(coef_b0, 1'b0, scaled_u);
  assign b1_rows = booth_rows(coef_b1, 1'b0, u1);
  assign b2_rows = booth_rows(coef_b2, 1'b0, u2);
  assign completion_count = {1'b0, b0_rows[6][10]} + {1'b0, b1_rows[6][10]} + {1'b0, b2_rows[6][10]};
  assign completion_row = {18'd0, completion_count, 10'd0};
  assign forward_level1_a = compress4(b0_rows[0], b0_rows[1], b0_rows[2], b0_rows[3]);
  assign forward_level1_b = compress4(b0_rows[4], b0_rows[5], b1_rows[0], b1_rows[1]);
  assign forward_level1_c = compress4(b1_rows[2], b1_rows[3], b1_rows[4], b1_rows[5]);
  assign forward_level1_d = compress4(b2_rows[0], b2_rows[1], b2_rows[2], b2_rows[3]);
  assign forward_level1_e = compress3(b2_rows[4], b2_rows[5], completion_row);
  assign forward_level2_a = compress4(forward_level1_a[0], forward_level1_a[1], forward_level1_b[0], forward_level1_b[1]);
  assign forward_level2_b = compress4(forward_level1_c[0], forward_level1_c[1], forward_level1_d[0], forward_level1_d[1]);
  assign forward_level3_a = compress3(forward_level2_a[0], forward_level2_a[1], forward_level1_e[0]);
  assign forward_level3_b = compress3(forward_level2_b[0], forward_level2_b[1], forward_level1_e[1]);
  assign forward_sum = compress4(forward_level3_a[0], forward_level3_a[1], forward_level3_b[0], forward_level3_b[1]);
  assign forward_carry = carries(forward_sum[0], forward_sum[1]);
  assign forward_next = forward_sum[0][28:0] ^ forward_sum[1][28:0] ^ forward_carry[28:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      forward_f <= '0;
      u1 <= '0;
      u2 <= '0;
    end else begin
      forward_f <= forward_next;
      u1 <= scaled_u;
      u2 <= u1;
    end
  end

  // A2 TERM
  // Summed one word early so the loop below holds a single product.
  assign a2_rows = booth_rows(coef_a2, 1'b1, state_s);
  assign partial_level1_a = compress4(a2_rows[0], a2_rows[1], a2_rows[2], a2_rows[3]);
  assign partial_level1_b = compress4(a2_rows[4], a2_rows[5], {forward_f[28], forward_f}, a2_rows[6]);
  assign partial_sum = compress4(partial_level1_a[0], partial_level1_a[1], partial_level1_b[0], partial_level1_b[1]);
  assign partial_carry = carries(partial_sum[0], partial_sum[1]);
  assign partial_next = partial_sum[0][28:0] ^ partial_sum[1][28:0] ^ partial_carry[28:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      partial_p <= '0;
    end else begin
      partial_p <= partial_next;
    end
  end

  // A1 LOOP
  // p - A1 s; its bits 9:0 only give the carry into bit 10.
  assign a1_rows = booth_rows(coef_a1, 1'b1, state_s);
  assign loop_level1_a = compress4(a1_rows[0], a1_rows[1], a1_rows[2], a1_rows[3]);
  assign loop_level1_b = compress4(a1_rows[4], a1_rows[5], {partial_p[28], partial_p}, a1_rows[6]);
  assign loop_sum = compress4(loop_level1_a[0], loop_level1_a[1], loop_level1_b[0], loop_level1_b[1]);
  assign loop_carry = carries(loop_sum[0], loop_sum[1]);
  assign sign = loop_sum[0][29] ^ loop_sum[1][29] ^ loop_carry[29];
  assign truncated = loop_sum[0][24:10] ^ loop_sum[1][24:10] ^ loop_carry[24:10];

  // SATURATION
  // Bits 29:25 of the accumulator are top_sum plus the carry into bit 25, so the range test
  // waits for that carry alone and not for the sum bits.
  // Bit 15 of the result is the sign both in range and when saturated.
  assign top_sum = loop_sum[0][29:25] + loop_sum[1][29:25];
  assign in_range = loop_carry[25] ? (top_sum == 5'b11111 || top_sum == 5'b11110) : (top_sum == 5'b00000 || top_sum == 5'b11111);

  always_comb begin
    saturated[15] = sign;
    if (in_range) begin
      saturated[14:0] = truncated;
    end else begin
      saturated[14:0] = {15{!sign}};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state_s <= '0;
    end else begin
      state_s <= saturated;
    end
  end

  // OUTPUT REGISTER
  // A register of its own, so that its rounding can change without touching the loop.
  always_ff @(posedge clk) begin
    if (clear || !noise_en) begin
      filter_out <= '0;
    end else begin
      filter_out <= saturated;
    end
  end

endmodule
