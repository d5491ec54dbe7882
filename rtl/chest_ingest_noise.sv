module chest_ingest_noise (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         element_valid,
  input  logic [2:0]   element,
  input  logic [143:0] derotated,
  output logic [151:0] pair_cover0,
  output logic [151:0] pair_cover1,
  output logic         noise_valid,
  output logic [15:0]  noise_port0,
  output logic [15:0]  noise_port1
);

  logic signed [17:0] z [8];
  logic signed [18:0] held [8];
  logic signed [18:0] previous_cover0 [8];
  logic signed [18:0] previous_cover1 [8];
  logic signed [18:0] cover0 [8];
  logic signed [18:0] cover1 [8];
  logic signed [19:0] difference [8];
  logic               pair_end;
  logic               pair_span;
  logic               pair_second;
  logic               port1_pending;
  logic               port1_span;
  logic               port1_second;
  logic               difference_valid;
  logic               difference_port;
  logic               difference_second;
  logic [21:0]        partial [2];
  logic               partial_valid;
  logic               partial_port;
  logic               partial_second;
  logic [22:0]        sum_port0;
  logic [22:0]        sum_port1;
  logic               sum_finish;
  logic               finish;
  logic [18:0]        rounded_port0;
  logic [18:0]        rounded_port1;
  logic [7:0]         result_stage;

  function automatic logic [19:0] magnitude(input logic signed [19:0] value);
    return value[19] ? 20'(-value) : 20'(value);
  endfunction

  for (genvar v = 0; v < 8; v++) begin : g_unpack
    assign z[v] = derotated[18 * v +: 18];
    assign cover0[v] = 19'(held[v]) + 19'(z[v]);
    assign cover1[v] = 19'(held[v]) - 19'(z[v]);
    assign pair_cover0[19 * v +: 19] = cover0[v];
    assign pair_cover1[19 * v +: 19] = cover1[v];
  end

  // covers of the pair, port 1 parked in the even register for a cycle
  assign pair_end = element_valid & element[0];
  assign pair_span = element != 3'd1;
  assign pair_second = element == 3'd5;

  always_ff @(posedge clk) begin
    if (element_valid & ~element[0]) begin
      for (int v = 0; v < 8; v++) begin
        held[v] <= 19'(z[v]);
      end
    end
    else if (pair_end) begin
      for (int v = 0; v < 8; v++) begin
        held[v] <= cover1[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_end) begin
      for (int v = 0; v < 8; v++) begin
        previous_cover0[v] <= cover0[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port1_pending) begin
      for (int v = 0; v < 8; v++) begin
        previous_cover1[v] <= held[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port1_pending <= 1'b0;
    end
    else begin
      port1_pending <= pair_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_end) begin
      port1_span <= pair_span;
      port1_second <= pair_second;
    end
  end

  // differences of adjacent pairs, port 0 then port 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end
    else begin
      difference_valid <= (pair_end & pair_span) | (port1_pending & port1_span);
    end
  end

  always_ff @(posedge clk) begin
    if (port1_pending | pair_end) begin
      difference_port <= port1_pending;
      difference_second <= port1_pending ? port1_second : pair_second;
      for (int v = 0; v < 8; v++) begin
        difference[v] <= 20'(held[v]) + (port1_pending ? 20'sd0 : 20'(z[v])) - (port1_pending ? 20'(previous_cover1[v]) : 20'(previous_cover0[v]));
      end
    end
  end

  // absolute sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end
    else begin
      partial_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      partial_port <= difference_port;
      partial_second <= difference_second;
      for (int h = 0; h < 2; h++) begin
        partial[h] <= 22'(magnitude(difference[4 * h])) + 22'(magnitude(difference[4 * h + 1])) + 22'(magnitude(difference[4 * h + 2])) + 22'(magnitude(difference[4 * h + 3]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid & ~partial_port) begin
      sum_port0 <= (partial_second ? sum_port0 : 23'd0) + 23'(partial[0]) + 23'(partial[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid & partial_port) begin
      sum_port1 <= (partial_second ? sum_port1 : 23'd0) + 23'(partial[0]) + 23'(partial[1]);
    end
  end

  // per symbol contribution
  assign sum_finish = partial_valid & partial_port & partial_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end
    else begin
      finish <= sum_finish;
    end
  end

  assign rounded_port0 = sum_port0[22:4] + {18'd0, sum_port0[3]};
  assign rounded_port1 = sum_port1[22:4] + {18'd0, sum_port1[3]};

  always_ff @(posedge clk) begin
    if (finish) begin
      noise_port0 <= (rounded_port0[18:16] != 3'd0) ? 16'hffff : rounded_port0[15:0];
      noise_port1 <= (rounded_port1[18:16] != 3'd0) ? 16'hffff : rounded_port1[15:0];
    end
  end

  // valid eight cycles after the last element of the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_stage <= 8'd0;
    end
    else begin
      result_stage <= {result_stage[6:0], element_valid & (element == 3'd5)};
    end
  end

  assign noise_valid = result_stage[7];

endmodule
