module chest_ingest_noise (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         element_valid,
  input  logic [2:0]   element,
  input  logic [143:0] derotated,
  output logic         noise_valid,
  output logic [15:0]  noise_port0,
  output logic [15:0]  noise_port1
);

  logic signed [17:0] z [8];
  logic signed [17:0] z_even [8];
  logic signed [18:0] pair_cover0 [8];
  logic signed [18:0] pair_cover1 [8];
  logic signed [18:0] previous_cover0 [8];
  logic signed [18:0] previous_cover1 [8];
  logic signed [19:0] difference [8];
  logic [19:0]        level1 [4];
  logic [20:0]        level2 [2];
  logic [21:0]        level3;
  logic [22:0]        sum_port0;
  logic [22:0]        sum_port1;
  logic [3:0]         span_start;
  logic [4:0]         stage_valid;
  logic [4:0]         stage_port;
  logic [4:0]         stage_second;
  logic               finish;
  logic [18:0]        rounded_port0;
  logic [18:0]        rounded_port1;

  function automatic logic [19:0] magnitude_pair(input logic signed [19:0] a, input logic signed [19:0] b);
    logic [18:0] a_flipped;
    logic [18:0] b_flipped;
    a_flipped = a[18:0] ^ {19{a[19]}};
    b_flipped = b[18:0] ^ {19{b[19]}};
    return {1'b0, a_flipped} + {1'b0, b_flipped} + {19'd0, a[19]} + {19'd0, b[19]};
  endfunction

  for (genvar v = 0; v < 8; v++) begin : g_unpack
    assign z[v] = derotated[18 * v +: 18];
  end

  // pair covers
  always_ff @(posedge clk) begin
    if (element_valid & ~element[0]) begin
      for (int v = 0; v < 8; v++) begin
        z_even[v] <= z[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid & element[0]) begin
      for (int v = 0; v < 8; v++) begin
        pair_cover0[v] <= 19'(z_even[v]) + 19'(z[v]);
        pair_cover1[v] <= 19'(z_even[v]) - 19'(z[v]);
        previous_cover0[v] <= pair_cover0[v];
        previous_cover1[v] <= pair_cover1[v];
      end
    end
  end

  // spans after pairs 1 and 2, one port per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_start <= 4'd0;
    end
    else begin
      span_start[0] <= element_valid & element[0] & (element != 3'd1);
      span_start[1] <= span_start[0];
      span_start[2] <= element_valid & (element == 3'd5);
      span_start[3] <= span_start[2];
    end
  end

  always_ff @(posedge clk) begin
    if (span_start[0] | span_start[1]) begin
      for (int v = 0; v < 8; v++) begin
        difference[v] <= span_start[1] ? 20'(pair_cover1[v]) - 20'(previous_cover1[v]) : 20'(pair_cover0[v]) - 20'(previous_cover0[v]);
      end
    end
  end

  // absolute sum tree
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end
    else begin
      stage_valid <= {stage_valid[3:0], span_start[0] | span_start[1]};
    end
  end

  always_ff @(posedge clk) begin
    stage_port <= {stage_port[3:0], span_start[1]};
    stage_second <= {stage_second[3:0], span_start[2] | span_start[3]};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      for (int i = 0; i < 4; i++) begin
        level1[i] <= magnitude_pair(difference[2 * i], difference[2 * i + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      level2[0] <= {1'b0, level1[0]} + {1'b0, level1[1]};
      level2[1] <= {1'b0, level1[2]} + {1'b0, level1[3]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      level3 <= {1'b0, level2[0]} + {1'b0, level2[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] & ~stage_port[3]) begin
      sum_port0 <= (stage_second[3] ? sum_port0 : 23'd0) + {1'b0, level3};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] & stage_port[3]) begin
      sum_port1 <= (stage_second[3] ? sum_port1 : 23'd0) + {1'b0, level3};
    end
  end

  // per symbol contribution
  assign finish = stage_valid[4] & stage_port[4] & stage_second[4];
  assign rounded_port0 = sum_port0[22:4] + {18'd0, sum_port0[3]};
  assign rounded_port1 = sum_port1[22:4] + {18'd0, sum_port1[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_valid <= 1'b0;
    end
    else begin
      noise_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      noise_port0 <= (rounded_port0[18:16] != 3'd0) ? 16'hffff : rounded_port0[15:0];
      noise_port1 <= (rounded_port1[18:16] != 3'd0) ? 16'hffff : rounded_port1[15:0];
    end
  end

endmodule
