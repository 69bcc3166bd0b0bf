// Line-buffer controller with eight line banks and the tap read path of the warp.
module stab_lbuf #(parameter int LINE_SAMPLES = 2048, localparam int COLUMN_BITS = $clog2(LINE_SAMPLES)) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   s_valid,
  input  logic                   s_sol,
  input  logic                   s_sof,
  input  logic [COLUMN_BITS-1:0] s_x,
  input  logic [15:0]            s_data,
  input  logic                   cfg_stab_en,
  input  logic [2:0]             cfg_band_log,
  input  logic [COLUMN_BITS-1:0] cfg_pic_lines,
  input  logic signed [3:0]      word_offset,     // first word of the line, (ix - 1) >>> 2
  input  logic signed [2:0]      line_offset,     // integer line shift iy
  output logic                   load_identity,
  output logic                   load_pending,
  output logic [255:0]           tap_data,        // word of tap j at bits 64j+63:64j
  output logic [7:0]             tap_lane,        // sample lane of tap j at bits 2j+1:2j
  output logic                   out_valid,
  output logic                   out_sol,
  output logic                   out_sof
);

  // An output line reads two word slots past its end, for a lane offset of 3 and the three columns right of the line
  localparam int ADDRESS_BITS = COLUMN_BITS - 2;
  localparam int READ_CYCLES  = stab_pkg::read_cycles(LINE_SAMPLES);
  localparam int TAG_CYCLES   = READ_CYCLES + stab_pkg::relay_stages(LINE_SAMPLES);    // tags wait for the relay too
  localparam int READ_LAST    = 4 * (LINE_SAMPLES / 4 + 2) - 1;
  logic [2:0]                    write_bank;
  logic [11:0]                   tap_banks;
  logic                          read_start;
  logic [47:0]                   held_samples;
  logic [255:0]                  write_data;        // write word of channel c at bits 64c+63:64c
  logic [ADDRESS_BITS-1:0]       write_address;
  logic [7:0]                    write_request;
  logic                          read_run;
  logic [COLUMN_BITS:0]          read_count;
  logic [2:0]                    read_bank;
  logic signed [COLUMN_BITS-1:0] read_word;
  logic [7:0]                    read_request;
  logic [ADDRESS_BITS-1:0]       read_address;
  logic [3:0]                    read_tag;          // tap, low clamp, high clamp
  logic [3+TAG_CYCLES:0]         tag_valid;
  logic [4*TAG_CYCLES+11:0]      tag_pipe;
  logic [7:0]                    bank_enable;
  logic [7:0]                    bank_write;
  logic [8*READ_CYCLES-1:0]      bank_read_access;  // a read's capture edge at the top
  logic [7:0]                    bank_read_capture;
  logic [511:0]                  bank_data;
  logic [511:0]                  captured;
  logic [255:0]                  channel_data;
  logic [3:0]                    channel_valid;
  logic [63:0]                   spine_word;
  logic [1:0]                    spine_tap;
  logic [3:0]                    tap_hold;
  // LINE TIMER
  stab_line_timer #(.LINE_SAMPLES (LINE_SAMPLES)) u_timer (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_valid       (s_valid),
    .s_sol         (s_sol),
    .s_sof         (s_sof),
    .cfg_stab_en   (cfg_stab_en),
    .cfg_band_log  (cfg_band_log),
    .cfg_pic_lines (cfg_pic_lines),
    .line_offset   (line_offset),
    .write_bank    (write_bank),
    .tap_banks     (tap_banks),
    .read_start    (read_start),
    .load_identity (load_identity),
    .load_pending  (load_pending),
    .out_valid     (out_valid),
    .out_sol       (out_sol),
    .out_sof       (out_sof)
  );

  // WORD ASSEMBLY
  // Every clock gate below also opens during reset and is open throughout scan shift
  logic word_end;

  assign word_end = s_valid && s_x[1:0] == 2'd3;

  for (genvar k = 0; k < 3; k++) begin : gen_held
    logic held_clk;

    stab_clock_gate u_gate (
      .clk         (clk),
      .enable      ((s_valid && s_x[1:0] == 2'(k)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (s_valid && s_x[1:0] == 2'(k)) begin
        held_samples[16 * k +: 16] <= s_data;
      end
    end
  end

  // Each bank channel has its own write register, loaded only for a word written to one of its two banks, so that
  // no write-data net leaves its channel
  for (genvar c = 0; c < 4; c++) begin : gen_write
    logic write_clk;

    stab_clock_gate u_gate (
      .clk         (clk),
      .enable      ((word_end && write_bank[2:1] == 2'(c)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (word_end && write_bank[2:1] == 2'(c)) begin
        write_data[64 * c +: 64] <= {s_data, held_samples};
      end
    end
  end

  logic write_address_clk;

  stab_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (word_end | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (word_end) begin
      write_address <= s_x[COLUMN_BITS-1:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= '0;
    end else if (s_valid && s_x[1:0] == 2'd3) begin
      write_request <= 8'd1 << write_bank;
    end else begin
      write_request <= '0;
    end
  end

  // READ SCHEDULE
  // Slot s reads word s + word_offset of tap j's bank in cycle 4s + j, and a word past either end reads the edge word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run   <= 1'b0;
      read_count <= '0;
    end else if (read_start) begin
      read_run   <= 1'b1;
      read_count <= '0;
    end else if (read_run) begin
      read_run   <= read_count != (COLUMN_BITS + 1)'(READ_LAST);
      read_count <= read_count + (COLUMN_BITS + 1)'(1);
    end
  end

  assign read_bank = tap_banks[3 * read_count[1:0] +: 3];
  assign read_word = COLUMN_BITS'(word_offset) + COLUMN_BITS'(read_count[COLUMN_BITS:2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
    end else if (READ_CYCLES > 1 && read_count[1:0] != 2'd0 && read_bank == tap_banks[3 * (read_count[1:0] - 2'd1) +: 3]) begin
      read_request <= '0;
    end else begin
      read_request <= read_run ? 8'd1 << read_bank : 8'd0;
    end
  end
  always_ff @(posedge clk) begin
    if (read_word < 0) begin
      read_address <= '0;
    end else if (read_word > COLUMN_BITS'(LINE_SAMPLES / 4 - 1)) begin
      read_address <= '1;
    end else begin
      read_address <= read_word[ADDRESS_BITS-1:0];
    end
    read_tag <= {read_count[1:0], read_word < 0, read_word > COLUMN_BITS'(LINE_SAMPLES / 4 - 1)};
  end

  // Tags follow the request to the tap registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2+TAG_CYCLES:0], read_run};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[4*TAG_CYCLES+7:0], read_tag};
  end

  // LINE BANKS
  for (genvar i = 0; i < 8; i++) begin : gen_bank
    logic [ADDRESS_BITS-1:0] address;
    logic                    address_clk;
    logic                    capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[i] <= 1'b0;
        bank_write[i]  <= 1'b0;
      end else begin
        bank_enable[i] <= write_request[i] | read_request[i];
        bank_write[i]  <= write_request[i];
      end
    end

    // The address register loads only for an access of its own bank
    stab_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (write_request[i] | read_request[i] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= write_request[i] ? write_address : read_address;
    end

    stab_sram_line #(.ADDRESS_BITS (ADDRESS_BITS), .READ_CYCLES (READ_CYCLES)) u_bank (
      .clk        (clk),
      .enable     (bank_enable[i]),
      .write      (bank_write[i]),
      .address    (address),
      .write_data (write_data[64 * (i / 2) +: 64]),
      .read_data  (bank_data[64 * i +: 64])
    );

    // Capture at the macro pins, nothing in front. The capture clock runs only at the edge that the read data is due,
    // READ_CYCLES edges after the access, and the channel mouth uses the word in the cycle after.
    stab_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (bank_read_access[8 * (READ_CYCLES - 1) + i] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured[64 * i +: 64] <= bank_data[64 * i +: 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_access  <= '0;
      bank_read_capture <= '0;
    end else begin
      bank_read_access  <= (8 * READ_CYCLES)'({bank_read_access, bank_enable & ~bank_write});
      bank_read_capture <= bank_read_access[8 * READ_CYCLES - 1 -: 8];
    end
  end

  // CHANNEL MOUTHS
  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic channel_clk;

    stab_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_read_capture[2 * c] | bank_read_capture[2 * c + 1] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_data[64 * c +: 64] <= bank_read_capture[2 * c + 1] ? captured[128 * c + 64 +: 64] : captured[128 * c +: 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        channel_valid[c] <= bank_read_capture[2 * c] | bank_read_capture[2 * c + 1];
      end
    end
  end
  // SPINE AND TAP REGISTERS
  if (LINE_SAMPLES <= 2048) begin : g_spine
  always_comb begin
    spine_word = '0;
    for (int c = 0; c < 4; c++) begin
      spine_word = spine_word | (channel_data[64 * c +: 64] & {64{channel_valid[c]}});
    end
    if (READ_CYCLES > 1 && spine_tap != 2'd0 && tap_banks[3 * spine_tap +: 3] == tap_banks[3 * (spine_tap - 2'd1) +: 3]) begin
      spine_word = tap_data[64 * (spine_tap - 2'd1) +: 64];
    end
  end
  end
  for (genvar j = 0; j < 4; j++) begin : gen_tap
    logic tap_clk;
    stab_clock_gate u_gate (
      .clk         (clk),
      .enable      ((tag_valid[3+TAG_CYCLES] && spine_tap == 2'(j)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (tag_valid[3+TAG_CYCLES] && spine_tap == 2'(j)) begin
        tap_data[64 * j +: 64] <= spine_word;
      end
    end
  end

  // Lanes step through the word in the four cycles after it lands, or stay on the edge lane of a clamped word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_lane <= '0;
      tap_hold <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (tag_valid[3+TAG_CYCLES] && spine_tap == 2'(j)) begin
          tap_lane[2 * j +: 2] <= tag_pipe[4*TAG_CYCLES+8] ? 2'd3 : 2'd0;
          tap_hold[j]          <= tag_pipe[4*TAG_CYCLES+9] | tag_pipe[4*TAG_CYCLES+8];
        end else if (!tap_hold[j]) begin
          tap_lane[2 * j +: 2] <= tap_lane[2 * j +: 2] + 2'd1;
        end
      end
    end
  end

  // ACCESS CHECKS
  // A two-cycle read leaves its bank idle at the next edge, so a bank is read at most every other cycle. A tap that
  // shares its bank with the tap before it, as on the frame's clamped lines, reads the same word: its read is dropped
  // in the read schedule and the spine passes it the word of the tap before it, with no channel word.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_request & read_request) == 8'd0);
      assert (((bank_enable & ~bank_write) & ((bank_enable & ~bank_write) - 8'd1)) == 8'd0);
      assert ((channel_valid & (channel_valid - 4'd1)) == 4'd0);
      if (READ_CYCLES == 1) begin
        assert ((channel_valid != 4'd0) == tag_valid[3+READ_CYCLES]);
      end
    end
  end

  assign spine_tap = tag_pipe[4*TAG_CYCLES+11 -: 2];

  // CHANNEL RELAYS
  // At 4K each channel's word passes one more register after the mouth, because the farthest bank pins stand about
  // 1,530 um from the vertical filter, more than two placed hops of 800 um. The reads start one cycle earlier
  // (stab_pkg::read_lead), so the pipeline constant stays PIPE_C, and the tags take one more stage (TAG_CYCLES). The
  // 2K spine stays unindented in g_spine, because the 2K netlist carries its source positions.
  if (LINE_SAMPLES > 2048) begin : g_relay
    logic [255:0] relay_data;
    logic [3:0]   relay_valid;

    for (genvar c = 0; c < 4; c++) begin : gen_channel
      logic relay_clk;

      stab_clock_gate u_gate (
        .clk         (clk),
        .enable      (channel_valid[c] | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (relay_clk)
      );

      always_ff @(posedge relay_clk) begin
        relay_data[64 * c +: 64] <= channel_data[64 * c +: 64];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        relay_valid <= '0;
      end else begin
        relay_valid <= channel_valid;
      end
    end

    always_comb begin
      spine_word = '0;
      for (int c = 0; c < 4; c++) begin
        spine_word = spine_word | (relay_data[64 * c +: 64] & {64{relay_valid[c]}});
      end
      if (spine_tap != 2'd0 && tap_banks[3 * spine_tap +: 3] == tap_banks[3 * (spine_tap - 2'd1) +: 3]) begin
        spine_word = tap_data[64 * (spine_tap - 2'd1) +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((relay_valid != 4'd0) == (tag_valid[3+TAG_CYCLES]
                && !(spine_tap != 2'd0 && tap_banks[3 * spine_tap +: 3] == tap_banks[3 * (spine_tap - 2'd1) +: 3])));
      end
    end
  end

endmodule
