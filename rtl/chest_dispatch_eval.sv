module chest_dispatch_eval #(
  parameter int LANES = 6,
  parameter int OUTPUT_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fit_start,
  input  logic [8:0]            rb_start,
  input  logic [8:0]            rb_count,
  input  logic [1:0]            port_mask,
  input  logic [5:0]            bound_class,
  input  logic                  eval_start,

  input  logic                  issue_half,
  input  logic                  beat_accepted,
  output logic [8:0]            read_en,
  output logic [8:0][7:0]       read_addr,
  output logic                  basis_en,
  output logic [6:0]            basis_addr,
  output logic [3:0]            row_load,
  output logic [3:0]            slot_valid,
  output logic [3:0][8:0]       slot_bank,
  output logic [3:0][3:0]       slot_row,
  output logic                  issue_done,

  input  logic [2:0]            result_count,
  output logic                  result_last
);

  localparam int SLOTS = (LANES + 1) / 2;
  localparam logic [2:0] FIRST_CAP = 3'(SLOTS);
  localparam logic [2:0] SECOND_CAP = 3'(LANES / 2);
  localparam logic [5:0] CREDITS = 6'(OUTPUT_DEPTH + 1);

  function automatic logic [8:0] rotate_bank(input logic [8:0] bank, input logic [3:0] steps);
    return (bank << steps) | (bank >> (4'd9 - steps));
  endfunction

  function automatic logic wrap_bank(input logic [8:0] bank, input logic [3:0] steps);
    logic [8:0] upper;
    upper = ~(9'h1ff >> steps);
    return |(bank & upper);
  endfunction

  // slot settings
  logic        both_ports;
  logic        first_port;
  logic        shared_rows;
  logic [11:0] symbol_ops;
  logic [14:0] total_results;
  logic [1:0][6:0] class_base;
  logic [9:0]  units;
  logic [11:0] ops_next;

  assign units = port_mask[0] & port_mask[1] ? {rb_count, 1'b0} : {1'b0, rb_count};
  assign ops_next = {units, 2'b00};

  always_ff @(posedge clk) begin
    if (fit_start) begin
      both_ports <= port_mask[0] & port_mask[1];
      first_port <= ~port_mask[0];
      shared_rows <= port_mask[0] & port_mask[1] & (bound_class[2:0] == bound_class[5:3]);
      symbol_ops <= ops_next;
      for (int p = 0; p < 2; p++) begin
        class_base[p] <= {bound_class[3*p +: 3], 4'd0} - {3'd0, bound_class[3*p +: 3], 1'b0};
      end
    end
  end

  // results of the slot, 14 per operation, low half first
  logic       settings_valid;
  logic       settings_high;
  logic [7:0] low_difference;
  logic       low_borrow;

  assign low_difference = {1'b0, symbol_ops[2:0], 4'd0} - {1'b0, symbol_ops[5:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_valid <= 1'b0;
      settings_high <= 1'b0;
    end else begin
      settings_valid <= fit_start;
      settings_high <= settings_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (settings_valid) begin
      total_results[6:0] <= low_difference[6:0];
      low_borrow <= low_difference[7];
    end
    if (settings_high) begin
      total_results[14:7] <= symbol_ops[10:3] - {2'd0, symbol_ops[11:6]} - {7'd0, low_borrow};
    end
  end

  // first four operations of every symbol
  logic        divide_valid;
  logic [7:0]  divide_quotient;
  logic [8:0]  divide_remainder;
  logic [3:0][8:0] start_bank;
  logic [3:0][7:0] start_addr;

  chest_dispatch_divide u_divide (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fit_start),
    .dividend  ({rb_start, ~port_mask[0], 2'b00}),
    .out_valid (divide_valid),
    .quotient  (divide_quotient),
    .remainder (divide_remainder)
  );

  always_ff @(posedge clk) begin
    if (divide_valid) begin
      for (int s = 0; s < 4; s++) begin
        start_bank[s] <= rotate_bank(divide_remainder, 4'(s));
        start_addr[s] <= divide_quotient + {7'd0, wrap_bank(divide_remainder, 4'(s))};
      end
    end
  end

  // issue state
  logic            active;
  logic [3:0]      symbol;
  logic [11:0]     ops_left;
  logic [1:0]      antenna;
  logic            port;
  logic [3:0][8:0] candidate_bank;
  logic [3:0][7:0] candidate_addr;
  logic [5:0]      credits;
  logic [1:0]      row_valid;
  logic [1:0]      row_busy;

  // group size
  logic [2:0] cap;
  logic [2:0] limit;
  logic [2:0] antenna_room;
  logic       new_beat;
  logic [2:0] credit_limit;
  logic       ready;
  logic [2:0] count;
  logic       beat_taken;
  logic       symbol_end;

  always_comb begin
    cap = issue_half ? SECOND_CAP : FIRST_CAP;
    limit = (ops_left < {9'd0, cap}) ? ops_left[2:0] : cap;
    antenna_room = 3'd4 - {1'b0, antenna};
    new_beat = (antenna == 2'd0) | (limit > antenna_room);
    credit_limit = (limit < antenna_room) ? limit : antenna_room;
    if (antenna == 2'd0) begin
      credit_limit = 3'd0;
    end
    ready = active & row_valid[symbol[0]];
    count = 3'd0;
    if (ready) begin
      count = ((credits == 6'd0) & new_beat) ? credit_limit : limit;
    end
    beat_taken = (count != 3'd0) & ((antenna == 2'd0) | (count > antenna_room));
    symbol_end = (count != 3'd0) & (ops_left == {9'd0, count});
  end

  // slots of the group
  logic [3:0]      issue_slot;
  logic [3:0]      slot_port;
  logic [8:0]      read_en_next;
  logic [8:0][7:0] read_addr_next;

  always_comb begin
    read_en_next = '0;
    read_addr_next = '0;
    for (int s = 0; s < 4; s++) begin
      issue_slot[s] = (s < SLOTS) & (3'(s) < count);
      slot_port[s] = port ^ (both_ports & (3'(s) > {1'b0, ~antenna}));
      for (int b = 0; b < 9; b++) begin
        if (issue_slot[s] & candidate_bank[s][b]) begin
          read_en_next[b] = 1'b1;
          read_addr_next[b] = read_addr_next[b] | candidate_addr[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      read_en <= '0;
    end else begin
      slot_valid <= issue_slot;
      read_en <= read_en_next;
    end
  end

  logic [SLOTS-1:0][8:0] bank_select;
  logic [SLOTS-1:0][3:0] row_select;

  assign slot_bank = 36'(bank_select);
  assign slot_row = 16'(row_select);

  // With one class on both ports the two rows of a symbol are the same table
  // word, so both ports select the port 0 copy and the row copies downstream
  // keep their value across a change of port.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (issue_slot[s]) begin
        bank_select[s] <= candidate_bank[s];
        row_select[s] <= 4'd1 << {symbol[0], slot_port[s] & ~shared_rows};
      end
    end
    for (int b = 0; b < 9; b++) begin
      if (read_en_next[b]) begin
        read_addr[b] <= read_addr_next[b];
      end
    end
  end

  // never two reads on one bank
  logic [8:0][2:0] bank_reads;

  always_comb begin
    bank_reads = '0;
    for (int b = 0; b < 9; b++) begin
      for (int s = 0; s < 4; s++) begin
        bank_reads[b] = bank_reads[b] + {2'b00, issue_slot[s] & candidate_bank[s][b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 9; b++) begin
        assert ($time == 0 || (bank_reads[b] <= 3'd1));
      end
    end
  end

  // four operations later the pair index is 4 higher with both ports and 8 with one
  logic [2:0]      antenna_next;
  logic [7:0][8:0] extended_bank;
  logic [7:0][7:0] extended_addr;
  logic [3:0]      step;
  logic [3:0][2:0] shift;

  always_comb begin
    antenna_next = {1'b0, antenna} + count;
    step = both_ports ? 4'd4 : 4'd8;
    for (int s = 0; s < 4; s++) begin
      extended_bank[s] = candidate_bank[s];
      extended_addr[s] = candidate_addr[s];
      extended_bank[s + 4] = rotate_bank(candidate_bank[s], step);
      extended_addr[s + 4] = candidate_addr[s] + {7'd0, wrap_bank(candidate_bank[s], step)};
      shift[s] = 3'(s) + count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      symbol <= 4'd0;
      ops_left <= 12'd0;
      antenna <= 2'd0;
      port <= 1'b0;
      issue_done <= 1'b0;
    end else begin
      issue_done <= symbol_end & (symbol == 4'd13);
      if (eval_start) begin
        active <= 1'b1;
        symbol <= 4'd0;
        ops_left <= symbol_ops;
        antenna <= 2'd0;
        port <= first_port;
      end else if (symbol_end) begin
        active <= symbol != 4'd13;
        symbol <= symbol + 4'd1;
        ops_left <= symbol_ops;
        antenna <= 2'd0;
        port <= first_port;
      end else if (count != 3'd0) begin
        ops_left <= ops_left - {9'd0, count};
        antenna <= antenna_next[1:0];
        port <= port ^ (both_ports & antenna_next[2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eval_start | symbol_end) begin
      candidate_bank <= start_bank;
      candidate_addr <= start_addr;
    end else if (count != 3'd0) begin
      for (int s = 0; s < 4; s++) begin
        candidate_bank[s] <= extended_bank[shift[s]];
        candidate_addr[s] <= extended_addr[shift[s]];
      end
    end
  end

  // output credits, one per beat in flight or queued
  logic [5:0] credits_up;
  logic [5:0] credits_down;
  logic [5:0] credits_next;

  assign credits_up = credits + 6'd1;
  assign credits_down = credits - 6'd1;

  always_comb begin
    credits_next = credits;
    if (beat_taken & ~beat_accepted) begin
      credits_next = credits_down;
    end else if (~beat_taken & beat_accepted) begin
      credits_next = credits_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($time == 0 || (credits <= CREDITS));
    end
  end

  // basis rows, two symbols ahead at most
  logic [3:0] fetch_symbol;
  logic       fetch_second;
  logic       fetch_first;
  logic       basis_en_next;
  logic [6:0] basis_addr_next;
  logic [3:0] fetch_row;
  logic       fetch_last;
  logic [3:0] row_delay1;
  logic [3:0] row_delay2;
  logic [3:0] row_delay3;
  logic [3:0] last_delay;
  logic       loaded_parity;
  logic [4:1] end_delay;
  logic [4:1] end_parity;

  always_comb begin
    fetch_first = active & ~fetch_second & (fetch_symbol <= 4'd13) & ~row_busy[fetch_symbol[0]];
    basis_en_next = fetch_first | fetch_second;
    basis_addr_next = 7'd0;
    fetch_row = 4'd0;
    fetch_last = 1'b0;
    if (fetch_first) begin
      basis_addr_next = class_base[first_port] + {3'd0, fetch_symbol};
      fetch_row = 4'd1 << {fetch_symbol[0], first_port};
      fetch_last = ~both_ports;
    end else if (fetch_second) begin
      basis_addr_next = class_base[1] + {3'd0, fetch_symbol};
      fetch_row = 4'd1 << {fetch_symbol[0], 1'b1};
      fetch_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_symbol <= 4'd0;
      fetch_second <= 1'b0;
      basis_en <= 1'b0;
      row_delay1 <= '0;
      row_delay2 <= '0;
      row_delay3 <= '0;
      row_load <= '0;
      last_delay <= '0;
      end_delay <= '0;
      row_busy <= '0;
      row_valid <= '0;
    end else begin
      if (eval_start) begin
        fetch_symbol <= 4'd0;
        fetch_second <= 1'b0;
      end else if (fetch_first) begin
        fetch_second <= both_ports;
        if (!both_ports) begin
          fetch_symbol <= fetch_symbol + 4'd1;
        end
      end else if (fetch_second) begin
        fetch_second <= 1'b0;
        fetch_symbol <= fetch_symbol + 4'd1;
      end
      basis_en <= basis_en_next;
      row_delay1 <= fetch_row;
      row_delay2 <= row_delay1;
      row_delay3 <= row_delay2;
      row_load <= row_delay3;
      last_delay <= {last_delay[2:0], fetch_last};
      end_delay <= {end_delay[3:1], symbol_end};
      for (int p = 0; p < 2; p++) begin
        if (eval_start) begin
          row_busy[p] <= 1'b0;
          row_valid[p] <= 1'b0;
        end else begin
          if (end_delay[4] & (end_parity[4] == 1'(p))) begin
            row_busy[p] <= 1'b0;
          end else if (fetch_first & (fetch_symbol[0] == 1'(p))) begin
            row_busy[p] <= 1'b1;
          end
          // a finished symbol's rows stay busy until its last operands are selected
          if (symbol_end & (symbol[0] == 1'(p))) begin
            row_valid[p] <= 1'b0;
          end else if (last_delay[3] & (loaded_parity == 1'(p))) begin
            row_valid[p] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    end_parity <= {end_parity[3:1], symbol[0]};
    if (basis_en_next) begin
      basis_addr <= basis_addr_next;
    end
  end

  assign loaded_parity = row_load[2] | row_load[3];

  always_ff @(posedge clk) begin
    if (rst_n & eval_start) begin
      assert ($time == 0 || (!active));
    end
  end

  // last estimate of the slot
  logic [14:0] results_left;

  assign result_last = (results_left == {12'd0, result_count}) & (result_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_left <= 15'd0;
    end else if (eval_start) begin
      results_left <= total_results;
    end else begin
      results_left <= results_left - {12'd0, result_count};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($time == 0 || (results_left >= {12'd0, result_count}));
    end
  end

endmodule
