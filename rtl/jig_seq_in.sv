// Sequencer frame and restart input registers.
module jig_seq_in #(
  parameter int NTONES = 2
) (
  input  logic                  clk,
  input  logic                  reset,        // word reset, active high
  input  logic                  seq_frame,
  input  logic [2*NTONES-1:0]   seq_restart,
  output logic [2*NTONES-1:0]   restart       // bit c*NTONES + t restarts tone t of channel c
);

  logic                frame_q;
  logic [2*NTONES-1:0] restart_q;

  // E0 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_q <= 1'b0;
      restart_q <= '0;
    end else begin
      frame_q <= seq_frame;
      restart_q <= seq_restart;
    end
  end

  assign restart = restart_q & {2*NTONES{frame_q}};

endmodule
