// Sequential restoring division for the subpixel offset of one peak.
module stab_divider #(parameter int LINE_SAMPLES = 2048) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [39:0] best,
  input  logic signed [39:0] minus,
  input  logic signed [39:0] plus,
  output logic               done,
  output logic signed [6:0]  quotient
);

  // Phases 1 to 4 form the denominator and the numerator, phases 5 to 10 divide.
  // The phase is one-hot so that the operand selects come straight from flops.
  logic [10:1]        phase;
  logic signed [42:0] denominator;
  logic signed [42:0] remainder;
  logic               negative;
  logic        [5:0]  magnitude;
  logic               dividing;

  assign dividing = |phase[10:5];

  // SETUP ADDER
  logic signed [43:0] operand_a;
  logic signed [43:0] operand_b;
  logic               subtract;
  logic signed [43:0] sum;

  always_comb begin
    subtract  = 1'b1;
    operand_a = 44'(best);
    operand_b = 44'(minus);
    if (phase[1]) begin
      operand_a = 44'(denominator);
      operand_b = 44'(best);
      subtract  = 1'b0;
    end
    if (phase[2]) begin
      operand_a = 44'(denominator);
      operand_b = 44'(plus);
    end
    if (phase[3]) begin
      operand_a = 44'(plus);
      operand_b = 44'(minus);
    end
    if (phase[4]) begin
      operand_a = 44'sd0;
      operand_b = 44'(remainder);
    end
  end

  assign sum = operand_a + (subtract ? ~operand_b : operand_b) + 44'(subtract);

  // DIVISION STEP
  // The first step compares without shifting, because the offset is at most 32/32 of a lag. Each step stores its
  // remainder already shifted for the next, so that the subtraction has no select in front of it.
  logic signed [43:0] difference;

  assign difference = 44'(remainder) - 44'(denominator);

  if (LINE_SAMPLES <= 2048) begin : g_sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      done  <= 1'b0;
    end else begin
      phase <= {phase[9:1], start};
      done  <= phase[10];
    end
  end
  end
  if (LINE_SAMPLES <= 2048) begin : g_datapath
  always_ff @(posedge clk) begin
    if (start || phase[1] || phase[2]) begin
      denominator <= sum[42:0];
    end
    if (phase[3]) begin
      remainder <= sum[42:0];
    end
    if (phase[4]) begin
      negative  <= remainder[42];
      magnitude <= '0;
      if (remainder[42]) begin
        remainder <= sum[42:0];
      end
    end
    if (dividing) begin
      magnitude <= {magnitude[4:0], !difference[43]};
      if (!difference[43]) begin
        remainder <= {difference[41:0], 1'b0};
      end else begin
        remainder <= {remainder[41:0], 1'b0};
      end
    end
  end
  end
  assign quotient = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

  // HALF-WIDTH STEPS AT 4K
  // At 4K the operands of each setup step are registered first, and every sum then takes two cycles on 22-bit halves,
  // the low half and its carry first, because the operand select and a whole 44-bit carry chain left too little slack
  // on the wider die. The setup steps take three cycles and the division steps two. The 2K logic stays unindented in
  // g_sequence and g_datapath, because the 2K netlist carries its source positions.
  if (LINE_SAMPLES > 2048) begin : g_half_steps
    logic [26:1] stage;
    logic        capture;
    logic        division_high;
    logic [43:0] setup_a;
    logic [43:0] setup_b;             // already inverted for a subtraction
    logic        setup_carry;
    logic [22:0] low_sum;
    logic [22:0] low_difference;
    logic [21:0] high_sum;
    logic [21:0] high_difference;
    logic [42:0] setup_result;
    logic [41:0] step_difference;

    assign capture       = start || stage[3] || stage[6] || stage[9] || stage[12];
    assign division_high = stage[16] || stage[18] || stage[20] || stage[22] || stage[24] || stage[26];

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
        phase <= '0;
        done  <= 1'b0;
      end else begin
        stage <= {stage[25:1], start};
        for (int k = 1; k <= 4; k++) begin
          phase[k] <= stage[3 * k - 1];
        end
        for (int k = 5; k <= 10; k++) begin
          phase[k] <= stage[2 * k + 4] | stage[2 * k + 5];
        end
        done <= stage[26];
      end
    end

    // DATAPATH
    assign high_sum        = setup_a[43:22] + setup_b[43:22] + 22'(low_sum[22]);
    assign high_difference = 22'(44'(remainder) >> 22) + ~22'(44'(denominator) >> 22) + 22'(low_difference[22]);
    assign setup_result    = {high_sum[20:0], low_sum[21:0]};
    assign step_difference = {high_difference[19:0], low_difference[21:0]};

    always_ff @(posedge clk) begin
      if (capture) begin
        setup_a     <= operand_a;
        setup_b     <= subtract ? ~operand_b : operand_b;
        setup_carry <= subtract;
      end
      low_sum        <= {1'b0, setup_a[21:0]} + {1'b0, setup_b[21:0]} + 23'(setup_carry);
      low_difference <= {1'b0, remainder[21:0]} + {1'b0, ~denominator[21:0]} + 23'd1;
      if (stage[2] || stage[5] || stage[8]) begin
        denominator <= setup_result;
      end
      if (stage[11]) begin
        remainder <= setup_result;
      end
      if (stage[14]) begin
        negative  <= remainder[42];
        magnitude <= '0;
        if (remainder[42]) begin
          remainder <= setup_result;
        end
      end
      if (division_high) begin
        magnitude <= {magnitude[4:0], !high_difference[21]};
        if (!high_difference[21]) begin
          remainder <= {step_difference[41:0], 1'b0};
        end else begin
          remainder <= {remainder[41:0], 1'b0};
        end
      end
    end
  end

endmodule
