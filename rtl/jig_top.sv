// Waiuku-JIG dual-channel jitter synthesizer.
module jig_top #(
  parameter int NTONES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,
  output logic                cfg_clk_o,

  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [15:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [15:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  input  logic                seq_frame,
  input  logic [2*NTONES-1:0] seq_restart,

  output logic [31:0]         dl_ch0_data,
  output logic                dl_ch0_valid,
  output logic [31:0]         dl_ch1_data,
  output logic                dl_ch1_valid
);

  logic word_reset;
  logic cfg_reset_word;
  logic cfg_reset;
  logic cfg_clk;
  logic cfg_phase;

  logic        write_request;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_response;
  logic        write_error;
  logic [15:2] read_address;
  logic [31:0] read_data;
  logic        read_error;

  logic [1:0]                    active;
  logic [1:0]                    run;
  logic [1:0]                    noise_enable;
  logic [1:0][NTONES-1:0]        tone_enable;
  logic [1:0][15:0]              noise_scale;
  logic [1:0][4:0][11:0]         coefficient;
  logic [1:0][3:0][31:0]         seed;
  logic [1:0][NTONES-1:0][31:0]  phase_inc;
  logic [1:0][NTONES-1:0][31:0]  phase_start;
  logic [1:0][NTONES-1:0][15:0]  amplitude;
  logic [1:0]                    table_write;
  logic [1:0]                    table_select;
  logic [9:0]                    table_address;
  logic [31:0]                   table_data;
  logic [3:0]                    table_strobe;
  logic [2*NTONES-1:0]           restart;

  // Scan chains are stitched by the flow
  assign scan_out = 8'h00;

  // RESETS
  jig_reset_sync u_word_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (word_reset)
  );

  // Used only to clear the divider together with the word reset
  jig_reset_sync u_cfg_reset_word (
    .clk        (clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (cfg_reset_word)
  );

  jig_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .test_mode  (test_mode),
    .reset      (cfg_reset)
  );

  // CLOCKS
  jig_clkgen u_clkgen (
    .clk        (clk),
    .word_reset (word_reset),
    .cfg_reset  (cfg_reset_word),
    .test_mode  (test_mode),
    .cfg_clk    (cfg_clk),
    .cfg_clk_o  (cfg_clk_o),
    .cfg_phase  (cfg_phase)
  );

  // CONFIGURATION
  jig_axil u_axil (
    .clk            (cfg_clk),
    .reset          (cfg_reset),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  jig_regs #(
    .NTONES (NTONES)
  ) u_regs (
    .clk            (cfg_clk),
    .reset          (cfg_reset),
    .word_clk       (clk),
    .cfg_phase      (cfg_phase),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error),
    .active         (active),
    .run            (run),
    .noise_enable   (noise_enable),
    .tone_enable    (tone_enable),
    .noise_scale    (noise_scale),
    .coefficient    (coefficient),
    .seed           (seed),
    .phase_inc      (phase_inc),
    .phase_start    (phase_start),
    .amplitude      (amplitude),
    .table_write    (table_write),
    .table_select   (table_select),
    .table_address  (table_address),
    .table_data     (table_data),
    .table_strobe   (table_strobe)
  );

  // SEQUENCER INPUT
  jig_seq_in #(
    .NTONES (NTONES)
  ) u_seq_in (
    .clk         (clk),
    .reset       (word_reset),
    .seq_frame   (seq_frame),
    .seq_restart (seq_restart),
    .restart     (restart)
  );

  // CHANNELS
  jig_channel #(
    .NTONES (NTONES)
  ) u_channel0 (
    .clk           (clk),
    .rst           (word_reset),
    .scan_en       (scan_en),
    .run           (run[0]),
    .noise_en      (noise_enable[0]),
    .tone_en       (tone_enable[0]),
    .noise_scale   (noise_scale[0]),
    .coef_b0       (coefficient[0][0]),
    .coef_b1       (coefficient[0][1]),
    .coef_b2       (coefficient[0][2]),
    .coef_a1       (coefficient[0][3]),
    .coef_a2       (coefficient[0][4]),
    .seed          (seed[0]),
    .phase_inc     (phase_inc[0]),
    .phase_start   (phase_start[0]),
    .amplitude     (amplitude[0]),
    .restart       (restart[NTONES-1:0]),
    .table_write   (table_write[0]),
    .table_select  (table_select),
    .table_address (table_address),
    .table_data    (table_data),
    .table_strobe  (table_strobe),
    .active        (active[0]),
    .dl_data       (dl_ch0_data),
    .dl_valid      (dl_ch0_valid)
  );

  jig_channel #(
    .NTONES (NTONES)
  ) u_channel1 (
    .clk           (clk),
    .rst           (word_reset),
    .scan_en       (scan_en),
    .run           (run[1]),
    .noise_en      (noise_enable[1]),
    .tone_en       (tone_enable[1]),
    .noise_scale   (noise_scale[1]),
    .coef_b0       (coefficient[1][0]),
    .coef_b1       (coefficient[1][1]),
    .coef_b2       (coefficient[1][2]),
    .coef_a1       (coefficient[1][3]),
    .coef_a2       (coefficient[1][4]),
    .seed          (seed[1]),
    .phase_inc     (phase_inc[1]),
    .phase_start   (phase_start[1]),
    .amplitude     (amplitude[1]),
    .restart       (restart[2*NTONES-1:NTONES]),
    .table_write   (table_write[1]),
    .table_select  (table_select),
    .table_address (table_address),
    .table_data    (table_data),
    .table_strobe  (table_strobe),
    .active        (active[1]),
    .dl_data       (dl_ch1_data),
    .dl_valid      (dl_ch1_valid)
  );

endmodule
