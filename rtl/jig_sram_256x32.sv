// Sine table SRAM wrapper, 256 words of 32 bits with one read-write and one read port.
// PORT1_USED = 0 ties port 1's clock and select high: the port gets no clock edge, so its
// clock-pin energy is not spent, and its select stays latched high (a port clock held low
// would leave the word line of its power-up select open under port 0's writes). Its read
// data is then unloaded and untimed because the port has no clock.
module jig_sram_256x32 #(
  parameter bit PORT1_USED = 1'b1
) (
  input  logic        clk,
  input  logic        enable0,
  input  logic        write0,
  input  logic [3:0]  mask0,        // byte write mask
  input  logic [7:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,   // changes after the falling edge
  input  logic        enable1,
  input  logic [7:0]  address1,
  output logic [31:0] read_data1    // changes after the falling edge
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable0),
    .web0   (~write0),
    .wmask0 (mask0),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (read_data0),
    .clk1   (PORT1_USED ? clk : 1'b1),
    .csb1   (PORT1_USED ? ~enable1 : 1'b1),
    .addr1  (PORT1_USED ? address1 : 8'd0),
    .dout1  (read_data1)
  );

endmodule
