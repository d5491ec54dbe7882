module chest #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         dmrs_valid,
  output logic         dmrs_ready,
  input  logic [127:0] dmrs_data,
  input  logic         dmrs_last,

  input  logic         slot_valid,
  output logic         slot_ready,
  input  logic [63:0]  slot_desc,

  output logic         est_valid,
  input  logic         est_ready,
  output logic [127:0] est_data,
  output logic         est_last,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic rst_sync_n;
  logic reg_rst_sync_n;

  chest_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_sync_n)
  );

  chest_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // Each pin edge has a synchronizer of its own for the gate on its ready or
  // valid output, placed beside those pins, so that the clear reaches the
  // port within the cycle. They may release a cycle apart from u_reset_sync,
  // which is harmless because no port flop rises before the settings are
  // resent after the reset.
  logic west_rst_sync_n;
  logic north_rst_sync_n;
  logic east_rst_sync_n;

  chest_reset_sync u_west_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (west_rst_sync_n)
  );

  chest_reset_sync u_north_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (north_rst_sync_n)
  );

  chest_reset_sync u_east_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (east_rst_sync_n)
  );

  // unit phases
  logic ingest_active;
  logic fit_active;
  logic backend_active;
  logic output_active;
  logic [3:0] ingest_recent;
  logic [3:0] fit_recent;
  logic [3:0] output_recent;
  logic [3:0] basis_recent;
  logic ingest_busy;
  logic fit_busy;
  logic output_busy;
  logic basis_busy;

  logic ingest_clk;
  logic solve_clk;
  logic dispatch_clk;
  logic output_clk;
  logic dmrs_clk;
  logic noise_clk;
  logic basis_clk;

  logic csr_basis_en;
  logic solve_basis_en;
  logic dispatch_basis_en;

  // the last requests of a phase are still in the wrappers and unit
  // pipelines when the phase ends, so every gate stays open four more cycles
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ingest_recent <= '0;
      fit_recent <= '0;
      output_recent <= '0;
      basis_recent <= '0;
    end
    else begin
      ingest_recent <= {ingest_recent[2:0], ingest_active};
      fit_recent <= {fit_recent[2:0], fit_active};
      output_recent <= {output_recent[2:0], output_active};
      basis_recent <= {basis_recent[2:0], csr_basis_en};
    end
  end

  assign ingest_busy = ingest_active | (|ingest_recent);
  assign fit_busy = fit_active | (|fit_recent);
  assign output_busy = backend_active | output_active | (|output_recent);
  assign basis_busy = csr_basis_en | (|basis_recent);

  logic ingest_open;
  logic solve_open;
  logic output_open;
  logic dmrs_open;
  logic noise_open;
  logic basis_open;

  assign ingest_open = ingest_busy | ~rst_sync_n;
  assign solve_open = fit_busy | ~rst_sync_n;
  assign output_open = output_busy | ~rst_sync_n;
  assign dmrs_open = ingest_busy | fit_busy | ~rst_sync_n;
  assign noise_open = ingest_busy | fit_busy | ~rst_sync_n;
  assign basis_open = fit_busy | output_busy | basis_busy | ~rst_sync_n;

  // unit clock gates
  chest_clock_gate u_gate_ingest (
    .clk         (clk),
    .enable      (ingest_open),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  chest_clock_gate u_gate_solve (
    .clk         (clk),
    .enable      (solve_open),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  chest_clock_gate u_gate_dispatch (
    .clk         (clk),
    .enable      (output_open),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  chest_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_open),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  chest_clock_gate u_gate_dmrs (
    .clk         (clk),
    .enable      (dmrs_open),
    .test_enable (scan_en),
    .gated_clk   (dmrs_clk)
  );

  chest_clock_gate u_gate_noise (
    .clk         (clk),
    .enable      (noise_open),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  chest_clock_gate u_gate_basis (
    .clk         (clk),
    .enable      (basis_open),
    .test_enable (scan_en),
    .gated_clk   (basis_clk)
  );

  // register port
  logic         csr_ack_flop;
  logic         cross_request;
  logic         cross_write;
  logic         cross_marker;
  logic         cross_basis;
  logic [7:0]   cross_address;
  logic [31:0]  cross_data;
  logic [31:0]  cross_staging;
  logic         cross_acknowledge;
  logic [31:0]  cross_read_data;
  logic         cross_busy;

  chest_csr #(
    .LANES (LANES)
  ) u_csr (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_sync_n),
    .clk_rst_n         (rst_sync_n),
    .csr_req           (csr_req),
    .csr_ack           (csr_ack_flop),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rdata         (csr_rdata),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_marker      (cross_marker),
    .cross_basis       (cross_basis),
    .cross_address     (cross_address),
    .cross_data        (cross_data),
    .cross_staging     (cross_staging),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .cross_busy        (cross_busy)
  );

  assign csr_ack = csr_ack_flop & reg_rst_sync_n;

  logic [15:0]  setting_noise_scale;
  logic [14:0]  setting_noise_floor;
  logic [7:0]   setting_class_ctrl;
  logic [111:0] setting_thresh;
  logic         settings_valid;
  logic         slot_in_ingest;
  logic         slot_in_progress;
  logic         desc_error;
  logic         last_error;
  logic [5:0]   class_next;
  logic [5:0]   class_holding;
  logic         csr_basis_we;
  logic [6:0]   csr_basis_addr;
  logic [63:0]  csr_basis_wdata;
  logic [63:0]  basis_rdata;

  chest_csr_target u_csr_target (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .reg_rst_n           (reg_rst_sync_n),
    .cross_request       (cross_request),
    .cross_write         (cross_write),
    .cross_marker        (cross_marker),
    .cross_basis         (cross_basis),
    .cross_address       (cross_address),
    .cross_data          (cross_data),
    .cross_staging       (cross_staging),
    .cross_acknowledge   (cross_acknowledge),
    .cross_read_data     (cross_read_data),
    .cross_busy          (cross_busy),
    .setting_noise_scale (setting_noise_scale),
    .setting_noise_floor (setting_noise_floor),
    .setting_class_ctrl  (setting_class_ctrl),
    .setting_thresh      (setting_thresh),
    .settings_valid      (settings_valid),
    .slot_in_ingest      (slot_in_ingest),
    .slot_in_backend     (output_active),
    .slot_in_progress    (slot_in_progress),
    .desc_error          (desc_error),
    .last_error          (last_error),
    .class_next          (class_next),
    .class_holding       (class_holding),
    .basis_en            (csr_basis_en),
    .basis_we            (csr_basis_we),
    .basis_addr          (csr_basis_addr),
    .basis_wdata         (csr_basis_wdata),
    .basis_rdata         (basis_rdata)
  );

  // sequencer
  logic         slot_ready_flop;
  logic         ingest_start;
  logic [8:0]   ingest_rb_start;
  logic [8:0]   ingest_rb_count;
  logic [1:0]   ingest_port_mask;
  logic [2:0]   ingest_dmrs_count;
  logic [15:0]  ingest_dmrs_pos;
  logic [4:0]   ingest_n_slot;
  logic [15:0]  ingest_n_id;
  logic         ingest_n_scid;
  logic [111:0] thresh;
  logic         ingest_done;
  logic [1:0]   class_valid;
  logic [5:0]   class_value;
  logic         fit_start;
  logic [8:0]   fit_rb_start;
  logic [8:0]   fit_rb_count;
  logic [1:0]   fit_port_mask;
  logic [2:0]   fit_dmrs_count;
  logic [15:0]  fit_dmrs_pos;
  logic [4:0]   fit_n_slot_unused;
  logic [15:0]  fit_n_id_unused;
  logic [5:0]   bound_class;
  logic [15:0]  noise_scale;
  logic [14:0]  noise_floor;
  logic         dmrs_released;
  logic         issue_done;
  logic         slot_done;

  chest_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .slot_valid          (slot_valid),
    .slot_ready          (slot_ready_flop),
    .slot_desc           (slot_desc),
    .setting_noise_scale (setting_noise_scale),
    .setting_noise_floor (setting_noise_floor),
    .setting_class_ctrl  (setting_class_ctrl),
    .setting_thresh      (setting_thresh),
    .settings_valid      (settings_valid),
    .ingest_start        (ingest_start),
    .ingest_rb_start     (ingest_rb_start),
    .ingest_rb_count     (ingest_rb_count),
    .ingest_port_mask    (ingest_port_mask),
    .ingest_dmrs_count   (ingest_dmrs_count),
    .ingest_dmrs_pos     (ingest_dmrs_pos),
    .ingest_n_slot       (ingest_n_slot),
    .ingest_n_id         (ingest_n_id),
    .ingest_n_scid       (ingest_n_scid),
    .thresh              (thresh),
    .ingest_done         (ingest_done),
    .class_valid         (class_valid),
    .class_value         (class_value),
    .fit_start           (fit_start),
    .fit_rb_start        (fit_rb_start),
    .fit_rb_count        (fit_rb_count),
    .fit_port_mask       (fit_port_mask),
    .fit_dmrs_count      (fit_dmrs_count),
    .fit_dmrs_pos        (fit_dmrs_pos),
    .fit_n_slot          (fit_n_slot_unused),
    .fit_n_id            (fit_n_id_unused),
    .bound_class         (bound_class),
    .noise_scale         (noise_scale),
    .noise_floor         (noise_floor),
    .dmrs_released       (dmrs_released),
    .issue_done          (issue_done),
    .slot_done           (slot_done),
    .ingest_active       (ingest_active),
    .fit_active          (fit_active),
    .backend_active      (backend_active),
    .output_active       (output_active),
    .slot_in_ingest      (slot_in_ingest),
    .slot_in_progress    (slot_in_progress),
    .desc_error          (desc_error),
    .class_next          (class_next),
    .class_holding       (class_holding)
  );

  assign slot_ready = slot_ready_flop & north_rst_sync_n;

  // ingest
  logic              dmrs_ready_flop;
  logic [8:0]        ingest_dmrs_en;
  logic [8:0]        ingest_dmrs_we;
  logic [8:0][7:0]   ingest_dmrs_addr;
  logic [8:0][127:0] ingest_dmrs_wdata;
  logic [8:0][127:0] dmrs_rdata;
  logic              ingest_noise_en;
  logic              ingest_noise_we;
  logic [7:0]        ingest_noise_addr;
  logic [63:0]       ingest_noise_wdata;
  logic [63:0]       noise_rdata;

  chest_ingest u_ingest (
    .clk          (ingest_clk),
    .rst_n        (rst_sync_n),
    .dmrs_valid   (dmrs_valid),
    .dmrs_ready   (dmrs_ready_flop),
    .dmrs_data    (dmrs_data),
    .dmrs_last    (dmrs_last),
    .ingest_start (ingest_start),
    .rb_start     (ingest_rb_start),
    .rb_count     (ingest_rb_count),
    .port_mask    (ingest_port_mask),
    .dmrs_count   (ingest_dmrs_count),
    .dmrs_pos     (ingest_dmrs_pos),
    .n_slot       (ingest_n_slot),
    .n_id         (ingest_n_id),
    .n_scid       (ingest_n_scid),
    .thresh       (thresh),
    .settings_valid (settings_valid),
    .ingest_done  (ingest_done),
    .last_error   (last_error),
    .class_valid  (class_valid),
    .class_value  (class_value),
    .dmrs_en      (ingest_dmrs_en),
    .dmrs_we      (ingest_dmrs_we),
    .dmrs_addr    (ingest_dmrs_addr),
    .dmrs_wdata   (ingest_dmrs_wdata),
    .dmrs_rdata   (dmrs_rdata),
    .noise_en     (ingest_noise_en),
    .noise_we     (ingest_noise_we),
    .noise_addr   (ingest_noise_addr),
    .noise_wdata  (ingest_noise_wdata),
    .noise_rdata  (noise_rdata)
  );

  assign dmrs_ready = dmrs_ready_flop & west_rst_sync_n;

  // solve
  logic [6:0]   solve_basis_addr;
  logic         solve_noise_en;
  logic [7:0]   solve_noise_addr;
  logic         gram_done_unused;
  logic         proj_valid;
  logic [8:0]   proj_rb;
  logic         proj_port;
  logic [255:0] proj_matrix;

  chest_solve u_solve (
    .clk         (solve_clk),
    .rst_n       (rst_sync_n),
    .fit_start   (fit_start),
    .rb_start    (fit_rb_start),
    .rb_count    (fit_rb_count),
    .port_mask   (fit_port_mask),
    .dmrs_count  (fit_dmrs_count),
    .dmrs_pos    (fit_dmrs_pos),
    .bound_class (bound_class),
    .noise_scale (noise_scale),
    .noise_floor (noise_floor),
    .basis_en    (solve_basis_en),
    .basis_addr  (solve_basis_addr),
    .basis_rdata (basis_rdata),
    .noise_en    (solve_noise_en),
    .noise_addr  (solve_noise_addr),
    .noise_rdata (noise_rdata),
    .gram_done   (gram_done_unused),
    .proj_valid  (proj_valid),
    .proj_rb     (proj_rb),
    .proj_port   (proj_port),
    .proj_matrix (proj_matrix)
  );

  // dispatch and coefficient store
  logic [8:0]               dispatch_dmrs_en;
  logic [8:0][7:0]          dispatch_dmrs_addr;
  logic [6:0]               dispatch_basis_addr;
  logic [LANES-1:0]         lane_op_valid;
  logic [LANES-1:0][63:0]   lane_op_row;
  logic [LANES-1:0][127:0]  lane_op_vec;
  logic [LANES-1:0]         lane_op_tag;
  logic [LANES-1:0]         lane_res_valid;
  logic [LANES-1:0][31:0]   lane_res_data;
  logic [LANES-1:0]         lane_res_tag;
  logic [3:0]               result_valid;
  logic [3:0][31:0]         result_data;
  logic                     result_last;
  logic                     beat_accepted;

  // Estimate FIFO depth. A beat's credit returns about 20 cycles after its
  // operation issued, so 16 entries and the output register carry the
  // LANES / 8 beats a cycle of three to six lanes, and seven or eight lanes,
  // which need 0.875 and 1 beat a cycle, take 24.
  localparam int OUTPUT_DEPTH = (LANES > 6) ? 24 : 16;

  chest_dispatch #(
    .LANES        (LANES),
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_dispatch (
    .clk            (dispatch_clk),
    .rst_n          (rst_sync_n),
    .root_clk       (clk),
    .scan_en        (scan_en),
    .fit_start      (fit_start),
    .rb_start       (fit_rb_start),
    .rb_count       (fit_rb_count),
    .port_mask      (fit_port_mask),
    .dmrs_count     (fit_dmrs_count),
    .bound_class    (bound_class),
    .dmrs_released  (dmrs_released),
    .issue_done     (issue_done),
    .proj_valid     (proj_valid),
    .proj_rb        (proj_rb),
    .proj_port      (proj_port),
    .proj_matrix    (proj_matrix),
    .dmrs_en        (dispatch_dmrs_en),
    .dmrs_addr      (dispatch_dmrs_addr),
    .dmrs_rdata     (dmrs_rdata),
    .basis_en       (dispatch_basis_en),
    .basis_addr     (dispatch_basis_addr),
    .basis_rdata    (basis_rdata),
    .lane_op_valid  (lane_op_valid),
    .lane_op_row    (lane_op_row),
    .lane_op_vec    (lane_op_vec),
    .lane_op_tag    (lane_op_tag),
    .lane_res_valid (lane_res_valid),
    .lane_res_data  (lane_res_data),
    .lane_res_tag   (lane_res_tag),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_last    (result_last),
    .beat_accepted  (beat_accepted)
  );

  // fit lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_clk;
    logic [1:0] lane_scan_out_unused;

    chest_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (output_open),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    chest_lane u_lane (
      .clk       (lane_clk),
      .rst_n     (rst_sync_n),
      .op_valid  (lane_op_valid[i]),
      .op_row    (lane_op_row[i]),
      .op_vec    (lane_op_vec[i]),
      .op_tag    (lane_op_tag[i]),
      .res_valid (lane_res_valid[i]),
      .res_data  (lane_res_data[i]),
      .res_tag   (lane_res_tag[i]),
      .scan_en   (scan_en),
      .scan_in   (2'b00),
      .scan_out  (lane_scan_out_unused)
    );
  end

  // estimate output
  logic est_valid_flop;

  chest_output #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output (
    .clk           (output_clk),
    .rst_n         (rst_sync_n),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_last   (result_last),
    .beat_accepted (beat_accepted),
    .est_valid     (est_valid_flop),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_last      (est_last),
    .slot_done     (slot_done)
  );

  assign est_valid = est_valid_flop & east_rst_sync_n;

  // SRAM clock gates
  // Each macro has a gate of its own on the root clock, opened by its wrapper's
  // request flop, so that it takes only the edges of its accesses. A request
  // must never be set while the bank's unit gate is closed, since the request
  // flop would then hold and the macro repeat its access on every edge.

  // dmrs buffer
  for (genvar b = 0; b < 9; b++) begin : g_dmrs_bank
    logic macro_clk;
    logic request;

    chest_clock_gate u_gate_dmrs_bank (
      .clk         (clk),
      .enable      (request),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    chest_sram_256x128 u_sram (
      .clk       (dmrs_clk),
      .macro_clk (macro_clk),
      .en        (ingest_dmrs_en[b] | dispatch_dmrs_en[b]),
      .we        (ingest_dmrs_en[b] & ingest_dmrs_we[b]),
      .addr      (({8{ingest_dmrs_en[b]}} & ingest_dmrs_addr[b]) | ({8{dispatch_dmrs_en[b]}} & dispatch_dmrs_addr[b])),
      .wdata     (ingest_dmrs_wdata[b]),
      .rdata     (dmrs_rdata[b]),
      .request   (request)
    );

    assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || $time == 0) !$isunknown({ingest_dmrs_en[b], dispatch_dmrs_en[b]}) && !(ingest_dmrs_en[b] && dispatch_dmrs_en[b]));
    assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || $time == 0) !$isunknown({request, dmrs_open}) && (!request || dmrs_open));
  end

  // noise store
  logic noise_macro_clk;
  logic noise_request;

  chest_clock_gate u_gate_noise_store (
    .clk         (clk),
    .enable      (noise_request),
    .test_enable (scan_en),
    .gated_clk   (noise_macro_clk)
  );

  chest_sram_256x64 u_noise (
    .clk       (noise_clk),
    .macro_clk (noise_macro_clk),
    .en        (ingest_noise_en | solve_noise_en),
    .we        (ingest_noise_en & ingest_noise_we),
    .addr      (({8{ingest_noise_en}} & ingest_noise_addr) | ({8{solve_noise_en}} & solve_noise_addr)),
    .wdata     (ingest_noise_wdata),
    .rdata     (noise_rdata),
    .request   (noise_request)
  );

  assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || $time == 0) !$isunknown({ingest_noise_en, solve_noise_en}) && !(ingest_noise_en && solve_noise_en));
  assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || $time == 0) !$isunknown({noise_request, noise_open}) && (!noise_request || noise_open));

  // basis table
  logic basis_macro_clk;
  logic basis_request;

  chest_clock_gate u_gate_basis_table (
    .clk         (clk),
    .enable      (basis_request),
    .test_enable (scan_en),
    .gated_clk   (basis_macro_clk)
  );

  chest_sram_128x64 u_basis (
    .clk       (basis_clk),
    .macro_clk (basis_macro_clk),
    .en        (csr_basis_en | solve_basis_en | dispatch_basis_en),
    .we        (csr_basis_en & csr_basis_we),
    .addr      (({7{csr_basis_en}} & csr_basis_addr) | ({7{solve_basis_en}} & solve_basis_addr) | ({7{dispatch_basis_en}} & dispatch_basis_addr)),
    .wdata     (csr_basis_wdata),
    .rdata     (basis_rdata),
    .request   (basis_request)
  );

  assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || $time == 0) !$isunknown({csr_basis_en, solve_basis_en, dispatch_basis_en}) && $onehot0({csr_basis_en, solve_basis_en, dispatch_basis_en}));
  assert property (@(posedge clk) disable iff (rst_sync_n !== 1'b1 || $time == 0) !$isunknown({basis_request, basis_open}) && (!basis_request || basis_open));

  // scan chains are inserted by the layout flow
  logic scan_unused;

  assign scan_unused = ^scan_in;
  assign scan_out = 16'd0;

endmodule
