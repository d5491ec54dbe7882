module chest_solve_stage #(
  parameter int PIVOT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_column,
  output logic        out_valid,
  output logic        out_first,
  output logic [63:0] out_column
);

  function automatic int other_row(input int slot);
    return (slot < PIVOT) ? slot : slot + 1;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -32'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  logic              pivot_load;
  logic              row_load;
  logic [14:0]       reciprocal;
  logic [3:0]        exponent;
  logic              pending_first_q;
  logic signed [15:0] factor_q [3];

  // valid and first flags of the column pipeline
  logic [6:1]        valid_q;
  logic [6:1]        first_q;

  logic signed [15:0] row_q;
  logic [47:0]       late_q [1:5];

  logic signed [20:0] scale_low_q [2];
  logic signed [21:0] scale_high_q;
  logic              scale_negative_q;
  logic signed [31:0] scale_round;
  logic signed [31:0] scale_sum;
  logic signed [31:0] scaled_q;
  logic signed [31:0] shifted;
  logic signed [15:0] scaled_row_q [4:6];

  logic signed [20:0] elim_low_q [3][2];
  logic signed [21:0] elim_high_q [3];
  logic [2:0]        elim_negative_q;
  logic signed [31:0] elim_sum [3];
  logic signed [19:0] elim_q [3];

  assign pivot_load = in_valid && in_first;
  assign row_load = in_valid && !in_first;

  // reciprocal of the pivot
  chest_recip recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (pivot_load),
    .pivot      (in_column[16*PIVOT +: 16]),
    .reciprocal (reciprocal),
    .exponent   (exponent)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_first_q <= 1'b0;
      valid_q <= '0;
      first_q <= '0;
    end else begin
      if (pivot_load) begin
        pending_first_q <= 1'b1;
      end else if (row_load) begin
        pending_first_q <= 1'b0;
      end
      valid_q <= {valid_q[5:1], row_load};
      first_q <= {first_q[5:1], row_load && pending_first_q};
    end
  end

  // elimination factors, the pivot column before this stage
  always_ff @(posedge clk) begin
    if (pivot_load) begin
      for (int s = 0; s < 3; s++) begin
        factor_q[s] <= in_column[16*other_row(s) +: 16];
      end
    end
  end

  // other rows wait for their products
  always_ff @(posedge clk) begin
    if (row_load) begin
      row_q <= in_column[16*PIVOT +: 16];
      for (int s = 0; s < 3; s++) begin
        late_q[1][16*s +: 16] <= in_column[16*other_row(s) +: 16];
      end
    end
    for (int n = 2; n <= 5; n++) begin
      if (valid_q[n-1]) begin
        late_q[n] <= late_q[n-1];
      end
    end
  end

  // pivot row scaling
  // each product of a stage comes in three parts of 5, 5 and 6 multiplier
  // bits, which keeps every partial product shallow enough for the clock
  chest_solve_product #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .PARTS   (3),
    .CHUNK   (5)
  ) scale_product (
    .clk          (clk),
    .enable       (valid_q[1]),
    .multiplicand (row_q),
    .multiplier   ({1'b0, reciprocal}),
    .low_q        (scale_low_q),
    .high_q       (scale_high_q)
  );

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      scale_negative_q <= row_q[15];
    end
  end

  // rounding constant 2^(2+e) - [v < 0] joins the product sum
  assign scale_round = (32'sd4 <<< exponent) - {31'd0, scale_negative_q};
  assign scale_sum = 32'(scale_low_q[0]) + (32'(scale_low_q[1]) <<< 5) + (32'(scale_high_q) <<< 10) + scale_round;

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      scaled_q <= scale_sum;
    end
  end

  assign shifted = scaled_q >>> (5'd3 + {1'b0, exponent});

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      scaled_row_q[4] <= sat16(shifted);
    end
    if (valid_q[4]) begin
      scaled_row_q[5] <= scaled_row_q[4];
    end
    if (valid_q[5]) begin
      scaled_row_q[6] <= scaled_row_q[5];
    end
  end

  // elimination of the other rows
  for (genvar s = 0; s < 3; s++) begin : elimination
    chest_solve_product #(
      .A_WIDTH (16),
      .B_WIDTH (16),
      .PARTS   (3),
      .CHUNK   (5)
    ) elim_product (
      .clk          (clk),
      .enable       (valid_q[4]),
      .multiplicand (factor_q[s]),
      .multiplier   (scaled_row_q[4]),
      .low_q        (elim_low_q[s]),
      .high_q       (elim_high_q[s])
    );

    always_ff @(posedge clk) begin
      if (valid_q[4]) begin
        elim_negative_q[s] <= (factor_q[s] != 16'sd0) && (scaled_row_q[4] != 16'sd0) && (factor_q[s][15] != scaled_row_q[4][15]);
      end
    end

    // M - rnd(f rn, 12) = floor((4096 M - f rn + 2047 + [f rn < 0]) / 4096)
    assign elim_sum[s] = {{4{late_q[5][16*s+15]}}, late_q[5][16*s +: 16], 12'd0} - 32'(elim_low_q[s][0]) - (32'(elim_low_q[s][1]) <<< 5) - (32'(elim_high_q[s]) <<< 10) + 32'sd2047 + {31'd0, elim_negative_q[s]};

    always_ff @(posedge clk) begin
      if (valid_q[5]) begin
        elim_q[s] <= elim_sum[s][31:12];
      end
    end
  end

  // saturate and assemble the column, registered by the next stage
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      out_column[16*other_row(s) +: 16] = sat16(32'(elim_q[s]));
    end
    out_column[16*PIVOT +: 16] = scaled_row_q[6];
  end

  assign out_valid = valid_q[6];
  assign out_first = first_q[6];

endmodule
