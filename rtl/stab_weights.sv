// Pending correction and its bicubic weights, computed once per load.
module stab_weights #(parameter int LINE_SAMPLES = 2048) (
  input  logic              clk,             // gated, runs from start until done
  input  logic              rst_n,
  input  logic              start,
  input  logic [15:0]       corr_x,
  input  logic [15:0]       corr_y,
  output logic              busy,
  output logic signed [3:0] word_offset,
  output logic [1:0]        lane_offset,
  output logic signed [2:0] line_offset,
  output logic [39:0]       weights_x,       // w[i] at bits 10i+9:10i
  output logic [39:0]       weights_y
);

  localparam logic [39:0] IDENTITY = {10'd0, 10'd0, 10'd256, 10'd0};

  logic signed [15:0] shift_x;
  logic signed [15:0] shift_y;
  logic signed [9:0]  first_column;
  logic [5:0]         phase_y;
  logic [2:0]         step;
  logic [5:0]         phase;           // of the axis in work
  logic [17:0]        product;
  logic [11:0]        square;
  logic [17:0]        cube;
  logic signed [21:0] cube_wide;
  logic signed [21:0] square_wide;
  logic signed [21:0] phase_wide;
  logic signed [21:0] outer_0;
  logic signed [21:0] outer_2;
  logic signed [21:0] outer_3;
  logic [39:0]        weights;
  logic [9:0]         inner;

  // SHIFT FROM CORRECTION
  assign shift_x      = -signed'(corr_x);
  assign shift_y      = -signed'(corr_y);
  assign first_column = 10'(shift_x >>> 6) - 10'sd1;

  // SHARED MULTIPLIER
  // Step 0 squares the phase and step 1 cubes it, for x in steps 0-3 and y in steps 4-7. Both operands come straight
  // from flops, so the square register holds the phase itself until step 0 (and step 4) overwrites it.
  assign product = square * phase;

  // OUTER WEIGHTS
  if (LINE_SAMPLES <= 2048) begin : g_outer_weights
  assign cube_wide   = 22'(cube);
  assign square_wide = 22'(square);
  assign phase_wide  = 22'(phase);
  assign outer_0     = -cube_wide + (square_wide <<< 7) - (phase_wide <<< 12) + 22'sd1024;
  assign outer_2     = -cube_wide - (cube_wide <<< 1) + (square_wide <<< 8) + (phase_wide <<< 12) + 22'sd1024;
  assign outer_3     = cube_wide - (square_wide <<< 6) + 22'sd1024;
  end
  // INNER WEIGHT
  assign weights = step[2] ? weights_y : weights_x;
  assign inner   = 10'd256 - weights[9:0] - weights[29:20] - weights[39:30];

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != 3'd7;
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_offset <= -4'sd1;
      lane_offset <= 2'd3;
      line_offset <= '0;
      phase       <= '0;
      phase_y     <= '0;
    end else if (start) begin
      word_offset <= first_column[5:2];
      lane_offset <= first_column[1:0];
      line_offset <= 3'(shift_y >>> 6);
      phase       <= shift_x[5:0];
      phase_y     <= shift_y[5:0];
    end else if (busy && step == 3'd3) begin
      phase <= phase_y;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      square <= {6'd0, shift_x[5:0]};
    end else if (busy && step == 3'd3) begin
      square <= {6'd0, phase_y};
    end else if (busy && step[1:0] == 2'd0) begin
      square <= product[11:0];
    end
    if (busy && step[1:0] == 2'd1) begin
      cube <= product;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_x <= IDENTITY;
      weights_y <= IDENTITY;
    end else if (busy && step == 3'd2) begin
      weights_x[9:0]   <= outer_0[20:11];
      weights_x[29:20] <= outer_2[20:11];
      weights_x[39:30] <= outer_3[20:11];
    end else if (busy && step == 3'd3) begin
      weights_x[19:10] <= inner;
    end else if (busy && step == 3'd6) begin
      weights_y[9:0]   <= outer_0[20:11];
      weights_y[29:20] <= outer_2[20:11];
      weights_y[39:30] <= outer_3[20:11];
    end else if (busy && step == 3'd7) begin
      weights_y[19:10] <= inner;
    end
  end

  // OUTER WEIGHTS AT 4K
  // Catmull-Rom weights scaled by 2 x 64^3, rounded to 1/256. At 4K the terms without the cube are summed in the
  // step that forms the cube (steps 1 and 5, when the square register holds the phase squared), so the weights'
  // step adds only the cube, because the three-term sum left too little slack on the wider die. The 2K sums stay
  // unindented above, because the 2K netlist carries its source positions.
  if (LINE_SAMPLES > 2048) begin : g_split_outer_weights
    logic signed [21:0] partial_0;
    logic signed [21:0] partial_2;
    logic signed [21:0] partial_3;

    assign cube_wide   = 22'(cube);
    assign square_wide = 22'(square);
    assign phase_wide  = 22'(phase);

    always_ff @(posedge clk) begin
      if (busy && step[1:0] == 2'd1) begin
        partial_0 <= (square_wide <<< 7) - (phase_wide <<< 12) + 22'sd1024;
        partial_2 <= (square_wide <<< 8) + (phase_wide <<< 12) + 22'sd1024;
        partial_3 <= 22'sd1024 - (square_wide <<< 6);
      end
    end

    assign outer_0 = partial_0 - cube_wide;
    assign outer_2 = partial_2 - cube_wide - (cube_wide <<< 1);
    assign outer_3 = partial_3 + cube_wide;
  end

endmodule
