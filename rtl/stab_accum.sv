// Projection accumulator for the measurement band.
module stab_accum #(parameter int LINE_SAMPLES = 2048, localparam int COLUMN_BITS = $clog2(LINE_SAMPLES)) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    s_valid,
  input  logic                    s_sof,
  input  logic [COLUMN_BITS-1:0]  s_x,
  input  logic [COLUMN_BITS-1:0]  s_y,
  input  logic [15:0]             s_data,
  input  logic [2:0]              cfg_band_log,
  input  logic [COLUMN_BITS-1:0]  cfg_h_x0,
  input  logic [COLUMN_BITS-1:0]  cfg_v_x0,
  input  logic [3:0]              cfg_v_wlog,
  input  logic                    meas_busy,           // a measurement runs, so a sof defers the band
  input  logic [COLUMN_BITS+15:0] frame_read_data,
  input  logic [1:0][COLUMN_BITS+15:0] spare_read_data, // by bit 2 of the entry
  output logic                    acc_read,
  output logic                    spare_read,
  output logic [7:0]              acc_read_address,
  output logic                    acc_write,
  output logic                    spare_write,
  output logic                    frame_write,         // into the frame memory once it is known
  output logic [8:0]              acc_write_address,
  output logic [COLUMN_BITS+15:0] acc_write_data,
  output logic                    band_last,           // the last band sample was taken at the previous edge
  output logic                    band_done            // every entry of the band is written
);

  // CLOCK GATE
  // The gate stays open during reset, so the flops behind it pass through their
  // reset state on clock edges even when the reset never had a falling edge.
  logic band_active;
  logic gated_clk;

  stab_clock_gate u_gate (
    .clk         (clk),
    .enable      (s_sof | band_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // WINDOW DECODE
  logic [COLUMN_BITS:0] h_offset;
  logic [COLUMN_BITS:0] v_offset;
  logic                 in_band;
  logic                 h_hit;
  logic                 v_hit;
  logic                 line_end;

  assign h_offset = {1'b0, s_x} - {1'b0, cfg_h_x0};
  assign v_offset = {1'b0, s_x} - {1'b0, cfg_v_x0};
  assign in_band  = s_valid && ((s_y >> cfg_band_log) == '0);
  assign h_hit    = in_band && (h_offset[COLUMN_BITS:8] == '0);
  assign v_hit    = in_band && !v_offset[COLUMN_BITS] && ((v_offset[COLUMN_BITS-1:0] >> cfg_v_wlog) == '0);
  assign line_end = in_band && (s_x == COLUMN_BITS'(LINE_SAMPLES - 1));

  // DEFERRED BAND
  // A sof that comes while the previous frame is still being measured finds both memories in use. The band then goes
  // to the spare words of both memories, and its horizontal entries are copied into the frame memory once the
  // measurement has loaded its correction and the band has ended. A vertical entry finished before that load waits
  // in a register, which holds at most the first line's entry of a legal stream. At 4K that entry comes 8,805 cycles
  // after the previous band at the earliest, after every load, so the 4K level has no such register.
  logic       deferred;
  logic       copy_pending;
  logic       copy_active;
  logic [7:0] copy_index;
  logic       copy_start;
  logic       hold_valid;
  logic [6:0] hold_line;
  logic [COLUMN_BITS+15:0] hold_data;
  logic       hold_write;

  assign copy_start = copy_pending && !meas_busy;

  // SAMPLE STAGE
  logic        h_hit_1;
  logic        v_hit_1;
  logic        v_first_1;
  logic        first_line_1;
  logic        line_end_1;
  logic [7:0]  index_1;
  logic [6:0]  line_1;
  logic [15:0] data_1;
  logic        copy_1;
  logic        copy_last_1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_1       <= 1'b0;
      copy_last_1  <= 1'b0;
      h_hit_1      <= 1'b0;
      v_hit_1      <= 1'b0;
      v_first_1    <= 1'b0;
      first_line_1 <= 1'b0;
      line_end_1   <= 1'b0;
      band_last    <= 1'b0;
    end else begin
      copy_1       <= copy_active;
      copy_last_1  <= copy_active && (copy_index == 8'd255);
      h_hit_1      <= h_hit || copy_active;
      v_hit_1      <= v_hit;
      v_first_1    <= v_offset == '0;
      first_line_1 <= (s_y == '0) && !copy_active;
      line_end_1   <= line_end;
      band_last    <= line_end && (s_y[6:0] == 7'((8'd1 << cfg_band_log) - 8'd1));
    end
  end

  // The band fills most of a short frame, and a band line hits the windows in a few hundred of its samples. The
  // sample and pipeline words are therefore gated on their own hits, within the band gate's cycles, and hold their
  // value between hits, when nothing reads them.
  logic band_window;
  logic sample_clk;

  assign band_window = s_sof | band_active;

  stab_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      ((band_window & (h_hit | v_hit | line_end | copy_active)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_1 <= '0;
      line_1  <= '0;
      data_1  <= '0;
    end else begin
      index_1 <= copy_active ? copy_index : h_offset[7:0];
      line_1  <= s_y[6:0];
      data_1  <= copy_active ? 16'd0 : s_data;
    end
  end

  // Every band line after the first reads its entry back for the sum, and so does the copy
  assign acc_read         = h_hit_1 && !first_line_1 && !deferred;
  assign spare_read       = h_hit_1 && !first_line_1 && deferred;
  assign acc_read_address = index_1;

  // READ WAIT
  logic                    h_hit_2;
  logic                    h_hit_3;
  logic                    h_hit_4;
  logic                    first_line_2;
  logic                    first_line_3;
  logic                    line_end_2;
  logic                    line_end_3;
  logic                    line_end_4;
  logic                    line_end_5;
  logic                    band_end_2;
  logic                    band_end_3;
  logic                    band_end_4;
  logic                    band_end_5;
  logic                    band_end_6;
  logic [7:0]              index_2;
  logic [7:0]              index_3;
  logic [7:0]              index_4;
  logic [6:0]              line_2;
  logic [6:0]              line_3;
  logic [6:0]              line_4;
  logic [6:0]              line_5;
  logic [15:0]             data_2;
  logic [15:0]             data_3;
  logic [15:0]             data_4;
  logic [COLUMN_BITS+15:0] entry_4;
  logic                    copy_2;
  logic                    copy_3;
  logic                    copy_4;
  logic                    copy_last_2;
  logic                    copy_last_3;
  logic                    copy_last_4;
  logic                    copy_last_5;

  // PIPELINE GATE
  logic pipeline_hit;
  logic pipeline_clk;

  assign pipeline_hit = h_hit_1 | h_hit_2 | h_hit_3 | h_hit_4 | v_hit_1 | line_end_1 | line_end_2 | line_end_3 | line_end_4 | line_end_5 | hold_write;

  stab_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      ((band_window & pipeline_hit) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_hit_2      <= 1'b0;
      h_hit_3      <= 1'b0;
      h_hit_4      <= 1'b0;
      first_line_2 <= 1'b0;
      first_line_3 <= 1'b0;
      line_end_2   <= 1'b0;
      line_end_3   <= 1'b0;
      line_end_4   <= 1'b0;
      line_end_5   <= 1'b0;
      band_end_2   <= 1'b0;
      band_end_3   <= 1'b0;
      band_end_4   <= 1'b0;
      band_end_5   <= 1'b0;
      band_end_6   <= 1'b0;
      copy_2       <= 1'b0;
      copy_3       <= 1'b0;
      copy_4       <= 1'b0;
      copy_last_2  <= 1'b0;
      copy_last_3  <= 1'b0;
      copy_last_4  <= 1'b0;
      copy_last_5  <= 1'b0;
    end else begin
      h_hit_2      <= h_hit_1;
      h_hit_3      <= h_hit_2;
      h_hit_4      <= h_hit_3;
      first_line_2 <= first_line_1;
      first_line_3 <= first_line_2;
      line_end_2   <= line_end_1;
      line_end_3   <= line_end_2;
      line_end_4   <= line_end_3;
      line_end_5   <= line_end_4;
      band_end_2   <= band_last;
      band_end_3   <= band_end_2;
      band_end_4   <= band_end_3;
      band_end_5   <= band_end_4;
      band_end_6   <= band_end_5;
      copy_2       <= copy_1;
      copy_3       <= copy_2;
      copy_4       <= copy_3;
      copy_last_2  <= copy_last_1;
      copy_last_3  <= copy_last_2;
      copy_last_4  <= copy_last_3;
      copy_last_5  <= copy_last_4;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_2 <= '0;
      index_3 <= '0;
      index_4 <= '0;
      line_2  <= '0;
      line_3  <= '0;
      line_4  <= '0;
      line_5  <= '0;
      data_2  <= '0;
      data_3  <= '0;
      data_4  <= '0;
      entry_4 <= '0;
    end else begin
      index_2 <= index_1;
      index_3 <= index_2;
      index_4 <= index_3;
      line_2  <= line_1;
      line_3  <= line_2;
      line_4  <= line_3;
      line_5  <= line_4;
      data_2  <= data_1;
      data_3  <= data_2;
      data_4  <= data_3;
      entry_4 <= first_line_3 ? '0 : (deferred ? spare_read_data[index_3[2]] : frame_read_data);
    end
  end

  // VERTICAL SUM
  logic [COLUMN_BITS+15:0] v_sum;
  if (LINE_SAMPLES <= 2048) begin : g_vertical_sum
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      v_sum <= '0;
    end else if (v_hit_1) begin
      v_sum <= (v_first_1 ? '0 : v_sum) + (COLUMN_BITS + 16)'(data_1);
    end
  end
  end
  // WRITE STAGE
  // The read entry is registered before the sum, and the write lands one cycle after the read-wait stages. An entry is
  // read again one line after its write, so the write needs no bypass.
  // The vertical entry takes port B in the cycle after the last horizontal write of the line
  // A deferred band writes its horizontal entries to the spare words, and its vertical entries to the frame memory once
  // the measurement has loaded. The copy and the held vertical entry go to the frame memory.
  logic v_write;
  logic v_hold;

  assign v_write    = line_end_5 && !(deferred && meas_busy);
  assign v_hold     = line_end_5 && deferred && meas_busy && (LINE_SAMPLES <= 2048);
  assign hold_write = copy_start && hold_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_write   <= 1'b0;
      spare_write <= 1'b0;
      frame_write <= 1'b0;
    end else begin
      acc_write   <= (h_hit_4 || v_write) && !deferred;
      spare_write <= h_hit_4 && !copy_4 && deferred;
      frame_write <= (h_hit_4 && copy_4) || (v_write && deferred) || hold_write;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_write_address <= '0;
      acc_write_data    <= '0;
    end else begin
      if (h_hit_4) begin
        acc_write_address <= {1'b0, index_4};
        acc_write_data    <= entry_4 + (COLUMN_BITS + 16)'(data_4);
      end else if (line_end_5) begin
        acc_write_address <= {2'b10, line_5};
        acc_write_data    <= v_sum;
      end else if (hold_write) begin
        acc_write_address <= {2'b10, hold_line};
        acc_write_data    <= hold_data;
      end
    end
  end

  // HELD VERTICAL ENTRY
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_line <= '0;
      hold_data <= '0;
    end else if (v_hold) begin
      hold_line <= line_5;
      hold_data <= v_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && v_hold) begin
      assert (!hold_valid);
    end
    if (rst_n && line_end_5 && deferred && meas_busy) begin
      assert (LINE_SAMPLES <= 2048);
    end
  end

  // BAND STATE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_active <= 1'b0;
      band_done   <= 1'b0;
      deferred    <= 1'b0;
    end else begin
      band_done <= (band_end_6 && !deferred) || copy_last_5;
      if (s_sof) begin
        band_active <= 1'b1;
        deferred    <= meas_busy;
      end else if (band_done) begin
        band_active <= 1'b0;
      end
    end
  end

  // COPY
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      copy_active  <= 1'b0;
      copy_index   <= '0;
      hold_valid   <= 1'b0;
    end else if (s_sof) begin
      copy_pending <= 1'b0;
      copy_active  <= 1'b0;
      hold_valid   <= 1'b0;
    end else begin
      if (band_end_6 && deferred) begin
        copy_pending <= 1'b1;
      end else if (copy_start) begin
        copy_pending <= 1'b0;
      end
      if (copy_start) begin
        copy_active <= 1'b1;
        copy_index  <= '0;
      end else if (copy_active) begin
        copy_active <= copy_index != 8'd255;
        copy_index  <= copy_index + 8'd1;
      end
      if (v_hold) begin
        hold_valid <= 1'b1;
      end else if (hold_write) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // SPLIT VERTICAL SUM AT 4K
  // The 28-bit sum left too little slack on the wider die, so its upper 14 bits follow one cycle behind the lower
  // ones with their carry. The sum is read four cycles after the window's last sample at the earliest. The 2K sum
  // stays unindented above, because the 2K netlist carries its source positions.
  if (LINE_SAMPLES > 2048) begin : g_split_vertical_sum
    logic [14:0]            low_sum;       // with the carry of the last addition
    logic [COLUMN_BITS+1:0] high_sum;
    logic                   high_hit;
    logic                   high_first;
    logic [1:0]             high_data;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_sum <= '0;
      end else if (v_hit_1) begin
        low_sum <= {1'b0, v_first_1 ? 14'd0 : low_sum[13:0]} + {1'b0, data_1[13:0]};
      end
    end

    // The upper half runs on the band clock, because the pipeline gate may close in the cycle after the last hit
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_hit   <= 1'b0;
        high_first <= 1'b0;
        high_data  <= '0;
        high_sum   <= '0;
      end else begin
        high_hit   <= v_hit_1;
        high_first <= v_first_1;
        high_data  <= data_1[15:14];
        if (high_hit) begin
          high_sum <= (high_first ? '0 : high_sum) + (COLUMN_BITS + 2)'(high_data) + (COLUMN_BITS + 2)'(low_sum[14]);
        end
      end
    end

    assign v_sum = {high_sum, low_sum[13:0]};
  end

endmodule
