// Body of the stabilizer top, shared by the 2K and 4K levels.
  localparam int COLUMN_BITS = $clog2(LINE_SAMPLES);
  localparam int ENTRY_BITS  = COLUMN_BITS + 16;     // a vertical profile entry sums one line window

  // RESETS
  logic px_rst_n;
  logic meta_rst_n;

  stab_reset_sync u_px_reset (
    .clk       (clk_px),
    .rst_n_raw (rst_px_n),
    .scan_mode (scan_mode),
    .rst_n     (px_rst_n)
  );

  stab_reset_sync u_meta_reset (
    .clk       (clk_meta),
    .rst_n_raw (rst_meta_n),
    .scan_mode (scan_mode),
    .rst_n     (meta_rst_n)
  );

  // Scan insertion connects the chains
  assign scan_out = 8'd0;

  // PACKET DECODER
  logic                   s_valid;
  logic                   s_sol;
  logic                   s_sof;
  logic [COLUMN_BITS-1:0] s_x;
  logic [COLUMN_BITS-1:0] s_y;
  logic [15:0]            s_data;
  logic                   cfg_stab_en;
  logic                   cfg_first_pass;
  logic [2:0]             cfg_band_log;
  logic [COLUMN_BITS-1:0] cfg_pic_lines;
  logic [COLUMN_BITS-1:0] cfg_h_x0;
  logic [COLUMN_BITS-1:0] cfg_v_x0;
  logic [3:0]             cfg_v_wlog;
  logic [2:0]             cfg_smooth_shift;
  logic [3:0]             cfg_fail_limit;
  logic [15:0]            frame_count;
  logic [15:0]            pkt_error_count;

  stab_pkt #(
    .LINE_SAMPLES (LINE_SAMPLES)
  ) u_pkt (
    .clk              (clk_px),
    .rst_n            (px_rst_n),
    .scan_en          (scan_en),
    .px_in_valid      (px_in_valid),
    .px_in_sol        (px_in_sol),
    .px_in_sof        (px_in_sof),
    .px_in_data       (px_in_data),
    .s_valid          (s_valid),
    .s_sol            (s_sol),
    .s_sof            (s_sof),
    .s_x              (s_x),
    .s_y              (s_y),
    .s_data           (s_data),
    .cfg_stab_en      (cfg_stab_en),
    .cfg_first_pass   (cfg_first_pass),
    .cfg_band_log     (cfg_band_log),
    .cfg_pic_lines    (cfg_pic_lines),
    .cfg_h_x0         (cfg_h_x0),
    .cfg_v_x0         (cfg_v_x0),
    .cfg_v_wlog       (cfg_v_wlog),
    .cfg_smooth_shift (cfg_smooth_shift),
    .cfg_fail_limit   (cfg_fail_limit),
    .frame_count      (frame_count),
    .pkt_error_count  (pkt_error_count)
  );

  // PROJECTION ACCUMULATOR
  logic [ENTRY_BITS-1:0] frame_read_data;
  logic [ENTRY_BITS-1:0] reference_read_data;
  logic [1:0][ENTRY_BITS-1:0] spare_read_data;
  logic                  acc_read;
  logic                  spare_read;
  logic [7:0]            acc_read_address;
  logic                  acc_write;
  logic                  spare_write;
  logic                  frame_write;
  logic [8:0]            acc_write_address;
  logic [ENTRY_BITS-1:0] acc_write_data;
  logic                  band_last;
  logic                  band_done;
  logic                  meas_busy;

  stab_accum #(
    .LINE_SAMPLES (LINE_SAMPLES)
  ) u_accum (
    .clk               (clk_px),
    .rst_n             (px_rst_n),
    .scan_en           (scan_en),
    .s_valid           (s_valid),
    .s_sof             (s_sof),
    .s_x               (s_x),
    .s_y               (s_y),
    .s_data            (s_data),
    .cfg_band_log      (cfg_band_log),
    .cfg_h_x0          (cfg_h_x0),
    .cfg_v_x0          (cfg_v_x0),
    .cfg_v_wlog        (cfg_v_wlog),
    .meas_busy         (meas_busy),
    .frame_read_data   (frame_read_data),
    .spare_read_data   (spare_read_data),
    .acc_read          (acc_read),
    .spare_read        (spare_read),
    .acc_read_address  (acc_read_address),
    .acc_write         (acc_write),
    .spare_write       (spare_write),
    .frame_write       (frame_write),
    .acc_write_address (acc_write_address),
    .acc_write_data    (acc_write_data),
    .band_last         (band_last),
    .band_done         (band_done)
  );

  // PROFILE MEMORIES
  logic       cur_read;
  logic [8:0] cur_address;
  logic       ref_read;
  logic [8:0] ref_address;
  logic       reference_take;
  logic       reference_clear;
  logic       reference_match;
  logic [2:0] meas_band_log;
  logic [3:0] meas_v_wlog;

  stab_profile_store #(
    .LINE_SAMPLES (LINE_SAMPLES)
  ) u_profile (
    .clk                 (clk_px),
    .rst_n               (px_rst_n),
    .scan_en             (scan_en),
    .s_sof               (s_sof),
    .meas_busy           (meas_busy),
    .band_done           (band_done),
    .cfg_band_log        (cfg_band_log),
    .cfg_h_x0            (cfg_h_x0),
    .cfg_v_x0            (cfg_v_x0),
    .cfg_v_wlog          (cfg_v_wlog),
    .acc_read            (acc_read),
    .spare_read          (spare_read),
    .acc_read_address    (acc_read_address),
    .acc_write           (acc_write),
    .spare_write         (spare_write),
    .frame_write         (frame_write),
    .acc_write_address   (acc_write_address),
    .acc_write_data      (acc_write_data),
    .cur_read            (cur_read),
    .cur_address         (cur_address),
    .ref_read            (ref_read),
    .ref_address         (ref_address),
    .reference_take      (reference_take),
    .reference_clear     (reference_clear),
    .frame_read_data     (frame_read_data),
    .reference_read_data (reference_read_data),
    .spare_read_data     (spare_read_data),
    .meas_band_log       (meas_band_log),
    .meas_v_wlog         (meas_v_wlog),
    .reference_match     (reference_match)
  );

  // CORRELATOR
  logic        meas_done;
  logic [15:0] meas_x;
  logic [15:0] meas_y;
  logic        limit_x;
  logic        limit_y;
  logic        weak_peak;

  stab_corr #(
    .LANES        (LANES),
    .LINE_SAMPLES (LINE_SAMPLES)
  ) u_corr (
    .clk                 (clk_px),
    .rst_n               (px_rst_n),
    .scan_en             (scan_en),
    .band_done           (band_done),
    .cfg_band_log        (meas_band_log),
    .cfg_v_wlog          (meas_v_wlog),
    .reference_match     (reference_match),
    .frame_read_data     (frame_read_data),
    .reference_read_data (reference_read_data),
    .cur_read            (cur_read),
    .cur_address         (cur_address),
    .ref_read            (ref_read),
    .ref_address         (ref_address),
    .meas_done           (meas_done),
    .meas_x              (meas_x),
    .meas_y              (meas_y),
    .limit_x             (limit_x),
    .limit_y             (limit_y),
    .weak_peak           (weak_peak)
  );

  // PATH SMOOTHER
  logic        corr_load;
  logic [15:0] corr_x;
  logic [15:0] corr_y;
  logic        rec_write;
  logic [15:0] rec_frame;
  logic [15:0] rec_flags;
  logic [15:0] rec_meas_x;
  logic [15:0] rec_meas_y;
  logic [15:0] rec_corr_x;
  logic [15:0] rec_corr_y;
  logic [15:0] rec_latency;

  stab_smooth #(.LINE_SAMPLES (LINE_SAMPLES)) u_smooth (
    .clk              (clk_px),
    .rst_n            (px_rst_n),
    .scan_en          (scan_en),
    .s_sof            (s_sof),
    .frame_count      (frame_count),
    .cfg_stab_en      (cfg_stab_en),
    .cfg_first_pass   (cfg_first_pass),
    .cfg_smooth_shift (cfg_smooth_shift),
    .cfg_fail_limit   (cfg_fail_limit),
    .band_last        (band_last),
    .band_done        (band_done),
    .reference_match  (reference_match),
    .meas_done        (meas_done),
    .meas_x           (meas_x),
    .meas_y           (meas_y),
    .limit_x          (limit_x),
    .limit_y          (limit_y),
    .weak_peak        (weak_peak),
    .reference_take   (reference_take),
    .reference_clear  (reference_clear),
    .meas_busy        (meas_busy),
    .corr_load        (corr_load),
    .corr_x           (corr_x),
    .corr_y           (corr_y),
    .rec_write        (rec_write),
    .rec_frame        (rec_frame),
    .rec_flags        (rec_flags),
    .rec_meas_x       (rec_meas_x),
    .rec_meas_y       (rec_meas_y),
    .rec_corr_x       (rec_corr_x),
    .rec_corr_y       (rec_corr_y),
    .rec_latency      (rec_latency)
  );

  // LINE BUFFER
  logic              load_identity;
  logic              load_pending;
  logic [255:0]      tap_data;
  logic [7:0]        tap_lane;
  logic              out_valid;
  logic              out_sol;
  logic              out_sof;
  logic signed [3:0] word_offset;
  logic signed [2:0] line_offset;

  stab_lbuf #(
    .LINE_SAMPLES (LINE_SAMPLES)
  ) u_lbuf (
    .clk           (clk_px),
    .rst_n         (px_rst_n),
    .scan_en       (scan_en),
    .s_valid       (s_valid),
    .s_sol         (s_sol),
    .s_sof         (s_sof),
    .s_x           (s_x),
    .s_data        (s_data),
    .cfg_stab_en   (cfg_stab_en),
    .cfg_band_log  (cfg_band_log),
    .cfg_pic_lines (cfg_pic_lines),
    .word_offset   (word_offset),
    .line_offset   (line_offset),
    .load_identity (load_identity),
    .load_pending  (load_pending),
    .tap_data      (tap_data),
    .tap_lane      (tap_lane),
    .out_valid     (out_valid),
    .out_sol       (out_sol),
    .out_sof       (out_sof)
  );

  // WARP ENGINE
  stab_warp #(.LINE_SAMPLES (LINE_SAMPLES)) u_warp (
    .clk           (clk_px),
    .rst_n         (px_rst_n),
    .scan_en       (scan_en),
    .corr_load     (corr_load),
    .corr_x        (corr_x),
    .corr_y        (corr_y),
    .load_identity (load_identity),
    .load_pending  (load_pending),
    .tap_data      (tap_data),
    .tap_lane      (tap_lane),
    .out_valid     (out_valid),
    .out_sol       (out_sol),
    .out_sof       (out_sof),
    .word_offset   (word_offset),
    .line_offset   (line_offset),
    .px_out_valid  (px_out_valid),
    .px_out_sol    (px_out_sol),
    .px_out_sof    (px_out_sof),
    .px_out_data   (px_out_data)
  );

  // METADATA BRIDGE
  stab_meta u_meta (
    .clk_px          (clk_px),
    .rst_px_n        (px_rst_n),
    .clk_meta        (clk_meta),
    .rst_meta_n      (meta_rst_n),
    .raw_rst_px_n    (rst_px_n),
    .raw_rst_meta_n  (rst_meta_n),
    .scan_en         (scan_en),
    .rec_write       (rec_write),
    .rec_frame       (rec_frame),
    .rec_flags       (rec_flags),
    .rec_meas_x      (rec_meas_x),
    .rec_meas_y      (rec_meas_y),
    .rec_corr_x      (rec_corr_x),
    .rec_corr_y      (rec_corr_y),
    .rec_latency     (rec_latency),
    .pkt_error_count (pkt_error_count),
    .meta_valid      (meta_valid),
    .meta_last       (meta_last),
    .meta_data       (meta_data),
    .meta_ready      (meta_ready)
  );
