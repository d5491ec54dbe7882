module chest_lane_multiplier (
  input  logic               clk,
  input  logic               first_enable,
  input  logic               second_enable,
  input  logic signed [15:0] operand_a,
  input  logic signed [15:0] operand_b,
  output logic signed [31:0] product
);

  logic signed [23:0] low_wide;
  logic signed [23:0] high_wide;
  logic signed [23:0] low_q;
  logic signed [23:0] high_q;

  // partial products on the two bytes of b
  assign low_wide = 24'(operand_a) * $signed({16'd0, operand_b[7:0]});
  assign high_wide = 24'(operand_a) * 24'($signed(operand_b[15:8]));

  always_ff @(posedge clk) begin
    if (first_enable) begin
      low_q <= low_wide;
      high_q <= high_wide;
    end
  end

  // recombine
  always_ff @(posedge clk) begin
    if (second_enable) begin
      product <= {high_q[23:0], 8'd0} + 32'(low_q);
    end
  end

endmodule
