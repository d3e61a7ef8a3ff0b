`timescale 1ns/1ps

// ICARUS STAND-INS FOR THE KIT SRAMS
// The kit's OpenRAM models index the memory with a register inside $display (mem[addr0_reg]),
// which Icarus does not elaborate. These keep the kit models' ports and timing: inputs taken
// on the rising edge, dout X from 1 ns after it, writes and reads on the falling edge, read data
// 3 ns after it, and memory X until written.
module jig_xsim_sram #(
  parameter int NUM_WMASKS = 4,
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 8,
  parameter int DELAY = 3,
  parameter int T_HOLD = 1
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [NUM_WMASKS-1:0] wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [DATA_WIDTH-1:0] din0,
  output reg [DATA_WIDTH-1:0] dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [DATA_WIDTH-1:0] dout1
);

  localparam int DEPTH = 1 << ADDR_WIDTH;
  localparam int BYTE = DATA_WIDTH / NUM_WMASKS;

  reg [DATA_WIDTH-1:0] mem [0:DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg [DATA_WIDTH-1:0] word;

  // PORT 0
  always @(posedge clk0) begin
    csb0_reg = csb0;
    web0_reg = web0;
    wmask0_reg = wmask0;
    addr0_reg = addr0;
    din0_reg = din0;
    #(T_HOLD) dout0 = {DATA_WIDTH{1'bx}};
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      word = mem[addr0_reg];
      for (int i = 0; i < NUM_WMASKS; i++) begin
        if (wmask0_reg[i]) begin
          word[i*BYTE +: BYTE] = din0_reg[i*BYTE +: BYTE];
        end
      end
      mem[addr0_reg] = word;
    end
  end

  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  // PORT 1
  always @(posedge clk1) begin
    csb1_reg = csb1;
    addr1_reg = addr1;
    #(T_HOLD) dout1 = {DATA_WIDTH{1'bx}};
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  jig_xsim_sram #(.NUM_WMASKS(4), .DATA_WIDTH(32), .ADDR_WIDTH(8)) u_model (
    .clk0(clk0), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
    .clk1(clk1), .csb1(csb1), .addr1(addr1), .dout1(dout1)
  );
endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (clk0, csb0, web0, wmask0, addr0, din0, dout0, clk1, csb1, addr1, dout1);
  input        clk0;
  input        csb0;
  input        web0;
  input        wmask0;
  input  [9:0] addr0;
  input  [7:0] din0;
  output [7:0] dout0;
  input        clk1;
  input        csb1;
  input  [9:0] addr1;
  output [7:0] dout1;

  jig_xsim_sram #(.NUM_WMASKS(1), .DATA_WIDTH(8), .ADDR_WIDTH(10)) u_model (
    .clk0(clk0), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
    .clk1(clk1), .csb1(csb1), .addr1(addr1), .dout1(dout1)
  );
endmodule
