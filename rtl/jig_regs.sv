// Configuration registers, register read mux and table write sequencing.
module jig_regs #(
  parameter int NTONES = 2
) (
  input  logic                          clk,             // cfg_clk
  input  logic                          reset,           // configuration reset, active high, asserted asynchronously
  input  logic                          word_clk,
  input  logic                          cfg_phase,       // high in the first word clock of a cfg_clk cycle

  // AXI4-LITE SLAVE
  input  logic                          write_request,
  input  logic [15:2]                   write_address,
  input  logic [31:0]                   write_data,
  input  logic [3:0]                    write_strobe,
  output logic                          write_response,
  output logic                          write_error,
  input  logic [15:2]                   read_address,
  output logic [31:0]                   read_data,
  output logic                          read_error,

  // CHANNELS
  input  logic [1:0]                    active,          // word domain
  output logic [1:0]                    run,
  output logic [1:0]                    noise_enable,
  output logic [1:0][NTONES-1:0]        tone_enable,
  output logic [1:0][15:0]              noise_scale,
  output logic [1:0][4:0][11:0]         coefficient,     // B0, B1, B2, A1, A2
  output logic [1:0][3:0][31:0]         seed,            // SEED3 to SEED0
  output logic [1:0][NTONES-1:0][31:0]  phase_inc,
  output logic [1:0][NTONES-1:0][31:0]  phase_start,
  output logic [1:0][NTONES-1:0][15:0]  amplitude,

  // TABLE PORT
  output logic [1:0]                    table_write,     // one cfg_clk cycle, per channel
  output logic [1:0]                    table_select,    // 0 linearizer, 1 sine A, 2 sine B
  output logic [9:0]                    table_address,
  output logic [31:0]                   table_data,
  output logic [3:0]                    table_strobe
);

  localparam logic [31:0] ID_VALUE = {24'h4A4947, 4'd1, 4'(NTONES)};
  localparam logic [2:0]  TONES = 3'(NTONES);

  // Register words, address bits 7:2
  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] CTRL_WORD = 6'h00;
  localparam logic [5:0] NOISE_SCALE_WORD = 6'h01;
  localparam int         COEFFICIENT_WORD = 2;
  localparam int         SEED_WORD = 8;
  localparam int         TONE_WORD = 16;

  localparam logic [59:0]  COEFFICIENT_RESET = {48'h0, 12'h400};
  localparam logic [127:0] SEED_RESET = {32'h05491333, 32'h1F123BB5, 32'h159A55E5, 32'h075BCD15};

  function automatic logic channel_word_mapped(input logic [5:0] word);
    logic tone_word;
    tone_word = word[5:4] == 2'b01 && {1'b0, word[3:2]} < TONES && word[1:0] != 2'b11;
    return word <= 6'd6 || word[5:2] == 4'd2 || tone_word;
  endfunction

  // Linearizer below 0x1000, sine A at 0x1000, sine B at 0x1400
  function automatic logic table_mapped(input logic [12:10] offset);
    return !offset[12] || (!offset[11] && (!offset[10] || NTONES == 3));
  endfunction

  logic [1:0]                    on_q;
  logic [1:0]                    noise_enable_q;
  logic [1:0][NTONES-1:0]        tone_enable_q;
  logic [1:0][15:0]              noise_scale_q;
  logic [1:0][4:0][11:0]         coefficient_q;
  logic [1:0][3:0][31:0]         seed_q;
  logic [1:0][NTONES-1:0][31:0]  phase_inc_q;
  logic [1:0][NTONES-1:0][31:0]  phase_start_q;
  logic [1:0][NTONES-1:0][15:0]  amplitude_q;

  logic [1:0]                    status_q;
  logic [1:0]                    table_write_q;
  logic                          table_wait_q;
  logic                          table_channel_q;
  logic [1:0]                    table_select_q;
  logic [9:0]                    table_address_q;
  logic [31:0]                   table_data_q;
  logic [3:0]                    table_strobe_q;

  // STATUS SAMPLE
  // The channels' active flags are taken on the word clock edge in the middle
  // of a cfg_clk cycle, so the value seen at a cfg_clk edge never changes on
  // that edge. Sampling them directly races in zero-delay simulation, where
  // cfg_clk rises from the divider after the word-clock flops have updated.
  always_ff @(posedge word_clk) begin
    if (cfg_phase) begin
      status_q <= active;
    end
  end

  // WRITE DECODE
  logic [5:0]  write_word;
  logic [31:0] write_mask;
  logic        write_table_space;
  logic        write_channel;
  logic [1:0]  channel_write;
  logic        register_error;
  logic        table_error;
  logic        address_error;
  logic        table_start;
  logic        table_pending;
  logic        table_channel;
  logic        table_stopped;

  assign write_word = write_address[7:2];
  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_table_space = write_address[15:14] == 2'b01;
  assign write_channel = write_address[13];

  for (genvar c = 0; c < 2; c++) begin : g_channel_write
    assign channel_write[c] = write_request && write_address[15:8] == 8'(c + 1);
  end

  assign register_error = !(write_address[15:8] == 8'h01 || write_address[15:8] == 8'h02) || !channel_word_mapped(write_word);
  assign table_error = !table_mapped(write_address[12:10]) || on_q[write_channel];
  assign address_error = write_table_space ? table_error : register_error;

  // TABLE WRITE
  // A table write with ON clear waits until the channel has stopped, so no
  // word in flight reads a half-written table. ON cannot change meanwhile
  // because the write channel stays busy.
  assign table_start = write_request && write_table_space && !address_error;
  assign table_pending = table_start || table_wait_q;
  assign table_channel = table_start ? write_channel : table_channel_q;
  assign table_stopped = !status_q[table_channel];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_q <= 2'b00;
      table_wait_q <= 1'b0;
    end else begin
      table_write_q[0] <= table_pending && table_stopped && !table_channel;
      table_write_q[1] <= table_pending && table_stopped && table_channel;
      table_wait_q <= table_pending && !table_stopped;
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      table_channel_q <= write_channel;
      table_select_q <= {write_address[12] & write_address[10], write_address[12] & ~write_address[10]};
      table_address_q <= write_address[12] ? {2'b00, write_address[9:2]} : write_address[11:2];
      table_data_q <= write_data;
      table_strobe_q <= write_strobe;
    end
  end

  // WRITE RESPONSE
  assign write_response = (write_request && !table_start) || table_write_q != 2'b00;
  assign write_error = table_write_q == 2'b00 && address_error;

  // CHANNEL REGISTERS
  for (genvar c = 0; c < 2; c++) begin : g_channel
    always_ff @(posedge clk) begin
      if (reset) begin
        on_q[c] <= 1'b0;
        noise_enable_q[c] <= 1'b0;
        tone_enable_q[c] <= '0;
        noise_scale_q[c] <= '0;
        coefficient_q[c] <= COEFFICIENT_RESET;
        seed_q[c] <= SEED_RESET;
        phase_inc_q[c] <= '0;
        phase_start_q[c] <= '0;
        amplitude_q[c] <= '0;
      end else if (channel_write[c]) begin
        if (write_word == CTRL_WORD && write_strobe[0]) begin
          on_q[c] <= write_data[0];
          noise_enable_q[c] <= write_data[1];
          tone_enable_q[c] <= write_data[4 +: NTONES];
        end

        if (write_word == NOISE_SCALE_WORD) begin
          noise_scale_q[c] <= (noise_scale_q[c] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
        end

        for (int k = 0; k < 5; k++) begin
          if (write_word == 6'(COEFFICIENT_WORD + k)) begin
            coefficient_q[c][k] <= (coefficient_q[c][k] & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
          end
        end

        for (int k = 0; k < 4; k++) begin
          if (write_word == 6'(SEED_WORD + k)) begin
            seed_q[c][k] <= (seed_q[c][k] & ~write_mask) | (write_data & write_mask);
          end
        end

        for (int t = 0; t < NTONES; t++) begin
          if (write_word == 6'(TONE_WORD + 4 * t)) begin
            phase_inc_q[c][t] <= (phase_inc_q[c][t] & ~write_mask) | (write_data & write_mask);
          end
          if (write_word == 6'(TONE_WORD + 4 * t + 1)) begin
            phase_start_q[c][t] <= (phase_start_q[c][t] & ~write_mask) | (write_data & write_mask);
          end
          if (write_word == 6'(TONE_WORD + 4 * t + 2)) begin
            amplitude_q[c][t] <= (amplitude_q[c][t] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
          end
        end
      end
    end
  end

  // READ MUX
  logic [7:0]       read_page;
  logic [5:0]       read_word;
  logic             read_word_mapped;
  logic [1:0][31:0] channel_read_data;
  logic [31:0]      selected_read_data;

  assign read_page = read_address[15:8];
  assign read_word = read_address[7:2];
  assign read_word_mapped = channel_word_mapped(read_word);

  for (genvar c = 0; c < 2; c++) begin : g_channel_read
    logic [31:0] word_data;

    always_comb begin
      word_data = 32'h0;
      if (read_word == CTRL_WORD) begin
        word_data = {25'h0, 3'(tone_enable_q[c]), 2'b00, noise_enable_q[c], on_q[c]};
      end
      if (read_word == NOISE_SCALE_WORD) begin
        word_data = {16'h0, noise_scale_q[c]};
      end
      for (int k = 0; k < 5; k++) begin
        if (read_word == 6'(COEFFICIENT_WORD + k)) begin
          word_data = {20'h0, coefficient_q[c][k]};
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (read_word == 6'(SEED_WORD + k)) begin
          word_data = seed_q[c][k];
        end
      end
      for (int t = 0; t < NTONES; t++) begin
        if (read_word == 6'(TONE_WORD + 4 * t)) begin
          word_data = phase_inc_q[c][t];
        end
        if (read_word == 6'(TONE_WORD + 4 * t + 1)) begin
          word_data = phase_start_q[c][t];
        end
        if (read_word == 6'(TONE_WORD + 4 * t + 2)) begin
          word_data = {16'h0, amplitude_q[c][t]};
        end
      end
    end

    assign channel_read_data[c] = word_data;
  end

  assign selected_read_data = channel_read_data[read_address[9]];

  // Tables are write-only and answer SLVERR with every unmapped address.
  always_comb begin
    read_data = 32'h0;
    read_error = 1'b1;
    case (read_page)
      8'h00: begin
        if (read_word == ID_WORD) begin
          read_data = ID_VALUE;
          read_error = 1'b0;
        end
        if (read_word == STATUS_WORD) begin
          read_data = {30'h0, status_q};
          read_error = 1'b0;
        end
      end
      8'h01, 8'h02: begin
        if (read_word_mapped) begin
          read_data = selected_read_data;
          read_error = 1'b0;
        end
      end
      default: ;
    endcase
  end

  // OUTPUTS
  // run drops as soon as the reset is asserted, ahead of the first cfg_clk
  // edge, so a stale ON bit can never start a channel.
  assign run = on_q & ~{2{reset}};
  assign noise_enable = noise_enable_q;
  assign tone_enable = tone_enable_q;
  assign noise_scale = noise_scale_q;
  assign coefficient = coefficient_q;
  assign seed = seed_q;
  assign phase_inc = phase_inc_q;
  assign phase_start = phase_start_q;
  assign amplitude = amplitude_q;

  assign table_write = table_write_q;
  assign table_select = table_select_q;
  assign table_address = table_address_q;
  assign table_data = table_data_q;
  assign table_strobe = table_strobe_q;

endmodule
