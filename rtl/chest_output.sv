module chest_output #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       result_valid,
  input  logic [3:0][31:0] result_data,
  input  logic             result_last,
  output logic             beat_accepted,

  output logic             est_valid,
  input  logic             est_ready,
  output logic [127:0]     est_data,
  output logic             est_last,
  output logic             slot_done
);

  // the fill pointer is five bits wide, so DEPTH is at most 32
  localparam logic [4:0] LAST_ENTRY = 5'(DEPTH - 1);
  localparam logic [5:0] FULL = 6'(DEPTH);

  logic [DEPTH-1:0][3:0][31:0] entry_data;
  logic [DEPTH-1:0]            entry_last;
  logic [4:0]                  fill;
  logic [4:0]                  fill_next;
  logic [1:0]                  fill_position;
  logic [DEPTH-1:0]            head;
  logic [5:0]                  complete_count;

  // placement of up to four results
  logic [2:0]       result_count;
  logic [2:0]       fill_total;
  logic             beat_complete;
  logic [3:0][31:0] placed;
  logic [3:0]       write_current;
  logic [3:0]       write_following;
  logic [1:0]       source;

  always_comb begin
    result_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      result_count = result_count + {2'b00, result_valid[s]};
    end
    fill_total = {1'b0, fill_position} + result_count;
    beat_complete = fill_total[2];
    fill_next = (fill == LAST_ENTRY) ? 5'd0 : fill + 5'd1;
    for (int i = 0; i < 4; i++) begin
      source = 2'(i) - fill_position;
      placed[i] = result_data[source];
      write_current[i] = (2'(i) >= fill_position) & (3'(i) < fill_total);
      write_following[i] = 3'(i) + 3'd4 < fill_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int i = 0; i < 4; i++) begin
        if ((write_current[i] & (fill == 5'(e))) | (write_following[i] & (fill_next == 5'(e)))) begin
          entry_data[e][i] <= placed[i];
        end
      end
      if (beat_complete & (fill == 5'(e))) begin
        entry_last[e] <= result_last;
      end
    end
  end

  logic [127:0] head_data;
  logic         head_last;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data = head_data | ({128{head[e]}} & entry_data[e]);
      head_last = head_last | (head[e] & entry_last[e]);
    end
  end

  // output and skid registers
  // The FIFO pops on registered state only, into the skid register while the
  // output is held. beat_absent is next_valid, inverted and set a cycle ahead,
  // so that the load enable is one gate from est_ready and two flops at the
  // east pins (the flops have an inverted output only). skid_copy drives the
  // FIFO side, away from the skid flag's multiplexer fanout.
  logic         pop;
  logic         beat_absent;
  logic         advance;
  logic         skid_valid;
  logic         skid_copy;
  logic         skid_next;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         next_valid;
  logic [127:0] next_data;
  logic         next_last;
  logic         ready_q;
  logic         valid_delay;
  logic         last_delay;
  logic         count_filled;
  logic [5:0]   count_up;
  logic [5:0]   count_down;

  assign pop = (complete_count != 6'd0) & ~skid_copy;
  assign advance = est_ready | ~est_valid;
  assign next_valid = ~beat_absent;
  assign skid_next = ~advance & next_valid;
  assign count_filled = beat_complete | (complete_count > 6'd1) | ((complete_count == 6'd1) & ~pop);
  assign count_up = complete_count + 6'd1;
  assign count_down = complete_count - 6'd1;
  assign next_data = skid_valid ? skid_data : head_data;
  assign next_last = skid_valid ? skid_last : head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 5'd0;
      fill_position <= 2'd0;
      head <= DEPTH'(1);
      complete_count <= 6'd0;
      est_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_copy <= 1'b0;
      beat_absent <= 1'b1;
      ready_q <= 1'b0;
      valid_delay <= 1'b0;
      last_delay <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      fill_position <= fill_total[1:0];
      if (beat_complete) begin
        fill <= fill_next;
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (beat_complete & ~pop) begin
        complete_count <= count_up;
      end else if (pop & ~beat_complete) begin
        complete_count <= count_down;
      end
      est_valid <= ~advance | next_valid;
      skid_valid <= skid_next;
      skid_copy <= skid_next;
      beat_absent <= ~(count_filled | skid_next);
      ready_q <= est_ready;
      valid_delay <= est_valid;
      last_delay <= est_last;
      slot_done <= ready_q & valid_delay & last_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data <= head_data;
      skid_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & next_valid) begin
      est_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_last <= 1'b0;
    end
    else if (advance & next_valid) begin
      est_last <= next_last;
    end
  end

  assign beat_accepted = ready_q & valid_delay;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!$isunknown({beat_absent, skid_valid, pop}) && (beat_absent == ~(skid_valid | pop)));
    end
  end

  // the dispatch issues only against free entries, so a new beat always finds one
  logic [5:0] entries_used;
  logic       new_entry;

  assign entries_used = complete_count + {5'd0, fill_position != 2'd0};
  assign new_entry = ((fill_position == 2'd0) & (result_count != 3'd0)) | (fill_total > 3'd4);

  always_ff @(posedge clk) begin
    if (rst_n & new_entry) begin
      assert ($time == 0 || (entries_used < FULL));
    end
  end

endmodule
