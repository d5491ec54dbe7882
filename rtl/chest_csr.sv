module chest_csr #(
  parameter int LANES = 6
) (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk_rst_n,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        cross_request,
  output logic        cross_write,
  output logic        cross_marker,
  output logic        cross_basis,
  output logic [7:0]  cross_address,
  output logic [31:0] cross_data,
  output logic [31:0] cross_staging,
  input  logic        cross_acknowledge,
  input  logic [31:0] cross_read_data,
  input  logic        cross_busy
);

  localparam logic [31:0] ID_VALUE = {16'h4348, 8'h02, 8'(LANES)};
  localparam logic [3:0] MARKER_INDEX = 4'd10;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CROSS,
    PORT_FINISH,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;

  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] wdata_q;

  logic [15:0] noise_scale_q;
  logic [14:0] noise_floor_q;
  logic [7:0]  class_ctrl_q;
  logic [15:0] thresh_q [7];
  logic        basis_busy_error;
  logic        clk_reset_error;

  logic        clk_running;
  logic        clk_in_reset;
  logic        acknowledge_seen;

  logic        is_id;
  logic        is_error;
  logic        is_setting;
  logic        is_clk_register;
  logic        is_basis;
  logic [31:0] local_read;

  logic        cross_release;
  logic        cross_idle;
  logic        cross_owner_port;
  logic        cross_complete;
  logic        port_go;
  logic        resend_go;
  logic        cross_start;
  logic [7:0]  start_address;
  logic        start_is_setting;

  logic        resend_pending;
  logic [3:0]  resend_index;
  logic [7:0]  resend_address;

  logic [31:0] return_q;
  logic        return_busy_q;
  logic [31:0] staging_q;

  logic        respond;
  logic [31:0] respond_data;
  logic        set_basis_busy;
  logic        set_clk_reset;

  // both synchronizers run through reset, so that an access in the first
  // cycle after reg_rst_n sees the true state of the other domain
  chest_sync #(.WIDTH(1)) u_clk_running_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (clk_rst_n),
    .data_out (clk_running)
  );

  chest_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .data_in  (cross_acknowledge),
    .data_out (acknowledge_seen)
  );

  assign clk_in_reset = ~clk_running;

  // port input flops
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end
    else begin
      request_q <= csr_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE) begin
      write_q <= csr_write;
      address_q <= csr_addr;
      wdata_q <= csr_wdata;
    end
  end

  // address decode
  assign is_id = (address_q == 16'h0000);
  assign is_error = (address_q == 16'h0001);
  assign is_setting = (address_q[15:8] == 8'h00) &
                      ((address_q[7:0] >= 8'h20 & address_q[7:0] <= 8'h22) |
                       (address_q[7:0] >= 8'h30 & address_q[7:0] <= 8'h36));
  assign is_clk_register = (address_q == 16'h0010) | (address_q == 16'h0011) | (address_q == 16'h0040);
  assign is_basis = (address_q[15:8] == 8'h10);

  function automatic logic [31:0] setting_value(
    input logic [7:0]  address,
    input logic [15:0] scale,
    input logic [14:0] floor,
    input logic [7:0]  class_ctrl,
    input logic [15:0] thresh [7]
  );
    logic [31:0] value;
    value = 32'd0;
    case (address)
      8'h20: value = {16'd0, scale};
      8'h21: value = {17'd0, floor};
      8'h22: value = {24'd0, class_ctrl};
      8'h30: value = {16'd0, thresh[0]};
      8'h31: value = {16'd0, thresh[1]};
      8'h32: value = {16'd0, thresh[2]};
      8'h33: value = {16'd0, thresh[3]};
      8'h34: value = {16'd0, thresh[4]};
      8'h35: value = {16'd0, thresh[5]};
      8'h36: value = {16'd0, thresh[6]};
      default: value = 32'd0;
    endcase
    return value;
  endfunction

  always_comb begin
    local_read = 32'd0;
    if (is_id) begin
      local_read = ID_VALUE;
    end
    else if (is_error) begin
      local_read = {30'd0, clk_reset_error, basis_busy_error};
    end
    else if (is_setting) begin
      local_read = setting_value(address_q[7:0], noise_scale_q, noise_floor_q, class_ctrl_q, thresh_q);
    end
  end

  // crossing to the clk domain
  assign cross_idle = ~cross_request & ~cross_release & ~acknowledge_seen;
  assign cross_complete = cross_request & acknowledge_seen;
  assign resend_go = resend_pending & ~clk_in_reset & cross_idle;
  assign port_go = (port_state == PORT_CROSS) & ~resend_pending & ~clk_in_reset & cross_idle;
  assign cross_start = resend_go | port_go;

  always_comb begin
    resend_address = 8'h20 + {4'd0, resend_index};
    if (resend_index >= 4'd3) begin
      resend_address = 8'h2d + {4'd0, resend_index};
    end
  end

  assign start_address = resend_go ? resend_address : address_q[7:0];
  assign start_is_setting = resend_go | is_setting;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cross_request <= 1'b0;
      cross_release <= 1'b0;
      cross_owner_port <= 1'b0;
    end
    else begin
      if (cross_start) begin
        cross_request <= 1'b1;
        cross_owner_port <= ~resend_go;
      end
      else if (cross_complete | (cross_request & clk_in_reset)) begin
        cross_request <= 1'b0;
        cross_release <= 1'b1;
      end
      else if (cross_release & ~acknowledge_seen) begin
        cross_release <= 1'b0;
      end
    end
  end

  // request data, held until the acknowledge has been seen low again
  always_ff @(posedge reg_clk) begin
    if (cross_start) begin
      cross_write <= resend_go | write_q;
      cross_marker <= resend_go & (resend_index == MARKER_INDEX);
      cross_basis <= ~resend_go & is_basis;
      cross_address <= start_address;
      if (start_is_setting) begin
        cross_data <= setting_value(start_address, noise_scale_q, noise_floor_q, class_ctrl_q, thresh_q);
      end
      else begin
        cross_data <= wdata_q;
      end
    end
  end

  assign cross_staging = staging_q;

  // return data, sampled once the acknowledge is seen
  always_ff @(posedge reg_clk) begin
    if (cross_complete & cross_owner_port) begin
      return_q <= cross_read_data;
      return_busy_q <= cross_busy;
    end
  end

  // resend of every setting after either reset
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      resend_pending <= 1'b1;
      resend_index <= 4'd0;
    end
    else if (clk_in_reset) begin
      resend_pending <= 1'b1;
      resend_index <= 4'd0;
    end
    else if (cross_complete & ~cross_owner_port) begin
      if (resend_index == MARKER_INDEX) begin
        resend_pending <= 1'b0;
        resend_index <= 4'd0;
      end
      else begin
        resend_index <= resend_index + 4'd1;
      end
    end
  end

  // port sequence
  always_comb begin
    respond = 1'b0;
    respond_data = 32'd0;
    set_basis_busy = 1'b0;
    set_clk_reset = 1'b0;
    case (port_state)
      PORT_IDLE: begin
        if (request_q) begin
          if ((is_setting | is_clk_register | is_basis) & clk_in_reset) begin
            respond = 1'b1;
            set_clk_reset = 1'b1;
          end
          else if (~(is_clk_register | is_basis) & ~(is_setting & write_q)) begin
            respond = 1'b1;
            respond_data = write_q ? 32'd0 : local_read;
          end
        end
      end
      PORT_CROSS: begin
        if (~(cross_complete & cross_owner_port) & clk_in_reset) begin
          respond = 1'b1;
          set_clk_reset = 1'b1;
        end
      end
      PORT_FINISH: begin
        respond = 1'b1;
        respond_data = write_q ? 32'd0 : return_q;
        set_basis_busy = return_busy_q;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
    end
    else begin
      case (port_state)
        PORT_IDLE: begin
          if (request_q & ~respond) begin
            port_state <= PORT_CROSS;
          end
        end
        PORT_CROSS: begin
          if (cross_complete & cross_owner_port) begin
            port_state <= PORT_FINISH;
          end
        end
        PORT_ACK: begin
          if (~request_q) begin
            port_state <= PORT_IDLE;
            csr_ack <= 1'b0;
            csr_rdata <= 32'd0;
          end
        end
        default: begin
        end
      endcase
      if (respond) begin
        port_state <= PORT_ACK;
        csr_ack <= 1'b1;
        csr_rdata <= respond_data;
      end
    end
  end

  // error bits, a new error wins over the clear
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      basis_busy_error <= 1'b0;
      clk_reset_error <= 1'b0;
    end
    else begin
      if (set_basis_busy) begin
        basis_busy_error <= 1'b1;
      end
      else if ((port_state == PORT_IDLE) & request_q & is_error & write_q & wdata_q[0]) begin
        basis_busy_error <= 1'b0;
      end
      if (set_clk_reset) begin
        clk_reset_error <= 1'b1;
      end
      else if ((port_state == PORT_IDLE) & request_q & is_error & write_q & wdata_q[1]) begin
        clk_reset_error <= 1'b0;
      end
    end
  end

  // basis staging, kept only when the even write was taken, and cleared by
  // reg_rst_n once no request holds it for the clk side: reg_rst_n drops the
  // request at its first edge, and the clk side, which samples the staging
  // word with the request, sees the request fall long before the next
  // reg_clk edge
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (!cross_request) begin
        staging_q <= 32'd0;
      end
    end
    else if ((port_state == PORT_FINISH) & ~return_busy_q & is_basis & write_q & ~address_q[0]) begin
      staging_q <= wdata_q;
    end
  end

  // settings
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      noise_scale_q <= 16'h0100;
      noise_floor_q <= 15'h0010;
      class_ctrl_q <= 8'h00;
      thresh_q[0] <= 16'd32440;
      thresh_q[1] <= 16'd31785;
      thresh_q[2] <= 16'd30802;
      thresh_q[3] <= 16'd29491;
      thresh_q[4] <= 16'd26214;
      thresh_q[5] <= 16'd21299;
      thresh_q[6] <= 16'd13107;
    end
    else if ((port_state == PORT_IDLE) & request_q & is_setting & write_q) begin
      case (address_q[7:0])
        8'h20: noise_scale_q <= wdata_q[15:0];
        8'h21: noise_floor_q <= wdata_q[14:0];
        8'h22: class_ctrl_q <= wdata_q[7:0];
        8'h30: thresh_q[0] <= wdata_q[15:0];
        8'h31: thresh_q[1] <= wdata_q[15:0];
        8'h32: thresh_q[2] <= wdata_q[15:0];
        8'h33: thresh_q[3] <= wdata_q[15:0];
        8'h34: thresh_q[4] <= wdata_q[15:0];
        8'h35: thresh_q[5] <= wdata_q[15:0];
        8'h36: thresh_q[6] <= wdata_q[15:0];
        default: begin
        end
      endcase
    end
  end

  // handshake rules
  acknowledge_needs_request: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n || $time == 0)
    $rose(csr_ack) |-> request_q
  );

  acknowledge_falls_after_request: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n || $time == 0)
    csr_ack && !request_q |=> !csr_ack
  );

  read_data_only_with_acknowledge: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n || $time == 0)
    !csr_ack |-> csr_rdata == 32'd0
  );

  cross_request_after_idle: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n || $time == 0)
    $rose(cross_request) |-> $past(!acknowledge_seen && !cross_release)
  );

  cross_data_held: assert property (
    @(posedge reg_clk) disable iff (!reg_rst_n || $time == 0)
    cross_request |=> $stable(cross_write) && $stable(cross_address) && $stable(cross_data) && $stable(cross_staging)
  );

endmodule
