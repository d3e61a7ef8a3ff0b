`timescale 1ns/1ps

module jig_scan_tb #(
  parameter int CHAINS = 8
);

  localparam int  MAX_BITS = 8192;
  localparam real PERIOD = 40.0;

  // Starts high, so the first edge is a falling one
  logic                clk = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                scan_en = 1'b1;

  int length [CHAINS];
  int margin;
  int shift_bits;
  int errors = 0;

  logic pattern [CHAINS][MAX_BITS];
  logic unload  [CHAINS][MAX_BITS];

  // DESIGN
  // Shift mode: test_mode selects clk on the cfg_clk tree and holds off both synchronized resets
  jig_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cfg_rst_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .cfg_clk_o   (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (16'h0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'h0),
    .axi_wstrb   (4'h0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (16'h0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .seq_frame   (1'b0),
    .seq_restart ('0),
    .dl_ch0_data (),
    .dl_ch0_valid(),
    .dl_ch1_data (),
    .dl_ch1_valid()
  );

  always #(PERIOD / 2) clk = ~clk;

  // PATTERN
  // One 32-bit Galois LFSR per chain, each from its own seed
  task automatic make_pattern(input int pass);
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1D872B41 ^ (32'h9E3779B9 * (c + 1 + CHAINS * pass));
      for (int k = 0; k < shift_bits; k++) begin
        pattern[c][k] = state[0];
        state = state[0] ? (state >> 1) ^ 32'hA3000001 : state >> 1;
      end
    end
  endtask

  // SHIFT
  // Entered and left at a falling edge; scan_in changes on the falling edge and scan_out is taken
  // 0.2 ns before the rising edge, so unload[c][k] is the chain's last flop before shift clock k
  // and equals pattern[c][k - length]
  task automatic shift;
    for (int k = 0; k < shift_bits; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][k];
      end
      #(PERIOD / 2 - 0.2);
      for (int c = 0; c < CHAINS; c++) begin
        unload[c][k] = scan_out[c];
      end
      @(negedge clk);
    end
  endtask

  function automatic bit offset_matches(input int c, input int offset);
    for (int k = offset; k < shift_bits; k++) begin
      if (unload[c][k] !== pattern[c][k - offset]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge(input string pass_name);
    int measured;
    int first_bad;
    int unknown;
    for (int c = 0; c < CHAINS; c++) begin
      measured = -1;
      for (int offset = 1; offset <= shift_bits - margin; offset++) begin
        if (measured < 0 && offset_matches(c, offset)) begin
          measured = offset;
        end
      end
      unknown = 0;
      for (int k = 0; k < length[c] && k < shift_bits; k++) begin
        unknown += (unload[c][k] !== 1'b0 && unload[c][k] !== 1'b1);
      end
      if (measured == length[c]) begin
        $display("SCAN %s chain %0d: %0d flops, pattern out after %0d clocks, %0d unknown bits unloaded ahead of it",
                 pass_name, c, length[c], measured, unknown);
      end else begin
        first_bad = -1;
        for (int k = length[c]; k < shift_bits && first_bad < 0; k++) begin
          if (unload[c][k] !== pattern[c][k - length[c]]) begin
            first_bad = k;
          end
        end
        if (measured < 0) begin
          $display("SCAN ERROR %s chain %0d: expected %0d flops, pattern found at no offset; first mismatch at clock %0d: scan_out[%0d] = %b, expected %b",
                   pass_name, c, length[c], first_bad, c, unload[c][first_bad], pattern[c][first_bad - length[c]]);
        end else begin
          $display("SCAN ERROR %s chain %0d: expected %0d flops, pattern out after %0d clocks",
                   pass_name, c, length[c], measured);
        end
        errors++;
      end
    end
  endtask

  initial begin
    int longest;
    int value;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("SCAN FAIL: no +length%0d", c);
        $fatal(1);
      end
      length[c] = value;
      longest = length[c] > longest ? length[c] : longest;
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    shift_bits = longest + margin;
    if (shift_bits > MAX_BITS) begin
      $display("SCAN FAIL: %0d bits exceed the bench's %0d", shift_bits, MAX_BITS);
      $fatal(1);
    end

    // LOAD AND UNLOAD
    make_pattern(0);
    @(negedge clk);
    shift();
    judge("shift");

    // CAPTURE
    // One functional clock, then a fresh pattern must still pass every chain
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    make_pattern(1);
    shift();
    judge("after capture");

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d bits shifted per pass", CHAINS, shift_bits);
      $finish;
    end
    $display("SCAN FAIL: %0d chain errors", errors);
    $fatal(1);
  end

endmodule
