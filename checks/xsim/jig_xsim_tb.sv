`timescale 1ns/1ps

module jig_xsim_tb;

  localparam real PERIOD = 12.121;
  localparam real HIGH = 6.060;
  localparam real LOW = PERIOD - HIGH;
  localparam int  RESET_CLOCKS = 8;
  localparam int  SETTLE = 20;
  localparam int  IDLE = 400;
  localparam int  RUN = 300;
  localparam int  DRAIN = 50;
  localparam int  HANDSHAKE_LIMIT = 64;
  localparam int  MAX_REPORTS = 20;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0100;
  localparam logic [15:0] CHANNEL_STRIDE = 16'h0100;
  localparam logic [15:0] LINEARIZER_ADDRESS = 16'h4000;
  localparam logic [15:0] TABLE_STRIDE = 16'h2000;
  localparam logic [15:0] SINE_A0_ADDRESS = 16'h5000;
  localparam logic [15:0] SINE_B0_ADDRESS = 16'h5400;
  localparam int          ZERO_CODE_ENTRY = 512;
  localparam logic [15:0] ENTRY_VALUE = 16'hA5C3;

  // PINS
  logic        clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        cfg_clk_o;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        seq_frame;
  logic [31:0] dl_ch0_data;
  logic        dl_ch0_valid;
  logic [31:0] dl_ch1_data;
  logic        dl_ch1_valid;

  // NTONES stays at its default; the restart bits are tied low at any width
  jig_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cfg_clk_o    (cfg_clk_o),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .seq_frame    (seq_frame),
    .seq_restart  ('0),
    .dl_ch0_data  (dl_ch0_data),
    .dl_ch0_valid (dl_ch0_valid),
    .dl_ch1_data  (dl_ch1_data),
    .dl_ch1_valid (dl_ch1_valid)
  );

  // CLOCK AND EDGE NUMBERS
  // Rising edge n (from 1) is at LOW + (n - 1) PERIOD
  initial begin
    clk = 1'b0;
    forever begin
      #(LOW) clk = 1'b1;
      #(HIGH) clk = 1'b0;
    end
  end

  function automatic int edge_at(input realtime t);
    return $rtoi((t - LOW) / PERIOD + 1.5);
  endfunction

  function automatic int last_edge;
    return $rtoi(($realtime - LOW) / PERIOD + 1.0);
  endfunction

  // Reports count from the release: edge 1 is the first rising edge with both resets high
  int release_edge = 1;

  function automatic int relative(input int edge_number);
    return edge_number - release_edge + 1;
  endfunction

  // CHECKER
  int          errors = 0;
  bit          checking = 1'b0;
  string       phase_name = "reset";
  logic [1:0]  expect_valid = 2'b00;
  bit   [1:0]  valid_known = 2'b11;
  logic [31:0] expect_data = 32'h0;
  int          first_valid_edge [2] = '{-1, -1};
  int          last_valid_edge [2] = '{-1, -1};

  task automatic error(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("XSIM ERROR %0t ps, edge %0d, %s: %s", $time, relative(last_edge()), phase_name, text);
    end
  endtask

  // Icarus 13 gives $isunknown of a concatenation as 1, so X and Z are found by reduction
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic check_bit(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      error($sformatf("%s is %b", name, value));
    end
  endtask

  task automatic check_channel(input int channel, input logic valid, input logic [31:0] data);
    check_bit($sformatf("dl_ch%0d_valid", channel), valid);
    if (valid === 1'b0 && data !== 32'h0) begin
      error($sformatf("dl_ch%0d_data is %h while valid is low", channel, data));
    end
    if (valid === 1'b1 && unknown(data)) begin
      error($sformatf("dl_ch%0d_data is %h while valid is high", channel, data));
    end
    if (valid === 1'b1 && !unknown(data) && data !== expect_data) begin
      error($sformatf("dl_ch%0d_data is %h, expected %h", channel, data, expect_data));
    end
    if (valid_known[channel] && valid !== expect_valid[channel]) begin
      error($sformatf("dl_ch%0d_valid is %b, expected %b", channel, valid, expect_valid[channel]));
    end
  endtask

  realtime    last_unknown = -1.0;
  logic [7:0] control;

  task automatic sample;
    control = {cfg_clk_o, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, dl_ch0_valid, dl_ch1_valid};
    if (unknown(32'(control))
        || (dl_ch0_valid !== 1'b1 && dl_ch0_data !== 32'h0) || (dl_ch1_valid !== 1'b1 && dl_ch1_data !== 32'h0)) begin
      last_unknown = $realtime;
    end
    if (!checking) begin
      return;
    end
    check_bit("cfg_clk_o", cfg_clk_o);
    check_bit("axi_awready", axi_awready);
    check_bit("axi_wready", axi_wready);
    check_bit("axi_bvalid", axi_bvalid);
    check_bit("axi_arready", axi_arready);
    check_bit("axi_rvalid", axi_rvalid);
    check_channel(0, dl_ch0_valid, dl_ch0_data);
    check_channel(1, dl_ch1_valid, dl_ch1_data);
  endtask

  // Three samples a word clock: 1 ns after each edge and 0.2 ns before the rising one
  initial begin
    forever begin
      @(posedge clk);
      #1.0;
      sample();
      for (int c = 0; c < 2; c++) begin
        if ((c ? dl_ch1_valid : dl_ch0_valid) === 1'b1) begin
          if (first_valid_edge[c] < 0) begin
            first_valid_edge[c] = last_edge();
          end
          last_valid_edge[c] = last_edge();
        end
      end
      @(negedge clk);
      #1.0;
      sample();
      #(LOW - 1.2);
      sample();
    end
  end

  // cfg_clk_o RISES
  bit released = 1'b0;
  int first_cfg_rise_edge = -1;
  int previous_cfg_rise_edge = -1;

  always @(posedge cfg_clk_o) begin
    if (released && first_cfg_rise_edge < 0) begin
      first_cfg_rise_edge = relative(edge_at($realtime));
    end
    if (checking && previous_cfg_rise_edge >= 0 && edge_at($realtime) - previous_cfg_rise_edge != 2) begin
      error($sformatf("cfg_clk_o rose on edge %0d, previous rise on edge %0d",
                      relative(edge_at($realtime)), relative(previous_cfg_rise_edge)));
    end
    previous_cfg_rise_edge = edge_at($realtime);
  end

  // AXI4-LITE MASTER ON cfg_clk_o
  // Inputs change at the falling edge of cfg_clk_o; ready and valid are read 1 ns later
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output realtime accepted);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int cycles;
    @(negedge cfg_clk_o);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      #1.0;
      address_now = axi_awvalid && axi_awready === 1'b1;
      data_now = axi_wvalid && axi_wready === 1'b1;
      @(posedge cfg_clk_o);
      accepted = $realtime;
      @(negedge cfg_clk_o);
      if (address_now) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (++cycles > HANDSHAKE_LIMIT) begin
        error($sformatf("write to %h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    cycles = 0;
    forever begin
      #1.0;
      if (axi_bvalid === 1'b1) begin
        break;
      end
      @(negedge cfg_clk_o);
      if (++cycles > HANDSHAKE_LIMIT) begin
        error($sformatf("no write response from %h", address));
        axi_bready = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    response = axi_bresp;
    @(posedge cfg_clk_o);
    @(negedge cfg_clk_o);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_now;
    int cycles;
    @(negedge cfg_clk_o);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    cycles = 0;
    forever begin
      #1.0;
      address_now = axi_arready === 1'b1;
      @(posedge cfg_clk_o);
      @(negedge cfg_clk_o);
      if (address_now) begin
        axi_arvalid = 1'b0;
        break;
      end
      if (++cycles > HANDSHAKE_LIMIT) begin
        error($sformatf("read of %h not accepted", address));
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    cycles = 0;
    forever begin
      #1.0;
      if (axi_rvalid === 1'b1) begin
        break;
      end
      @(negedge cfg_clk_o);
      if (++cycles > HANDSHAKE_LIMIT) begin
        error($sformatf("no read response from %h", address));
        axi_rready = 1'b0;
        data = 'x;
        response = 2'bxx;
        return;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    @(posedge cfg_clk_o);
    @(negedge cfg_clk_o);
    axi_rready = 1'b0;
  endtask

  task automatic expect_okay(input string what, input logic [1:0] response);
    if (response !== 2'b00) begin
      error($sformatf("%s answered %b", what, response));
    end
  endtask

  // SEQUENCE
  initial begin
    realtime     accepted;
    logic [31:0] data;
    logic [1:0]  response;
    int          tones;
    int          on_edge [2];
    int          off_edge [2];

    // Both resets driven low from time zero (an X to 0 transition), every input known
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    axi_awvalid = 1'b0;
    axi_awaddr = 16'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 16'h0;
    axi_rready = 1'b0;
    seq_frame = 1'b0;

    // RELEASE
    // Both together at a falling edge, so edge 1 is the next rising edge
    repeat (RESET_CLOCKS) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_edge = edge_at($realtime + LOW);
    released = 1'b1;
    $display("XSIM resets released at %0t ps", $time);

    // IDLE
    wait_cycles(SETTLE);
    phase_name = "idle";
    checking = 1'b1;
    if (last_unknown < 0.0) begin
      $display("XSIM checking from edge %0d after release; control outputs known at every sample from the first clk edge in reset", SETTLE);
    end else begin
      $display("XSIM checking from edge %0d after release; control outputs last unknown at %0.3f ns (edge %0d after release)",
               SETTLE, last_unknown, relative(edge_at(last_unknown - 1.0)));
    end
    if (first_cfg_rise_edge < 0) begin
      error("cfg_clk_o has not risen since the release");
    end else if (first_cfg_rise_edge != 3) begin
      error($sformatf("cfg_clk_o first rose on edge %0d after release, expected 3", first_cfg_rise_edge));
    end
    wait_cycles(IDLE);

    // CONFIGURATION
    phase_name = "configuration";
    axi_read(ID_ADDRESS, data, response);
    expect_okay("ID read", response);
    if (data[31:8] !== 24'h4A4947 || data[7:4] !== 4'd1 || data[3:0] < 1 || data[3:0] > 3) begin
      error($sformatf("ID reads %h", data));
    end
    tones = data[3:0] >= 1 && data[3:0] <= 3 ? data[3:0] : 1;
    $display("XSIM ID %h, %0d tones", data, tones);

    // Both channels read sine entry 0 at amplitude 0 and noise at scale 0, so the sum is 0, both
    // codes are 0 and both read linearizer entry 512; channel 1 runs with every tone disabled
    for (int c = 0; c < 2; c++) begin
      axi_write(LINEARIZER_ADDRESS + 16'(c) * TABLE_STRIDE + 16'(4 * ZERO_CODE_ENTRY), {16'h0, ENTRY_VALUE}, 4'b0011, response, accepted);
      expect_okay("linearizer write", response);
    end
    axi_write(SINE_A0_ADDRESS, 32'h0, 4'b1111, response, accepted);
    expect_okay("sine A write", response);
    if (tones == 3) begin
      axi_write(SINE_B0_ADDRESS, 32'h0, 4'b1111, response, accepted);
      expect_okay("sine B write", response);
    end

    // START
    phase_name = "start";
    expect_data = {ENTRY_VALUE, ENTRY_VALUE};
    valid_known = 2'b00;
    for (int c = 0; c < 2; c++) begin
      axi_write(CTRL_ADDRESS + 16'(c) * CHANNEL_STRIDE, c ? 32'h3 : 32'h3 | (((32'd1 << tones) - 1) << 4), 4'b0001, response, accepted);
      expect_okay("CTRL write", response);
      on_edge[c] = edge_at(accepted);
    end
    wait_cycles(12);
    for (int c = 0; c < 2; c++) begin
      if (first_valid_edge[c] - on_edge[c] != 9) begin
        error($sformatf("dl_ch%0d_valid high from edge %0d, %0d edges after the CTRL write on edge %0d, expected 9",
                        c, relative(first_valid_edge[c]), first_valid_edge[c] - on_edge[c], relative(on_edge[c])));
      end
      $display("XSIM channel %0d: CTRL ON accepted on edge %0d, dl_ch%0d_valid high from edge %0d",
               c, relative(on_edge[c]), c, relative(first_valid_edge[c]));
    end
    expect_valid = 2'b11;
    valid_known = 2'b11;
    phase_name = "running";
    wait_cycles(RUN);

    // STOP
    phase_name = "stop";
    valid_known = 2'b00;
    for (int c = 0; c < 2; c++) begin
      axi_write(CTRL_ADDRESS + 16'(c) * CHANNEL_STRIDE, 32'h0, 4'b0001, response, accepted);
      expect_okay("CTRL write", response);
      off_edge[c] = edge_at(accepted);
    end
    wait_cycles(6);
    for (int c = 0; c < 2; c++) begin
      if (last_valid_edge[c] - off_edge[c] != 1) begin
        error($sformatf("dl_ch%0d_valid low from edge %0d, %0d edges after the CTRL write on edge %0d, expected %0d",
                        c, relative(last_valid_edge[c] + 1), last_valid_edge[c] + 1 - off_edge[c],
                        relative(off_edge[c]), 2));
      end
      $display("XSIM channel %0d: CTRL OFF accepted on edge %0d, dl_ch%0d_valid low from edge %0d",
               c, relative(off_edge[c]), c, relative(last_valid_edge[c] + 1));
    end
    expect_valid = 2'b00;
    valid_known = 2'b11;
    phase_name = "stopped";
    wait_cycles(DRAIN);

    checking = 1'b0;
    if (errors == 0) begin
      $display("XSIM PASS: no X or Z on the control outputs from edge %0d after a four-state reset, both channels started and stopped",
               SETTLE);
      $finish;
    end
    $display("XSIM FAIL: %0d errors", errors);
    $fatal(1);
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("XSIM FAIL: watchdog at %0t ps, %0d errors", $time, errors);
    $fatal(1);
  end

endmodule
