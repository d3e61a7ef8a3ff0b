// One jitter channel: tones, shaped noise, modulator and linearizer.
module jig_channel #(parameter int NTONES = 2) (
  input  logic                 clk,            // ungated word clock
  input  logic                 rst,            // word reset, synchronized, active high, used synchronously
  input  logic                 scan_en,        // clock gate test enable
  input  logic                 run,            // ON bit, forced low while the configuration reset is asserted (configuration domain; can fall asynchronously at reset assertion)
  input  logic                 noise_en,
  input  logic [NTONES-1:0]    tone_en,
  input  logic [15:0]          noise_scale,
  input  logic [11:0]          coef_b0,
  input  logic [11:0]          coef_b1,
  input  logic [11:0]          coef_b2,
  input  logic [11:0]          coef_a1,
  input  logic [11:0]          coef_a2,
  input  logic [127:0]         seed,           // {w, z, y, x}: SEED3..SEED0
  input  logic [32*NTONES-1:0] phase_inc,
  input  logic [32*NTONES-1:0] phase_start,
  input  logic [16*NTONES-1:0] amplitude,
  input  logic [NTONES-1:0]    restart,        // E0 registers, seq_frame and this channel's restart bits
  input  logic                 table_write,    // configuration domain, high for one cfg_clk cycle (two word clocks); writing twice is harmless
  input  logic [1:0]           table_select,   // 0 linearizer, 1 sine SRAM A, 2 sine SRAM B
  input  logic [9:0]           table_address,
  input  logic [31:0]          table_data,
  input  logic [3:0]           table_strobe,
  output logic                 active,         // on_w or any valid flag
  output logic [31:0]          dl_data,
  output logic                 dl_valid
);

  logic              on_w;
  logic [8:1]        valid;            // word valid at E1 to E8
  logic              start;
  logic              clear;
  logic              capture;
  logic              clk_channel;
  logic [NTONES-1:0] clk_tone;
  logic [NTONES-1:0] tone_busy;
  logic [NTONES-1:0] sine_read;
  logic [7:0]        sine_index [NTONES];
  logic [31:0]       sine_word [NTONES];
  logic [15:0]       product_e4 [NTONES];
  logic [15:0]       filter_out;
  logic [15:0]       scaled_u;
  logic [17:0]       sum_next;
  logic [17:0]       sum_e5;
  logic [9:0]        code0_e6;
  logic [9:0]        code1_e6;
  logic              write_linearizer;
  logic              write_sine_a;
  logic              sine_a_enable1;
  logic [7:0]        sine_a_address1;
  logic [31:0]       sine_a_data1;

  // RUN AND VALID FLAGS
  // Only on_w samples run, which can fall at any time while the configuration reset is asserted.
  always_ff @(posedge clk) begin
    if (rst) begin
      on_w <= 1'b0;
      valid <= '0;
    end else begin
      on_w <= run;
      valid <= {valid[7:1] & {7{on_w}}, on_w};
    end
  end

  assign start = on_w & ~valid[1];
  assign clear = rst | start;
  assign capture = valid[7] & on_w & ~rst;
  assign active = on_w | (|valid);
  assign dl_valid = valid[8];

  // CHANNEL CLOCK GATE
  jig_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (rst | on_w),
    .test_enable (scan_en),
    .gated_clk   (clk_channel)
  );

  // TONES
  for (genvar t = 0; t < NTONES; t++) begin : g_tone
    jig_clock_gate u_tone_gate (
      .clk         (clk),
      .enable      (rst | (on_w & (tone_en[t] | tone_busy[t]))),
      .test_enable (scan_en),
      .gated_clk   (clk_tone[t])
    );

    jig_tone u_tone (
      .clk         (clk_channel),
      .tone_clk    (clk_tone[t]),
      .rst         (rst),
      .load_phase  (clear | restart[t]),
      .enable      (tone_en[t]),
      .phase_inc   (phase_inc[32*t +: 32]),
      .phase_start (phase_start[32*t +: 32]),
      .amplitude   (amplitude[16*t +: 16]),
      .sine_index  (sine_index[t]),
      .sine_word   (sine_word[t]),
      .product_e4  (product_e4[t]),
      .busy        (tone_busy[t])
    );
  end

  // SINE TABLES
  // A disabled tone leaves its port deselected.
  assign sine_read = tone_en & {NTONES{on_w}};
  assign write_sine_a = table_write & (table_select == 2'd1);

  jig_sram_256x32 #(.PORT1_USED(NTONES >= 2)) u_sine_a (
    .clk         (clk),
    .enable0     (sine_read[0] | write_sine_a),
    .write0      (write_sine_a),
    .mask0       (table_strobe),
    .address0    (write_sine_a ? table_address[7:0] : sine_index[0]),
    .write_data0 (table_data),
    .read_data0  (sine_word[0]),
    .enable1     (sine_a_enable1),
    .address1    (sine_a_address1),
    .read_data1  (sine_a_data1)
  );

  if (NTONES >= 2) begin : g_sine_a_port1
    assign sine_a_enable1 = sine_read[1];
    assign sine_a_address1 = sine_index[1];
    assign sine_word[1] = sine_a_data1;
  end else begin : g_sine_a_port1_unused
    assign sine_a_enable1 = 1'b0;
    assign sine_a_address1 = '0;
  end

  if (NTONES == 3) begin : g_sine_b
    logic write_sine_b;

    assign write_sine_b = table_write & (table_select == 2'd2);

    // Port 1 is not used: no clock, deselected.
    jig_sram_256x32 #(.PORT1_USED(1'b0)) u_sine_b (
      .clk         (clk),
      .enable0     (sine_read[2] | write_sine_b),
      .write0      (write_sine_b),
      .mask0       (table_strobe),
      .address0    (write_sine_b ? table_address[7:0] : sine_index[2]),
      .write_data0 (table_data),
      .read_data0  (sine_word[2]),
      .enable1     (1'b0),
      .address1    (8'd0),
      .read_data1  ()
    );
  end

  // NOISE
  jig_noise u_noise (
    .clk         (clk_channel),
    .clear       (clear),
    .seed        (seed),
    .noise_scale (noise_scale),
    .scaled_u    (scaled_u)
  );

  jig_biquad u_biquad (
    .clk        (clk_channel),
    .clear      (clear),
    .noise_en   (noise_en),
    .coef_b0    (coef_b0),
    .coef_b1    (coef_b1),
    .coef_b2    (coef_b2),
    .coef_a1    (coef_a1),
    .coef_a2    (coef_a2),
    .scaled_u   (scaled_u),
    .filter_out (filter_out)
  );

  // E5 SUM
  always_comb begin
    sum_next = {{2{filter_out[15]}}, filter_out};
    for (int t = 0; t < NTONES; t++) begin
      sum_next = sum_next + {{2{product_e4[t][15]}}, product_e4[t]};
    end
  end

  always_ff @(posedge clk_channel) begin
    if (rst) begin
      sum_e5 <= '0;
    end else begin
      sum_e5 <= sum_next;
    end
  end

  // MODULATOR
  jig_sdm u_sdm (
    .clk      (clk_channel),
    .rst      (rst),
    .valid_e5 (valid[5]),
    .sum_e5   (sum_e5),
    .code0_e6 (code0_e6),
    .code1_e6 (code1_e6)
  );

  // LINEARIZER
  assign write_linearizer = table_write & (table_select == 2'd0);

  jig_linearizer u_linearizer (
    .clk           (clk),
    .read          (valid[6] & on_w),
    .capture       (capture),
    .code0_e6      (code0_e6),
    .code1_e6      (code1_e6),
    .table_write   (write_linearizer),
    .table_address (table_address),
    .table_data    (table_data[15:0]),
    .table_strobe  (table_strobe[1:0]),
    .data_e8       (dl_data)
  );

endmodule
