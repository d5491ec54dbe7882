module chest_dispatch_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] dividend,
  output logic        out_valid,
  output logic [7:0]  quotient,
  output logic [8:0]  remainder
);

  // With x = 64h + l and 64 = 7 * 9 + 1, x div 9 is 7h + (h + l) div 9 and
  // x mod 9 is (h + l) mod 9. Each digit is divided by 9 on its own first,
  // and the quotient keeps its low eight bits.
  logic        input_valid;
  logic [11:0] dividend_q;
  logic        partial_valid;
  logic [5:0]  high_digit;
  logic [2:0]  high_quotient;
  logic [3:0]  high_remainder;
  logic [2:0]  low_quotient;
  logic [3:0]  low_remainder;
  logic [4:0]  remainder_sum;
  logic        remainder_wrap;
  logic        product_valid;
  logic [7:0]  high_part;
  logic [3:0]  sum_quotient;
  logic [3:0]  sum_remainder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      partial_valid <= input_valid;
      product_valid <= partial_valid;
      out_valid <= product_valid;
    end
  end

  assign remainder_sum = {1'b0, high_remainder} + {1'b0, low_remainder};
  assign remainder_wrap = remainder_sum >= 5'd9;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      dividend_q <= dividend;
    end
    if (input_valid) begin
      high_digit <= dividend_q[11:6];
      high_quotient <= 3'(dividend_q[11:6] / 6'd9);
      high_remainder <= 4'(dividend_q[11:6] % 6'd9);
      low_quotient <= 3'(dividend_q[5:0] / 6'd9);
      low_remainder <= 4'(dividend_q[5:0] % 6'd9);
    end
    if (partial_valid) begin
      high_part <= {high_digit[4:0], 3'd0} - {2'd0, high_digit};
      sum_quotient <= {1'b0, high_quotient} + {1'b0, low_quotient} + {3'd0, remainder_wrap};
      sum_remainder <= remainder_wrap ? 4'(remainder_sum - 5'd9) : remainder_sum[3:0];
    end
    if (product_valid) begin
      quotient <= high_part + {4'd0, sum_quotient};
      remainder <= 9'd1 << sum_remainder;
    end
  end

endmodule
