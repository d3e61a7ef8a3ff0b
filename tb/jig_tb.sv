`timescale 1ns/1ps

module jig_tb;

  // PINS

  logic        clk = 1'b0;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         cfg_clk_o;

  logic        axi_awvalid;
  wire         axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [15:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;

  logic        seq_frame;
  logic [5:0]  seq_restart;       // the port takes the low 2 x NTONES bits
  wire  [31:0] dl_ch0_data;
  wire         dl_ch0_valid;
  wire  [31:0] dl_ch1_data;
  wire         dl_ch1_valid;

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
    .seq_restart  (seq_restart),
    .dl_ch0_data  (dl_ch0_data),
    .dl_ch0_valid (dl_ch0_valid),
    .dl_ch1_data  (dl_ch1_data),
    .dl_ch1_valid (dl_ch1_valid)
  );

  // RUN STATE

  string       test_name;
  int          errors = 0;
  int          ntones = 0;         // from ID once the first reset is over
  logic [31:0] rng = 32'h2545_F491;

  localparam int ERROR_LIMIT = 25;
  localparam int RESTART_LATENCY = 9;

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT)
      $display("%0.3f ns ERROR %s", $realtime, text);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns %s: %s", $realtime, test_name, text);
  endfunction

  // PIN SAMPLES

  typedef struct packed {
    logic        rst_n;
    logic        cfg_rst_n;
    logic        cfg_clk;
    logic        awvalid;
    logic        awready;
    logic [15:0] awaddr;
    logic        wvalid;
    logic        wready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bvalid;
    logic        bready;
    logic [1:0]  bresp;
    logic        arvalid;
    logic        arready;
    logic [15:0] araddr;
    logic        rvalid;
    logic        rready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic [1:0]  valid;
    logic [63:0] data;
  } pins_t;

  pins_t smp;                      // taken just before the coming clk edge
  pins_t last;                     // taken before the edge that has just passed

  function automatic pins_t sample();
    pins_t p;
    p.rst_n     = rst_n;
    p.cfg_rst_n = cfg_rst_n;
    p.cfg_clk   = cfg_clk_o;
    p.awvalid   = axi_awvalid;
    p.awready   = axi_awready;
    p.awaddr    = axi_awaddr;
    p.wvalid    = axi_wvalid;
    p.wready    = axi_wready;
    p.wdata     = axi_wdata;
    p.wstrb     = axi_wstrb;
    p.bvalid    = axi_bvalid;
    p.bready    = axi_bready;
    p.bresp     = axi_bresp;
    p.arvalid   = axi_arvalid;
    p.arready   = axi_arready;
    p.araddr    = axi_araddr;
    p.rvalid    = axi_rvalid;
    p.rready    = axi_rready;
    p.rdata     = axi_rdata;
    p.rresp     = axi_rresp;
    p.valid     = {dl_ch1_valid, dl_ch0_valid};
    p.data      = {dl_ch1_data, dl_ch0_data};
    return p;
  endfunction

  // REGISTER MAP

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_ID       = 1;
  localparam int KIND_STATUS   = 2;
  localparam int KIND_REG      = 3;
  localparam int KIND_TABLE    = 4;

  localparam logic [31:0] SEED_DEFAULT [4] = '{32'h075B_CD15, 32'h159A_55E5, 32'h1F12_3BB5, 32'h0549_1333};

  function automatic logic [15:0] channel_base(input int c);
    return 16'h0100 + 16'h0100 * c;
  endfunction

  function automatic logic [15:0] table_base(input int c);
    return 16'h4000 + 16'h2000 * c;
  endfunction

  function automatic logic [31:0] field_mask(input int offset);
    case (offset)
      'h00: return 32'h3 | (((32'h1 << ntones) - 1) << 4);
      'h04: return 32'hFFFF;
      'h08, 'h0C, 'h10, 'h14, 'h18: return 32'hFFF;
      'h20, 'h24, 'h28, 'h2C: return 32'hFFFF_FFFF;
      default: begin
        if (offset >= 'h40 && offset < 'h40 + 'h10 * ntones) begin
          if ((offset & 'hF) == 'h0 || (offset & 'hF) == 'h4)
            return 32'hFFFF_FFFF;
          if ((offset & 'hF) == 'h8)
            return 32'hFFFF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] field_default(input int offset);
    case (offset)
      'h08: return 32'h400;
      'h20: return SEED_DEFAULT[0];
      'h24: return SEED_DEFAULT[1];
      'h28: return SEED_DEFAULT[2];
      'h2C: return SEED_DEFAULT[3];
      default: return 32'h0;
    endcase
  endfunction

  function automatic int decode(input logic [15:0] addr, output int c, output int offset);
    logic [15:0] a;
    a = {addr[15:2], 2'b00};
    c = 0;
    offset = 0;
    if (a == 16'h0000)
      return KIND_ID;
    if (a == 16'h0004)
      return KIND_STATUS;
    if (a >= 16'h0100 && a < 16'h0300) begin
      c = (a >= 16'h0200) ? 1 : 0;
      offset = int'(a[7:0]);
      return (field_mask(offset) != 0) ? KIND_REG : KIND_UNMAPPED;
    end
    if (a >= 16'h4000 && a < 16'h8000) begin
      c = (a >= 16'h6000) ? 1 : 0;
      offset = int'(a[12:0]);
      if (offset < 'h1400 || (offset < 'h1800 && ntones == 3))
        return KIND_TABLE;
    end
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // REFERENCE OF THE CONTROL STATE
  // Stepped once per clk edge from the pins sampled before that edge, then compared with the
  // pins after it. Data words come from the case files.

  bit          armed = 0;
  bit          arm_request = 0;
  int          model_edge = 0;      // number of the edge that the state below follows
  bit          word_sync1, word_sync2;
  bit          cfg_clk_sync1, cfg_clk_sync2;
  bit          cfg_sync1, cfg_sync2;
  bit          divider;
  bit          cfg_rise;            // the last edge raised cfg_clk
  bit [1:0]    status_held;         // channel activity as the configuration side last sampled it

  bit          on_w [2];
  logic [8:1]  flags [2];
  int          word_index [2][1:8];
  int          start_edge [2];
  int          starts [2];

  logic [31:0] shadow [2][64];

  localparam int W_IDLE  = 0;
  localparam int W_RESP  = 1;
  localparam int W_TABLE = 2;

  int          write_state;
  bit          aw_taken, w_taken;
  logic [15:0] aw_addr_taken;
  logic [31:0] w_data_taken;
  logic [3:0]  w_strb_taken;
  bit          awready_ref, wready_ref, bvalid_ref, arready_ref, rvalid_ref;
  logic [1:0]  bresp_ref, rresp_ref;
  logic [31:0] rdata_ref;
  logic [15:0] read_addr;
  bit          rdata_known;
  logic [1:0]  table_resp;
  int          table_age;
  bit          table_idle;
  int          table_delay_error = -1;
  int          table_writes = 0;

  int          last_read_edge = -1;

  function automatic void shadow_defaults();
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < 64; i++)
        shadow[c][i] = field_default(4 * i);
  endfunction

  function automatic void slave_reset();
    write_state = W_IDLE;
    aw_taken    = 0;
    w_taken     = 0;
    awready_ref = 1;
    wready_ref  = 1;
    bvalid_ref  = 0;
    arready_ref = 1;
    rvalid_ref  = 0;
  endfunction

  function automatic void arm_model();
    word_sync1    = 0;
    word_sync2    = 0;
    cfg_clk_sync1 = 0;
    cfg_clk_sync2 = 0;
    cfg_sync1     = 0;
    cfg_sync2     = 0;
    divider       = 0;
    cfg_rise      = 0;
    status_held   = '0;
    for (int c = 0; c < 2; c++) begin
      on_w[c]  = 0;
      flags[c] = '0;
    end
    shadow_defaults();
    slave_reset();
    model_edge = edge_no;
    armed = 1;
  endfunction

  // DATA CHECK STATE

  logic [31:0] expect_words [2][4096];
  int          expect_count [2];
  bit          compare_on [2];
  int          compare_limit [2];
  int          compared [2];          // words of the current stream checked so far
  int          subst_count [2];
  logic [15:0] subst_old [2][16];
  logic [15:0] subst_new [2][16];

  int          stream_target [2];      // the start whose words a test waits for

  // restarts and writes of the case, and the stream that plays them
  int          restart_count [2];
  int          restart_word [2][64];
  logic [2:0]  restart_mask [2][64];
  int          restart_frame [2][64];
  int          restart_next [2];
  int          latency_next [2];
  int          events_start [2];       // the start whose stream takes the events
  int          latency_worst = 0;
  int          latency_count = 0;

  // codes per clock over the sustained window
  int          window_state = 0;
  int          window_clocks = 0;
  int          window_codes = 0;

  function automatic void begin_stream(input int c, input int e);
    start_edge[c] = e;
    starts[c]     = starts[c] + 1;
    compared[c]   = 0;
    latency_next[c] = 0;
  endfunction

  function automatic logic [31:0] substitute(input int c, input logic [31:0] word);
    logic [15:0] low, high;
    low  = word[15:0];
    high = word[31:16];
    for (int i = 0; i < subst_count[c]; i++) begin
      if (word[15:0] == subst_old[c][i])
        low = subst_new[c][i];
      if (word[31:16] == subst_old[c][i])
        high = subst_new[c][i];
    end
    return {high, low};
  endfunction

  // on_w is a word-domain flop, so the word reset clears it like every other one
  function automatic void word_step(input int c, input bit word_reset, input bit run);
    bit prior, start;
    prior = on_w[c];
    on_w[c] = run && !word_reset;
    if (word_reset || !prior) begin
      flags[c] = '0;
      return;
    end
    start = !flags[c][1];
    for (int j = 8; j >= 2; j--)
      word_index[c][j] = word_index[c][j - 1];
    flags[c] = {flags[c][7:1], 1'b1};
    word_index[c][1] = start ? 0 : word_index[c][1] + 1;
    if (start)
      begin_stream(c, model_edge);
  endfunction

  function automatic void read_reference(input logic [15:0] addr, input bit [1:0] status);
    int kind, c, offset;
    kind = decode(addr, c, offset);
    read_addr   = addr;
    rresp_ref   = 2'd0;
    rdata_ref   = 32'h0;
    rdata_known = 1;
    case (kind)
      KIND_ID: begin
        rdata_ref   = {28'h4A4_9471, ntones[3:0]};
        rdata_known = ntones != 0;
      end
      KIND_STATUS: begin
        rdata_ref = {30'h0, status};
      end
      KIND_REG:
        rdata_ref = shadow[c][offset / 4];
      default:
        rresp_ref = 2'd2;
    endcase
  endfunction

  function automatic void write_reference(input bit [1:0] stopped);
    int kind, c, offset;
    logic [31:0] bytes;
    kind = decode(aw_addr_taken, c, offset);
    if (kind == KIND_TABLE) begin
      write_state = W_TABLE;
      table_resp  = shadow[c][0][0] ? 2'd2 : 2'd0;
      table_age   = 0;
      table_idle  = stopped[c];
      return;
    end
    write_state = W_RESP;
    bvalid_ref  = 1;
    bresp_ref   = (kind == KIND_REG) ? 2'd0 : 2'd2;
    if (kind == KIND_REG) begin
      bytes = strobe_mask(w_strb_taken);
      shadow[c][offset / 4] = ((shadow[c][offset / 4] & ~bytes) | (w_data_taken & bytes)) & field_mask(offset);
    end
  endfunction

  function automatic void cfg_step(input pins_t p, input bit cfg_reset, input bit [1:0] status,
                                   input bit [1:0] stopped);
    bit aw_hs, w_hs, b_hs, ar_hs, r_hs;
    if (p.cfg_rst_n) begin
      cfg_sync2 = cfg_sync1;
      cfg_sync1 = 1;
    end
    if (cfg_reset) begin
      shadow_defaults();
      slave_reset();
      return;
    end
    aw_hs = p.awvalid && awready_ref;
    w_hs  = p.wvalid && wready_ref;
    b_hs  = bvalid_ref && p.bready;
    ar_hs = p.arvalid && arready_ref;
    r_hs  = rvalid_ref && p.rready;

    // read, from the registers as they were before this edge
    if (r_hs)
      rvalid_ref = 0;
    if (ar_hs) begin
      rvalid_ref = 1;
      read_reference(p.araddr, status);
      last_read_edge = model_edge;
    end

    // write
    if (b_hs) begin
      bvalid_ref  = 0;
      write_state = W_IDLE;
    end
    if (write_state == W_IDLE) begin
      if (aw_hs) begin
        aw_taken      = 1;
        aw_addr_taken = p.awaddr;
      end
      if (w_hs) begin
        w_taken      = 1;
        w_data_taken = p.wdata;
        w_strb_taken = p.wstrb;
      end
      if (aw_taken && w_taken) begin
        aw_taken = 0;
        w_taken  = 0;
        write_reference(stopped);
      end
    end else if (write_state == W_TABLE) begin
      table_age = table_age + 1;
    end
    awready_ref = write_state == W_IDLE && !aw_taken;
    wready_ref  = write_state == W_IDLE && !w_taken;
    arready_ref = !rvalid_ref;
  endfunction

  function automatic void edge_step(input pins_t p);
    bit word_reset, cfg_clk_reset, cfg_reset, next_divider;
    bit [1:0] status, stopped;
    model_edge    = model_edge + 1;
    word_reset    = !word_sync2;
    cfg_clk_reset = !cfg_clk_sync2;
    cfg_reset     = !cfg_sync2;

    if (p.rst_n) begin
      word_sync2 = word_sync1;
      word_sync1 = 1;
    end
    if (p.cfg_rst_n) begin
      cfg_clk_sync2 = cfg_clk_sync1;
      cfg_clk_sync1 = 1;
    end
    for (int c = 0; c < 2; c++)
      status[c] = on_w[c] || flags[c] != '0;

    // activity is sampled on the word clock edge in the middle of each cfg_clk cycle
    if (divider)
      status_held = status;

    next_divider = (word_reset && cfg_clk_reset) ? 1'b0 : !divider;
    cfg_rise     = !divider && next_divider;
    divider      = next_divider;

    for (int c = 0; c < 2; c++)
      word_step(c, word_reset, shadow[c][0][0] && !cfg_reset);

    stopped = ~status_held;
    if (cfg_rise)
      cfg_step(p, cfg_reset, status_held, stopped);
  endfunction

  function automatic void check_axi(input pins_t p);
    bit gate;
    gate = cfg_sync2;

    // a table write answers when it is done: take the edge from the pins, within bounds
    if (write_state == W_TABLE && gate && cfg_rise && p.bvalid) begin
      table_writes = table_writes + 1;
      if (p.bresp !== table_resp)
        fail($sformatf("table write answered BRESP %0d, expected %0d", p.bresp, table_resp));
      if (table_resp == 2'd2) begin
        if (table_delay_error < 0)
          table_delay_error = table_age;
        else if (table_age != table_delay_error)
          fail($sformatf("table write SLVERR after %0d cfg_clk edges, earlier ones after %0d", table_age, table_delay_error));
      end else if (table_idle && table_age != 1) begin
        fail($sformatf("table write on a stopped channel answered %0d cfg_clk edges after it was accepted, expected 1",
                       table_age));
      end
      bvalid_ref  = 1;
      bresp_ref   = table_resp;
      write_state = W_RESP;
    end else if (write_state == W_TABLE && gate && table_age > 4) begin
      fail($sformatf("table write to 0x%04h not answered after %0d cfg_clk edges", aw_addr_taken, table_age));
      write_state = W_IDLE;
      awready_ref = 1;
      wready_ref  = 1;
    end

    if (p.awready !== (awready_ref && gate))
      fail($sformatf("axi_awready %b, expected %b", p.awready, awready_ref && gate));
    if (p.wready !== (wready_ref && gate))
      fail($sformatf("axi_wready %b, expected %b", p.wready, wready_ref && gate));
    if (p.bvalid !== (bvalid_ref && gate))
      fail($sformatf("axi_bvalid %b, expected %b", p.bvalid, bvalid_ref && gate));
    if (p.arready !== (arready_ref && gate))
      fail($sformatf("axi_arready %b, expected %b", p.arready, arready_ref && gate));
    if (p.rvalid !== (rvalid_ref && gate))
      fail($sformatf("axi_rvalid %b, expected %b", p.rvalid, rvalid_ref && gate));
    if (p.bvalid && bvalid_ref && p.bresp !== bresp_ref)
      fail($sformatf("axi_bresp %0d, expected %0d", p.bresp, bresp_ref));
    if (p.rvalid && rvalid_ref) begin
      if (p.rresp !== rresp_ref)
        fail($sformatf("axi_rresp %0d for 0x%04h, expected %0d", p.rresp, read_addr, rresp_ref));
      if (rdata_known && p.rdata !== rdata_ref)
        fail($sformatf("axi_rdata 0x%08h for 0x%04h read on edge %0d, expected 0x%08h",
                       p.rdata, read_addr, last_read_edge, rdata_ref));
      if (!rdata_known && ntones == 0 && p.rdata[31:4] !== 28'h4A4_9471)
        fail($sformatf("ID reads 0x%08h", p.rdata));
    end
  endfunction

  function automatic void check_channel(input int c, input pins_t p);
    bit          seen_valid;
    logic [31:0] seen_data, want;
    int          w, latency;
    seen_valid = p.valid[c];
    seen_data  = p.data[32 * c +: 32];

    if (seen_valid !== flags[c][8]) begin
      fail($sformatf("dl_ch%0d_valid %b after edge %0d, expected %b", c, seen_valid, model_edge, flags[c][8]));
      return;
    end
    if (!seen_valid) begin
      if (seen_data !== 32'h0)
        fail($sformatf("dl_ch%0d_data 0x%08h while valid is low", c, seen_data));
      return;
    end

    w = word_index[c][8];
    if (!compare_on[c] || w >= compare_limit[c] || w >= expect_count[c])
      return;
    want = substitute(c, expect_words[c][w]);
    if (seen_data !== want)
      fail($sformatf("dl_ch%0d_data word %0d is 0x%08h, expected 0x%08h", c, w, seen_data, want));
    if (w + 1 > compared[c])
      compared[c] = w + 1;

    // restart latency, from the word clock of the strobe to the word clock of the first restarted word
    if (starts[c] == events_start[c]) begin
      while (latency_next[c] < restart_count[c] && restart_word[c][latency_next[c]] < w)
        latency_next[c] = latency_next[c] + 1;
      if (latency_next[c] < restart_count[c] && restart_word[c][latency_next[c]] == w) begin
        if (restart_frame[c][latency_next[c]] >= 0) begin
          latency = model_edge + 1 - restart_frame[c][latency_next[c]];
          latency_count = latency_count + 1;
          if (latency > latency_worst)
            latency_worst = latency;
          if (latency != RESTART_LATENCY)
            fail($sformatf("channel %0d restart of word %0d: latency %0d word clocks, expected %0d",
                           c, w, latency, RESTART_LATENCY));
        end
        latency_next[c] = latency_next[c] + 1;
      end
    end
  endfunction

  function automatic void count_window(input pins_t p);
    if (window_state == 1 && p.valid == 2'b11) begin
      window_state = 2;
    end
    if (window_state == 2) begin
      if (compared[0] >= compare_limit[0] || compared[1] >= compare_limit[1]) begin
        window_state = 3;
      end else begin
        window_clocks = window_clocks + 1;
        window_codes  = window_codes + 2 * (int'(p.valid[0]) + int'(p.valid[1]));
      end
    end
  endfunction

  function automatic void probe();
    pins_t p;
    p = sample();
    if (!armed) begin
      if (arm_request && !p.rst_n && !p.cfg_rst_n && !smp.rst_n && !smp.cfg_rst_n) begin
        arm_request = 0;
        arm_model();
      end
      last = smp;
      smp  = p;
      return;
    end

    last = smp;
    edge_step(last);

    // asynchronous assertion since the edge
    if (!p.rst_n) begin
      word_sync1 = 0;
      word_sync2 = 0;
    end
    if (!p.cfg_rst_n) begin
      cfg_sync1     = 0;
      cfg_sync2     = 0;
      cfg_clk_sync1 = 0;
      cfg_clk_sync2 = 0;
    end

    if (p.cfg_clk !== divider)
      fail($sformatf("cfg_clk_o %b after edge %0d, expected %b", p.cfg_clk, model_edge, divider));
    check_axi(p);
    for (int c = 0; c < 2; c++)
      check_channel(c, p);
    count_window(p);
    smp = p;
  endfunction

  // CLOCK
  // The probe runs just before each rising edge, so every pin is taken at its settled value.

  real period_ns;
  real high_ns;
  real low_ns;
  int  edge_no = 0;
  localparam real PROBE_NS = 0.2;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.121;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns - PROBE_NS);
      probe();
      #(PROBE_NS);
      edge_no = edge_no + 1;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // DRIVERS
  // Inputs change on the falling clk edge, half a word clock away from any sampling edge.

  int cfg_resets = 0;              // assertions of cfg_rst_n so far, to drop a transfer caught by one

  always @(negedge cfg_rst_n)
    cfg_resets = cfg_resets + 1;

  bit write_lock = 0;
  bit back_to_back = 0;            // next write may start on the drive point where the last one ended
  real write_free_at = -1.0;
  bit read_lock = 0;
  bit seq_noise = 1;

  task automatic idle_inputs();
    axi_awvalid = 0;
    axi_wvalid  = 0;
    axi_arvalid = 0;
    axi_bready  = 0;
    axi_rready  = 0;
    seq_frame   = 0;
    seq_restart = '0;
  endtask

  task automatic random_inputs();
    {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready, seq_frame} = rnd();
    axi_awaddr  = rnd();
    axi_wdata   = rnd();
    axi_wstrb   = rnd();
    axi_araddr  = rnd();
    seq_restart = rnd();
    scan_in     = rnd();
  endtask

  // payloads of idle channels
  initial begin
    forever begin
      @(negedge clk);
      scan_in = rnd();
      if (armed && !write_lock) begin
        axi_awaddr = rnd();
        axi_wdata  = rnd();
        axi_wstrb  = rnd();
        axi_bready = rnd() % 2;
      end
      if (armed && !read_lock) begin
        axi_araddr = rnd();
        axi_rready = rnd() % 2;
      end
    end
  end

  // the drive point after the next rising edge of cfg_clk
  task automatic cfg_edge();
    int n;
    n = 0;
    do begin
      @(negedge clk);
      n = n + 1;
    end while (cfg_clk_o !== 1'b1 && n < 64);
    if (n >= 64)
      fail("cfg_clk_o does not rise");
  endtask

  task automatic clocks(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic cfg_clocks(input int n);
    repeat (n) cfg_edge();
  endtask

  // one write; resp is -1 when a configuration reset drops it
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int phase, input int hold_b, output int resp, output int accepted);
    bit aw_done, w_done;
    int resets;
    while (write_lock)
      @(negedge clk);
    write_lock = 1;
    if (!(back_to_back && $realtime == write_free_at))
      cfg_edge();
    if (phase == 1)
      @(negedge clk);
    axi_awvalid = 1;
    axi_awaddr  = addr;
    axi_wvalid  = 1;
    axi_wdata   = data;
    axi_wstrb   = strb;
    axi_bready  = hold_b == 0;
    aw_done  = 0;
    w_done   = 0;
    resp     = -1;
    accepted = -1;
    resets   = cfg_resets;
    for (int n = 0; n < 200; n++) begin
      cfg_edge();
      if (!cfg_rst_n || cfg_resets != resets)
        break;
      if (axi_bready && smp.bvalid) begin
        resp = smp.bresp;
        break;
      end
      if (axi_awvalid && smp.awready) begin
        aw_done     = 1;
        axi_awvalid = 0;
        axi_awaddr  = rnd();
      end
      if (axi_wvalid && smp.wready) begin
        w_done     = 1;
        axi_wvalid = 0;
        axi_wdata  = rnd();
        axi_wstrb  = rnd();
      end
      if (aw_done && w_done) begin
        if (accepted < 0)
          accepted = edge_no;
        else if (hold_b > 0)
          hold_b = hold_b - 1;
        axi_bready = hold_b == 0;
      end
    end
    if (resp < 0 && cfg_rst_n && cfg_resets == resets)
      fail($sformatf("write to 0x%04h got no response", addr));
    axi_awvalid = 0;
    axi_wvalid  = 0;
    axi_bready  = 0;
    write_lock  = 0;
    write_free_at = $realtime;
  endtask

  task automatic axi_read(input logic [15:0] addr, input int phase, input int hold_r,
                          output logic [31:0] data, output int resp, output int accepted);
    bit ar_done;
    int resets;
    while (read_lock)
      @(negedge clk);
    read_lock = 1;
    cfg_edge();
    if (phase == 1)
      @(negedge clk);
    axi_arvalid = 1;
    axi_araddr  = addr;
    axi_rready  = hold_r == 0;
    ar_done  = 0;
    resp     = -1;
    accepted = -1;
    data     = 32'h0;
    resets   = cfg_resets;
    for (int n = 0; n < 200; n++) begin
      cfg_edge();
      if (!cfg_rst_n || cfg_resets != resets)
        break;
      if (axi_rready && smp.rvalid) begin
        resp = smp.rresp;
        data = smp.rdata;
        break;
      end
      if (axi_arvalid && smp.arready) begin
        ar_done     = 1;
        accepted    = edge_no;
        axi_arvalid = 0;
        axi_araddr  = rnd();
      end else if (ar_done && hold_r > 0) begin
        hold_r = hold_r - 1;
      end
      axi_rready = ar_done && hold_r == 0;
    end
    if (resp < 0 && cfg_rst_n && cfg_resets == resets)
      fail($sformatf("read of 0x%04h got no response", addr));
    axi_arvalid = 0;
    axi_rready  = 0;
    read_lock   = 0;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    int resp, accepted;
    axi_write(addr, data, 4'hF, back_to_back ? 0 : rnd() % 2, 0, resp, accepted);
    if (resp != 0)
      fail($sformatf("write of 0x%08h to 0x%04h answered %0d", data, addr, resp));
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input int expected);
    int resp, accepted;
    axi_write(addr, data, strb, rnd() % 2, rnd() % 3, resp, accepted);
    if (resp != expected)
      fail($sformatf("write to 0x%04h answered %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    int resp, accepted;
    axi_read(addr, rnd() % 2, rnd() % 3, data, resp, accepted);
  endtask

  task automatic read_expect(input logic [15:0] addr, input int expected);
    logic [31:0] data;
    int resp, accepted;
    axi_read(addr, rnd() % 2, rnd() % 3, data, resp, accepted);
    if (resp != expected)
      fail($sformatf("read of 0x%04h answered %0d, expected %0d", addr, resp, expected));
  endtask

  // a write whose later handshake must fall on edge target
  task automatic write_at(input int target, input logic [15:0] addr, input logic [31:0] data);
    int resp, accepted;
    while (write_lock)
      @(negedge clk);
    while (edge_no < target - 4)
      @(negedge clk);
    if (edge_no != target - 4) begin
      fail($sformatf("write to 0x%04h for edge %0d could not be placed", addr, target));
      return;
    end
    axi_write(addr, data, 4'hF, 0, 0, resp, accepted);
    if (accepted != target)
      fail($sformatf("write to 0x%04h for edge %0d accepted at edge %0d", addr, target, accepted));
    if (resp != 0)
      fail($sformatf("write to 0x%04h answered %0d", addr, resp));
  endtask

  // SEQUENCER

  function automatic bit channel_quiet(input int c);
    return shadow[c][0][0] == 0 && !on_w[c];
  endfunction

  function automatic logic [5:0] tone_bits(input int c, input logic [2:0] mask);
    logic [5:0] bits;
    bits = 6'(mask & 3'((1 << ntones) - 1));
    return bits << (c * ntones);
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      drive_seq();
    end
  end

  task automatic drive_seq();
    int e;
    bit frame;
    logic [5:0] bits;
    e = edge_no + 1;
    frame = 0;
    bits  = '0;
    if (!armed || ntones == 0) begin
      if (!armed) begin
        seq_frame   = rnd() % 2;
        seq_restart = rnd();
      end else begin
        seq_frame   = 0;
        seq_restart = rnd();
      end
      return;
    end
    for (int c = 0; c < 2; c++) begin
      if (starts[c] != events_start[c])
        continue;
      while (restart_next[c] < restart_count[c] && start_edge[c] + restart_word[c][restart_next[c]] - 1 < e) begin
        fail($sformatf("restart of channel %0d word %0d could not be placed", c, restart_word[c][restart_next[c]]));
        restart_next[c] = restart_next[c] + 1;
      end
      if (restart_next[c] < restart_count[c] && start_edge[c] + restart_word[c][restart_next[c]] - 1 == e) begin
        frame = 1;
        bits  = bits | tone_bits(c, restart_mask[c][restart_next[c]]);
        restart_frame[c][restart_next[c]] = e;
        restart_next[c] = restart_next[c] + 1;
      end
    end

    // restart bits without the strobe, and strobes for channels that are off, change nothing
    if (seq_noise) begin
      if (!frame && rnd() % 4 == 0)
        frame = 1;
      if (frame) begin
        for (int c = 0; c < 2; c++)
          if (channel_quiet(c) || !rst_n)
            bits = bits | tone_bits(c, rnd());
      end else begin
        bits = rnd();
      end
    end
    seq_frame   = frame;
    seq_restart = bits;
  endtask

  // CASE FILES

  logic [47:0] cfg_lines [8192];
  logic [79:0] event_lines [512];
  logic [31:0] word_file [4097];
  logic [31:0] ntones_file [1];
  int          cfg_count;
  int          event_count;
  logic [15:0] lin_image [2][1024];
  logic [31:0] sine_image [2][512];

  task automatic load_case(input string name);
    string folder;
    int c, offset;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8192; i++)
      cfg_lines[i] = '1;
    for (int i = 0; i < 512; i++)
      event_lines[i] = '1;
    ntones_file[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "cfg.hex"}, cfg_lines);
    $readmemh({folder, "events.hex"}, event_lines);
    $readmemh({folder, "ntones.hex"}, ntones_file);
    for (int ch = 0; ch < 2; ch++) begin
      for (int i = 0; i < 4097; i++)
        word_file[i] = 32'hFFFF_FFFF;
      $readmemh({folder, $sformatf("ch%0d.hex", ch)}, word_file);
      expect_count[ch] = int'(word_file[0]);
      if (expect_count[ch] < 1 || expect_count[ch] > 4096) begin
        fail($sformatf("%sch%0d.hex holds %0d words", folder, ch, expect_count[ch]));
        expect_count[ch] = 0;
      end
      for (int i = 0; i < expect_count[ch]; i++)
        expect_words[ch][i] = word_file[i + 1];
      subst_count[ch] = 0;
    end

    cfg_count = 0;
    while (cfg_count < 8192 && cfg_lines[cfg_count][47:32] != 16'hFFFF)
      cfg_count = cfg_count + 1;
    if (cfg_count == 0 || cfg_count == 8192)
      fail({folder, "cfg.hex has no configuration"});
    for (int i = 0; i < cfg_count; i++) begin
      if (decode(cfg_lines[i][47:32], c, offset) == KIND_TABLE) begin
        if (offset < 'h1000)
          lin_image[c][offset / 4] = cfg_lines[i][15:0];
        else
          sine_image[c][(offset - 'h1000) / 4] = cfg_lines[i][31:0];
      end
    end

    event_count = 0;
    while (event_count < 512 && event_lines[event_count][79:76] != 4'hF)
      event_count = event_count + 1;
    for (int ch = 0; ch < 2; ch++)
      restart_count[ch] = 0;
    for (int i = 0; i < event_count; i++) begin
      c = int'(event_lines[i][75:72]);
      if (event_lines[i][79:76] == 4'h1) begin
        restart_word[c][restart_count[c]]  = int'(event_lines[i][71:48]);
        restart_mask[c][restart_count[c]]  = event_lines[i][2:0];
        restart_frame[c][restart_count[c]] = -1;
        restart_count[c] = restart_count[c] + 1;
      end
    end

    if (ntones_file[0] !== 32'(ntones))
      fail($sformatf("%s was generated for NTONES = %0d, the design has NTONES = %0d", folder, ntones_file[0], ntones));
    note($sformatf("case %s: %0d configuration writes, %0d events, %0d + %0d words", name, cfg_count, event_count,
                   expect_count[0], expect_count[1]));
  endtask

  // writes of the case file; which: 0 everything, 1 registers alone, 2 tables alone, 3 registers without CTRL
  task automatic apply_cfg(input int which);
    logic [15:0] addr;
    int c, offset, kind;
    back_to_back = 1;
    for (int i = 0; i < cfg_count; i++) begin
      addr = cfg_lines[i][47:32];
      kind = decode(addr, c, offset);
      if (kind == KIND_TABLE && (which == 1 || which == 3))
        continue;
      if (kind != KIND_TABLE && which == 2)
        continue;
      if (kind == KIND_REG && offset == 0 && which == 3)
        continue;
      write_reg(addr, cfg_lines[i][31:0]);
    end
    back_to_back = 0;
  endtask

  function automatic logic [31:0] case_ctrl(input int c);
    logic [31:0] value;
    int ch, offset;
    value = 32'h0;
    for (int i = 0; i < cfg_count; i++)
      if (decode(cfg_lines[i][47:32], ch, offset) == KIND_REG && ch == c && offset == 0)
        value = cfg_lines[i][31:0];
    return value;
  endfunction

  // the kind 2 events of the case, each on its own edge
  task automatic play_writes();
    int c, w;
    for (int i = 0; i < event_count; i++) begin
      if (event_lines[i][79:76] != 4'h2)
        continue;
      c = int'(event_lines[i][75:72]);
      w = int'(event_lines[i][71:48]);
      while (starts[c] != events_start[c])
        @(negedge clk);
      write_at(start_edge[c] + w - 1, event_lines[i][47:32], event_lines[i][31:0]);
    end
  endtask

  function automatic int first_write_word(input int c);
    int first;
    first = 1 << 30;
    for (int i = 0; i < event_count; i++)
      if (event_lines[i][79:76] == 4'h2 && int'(event_lines[i][75:72]) == c && int'(event_lines[i][71:48]) < first)
        first = int'(event_lines[i][71:48]);
    return first;
  endfunction

  // streams of the next start; events are played only if asked for
  task automatic expect_streams(input int limit, input bit with_events);
    for (int c = 0; c < 2; c++) begin
      compare_on[c]    = 1;
      compare_limit[c] = (limit < expect_count[c]) ? limit : expect_count[c];
      events_start[c]  = with_events ? starts[c] + 1 : -1;
      restart_next[c]  = 0;
      stream_target[c] = starts[c] + 1;
      if (!with_events) begin
        if (restart_count[c] > 0 && restart_word[c][0] < compare_limit[c])
          compare_limit[c] = restart_word[c][0];
        if (first_write_word(c) < compare_limit[c])
          compare_limit[c] = first_write_word(c);
      end
    end
  endtask

  task automatic wait_words(input int c, input int count, input int stream);
    int n;
    n = 0;
    while ((starts[c] < stream || compared[c] < count) && n < count + 400) begin
      @(negedge clk);
      n = n + 1;
    end
    if (starts[c] < stream || compared[c] < count)
      fail($sformatf("channel %0d: %0d of %0d words checked", c, compared[c], count));
  endtask

  task automatic wait_both(input int count);
    fork
      wait_channel(0, count);
      wait_channel(1, count);
    join
  endtask

  // RESETS AND START

  // drive point of word clock phase (0: the one that starts with cfg_clk rising), plus offset_ns
  task automatic goto_word_clock(input int phase, input real offset_ns);
    cfg_edge();
    @(posedge clk);
    if (phase == 0)
      @(posedge clk);
    #(offset_ns);
  endtask

  task automatic check_first_cfg_edge(input int first);
    int n;
    n = 0;
    while (edge_no < first + 2 && n < 16) begin
      @(negedge clk);
      if (cfg_clk_o === 1'b1 && edge_no != first + 2)
        fail($sformatf("cfg_clk_o rose on edge %0d after a combined reset, expected edge 3", edge_no - first + 1));
      n = n + 1;
    end
    if (cfg_clk_o !== 1'b1)
      fail($sformatf("cfg_clk_o did not rise on edge 3 after a combined reset (edge %0d)", edge_no - first + 1));
  endtask

  // power-up: random pins, then both resets together
  task automatic power_up();
    logic [31:0] id;
    int resp, accepted, first;
    test_mode = 0;
    scan_en   = 0;
    repeat (6) begin
      @(negedge clk);
      random_inputs();
      {rst_n, cfg_rst_n} = rnd();
    end
    @(posedge clk);
    #(1.0);
    rst_n     = 0;
    cfg_rst_n = 0;
    idle_inputs();
    arm_request = 1;
    #(60.0);
    @(posedge clk);
    #(1.0);
    rst_n     = 1;
    cfg_rst_n = 1;
    first = edge_no + 1;
    check_first_cfg_edge(first);

    // first access after the configuration reset ends: edge 7
    read_lock   = 1;
    axi_arvalid = 1;
    axi_araddr  = 16'h0000;
    axi_rready  = 1;
    resp = -1;
    for (int n = 0; n < 8 && resp < 0; n++) begin
      cfg_edge();
      if (axi_arvalid && smp.arready) begin
        accepted    = edge_no;
        axi_arvalid = 0;
      end else if (smp.rvalid) begin
        resp = smp.rresp;
        id   = smp.rdata;
      end
    end
    axi_rready = 0;
    read_lock  = 0;
    if (accepted != first + 6)
      fail($sformatf("first read after the combined reset accepted on edge %0d, expected edge 7", accepted - first + 1));
    if (resp != 0 || id[31:4] != 28'h4A4_9471 || id[3:0] < 1 || id[3:0] > 3) begin
      fail($sformatf("ID reads 0x%08h", id));
      id[3:0] = 4'd2;
    end
    ntones = int'(id[3:0]);
    note($sformatf("ID 0x%08h, NTONES %0d", id, ntones));
  endtask

  // both channels on, as the last lines of the case do
  task automatic start_case(input int limit, input bit with_events);
    expect_streams(limit, with_events);
    apply_cfg(1);
  endtask

  task automatic stop_channels();
    write_reg(channel_base(0), shadow[0][0] & ~32'h1);
    write_reg(channel_base(1), shadow[1][0] & ~32'h1);
    clocks(4);
  endtask

  task automatic read_all_registers();
    for (int c = 0; c < 2; c++)
      for (int offset = 0; offset < 'h40 + 'h10 * ntones; offset += 4)
        if (field_mask(offset) != 0)
          read_expect(channel_base(c) + 16'(offset), 0);
  endtask

  // TESTS

  task automatic test_case(input string name);
    load_case(name);
    apply_cfg(2);
    start_case(1 << 20, 1);
    if (name == "workload")
      window_state = 1;
    fork
      play_writes();
      wait_both(1 << 20);
    join
    for (int c = 0; c < 2; c++)
      if (restart_next[c] != restart_count[c])
        fail($sformatf("channel %0d: %0d of %0d restarts played", c, restart_next[c], restart_count[c]));
    if (name == "workload") begin
      read_expect(16'h0004, 0);
      if (window_clocks == 0)
        fail("no sustained window");
      else
        $display("FIGURE codes_per_clock %0.3f", real'(window_codes) / real'(window_clocks));
      if (latency_count == 0)
        fail("no restart reached the pins");
      $display("FIGURE restart_latency_cycles %0d", latency_worst);
      note($sformatf("%0d codes in %0d word clocks, %0d restarts at the pins", window_codes, window_clocks, latency_count));
    end
    stop_channels();
  endtask

  task automatic run_test();
    case (test_name)
      "registers": test_registers();
      "onoff":     test_onoff();
      "reset_word": test_reset_word();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      default:     test_case(test_name);
    endcase
  endtask


  // COMMON TEST STEPS

  localparam real WORD_RESET_NS = 24.242;
  localparam real CFG_RESET_NS  = 48.485;

  task automatic follow_current();
    for (int c = 0; c < 2; c++)
      stream_target[c] = starts[c];
  endtask

  function automatic int expected_resp(input logic [15:0] addr, input bit write);
    int c, offset;
    case (decode(addr, c, offset))
      KIND_REG:               return 0;
      KIND_ID, KIND_STATUS:   return write ? 2 : 0;
      KIND_TABLE:             return (write && !shadow[c][0][0]) ? 0 : 2;
      default:                return 2;
    endcase
  endfunction

  // linearizer entry that gives the low half of word w of channel c
  function automatic int lin_entry(input int c, input int w);
    for (int i = 0; i < 1024; i++)
      if (lin_image[c][i] == expect_words[c][w][15:0])
        return i;
    return -1;
  endfunction

  function automatic logic [31:0] case_register(input int c, input int offset);
    logic [31:0] value;
    int ch, off;
    value = field_default(offset);
    for (int i = 0; i < cfg_count; i++)
      if (decode(cfg_lines[i][47:32], ch, off) == KIND_REG && ch == c && off == offset)
        value = cfg_lines[i][31:0];
    return value;
  endfunction

  // sine entry that tone t of channel c reads for word k, with no restart
  function automatic int sine_entry(input int c, input int t, input int k);
    logic [31:0] phase;
    logic [29:0] folded;
    phase  = case_register(c, 'h44 + 'h10 * t) + case_register(c, 'h40 + 'h10 * t) * 32'(k);
    folded = phase[30] ? ~phase[29:0] : phase[29:0];
    return int'(folded[29:22]);
  endfunction

  function automatic int lowest_tone(input int c);
    logic [31:0] ctrl;
    ctrl = case_ctrl(c);
    for (int t = 0; t < ntones; t++)
      if (ctrl[4 + t])
        return t;
    return 0;
  endfunction

  task automatic set_channel(input int c, input bit on, input int phase);
    int resp, accepted;
    axi_write(channel_base(c), on ? case_ctrl(c) : (case_ctrl(c) & ~32'h1), 4'hF, phase, 0, resp, accepted);
    if (resp != 0)
      fail($sformatf("CTRL write of channel %0d answered %0d", c, resp));
  endtask

  task automatic write_table(input int c, input int index, input logic [15:0] value, input int expected);
    write_expect(table_base(c) + 16'(4 * index), {16'h0, value}, 4'hF, expected);
  endtask

  task automatic wait_channel(input int c, input int count);
    wait_words(c, (count < compare_limit[c]) ? count : compare_limit[c], stream_target[c]);
  endtask

  // a first write and read left waiting for B and R, and a second pair held behind them with valid high
  task automatic hold_requests();
    write_lock = 1;
    read_lock  = 1;
    cfg_edge();
    axi_awvalid = 1;
    axi_awaddr  = channel_base(0) + 16'h24;
    axi_wvalid  = 1;
    axi_wdata   = shadow[0][9];
    axi_wstrb   = 4'hF;
    axi_bready  = 0;
    axi_arvalid = 1;
    axi_araddr  = channel_base(0) + 16'h08;
    axi_rready  = 0;
    cfg_edge();
    if (!(smp.awready && smp.wready && smp.arready))
      fail("slave not ready for the first requests");
    axi_awaddr = channel_base(1) + 16'h04;
    axi_wdata  = 32'h0000_BEEF;
    axi_araddr = channel_base(1) + 16'h08;
    cfg_edge();
  endtask

  task automatic drop_requests();
    axi_awvalid = 0;
    axi_wvalid  = 0;
    axi_arvalid = 0;
    axi_bready  = 0;
    axi_rready  = 0;
  endtask

  // present a write and a read of one register while a reset is asserted and report their edges
  task automatic first_access(input logic [15:0] addr, input logic [31:0] data, input int wait_clocks,
                              output int w_edge, output int r_edge);
    bit w_done, r_done, b_done, rd_done;
    axi_awvalid = 1;
    axi_awaddr  = addr;
    axi_wvalid  = 1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_bready  = 1;
    axi_arvalid = 1;
    axi_araddr  = addr;
    axi_rready  = 1;
    w_edge = -1;
    r_edge = -1;
    b_done  = 0;
    rd_done = 0;
    for (int n = 0; n < wait_clocks && !(b_done && rd_done); n++) begin
      @(negedge clk);
      if (cfg_clk_o !== 1'b1)
        continue;
      if (axi_awvalid && axi_wvalid && smp.awready && smp.wready) begin
        w_edge      = edge_no;
        axi_awvalid = 0;
        axi_wvalid  = 0;
      end else if (w_edge >= 0 && smp.bvalid) begin
        b_done = 1;
        if (smp.bresp != 2'd0)
          fail($sformatf("first write after the reset answered %0d", smp.bresp));
      end
      if (axi_arvalid && smp.arready) begin
        r_edge      = edge_no;
        axi_arvalid = 0;
      end else if (r_edge >= 0 && smp.rvalid) begin
        rd_done = 1;
        if (smp.rresp != 2'd0)
          fail($sformatf("first read after the reset answered %0d", smp.rresp));
      end
    end
    if (!(b_done && rd_done))
      fail("first access after the reset did not complete");
    drop_requests();
  endtask

  // TEST: REGISTERS AND TABLES

  localparam logic [15:0] HOLES [34] = '{
    16'h0008, 16'h000C, 16'h0040, 16'h00FC, 16'h011C, 16'h0130, 16'h013C, 16'h014C,
    16'h015C, 16'h0160, 16'h0164, 16'h0168, 16'h016C, 16'h0170, 16'h017C, 16'h01FC,
    16'h021C, 16'h0230, 16'h024C, 16'h0260, 16'h02FC, 16'h0300, 16'h0400, 16'h1000,
    16'h3FFC, 16'h5800, 16'h5C00, 16'h5FFC, 16'h7800, 16'h7FFC, 16'h8000, 16'hA100,
    16'hC000, 16'hFFFC};

  localparam logic [15:0] TABLE_PROBES [10] = '{
    16'h4000, 16'h4FFC, 16'h5000, 16'h53FC, 16'h5400,
    16'h6000, 16'h6FFC, 16'h7000, 16'h73FC, 16'h77FC};

  task automatic write_split(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int aw_wait, input int w_wait, input int hold_b);
    bit aw_done, w_done;
    int resp;
    while (write_lock)
      @(negedge clk);
    write_lock = 1;
    cfg_edge();
    aw_done = 0;
    w_done  = 0;
    resp    = -1;
    for (int n = 0; n < 64 && resp < 0; n++) begin
      if (n == aw_wait) begin
        axi_awvalid = 1;
        axi_awaddr  = addr;
      end
      if (n == w_wait) begin
        axi_wvalid = 1;
        axi_wdata  = data;
        axi_wstrb  = strb;
      end
      axi_bready = aw_done && w_done && hold_b == 0;
      cfg_edge();
      if (axi_bready && smp.bvalid)
        resp = smp.bresp;
      if (axi_awvalid && smp.awready) begin
        aw_done     = 1;
        axi_awvalid = 0;
        axi_awaddr  = rnd();
      end
      if (axi_wvalid && smp.wready) begin
        w_done     = 1;
        axi_wvalid = 0;
        axi_wdata  = rnd();
        axi_wstrb  = rnd();
      end
      if (aw_done && w_done && hold_b > 0 && n > aw_wait && n > w_wait)
        hold_b = hold_b - 1;
    end
    if (resp != expected_resp(addr, 1))
      fail($sformatf("split write to 0x%04h answered %0d", addr, resp));
    drop_requests();
    write_lock = 0;
  endtask

  task automatic test_scan_mode();
    int w_edge, r_edge, first;
    note("test_mode puts clk on the cfg_clk tree and holds both resets off");
    expect_streams(40, 0);
    set_channel(0, 1, 0);
    wait_channel(0, 40);
    @(negedge clk);
    armed = 0;
    test_mode = 1;
    repeat (4) begin
      @(posedge clk);
      #(1.0);
      if (cfg_clk_o !== 1'b1)
        fail("cfg_clk_o low in the high phase of clk in test_mode");
      @(negedge clk);
      #(1.0);
      if (cfg_clk_o !== 1'b0)
        fail("cfg_clk_o high in the low phase of clk in test_mode");
    end
    rst_n     = 0;
    cfg_rst_n = 0;
    clocks(4);
    if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1)
      fail("test_mode: the configuration reset reached the AXI4-Lite slave");
    if (dl_ch0_valid !== 1'b1)
      fail("test_mode: the word reset stopped channel 0");

    // back to functional mode through a combined reset
    test_mode = 0;
    clocks(1);
    arm_request = 1;
    clocks(5);
    @(posedge clk);
    #(1.0);
    rst_n     = 1;
    cfg_rst_n = 1;
    first = edge_no + 1;
    check_first_cfg_edge(first);
    write_lock = 1;
    read_lock  = 1;
    first_access(channel_base(0) + 16'h04, 32'h0000_0081, 40, w_edge, r_edge);
    write_lock = 0;
    read_lock  = 0;
    read_expect(16'h0000, 0);
    if (r_edge != first + 6 || w_edge != first + 6)
      fail($sformatf("first read after the combined reset on edge %0d, expected edge 7", r_edge - first + 1));
  endtask

  task automatic test_registers();
    logic [31:0] data, old, value;
    logic [15:0] addr;
    logic [3:0]  strb;
    int resp, accepted, rresp, raccepted, entry, tone, k;
    int entries [2][5];
    logic [15:0] replaced [2][5];

    note("reset values of every address in the register windows");
    for (int a = 0; a < 'h100; a += 4)
      read_expect(16'(a), expected_resp(16'(a), 0));
    for (int c = 0; c < 2; c++)
      for (int offset = 0; offset < 'h100; offset += 4)
        read_expect(channel_base(c) + 16'(offset), expected_resp(channel_base(c) + 16'(offset), 0));

    note("write and read back with byte strobes and reserved bits");
    for (int c = 0; c < 2; c++) begin
      for (int offset = 0; offset < 'h40 + 'h10 * ntones; offset += 4) begin
        if (field_mask(offset) == 0)
          continue;
        addr = channel_base(c) + 16'(offset);
        data = rnd();
        if (offset == 0)
          data[0] = 1'b0;
        write_expect(addr | 16'(rnd() % 4), data, 4'hF, 0);
        read_expect(addr | 16'(rnd() % 4), 0);
        for (int lane = 0; lane < 4; lane++) begin
          data = rnd();
          if (offset == 0)
            data[0] = 1'b0;
          write_expect(addr, data, 4'(1 << lane), 0);
          read_expect(addr, 0);
        end
        write_expect(addr, (offset == 0) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, 4'hF, 0);
        read_expect(addr, 0);
        write_expect(addr, 32'h0, 4'(rnd()), 0);
        read_expect(addr, 0);
      end
    end

    note("ID and STATUS refuse writes; unmapped addresses answer SLVERR and change nothing");
    write_expect(16'h0000, rnd(), 4'hF, 2);
    write_expect(16'h0004, rnd(), 4'hF, 2);
    read_expect(16'h0000, 0);
    read_expect(16'h0004, 0);
    foreach (HOLES[i]) begin
      addr = HOLES[i] | 16'(rnd() % 4);
      read_expect(addr, expected_resp(addr, 0));
      write_expect(addr, rnd(), 4'(rnd()), expected_resp(addr, 1));
    end
    read_all_registers();

    note("table windows: reads answer SLVERR, writes to the gaps answer SLVERR");
    write_expect(16'h4400, rnd(), 4'hF, 0);
    foreach (TABLE_PROBES[i])
      read_expect(TABLE_PROBES[i], 2);
    write_expect(16'h5800, rnd(), 4'hF, 2);
    write_expect(16'h7FFC, rnd(), 4'hF, 2);
    write_expect(16'h5400, rnd(), 4'hF, expected_resp(16'h5400, 1));
    write_expect(16'h77FC, rnd(), 4'hF, expected_resp(16'h77FC, 1));

    note("AW and W apart in either order, responses held");
    write_split(channel_base(0) + 16'h04, rnd(), 4'hF, 0, 2, 0);
    write_split(channel_base(0) + 16'h04, rnd(), 4'hF, 3, 0, 2);
    write_split(channel_base(1) + 16'h2C, rnd(), 4'h5, 1, 1, 3);
    write_split(16'h0000, rnd(), 4'hF, 2, 0, 1);
    write_split(16'h6004, rnd(), 4'hF, 0, 1, 0);
    read_expect(channel_base(0) + 16'h04, 0);
    read_expect(channel_base(1) + 16'h2C, 0);
    axi_read(channel_base(1) + 16'h2C, 1, 4, data, resp, accepted);

    note("write and read of one register accepted on the same edge");
    for (int c = 0; c < 2; c++) begin
      addr = channel_base(c) + 16'h40;
      old  = shadow[c][16];
      fork
        axi_write(addr, ~old, 4'hF, c, 0, resp, accepted);
        axi_read(addr, c, 0, data, rresp, raccepted);
      join
      if (accepted != raccepted)
        fail($sformatf("write on edge %0d and read on edge %0d, expected the same edge", accepted, raccepted));
      if (data !== old)
        fail($sformatf("read on the edge of a write returned 0x%08h, expected the old value 0x%08h", data, old));
      read_expect(addr, 0);
    end
    fork
      axi_write(16'h4010, rnd(), 4'hF, 0, 0, resp, accepted);
      axi_read(16'h4010, 0, 0, data, rresp, raccepted);
    join
    if (resp != 0 || rresp != 2 || accepted != raccepted)
      fail($sformatf("table write and read on one edge answered %0d and %0d", resp, rresp));

    note("linearizer strobes: an entry changed in full, in its low byte and in its high byte");
    load_case("single_tone");
    apply_cfg(2);
    for (int c = 0; c < 2; c++) begin
      k = 0;
      for (int w = 0; w < 64 && k < 5; w++) begin
        entry = lin_entry(c, w);
        if (entry < 0) begin
          fail($sformatf("word %0d of channel %0d is not in its linearizer table", w, c));
          break;
        end
        for (int j = 0; j < k; j++)
          if (entries[c][j] == entry)
            entry = -1;
        if (entry >= 0) begin
          entries[c][k] = entry;
          k = k + 1;
        end
      end
      if (k < 5)
        fail("fewer than five linearizer entries in the first words");
      old = {16'h0, lin_image[c][entries[c][0]]};
      replaced[c][0] = old[15:0] ^ 16'h5AA5;
      write_expect(table_base(c) + 16'(4 * entries[c][0]), {16'(rnd()), replaced[c][0]}, 4'hF, 0);
      old = {16'h0, lin_image[c][entries[c][1]]};
      replaced[c][1] = {old[15:8], old[7:0] ^ 8'h3C};
      write_expect(table_base(c) + 16'(4 * entries[c][1]), {16'(rnd()), 8'(rnd()), replaced[c][1][7:0]}, 4'b0001, 0);
      old = {16'h0, lin_image[c][entries[c][2]]};
      replaced[c][2] = {old[15:8] ^ 8'hC3, old[7:0]};
      write_expect(table_base(c) + 16'(4 * entries[c][2]), {16'(rnd()), replaced[c][2][15:8], 8'(rnd())}, 4'b0010, 0);
      old = {16'h0, lin_image[c][entries[c][3]]};
      write_expect(table_base(c) + 16'(4 * entries[c][3]), rnd(), 4'b1100, 0);
      write_expect(table_base(c) + 16'(4 * entries[c][4]), {16'(rnd()), 8'(rnd()), lin_image[c][entries[c][4]][7:0]},
                   4'b0001, 0);
      for (int j = 0; j < 3; j++) begin
        subst_old[c][j] = lin_image[c][entries[c][j]];
        subst_new[c][j] = replaced[c][j];
      end
      subst_count[c] = 3;
    end
    expect_streams(64, 0);
    apply_cfg(1);
    wait_both(64);
    stop_channels();
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 3; j++)
        write_table(c, entries[c][j], lin_image[c][entries[c][j]], 0);
      subst_count[c] = 0;
    end

    note("sine strobes: every entry rewritten with random strobes and other bytes scrambled");
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 256 * (ntones == 3 ? 2 : 1); i++) begin
        strb  = 4'(rnd());
        value = (sine_image[c][i] & strobe_mask(strb)) | (rnd() & ~strobe_mask(strb));
        write_expect(table_base(c) + 16'h1000 + 16'(4 * i), value, strb, 0);
      end
    end

    note("table writes while the channel is on answer SLVERR and write nothing");
    expect_streams(300, 0);
    apply_cfg(1);
    wait_both(24);
    read_expect(16'h0004, 0);
    for (int c = 0; c < 2; c++) begin
      entry = lin_entry(c, 250);
      write_table(c, entry, lin_image[c][entry] ^ 16'hFFFF, 2);
      entry = lin_entry(c, 251);
      write_expect(table_base(c) + 16'(4 * entry), 32'hFFFF_FFFF, 4'b0010, 2);
      tone = lowest_tone(c);
      for (int w = 200; w < 260; w += 7) begin
        entry = sine_entry(c, tone, w);
        write_expect(table_base(c) + 16'h1000 + 16'((tone == 2) ? 16'h400 : 16'h0) + 16'(4 * entry), rnd(), 4'hF, 2);
      end
    end
    fork
      begin
        for (int c = 0; c < 2; c++) begin
          addr = channel_base(c) + 16'h04;
          old  = shadow[c][1];
          fork
            axi_write(addr, rnd(), 4'hF, 1 - c, 0, resp, accepted);
            axi_read(addr, 1 - c, 0, data, rresp, raccepted);
          join
          if (accepted != raccepted || data !== old)
            fail($sformatf("NOISE_SCALE read on the edge of its write returned 0x%08h, expected 0x%08h", data, old));
        end
      end
    join
    wait_both(300);

    note("STATUS while channel 0 drains");
    fork
      set_channel(0, 0, 1);
      repeat (4) read_expect(16'h0004, 0);
    join
    stop_channels();
    read_expect(16'h0004, 0);
    note($sformatf("%0d table writes answered, SLVERR %0d cfg_clk edges after acceptance", table_writes, table_delay_error));

    test_scan_mode();
  endtask

  // TEST: CHANNEL OFF AND ON

  task automatic test_onoff();
    int entry, resp, accepted;
    logic [15:0] original;
    bit busy;
    load_case("single_tone");
    apply_cfg(2);
    apply_cfg(3);

    note("start in either word clock of a cfg_clk cycle");
    expect_streams(120, 0);
    set_channel(0, 1, 0);
    set_channel(1, 1, 1);
    wait_both(120);

    note("stop channel 0 mid-stream and start it again from word 0");
    set_channel(0, 0, 1);
    clocks(16);
    expect_streams(120, 0);
    set_channel(0, 1, 0);
    wait_channel(0, 120);
    set_channel(0, 0, 0);
    clocks(6);
    set_channel(0, 1, 1);
    wait_channel(0, 120);

    note("table write issued right after ON is cleared waits and then lands");
    entry    = lin_entry(0, 40);
    original = lin_image[0][entry];
    fork
      set_channel(0, 0, 0);
      begin
        clocks(1);
        write_table(0, entry, original ^ 16'h0FF0, 0);
      end
    join
    subst_old[0][0] = original;
    subst_new[0][0] = original ^ 16'h0FF0;
    subst_count[0]  = 1;
    expect_streams(120, 0);
    set_channel(0, 1, 1);
    wait_channel(0, 120);
    set_channel(0, 0, 0);
    write_table(0, entry, original, 0);
    subst_count[0] = 0;

    note("short ON pulses and quick toggles with STATUS read throughout");
    busy = 1;
    fork
      begin
        for (int gap = 0; gap < 12; gap++) begin
          for (int c = 0; c < 2; c++) begin
            set_channel(c, 1, (gap + c) % 2);
            cfg_clocks(gap);
            set_channel(c, 0, (gap + c + 1) % 2);
            cfg_clocks(gap % 3);
          end
        end
        for (int gap = 0; gap < 6; gap++) begin
          set_channel(0, 1, gap % 2);
          set_channel(0, 0, gap % 2);
          set_channel(0, 1, 1 - gap % 2);
          cfg_clocks(2 * gap);
          set_channel(0, 0, 0);
        end
        busy = 0;
      end
      begin
        while (busy)
          read_expect(16'h0004, 0);
      end
    join

    note("both on again: the stream repeats the first start");
    expect_streams(200, 0);
    set_channel(1, 1, 0);
    set_channel(0, 1, 1);
    wait_both(200);
    fork
      set_channel(0, 0, 0);
      set_channel(1, 0, 1);
    join
    clocks(6);
    read_expect(16'h0004, 0);
  endtask

  // TEST: WORD-DOMAIN RESET ALONE

  task automatic pulse_word(input int phase, input real offset_ns, input real length_ns);
    goto_word_clock(phase, offset_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic test_reset_word();
    logic [31:0] data;
    logic [15:0] original;
    int resp, accepted, rresp, raccepted, entry, release_edge, w_edge, r_edge;

    load_case("seed_zero");
    apply_cfg(2);
    expect_streams(1 << 20, 0);
    apply_cfg(1);
    wait_both(1 << 20);

    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("word reset in word clock %0d with a write waiting for B and a read waiting for R", phase + 1));
      fork
        axi_write(channel_base(0) + 16'h20, shadow[0][8], 4'hF, 0, 8, resp, accepted);
        axi_read(channel_base(1), 0, 8, data, rresp, raccepted);
        begin
          cfg_clocks(3);
          expect_streams(150, 0);
          pulse_word(phase, 1.0 + 2.5 * phase, WORD_RESET_NS);
        end
      join
      if (resp != 0 || rresp != 0)
        fail($sformatf("transfers across the word reset answered %0d and %0d", resp, rresp));
      wait_both(150);
      read_all_registers();
    end

    note("word reset with channel 1 off; a table write during the reset is not held off");
    set_channel(1, 0, 0);
    clocks(4);
    entry    = lin_entry(1, 30);
    original = lin_image[1][entry];
    expect_streams(150, 0);
    fork
      begin
        goto_word_clock(0, 1.0);
        rst_n = 0;
        #(12 * period_ns);
        rst_n = 1;
      end
      begin
        cfg_clocks(2);
        write_table(1, entry, original ^ 16'hA5A5, 0);
        if (rst_n !== 1'b0)
          fail("table write was not done inside the word reset");
      end
    join
    subst_old[1][0] = original;
    subst_new[1][0] = original ^ 16'hA5A5;
    subst_count[1]  = 1;
    wait_channel(0, 150);
    set_channel(1, 1, 1);
    wait_channel(1, 150);
    set_channel(1, 0, 0);
    clocks(4);
    write_table(1, entry, original, 0);
    subst_count[1] = 0;
    expect_streams(100, 0);
    set_channel(1, 1, 0);
    wait_channel(1, 100);

    note("access in the first cfg_clk cycle after the word reset ends");
    expect_streams(100, 0);
    pulse_word(1, 2.0, WORD_RESET_NS);
    release_edge = edge_no + 1;
    while (edge_no < release_edge + 1)
      @(negedge clk);
    write_lock = 1;
    read_lock  = 1;
    first_access(channel_base(1) + 16'h28, shadow[1][10], 16, w_edge, r_edge);
    write_lock = 0;
    read_lock  = 0;
    if (w_edge != r_edge || w_edge > release_edge + 3)
      fail($sformatf("access after the word reset accepted on edges %0d and %0d, expected edge %0d or %0d",
                     w_edge - release_edge + 1, r_edge - release_edge + 1, 3, 4));
    wait_both(100);
    read_all_registers();
  endtask

  // TEST: CONFIGURATION RESET ALONE

  task automatic replay_and_check(input int words);
    expect_streams(words, 0);
    apply_cfg(1);
    wait_both(words);
  endtask

  task automatic test_reset_cfg();
    real t;
    int w_edge, r_edge, release_edge;

    load_case("seed_zero");
    apply_cfg(2);
    replay_and_check(300);

    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("configuration reset in word clock %0d with AXI4-Lite valid held across it", phase + 1));
      hold_requests();
      if (phase == 1)
        @(posedge clk);
      #(1.0);
      cfg_rst_n = 0;
      t = $realtime;
      clocks(2);
      drop_requests();
      clocks(1);
      fork
        begin
          #(t + CFG_RESET_NS - $realtime);
          cfg_rst_n = 1;
          release_edge = edge_no + 1;
        end
        first_access(channel_base(0) + 16'h04, 32'h0000_00C3, 40, w_edge, r_edge);
      join
      write_lock = 0;
      read_lock  = 0;
      note($sformatf("first access after the configuration reset on edge %0d after release", w_edge - release_edge + 1));
      if (w_edge != r_edge)
        fail("write and read after the configuration reset not on the same edge");
      if (w_edge - release_edge > 5 || w_edge - release_edge < 4)
        fail($sformatf("first access after the configuration reset on edge %0d after release, expected edge 5 or 6",
                       w_edge - release_edge + 1));
      read_all_registers();
      replay_and_check(150);
    end

    for (int phase = 0; phase < 2; phase++) begin
      note($sformatf("configuration reset 1 ns after valid rises with ready high, word clock %0d", phase + 1));
      write_lock = 1;
      read_lock  = 1;
      cfg_edge();
      if (phase == 1)
        @(negedge clk);
      axi_awvalid = 1;
      axi_awaddr  = channel_base(1) + 16'h04;
      axi_wvalid  = 1;
      axi_wdata   = 32'h0000_7777;
      axi_wstrb   = 4'hF;
      axi_bready  = 1;
      axi_arvalid = 1;
      axi_araddr  = 16'h0000;
      axi_rready  = 1;
      #(1.0);
      cfg_rst_n = 0;
      t = $realtime;
      clocks(3);
      drop_requests();
      #(t + CFG_RESET_NS - $realtime);
      cfg_rst_n = 1;
      write_lock = 0;
      read_lock  = 0;
      cfg_clocks(4);
      read_all_registers();
    end
    replay_and_check(150);
  endtask

  // TEST: BOTH RESETS

  task automatic test_reset_both();
    real t;
    int w_edge, r_edge, release_edge;
    string order_name [3];
    order_name = '{"configuration reset first", "word reset first", "both together"};

    load_case("seed_zero");
    apply_cfg(2);
    replay_and_check(300);

    for (int order = 0; order < 3; order++) begin
      for (int phase = 0; phase < 2; phase++) begin
        note($sformatf("combined reset, %s, asserted in word clock %0d", order_name[order], phase + 1));
        if (order == 2 && phase == 1)
          note("channel 1 off before the reset");
        if (order == 2 && phase == 1) begin
          set_channel(1, 0, 0);
          clocks(4);
        end
        hold_requests();
        if (phase == 1)
          @(posedge clk);
        #(1.0);
        t = $realtime;
        if (order != 1)
          cfg_rst_n = 0;
        if (order != 0)
          rst_n = 0;
        clocks(2);
        drop_requests();
        fork
          begin
            if (order == 0) begin
              #(t + WORD_RESET_NS - $realtime);
              rst_n = 0;
              #(t + CFG_RESET_NS - $realtime);
              cfg_rst_n = 1;
              #(t + WORD_RESET_NS + CFG_RESET_NS - $realtime);
              rst_n = 1;
            end else if (order == 1) begin
              #(t + WORD_RESET_NS - $realtime);
              cfg_rst_n = 0;
              #(t + CFG_RESET_NS - $realtime);
              rst_n = 1;
              #(t + WORD_RESET_NS + CFG_RESET_NS - $realtime);
              cfg_rst_n = 1;
            end else begin
              #(t + CFG_RESET_NS - $realtime);
              rst_n     = 1;
              cfg_rst_n = 1;
            end
            release_edge = edge_no + 1;
            if (order == 2)
              check_first_cfg_edge(release_edge);
          end
          begin
            clocks(1);
            first_access(channel_base(0) + 16'h04, 32'h0000_003C, 60, w_edge, r_edge);
          end
        join
        write_lock = 0;
        read_lock  = 0;
        if (w_edge != r_edge)
          fail("write and read after the combined reset not on the same edge");
        if (order == 2 && w_edge != release_edge + 6)
          fail($sformatf("first access after the combined reset on edge %0d, expected edge 7", w_edge - release_edge + 1));
        note($sformatf("first access on edge %0d after the last release", w_edge - release_edge + 1));
        read_all_registers();
        replay_and_check(120);
      end
    end
  endtask

  // TEST: EACH RESET IN EACH WORD CLOCK OF A TRANSFER

  // kind 0: rst_n alone, 1: cfg_rst_n alone, 2: both, with the configuration reset first
  task automatic sweep_reset(input int kind, input int j);
    real t;
    cfg_edge();
    clocks(j);
    t = $realtime;
    if (kind != 0)
      cfg_rst_n = 0;
    if (kind == 0)
      rst_n = 0;
    if (kind == 2) begin
      #(t + WORD_RESET_NS - $realtime);
      rst_n = 0;
    end
    #(t + ((kind == 0) ? WORD_RESET_NS : CFG_RESET_NS) - $realtime);
    if (kind == 0)
      rst_n = 1;
    else
      cfg_rst_n = 1;
    if (kind == 2) begin
      #(t + WORD_RESET_NS + CFG_RESET_NS - $realtime);
      rst_n = 1;
    end
  endtask

  task automatic test_reset_sweep();
    logic [31:0] data;
    int resp, accepted, rresp, raccepted, entry;
    string names [3];
    names = '{"word reset", "configuration reset", "combined reset"};

    load_case("seed_zero");
    apply_cfg(2);
    replay_and_check(200);

    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s in each word clock of a register write and read", names[kind]));
      for (int j = 0; j < 8; j++) begin
        fork
          axi_write(channel_base(j % 2) + 16'h24, shadow[j % 2][9], 4'hF, j % 2, 1, resp, accepted);
          axi_read(channel_base(1 - j % 2) + 16'h08, j % 2, 1, data, rresp, raccepted);
          sweep_reset(kind, j);
        join
        if (kind == 0 && (resp != 0 || rresp != 0))
          fail($sformatf("transfers with a word reset %0d word clocks in answered %0d and %0d", j, resp, rresp));
        cfg_clocks(4);
      end
      if (kind > 0) begin
        note($sformatf("%s in each word clock of a table write", names[kind]));
        for (int j = 0; j < 8; j++) begin
          entry = lin_entry(j % 2, 10 + j);
          fork
            axi_write(table_base(j % 2) + 16'(4 * entry), {16'h0, lin_image[j % 2][entry]}, 4'hF, j % 2, 0, resp, accepted);
            sweep_reset(kind, j);
          join
          cfg_clocks(4);
        end
      end
      read_all_registers();
      if (kind == 0) begin
        clocks(12);
        follow_current();
        wait_both(100);
      end else begin
        replay_and_check(100);
      end
    end
  endtask

  // MAIN

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ seed;
    for (int i = 0; i < test_name.len(); i++)
      rng = rng ^ (32'(test_name[i]) << (i % 24));
    if (rng == 0)
      rng = 32'h1;
    for (int c = 0; c < 2; c++) begin
      starts[c]       = 0;
      events_start[c] = -1;
      compare_on[c]   = 0;
      subst_count[c]  = 0;
      restart_count[c] = 0;
    end
    rst_n       = 0;
    cfg_rst_n   = 0;
    test_mode   = 0;
    scan_en     = 0;
    idle_inputs();
    power_up();
    run_test();
    clocks(4);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // WATCHDOG

  initial begin
    real limit_ns;
    if (!$value$plusargs("limit_us=%f", limit_ns))
      limit_ns = 3000.0;
    limit_ns = limit_ns * 1000.0;
    #(limit_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, limit_ns);
    $finish;
  end

endmodule
