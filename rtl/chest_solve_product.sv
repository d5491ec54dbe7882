module chest_solve_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              enable,
  input  logic signed [A_WIDTH-1:0]         multiplicand,
  input  logic signed [B_WIDTH-1:0]         multiplier,
  output logic signed [A_WIDTH+8:0]         low_q,
  output logic signed [A_WIDTH+B_WIDTH-9:0] high_q
);

  // first of two stages: the product is low_q + high_q * 256
  logic signed [8:0]         multiplier_low;
  logic signed [B_WIDTH-9:0] multiplier_high;

  assign multiplier_low = {1'b0, multiplier[7:0]};
  assign multiplier_high = multiplier[B_WIDTH-1:8];

  always_ff @(posedge clk) begin
    if (enable) begin
      low_q <= multiplicand * multiplier_low;
      high_q <= multiplicand * multiplier_high;
    end
  end

endmodule
