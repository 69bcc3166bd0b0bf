// Two-stage signed multiplier of one filter tap.
module stab_tap_multiplier #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] sample,
  input  logic signed [9:0]       weight,
  output logic signed [WIDTH+9:0] product
);

  logic signed [WIDTH+5:0] low_part;     // sample x weight[4:0]
  logic signed [WIDTH+4:0] high_part;    // sample x weight[9:5]

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    low_part  <= sample * $signed({1'b0, weight[4:0]});
    high_part <= sample * $signed(weight[9:5]);
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= low_part + (high_part <<< 5);
  end

endmodule
