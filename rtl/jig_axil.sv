// AXI4-Lite slave with one write and one read in progress at a time.
module jig_axil (
  input  logic        clk,             // cfg_clk
  input  logic        reset,           // configuration reset, active high

  // AXI4-LITE PORT
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // REGISTER FILE
  output logic        write_request,   // both halves accepted at this edge
  output logic [15:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_response,  // response is registered at this edge
  input  logic        write_error,
  output logic [15:2] read_address,    // decoded by the register file in the AR cycle
  input  logic [31:0] read_data,       // 0 when read_error is set
  input  logic        read_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        address_ready_q;
  logic        data_ready_q;
  logic        response_valid_q;
  logic [1:0]  response_q;
  logic [15:2] address_q;
  logic [31:0] data_q;
  logic [3:0]  strobe_q;
  logic        address_accept;
  logic        data_accept;
  logic        response_accept;

  logic        read_valid_q;
  logic [31:0] read_data_q;
  logic [1:0]  read_response_q;
  logic        read_accept;

  // WRITE HANDSHAKES
  assign address_accept = axi_awvalid & address_ready_q;
  assign data_accept = axi_wvalid & data_ready_q;
  assign response_accept = response_valid_q & axi_bready;

  // The later half completes the write, so an earlier half comes from its
  // holding register and the later one straight from the pins.
  assign write_request = (address_accept | data_accept) & (address_accept | ~address_ready_q) & (data_accept | ~data_ready_q);
  assign write_address = address_ready_q ? axi_awaddr[15:2] : address_q;
  assign write_data = data_ready_q ? axi_wdata : data_q;
  assign write_strobe = data_ready_q ? axi_wstrb : strobe_q;

  // WRITE STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      address_ready_q <= 1'b1;
      data_ready_q <= 1'b1;
    end else if (response_accept) begin
      address_ready_q <= 1'b1;
      data_ready_q <= 1'b1;
    end else begin
      address_ready_q <= address_ready_q & ~address_accept;
      data_ready_q <= data_ready_q & ~data_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid_q <= 1'b0;
      response_q <= OKAY;
    end else if (write_response) begin
      response_valid_q <= 1'b1;
      response_q <= write_error ? SLVERR : OKAY;
    end else if (response_accept) begin
      response_valid_q <= 1'b0;
    end
  end

  // WRITE HOLDING REGISTERS
  always_ff @(posedge clk) begin
    if (address_accept) begin
      address_q <= axi_awaddr[15:2];
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept) begin
      data_q <= axi_wdata;
      strobe_q <= axi_wstrb;
    end
  end

  // READ
  // ARREADY is the complement of RVALID, so one flop holds the read state.
  assign read_accept = axi_arvalid & ~read_valid_q;
  assign read_address = axi_araddr[15:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      read_data_q <= '0;
      read_response_q <= OKAY;
    end else if (read_accept) begin
      read_valid_q <= 1'b1;
      read_data_q <= read_data;
      read_response_q <= read_error ? SLVERR : OKAY;
    end else if (axi_rready) begin
      read_valid_q <= 1'b0;
    end
  end

  // OUTPUTS
  // Ready and valid are gated by the reset with no register between, so no
  // handshake completes in the cycle that an asynchronous reset lands in.
  assign axi_awready = address_ready_q & ~reset;
  assign axi_wready = data_ready_q & ~reset;
  assign axi_bvalid = response_valid_q & ~reset;
  assign axi_bresp = response_q;
  assign axi_arready = ~read_valid_q & ~reset;
  assign axi_rvalid = read_valid_q & ~reset;
  assign axi_rdata = read_data_q;
  assign axi_rresp = read_response_q;

endmodule
