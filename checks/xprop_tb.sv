`timescale 1ns/1ps

module xprop_tb;

  // clk's period in ns, +period_ns=N (the make rule passes the design's)
  real CLK_PERIOD = 0.625;
  localparam real REG_PERIOD = 10.0;
  localparam int WATCH_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic dmrs_valid = 1'b0;
  wire dmrs_ready;
  logic [127:0] dmrs_data = '0;
  logic dmrs_last = 1'b0;
  logic slot_valid = 1'b0;
  wire slot_ready;
  logic [63:0] slot_desc = '0;
  wire est_valid;
  logic est_ready = 1'b1;
  wire [127:0] est_data;
  wire est_last;
  logic csr_req = 1'b0;
  wire csr_ack;
  logic csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  chest dut (.*);

  initial void'($value$plusargs("period_ns=%f", CLK_PERIOD));
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_PERIOD * 0.37);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // resets
  // Both are asserted together from the first instant and each is released
  // after exactly its minimum length in both clocks' edges.
  bit watching = 1'b0;
  int unknown_clk = 0;
  int unknown_reg = 0;
  int samples = 0;
  bit acknowledged = 1'b0;

  initial begin
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        fork
          repeat (32) @(posedge clk);
          repeat (8) @(posedge reg_clk);
        join
        rst_n = 1'b1;
      end
      begin
        fork
          repeat (32) @(posedge clk);
          repeat (4) @(posedge reg_clk);
        join
        reg_rst_n = 1'b1;
      end
    join
    $display("xprop: both resets released at %0.3f ns", $realtime);
    watching = 1'b1;

    repeat (WATCH_CYCLES) @(posedge clk);

    // one register read, so that csr_ack rises and falls
    @(posedge reg_clk);
    csr_addr <= 16'h0000;
    csr_write <= 1'b0;
    csr_req <= 1'b1;
    fork : access
      wait (csr_ack === 1'b1);
      repeat (200) @(posedge reg_clk);
    join_any
    disable access;
    acknowledged = csr_ack === 1'b1;
    @(posedge reg_clk);
    csr_req <= 1'b0;
    repeat (8) @(posedge reg_clk);

    $display("XPROP samples %0d unknown_clk %0d unknown_reg %0d acknowledged %0d", samples,
             unknown_clk, unknown_reg, acknowledged);
    if (unknown_clk + unknown_reg > 0 || !acknowledged) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // sampled halfway between edges
  always @(negedge clk) begin
    if (watching) begin
      samples++;
      if ($isunknown({dmrs_ready, slot_ready, est_valid, est_last})) begin
        if (unknown_clk < 5) begin
          $display("xprop: %0.3f ns dmrs_ready %b slot_ready %b est_valid %b est_last %b", $realtime,
                   dmrs_ready, slot_ready, est_valid, est_last);
        end
        unknown_clk++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (watching && $isunknown(csr_ack)) begin
      if (unknown_reg < 5) begin
        $display("xprop: %0.3f ns csr_ack %b", $realtime, csr_ack);
      end
      unknown_reg++;
    end
  end

endmodule
