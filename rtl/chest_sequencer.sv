module chest_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         slot_valid,
  output logic         slot_ready,
  input  logic [63:0]  slot_desc,

  input  logic [15:0]  setting_noise_scale,
  input  logic [14:0]  setting_noise_floor,
  input  logic [7:0]   setting_class_ctrl,
  input  logic [111:0] setting_thresh,
  input  logic         settings_valid,

  output logic         ingest_start,
  output logic [8:0]   ingest_rb_start,
  output logic [8:0]   ingest_rb_count,
  output logic [1:0]   ingest_port_mask,
  output logic [2:0]   ingest_dmrs_count,
  output logic [15:0]  ingest_dmrs_pos,
  output logic [4:0]   ingest_n_slot,
  output logic [15:0]  ingest_n_id,
  output logic         ingest_n_scid,
  output logic [111:0] thresh,
  input  logic         ingest_done,
  input  logic [1:0]   class_valid,
  input  logic [5:0]   class_value,

  output logic         fit_start,
  output logic [8:0]   fit_rb_start,
  output logic [8:0]   fit_rb_count,
  output logic [1:0]   fit_port_mask,
  output logic [2:0]   fit_dmrs_count,
  output logic [15:0]  fit_dmrs_pos,
  output logic [4:0]   fit_n_slot,
  output logic [15:0]  fit_n_id,
  output logic [5:0]   bound_class,
  output logic [15:0]  noise_scale,
  output logic [14:0]  noise_floor,
  input  logic         dmrs_released,
  input  logic         issue_done,
  input  logic         slot_done,

  output logic         ingest_active,
  output logic         fit_active,
  output logic         backend_active,
  output logic         output_active,
  output logic         slot_in_ingest,
  output logic         slot_in_progress,
  output logic         desc_error,
  output logic [5:0]   class_next,
  output logic [5:0]   class_holding
);

  typedef enum logic [1:0] {
    CONTEXT_FREE,
    CONTEXT_CHECK,
    CONTEXT_INGEST,
    CONTEXT_WAIT
  } context_state_t;

  context_state_t context_state;

  logic        valid_q;
  logic        ready_seen_q;
  logic [63:0] desc_q;
  logic        accepted;

  logic        start_ok_q;
  logic        count_ok_q;
  logic        port_ok_q;
  logic        position_ok_q;
  logic        slot_ok_q;
  logic        reserved_ok_q;
  logic [9:0]  rb_end_q;
  logic        legal;

  logic [3:0]  position [4];
  logic [1:0]  count_minus_one;
  logic        position_ok;

  logic        backend_busy;
  logic        released;
  logic        buffer_free;
  logic        ready_allowed;
  logic        start_fit;
  logic [1:0]  drain_count;
  logic        fit_phase;
  logic [2:0]  fit_tail;

  // descriptor port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_seen_q <= 1'b0;
      slot_ready <= 1'b0;
    end
    else begin
      valid_q <= slot_valid;
      ready_seen_q <= slot_ready;
      slot_ready <= ready_allowed & ~(slot_valid & slot_ready);
    end
  end

  // held from acceptance until the slot leaves ingest, because ready stays low
  always_ff @(posedge clk) begin
    if (slot_ready) begin
      desc_q <= slot_desc;
    end
  end

  assign accepted = valid_q & ready_seen_q;

  // descriptor fields
  assign ingest_rb_start = desc_q[8:0];
  assign ingest_rb_count = desc_q[17:9];
  assign ingest_port_mask = desc_q[19:18];
  assign count_minus_one = desc_q[21:20];
  assign ingest_dmrs_count = {1'b0, count_minus_one} + 3'd1;
  assign ingest_dmrs_pos = desc_q[37:22];
  assign ingest_n_slot = desc_q[42:38];
  assign ingest_n_id = desc_q[58:43];
  assign ingest_n_scid = desc_q[59];
  assign thresh = setting_thresh;

  // descriptor check, first stage
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      position[j] = desc_q[22 + 4 * j +: 4];
    end
    position_ok = (position[0] <= 4'd13);
    for (int j = 1; j < 4; j++) begin
      if (count_minus_one >= 2'(j)) begin
        position_ok = position_ok & (position[j] > position[j - 1]) & (position[j] <= 4'd13);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      start_ok_q <= (ingest_rb_start <= 9'd272);
      count_ok_q <= (ingest_rb_count != 9'd0);
      port_ok_q <= (ingest_port_mask != 2'd0);
      position_ok_q <= position_ok;
      slot_ok_q <= (ingest_n_slot <= 5'd19);
      reserved_ok_q <= (desc_q[63:60] == 4'd0);
      rb_end_q <= {1'b0, ingest_rb_start} + {1'b0, ingest_rb_count};
    end
  end

  // descriptor check, second stage
  assign legal = start_ok_q & count_ok_q & port_ok_q & position_ok_q & slot_ok_q & reserved_ok_q & (rb_end_q <= 10'd273);

  // slot in ingest
  assign buffer_free = ~backend_busy | released;
  assign ready_allowed = (context_state == CONTEXT_FREE) & ~accepted & buffer_free & settings_valid;
  assign start_fit = (context_state == CONTEXT_WAIT) & ~backend_busy & settings_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_state <= CONTEXT_FREE;
      ingest_start <= 1'b0;
      desc_error <= 1'b0;
    end
    else begin
      ingest_start <= 1'b0;
      desc_error <= 1'b0;
      case (context_state)
        CONTEXT_FREE: begin
          if (accepted) begin
            context_state <= CONTEXT_CHECK;
          end
        end
        CONTEXT_CHECK: begin
          if (legal) begin
            context_state <= CONTEXT_INGEST;
            ingest_start <= 1'b1;
          end
          else begin
            context_state <= CONTEXT_FREE;
            desc_error <= 1'b1;
          end
        end
        CONTEXT_INGEST: begin
          if (ingest_done) begin
            context_state <= CONTEXT_WAIT;
          end
        end
        CONTEXT_WAIT: begin
          if (start_fit) begin
            context_state <= CONTEXT_FREE;
          end
        end
        default: begin
          context_state <= CONTEXT_FREE;
        end
      endcase
    end
  end

  // slot in fit and evaluation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_start <= 1'b0;
      backend_busy <= 1'b0;
      released <= 1'b0;
      drain_count <= 2'd0;
      fit_phase <= 1'b0;
      fit_tail <= 3'd0;
    end
    else begin
      fit_start <= start_fit;

      if (start_fit) begin
        backend_busy <= 1'b1;
      end
      else if (issue_done) begin
        backend_busy <= 1'b0;
      end

      if (start_fit) begin
        released <= 1'b0;
      end
      else if (dmrs_released & backend_busy) begin
        released <= 1'b1;
      end

      if (issue_done & ~slot_done) begin
        drain_count <= drain_count + 2'd1;
      end
      else if (slot_done & ~issue_done & (drain_count != 2'd0)) begin
        drain_count <= drain_count - 2'd1;
      end

      if (start_fit) begin
        fit_phase <= 1'b1;
      end
      else if (dmrs_released) begin
        fit_phase <= 1'b0;
      end

      // the last buffer reads are still in the wrappers
      if (dmrs_released) begin
        fit_tail <= 3'd7;
      end
      else if (fit_tail != 3'd0) begin
        fit_tail <= fit_tail - 3'd1;
      end
    end
  end

  // slot parameters and settings bound at fit start
  always_ff @(posedge clk) begin
    if (start_fit) begin
      fit_rb_start <= ingest_rb_start;
      fit_rb_count <= ingest_rb_count;
      fit_port_mask <= ingest_port_mask;
      fit_dmrs_count <= ingest_dmrs_count;
      fit_dmrs_pos <= ingest_dmrs_pos;
      fit_n_slot <= ingest_n_slot;
      fit_n_id <= ingest_n_id;
      noise_scale <= setting_noise_scale;
      noise_floor <= setting_noise_floor;
    end
  end

  // class registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_holding <= 6'd0;
      class_next <= 6'd0;
      bound_class <= 6'd0;
    end
    else begin
      for (int p = 0; p < 2; p++) begin
        if (ingest_done & (context_state == CONTEXT_INGEST) & class_valid[p]) begin
          class_holding[3 * p +: 3] <= class_value[3 * p +: 3];
        end
      end
      if (start_fit) begin
        for (int p = 0; p < 2; p++) begin
          if (setting_class_ctrl[4 * p + 3]) begin
            bound_class[3 * p +: 3] <= setting_class_ctrl[4 * p +: 3];
          end
          else begin
            bound_class[3 * p +: 3] <= class_next[3 * p +: 3];
          end
        end
        class_next <= class_holding;
      end
    end
  end

  // phases for unit gates and status
  assign ingest_active = (context_state == CONTEXT_INGEST);
  assign fit_active = fit_phase | (fit_tail != 3'd0);
  assign backend_active = backend_busy;
  assign output_active = backend_busy | (drain_count != 2'd0);
  assign slot_in_ingest = accepted | (context_state != CONTEXT_FREE);
  assign slot_in_progress = slot_in_ingest | output_active;

  // handshake and binding rules
  bind_only_when_valid: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    start_fit |-> settings_valid
  );

  accept_only_when_free: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    accepted |-> (context_state == CONTEXT_FREE)
  );

  fit_after_ingest: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    start_fit |-> (context_state == CONTEXT_WAIT) && !backend_busy
  );

  single_acceptance: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    accepted |=> !accepted
  );

  ready_only_when_free: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    slot_ready |-> (context_state == CONTEXT_FREE) && buffer_free
  );

  ingest_done_in_ingest: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    ingest_done |-> (context_state == CONTEXT_INGEST)
  );

  issue_done_in_backend: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    issue_done |-> backend_busy
  );

  drain_no_overflow: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    issue_done && !slot_done |-> drain_count != 2'd3
  );

  holding_class_rule: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    !(ingest_done && class_valid != 2'd0) |=> $stable(class_holding)
  );

  holding_class_port0: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    ingest_done && class_valid[0] |=> class_holding[2:0] == $past(class_value[2:0])
  );

  holding_class_port1: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    ingest_done && class_valid[1] |=> class_holding[5:3] == $past(class_value[5:3])
  );

  next_class_taken: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    start_fit |=> class_next == $past(class_holding)
  );

  next_class_stable: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    !start_fit |=> $stable(class_next)
  );

  bound_class_stable: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    !start_fit |=> $stable(bound_class) && $stable(noise_scale) && $stable(noise_floor)
  );

  bound_class_port0: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    start_fit |=> bound_class[2:0] == ($past(setting_class_ctrl[3]) ? $past(setting_class_ctrl[2:0]) : $past(class_next[2:0]))
  );

  bound_class_port1: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    start_fit |=> bound_class[5:3] == ($past(setting_class_ctrl[7]) ? $past(setting_class_ctrl[6:4]) : $past(class_next[5:3]))
  );

endmodule
