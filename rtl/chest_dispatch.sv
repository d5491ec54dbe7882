module chest_dispatch #(
  parameter int LANES = 6,
  parameter int OUTPUT_DEPTH = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    root_clk,
  input  logic                    scan_en,

  input  logic                    fit_start,
  input  logic [8:0]              rb_start,
  input  logic [8:0]              rb_count,
  input  logic [1:0]              port_mask,
  input  logic [2:0]              dmrs_count,
  input  logic [5:0]              bound_class,
  output logic                    dmrs_released,
  output logic                    issue_done,

  input  logic                    proj_valid,
  input  logic [8:0]              proj_rb,
  input  logic                    proj_port,
  input  logic [255:0]            proj_matrix,

  output logic [8:0]              dmrs_en,
  output logic [8:0][7:0]         dmrs_addr,
  input  logic [8:0][127:0]       dmrs_rdata,

  output logic                    basis_en,
  output logic [6:0]              basis_addr,
  input  logic [63:0]             basis_rdata,

  output logic [LANES-1:0]        lane_op_valid,
  output logic [LANES-1:0][63:0]  lane_op_row,
  output logic [LANES-1:0][127:0] lane_op_vec,
  output logic [LANES-1:0]        lane_op_tag,
  input  logic [LANES-1:0]        lane_res_valid,
  input  logic [LANES-1:0][31:0]  lane_res_data,
  input  logic [LANES-1:0]        lane_res_tag,

  output logic [3:0]              result_valid,
  output logic [3:0][31:0]        result_data,
  output logic                    result_last,
  input  logic                    beat_accepted
);

  // lanes 0 to SLOTS-1 take the groups of even cycles, the others those of odd cycles
  localparam int SLOTS = (LANES + 1) / 2;

  logic issue_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_half <= 1'b0;
    end else begin
      issue_half <= ~issue_half;
    end
  end

  // fit and evaluation issue
  logic [3:0]       fit_valid;
  logic [3:0][3:0]  fit_antenna;
  logic [3:0][3:0]  fit_row;
  logic [3:0][127:0] antenna_vector;
  logic             matrix_load;
  logic [255:0]     matrix;
  logic [3:0]       fit_result_valid;
  logic             coef_write;
  logic [8:0]       coef_bank;
  logic [7:0]       coef_addr;
  logic [127:0]     coef_data;
  logic             fit_done;
  logic [8:0]       read_en;
  logic [8:0][7:0]  read_addr;
  logic [3:0]       row_load;
  logic [3:0]       eval_valid;
  logic [3:0][8:0]  eval_bank;
  logic [3:0][3:0]  eval_row;
  logic [2:0]       eval_result_count;
  logic [3:0][31:0] view_data;
  logic             view_last;

  chest_dispatch_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk            (clk),
    .rst_n          (rst_n),
    .fit_start      (fit_start),
    .rb_start       (rb_start),
    .rb_count       (rb_count),
    .port_mask      (port_mask),
    .dmrs_count     (dmrs_count),
    .proj_valid     (proj_valid),
    .proj_rb        (proj_rb),
    .proj_port      (proj_port),
    .proj_matrix    (proj_matrix),
    .dmrs_en        (dmrs_en),
    .dmrs_addr      (dmrs_addr),
    .dmrs_rdata     (dmrs_rdata),
    .dmrs_released  (dmrs_released),
    .issue_half     (issue_half),
    .slot_valid     (fit_valid),
    .slot_antenna   (fit_antenna),
    .slot_row       (fit_row),
    .antenna_vector (antenna_vector),
    .matrix_load    (matrix_load),
    .matrix         (matrix),
    .result_valid   (fit_result_valid),
    .result_data    (result_data),
    .coef_write     (coef_write),
    .coef_bank      (coef_bank),
    .coef_addr      (coef_addr),
    .coef_data      (coef_data),
    .fit_done       (fit_done)
  );

  chest_dispatch_eval #(
    .LANES        (LANES),
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_eval (
    .clk           (clk),
    .rst_n         (rst_n),
    .fit_start     (fit_start),
    .rb_start      (rb_start),
    .rb_count      (rb_count),
    .port_mask     (port_mask),
    .bound_class   (bound_class),
    .eval_start    (fit_done),
    .issue_half    (issue_half),
    .beat_accepted (beat_accepted),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .basis_en      (basis_en),
    .basis_addr    (basis_addr),
    .row_load      (row_load),
    .slot_valid    (eval_valid),
    .slot_bank     (eval_bank),
    .slot_row      (eval_row),
    .issue_done    (issue_done),
    .result_count  (eval_result_count),
    .result_last   (view_last)
  );

  // coefficient store
  logic [8:0][127:0] coef_rdata;

  // each macro on a gate of its own, beside the unit gate on the root clock
  for (genvar b = 0; b < 9; b++) begin : u_coef_bank
    logic       bank_write;
    logic [7:0] bank_addr;
    logic       macro_clk;
    logic       request;

    assign bank_write = coef_write & coef_bank[b];
    assign bank_addr = read_en[b] ? read_addr[b] : coef_addr;

    chest_clock_gate u_gate_dispatch_bank (
      .clk         (root_clk),
      .enable      (request),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    chest_sram_256x128 u_sram (
      .clk       (clk),
      .macro_clk (macro_clk),
      .en        (read_en[b] | bank_write),
      .we        (bank_write),
      .addr      (bank_addr),
      .wdata     (coef_data),
      .rdata     (coef_rdata[b]),
      .request   (request)
    );
  end

  always_ff @(posedge clk) begin
    if (rst_n & coef_write) begin
      assert ($time == 0 || (read_en == 9'd0));
    end
  end

  // projection rows in the fit, basis rows of two symbols in the evaluation
  logic [3:0][63:0] rows;
  logic [3:0]       rows_write;

  assign rows_write = {4{matrix_load}} | row_load;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (matrix_load) begin
        rows[r] <= matrix[64*r +: 64];
      end else if (row_load[r]) begin
        rows[r] <= basis_rdata;
      end
    end
  end

  // operand selection, aligned with the coefficient reads
  logic [4:2][SLOTS-1:0]        stage_valid;
  logic [4:2]                   stage_tag;
  logic [4:1]                   stage_half;
  logic [4:2][SLOTS-1:0][12:0]  stage_vector_select;
  logic [4:2][SLOTS-1:0][3:0]   stage_row_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[2] <= fit_valid[SLOTS-1:0] | eval_valid[SLOTS-1:0];
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_half[1] <= issue_half;
    stage_half[2] <= stage_half[1];
    stage_half[3] <= stage_half[2];
    stage_half[4] <= stage_half[3];
    if (|(fit_valid | eval_valid)) begin
      stage_tag[2] <= |eval_valid;
      for (int s = 0; s < SLOTS; s++) begin
        stage_vector_select[2][s] <= eval_valid[s] ? {4'd0, eval_bank[s]} : {fit_antenna[s], 9'd0};
        stage_row_select[2][s] <= eval_valid[s] ? eval_row[s] : fit_row[s];
      end
    end
    if (|stage_valid[2]) begin
      stage_tag[3] <= stage_tag[2];
      stage_vector_select[3] <= stage_vector_select[2];
      stage_row_select[3] <= stage_row_select[2];
    end
    if (|stage_valid[3]) begin
      stage_tag[4] <= stage_tag[3];
      stage_vector_select[4] <= stage_vector_select[3];
      stage_row_select[4] <= stage_row_select[3];
    end
  end

  // operand bus, first broadcast stage
  logic [SLOTS-1:0]        bus_valid;
  logic                    bus_tag;
  logic                    bus_half;
  logic [SLOTS-1:0][127:0] bus_vector;
  logic [SLOTS-1:0][63:0]  bus_row;
  logic [SLOTS-1:0][127:0] vector_next;
  logic [SLOTS-1:0][63:0]  row_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      vector_next[s] = '0;
      for (int b = 0; b < 9; b++) begin
        vector_next[s] = vector_next[s] | ({128{stage_vector_select[4][s][b]}} & coef_rdata[b]);
      end
      for (int a = 0; a < 4; a++) begin
        vector_next[s] = vector_next[s] | ({128{stage_vector_select[4][s][9 + a]}} & antenna_vector[a]);
      end
      row_next[s] = '0;
      for (int r = 0; r < 4; r++) begin
        row_next[s] = row_next[s] | ({64{stage_row_select[4][s][r]}} & rows[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= stage_valid[4];
    end
  end

  // Row copies keep the one-hot tag of the rows entry they hold, cleared when
  // that entry is written, and load only when an operation selects another
  // entry. In the evaluation a copy then loads only when the symbol or the
  // class changes.
  logic [SLOTS-1:0][3:0] bus_source;
  logic [SLOTS-1:0]      bus_row_load;
  logic [LANES-1:0][3:0] lane_source;
  logic [LANES-1:0]      lane_row_load;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      bus_row_load[s] = stage_valid[4][s] & (stage_row_select[4][s] != bus_source[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_source <= '0;
      lane_source <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        bus_source[s] <= (bus_row_load[s] ? stage_row_select[4][s] : bus_source[s]) & ~rows_write;
      end
      for (int i = 0; i < LANES; i++) begin
        lane_source[i] <= (lane_row_load[i] ? bus_source[(i >= SLOTS) ? i - SLOTS : i] : lane_source[i]) & ~rows_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|stage_valid[4]) begin
      bus_tag <= stage_tag[4];
      bus_half <= stage_half[4];
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (stage_valid[4][s]) begin
        bus_vector[s] <= vector_next[s];
      end
      if (bus_row_load[s]) begin
        bus_row[s] <= row_next[s];
      end
    end
  end

  // lane operand registers, second broadcast stage
  for (genvar i = 0; i < LANES; i++) begin : u_lane_operand
    localparam int HALF = (i >= SLOTS) ? 1 : 0;
    localparam int SLOT = i - HALF * SLOTS;

    logic take;

    assign take = bus_valid[SLOT] & (bus_half == 1'(HALF));
    assign lane_row_load[i] = take & ((bus_source[SLOT] == 4'd0) | (bus_source[SLOT] != lane_source[i]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_op_valid[i] <= 1'b0;
      end else begin
        lane_op_valid[i] <= take;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        lane_op_tag[i] <= bus_tag;
        lane_op_vec[i] <= bus_vector[SLOT];
      end
      if (lane_row_load[i]) begin
        lane_op_row[i] <= bus_row[SLOT];
      end
    end

    // a lane takes an operation at most every second cycle
    always_ff @(posedge clk) begin
      if (rst_n & lane_op_valid[i]) begin
        assert ($time == 0 || (!take));
      end
    end
  end

  // lane results, registered at the boundary
  logic [LANES-1:0]       result_lane_valid;
  logic [LANES-1:0]       result_lane_tag;
  logic [LANES-1:0][31:0] result_lane_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_lane_valid <= '0;
    end else begin
      result_lane_valid <= lane_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_res_valid[i]) begin
        result_lane_tag[i] <= lane_res_tag[i];
        result_lane_data[i] <= lane_res_data[i];
      end
    end
  end

  // results in issue order, one half of the lanes per cycle
  logic       first_half;
  logic [3:0] view_valid;
  logic       view_tag;

  always_comb begin
    first_half = |result_lane_valid[SLOTS-1:0];
    view_valid = '0;
    view_data = '0;
    view_tag = first_half ? result_lane_tag[0] : result_lane_tag[SLOTS];
    for (int s = 0; s < SLOTS; s++) begin
      if (first_half) begin
        view_valid[s] = result_lane_valid[s];
        view_data[s] = result_lane_data[s];
      end else if (s + SLOTS < LANES) begin
        view_valid[s] = result_lane_valid[s + SLOTS];
        view_data[s] = result_lane_data[s + SLOTS];
      end
    end
  end

  logic [3:0] eval_view_valid;

  assign eval_view_valid = view_tag ? view_valid : 4'd0;

  always_comb begin
    eval_result_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      eval_result_count = eval_result_count + {2'b00, eval_view_valid[s]};
    end
  end

  // registered once more, since the packers fan out widely
  logic [3:0] view_fit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      view_fit_q <= '0;
      result_last <= 1'b0;
    end else begin
      result_valid <= eval_view_valid;
      view_fit_q <= view_tag ? 4'd0 : view_valid;
      result_last <= view_last;
    end
  end

  always_ff @(posedge clk) begin
    if (|view_valid) begin
      result_data <= view_data;
    end
  end

  assign fit_result_valid = view_fit_q;

endmodule
