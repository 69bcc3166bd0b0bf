// Vertical bicubic filter over the four tap lines, one column per cycle.
module stab_vfilter (
  input  logic               clk,
  input  logic [255:0]       tap_data,
  input  logic [7:0]         tap_lane,
  input  logic [39:0]        weights,    // wy[j] at bits 10j+9:10j
  output logic signed [17:0] vert
);

  logic [63:0]  samples;                   // selected lane of each tap
  logic [107:0] products;
  logic [103:0] partial;

  // Tap j runs one cycle behind tap j - 1, as its word arrives one cycle later
  for (genvar j = 0; j < 4; j++) begin : gen_tap
    // LANE SELECT
    always_ff @(posedge clk) begin
      samples[16 * j +: 16] <= tap_data[64 * j + 16 * tap_lane[2 * j +: 2] +: 16];
    end

    // MULTIPLY
    stab_tap_multiplier #(
      .WIDTH (17)
    ) u_multiplier (
      .clk     (clk),
      .sample  ({1'b0, samples[16 * j +: 16]}),
      .weight  (weights[10 * j +: 10]),
      .product (products[27 * j +: 27])
    );

    // ACCUMULATE
    // A tap product stays within +-2^24 and the sum within +-2^25
    if (j == 0) begin : gen_first
      always_ff @(posedge clk) begin
        partial[25:0] <= 26'(signed'(products[26:0])) + 26'sd128;
      end
    end else begin : gen_next
      always_ff @(posedge clk) begin
        partial[26 * j +: 26] <= partial[26 * (j - 1) +: 26] + 26'(signed'(products[27 * j +: 27]));
      end
    end
  end

  assign vert = partial[103:86];

endmodule
