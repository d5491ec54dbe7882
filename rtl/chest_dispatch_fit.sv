module chest_dispatch_fit #(
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    fit_start,
  input  logic [8:0]              rb_start,
  input  logic [8:0]              rb_count,
  input  logic [1:0]              port_mask,
  input  logic [2:0]              dmrs_count,

  input  logic                    proj_valid,
  input  logic [8:0]              proj_rb,
  input  logic                    proj_port,
  input  logic [255:0]            proj_matrix,

  output logic [8:0]              dmrs_en,
  output logic [8:0][7:0]         dmrs_addr,
  input  logic [8:0][127:0]       dmrs_rdata,
  output logic                    dmrs_released,

  input  logic                    issue_half,
  output logic [3:0]              slot_valid,
  output logic [3:0][3:0]         slot_antenna,
  output logic [3:0][3:0]         slot_row,
  output logic [3:0][127:0]       antenna_vector,
  output logic                    matrix_load,
  output logic [255:0]            matrix,

  input  logic [3:0]              result_valid,
  input  logic [3:0][31:0]        result_data,
  output logic                    coef_write,
  output logic [8:0]              coef_bank,
  output logic [7:0]              coef_addr,
  output logic [127:0]            coef_data,
  output logic                    fit_done
);

  localparam int SLOTS = (LANES + 1) / 2;
  localparam logic [2:0] FIRST_CAP = 3'(SLOTS);
  localparam logic [2:0] SECOND_CAP = 3'(LANES / 2);

  function automatic logic [8:0] rotate_bank(input logic [8:0] bank, input logic [3:0] steps);
    return (bank << steps) | (bank >> (4'd9 - steps));
  endfunction

  function automatic logic wrap_bank(input logic [8:0] bank, input logic [3:0] steps);
    logic [8:0] upper;
    upper = ~(9'h1ff >> steps);
    return |(bank & upper);
  endfunction

  // slot settings
  logic [8:0] last_rb;
  logic       last_port;

  always_ff @(posedge clk) begin
    if (fit_start) begin
      last_rb <= rb_start + rb_count - 9'd1;
      last_port <= port_mask[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & fit_start) begin
      assert ($time == 0 || (port_mask != 2'b00));
    end
  end

  // projection intake
  logic       pending_valid;
  logic       pending_ready;
  logic       pending_last;
  logic       divide_valid;
  logic [7:0] divide_quotient;
  logic [8:0] divide_remainder;
  logic       launch;

  chest_dispatch_divide u_divide (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (proj_valid),
    .dividend  ({proj_rb, proj_port, 2'b00}),
    .out_valid (divide_valid),
    .quotient  (divide_quotient),
    .remainder (divide_remainder)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_ready <= 1'b0;
    end else begin
      if (proj_valid) begin
        pending_valid <= 1'b1;
      end else if (matrix_load) begin
        pending_valid <= 1'b0;
      end
      if (divide_valid) begin
        pending_ready <= 1'b1;
      end else if (launch) begin
        pending_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (proj_valid) begin
      matrix <= proj_matrix;
      pending_last <= (proj_rb == last_rb) & (proj_port == last_port);
    end
  end

  // the solve has no backpressure, so a projection must never find the buffer full
  always_ff @(posedge clk) begin
    if (rst_n & proj_valid) begin
      assert ($time == 0 || (!pending_valid));
    end
  end

  // fit operation issue
  logic [4:0] fit_left;
  logic [3:0] fit_index;
  logic [2:0] cap;
  logic [2:0] fit_count;
  logic       reading;
  logic [3:0] read_position;
  logic [3:0] position_delay3;

  assign cap = issue_half ? SECOND_CAP : FIRST_CAP;
  assign fit_count = (fit_left < {2'b00, cap}) ? fit_left[2:0] : cap;
  assign launch = pending_ready & ~(|read_position) & (fit_left <= {2'b00, cap});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_left <= 5'd0;
      fit_index <= 4'd0;
    end else if (position_delay3[0]) begin
      fit_left <= 5'd16;
      fit_index <= 4'd0;
    end else begin
      fit_left <= fit_left - {2'b00, fit_count};
      fit_index <= fit_index + {1'b0, fit_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & position_delay3[0]) begin
      assert ($time == 0 || (fit_left == 5'd0));
    end
  end

  logic [3:0][3:0] operation;
  logic [3:0]      issue_slot;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      operation[s] = fit_index + 4'(s);
      issue_slot[s] = (s < SLOTS) & (3'(s) < fit_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= issue_slot;
    end
  end

  logic [SLOTS-1:0][3:0] antenna_select;
  logic [SLOTS-1:0][3:0] row_select;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_slot[s]) begin
        antenna_select[s] <= 4'd1 << operation[s][3:2];
        row_select[s] <= 4'd1 << operation[s][1:0];
      end
    end
  end

  assign slot_antenna = 16'(antenna_select);
  assign slot_row = 16'(row_select);

  // coefficient word addresses, one entry per projection in flight
  logic [3:0][8:0] base_bank;
  logic [3:0][7:0] base_addr;
  logic [3:0]      base_last;
  logic [1:0]      base_tail;
  logic [1:0]      base_head;
  logic [2:0]      base_count;
  logic            base_pop;

  always_ff @(posedge clk) begin
    if (launch) begin
      base_bank[base_tail] <= divide_remainder;
      base_addr[base_tail] <= divide_quotient;
      base_last[base_tail] <= pending_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_tail <= 2'd0;
      base_head <= 2'd0;
      base_count <= 3'd0;
    end else begin
      if (launch) begin
        base_tail <= base_tail + 2'd1;
      end
      if (base_pop) begin
        base_head <= base_head + 2'd1;
      end
      base_count <= base_count + {2'b00, launch} - {2'b00, base_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & launch) begin
      assert ($time == 0 || (base_count < 3'd4));
    end
  end

  // dmrs reads, one word a cycle
  logic [1:0] read_index;
  logic [8:0] read_bank;
  logic [7:0] read_addr;
  logic       read_last;
  logic       read_enable;
  logic [8:0] read_bank_next;
  logic [7:0] read_addr_next;
  logic       released_next;

  always_comb begin
    read_enable = 1'b0;
    read_bank_next = '0;
    read_addr_next = '0;
    released_next = 1'b0;
    if (launch) begin
      read_enable = 1'b1;
      read_bank_next = divide_remainder;
      read_addr_next = divide_quotient;
      released_next = pending_last & (dmrs_count == 3'd1);
    end else if (reading) begin
      read_enable = {1'b0, read_index} < dmrs_count;
      read_bank_next = read_enable ? read_bank : 9'd0;
      read_addr_next = read_addr;
      released_next = read_last & ({1'b0, read_index} == dmrs_count - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 2'd0;
      dmrs_en <= '0;
      read_position <= '0;
      dmrs_released <= 1'b0;
    end else begin
      if (launch) begin
        reading <= 1'b1;
        read_index <= 2'd1;
      end else if (reading) begin
        reading <= read_index != 2'd3;
        read_index <= read_index + 2'd1;
      end
      dmrs_en <= read_bank_next;
      if (launch) begin
        read_position <= 4'b0001;
      end else if (reading) begin
        read_position <= 4'd1 << read_index;
      end else begin
        read_position <= 4'd0;
      end
      dmrs_released <= released_next;
    end
  end

  logic [8:0] read_bank_source;
  logic [7:0] read_addr_source;

  assign read_bank_source = launch ? divide_remainder : read_bank;
  assign read_addr_source = launch ? divide_quotient : read_addr;

  always_ff @(posedge clk) begin
    if (launch) begin
      read_last <= pending_last;
    end
    if (launch | reading) begin
      read_bank <= rotate_bank(read_bank_source, 4'd1);
      read_addr <= read_addr_source + {7'd0, wrap_bank(read_bank_source, 4'd1)};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 9; b++) begin
      if (read_bank_next[b]) begin
        dmrs_addr[b] <= read_addr_next;
      end
    end
  end

  // read data alignment
  logic [8:0]   select_delay1;
  logic [8:0]   select_delay2;
  logic [8:0]   select_delay3;
  logic [3:0]   position_delay1;
  logic [3:0]   position_delay2;
  logic [3:0]   staging_position;
  logic [127:0] staging;
  logic [127:0] staging_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_delay1 <= '0;
      position_delay2 <= '0;
      position_delay3 <= '0;
      staging_position <= '0;
    end else begin
      position_delay1 <= read_position;
      position_delay2 <= position_delay1;
      position_delay3 <= position_delay2;
      staging_position <= position_delay3;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_position) begin
      select_delay1 <= dmrs_en;
    end
    if (|position_delay1) begin
      select_delay2 <= select_delay1;
    end
    if (|position_delay2) begin
      select_delay3 <= select_delay2;
    end
  end

  // words past the slot's dmrs count select no bank and load zero
  always_comb begin
    staging_next = '0;
    for (int b = 0; b < 9; b++) begin
      staging_next = staging_next | ({128{select_delay3[b]}} & dmrs_rdata[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (|position_delay3) begin
      staging <= staging_next;
    end
  end

  // transpose into antenna vectors
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (staging_position[j]) begin
        for (int a = 0; a < 4; a++) begin
          antenna_vector[a][32*j +: 32] <= staging[32*a +: 32];
        end
      end
    end
  end

  assign matrix_load = staging_position[0];

  // result packing
  logic [2:0]       result_count;
  logic [2:0]       fill_total;
  logic             word_complete;
  logic [1:0]       fill_position;
  logic [1:0]       word_index;
  logic [2:0][31:0] partial;
  logic [3:0][31:0] placed;
  logic [3:0][31:0] word;
  logic [1:0]       source;

  always_comb begin
    result_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      result_count = result_count + {2'b00, result_valid[s]};
    end
    fill_total = {1'b0, fill_position} + result_count;
    word_complete = fill_total[2];
    for (int i = 0; i < 4; i++) begin
      source = 2'(i) - fill_position;
      placed[i] = result_data[source];
    end
    for (int i = 0; i < 3; i++) begin
      word[i] = (2'(i) < fill_position) ? partial[i] : placed[i];
    end
    word[3] = placed[3];
  end

  assign base_pop = word_complete & (word_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_position <= 2'd0;
      word_index <= 2'd0;
      coef_write <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      fill_position <= fill_total[1:0];
      if (word_complete) begin
        word_index <= word_index + 2'd1;
      end
      coef_write <= word_complete;
      fit_done <= base_pop & base_last[base_head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n & word_complete) begin
      assert ($time == 0 || (base_count != 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (word_complete) begin
        if (3'(i) < fill_total - 3'd4) begin
          partial[i] <= placed[i];
        end
      end else if ((2'(i) >= fill_position) & (3'(i) < fill_total)) begin
        partial[i] <= placed[i];
      end
    end
  end

  // The word address takes its increment behind the register, on the way to
  // the address flops of the coefficient store, which have the time for it.
  logic [7:0] coef_base;
  logic       coef_wrap;

  always_ff @(posedge clk) begin
    if (word_complete) begin
      coef_data <= word;
      coef_bank <= rotate_bank(base_bank[base_head], {2'b00, word_index});
      coef_base <= base_addr[base_head];
      coef_wrap <= wrap_bank(base_bank[base_head], {2'b00, word_index});
    end
  end

  assign coef_addr = coef_base + {7'd0, coef_wrap};

endmodule
