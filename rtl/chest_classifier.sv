module chest_classifier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         thresh_load,
  input  logic [111:0] thresh,
  input  logic         beat_valid,
  input  logic         beat_port,
  input  logic [31:0]  beat_current,
  input  logic [31:0]  beat_previous,
  input  logic         beat_correlate,
  input  logic         beat_energy,
  input  logic         beat_double,
  input  logic         beat_last,
  output logic         done,
  output logic [5:0]   class_value
);

  logic [15:0]        threshold [7];
  logic signed [7:0]  current [4];
  logic signed [7:0]  previous [4];
  logic signed [15:0] correlation_product [4];
  logic signed [15:0] energy_product [4];
  logic               product_valid;
  logic               product_port;
  logic               product_correlate;
  logic               product_energy;
  logic               product_double;
  logic               product_last;
  logic signed [15:0] correlation_term [4];
  logic [14:0]        energy_term [4];
  logic               sum_valid;
  logic               sum_port;
  logic               sum_correlate;
  logic               sum_energy;
  logic               sum_double;
  logic               sum_last;
  logic signed [17:0] correlation_sum;
  logic [16:0]        energy_sum;
  logic signed [27:0] correlation [2];
  logic [27:0]        energy [2];
  logic               accumulated_last;
  logic               decide_active;
  logic               decide_port;
  logic [2:0]         decide_index;
  logic               decide_low;
  logic               decide_end;
  logic [4:0]         step_valid;
  logic [3:0]         step_low;
  logic [3:0]         step_port;
  logic [4:0]         step_end;
  logic [15:0]        operand_threshold;
  logic [17:0]        operand_triple;
  logic [15:0]        operand_energy;
  logic [23:0]        partial_low;
  logic [23:0]        partial_high;
  logic [31:0]        product;
  logic signed [29:0] excess;
  logic signed [30:0] margin;
  logic               below;
  logic [2:0]         count [2];
  logic [15:0]        selected_threshold;

  // radix-8 product of a threshold and an energy byte
  // A row selects the multiple of the threshold that its digit names, the
  // triple coming from the operand stage. A negative row is taken as its
  // complement, with its carry-in added at the row's lowest bit.
  function automatic logic [18:0] radix8_row(input logic [15:0] single, input logic [17:0] triple, input logic [3:0] bits);
    logic [17:0] multiple;
    case (bits)
      4'b0001, 4'b0010, 4'b1101, 4'b1110: multiple = {2'd0, single};
      4'b0011, 4'b0100, 4'b1011, 4'b1100: multiple = {1'd0, single, 1'b0};
      4'b0101, 4'b0110, 4'b1001, 4'b1010: multiple = triple;
      4'b0111, 4'b1000: multiple = {single, 2'b0};
      default: multiple = 18'd0;
    endcase
    return {bits[3], multiple ^ {18{bits[3]}}};
  endfunction

  function automatic logic [23:0] radix8_product(input logic [15:0] single, input logic [17:0] triple, input logic [7:0] byte_value);
    logic [18:0] row0;
    logic [18:0] row1;
    logic [18:0] row2;
    row0 = radix8_row(single, triple, {byte_value[2:0], 1'b0});
    row1 = radix8_row(single, triple, byte_value[5:2]);
    row2 = radix8_row(single, triple, {1'b0, byte_value[7:5]});
    return {{6{row0[18]}}, row0[17:0]} + {{3{row1[18]}}, row1[17:0], 3'b0} + {row2[17:0], 6'b0} + {23'd0, row0[18]} + {20'd0, row1[18], 3'b0};
  endfunction

  always_ff @(posedge clk) begin
    if (thresh_load) begin
      for (int i = 0; i < 7; i++) begin
        threshold[i] <= thresh[16 * i +: 16];
      end
    end
  end

  // products of one beat
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign current[l] = beat_current[8 * l +: 8];
    assign previous[l] = beat_previous[8 * l +: 8];
    assign correlation_product[l] = previous[l] * current[l];
    assign energy_product[l] = current[l] * current[l];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      accumulated_last <= 1'b0;
    end
    else begin
      product_valid <= beat_valid;
      sum_valid <= product_valid;
      accumulated_last <= sum_valid & sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      product_port <= beat_port;
      product_correlate <= beat_correlate;
      product_energy <= beat_energy;
      product_double <= beat_double;
      product_last <= beat_last;
      for (int l = 0; l < 4; l++) begin
        correlation_term[l] <= correlation_product[l];
        energy_term[l] <= energy_product[l][14:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_port <= product_port;
      sum_correlate <= product_correlate;
      sum_energy <= product_energy;
      sum_double <= product_double;
      sum_last <= product_last;
      correlation_sum <= 18'(correlation_term[0]) + 18'(correlation_term[1]) + 18'(correlation_term[2]) + 18'(correlation_term[3]);
      energy_sum <= {2'b0, energy_term[0]} + {2'b0, energy_term[1]} + {2'b0, energy_term[2]} + {2'b0, energy_term[3]};
    end
  end

  // lag correlation and energy per port
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (start) begin
        correlation[p] <= 28'sd0;
      end
      else if (sum_valid & sum_correlate & (sum_port == p[0])) begin
        correlation[p] <= correlation[p] + 28'(correlation_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (start) begin
        energy[p] <= 28'd0;
      end
      else if (sum_valid & sum_energy & (sum_port == p[0])) begin
        energy[p] <= energy[p] + (sum_double ? {10'd0, energy_sum, 1'b0} : {11'd0, energy_sum});
      end
    end
  end

  // threshold steps, high half of the energy first
  assign decide_end = decide_port & (decide_index == 3'd6) & decide_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_active <= 1'b0;
    end
    else if (accumulated_last) begin
      decide_active <= 1'b1;
    end
    else if (decide_end) begin
      decide_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulated_last) begin
      decide_port <= 1'b0;
      decide_index <= 3'd0;
      decide_low <= 1'b0;
    end
    else if (decide_active) begin
      decide_low <= ~decide_low;
      if (decide_low) begin
        decide_index <= (decide_index == 3'd6) ? 3'd0 : decide_index + 3'd1;
        if (decide_index == 3'd6) begin
          decide_port <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 5'd0;
    end
    else begin
      step_valid <= {step_valid[3:0], decide_active};
    end
  end

  always_ff @(posedge clk) begin
    step_low <= {step_low[2:0], decide_low};
    step_port <= {step_port[2:0], decide_port};
    step_end <= {step_end[3:0], decide_active & decide_end};
  end

  always_comb begin
    selected_threshold = threshold[0];
    for (int i = 1; i < 7; i++) begin
      if (decide_index == 3'(i)) begin
        selected_threshold = threshold[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_active) begin
      operand_threshold <= selected_threshold;
      operand_triple <= {2'd0, selected_threshold} + {1'd0, selected_threshold, 1'b0};
      operand_energy <= decide_low ? energy[decide_port][15:0] : {4'd0, energy[decide_port][27:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[0]) begin
      partial_low <= radix8_product(operand_threshold, operand_triple, operand_energy[7:0]);
      partial_high <= radix8_product(operand_threshold, operand_triple, operand_energy[15:8]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[1]) begin
      product <= {8'd0, partial_low} + {partial_high, 8'd0};
    end
  end

  // C 2^16 < T E, split at bit 16 of E
  assign margin = 31'(excess) - $signed({15'd0, product[31:16]}) - $signed({30'd0, product[15:0] != 16'd0});

  always_ff @(posedge clk) begin
    if (step_valid[2] & ~step_low[2]) begin
      excess <= 30'(correlation[step_port[2]]) - $signed({1'b0, product[28:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid[2] & step_low[2]) begin
      below <= margin < 31'sd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (start) begin
        count[p] <= 3'd0;
      end
      else if (step_valid[3] & step_low[3] & (step_port[3] == p[0])) begin
        count[p] <= count[p] + {2'd0, below};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end
    else begin
      done <= step_valid[4] & step_end[4];
    end
  end

  assign class_value = {count[1], count[0]};

endmodule
