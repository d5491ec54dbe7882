module chest_solve_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int PARTS = 2,
  parameter int CHUNK = 8
) (
  input  logic                                               clk,
  input  logic                                               enable,
  input  logic signed [A_WIDTH-1:0]                          multiplicand,
  input  logic signed [B_WIDTH-1:0]                          multiplier,
  output logic signed [A_WIDTH+CHUNK-1:0]                    low_q [PARTS-1],
  output logic signed [A_WIDTH+B_WIDTH-CHUNK*(PARTS-1)-1:0]  high_q
);

  // first of two stages: the product is high_q * 2^(CHUNK (PARTS - 1)) plus
  // every low_q[i] * 2^(CHUNK i), each low part taking CHUNK unsigned bits
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int i = 0; i < PARTS - 1; i++) begin
        low_q[i] <= multiplicand * signed'({1'b0, multiplier[CHUNK*i +: CHUNK]});
      end
      high_q <= multiplicand * signed'(multiplier[B_WIDTH-1:CHUNK*(PARTS-1)]);
    end
  end

endmodule
