module chest_solve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fit_start,
  input  logic [8:0]   rb_start,
  input  logic [8:0]   rb_count,
  input  logic [1:0]   port_mask,
  input  logic [2:0]   dmrs_count,
  input  logic [15:0]  dmrs_pos,
  input  logic [5:0]   bound_class,
  input  logic [15:0]  noise_scale,
  input  logic [14:0]  noise_floor,
  output logic         basis_en,
  output logic [6:0]   basis_addr,
  input  logic [63:0]  basis_rdata,
  output logic         noise_en,
  output logic [7:0]   noise_addr,
  input  logic [63:0]  noise_rdata,
  output logic         gram_done,
  output logic         proj_valid,
  output logic [8:0]   proj_rb,
  output logic         proj_port,
  output logic [255:0] proj_matrix
);

  typedef enum logic [1:0] {
    IDLE,
    GRAM,
    DRAIN,
    SOLVE
  } state_t;

  // Gram entries are stored once for each pair k <= m
  function automatic logic [3:0] pair_index(input logic [1:0] row, input logic [1:0] column);
    logic [1:0] low;
    logic [1:0] high;
    low = (row < column) ? row : column;
    high = (row < column) ? column : row;
    case (low)
      2'd0: return {2'b00, high};
      2'd1: return 4'd3 + {2'b00, high};
      2'd2: return 4'd5 + {2'b00, high};
      default: return 4'd9;
    endcase
  endfunction

  function automatic logic [1:0] pair_row(input logic [3:0] pair);
    if (pair < 4'd4) begin
      return 2'd0;
    end
    if (pair < 4'd7) begin
      return 2'd1;
    end
    if (pair < 4'd9) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] pair_column(input logic [3:0] pair);
    case (pair)
      4'd0: return 2'd0;
      4'd1: return 2'd1;
      4'd2: return 2'd2;
      4'd3: return 2'd3;
      4'd4: return 2'd1;
      4'd5: return 2'd2;
      4'd6: return 2'd3;
      4'd7: return 2'd2;
      4'd8: return 2'd3;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -34'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  state_t      state_q;
  logic        gram_busy;
  logic        first_port;
  logic [2:0]  dmrs_terms;

  assign first_port = !port_mask[0];
  assign dmrs_terms = (dmrs_count > 3'd4) ? 3'd4 : dmrs_count;

  // Gram read issue
  logic        gram_port_q;
  logic [5:0]  gram_step_q;
  logic [3:0]  gram_pair;
  logic [1:0]  gram_term;
  logic        gram_last_read;
  logic [2:0]  gram_class;
  logic [3:0]  gram_position;
  logic        basis_en_q;
  logic        basis_last_q;
  logic [6:0]  basis_addr_q;
  logic        gram_done_q;

  assign gram_pair = gram_step_q[5:2];
  assign gram_term = gram_step_q[1:0];
  assign gram_last_read = (gram_step_q == 6'd39) && (gram_port_q || !port_mask[1]);
  assign gram_class = bound_class[3*gram_port_q +: 3];
  assign gram_position = dmrs_pos[4*gram_term +: 4];

  // system issue
  logic [3:0]  phase_q;
  logic [8:0]  issue_rb_q;
  logic        issue_port_q;
  logic [8:0]  issue_left_q;
  logic        issue_now;
  logic        noise_en_q;
  logic [7:0]  noise_addr_q;
  logic [1:0]  noise_field_q;
  logic        system_port_q;

  assign issue_now = (state_q == SOLVE) && (phase_q == 4'd0) && (issue_left_q != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      gram_port_q <= 1'b0;
      gram_step_q <= '0;
      basis_en_q <= 1'b0;
      basis_last_q <= 1'b0;
      gram_done_q <= 1'b0;
      phase_q <= '0;
      issue_left_q <= '0;
      noise_en_q <= 1'b0;
    end else begin
      basis_en_q <= 1'b0;
      basis_last_q <= 1'b0;
      gram_done_q <= basis_en_q && basis_last_q;
      noise_en_q <= issue_now;
      case (state_q)
        IDLE: begin
          if (fit_start && port_mask != 2'b00) begin
            state_q <= GRAM;
            gram_port_q <= first_port;
            gram_step_q <= '0;
          end
        end
        GRAM: begin
          basis_en_q <= 1'b1;
          basis_last_q <= gram_last_read;
          if (gram_step_q == 6'd39) begin
            gram_step_q <= '0;
            gram_port_q <= 1'b1;
            if (gram_last_read) begin
              state_q <= DRAIN;
            end
          end else begin
            gram_step_q <= gram_step_q + 6'd1;
          end
        end
        DRAIN: begin
          if (!gram_busy) begin
            state_q <= SOLVE;
            phase_q <= '0;
            issue_left_q <= rb_count;
          end
        end
        default: begin
          phase_q <= phase_q + 4'd1;
          if (phase_q == 4'd0 && issue_left_q == 9'd0) begin
            state_q <= IDLE;
          end
          if (issue_now && !(issue_port_q == 1'b0 && port_mask[1])) begin
            issue_left_q <= issue_left_q - 9'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == GRAM) begin
      basis_addr_q <= ({gram_class, 4'd0} - {3'd0, gram_class, 1'b0}) + {3'd0, gram_position};
    end
  end

  // system iterator, RB order and then port order
  always_ff @(posedge clk) begin
    if (state_q == DRAIN) begin
      issue_rb_q <= rb_start;
      issue_port_q <= first_port;
    end else if (issue_now) begin
      if (issue_port_q == 1'b0 && port_mask[1]) begin
        issue_port_q <= 1'b1;
      end else begin
        issue_rb_q <= issue_rb_q + 9'd1;
        issue_port_q <= first_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      noise_addr_q <= issue_rb_q[8:1];
      noise_field_q <= {issue_rb_q[0], issue_port_q};
      system_port_q <= issue_port_q;
    end
  end

  assign basis_en = basis_en_q;
  assign basis_addr = basis_en_q ? basis_addr_q : 7'd0;
  assign noise_en = noise_en_q;
  assign noise_addr = noise_en_q ? noise_addr_q : 8'd0;
  assign gram_done = gram_done_q;

  // read data returns three cycles after the request
  logic [3:1]  read_valid_q;
  logic [3:1]  noise_valid_q;
  logic [6:0]  read_tag_q [0:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      noise_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[2:1], basis_en_q};
      noise_valid_q <= {noise_valid_q[2:1], noise_en_q};
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == GRAM) begin
      read_tag_q[0] <= {gram_port_q, gram_pair, gram_term};
    end
    if (basis_en_q) begin
      read_tag_q[1] <= read_tag_q[0];
    end
    if (read_valid_q[1]) begin
      read_tag_q[2] <= read_tag_q[1];
    end
    if (read_valid_q[2]) begin
      read_tag_q[3] <= read_tag_q[2];
    end
  end

  // shared multiplier: Gram products, then noise scaling
  logic              read_port;
  logic [3:0]        read_pair;
  logic [1:0]        read_term;
  logic              front_load;
  logic [3:0]        front_valid_q;
  logic [3:0]        front_gram_q;
  logic [6:0]        front_tag_q [0:3];
  logic signed [16:0] front_a_q;
  logic signed [16:0] front_b_q;
  logic signed [24:0] front_low_q [1];
  logic signed [25:0] front_high_q;
  logic signed [33:0] front_addend;
  logic signed [33:0] front_sum_q;
  logic signed [33:0] gram_bias;
  logic signed [33:0] gram_rounded;
  logic signed [15:0] gram_round_q;
  logic [15:0]       noise_value;
  logic [15:0]       noise_level;
  logic [14:0]       floor_value;
  logic [14:0]       lambda_q;

  assign read_port = read_tag_q[3][6];
  assign read_pair = read_tag_q[3][5:2];
  assign read_term = read_tag_q[3][1:0];
  assign front_load = read_valid_q[3] || noise_valid_q[3];
  assign noise_value = noise_rdata[16*noise_field_q +: 16];
  assign gram_busy = (|read_valid_q) || (|(front_valid_q & front_gram_q)) || basis_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid_q <= '0;
    end else begin
      front_valid_q <= {front_valid_q[2:0], front_load};
    end
  end

  always_ff @(posedge clk) begin
    if (front_load) begin
      front_gram_q[0] <= read_valid_q[3];
      front_tag_q[0] <= read_tag_q[3];
      if (read_valid_q[3]) begin
        // rows past the slot's last DMRS symbol are never loaded, so both
        // operands are forced to zero to keep unknown table words out
        if ({1'b0, read_term} < dmrs_terms) begin
          front_a_q <= 17'(signed'(basis_rdata[16*pair_row(read_pair) +: 16]));
          front_b_q <= 17'(signed'(basis_rdata[16*pair_column(read_pair) +: 16]));
        end else begin
          front_a_q <= '0;
          front_b_q <= '0;
        end
      end else begin
        front_a_q <= {1'b0, noise_value};
        front_b_q <= {1'b0, noise_scale};
      end
    end
    for (int n = 1; n <= 3; n++) begin
      if (front_valid_q[n-1]) begin
        front_gram_q[n] <= front_gram_q[n-1];
      end
    end
    for (int n = 1; n <= 3; n++) begin
      if (front_valid_q[n-1]) begin
        front_tag_q[n] <= front_tag_q[n-1];
      end
    end
  end

  chest_solve_product #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) front_product (
    .clk          (clk),
    .enable       (front_valid_q[0]),
    .multiplicand (front_a_q),
    .multiplier   (front_b_q),
    .low_q        (front_low_q),
    .high_q       (front_high_q)
  );

  // accumulate over the DMRS symbols, or round the noise product
  always_comb begin
    if (!front_gram_q[1]) begin
      front_addend = 34'sd32768;
    end else if (front_tag_q[1][1:0] == 2'd0) begin
      front_addend = '0;
    end else begin
      front_addend = front_sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (front_valid_q[1]) begin
      front_sum_q <= 34'(front_low_q[0]) + (34'(front_high_q) <<< 8) + front_addend;
    end
  end

  assign gram_bias = front_sum_q[33] ? 34'sd131071 : 34'sd131072;
  assign gram_rounded = (front_sum_q + gram_bias) >>> 18;
  assign noise_level = front_sum_q[31:16];
  assign floor_value = (noise_floor == 15'd0) ? 15'd1 : noise_floor;

  always_ff @(posedge clk) begin
    if (front_valid_q[2] && front_gram_q[2] && front_tag_q[2][1:0] == 2'd3) begin
      gram_round_q <= sat16(gram_rounded);
    end
    if (front_valid_q[2] && !front_gram_q[2]) begin
      if (noise_level[15]) begin
        lambda_q <= 15'h7fff;
      end else if (noise_level[14:0] < floor_value) begin
        lambda_q <= floor_value;
      end else begin
        lambda_q <= noise_level[14:0];
      end
    end
  end

  // Gram matrix and right-hand side of each port
  logic signed [15:0] gram_q [2][10];
  logic signed [13:0] rhs_q [2][4][4];
  logic [1:0]        write_row;
  logic [1:0]        write_column;
  logic              write_port;
  logic [3:0]        write_pair;

  assign write_port = front_tag_q[3][6];
  assign write_pair = front_tag_q[3][5:2];
  assign write_row = pair_row(write_pair);
  assign write_column = pair_column(write_pair);

  always_ff @(posedge clk) begin
    if (front_valid_q[3] && front_gram_q[3] && front_tag_q[3][1:0] == 2'd3) begin
      if ({1'b0, write_row} < dmrs_terms && {1'b0, write_column} < dmrs_terms) begin
        gram_q[write_port][write_pair] <= gram_round_q;
      end else if (write_row == write_column) begin
        gram_q[write_port][write_pair] <= 16'sd4096;
      end else begin
        gram_q[write_port][write_pair] <= '0;
      end
    end
  end

  // R[k][j] = rnd(b[k], 3), taken from the reads of the first pair
  always_ff @(posedge clk) begin
    if (read_valid_q[3] && read_pair == 4'd0) begin
      for (int k = 0; k < 4; k++) begin
        if (k < 32'(dmrs_terms) && {1'b0, read_term} < dmrs_terms) begin
          rhs_q[read_port][k][read_term] <= 14'((17'(signed'(basis_rdata[16*k +: 16])) + (basis_rdata[16*k+15] ? 17'sd3 : 17'sd4)) >>> 3);
        end else begin
          rhs_q[read_port][k][read_term] <= '0;
        end
      end
    end
  end

  // diagonal with noise loading
  logic signed [15:0] diag_q [4];
  logic              generate_port_q;

  always_ff @(posedge clk) begin
    if (front_valid_q[3] && !front_gram_q[3]) begin
      for (int k = 0; k < 4; k++) begin
        if (k < 32'(dmrs_terms)) begin
          diag_q[k] <= sat16(34'(gram_q[system_port_q][pair_index(2'(k), 2'(k))]) + 34'(lambda_q));
        end else begin
          diag_q[k] <= gram_q[system_port_q][pair_index(2'(k), 2'(k))];
        end
      end
      generate_port_q <= system_port_q;
    end
  end

  // column stream into the first stage: A columns 0 to 3, then R
  logic        generate_active_q;
  logic [2:0]  generate_column_q;
  logic        stream_valid_q;
  logic        stream_first_q;
  logic [63:0] stream_column_q;
  logic [63:0] stream_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generate_active_q <= 1'b0;
      generate_column_q <= '0;
      stream_valid_q <= 1'b0;
      stream_first_q <= 1'b0;
    end else begin
      stream_valid_q <= generate_active_q;
      stream_first_q <= generate_active_q && generate_column_q == 3'd0;
      if (front_valid_q[3] && !front_gram_q[3]) begin
        generate_active_q <= 1'b1;
        generate_column_q <= '0;
      end else if (generate_active_q) begin
        generate_column_q <= generate_column_q + 3'd1;
        if (generate_column_q == 3'd7) begin
          generate_active_q <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (generate_column_q[2]) begin
        stream_column[16*i +: 16] = 16'(rhs_q[generate_port_q][i][generate_column_q[1:0]]);
      end else if (generate_column_q[1:0] == 2'(i)) begin
        stream_column[16*i +: 16] = diag_q[i];
      end else begin
        stream_column[16*i +: 16] = gram_q[generate_port_q][pair_index(2'(i), generate_column_q[1:0])];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generate_active_q) begin
      stream_column_q <= stream_column;
    end
  end

  // four pivot stages
  logic        stage_valid [5];
  logic        stage_first [5];
  logic [63:0] stage_column [5];

  assign stage_valid[0] = stream_valid_q;
  assign stage_first[0] = stream_first_q;
  assign stage_column[0] = stream_column_q;

  for (genvar k = 0; k < 4; k++) begin : pivot
    chest_solve_stage #(
      .PIVOT (k)
    ) stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (stage_valid[k]),
      .in_first   (stage_first[k]),
      .in_column  (stage_column[k]),
      .out_valid  (stage_valid[k+1]),
      .out_first  (stage_first[k+1]),
      .out_column (stage_column[k+1])
    );
  end

  // projection from columns 4 to 7
  logic [1:0]  proj_column_q;
  logic [1:0]  proj_column;
  logic        proj_valid_q;
  logic [8:0]  proj_rb_q;
  logic        proj_port_q;
  logic [8:0]  result_rb_q;
  logic        result_port_q;
  logic [15:0] proj_q [4][4];

  assign proj_column = stage_first[4] ? 2'd0 : proj_column_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proj_column_q <= '0;
      proj_valid_q <= 1'b0;
    end else begin
      proj_valid_q <= stage_valid[4] && proj_column == 2'd3;
      if (stage_valid[4]) begin
        proj_column_q <= proj_column + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (stage_valid[4] && proj_column == 2'(j)) begin
        for (int k = 0; k < 4; k++) begin
          proj_q[k][j] <= stage_column[4][16*k +: 16];
        end
      end
    end
  end

  // tags follow the issue order
  always_ff @(posedge clk) begin
    if (state_q == DRAIN) begin
      result_rb_q <= rb_start;
      result_port_q <= first_port;
    end else if (stage_valid[4] && proj_column == 2'd3) begin
      proj_rb_q <= result_rb_q;
      proj_port_q <= result_port_q;
      if (result_port_q == 1'b0 && port_mask[1]) begin
        result_port_q <= 1'b1;
      end else begin
        result_rb_q <= result_rb_q + 9'd1;
        result_port_q <= first_port;
      end
    end
  end

  assign proj_valid = proj_valid_q;
  assign proj_rb = proj_rb_q;
  assign proj_port = proj_port_q;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        proj_matrix[16*(4*k+j) +: 16] = proj_q[k][j];
      end
    end
  end

  // latency and spacing checks
  logic [15:0] check_cycle_q;
  logic [15:0] check_issue_q [4];
  logic [1:0]  check_issue_slot_q;
  logic [1:0]  check_proj_slot_q;
  logic [4:0]  check_since_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_cycle_q <= '0;
      check_issue_slot_q <= '0;
      check_proj_slot_q <= '0;
      check_since_q <= 5'd31;
    end else begin
      check_cycle_q <= check_cycle_q + 16'd1;
      if (noise_en_q) begin
        check_issue_slot_q <= check_issue_slot_q + 2'd1;
      end
      if (proj_valid_q) begin
        check_proj_slot_q <= check_proj_slot_q + 2'd1;
        check_since_q <= '0;
      end else if (check_since_q != 5'd31) begin
        check_since_q <= check_since_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (noise_en_q) begin
      check_issue_q[check_issue_slot_q] <= check_cycle_q;
    end
  end

  latency_bound: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) proj_valid_q |-> (check_cycle_q - check_issue_q[check_proj_slot_q]) <= 16'd60);
  proj_spacing: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) proj_valid_q |-> check_since_q >= 5'd15);
  fit_start_idle: assert property (@(posedge clk) disable iff (!rst_n || $time == 0) fit_start |-> state_q == IDLE);

endmodule
