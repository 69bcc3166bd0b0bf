// One multiply-accumulate lane of the correlator.
module stab_corr_lane (
  input  logic               clk,
  input  logic signed [15:0] reference,
  input  logic signed [15:0] current,
  input  logic               load,         // the product now in stage 2 starts a new sum
  output logic signed [39:0] score
);

  // MULTIPLIER STAGE 1
  // The reference is split byte-wise so that each stage adds one level of partial products
  logic signed [24:0] product_low;
  logic signed [23:0] product_high;

  always_ff @(posedge clk) begin
    product_low  <= current * $signed({1'b0, reference[7:0]});
    product_high <= current * $signed(reference[15:8]);
  end

  // MULTIPLIER STAGE 2
  logic signed [31:0] product;

  always_ff @(posedge clk) begin
    product <= (32'(product_high) <<< 8) + 32'(product_low);
  end

  // ACCUMULATOR
  always_ff @(posedge clk) begin
    score <= (load ? 40'sd0 : score) + 40'(product);
  end

endmodule
