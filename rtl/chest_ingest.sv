module chest_ingest (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              dmrs_valid,
  output logic              dmrs_ready,
  input  logic [127:0]      dmrs_data,
  input  logic              dmrs_last,
  input  logic              ingest_start,
  input  logic [8:0]        rb_start,
  input  logic [8:0]        rb_count,
  input  logic [1:0]        port_mask,
  input  logic [2:0]        dmrs_count,
  input  logic [15:0]       dmrs_pos,
  input  logic [4:0]        n_slot,
  input  logic [15:0]       n_id,
  input  logic              n_scid,
  input  logic [111:0]      thresh,
  input  logic              settings_valid,
  output logic              ingest_done,
  output logic              last_error,
  output logic [1:0]        class_valid,
  output logic [5:0]        class_value,
  output logic [8:0]        dmrs_en,
  output logic [8:0]        dmrs_we,
  output logic [8:0][7:0]   dmrs_addr,
  output logic [8:0][127:0] dmrs_wdata,
  input  logic [8:0][127:0] dmrs_rdata,
  output logic              noise_en,
  output logic              noise_we,
  output logic [7:0]        noise_addr,
  output logic [63:0]       noise_wdata,
  input  logic [63:0]       noise_rdata
);

  // acceptance
  logic               accept_open;
  logic               ready_q;
  logic [8:0]         rb_remaining;
  logic [2:0]         accept_element;
  logic [2:0]         symbols_left;
  logic               first_pending;
  logic               accept;
  logic               symbol_last;
  logic               symbol_close;
  logic               slot_close;
  logic               ready_next;

  // port stage
  logic               port_valid;
  logic [127:0]       port_data;
  logic               port_last;
  logic               port_symbol_end;
  logic               port_slot_end;
  logic [2:0]         element_index;
  logic [1:0]         symbol_index;

  // pilot
  logic [3:0]         negate_re;
  logic [3:0]         negate_im;
  logic               gold_running;
  logic               gold_running_next;
  logic               gold_prepared;

  // derotated stage
  logic               derotated_valid;
  logic [143:0]       derotated;
  logic [2:0]         derotated_element;
  logic               derotated_symbol_end;
  logic               derotated_slot_end;
  logic [1:0]         derotated_symbol;

  // resource block sums
  logic               pair_valid;
  logic               pair_first;
  logic               pair_last;
  logic [151:0]       pair_cover0;
  logic [151:0]       pair_cover1;
  logic signed [19:0] cover_sum0 [8];
  logic signed [19:0] cover_sum1 [8];
  logic signed [19:0] sum_next0 [8];
  logic signed [19:0] sum_next1 [8];
  logic signed [19:0] block_sum0 [8];
  logic signed [19:0] block_sum1 [8];
  logic               block_end;
  logic [12:1]        event_stage;
  logic [1:0]         event_symbol;
  logic               event_symbol_end;
  logic               event_slot_end;

  // word counters
  logic               base_ready;
  logic [8:0]         init_remaining;
  logic [3:0]         symbol_base_bank;
  logic [7:0]         symbol_base_address;
  logic [3:0]         base_bank;
  logic [7:0]         base_address;
  logic [8:0]         rb_index;
  logic [8:0]         rb_left;
  logic [3:0]         next_symbol_bank;
  logic [7:0]         next_symbol_address;

  // per block accesses
  logic [1:0]         access_symbol;
  logic               access_slot_end;
  logic [3:0]         write0_bank;
  logic [7:0]         write0_address;
  logic [3:0]         write1_bank;
  logic [7:0]         write1_address;
  logic [3:0]         read0_bank;
  logic [7:0]         read0_address;
  logic [3:0]         read1_bank;
  logic [7:0]         read1_address;
  logic [7:0]         noise_word;
  logic               rb_odd;
  logic               rb_first;
  logic               rb_last;
  logic               access_fresh;
  logic               word_complete;

  // estimate pipeline
  logic [3:0]         h_step;
  logic signed [19:0] h_select [4];
  logic signed [19:0] h_sum [4];
  logic signed [31:0] h_product [4];
  logic [16:0]        h_value [4];
  logic [15:0]        h_saturated [4];
  logic [127:0]       word;

  // memory requests
  logic               request_any;
  logic               request_write;
  logic [3:0]         request_bank;
  logic [7:0]         request_address;
  logic [8:0]         request_select;
  logic [7:0]         request_address_q;
  logic               request_write_q;
  logic [3:0]         read_track_valid;
  logic [8:0]         read_track_select [2];
  logic [8:0]         field_bank;
  logic               field_half;
  logic [39:0]        read_field;
  logic [39:0]        previous_field;
  logic [31:0]        previous_rounded;
  logic               noise_request_read;
  logic               noise_request_write;
  logic               noise_en_q;
  logic               noise_we_q;
  logic [7:0]         noise_address_q;
  logic [63:0]        noise_word_data;

  // noise
  logic               noise_valid;
  logic [15:0]        noise_port0;
  logic [15:0]        noise_port1;
  logic [15:0]        noise_even [2];
  logic [15:0]        field_contribution [4];
  logic               field_present [4];
  logic [15:0]        field_value [4];
  logic [16:0]        field_total [4];

  // classifier feed
  logic [63:0]        current_word;
  logic [31:0]        rounded_current;
  logic [31:0]        rounded_delay;
  logic [1:0]         beat_symbol;
  logic               beat_slot_end;
  logic               beat_valid;
  logic               beat_port;
  logic               beat_correlate;
  logic               beat_energy;
  logic               beat_double;
  logic               beat_last;
  logic               measure;
  logic [1:0]         class_valid_q;

  function automatic logic [17:0] derotate(input logic [15:0] a, input logic negate_a, input logic [15:0] b, input logic negate_b);
    logic [15:0] a_flipped;
    logic [15:0] b_flipped;
    a_flipped = a ^ {16{negate_a}};
    b_flipped = b ^ {16{negate_b}};
    return {{2{a_flipped[15]}}, a_flipped} + {{2{b_flipped[15]}}, b_flipped} + {17'd0, negate_a} + {17'd0, negate_b};
  endfunction

  function automatic logic [7:0] round8(input logic [8:0] high, input logic sticky);
    logic [8:0] halved;
    halved = {high[8], high[8:1]} + {8'd0, high[0] & (sticky | ~high[8])};
    if (halved[8] != halved[7]) begin
      return halved[8] ? 8'h80 : 8'h7f;
    end
    return halved[7:0];
  endfunction

  function automatic logic [3:0] bank_plus(input logic [3:0] bank, input logic [3:0] step);
    logic [4:0] sum;
    sum = {1'b0, bank} + {1'b0, step};
    return (sum >= 5'd9) ? 4'(sum - 5'd9) : sum[3:0];
  endfunction

  function automatic logic bank_carry(input logic [3:0] bank, input logic [3:0] step);
    return ({1'b0, bank} + {1'b0, step}) >= 5'd9;
  endfunction

  // acceptance and ready
  assign accept = dmrs_valid & ready_q;
  assign symbol_last = (rb_remaining == 9'd1) & (accept_element == 3'd5);
  assign symbol_close = accept & symbol_last;
  assign slot_close = symbol_close & (symbols_left == 3'd1);
  // The first element latches the thresholds, so it waits while a resend of
  // the settings after a register reset is still under way.
  assign ready_next = accept_open & ~slot_close & base_ready & (symbol_close ? gold_prepared : gold_running_next) & (~first_pending | settings_valid);
  assign dmrs_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      accept_open <= 1'b0;
    end
    else if (ingest_start) begin
      ready_q <= 1'b0;
      accept_open <= 1'b1;
    end
    else begin
      ready_q <= ready_next;
      if (slot_close) begin
        accept_open <= 1'b0;
      end
    end
  end

  // The symbol is counted in RBs of six elements. rb_count from the sequencer
  // then reaches these flops through a multiplexer alone.
  always_ff @(posedge clk) begin
    if (ingest_start) begin
      rb_remaining <= rb_count;
      accept_element <= 3'd0;
      symbols_left <= dmrs_count;
      first_pending <= 1'b1;
    end
    else if (accept) begin
      accept_element <= (accept_element == 3'd5) ? 3'd0 : accept_element + 3'd1;
      if (accept_element == 3'd5) begin
        rb_remaining <= (rb_remaining == 9'd1) ? rb_count : rb_remaining - 9'd1;
      end
      first_pending <= 1'b0;
      if (symbol_last) begin
        symbols_left <= symbols_left - 3'd1;
      end
    end
  end

  // port stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= accept;
    end
  end

  // The port registers load whenever the port is ready, so that dmrs_valid,
  // which arrives late from the west pins, reaches none of their clock gates;
  // they are read only behind port_valid.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      port_data <= dmrs_data;
      port_last <= dmrs_last;
      port_symbol_end <= symbol_last;
      port_slot_end <= symbol_last & (symbols_left == 3'd1);
      element_index <= accept_element;
    end
  end

  // framing check: an element whose dmrs_last differs from the ingest's own
  // end-of-symbol flag, a pulse to SLOT_ERROR.LAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_error <= 1'b0;
    end
    else begin
      last_error <= port_valid & (port_last ^ port_symbol_end);
    end
  end

  always_ff @(posedge clk) begin
    if (ingest_start) begin
      symbol_index <= 2'd0;
    end
    else if (port_valid & port_symbol_end) begin
      symbol_index <= symbol_index + 2'd1;
    end
  end

  chest_gold u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (ingest_start),
    .rb_start     (rb_start),
    .dmrs_count   (dmrs_count),
    .dmrs_pos     (dmrs_pos),
    .n_slot       (n_slot),
    .n_id         (n_id),
    .n_scid       (n_scid),
    .advance      (port_valid),
    .symbol_end   (port_symbol_end),
    .negate_re    (negate_re),
    .negate_im    (negate_im),
    .running      (gold_running),
    .running_next (gold_running_next),
    .prepared     (gold_prepared)
  );

  // derotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derotated_valid <= 1'b0;
    end
    else begin
      derotated_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      for (int a = 0; a < 4; a++) begin
        derotated[36 * a +: 18] <= derotate(port_data[32 * a +: 16], negate_re[a], port_data[32 * a + 16 +: 16], ~negate_im[a]);
        derotated[36 * a + 18 +: 18] <= derotate(port_data[32 * a + 16 +: 16], negate_re[a], port_data[32 * a +: 16], negate_im[a]);
      end
      derotated_element <= element_index;
      derotated_symbol_end <= port_symbol_end;
      derotated_slot_end <= port_slot_end;
      derotated_symbol <= symbol_index;
    end
  end

  // cover sums over the block, from the pair covers held in flops
  for (genvar v = 0; v < 8; v++) begin : g_sum
    assign sum_next0[v] = (pair_first ? 20'sd0 : cover_sum0[v]) + 20'($signed(pair_cover0[19 * v +: 19]));
    assign sum_next1[v] = (pair_first ? 20'sd0 : cover_sum1[v]) + 20'($signed(pair_cover1[19 * v +: 19]));
  end

  always_ff @(posedge clk) begin
    if (pair_valid & ~pair_last) begin
      for (int v = 0; v < 8; v++) begin
        cover_sum0[v] <= sum_next0[v];
        cover_sum1[v] <= sum_next1[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid & pair_last) begin
      for (int v = 0; v < 8; v++) begin
        block_sum0[v] <= sum_next0[v];
        block_sum1[v] <= sum_next1[v];
      end
    end
  end

  assign block_end = derotated_valid & (derotated_element == 3'd5);

  always_ff @(posedge clk) begin
    if (block_end) begin
      event_symbol <= derotated_symbol;
      event_symbol_end <= derotated_symbol_end;
      event_slot_end <= derotated_slot_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_stage <= 12'd0;
    end
    else begin
      event_stage <= {event_stage[11:1], block_end};
    end
  end

  chest_ingest_noise u_noise (
    .clk           (clk),
    .rst_n         (rst_n),
    .element_valid (derotated_valid),
    .element       (derotated_element),
    .derotated     (derotated),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_last     (pair_last),
    .pair_cover0   (pair_cover0),
    .pair_cover1   (pair_cover1),
    .noise_valid   (noise_valid),
    .noise_port0   (noise_port0),
    .noise_port1   (noise_port1)
  );

  // word counters, 8 rb_start found by steps of 64 and 8 words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_ready <= 1'b0;
      init_remaining <= 9'd0;
    end
    else if (ingest_start) begin
      base_ready <= 1'b0;
      init_remaining <= rb_start;
    end
    else if (~base_ready) begin
      if (init_remaining == 9'd0) begin
        base_ready <= 1'b1;
      end
      else if (init_remaining >= 9'd8) begin
        init_remaining <= init_remaining - 9'd8;
      end
      else begin
        init_remaining <= init_remaining - 9'd1;
      end
    end
  end

  assign next_symbol_bank = bank_plus(symbol_base_bank, 4'd1);
  assign next_symbol_address = symbol_base_address + {7'd0, bank_carry(symbol_base_bank, 4'd1)};

  always_ff @(posedge clk) begin
    if (ingest_start) begin
      symbol_base_bank <= 4'd0;
      symbol_base_address <= 8'd0;
    end
    else if (~base_ready) begin
      if (init_remaining >= 9'd8) begin
        symbol_base_bank <= bank_plus(symbol_base_bank, 4'd1);
        symbol_base_address <= symbol_base_address + (bank_carry(symbol_base_bank, 4'd1) ? 8'd8 : 8'd7);
      end
      else if (init_remaining != 9'd0) begin
        symbol_base_bank <= bank_plus(symbol_base_bank, 4'd8);
        symbol_base_address <= symbol_base_address + {7'd0, bank_carry(symbol_base_bank, 4'd8)};
      end
    end
    else if (event_stage[2] & event_symbol_end) begin
      symbol_base_bank <= next_symbol_bank;
      symbol_base_address <= next_symbol_address;
    end
  end

  always_ff @(posedge clk) begin
    if (~base_ready) begin
      base_bank <= symbol_base_bank;
      base_address <= symbol_base_address;
      rb_index <= rb_start;
      rb_left <= rb_count;
    end
    else if (event_stage[2]) begin
      if (event_symbol_end) begin
        base_bank <= next_symbol_bank;
        base_address <= next_symbol_address;
        rb_index <= rb_start;
        rb_left <= rb_count;
      end
      else begin
        base_bank <= bank_plus(base_bank, 4'd8);
        base_address <= base_address + {7'd0, bank_carry(base_bank, 4'd8)};
        rb_index <= rb_index + 9'd1;
        rb_left <= rb_left - 9'd1;
      end
    end
  end

  // accesses of one block, used until stage 8
  always_ff @(posedge clk) begin
    if (event_stage[2]) begin
      access_symbol <= event_symbol;
      access_slot_end <= event_slot_end;
      write0_bank <= base_bank;
      write0_address <= base_address;
      write1_bank <= bank_plus(base_bank, 4'd4);
      write1_address <= base_address + {7'd0, bank_carry(base_bank, 4'd4)};
      read0_bank <= bank_plus(base_bank, 4'd8);
      read0_address <= base_address - {7'd0, ~bank_carry(base_bank, 4'd8)};
      read1_bank <= bank_plus(base_bank, 4'd3);
      read1_address <= base_address + {7'd0, bank_carry(base_bank, 4'd3)};
      noise_word <= rb_index[8:1];
      rb_odd <= rb_index[0];
      rb_first <= rb_index == rb_start;
      rb_last <= rb_left == 9'd1;
    end
  end

  assign access_fresh = access_symbol == 2'd0;
  assign word_complete = rb_odd | rb_last;

  // estimate per component, four lanes, late enough that the holds stay put
  assign h_step = event_stage[6:3];

  // sums of the step, selected one-hot
  for (genvar l = 0; l < 4; l++) begin : g_select
    assign h_select[l] = ({20{h_step[0]}} & block_sum0[l]) | ({20{h_step[1]}} & block_sum0[4 + l]) | ({20{h_step[2]}} & block_sum1[l]) | ({20{h_step[3]}} & block_sum1[4 + l]);
  end

  always_ff @(posedge clk) begin
    if (|h_step) begin
      for (int l = 0; l < 4; l++) begin
        h_sum[l] <= h_select[l];
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign h_product[l] = 32'(h_sum[l]) * 32'sd3862 + 32'sd16383 + {31'd0, ~h_sum[l][19]};
  end

  // The product keeps a guard bit, and it is saturated on its way into the
  // write word, where the stage has time.
  always_ff @(posedge clk) begin
    if (|event_stage[7:4]) begin
      for (int l = 0; l < 4; l++) begin
        h_value[l] <= h_product[l][31:15];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (h_value[l][16:15] == 2'b01) begin
        h_saturated[l] = 16'h7fff;
      end
      else if (h_value[l][16:15] == 2'b10) begin
        h_saturated[l] = 16'h8000;
      end
      else begin
        h_saturated[l] = h_value[l][15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_stage[5] | event_stage[7]) begin
      word[63:0] <= {h_saturated[3], h_saturated[2], h_saturated[1], h_saturated[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (event_stage[6] | event_stage[8]) begin
      word[127:64] <= {h_saturated[3], h_saturated[2], h_saturated[1], h_saturated[0]};
    end
  end

  // DMRS buffer requests, one per cycle
  always_comb begin
    request_any = 1'b0;
    request_write = 1'b0;
    request_bank = write0_bank;
    request_address = write0_address;
    if (event_stage[3] & ~access_fresh & port_mask[0]) begin
      request_any = 1'b1;
      request_bank = read0_bank;
      request_address = read0_address;
    end
    if (event_stage[5] & ~access_fresh & port_mask[1]) begin
      request_any = 1'b1;
      request_bank = read1_bank;
      request_address = read1_address;
    end
    if (event_stage[6]) begin
      request_any = 1'b1;
      request_write = 1'b1;
      request_bank = write0_bank;
      request_address = write0_address;
    end
    if (event_stage[8]) begin
      request_any = 1'b1;
      request_write = 1'b1;
      request_bank = write1_bank;
      request_address = write1_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_select <= 9'd0;
    end
    else begin
      for (int b = 0; b < 9; b++) begin
        request_select[b] <= request_any & (request_bank == 4'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_any) begin
      request_address_q <= request_address;
      request_write_q <= request_write;
    end
  end

  for (genvar b = 0; b < 9; b++) begin : g_bank
    assign dmrs_en[b] = request_select[b];
    assign dmrs_we[b] = request_select[b] & request_write_q;
    assign dmrs_addr[b] = request_address_q & {8{request_select[b]}};
    assign dmrs_wdata[b] = word;
  end

  // previous symbol words, three cycles after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_track_valid <= 4'd0;
    end
    else begin
      read_track_valid <= {read_track_valid[2:0], (|request_select) & ~request_write_q};
    end
  end

  always_ff @(posedge clk) begin
    read_track_select[0] <= request_select;
    read_track_select[1] <= read_track_select[0];
  end

  always_ff @(posedge clk) begin
    if (read_track_valid[1]) begin
      field_bank <= read_track_select[1];
    end
  end

  // The read data comes from flops on a later clock and passes only the bank
  // multiplexer before these flops. The low half is taken in the cycle that
  // the data arrives and the high half a cycle later, which relies on the
  // wrapper holding its read data until the bank's next read.
  assign field_half = read_track_valid[3];

  always_comb begin
    read_field = 40'd0;
    for (int b = 0; b < 9; b++) begin
      for (int v = 0; v < 4; v++) begin
        read_field[10 * v +: 10] = read_field[10 * v +: 10] | ({dmrs_rdata[b][64 * field_half + 16 * v + 7 +: 9], |dmrs_rdata[b][64 * field_half + 16 * v +: 7]} & {10{field_bank[b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_track_valid[2] | read_track_valid[3]) begin
      previous_field <= read_field;
    end
  end

  always_ff @(posedge clk) begin
    if (|event_stage[11:8]) begin
      for (int v = 0; v < 4; v++) begin
        previous_rounded[8 * v +: 8] <= round8(previous_field[10 * v + 1 +: 9], previous_field[10 * v]);
      end
    end
  end

  // noise store read and write
  always_ff @(posedge clk) begin
    if (event_stage[8] & ~word_complete) begin
      noise_even[0] <= noise_port0;
      noise_even[1] <= noise_port1;
    end
  end

  always_comb begin
    field_contribution[0] = rb_odd ? noise_even[0] : noise_port0;
    field_contribution[1] = rb_odd ? noise_even[1] : noise_port1;
    field_contribution[2] = noise_port0;
    field_contribution[3] = noise_port1;
    field_present[0] = ~(rb_odd & rb_first);
    field_present[1] = ~(rb_odd & rb_first);
    field_present[2] = rb_odd;
    field_present[3] = rb_odd;
    for (int f = 0; f < 4; f++) begin
      field_total[f] = {1'b0, noise_rdata[16 * f +: 16]} + {1'b0, field_contribution[f]};
      if (~field_present[f]) begin
        field_value[f] = 16'd0;
      end
      else if (access_fresh) begin
        field_value[f] = field_contribution[f];
      end
      else begin
        field_value[f] = field_total[f][16] ? 16'hffff : field_total[f][15:0];
      end
    end
  end

  assign noise_request_read = event_stage[4] & ~access_fresh & word_complete;
  assign noise_request_write = event_stage[8] & word_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_en_q <= 1'b0;
    end
    else begin
      noise_en_q <= noise_request_read | noise_request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (noise_request_read | noise_request_write) begin
      noise_we_q <= noise_request_write;
      noise_address_q <= noise_word;
    end
  end

  always_ff @(posedge clk) begin
    if (noise_request_write) begin
      noise_word_data <= {field_value[3], field_value[2], field_value[1], field_value[0]};
    end
  end

  assign noise_en = noise_en_q;
  assign noise_we = noise_en_q & noise_we_q;
  assign noise_addr = noise_address_q & {8{noise_en_q}};
  assign noise_wdata = noise_word_data;

  // classifier feed, the current symbol from the write words, delayed to meet
  // the previous symbol read
  assign current_word = (event_stage[8] | event_stage[10]) ? word[127:64] : word[63:0];

  always_ff @(posedge clk) begin
    if (|event_stage[10:7]) begin
      for (int l = 0; l < 4; l++) begin
        rounded_current[8 * l +: 8] <= round8(current_word[16 * l + 7 +: 9], |current_word[16 * l +: 7]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|event_stage[11:8]) begin
      rounded_delay <= rounded_current;
    end
  end

  always_ff @(posedge clk) begin
    if (event_stage[7]) begin
      beat_symbol <= access_symbol;
      beat_slot_end <= access_slot_end;
    end
  end

  assign measure = dmrs_count >= 3'd2;
  assign beat_valid = |event_stage[12:9];
  assign beat_port = event_stage[11] | event_stage[12];
  assign beat_correlate = (beat_symbol != 2'd0) & port_mask[beat_port];
  assign beat_energy = measure & port_mask[beat_port];
  assign beat_double = (beat_symbol != 2'd0) & ({1'b0, beat_symbol} != dmrs_count - 3'd1);
  assign beat_last = event_stage[12] & beat_slot_end;

  chest_classifier u_classifier (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (ingest_start),
    .thresh_load    (accept & first_pending),
    .thresh         (thresh),
    .beat_valid     (beat_valid),
    .beat_port      (beat_port),
    .beat_current   (rounded_delay),
    .beat_previous  (previous_rounded),
    .beat_correlate (beat_correlate),
    .beat_energy    (beat_energy),
    .beat_double    (beat_double),
    .beat_last      (beat_last),
    .done           (ingest_done),
    .class_value    (class_value)
  );

  always_ff @(posedge clk) begin
    if (ingest_start) begin
      class_valid_q <= port_mask & {2{measure}};
    end
  end

  assign class_valid = class_valid_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($time == 0 || ((dmrs_en & (dmrs_en - 9'd1)) == 9'd0));
      assert ($time == 0 || (noise_valid == event_stage[8]));
      assert ($time == 0 || ((pair_valid & pair_last) == event_stage[1]));
      assert ($time == 0 || (~port_valid | gold_running));
    end
  end

endmodule
