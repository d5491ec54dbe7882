module chest_csr_target (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic         cross_request,
  input  logic         cross_write,
  input  logic         cross_marker,
  input  logic         cross_basis,
  input  logic [7:0]   cross_address,
  input  logic [31:0]  cross_data,
  input  logic [31:0]  cross_staging,
  output logic         cross_acknowledge,
  output logic [31:0]  cross_read_data,
  output logic         cross_busy,

  output logic [15:0]  setting_noise_scale,
  output logic [14:0]  setting_noise_floor,
  output logic [7:0]   setting_class_ctrl,
  output logic [111:0] setting_thresh,
  output logic         settings_valid,

  input  logic         slot_in_ingest,
  input  logic         slot_in_backend,
  input  logic         slot_in_progress,
  input  logic         desc_error,
  input  logic         last_error,
  input  logic [5:0]   class_next,
  input  logic [5:0]   class_holding,

  output logic         basis_en,
  output logic         basis_we,
  output logic [6:0]   basis_addr,
  output logic [63:0]  basis_wdata,
  input  logic [63:0]  basis_rdata
);

  logic        request_seen;
  logic        reg_running;
  logic        start;
  logic        execute;
  logic [2:0]  read_pipe;
  logic        read_done;

  logic        op_write;
  logic        op_marker;
  logic        op_basis;
  logic [7:0]  op_address;
  logic [31:0] op_data;
  logic [31:0] op_staging;

  logic        refused;
  logic        table_access;
  logic        setting_write;
  logic [31:0] register_read;
  logic        desc_flag;
  logic        last_flag;

  logic        basis_enable_q;
  logic        basis_write_q;
  logic [6:0]  basis_address_q;
  logic [63:0] basis_data_q;

  chest_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cross_request),
    .data_out (request_seen)
  );

  chest_sync #(.WIDTH(1)) u_reg_running_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reg_rst_n),
    .data_out (reg_running)
  );

  assign start = request_seen & reg_running & ~cross_acknowledge & ~execute & (read_pipe == 3'd0) & ~basis_enable_q;

  // request capture, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (start) begin
      op_write <= cross_write;
      op_marker <= cross_marker;
      op_basis <= cross_basis;
      op_address <= cross_address;
      op_data <= cross_data;
      op_staging <= cross_staging;
    end
  end

  // decode
  assign refused = op_basis & slot_in_progress;
  assign table_access = op_basis & ~refused & (~op_write | op_address[0]);
  assign setting_write = op_write & ~op_basis & ~op_marker;

  always_comb begin
    register_read = 32'd0;
    if (~op_write & ~op_basis) begin
      case (op_address)
        8'h10: register_read = {29'd0, settings_valid, slot_in_backend, slot_in_ingest};
        8'h11: register_read = {30'd0, last_flag, desc_flag};
        8'h40: register_read = {17'd0, class_holding[5:3], 1'b0, class_holding[2:0], 1'b0, class_next[5:3], 1'b0, class_next[2:0]};
        default: register_read = 32'd0;
      endcase
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute <= 1'b0;
      read_pipe <= 3'd0;
      cross_acknowledge <= 1'b0;
      basis_enable_q <= 1'b0;
    end
    else begin
      execute <= start;
      basis_enable_q <= execute & table_access;
      read_pipe <= {read_pipe[1:0], basis_enable_q & ~basis_write_q};

      // an abandoned request gets no acknowledge
      if ((execute & ~(table_access & ~op_write)) | read_done) begin
        cross_acknowledge <= request_seen;
      end
      else if (~request_seen) begin
        cross_acknowledge <= 1'b0;
      end
    end
  end

  assign read_done = read_pipe[2];

  // return data
  always_ff @(posedge clk) begin
    if (execute) begin
      cross_read_data <= register_read;
      cross_busy <= refused;
    end
    else if (read_done) begin
      cross_read_data <= op_address[0] ? basis_rdata[63:32] : basis_rdata[31:0];
    end
  end

  // basis table request
  always_ff @(posedge clk) begin
    if (execute & table_access) begin
      basis_write_q <= op_write;
      basis_address_q <= op_address[7:1];
      basis_data_q <= {op_data, op_staging};
    end
  end

  // zero while idle, since the top ORs the requesters
  assign basis_en = basis_enable_q;
  assign basis_we = basis_enable_q & basis_write_q;
  assign basis_addr = basis_address_q & {7{basis_enable_q}};
  assign basis_wdata = basis_data_q & {64{basis_enable_q & basis_write_q}};

  // working copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting_noise_scale <= 16'h0100;
      setting_noise_floor <= 15'h0010;
      setting_class_ctrl <= 8'h00;
      setting_thresh <= {16'd13107, 16'd21299, 16'd26214, 16'd29491, 16'd30802, 16'd31785, 16'd32440};
    end
    else if (execute & setting_write) begin
      case (op_address)
        8'h20: setting_noise_scale <= op_data[15:0];
        8'h21: setting_noise_floor <= op_data[14:0];
        8'h22: setting_class_ctrl <= op_data[7:0];
        8'h30: setting_thresh[15:0] <= op_data[15:0];
        8'h31: setting_thresh[31:16] <= op_data[15:0];
        8'h32: setting_thresh[47:32] <= op_data[15:0];
        8'h33: setting_thresh[63:48] <= op_data[15:0];
        8'h34: setting_thresh[79:64] <= op_data[15:0];
        8'h35: setting_thresh[95:80] <= op_data[15:0];
        8'h36: setting_thresh[111:96] <= op_data[15:0];
        default: begin
        end
      endcase
    end
  end

  // settings valid from the resend marker until a reset of either domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_valid <= 1'b0;
    end
    else if (~reg_running) begin
      settings_valid <= 1'b0;
    end
    else if (execute & op_marker) begin
      settings_valid <= 1'b1;
    end
  end

  // slot error, a new error wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_flag <= 1'b0;
    end
    else if (desc_error) begin
      desc_flag <= 1'b1;
    end
    else if (execute & op_write & ~op_basis & (op_address == 8'h11) & op_data[0]) begin
      desc_flag <= 1'b0;
    end
  end

  // framing error, a new error wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_flag <= 1'b0;
    end
    else if (last_error) begin
      last_flag <= 1'b1;
    end
    else if (execute & op_write & ~op_basis & (op_address == 8'h11) & op_data[1]) begin
      last_flag <= 1'b0;
    end
  end

  // handshake rules
  acknowledge_needs_request: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    $rose(cross_acknowledge) |-> $past(request_seen)
  );

  one_operation_at_a_time: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    start |-> !cross_acknowledge && !execute && read_pipe == 3'd0
  );

  no_table_access_in_slot: assert property (
    @(posedge clk) disable iff (!rst_n || $time == 0)
    basis_en |-> $past(!slot_in_progress)
  );

endmodule
