// One tone: phase accumulator, quarter-wave fold, interpolation and amplitude.
module jig_tone (
  input  logic        clk,          // channel clock
  input  logic        tone_clk,     // tone clock, stopped after E4 of a disabled tone
  input  logic        rst,
  input  logic        load_phase,   // start, restart or reset
  input  logic        enable,
  input  logic [31:0] phase_inc,
  input  logic [31:0] phase_start,
  input  logic [15:0] amplitude,
  output logic [7:0]  sine_index,   // to the sine SRAM address register
  input  logic [31:0] sine_word,    // {slope, sine} from the sine SRAM data pins
  output logic [15:0] product_e4,
  output logic        busy          // an enabled word is between E1 and E4
);

  logic [31:0] phase;
  logic [31:0] phase_next;
  logic [29:12] folded;
  logic        sign_e1;
  logic [9:0]  frac_e1;
  logic        enable_e1;

  logic [15:0] sine_e2;
  logic [15:0] slope_e2;
  logic        sign_e2;
  logic [9:0]  frac_e2;
  logic        enable_e2;

  logic [26:0] interpolated;
  logic [15:0] magnitude;
  logic [15:0] mag_e3;
  logic        sign_e3;
  logic        enable_e3;

  logic [16:0] value_flipped;       // value - sign in two's complement
  logic [33:0] amplitude_correction;
  logic signed [33:0] scaled;
  logic        enable_e4;

  // E1 PHASE AND FOLD
  always_comb begin
    if (load_phase) begin
      phase_next = phase_start;
    end else begin
      phase_next = phase + phase_inc;
    end
  end

  assign folded = phase_next[30] ? ~phase_next[29:12] : phase_next[29:12];
  assign sine_index = folded[29:22];

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sign_e1 <= 1'b0;
      frac_e1 <= '0;
      enable_e1 <= 1'b0;
    end else begin
      sign_e1 <= phase_next[31];
      frac_e1 <= folded[21:12];
      enable_e1 <= enable;
    end
  end

  // E2 SINE AND SLOPE
  // Read data arrives about half a cycle late, so it goes straight into these flops.
  always_ff @(posedge tone_clk) begin
    sine_e2 <= sine_word[15:0];
    slope_e2 <= sine_word[31:16];
  end

  always_ff @(posedge tone_clk) begin
    if (rst) begin
      sign_e2 <= 1'b0;
      frac_e2 <= '0;
      enable_e2 <= 1'b0;
    end else begin
      sign_e2 <= sign_e1;
      frac_e2 <= frac_e1;
      enable_e2 <= enable_e1;
    end
  end

  // E3 INTERPOLATION
  // The sine enters below the binary point, so one adder tree forms the sum and the floor.
  assign interpolated = {1'b0, sine_e2, 10'd0} + slope_e2 * frac_e2;
  assign magnitude = interpolated[26] ? 16'hFFFF : interpolated[25:10];

  always_ff @(posedge tone_clk) begin
    if (rst) begin
      mag_e3 <= '0;
      sign_e3 <= 1'b0;
      enable_e3 <= 1'b0;
    end else begin
      mag_e3 <= magnitude;
      sign_e3 <= sign_e2;
      enable_e3 <= enable_e2;
    end
  end

  // E4 AMPLITUDE
  // The negation is split into an inversion and one more amplitude row,
  // which keeps the carry of -mag out of the multiplier's input.
  assign value_flipped = {sign_e3, mag_e3 ^ {16{sign_e3}}};
  assign amplitude_correction = {18'd0, amplitude & {16{sign_e3}}};
  assign scaled = $signed(value_flipped) * $signed({1'b0, amplitude}) + $signed(amplitude_correction);

  always_ff @(posedge tone_clk) begin
    if (rst || !enable_e3) begin
      product_e4 <= '0;
    end else begin
      product_e4 <= scaled[32:17];
    end
  end

  always_ff @(posedge tone_clk) begin
    if (rst) begin
      enable_e4 <= 1'b0;
    end else begin
      enable_e4 <= enable_e3;
    end
  end

  // TONE CLOCK REQUEST
  assign busy = enable_e1 | enable_e2 | enable_e3 | enable_e4;

endmodule
