// Reset synchronizer with asynchronous assertion and two-stage release.
module jig_reset_sync (
  input  logic clk,
  input  logic reset_n_in,  // asynchronous, active low
  input  logic test_mode,
  output logic reset        // synchronized to clk, active high
);

  logic [1:0] sync_q;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Held inactive in test mode so that scan controls every flop behind it
  assign reset = ~sync_q[1] & ~test_mode;

endmodule
