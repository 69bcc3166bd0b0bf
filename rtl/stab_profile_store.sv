// Profile memories, their read capture and the reference bookkeeping.
module stab_profile_store #(parameter int LINE_SAMPLES = 2048, localparam int COLUMN_BITS = $clog2(LINE_SAMPLES)) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    s_sof,
  input  logic                    meas_busy,
  input  logic                    band_done,           // the frame's profile is complete and its measurement starts
  input  logic [2:0]              cfg_band_log,
  input  logic [COLUMN_BITS-1:0]  cfg_h_x0,
  input  logic [COLUMN_BITS-1:0]  cfg_v_x0,
  input  logic [3:0]              cfg_v_wlog,
  input  logic                    acc_read,            // frame memory, port A
  input  logic [7:0]              acc_read_address,
  input  logic                    spare_read,          // spare words, entry bit 2 picks the memory
  input  logic                    acc_write,           // frame memory, port B
  input  logic                    spare_write,
  input  logic                    frame_write,         // frame memory, the port that the spare words leave free
  input  logic [8:0]              acc_write_address,
  input  logic [COLUMN_BITS+15:0] acc_write_data,
  input  logic                    cur_read,            // frame memory, port A
  input  logic [8:0]              cur_address,
  input  logic                    ref_read,            // reference memory, port B
  input  logic [8:0]              ref_address,
  input  logic                    reference_take,
  input  logic                    reference_clear,
  output logic [COLUMN_BITS+15:0] frame_read_data,
  output logic [COLUMN_BITS+15:0] reference_read_data,
  output logic [1:0][COLUMN_BITS+15:0] spare_read_data,
  output logic [2:0]              meas_band_log,
  output logic [3:0]              meas_v_wlog,
  output logic                    reference_match
);

  // REFERENCE BOOKKEEPING
  // A profile only becomes the reference after its band is complete, and an
  // abort clears the reference, so one valid bit and one settings copy stand
  // for the complete flags and settings of both memories. The measured frame's
  // settings are taken when its measurement starts, because the next frame's
  // sof can switch the live set before the measurement ends.
  logic                     reference_index;    // memory holding the reference
  logic                     reference_valid;
  logic [2*COLUMN_BITS+6:0] reference_settings;
  logic [2*COLUMN_BITS+6:0] meas_settings;
  logic                     frame_index;
  logic                     spare_index;        // memory of the spare words for entries with bit 2 clear

  assign frame_index = ~reference_index;
  assign reference_match = reference_valid && (reference_settings == meas_settings);
  assign meas_band_log = meas_settings[2*COLUMN_BITS+6:2*COLUMN_BITS+4];
  assign meas_v_wlog   = meas_settings[3:0];

  // CLOCK GATE
  // The gate stays open during reset, so the flops behind it pass through their
  // reset state on clock edges even when the reset never had a falling edge.
  logic read_pending;
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = acc_read | acc_write | spare_read | spare_write | frame_write | cur_read | ref_read | read_pending |
                       reference_take | reference_clear | s_sof | band_done | !rst_n;

  stab_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= acc_read | spare_read | cur_read | ref_read;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_index    <= 1'b0;
      reference_valid    <= 1'b0;
      reference_settings <= '0;
    end else if (reference_clear) begin
      reference_valid <= 1'b0;
    end else if (reference_take) begin
      reference_index    <= frame_index;
      reference_valid    <= 1'b1;
      reference_settings <= meas_settings;
    end
  end

  // The scoring reads the frame memory on port A and the reference on port B, so a deferred band keeps to port B of
  // the frame memory and port A of the other
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_settings <= '0;
      spare_index   <= 1'b0;
    end else begin
      if (band_done) begin
        meas_settings <= {cfg_band_log, cfg_h_x0, cfg_v_x0, cfg_v_wlog};
      end
      if (s_sof && meas_busy) begin
        spare_index <= frame_index;
      end
    end
  end

  // PORT SELECTION
  // Requests by port: correlator, accumulator, spare read, spare write, frame write. Spare entry i lies at word
  // 384 + {i[7:3], i[1:0]} of the memory chosen by i[2], on port B of spare_index and port A of the other. The
  // accumulator reads an entry four cycles before it writes it back, so a read and a write always fall in different
  // memories. The frame write takes the port of the frame memory that the spare words leave free.
  logic [4:0]       a_request [2];
  logic [4:0]       b_request [2];
  logic [1:0]       a_enable;
  logic [1:0]       b_enable;
  logic [1:0]       a_write;
  logic [1:0]       b_write;
  logic [1:0][8:0]  a_address;
  logic [1:0][8:0]  b_address;
  logic [8:0]       spare_read_address;
  logic [8:0]       spare_write_address;
  logic             spare_read_odd;
  logic             spare_write_odd;
  logic             frame_write_a;

  assign spare_read_address  = {2'b11, acc_read_address[7:3], acc_read_address[1:0]};
  assign spare_write_address = {2'b11, acc_write_address[7:3], acc_write_address[1:0]};
  assign spare_read_odd      = acc_read_address[2];
  assign spare_write_odd     = acc_write_address[2];
  assign frame_write_a       = frame_index == spare_index;

  for (genvar m = 0; m < 2; m++) begin : g_port
    assign a_request[m] = {frame_write && frame_write_a && (frame_index == m),
                           spare_write && spare_write_odd && (spare_index != m),
                           spare_read && spare_read_odd && (spare_index != m),
                           acc_read && (frame_index == m),
                           cur_read && (frame_index == m)};
    assign b_request[m] = {frame_write && !frame_write_a && (frame_index == m),
                           spare_write && !spare_write_odd && (spare_index == m),
                           spare_read && !spare_read_odd && (spare_index == m),
                           acc_write && (frame_index == m),
                           ref_read && (reference_index == m)};
    assign a_enable[m]  = |a_request[m];
    assign b_enable[m]  = |b_request[m];
    assign a_write[m]   = a_request[m][4] | a_request[m][3];
    assign b_write[m]   = b_request[m][4] | b_request[m][3] | b_request[m][1];

    always_comb begin
      a_address[m] = cur_address;
      if (a_request[m][1]) begin
        a_address[m] = {1'b0, acc_read_address};
      end else if (a_request[m][2]) begin
        a_address[m] = spare_read_address;
      end else if (a_request[m][3]) begin
        a_address[m] = spare_write_address;
      end else if (a_request[m][4]) begin
        a_address[m] = acc_write_address;
      end
    end

    always_comb begin
      b_address[m] = ref_address;
      if (b_request[m][1] || b_request[m][4]) begin
        b_address[m] = acc_write_address;
      end else if (b_request[m][2]) begin
        b_address[m] = spare_read_address;
      end else if (b_request[m][3]) begin
        b_address[m] = spare_write_address;
      end
    end

    // A port that takes two requests in one cycle would lose one of them
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ($onehot0(a_request[m]));
        assert ($onehot0(b_request[m]));
      end
    end
  end

  // MEMORIES AND CAPTURE
  // Read data leaves the macro late in the cycle, so every bit goes straight
  // into a capture flop and the memory swap is selected after it.
  logic [1:0][31:0]             a_dout;
  logic [1:0][31:0]             b_dout;
  logic [1:0][COLUMN_BITS+15:0] a_capture;
  logic [1:0][COLUMN_BITS+15:0] b_capture;

  for (genvar m = 0; m < 2; m++) begin : g_memory
    stab_sram_profile u_sram (
      .clk          (clk),
      .a_enable     (a_enable[m]),
      .a_write      (a_write[m]),
      .a_address    (a_address[m]),
      .a_write_data (32'(acc_write_data)),
      .a_read_data  (a_dout[m]),
      .b_enable     (b_enable[m]),
      .b_write      (b_write[m]),
      .b_address    (b_address[m]),
      .b_write_data (32'(acc_write_data)),
      .b_read_data  (b_dout[m])
    );

    always_ff @(posedge gated_clk) begin
      a_capture[m] <= a_dout[m][COLUMN_BITS+15:0];
      b_capture[m] <= b_dout[m][COLUMN_BITS+15:0];
    end
  end

  assign frame_read_data     = a_capture[frame_index];
  assign reference_read_data = b_capture[reference_index];
  assign spare_read_data[0]  = b_capture[spare_index];
  assign spare_read_data[1]  = a_capture[~spare_index];

endmodule
