// Reference decision, motion path smoother and the frame record.
module stab_smooth #(parameter int LINE_SAMPLES = 2048) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_sof,
  input  logic [15:0] frame_count,
  input  logic        cfg_stab_en,
  input  logic        cfg_first_pass,
  input  logic [2:0]  cfg_smooth_shift,
  input  logic [3:0]  cfg_fail_limit,
  input  logic        band_last,
  input  logic        band_done,           // the measurement starts
  input  logic        reference_match,
  input  logic        meas_done,
  input  logic [15:0] meas_x,
  input  logic [15:0] meas_y,
  input  logic        limit_x,
  input  logic        limit_y,
  input  logic        weak_peak,
  output logic        reference_take,
  output logic        reference_clear,
  output logic        meas_busy,
  output logic        corr_load,
  output logic [15:0] corr_x,
  output logic [15:0] corr_y,
  output logic        rec_write,
  output logic [15:0] rec_frame,
  output logic [15:0] rec_flags,
  output logic [15:0] rec_meas_x,
  output logic [15:0] rec_meas_y,
  output logic [15:0] rec_corr_x,
  output logic [15:0] rec_corr_y,
  output logic [15:0] rec_latency
);

  localparam int INVALID      = 0;
  localparam int NO_REFERENCE = 1;
  localparam int LIMIT_X      = 2;
  localparam int LIMIT_Y      = 3;
  localparam int WEAK         = 4;
  localparam int CLAMP_X      = 5;
  localparam int CLAMP_Y      = 6;
  localparam int ABORTED      = 7;
  localparam int RESTART      = 8;
  localparam int FIRST_PASS   = 11;
  localparam int STAB_EN      = 12;

  // CLOCK GATE
  // The gate stays open during reset, so the flops behind it pass through their
  // reset state on clock edges even when the reset never had a falling edge.
  logic counting;
  logic band_counting;
  logic gated_clk;

  stab_clock_gate u_gate (
    .clk         (clk),
    .enable      (s_sof | band_last | band_done | band_counting | counting | rec_write | reference_clear | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // FRAME STATE
  // A band is open from its sof to its last sample, and a sof that finds it open aborts the frame. The measurement is
  // busy from its start to the correction load and keeps its own copy of the frame's settings, because the next
  // frame's sof can come first. That sof defers the next band and aborts nothing.
  logic        busy;
  logic        band_open;
  logic        abort;
  logic [15:0] frame_number;
  logic        frame_stab_en;
  logic        frame_first_pass;
  logic [15:0] meas_number;
  logic        meas_stab_en;
  logic        meas_first_pass;
  logic [2:0]  meas_smooth_shift;
  logic [3:0]  meas_fail_limit;
  logic [12:0] band_latency;
  logic [12:0] latency;

  assign abort     = s_sof && band_open && !busy;
  assign meas_busy = busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_open        <= 1'b0;
      frame_number     <= '0;
      frame_stab_en    <= 1'b0;
      frame_first_pass <= 1'b0;
    end else if (s_sof) begin
      band_open        <= 1'b1;
      frame_number     <= frame_count;
      frame_stab_en    <= cfg_stab_en;
      frame_first_pass <= cfg_first_pass;
    end else if (band_last) begin
      band_open <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy              <= 1'b0;
      meas_number       <= '0;
      meas_stab_en      <= 1'b0;
      meas_first_pass   <= 1'b0;
      meas_smooth_shift <= '0;
      meas_fail_limit   <= '0;
    end else if (band_done) begin
      busy              <= 1'b1;
      meas_number       <= frame_number;
      meas_stab_en      <= frame_stab_en;
      meas_first_pass   <= frame_first_pass;
      meas_smooth_shift <= cfg_smooth_shift;
      meas_fail_limit   <= cfg_fail_limit;
    end else if (corr_load) begin
      busy <= 1'b0;
    end
  end

  // LATENCY
  // The last band sample was taken at the input port two edges before band_last
  // rose, so the count starts at 4 and equals the correction load edge minus
  // that port edge while corr_load is high. A deferred band ends while the
  // previous measurement still counts, so the band has a count of its own that
  // the measurement takes over when it starts.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_counting <= 1'b0;
      band_latency  <= '0;
    end else if (s_sof || band_done) begin
      band_counting <= 1'b0;
    end else if (band_last) begin
      band_counting <= 1'b1;
      band_latency  <= 13'd4;
    end else if (band_counting) begin
      band_latency <= band_latency + 13'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      latency  <= '0;
    end else if (band_done) begin
      counting <= 1'b1;
      latency  <= band_latency + 13'd1;
    end else if (corr_load) begin
      counting <= 1'b0;
    end else if (counting) begin
      latency <= latency + 13'd1;
    end
  end

  // DECISION
  logic        no_reference;
  logic        failed;
  logic        valid;
  logic [3:0]  fail_count;
  logic [3:0]  fail_next;
  logic        restart;

  assign no_reference = !reference_match;
  assign failed       = limit_x || limit_y || weak_peak;
  assign valid        = !no_reference && !failed;
  assign fail_next    = fail_count + 4'd1;
  assign restart      = !no_reference && failed && (fail_next >= meas_fail_limit);

  // PATH
  logic signed [31:0] path_x;
  logic signed [31:0] path_y;
  logic signed [31:0] reference_path_x;
  logic signed [31:0] reference_path_y;
  logic signed [31:0] measured_path_x;
  logic signed [31:0] measured_path_y;
  if (LINE_SAMPLES <= 2048) begin : g_measured_path
  assign measured_path_x = reference_path_x + 32'($signed(meas_x));
  assign measured_path_y = reference_path_y + 32'($signed(meas_y));
  end
  // SEQUENCE
  logic [5:1] phase;
  if (LINE_SAMPLES <= 2048) begin : g_sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[4:1], meas_done && busy};
    end
  end
  end
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count       <= '0;
      path_x           <= '0;
      path_y           <= '0;
      reference_path_x <= '0;
      reference_path_y <= '0;
      reference_take   <= 1'b0;
    end else begin
      reference_take <= 1'b0;
      if (meas_done && busy) begin
        reference_take <= !failed || no_reference || restart;
        if (no_reference) begin
          reference_path_x <= path_x;
          reference_path_y <= path_y;
        end else if (restart) begin
          fail_count       <= '0;
          path_x           <= '0;
          path_y           <= '0;
          reference_path_x <= '0;
          reference_path_y <= '0;
        end else if (failed) begin
          fail_count <= fail_next;
        end else begin
          fail_count       <= '0;
          path_x           <= measured_path_x;
          path_y           <= measured_path_y;
          reference_path_x <= measured_path_x;
          reference_path_y <= measured_path_y;
        end
      end
    end
  end

  // FILTER
  // F carries 8 fraction bits, and the step is formed in 41 bits so that it never wraps
  logic signed [39:0] filter_x;
  logic signed [39:0] filter_y;
  logic signed [40:0] step_x;
  logic signed [40:0] step_y;
  if (LINE_SAMPLES <= 2048) begin : g_filter
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_x <= '0;
      filter_y <= '0;
      step_x   <= '0;
      step_y   <= '0;
    end else begin
      if (meas_done && busy && restart) begin
        filter_x <= '0;
        filter_y <= '0;
      end
      if (phase[1]) begin
        step_x <= 41'($signed({path_x, 8'd0})) - 41'(filter_x);
        step_y <= 41'($signed({path_y, 8'd0})) - 41'(filter_y);
      end
      if (phase[2]) begin
        step_x <= step_x >>> meas_smooth_shift;
        step_y <= step_y >>> meas_smooth_shift;
      end
      if (phase[3] && meas_first_pass) begin
        filter_x <= 40'(41'(filter_x) + step_x);
        filter_y <= 40'(41'(filter_y) + step_y);
      end
    end
  end
  end
  // CORRECTION
  logic signed [32:0] offset_x;
  logic signed [32:0] offset_y;
  if (LINE_SAMPLES <= 2048) begin : g_correction
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_x  <= '0;
      offset_y  <= '0;
      corr_x    <= '0;
      corr_y    <= '0;
      corr_load <= 1'b0;
    end else begin
      corr_load <= phase[5];
      if (phase[4]) begin
        offset_x <= 33'($signed(filter_x[39:8])) - 33'(path_x);
        offset_y <= 33'($signed(filter_y[39:8])) - 33'(path_y);
      end
      if (phase[5]) begin
        if (offset_x > 33'sd1536) begin
          corr_x <= 16'sd1536;
        end else if (offset_x < -33'sd1536) begin
          corr_x <= -16'sd1536;
        end else begin
          corr_x <= offset_x[15:0];
        end
        if (offset_y > 33'sd96) begin
          corr_y <= 16'sd96;
        end else if (offset_y < -33'sd96) begin
          corr_y <= -16'sd96;
        end else begin
          corr_y <= offset_y[15:0];
        end
      end
    end
  end
  end
  assign rec_corr_x = corr_x;
  assign rec_corr_y = corr_y;

  // RECORD
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_write       <= 1'b0;
      rec_frame       <= '0;
      rec_flags       <= '0;
      rec_meas_x      <= '0;
      rec_meas_y      <= '0;
      rec_latency     <= '0;
      reference_clear <= 1'b0;
    end else begin
      rec_write       <= abort || corr_load;
      reference_clear <= abort;
      if (abort) begin
        rec_frame   <= frame_number;
        rec_flags   <= '0;
        rec_meas_x  <= '0;
        rec_meas_y  <= '0;
        rec_latency <= '0;
        rec_flags[INVALID]    <= 1'b1;
        rec_flags[ABORTED]    <= 1'b1;
        rec_flags[FIRST_PASS] <= frame_first_pass;
        rec_flags[STAB_EN]    <= frame_stab_en;
      end else if (meas_done && busy) begin
        rec_flags <= '0;
        rec_flags[INVALID]      <= !valid;
        rec_flags[NO_REFERENCE] <= no_reference;
        rec_flags[LIMIT_X]      <= !no_reference && limit_x;
        rec_flags[LIMIT_Y]      <= !no_reference && limit_y;
        rec_flags[WEAK]         <= !no_reference && weak_peak;
        rec_flags[RESTART]      <= restart;
        rec_flags[FIRST_PASS]   <= meas_first_pass;
        rec_flags[STAB_EN]      <= meas_stab_en;
        rec_meas_x <= valid ? meas_x : 16'd0;
        rec_meas_y <= valid ? meas_y : 16'd0;
      end else if (phase[5]) begin
        rec_flags[CLAMP_X] <= (offset_x > 33'sd1536) || (offset_x < -33'sd1536);
        rec_flags[CLAMP_Y] <= (offset_y > 33'sd96) || (offset_y < -33'sd96);
      end else if (corr_load) begin
        rec_frame   <= meas_number;
        rec_latency <= {3'd0, latency};
      end
    end
  end

  // SPLIT SUMS AT 4K
  // At 4K every wide sum of the smoother takes two cycles, the low half and its carry first, because a whole carry
  // chain left too little slack on the wider die. The correlator raises meas_done two cycles after the measurement
  // at 4K, so the measured path's halves are ready by then. The 2K logic stays unindented in the blocks above,
  // because the 2K netlist carries its source positions.
  if (LINE_SAMPLES > 2048) begin : g_split_sums
    logic        [8:1]  split_phase;     // step low and high, shift, filter low and high, offset low and high, clamp
    logic        [16:0] measured_low_x;
    logic        [16:0] measured_low_y;
    logic signed [40:0] step_minuend_x;
    logic signed [40:0] step_minuend_y;
    logic signed [40:0] step_subtrahend_x;
    logic signed [40:0] step_subtrahend_y;
    logic signed [32:0] offset_minuend_x;
    logic signed [32:0] offset_minuend_y;
    logic signed [32:0] offset_subtrahend_x;
    logic signed [32:0] offset_subtrahend_y;
    logic               step_carry_x;
    logic               step_carry_y;
    logic               filter_carry_x;
    logic               filter_carry_y;
    logic               offset_carry_x;
    logic               offset_carry_y;
    logic               filter_update;

    // MEASURED PATH
    always_ff @(posedge gated_clk) begin
      measured_low_x  <= {1'b0, reference_path_x[15:0]} + {1'b0, meas_x};
      measured_low_y  <= {1'b0, reference_path_y[15:0]} + {1'b0, meas_y};
      measured_path_x <= {reference_path_x[31:16] + {16{meas_x[15]}} + 16'(measured_low_x[16]), measured_low_x[15:0]};
      measured_path_y <= {reference_path_y[31:16] + {16{meas_y[15]}} + 16'(measured_low_y[16]), measured_low_y[15:0]};
    end

    // SEQUENCE
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        split_phase <= '0;
      end else begin
        split_phase <= {split_phase[7:1], meas_done && busy};
      end
    end

    assign phase = {split_phase[8], split_phase[6], split_phase[4], split_phase[3], split_phase[1]};

    // FILTER
    assign step_minuend_x      = 41'($signed({path_x, 8'd0}));
    assign step_minuend_y      = 41'($signed({path_y, 8'd0}));
    assign step_subtrahend_x   = 41'(filter_x);
    assign step_subtrahend_y   = 41'(filter_y);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        filter_x       <= '0;
        filter_y       <= '0;
        step_x         <= '0;
        step_y         <= '0;
        step_carry_x   <= 1'b0;
        step_carry_y   <= 1'b0;
        filter_carry_x <= 1'b0;
        filter_carry_y <= 1'b0;
        filter_update  <= 1'b0;
      end else begin
        if (meas_done && busy && restart) begin
          filter_x <= '0;
          filter_y <= '0;
        end
        if (split_phase[1]) begin
          {step_carry_x, step_x[20:0]} <= {1'b0, step_minuend_x[20:0]} + {1'b0, ~step_subtrahend_x[20:0]} + 22'd1;
          {step_carry_y, step_y[20:0]} <= {1'b0, step_minuend_y[20:0]} + {1'b0, ~step_subtrahend_y[20:0]} + 22'd1;
        end
        if (split_phase[2]) begin
          step_x[40:21] <= step_minuend_x[40:21] + ~step_subtrahend_x[40:21] + 20'(step_carry_x);
          step_y[40:21] <= step_minuend_y[40:21] + ~step_subtrahend_y[40:21] + 20'(step_carry_y);
        end
        if (split_phase[3]) begin
          step_x <= step_x >>> meas_smooth_shift;
          step_y <= step_y >>> meas_smooth_shift;
        end
        if (split_phase[4]) begin
          filter_update <= meas_first_pass;
          if (meas_first_pass) begin
            {filter_carry_x, filter_x[19:0]} <= {1'b0, filter_x[19:0]} + {1'b0, step_x[19:0]};
            {filter_carry_y, filter_y[19:0]} <= {1'b0, filter_y[19:0]} + {1'b0, step_y[19:0]};
          end
        end
        if (split_phase[5] && filter_update) begin
          filter_x[39:20] <= filter_x[39:20] + step_x[39:20] + 20'(filter_carry_x);
          filter_y[39:20] <= filter_y[39:20] + step_y[39:20] + 20'(filter_carry_y);
        end
      end
    end

    // CORRECTION
    assign offset_minuend_x    = 33'($signed(filter_x[39:8]));
    assign offset_minuend_y    = 33'($signed(filter_y[39:8]));
    assign offset_subtrahend_x = 33'(path_x);
    assign offset_subtrahend_y = 33'(path_y);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_x       <= '0;
        offset_y       <= '0;
        offset_carry_x <= 1'b0;
        offset_carry_y <= 1'b0;
        corr_x         <= '0;
        corr_y         <= '0;
        corr_load      <= 1'b0;
      end else begin
        corr_load <= split_phase[8];
        if (split_phase[6]) begin
          {offset_carry_x, offset_x[16:0]} <= {1'b0, offset_minuend_x[16:0]} + {1'b0, ~offset_subtrahend_x[16:0]} + 18'd1;
          {offset_carry_y, offset_y[16:0]} <= {1'b0, offset_minuend_y[16:0]} + {1'b0, ~offset_subtrahend_y[16:0]} + 18'd1;
        end
        if (split_phase[7]) begin
          offset_x[32:17] <= offset_minuend_x[32:17] + ~offset_subtrahend_x[32:17] + 16'(offset_carry_x);
          offset_y[32:17] <= offset_minuend_y[32:17] + ~offset_subtrahend_y[32:17] + 16'(offset_carry_y);
        end
        if (split_phase[8]) begin
          if (offset_x > 33'sd1536) begin
            corr_x <= 16'sd1536;
          end else if (offset_x < -33'sd1536) begin
            corr_x <= -16'sd1536;
          end else begin
            corr_x <= offset_x[15:0];
          end
          if (offset_y > 33'sd96) begin
            corr_y <= 16'sd96;
          end else if (offset_y < -33'sd96) begin
            corr_y <= -16'sd96;
          end else begin
            corr_y <= offset_y[15:0];
          end
        end
      end
    end
  end

endmodule
