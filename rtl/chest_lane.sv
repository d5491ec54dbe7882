module chest_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic [63:0]  op_row,
  input  logic [127:0] op_vec,
  input  logic         op_tag,
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic         res_tag,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         input_valid_q;
  logic [63:0]  input_row_q;
  logic [127:0] input_vec_q;
  logic         input_tag_q;
  logic         imag_due_q;

  logic         operand_valid_q;
  logic         operand_imag_q;
  logic         operand_tag_q;
  logic [63:0]  operand_row_q;
  logic [63:0]  operand_vec_q;

  logic         partial_valid_q;
  logic         partial_imag_q;
  logic         partial_tag_q;
  logic         product_valid_q;
  logic         product_imag_q;
  logic         product_tag_q;
  logic signed [31:0] product [4];

  logic         pair_valid_q;
  logic         pair_imag_q;
  logic         pair_tag_q;
  logic signed [32:0] pair_low_q;
  logic signed [32:0] pair_high_q;

  logic         sum_valid_q;
  logic         sum_imag_q;
  logic         sum_tag_q;
  logic signed [33:0] sum_q;

  logic signed [33:0] round_offset;
  logic signed [21:0] rounded_high;
  logic signed [21:0] shifted;
  logic signed [15:0] saturated;
  logic signed [15:0] real_q;

  logic scan_unused;

  // port flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      imag_due_q <= 1'b0;
    end
    else begin
      input_valid_q <= op_valid;
      imag_due_q <= input_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      input_row_q <= op_row;
      input_vec_q <= op_vec;
      input_tag_q <= op_tag;
    end
  end

  // operand isolation
  // the row loads at most once per operation and the vector once per half, so
  // idle multipliers see constant operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
    end
    else begin
      operand_valid_q <= input_valid_q | imag_due_q;
    end
  end

  // the tag loads again in the second half with the same value, so that it
  // shares the vector's gate
  always_ff @(posedge clk) begin
    if (input_valid_q | imag_due_q) begin
      operand_imag_q <= imag_due_q;
      operand_tag_q <= input_tag_q;
    end
  end

  // A lane often takes one basis row for many operations, so the row loads
  // only when it differs. The known flag makes the first operation after
  // reset load, also while the row is still unknown in simulation.
  logic operand_row_known_q;
  logic operand_row_differs;

  assign operand_row_differs = ~operand_row_known_q | (input_row_q != operand_row_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_row_known_q <= 1'b0;
    end
    else if (input_valid_q) begin
      operand_row_known_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_q & operand_row_differs) begin
      operand_row_q <= input_row_q;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid_q | imag_due_q) begin
      for (int m = 0; m < 4; m++) begin
        operand_vec_q[16*m +: 16] <= imag_due_q ? input_vec_q[32*m +: 16] : input_vec_q[32*m+16 +: 16];
      end
    end
  end

  // multipliers
  for (genvar m = 0; m < 4; m++) begin : g_multiplier
    chest_lane_multiplier u_multiplier (
      .clk           (clk),
      .first_enable  (operand_valid_q),
      .second_enable (partial_valid_q),
      .operand_a     (operand_row_q[16*m +: 16]),
      .operand_b     (operand_vec_q[16*m +: 16]),
      .product       (product[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end
    else begin
      partial_valid_q <= operand_valid_q;
      product_valid_q <= partial_valid_q;
      pair_valid_q <= product_valid_q;
      sum_valid_q <= pair_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid_q) begin
      partial_imag_q <= operand_imag_q;
      partial_tag_q <= operand_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid_q) begin
      product_imag_q <= partial_imag_q;
      product_tag_q <= partial_tag_q;
    end
  end

  // adder tree
  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      pair_low_q <= 33'(product[0]) + 33'(product[1]);
      pair_high_q <= 33'(product[2]) + 33'(product[3]);
      pair_imag_q <= product_imag_q;
      pair_tag_q <= product_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid_q) begin
      sum_q <= 34'(pair_low_q) + 34'(pair_high_q);
      sum_imag_q <= pair_imag_q;
      sum_tag_q <= pair_tag_q;
    end
  end

  // round half away from zero, then saturate
  assign round_offset = sum_tag_q ? 34'sd2047 + 34'(!sum_q[33]) : 34'sd16383 + 34'(!sum_q[33]);
  assign rounded_high = 22'((sum_q + round_offset) >>> 12);
  assign shifted = sum_tag_q ? rounded_high : rounded_high >>> 3;

  always_comb begin
    if (shifted > 22'sd32767) begin
      saturated = 16'sh7fff;
    end
    else if (shifted < -22'sd32768) begin
      saturated = 16'sh8000;
    end
    else begin
      saturated = shifted[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q & ~sum_imag_q) begin
      real_q <= saturated;
    end
  end

  // result port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= sum_valid_q & sum_imag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid_q & sum_imag_q) begin
      res_data <= {real_q, saturated};
      res_tag <= sum_tag_q;
    end
  end

  // operations at most every second cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time == 0) op_valid |=> !op_valid);

  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out = 2'b00;

endmodule
