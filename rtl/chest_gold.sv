module chest_gold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  rb_start,
  input  logic [2:0]  dmrs_count,
  input  logic [15:0] dmrs_pos,
  input  logic [4:0]  n_slot,
  input  logic [15:0] n_id,
  input  logic        n_scid,
  input  logic        advance,
  input  logic        symbol_end,
  output logic [3:0]  negate_re,
  output logic [3:0]  negate_im,
  output logic        running,
  output logic        running_next,
  output logic        prepared
);

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SETUP,
    ENGINE_MULTIPLY,
    ENGINE_LOAD,
    ENGINE_JUMP_WORD,
    ENGINE_JUMP_PAIR,
    ENGINE_READY
  } engine_state_t;

  engine_state_t engine_state;
  logic [1:0]    prepare_symbol;
  logic [1:0]    next_symbol;
  logic [8:0]    start_rb;
  logic [7:0]    jump_words;
  logic [3:0]    jump_pairs;
  logic [7:0]    jump_count;
  logic [4:0]    slot_number;
  logic [3:0]    position;
  logic [8:0]    factor_a;
  logic [13:0]   factor_b;
  logic [13:0]   product;
  logic [3:0]    multiply_count;
  logic [30:0]   engine_x1;
  logic [30:0]   engine_x2;
  logic [30:0]   run_x1;
  logic [30:0]   run_x2;
  logic [30:0]   run_next_x1;
  logic [30:0]   run_next_x2;
  logic [12:2]   jump_bits;
  logic          load;
  logic          more_symbols;

  function automatic logic [30:0] x1_next_word(input logic [30:0] state);
    logic [62:0] bits;
    bits[30:0] = state;
    for (int i = 31; i < 63; i++) begin
      bits[i] = bits[i - 28] ^ bits[i - 31];
    end
    return bits[62:32];
  endfunction

  function automatic logic [30:0] x2_next_word(input logic [30:0] state);
    logic [62:0] bits;
    bits[30:0] = state;
    for (int i = 31; i < 63; i++) begin
      bits[i] = bits[i - 28] ^ bits[i - 29] ^ bits[i - 30] ^ bits[i - 31];
    end
    return bits[62:32];
  endfunction

  function automatic logic [30:0] x1_next_pair(input logic [30:0] state);
    logic [32:0] bits;
    bits[30:0] = state;
    for (int i = 31; i < 33; i++) begin
      bits[i] = bits[i - 28] ^ bits[i - 31];
    end
    return bits[32:2];
  endfunction

  function automatic logic [30:0] x2_next_pair(input logic [30:0] state);
    logic [32:0] bits;
    bits[30:0] = state;
    for (int i = 31; i < 33; i++) begin
      bits[i] = bits[i - 28] ^ bits[i - 29] ^ bits[i - 30] ^ bits[i - 31];
    end
    return bits[32:2];
  endfunction

  // The descriptor fields come from the sequencer, far from the ingest, and
  // are copied into flops of their own before any arithmetic uses them.
  always_ff @(posedge clk) begin
    if (start | load) begin
      start_rb <= rb_start;
      slot_number <= n_slot;
      position <= start ? dmrs_pos[3:0] : dmrs_pos[4 * next_symbol +: 4];
    end
  end

  // jump length 1600 + 12 rb_start, a multiple of 4
  assign jump_bits = {2'b0, start_rb} + {1'b0, start_rb, 1'b0} + 11'd400;
  assign jump_words = jump_bits[12:5];
  assign jump_pairs = {jump_bits[4:2], 1'b0};

  assign next_symbol = prepare_symbol + 2'd1;
  assign load = (engine_state == ENGINE_READY) & (~running | (advance & symbol_end));
  assign more_symbols = ({1'b0, prepare_symbol} + 3'd1) < dmrs_count;
  assign prepared = engine_state == ENGINE_READY;

  // next symbol engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      prepare_symbol <= 2'd0;
    end
    else if (start) begin
      engine_state <= ENGINE_SETUP;
      prepare_symbol <= 2'd0;
    end
    else begin
      case (engine_state)
        ENGINE_SETUP: begin
          engine_state <= ENGINE_MULTIPLY;
        end
        ENGINE_MULTIPLY: begin
          if (multiply_count == 4'd8) begin
            engine_state <= ENGINE_LOAD;
          end
        end
        ENGINE_LOAD: begin
          engine_state <= ENGINE_JUMP_WORD;
        end
        ENGINE_JUMP_WORD: begin
          if (jump_count == 8'd1) begin
            engine_state <= (jump_pairs == 4'd0) ? ENGINE_READY : ENGINE_JUMP_PAIR;
          end
        end
        ENGINE_JUMP_PAIR: begin
          if (jump_count == 8'd1) begin
            engine_state <= ENGINE_READY;
          end
        end
        ENGINE_READY: begin
          if (load) begin
            engine_state <= more_symbols ? ENGINE_SETUP : ENGINE_IDLE;
            prepare_symbol <= prepare_symbol + 2'd1;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // c_init product, low 14 bits of (14 n_slot + l + 1)(2 n_id + 1)
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_SETUP) begin
      factor_a <= {slot_number, 4'b0} - {3'b0, slot_number, 1'b0} + {5'b0, position} + 9'd1;
      factor_b <= {n_id[12:0], 1'b1};
      product <= 14'd0;
      multiply_count <= 4'd0;
    end
    else if (engine_state == ENGINE_MULTIPLY) begin
      if (factor_a[0]) begin
        product <= product + factor_b;
      end
      factor_a <= factor_a >> 1;
      factor_b <= factor_b << 1;
      multiply_count <= multiply_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_LOAD) begin
      engine_x1 <= 31'd1;
      // c_init = 2^17 (14 n_slot + l + 1)(2 n_id + 1) + 2 n_id + n_scid, below 2^31
      engine_x2 <= {product, n_id, n_scid};
      jump_count <= jump_words;
    end
    else if (engine_state == ENGINE_JUMP_WORD) begin
      engine_x1 <= x1_next_word(engine_x1);
      engine_x2 <= x2_next_word(engine_x2);
      jump_count <= (jump_count == 8'd1) ? {4'd0, jump_pairs} : jump_count - 8'd1;
    end
    else if (engine_state == ENGINE_JUMP_PAIR) begin
      engine_x1 <= x1_next_pair(engine_x1);
      engine_x2 <= x2_next_pair(engine_x2);
      jump_count <= jump_count - 8'd1;
    end
  end

  // running generator, two bits per element
  assign running_next = load | (running & ~(advance & symbol_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end
    else if (start) begin
      running <= 1'b0;
    end
    else begin
      running <= running_next;
    end
  end

  assign run_next_x1 = load ? engine_x1 : x1_next_pair(run_x1);
  assign run_next_x2 = load ? engine_x2 : x2_next_pair(run_x2);

  // The pilot bits are kept in flops of their own, one pair per antenna. The
  // derotation then gets them without the generator's XOR and with a quarter
  // of the fan-out.
  always_ff @(posedge clk) begin
    if (load | advance) begin
      run_x1 <= run_next_x1;
      run_x2 <= run_next_x2;
      negate_re <= {4{run_next_x1[0] ^ run_next_x2[0]}};
      negate_im <= {4{run_next_x1[1] ^ run_next_x2[1]}};
    end
  end

endmodule
