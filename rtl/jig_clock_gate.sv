// Clock gate wrapper around the kit's scan-enabled gating cell.
module jig_clock_gate (
  input  logic clk,
  input  logic enable,       // sampled while clk is low
  input  logic test_enable,  // forces the clock on during scan shift
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
