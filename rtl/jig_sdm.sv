// Second-order error-feedback modulator, two codes per word.
module jig_sdm (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_e5,     // the word at E5 is valid
  input  logic [17:0] sum_e5,       // x
  output logic [9:0]  code0_e6,
  output logic [9:0]  code1_e6
);

  logic [7:0]  residual1;           // r1
  logic [7:0]  residual2;           // r2
  logic [7:0]  residual_a;
  logic [7:0]  residual_b;
  logic [19:0] sum_x;
  logic [19:0] sum_a;
  logic [19:0] sum_b;
  logic [9:0]  code0;
  logic [9:0]  code1;

  // RESIDUAL LOOP
  // Only the low byte is in the loop, and the wide sums below feed forward.
  assign residual_a = sum_e5[7:0] + {residual1[6:0], 1'b0} - residual2;
  assign residual_b = sum_e5[7:0] - residual1 + {residual_a[6:0], 1'b0};

  // CODE SUMS
  assign sum_x = {{2{sum_e5[17]}}, sum_e5};
  assign sum_a = sum_x + {11'd0, residual1, 1'b0} - {12'd0, residual2};
  assign sum_b = sum_x - {12'd0, residual1} + {11'd0, residual_a, 1'b0};

  // CODE SATURATION
  always_comb begin
    if (sum_a[19:17] == 3'b000 || sum_a[19:17] == 3'b111) begin
      code0 = sum_a[17:8];
    end else if (sum_a[19]) begin
      code0 = 10'h200;
    end else begin
      code0 = 10'h1FF;
    end
  end

  always_comb begin
    if (sum_b[19:17] == 3'b000 || sum_b[19:17] == 3'b111) begin
      code1 = sum_b[17:8];
    end else if (sum_b[19]) begin
      code1 = 10'h200;
    end else begin
      code1 = 10'h1FF;
    end
  end

  // E6 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      code0_e6 <= '0;
      code1_e6 <= '0;
    end else begin
      code0_e6 <= code0;
      code1_e6 <= code1;
    end
  end

  // Residuals stay at zero until a valid word reaches E5, so word 0 starts clean.
  always_ff @(posedge clk) begin
    if (rst || !valid_e5) begin
      residual1 <= '0;
      residual2 <= '0;
    end else begin
      residual1 <= residual_b;
      residual2 <= residual_a;
    end
  end

endmodule
