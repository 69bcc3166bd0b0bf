// Profile correlator with peak search and subpixel fit.
module stab_corr #(
  parameter  int LANES        = 4,
  parameter  int LINE_SAMPLES = 2048,
  localparam int ENTRY_BITS   = $clog2(LINE_SAMPLES) + 16,    // a vertical entry sums up to one line
  localparam int PASSES       = (49 + LANES - 1) / LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  band_done,
  input  logic [2:0]            cfg_band_log,
  input  logic [3:0]            cfg_v_wlog,
  input  logic                  reference_match,
  input  logic [ENTRY_BITS-1:0] frame_read_data,
  input  logic [ENTRY_BITS-1:0] reference_read_data,
  output logic                  cur_read,
  output logic [8:0]            cur_address,
  output logic                  ref_read,
  output logic [8:0]            ref_address,
  output logic                  meas_done,
  output logic [15:0]           meas_x,
  output logic [15:0]           meas_y,
  output logic                  limit_x,
  output logic                  limit_y,
  output logic                  weak_peak
);

  // CLOCK GATE
  // The gate stays open during reset, so the flops behind it take their reset state even without a reset edge
  logic busy;
  logic gated_clk;

  stab_clock_gate u_gate (
    .clk         (clk),
    .enable      (band_done | busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (meas_done) begin
      busy <= 1'b0;
    end else if (band_done) begin
      busy <= 1'b1;
    end
  end

  // PASS SEQUENCER
  // A pass reads the current profile from one entry before its first lag,
  // so that the first difference has its predecessor, and the reference
  // from LANES entries before 0, so that the lanes fill with zero products.
  logic              issuing;
  logic              axis;                 // 0 horizontal, 1 vertical
  logic [3:0]        pass;
  logic signed [9:0] pass_base;
  logic signed [9:0] cur_index;
  logic signed [9:0] ref_index;
  logic        [9:0] last_index;
  logic              pass_end;
  logic              cur_in;
  logic              ref_in;

  assign last_index = axis ? (10'd1 << cfg_band_log) - 10'd1 : 10'd255;
  assign pass_end   = ref_index == $signed(last_index);
  assign cur_in     = !cur_index[9] && (cur_index <= $signed(last_index));
  assign ref_in     = !ref_index[9] && (ref_index <= $signed(last_index));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing   <= 1'b0;
      axis      <= 1'b0;
      pass      <= '0;
      pass_base <= -10'sd25;
      cur_index <= -10'sd25;
      ref_index <= -10'(LANES);
    end else if (band_done) begin
      issuing   <= 1'b1;
      axis      <= 1'b0;
      pass      <= '0;
      pass_base <= -10'sd25;
      cur_index <= -10'sd25;
      ref_index <= -10'(LANES);
    end else if (issuing) begin
      if (pass_end) begin
        ref_index <= -10'(LANES);
        if (pass == 4'(PASSES - 1)) begin
          pass      <= '0;
          pass_base <= -10'sd25;
          cur_index <= -10'sd25;
          axis      <= 1'b1;
          issuing   <= !axis;
        end else begin
          pass      <= pass + 4'd1;
          pass_base <= pass_base + 10'(LANES);
          cur_index <= pass_base + 10'(LANES);
        end
      end else begin
        cur_index <= cur_index + 10'sd1;
        ref_index <= ref_index + 10'sd1;
      end
    end
  end

  assign cur_read    = issuing && cur_in;
  assign cur_address = {axis, cur_index[7:0]};
  assign ref_read    = issuing && ref_in && reference_match;
  assign ref_address = {axis, ref_index[7:0]};

  // ITEM TOKENS
  localparam int END_STAGES = LINE_SAMPLES > 2048 ? 10 : 8;   // 4K conditioning and pair products add two stages
  logic [3:1] cur_in_pipe;
  logic [3:1] cur_first_pipe;
  logic [3:1] ref_in_pipe;
  logic [3:1] ref_first_pipe;
  logic [4:1] axis_pipe;
  logic [8:1] load_pipe;
  logic [END_STAGES:1] end_pipe;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_in_pipe    <= '0;
      cur_first_pipe <= '0;
      ref_in_pipe    <= '0;
      ref_first_pipe <= '0;
      axis_pipe      <= '0;
      load_pipe      <= '0;
      end_pipe       <= '0;
    end else begin
      cur_in_pipe    <= {cur_in_pipe[2:1], cur_read};
      cur_first_pipe <= {cur_first_pipe[2:1], cur_index == 10'sd0};
      ref_in_pipe    <= {ref_in_pipe[2:1], ref_read};
      ref_first_pipe <= {ref_first_pipe[2:1], ref_index == 10'sd0};
      axis_pipe      <= {axis_pipe[3:1], axis};
      load_pipe      <= {load_pipe[7:1], issuing && (ref_index == 10'sd0)};
      end_pipe       <= {end_pipe[END_STAGES-1:1], issuing && pass_end};
    end
  end

  // ENTRY REGISTERS
  // The selected read data is registered next to the subtractors, because the capture flops sit at the profile
  // memories and the subtraction does not fit after the wire in one period
  logic [ENTRY_BITS-1:0] cur_entry;
  logic [ENTRY_BITS-1:0] ref_entry;
  logic [ENTRY_BITS-1:0] cur_previous;
  logic [ENTRY_BITS-1:0] ref_previous;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_entry    <= '0;
      ref_entry    <= '0;
      cur_previous <= '0;
      ref_previous <= '0;
    end else begin
      cur_entry    <= cur_in_pipe[2] ? frame_read_data : '0;
      ref_entry    <= ref_in_pipe[2] ? reference_read_data : '0;
      cur_previous <= cur_entry;
      ref_previous <= ref_entry;
    end
  end

  // FIRST DIFFERENCES
  logic signed [ENTRY_BITS:0] cur_difference;
  logic signed [ENTRY_BITS:0] ref_difference;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_difference <= '0;
      ref_difference <= '0;
    end else begin
      cur_difference <= (cur_in_pipe[3] && !cur_first_pipe[3]) ? $signed({1'b0, cur_entry}) - $signed({1'b0, cur_previous}) : '0;
      ref_difference <= (ref_in_pipe[3] && !ref_first_pipe[3]) ? $signed({1'b0, ref_entry}) - $signed({1'b0, ref_previous}) : '0;
    end
  end

  // SHIFT AND SATURATE
  logic [3:0]                 shift;
  logic signed [ENTRY_BITS:0] cur_shifted;
  logic signed [ENTRY_BITS:0] ref_shifted;
  logic signed [15:0]         cur_conditioned;
  logic signed [15:0]         ref_conditioned;

  assign shift       = axis_pipe[4] ? cfg_v_wlog : {1'b0, cfg_band_log};
  assign cur_shifted = cur_difference >>> shift;
  assign ref_shifted = ref_difference >>> shift;
  if (LINE_SAMPLES <= 2048) begin : g_saturation
  always_comb begin
    if (cur_shifted > (ENTRY_BITS + 1)'(32767)) begin
      cur_conditioned = 16'sh7fff;
    end else if (cur_shifted < -(ENTRY_BITS + 1)'(32768)) begin
      cur_conditioned = -16'sh8000;
    end else begin
      cur_conditioned = cur_shifted[15:0];
    end
    if (ref_shifted > (ENTRY_BITS + 1)'(32767)) begin
      ref_conditioned = 16'sh7fff;
    end else if (ref_shifted < -(ENTRY_BITS + 1)'(32768)) begin
      ref_conditioned = -16'sh8000;
    end else begin
      ref_conditioned = ref_shifted[15:0];
    end
  end
  end

  // LANES
  // The reference entry is broadcast and the current entries pass along a window, so lane k takes j and j + L0 + k
  logic signed [LANES-1:0][15:0] window;
  logic signed [LANES-1:0][15:0] ref_broadcast;   // one copy per lane
  logic signed [LANES-1:0][39:0] lane_score;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window[LANES-2:0], cur_conditioned};
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    // Each lane has its own copy of the reference, because one register cannot drive the multipliers of every lane
    // within a period. The keep stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        ref_broadcast[k] <= '0;
      end else begin
        ref_broadcast[k] <= ref_conditioned;
      end
    end

    stab_corr_lane #(.LINE_SAMPLES (LINE_SAMPLES)) u_lane (
      .clk       (gated_clk),
      .reference (ref_broadcast[k]),
      .current   (window[LANES-1-k]),
      .load      (load_pipe[8]),
      .score     (lane_score[k])
    );
  end

  // SCORE READOUT
  // The sums hold for LANES + 1 cycles after a pass, because the next pass
  // starts with LANES zero products, so they are read one lane per cycle.
  logic                     reading;
  logic [2:0]               read_lane;
  logic signed [6:0]        lag;
  logic                     score_valid;
  logic signed [39:0]       score_value;
  logic signed [6:0]        score_lag;
  if (LINE_SAMPLES <= 2048) begin : g_readout
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      read_lane   <= '0;
      lag         <= -7'sd24;
      score_valid <= 1'b0;
      score_value <= '0;
      score_lag   <= '0;
    end else begin
      score_valid <= reading;
      score_value <= lane_score[read_lane];
      score_lag   <= lag;
      if (end_pipe[END_STAGES]) begin
        reading   <= 1'b1;
        read_lane <= '0;
      end else if (reading) begin
        read_lane <= read_lane + 3'd1;
        if (read_lane == 3'(LANES - 1)) begin
          reading <= 1'b0;
        end
        if ((read_lane == 3'(LANES - 1)) && (lag >= 7'sd24)) begin
          lag <= -7'sd24;
        end else begin
          lag <= lag + 7'sd1;
        end
      end
    end
  end
  end
  // PEAK SEARCH
  // Scores arrive in lag order, so a strict compare keeps the lowest lag on a tie
  logic signed [39:0] best;
  logic signed [39:0] minus;
  logic signed [39:0] plus;
  logic signed [39:0] previous;
  logic signed [5:0]  best_lag;
  logic               take_plus;
  logic               axis_done;
  if (LINE_SAMPLES <= 2048) begin : g_peak_search
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best      <= '0;
      minus     <= '0;
      plus      <= '0;
      previous  <= '0;
      best_lag  <= '0;
      take_plus <= 1'b0;
      axis_done <= 1'b0;
    end else begin
      axis_done <= score_valid && (score_lag == 7'sd24);
      if (score_valid && (score_lag <= 7'sd24)) begin
        previous <= score_value;
        if ((score_lag == -7'sd24) || (score_value > best)) begin
          best      <= score_value;
          minus     <= previous;
          best_lag  <= score_lag[5:0];
          take_plus <= 1'b1;
        end else if (take_plus) begin
          plus      <= score_value;
          take_plus <= 1'b0;
        end
      end
    end
  end
  end
  // SUBPIXEL FIT
  logic              divide_y;
  logic              divide_done;
  logic signed [6:0] quotient;

  stab_divider #(.LINE_SAMPLES (LINE_SAMPLES)) u_divider (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (axis_done),
    .best     (best),
    .minus    (minus),
    .plus     (plus),
    .done     (divide_done),
    .quotient (quotient)
  );

  // RESULTS
  logic [15:0] displacement;
  logic        at_limit;
  logic        weak_x;
  logic        weak_y;

  assign displacement = {{4{best_lag[5]}}, best_lag, 6'd0} + 16'($signed(quotient));
  assign at_limit     = (best_lag == 6'sd24) || (best_lag == -6'sd24);
  assign weak_peak    = weak_x || weak_y;
  if (LINE_SAMPLES <= 2048) begin : g_results
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_y  <= 1'b0;
      meas_done <= 1'b0;
      meas_x    <= '0;
      meas_y    <= '0;
      limit_x   <= 1'b0;
      limit_y   <= 1'b0;
      weak_x    <= 1'b0;
      weak_y    <= 1'b0;
    end else begin
      meas_done <= divide_done && divide_y;
      if (divide_done) begin
        divide_y <= !divide_y;
      end
      if (divide_done && !divide_y) begin
        meas_x  <= displacement;
        limit_x <= at_limit;
        weak_x  <= (best <= 40'sd0);
      end
      if (divide_done && divide_y) begin
        meas_y  <= displacement;
        limit_y <= at_limit;
        weak_y  <= (best <= 40'sd0);
      end
    end
  end
  end
  // CONDITIONING REGISTER
  // At 4K the shifted differences are registered before the saturation, because the shift select, the shift and the
  // saturation do not fit in one period ahead of the lane copies of the reference. The end token and each lane's load
  // take this stage and the lanes' pair-product stage to match. The 2K saturation stays unindented in g_saturation, because the 2K netlist carries
  // its source positions and is held byte for byte to release 1.4.1's.
  if (LINE_SAMPLES > 2048) begin : g_scaled_saturation
    logic signed [ENTRY_BITS:0] cur_scaled;
    logic signed [ENTRY_BITS:0] ref_scaled;

    always_ff @(posedge gated_clk) begin
      cur_scaled <= cur_shifted;
      ref_scaled <= ref_shifted;
    end

    always_comb begin
      if (cur_scaled > (ENTRY_BITS + 1)'(32767)) begin
        cur_conditioned = 16'sh7fff;
      end else if (cur_scaled < -(ENTRY_BITS + 1)'(32768)) begin
        cur_conditioned = -16'sh8000;
      end else begin
        cur_conditioned = cur_scaled[15:0];
      end
      if (ref_scaled > (ENTRY_BITS + 1)'(32767)) begin
        ref_conditioned = 16'sh7fff;
      end else if (ref_scaled < -(ENTRY_BITS + 1)'(32768)) begin
        ref_conditioned = -16'sh8000;
      end else begin
        ref_conditioned = ref_scaled[15:0];
      end
    end
  end

  // SPLIT PEAK COMPARE AT 4K
  // At 4K the lane sum read is registered once more (next_score) and compared a cycle ahead, in 20-bit halves, with
  // both values that can be the best when it arrives: the score in score_value, should that be taken, and the best
  // before it. The halves are registered, so the compare no longer drives the selects of best, minus and best_lag in
  // the same cycle, and the lane select no longer feeds the compare.
  if (LINE_SAMPLES > 2048) begin : g_split_compare
    logic signed [39:0] next_score;
    logic               next_valid;
    logic signed [6:0]  next_lag;
    logic               previous_high_above;
    logic               previous_high_equal;
    logic               previous_low_above;
    logic               best_high_above;
    logic               best_high_equal;
    logic               best_low_above;
    logic               took_previous;
    logic               above;
    logic               take;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        reading     <= 1'b0;
        read_lane   <= '0;
        lag         <= -7'sd24;
        next_valid  <= 1'b0;
        next_score  <= '0;
        next_lag    <= '0;
        score_valid <= 1'b0;
        score_value <= '0;
        score_lag   <= '0;
      end else begin
        next_valid  <= reading;
        next_score  <= lane_score[read_lane];
        next_lag    <= lag;
        score_valid <= next_valid;
        score_value <= next_score;
        score_lag   <= next_lag;
        if (end_pipe[END_STAGES]) begin
          reading   <= 1'b1;
          read_lane <= '0;
        end else if (reading) begin
          read_lane <= read_lane + 3'd1;
          if (read_lane == 3'(LANES - 1)) begin
            reading <= 1'b0;
          end
          if ((read_lane == 3'(LANES - 1)) && (lag >= 7'sd24)) begin
            lag <= -7'sd24;
          end else begin
            lag <= lag + 7'sd1;
          end
        end
      end
    end

    assign above      = took_previous ? previous_high_above || (previous_high_equal && previous_low_above)
                                      : best_high_above || (best_high_equal && best_low_above);
    assign take       = score_valid && (score_lag <= 7'sd24) && ((score_lag == -7'sd24) || above);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_high_above <= 1'b0;
        previous_high_equal <= 1'b0;
        previous_low_above  <= 1'b0;
        best_high_above     <= 1'b0;
        best_high_equal     <= 1'b0;
        best_low_above      <= 1'b0;
        took_previous       <= 1'b0;
      end else begin
        previous_high_above <= $signed(next_score[39:20]) > $signed(score_value[39:20]);
        previous_high_equal <= next_score[39:20] == score_value[39:20];
        previous_low_above  <= next_score[19:0] > score_value[19:0];
        best_high_above     <= $signed(next_score[39:20]) > $signed(best[39:20]);
        best_high_equal     <= next_score[39:20] == best[39:20];
        best_low_above      <= next_score[19:0] > best[19:0];
        took_previous       <= take;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        best      <= '0;
        minus     <= '0;
        plus      <= '0;
        previous  <= '0;
        best_lag  <= '0;
        take_plus <= 1'b0;
        axis_done <= 1'b0;
      end else begin
        axis_done <= score_valid && (score_lag == 7'sd24);
        if (score_valid && (score_lag <= 7'sd24)) begin
          previous <= score_value;
          if (take) begin
            best      <= score_value;
            minus     <= previous;
            best_lag  <= score_lag[5:0];
            take_plus <= 1'b1;
          end else if (take_plus) begin
            plus      <= score_value;
            take_plus <= 1'b0;
          end
        end
      end
    end
  end

  // HELD PEAK AT 4K
  // The 4K divider takes 27 cycles, by which time the first vertical scores of a 16-line band can replace the peak, so
  // the peak's lag and sign are held when the division starts. meas_done rises two cycles after meas_y, which gives
  // the smoother's split sum of the measured path its two cycles.
  if (LINE_SAMPLES > 2048) begin : g_held_peak
    logic signed [5:0] fit_lag;
    logic              fit_weak;
    logic [15:0]       fit_displacement;
    logic              fit_at_limit;
    logic [2:1]        done_pipe;

    assign fit_displacement = {{4{fit_lag[5]}}, fit_lag, 6'd0} + 16'($signed(quotient));
    assign fit_at_limit     = (fit_lag == 6'sd24) || (fit_lag == -6'sd24);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        divide_y  <= 1'b0;
        meas_done <= 1'b0;
        done_pipe <= '0;
        fit_lag   <= '0;
        fit_weak  <= 1'b0;
        meas_x    <= '0;
        meas_y    <= '0;
        limit_x   <= 1'b0;
        limit_y   <= 1'b0;
        weak_x    <= 1'b0;
        weak_y    <= 1'b0;
      end else begin
        done_pipe <= {done_pipe[1], divide_done && divide_y};
        meas_done <= done_pipe[2];
        if (axis_done) begin
          fit_lag  <= best_lag;
          fit_weak <= (best <= 40'sd0);
        end
        if (divide_done) begin
          divide_y <= !divide_y;
        end
        if (divide_done && !divide_y) begin
          meas_x  <= fit_displacement;
          limit_x <= fit_at_limit;
          weak_x  <= fit_weak;
        end
        if (divide_done && divide_y) begin
          meas_y  <= fit_displacement;
          limit_y <= fit_at_limit;
          weak_y  <= fit_weak;
        end
      end
    end
  end

endmodule
