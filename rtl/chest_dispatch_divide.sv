module chest_dispatch_divide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] dividend,
  output logic        out_valid,
  output logic [7:0]  quotient,
  output logic [8:0]  remainder
);

  // x div 9 equals (x * 3641) >> 15 for every x below 4096
  localparam logic [23:0] RECIPROCAL = 24'd3641;

  logic        input_valid;
  logic [11:0] dividend_q;
  logic        partial_valid;
  logic [17:0] partial_low;
  logic [17:0] partial_high;
  logic [3:0]  dividend_partial;
  logic        product_valid;
  logic [3:0]  dividend_low;
  logic [7:0]  quotient_early;
  logic [3:0]  remainder_next;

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

  always_ff @(posedge clk) begin
    if (in_valid) begin
      dividend_q <= dividend;
    end
    if (input_valid) begin
      dividend_partial <= dividend_q[3:0];
      partial_low <= 18'({18'd0, dividend_q[5:0]} * RECIPROCAL);
      partial_high <= 18'({18'd0, dividend_q[11:6]} * RECIPROCAL);
    end
    if (partial_valid) begin
      dividend_low <= dividend_partial;
      quotient_early <= 8'(({partial_high, 6'd0} + {6'd0, partial_low}) >> 15);
    end
  end

  // remainder from the low bits, since it is below 9
  assign remainder_next = dividend_low - quotient_early[3:0] - {quotient_early[0], 3'b000};

  always_ff @(posedge clk) begin
    if (product_valid) begin
      quotient <= quotient_early;
      remainder <= 9'd1 << remainder_next;
    end
  end

endmodule
