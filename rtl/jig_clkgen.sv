// Configuration clock divider, test clock mux and forwarding buffer.
module jig_clkgen (
  input  logic clk,
  input  logic word_reset,  // rst_n synchronized on clk, active high
  input  logic cfg_reset,   // cfg_rst_n synchronized on clk, active high
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_clk_o,
  output logic cfg_phase    // divider state, high in the first word clock of a cfg_clk cycle
);

  logic divider_q;
  logic divider_clk;
  logic clear;

  // DIVIDE BY TWO
  // Cleared only while both domains are in reset, so a reset of one domain
  // alone keeps the cfg_clk phase.
  assign clear = word_reset & cfg_reset;

  // Both inputs carry clk, but the clock tree takes them at different depths: the functional input
  // at the root, so that cfg_clk starts early, and the test input at a leaf, so that in scan shift
  // the divider, a scan flop, is clocked with the registers of its chain and not 2.4 ns ahead of them.
  jig_clock_mux u_divider_clock_mux (
    .clock0 (clk),
    .clock1 (clk),
    .select (test_mode),
    .clock  (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (clear) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= ~divider_q;
    end
  end

  assign cfg_phase = divider_q;

  // TEST CLOCK AND FORWARDING
  jig_clock_mux u_clock_mux (
    .clock0 (divider_q),
    .clock1 (clk),
    .select (test_mode),
    .clock  (cfg_clk)
  );

  sky130_fd_sc_hd__clkbuf_4 u_forward (
    .A (cfg_clk),
    .X (cfg_clk_o)
  );

endmodule
