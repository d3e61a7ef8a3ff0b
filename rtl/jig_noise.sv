// Uniform noise from xorshift128, four steps per word, summed and scaled.
module jig_noise (
  input  logic         clk,
  input  logic         clear,        // start or reset
  input  logic [127:0] seed,         // {w, z, y, x}
  input  logic [15:0]  noise_scale,
  output logic [15:0]  scaled_u      // U
);

  localparam logic [127:0] DEFAULT_SEED = 128'h05491333_1F123BB5_159A55E5_075BCD15;

  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] z;
  logic [31:0] w;
  logic [31:0] t1;
  logic [31:0] t2;
  logic [31:0] t3;
  logic [31:0] t4;
  logic [31:0] w1;
  logic [31:0] w2;
  logic [31:0] w3;
  logic [31:0] w4;
  logic [127:0] seed_used;
  logic [17:0] sum_next;
  logic signed [34:0] scaled_full;
  logic [17:0] sum_s;               // S

  // FOUR XORSHIFT STEPS
  assign t1 = x ^ (x << 11);
  assign w1 = w ^ (w >> 19) ^ t1 ^ (t1 >> 8);
  assign t2 = y ^ (y << 11);
  assign w2 = w1 ^ (w1 >> 19) ^ t2 ^ (t2 >> 8);
  assign t3 = z ^ (z << 11);
  assign w3 = w2 ^ (w2 >> 19) ^ t3 ^ (t3 >> 8);
  assign t4 = w ^ (w << 11);
  assign w4 = w3 ^ (w3 >> 19) ^ t4 ^ (t4 >> 8);

  // An all-zero state never leaves zero, so the default seed stands in for it.
  assign seed_used = (seed == '0) ? DEFAULT_SEED : seed;

  // Reset loads the seed as well, so the state is never zero.
  always_ff @(posedge clk) begin
    if (clear) begin
      {w, z, y, x} <= seed_used;
    end else begin
      {w, z, y, x} <= {w4, w3, w2, w1};
    end
  end

  // SUM OF UPPER HALVES
  assign sum_next = {{2{w1[31]}}, w1[31:16]} + {{2{w2[31]}}, w2[31:16]} + {{2{w3[31]}}, w3[31:16]} + {{2{w4[31]}}, w4[31:16]};

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_s <= '0;
    end else begin
      sum_s <= sum_next;
    end
  end

  // SCALE
  assign scaled_full = $signed(sum_s) * $signed({1'b0, noise_scale});

  always_ff @(posedge clk) begin
    if (clear) begin
      scaled_u <= '0;
    end else begin
      scaled_u <= scaled_full[33:18];
    end
  end

endmodule
