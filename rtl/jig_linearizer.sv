// Linearizer tables and the channel output register.
module jig_linearizer (
  input  logic        clk,
  input  logic        read,           // valid word at E6
  input  logic        capture,        // valid word at E7
  input  logic [9:0]  code0_e6,
  input  logic [9:0]  code1_e6,
  input  logic        table_write,
  input  logic [9:0]  table_address,
  input  logic [15:0] table_data,
  input  logic [1:0]  table_strobe,   // bit 0 low byte, bit 1 high byte
  output logic [31:0] data_e8
);

  logic [9:0] address0;
  logic [9:0] address1;
  logic [7:0] low0;
  logic [7:0] low1;
  logic [7:0] high0;
  logic [7:0] high1;

  // TABLE ADDRESSES
  // Inverting the sign bit adds 512 to the code.
  assign address0 = table_write ? table_address : {~code0_e6[9], code0_e6[8:0]};
  assign address1 = {~code1_e6[9], code1_e6[8:0]};

  // LOW AND HIGH BYTE SRAMS
  jig_sram_1024x8 u_low (
    .clk         (clk),
    .enable0     (read | table_write),
    .write0      (table_write),
    .mask0       (table_strobe[0]),
    .address0    (address0),
    .write_data0 (table_data[7:0]),
    .read_data0  (low0),
    .enable1     (read),
    .address1    (address1),
    .read_data1  (low1)
  );

  jig_sram_1024x8 u_high (
    .clk         (clk),
    .enable0     (read | table_write),
    .write0      (table_write),
    .mask0       (table_strobe[1]),
    .address0    (address0),
    .write_data0 (table_data[15:8]),
    .read_data0  (high0),
    .enable1     (read),
    .address1    (address1),
    .read_data1  (high1)
  );

  // E8 OUTPUT REGISTER
  // Placed at the data pins, with one AND gate per bit for the zero of an invalid word.
  always_ff @(posedge clk) begin
    data_e8 <= {high1, low1, high0, low0} & {32{capture}};
  end

endmodule
