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

  logic signed [28:0] forward_next;
  logic signed [28:0] forward_f;    // f
  logic signed [15:0] u1;
  logic signed [15:0] u2;
  logic signed [28:0] partial_next;
  logic signed [28:0] partial_p;    // p
  logic signed [29:0] accumulator;
  logic signed [15:0] saturated;
  logic signed [15:0] state_s;      // s

  // FEEDFORWARD
  assign forward_next = $signed(coef_b0) * $signed(scaled_u) + $signed(coef_b1) * u1 + $signed(coef_b2) * u2;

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
  assign partial_next = forward_f - $signed(coef_a2) * state_s;

  always_ff @(posedge clk) begin
    if (clear) begin
      partial_p <= '0;
    end else begin
      partial_p <= partial_next;
    end
  end

  // A1 LOOP
  assign accumulator = partial_p - $signed(coef_a1) * state_s;

  always_comb begin
    if (accumulator[29:25] == 5'b00000 || accumulator[29:25] == 5'b11111) begin
      saturated = accumulator[25:10];
    end else if (accumulator[29]) begin
      saturated = 16'sh8000;
    end else begin
      saturated = 16'sh7FFF;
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
