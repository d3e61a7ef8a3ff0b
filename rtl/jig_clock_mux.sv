// Clock mux wrapper around one kit cell.
module jig_clock_mux (
  input  logic clock0,  // selected when select is 0
  input  logic clock1,
  input  logic select,
  output logic clock
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (clock0),
    .A1 (clock1),
    .S  (select),
    .X  (clock)
  );

endmodule
