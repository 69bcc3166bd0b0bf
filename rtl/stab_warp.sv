// Bicubic warp engine from the tap registers to the east output port.
module stab_warp #(parameter int LINE_SAMPLES = 2048) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              corr_load,
  input  logic [15:0]       corr_x,
  input  logic [15:0]       corr_y,
  input  logic              load_identity,
  input  logic              load_pending,
  input  logic [255:0]      tap_data,
  input  logic [7:0]        tap_lane,
  input  logic              out_valid,
  input  logic              out_sol,
  input  logic              out_sof,
  output logic signed [3:0] word_offset,
  output logic signed [2:0] line_offset,
  output logic              px_out_valid,
  output logic              px_out_sol,
  output logic              px_out_sof,
  output logic [15:0]       px_out_data
);

  localparam logic [39:0] IDENTITY = {10'd0, 10'd0, 10'd256, 10'd0};

  logic               weight_clk;
  logic               weight_busy;
  logic signed [3:0]  pending_word_offset;
  logic [1:0]         pending_lane_offset;
  logic signed [2:0]  pending_line_offset;
  logic [39:0]        pending_weights_x;
  logic [39:0]        pending_weights_y;
  logic [1:0]         lane_offset;
  logic [39:0]        weights_x;
  logic [39:0]        weights_y;
  logic signed [17:0] vert;
  logic signed [26:0] total;
  logic [15:0]        sample;

  // WEIGHT UNIT
  // The clock also runs during reset, so that the reset reaches the gated flops in a simulation that starts in reset
  stab_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (corr_load | weight_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  stab_weights #(.LINE_SAMPLES (LINE_SAMPLES)) u_weights (
    .clk         (weight_clk),
    .rst_n       (rst_n),
    .start       (corr_load),
    .corr_x      (corr_x),
    .corr_y      (corr_y),
    .busy        (weight_busy),
    .word_offset (pending_word_offset),
    .lane_offset (pending_lane_offset),
    .line_offset (pending_line_offset),
    .weights_x   (pending_weights_x),
    .weights_y   (pending_weights_y)
  );

  // Offsets are kept to the clamped range of the correction
  always_ff @(posedge clk) begin
    if (rst_n && corr_load) begin
      assert ($signed(corr_x) >= -16'sd1536 && $signed(corr_x) <= 16'sd1536);
      assert ($signed(corr_y) >= -16'sd96 && $signed(corr_y) <= 16'sd96);
    end
  end

  // ACTIVE CORRECTION
  // Band lines and disabled frames use the identity, a shift of 0. The set changes at most twice a frame, so its
  // clock runs only with a load and during reset.
  logic correction_clk;

  stab_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (load_identity | load_pending | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_offset <= -4'sd1;
      lane_offset <= 2'd3;
      line_offset <= '0;
      weights_x   <= IDENTITY;
      weights_y   <= IDENTITY;
    end else if (load_identity) begin
      word_offset <= -4'sd1;
      lane_offset <= 2'd3;
      line_offset <= '0;
      weights_x   <= IDENTITY;
      weights_y   <= IDENTITY;
    end else if (load_pending) begin
      word_offset <= pending_word_offset;
      lane_offset <= pending_lane_offset;
      line_offset <= pending_line_offset;
      weights_x   <= pending_weights_x;
      weights_y   <= pending_weights_y;
    end
  end

  // FILTERS
  stab_vfilter u_vfilter (
    .clk      (clk),
    .tap_data (tap_data),
    .tap_lane (tap_lane),
    .weights  (weights_y),
    .vert     (vert)
  );

  stab_hfilter #(.LINE_SAMPLES (LINE_SAMPLES)) u_hfilter (
    .clk         (clk),
    .vert        (vert),
    .weights     (weights_x),
    .lane_offset (lane_offset),
    .total       (total)
  );

  // OUTPUT CLAMP
  always_comb begin
    if (total < 0) begin
      sample = 16'd0;
    end else if (total[25:24] != 2'd0) begin
      sample = 16'hffff;
    end else begin
      sample = total[23:8];
    end
  end

  // OUTPUT PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_out_valid <= 1'b0;
      px_out_sol   <= 1'b0;
      px_out_sof   <= 1'b0;
      px_out_data  <= '0;
    end else begin
      px_out_valid <= out_valid;
      px_out_sol   <= out_sol;
      px_out_sof   <= out_sof;
      px_out_data  <= out_valid ? sample : 16'd0;
    end
  end

endmodule
