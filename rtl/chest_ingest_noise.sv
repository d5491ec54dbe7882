module chest_ingest_noise (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         element_valid,
  input  logic [2:0]   element,
  input  logic [143:0] derotated,
  output logic         pair_valid,
  output logic         pair_first,
  output logic         pair_last,
  output logic [151:0] pair_cover0,
  output logic [151:0] pair_cover1,
  output logic         noise_valid,
  output logic [15:0]  noise_port0,
  output logic [15:0]  noise_port1
);

  logic signed [17:0] z [8];
  logic signed [17:0] z_pair [8];
  logic signed [18:0] held [8];
  logic signed [18:0] incoming_cover [8];
  logic signed [18:0] previous_cover [8];
  logic signed [18:0] queued_cover [8];
  logic signed [19:0] difference [8];
  logic [18:0]        folded [8];
  logic [2:0]         sign_count [2];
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

  for (genvar v = 0; v < 8; v++) begin : g_unpack
    assign z[v] = derotated[18 * v +: 18];
    assign z_pair[v] = port1_pending ? 18'sd0 : z[v];
    assign incoming_cover[v] = held[v] + 19'(z_pair[v]);
    assign pair_cover0[19 * v +: 19] = queued_cover[v];
    assign pair_cover1[19 * v +: 19] = held[v];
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
        held[v] <= 19'(held[v]) - 19'(z[v]);
      end
    end
  end

  // The cover to subtract passes through two registers, and the port 0 and
  // port 1 differences both read previous_cover without a multiplexer.
  always_ff @(posedge clk) begin
    if (pair_end | port1_pending) begin
      for (int v = 0; v < 8; v++) begin
        previous_cover[v] <= queued_cover[v];
        queued_cover[v] <= incoming_cover[v];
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

  // The flags are read only in the port 1 cycle and may load again at its
  // end, which lets them share the gate of the cover registers.
  always_ff @(posedge clk) begin
    if (pair_end | port1_pending) begin
      port1_span <= pair_span;
      port1_second <= pair_second;
    end
  end

  // both covers of the pair stand in flops in the cycle after its end
  assign pair_valid = port1_pending;
  assign pair_first = ~port1_span;
  assign pair_last = port1_second;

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
        difference[v] <= 20'(held[v]) + 20'(z_pair[v]) - 20'(previous_cover[v]);
      end
    end
  end

  // absolute sums
  // A magnitude is taken as the value XOR its sign plus the sign. The signs
  // join the sums as single bits, and no value is incremented alone.
  for (genvar v = 0; v < 8; v++) begin : g_fold
    assign folded[v] = 19'(difference[v] ^ {20{difference[v][19]}});
  end

  for (genvar h = 0; h < 2; h++) begin : g_sign
    assign sign_count[h] = 3'(difference[4 * h][19]) + 3'(difference[4 * h + 1][19]) + 3'(difference[4 * h + 2][19]) + 3'(difference[4 * h + 3][19]);
  end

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
        partial[h] <= 22'(folded[4 * h]) + 22'(folded[4 * h + 1]) + 22'(folded[4 * h + 2]) + 22'(folded[4 * h + 3]) + 22'(sign_count[h]);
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
