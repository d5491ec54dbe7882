`timescale 1ns/1ps

module chest_directed_tb #(
  parameter int LANES = 3
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ERROR = 16'h0001;
  localparam logic [15:0] ADDR_SLOT_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_SLOT_ERROR = 16'h0011;
  localparam logic [15:0] ADDR_CLASS_CTRL = 16'h0022;
  localparam logic [15:0] ADDR_BASIS = 16'h1000;

  localparam int CSR_TIMEOUT = 200;
  localparam int ACK_FALL_EDGES = 3;
  localparam int STATUS_POLLS = 200;
  localparam int READY_TIMEOUT = 20000;
  localparam int MAX_SLOTS = 4;
  localparam int STAGING_LIMIT = 50000;
  localparam int RATE_LIMIT = 400000;

  // Each symbol's last issue group may be short, so the span of a slot's beats
  // may differ from 14 whole symbols by up to one issue pair a symbol, and the
  // first and last beats may see up to 8 cycles of different packing delay.
  localparam int RATE_MARGIN = 14 * 2 + 8;
  // A three-lane slot is held to 29,700 cycles, 580 above 8,736 + 61,152 / 3.
  // The excess is fixed latency, so the same margin applies at every lane count.
  localparam int SLOT_MARGIN = 580;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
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
  wire [15:0] scan_out;

  chest #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .dmrs_valid (dmrs_valid),
    .dmrs_ready (dmrs_ready),
    .dmrs_data  (dmrs_data),
    .dmrs_last  (dmrs_last),
    .slot_valid (slot_valid),
    .slot_ready (slot_ready),
    .slot_desc  (slot_desc),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .est_data   (est_data),
    .est_last   (est_last),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  string test_name = "";
  real clk_period = 0.626;
  real reg_period = 10.0;
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (failed) return;
    failed = 1'b1;
    $display("DIRECTED FAIL %s %s (%0.3f ns)", test_name, reason, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // slot plan
  logic [63:0] plan_word [MAX_SLOTS];
  int plan_elements [MAX_SLOTS];
  int plan_symbol [MAX_SLOTS];
  int plan_beats [MAX_SLOTS];
  int plan_total = 0;

  function automatic void plan_slot(int rb_start, int rb_count, logic [1:0] port_mask, int dmrs_count,
                                    logic [15:0] positions, int n_slot, logic [15:0] n_id);
    logic [63:0] word;
    int ports;
    word = '0;
    word[8:0] = 9'(rb_start);
    word[17:9] = 9'(rb_count);
    word[19:18] = port_mask;
    word[21:20] = 2'(dmrs_count - 1);
    for (int j = 0; j < 4; j++) begin
      if (j < dmrs_count) word[22 + 4 * j +: 4] = positions[4 * j +: 4];
    end
    word[42:38] = 5'(n_slot);
    word[58:43] = n_id;
    ports = int'(port_mask[0]) + int'(port_mask[1]);
    plan_word[plan_total] = word;
    plan_symbol[plan_total] = 6 * rb_count;
    plan_elements[plan_total] = 6 * rb_count * dmrs_count;
    plan_beats[plan_total] = 14 * ports * rb_count;
    plan_total++;
  endfunction

  // port monitor
  longint cycle = 0;
  bit clk_settled = 1'b0;
  int slots_accepted = 0;
  int element_slot = 0;
  int element_count = 0;
  int beat_slot = 0;
  int beat_count = 0;
  longint last_element_cycle [MAX_SLOTS];
  longint first_beat_cycle [MAX_SLOTS];
  longint last_beat_cycle [MAX_SLOTS];

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      if (cycle >= 2) clk_settled = 1'b1;
      if (clk_settled && (dmrs_ready !== 1'b0 || slot_ready !== 1'b0 || est_valid !== 1'b0)) begin
        fail($sformatf("ready or valid high while rst_n is asserted (dmrs_ready %b, slot_ready %b, est_valid %b)",
                       dmrs_ready, slot_ready, est_valid));
      end
    end
    else if (clk_settled && $isunknown({dmrs_ready, slot_ready, est_valid})) begin
      fail($sformatf("unknown dmrs_ready %b, slot_ready %b or est_valid %b", dmrs_ready, slot_ready, est_valid));
    end

    // elements before descriptors, so that a take in the descriptor's own cycle counts as early
    if (dmrs_valid && dmrs_ready === 1'b1) begin
      if (element_slot >= slots_accepted) begin
        fail($sformatf("DMRS element %0d of slot %0d taken before its descriptor", element_count, element_slot));
      end
      element_count++;
      if (element_count == plan_elements[element_slot]) begin
        last_element_cycle[element_slot] = cycle;
        element_slot++;
        element_count = 0;
      end
    end

    if (slot_valid && slot_ready === 1'b1) begin
      if (slots_accepted >= plan_total || slot_desc !== plan_word[slots_accepted]) begin
        fail($sformatf("descriptor %016h taken where none was offered", slot_desc));
      end
      slots_accepted++;
    end

    if (est_valid === 1'b1 && est_ready) begin
      if (beat_slot >= slots_accepted) begin
        fail("estimate beat with no slot expecting it");
      end
      if ($isunknown({est_last, est_data})) begin
        fail($sformatf("unknown bits in beat %0d of slot %0d: last %b data %032h", beat_count, beat_slot, est_last, est_data));
      end
      if (beat_count == 0) first_beat_cycle[beat_slot] = cycle;
      beat_count++;
      if (est_last !== (beat_count == plan_beats[beat_slot])) begin
        fail($sformatf("est_last %b on beat %0d of %0d of slot %0d", est_last, beat_count, plan_beats[beat_slot], beat_slot));
      end
      if (beat_count == plan_beats[beat_slot]) begin
        last_beat_cycle[beat_slot] = cycle;
        beat_slot++;
        beat_count = 0;
      end
    end
  end

  // register port monitor
  bit request_before = 1'b0;
  bit ack_before = 1'b0;
  bit reg_settled = 1'b0;
  int reg_edges = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges = 0;
      if (reg_settled && csr_ack !== 1'b0) fail("csr_ack high while reg_rst_n is asserted");
      reg_settled = 1'b1;
    end
    else begin
      if (reg_edges > 0) begin
        if ($isunknown({csr_ack, csr_rdata})) fail("unknown csr_ack or csr_rdata");
        if (csr_ack === 1'b1 && !ack_before && !request_before) fail("csr_ack rose with no request");
        if (!(csr_ack === 1'b1 && !csr_write) && csr_rdata !== 32'h0) begin
          fail($sformatf("csr_rdata is %08h outside the acknowledge of a read", csr_rdata));
        end
      end
      reg_edges++;
    end
    request_before = csr_req;
    ack_before = csr_ack === 1'b1;
  end

  // register accesses
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int edges;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= write ? data : 32'h0;

    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      if (edges > CSR_TIMEOUT) fail($sformatf("no csr_ack %0d reg_clk cycles after an access to %04h", CSR_TIMEOUT, address));
    end while (csr_ack !== 1'b1);
    rdata = csr_rdata;
    csr_req <= 1'b0;

    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      if (edges > ACK_FALL_EDGES) fail($sformatf("csr_ack held after csr_req fell (access to %04h)", address));
    end while (csr_ack !== 1'b0);
  endtask

  task automatic csr_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read_word(logic [15:0] address, output logic [31:0] data);
    csr_access(1'b0, address, 32'h0, data);
  endtask

  task automatic csr_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    csr_read_word(address, data);
    if (data !== expected) fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic wait_slot_ready(string what);
    int edges;
    edges = 0;
    while (slot_ready !== 1'b1) begin
      @(posedge clk);
      edges++;
      if (edges > READY_TIMEOUT) fail($sformatf("slot_ready still low %0d cycles %s", READY_TIMEOUT, what));
    end
  endtask

  task automatic wait_settings_valid(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      csr_read_word(ADDR_SLOT_STATUS, status);
      polls++;
      if (polls > STATUS_POLLS) fail($sformatf("settings not valid %s (SLOT_STATUS %08h)", what, status));
    end while (status[2] !== 1'b1);
    csr_expect(ADDR_SLOT_STATUS, 32'h4, what);
  endtask

  // power-up reset
  task automatic power_up();
    repeat (12) @(posedge reg_clk);
    #(reg_period * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    csr_expect(ADDR_ID, {16'h4348, 8'h02, 8'(LANES)}, "ID");
    wait_settings_valid("after power-up");
    wait_slot_ready("after power-up");
  endtask

  // staging register against reg_rst_n alone
  task automatic run_staging_reset();
    realtime reset_length;
    realtime start;
    logic [31:0] low_half;
    logic [31:0] high_half;

    power_up();
    csr_write_word(ADDR_BASIS + 16'h000A, 32'hDEAD_BEEF);

    reset_length = (32.0 * clk_period > 4.0 * reg_period) ? 32.0 * clk_period : 4.0 * reg_period;
    repeat (2) @(posedge reg_clk);
    #(reg_period * 0.35);
    reg_rst_n = 1'b0;
    start = $realtime;
    repeat (5) @(posedge clk);
    if (slot_ready !== 1'b0) fail("slot_ready still high at the fourth clk edge after reg_rst_n asserted");
    #(reset_length - ($realtime - start));
    reg_rst_n = 1'b1;

    wait_slot_ready("after reg_rst_n");
    csr_write_word(ADDR_BASIS + 16'h000B, 32'h0102_0304);
    csr_read_word(ADDR_BASIS + 16'h000A, low_half);
    csr_read_word(ADDR_BASIS + 16'h000B, high_half);
    if (low_half !== 32'h0 || high_half !== 32'h0102_0304) begin
      fail($sformatf("BASIS entry 5 reads %08h at 100A and %08h at 100B, expected 00000000 and 01020304",
                     low_half, high_half));
    end
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after the basis accesses");
    $display("DIRECTED PASS staging_reset LANES=%0d 100A=%08h 100B=%08h reg_rst_n %0.1f ns",
             LANES, low_half, high_half, reset_length);
  endtask

  // streams
  int unsigned data_state = 32'h1234_5678;

  function automatic logic [31:0] next_data();
    data_state = data_state * 32'd1664525 + 32'd1013904223;
    return data_state;
  endfunction

  task automatic send_descriptors(int first, int count);
    @(posedge clk);
    for (int s = first; s < first + count; s++) begin
      slot_valid <= 1'b1;
      slot_desc <= plan_word[s];
      do @(posedge clk); while (slot_ready !== 1'b1);
    end
    slot_valid <= 1'b0;
  endtask

  task automatic send_elements(int first, int count);
    @(posedge clk);
    for (int s = first; s < first + count; s++) begin
      for (int i = 0; i < plan_elements[s]; i++) begin
        dmrs_valid <= 1'b1;
        dmrs_data <= {next_data(), next_data(), next_data(), next_data()};
        dmrs_last <= (i % plan_symbol[s]) == plan_symbol[s] - 1;
        do @(posedge clk); while (dmrs_ready !== 1'b1);
      end
    end
    dmrs_valid <= 1'b0;
  endtask

  task automatic run_slots(int first, int count);
    fork
      send_descriptors(first, count);
      send_elements(first, count);
    join
    while (beat_slot < first + count) @(posedge clk);
  endtask

  // basis rows of class 0, Q1.15
  function automatic logic [63:0] basis_row(int symbol);
    logic [15:0] term [4];
    term[0] = 16'sd16384;
    term[1] = 16'((symbol - 6) * 2048);
    term[2] = 16'(((symbol - 6) * (symbol - 6) - 16) * 256);
    term[3] = 16'((symbol - 6) * ((symbol - 6) * (symbol - 6) - 20) * 24);
    return {term[3], term[2], term[1], term[0]};
  endfunction

  function automatic string judged(string name, longint measured, int expected, int margin, inout bit missed);
    bit outside;
    outside = measured < expected - margin || measured > expected + margin;
    if (outside) missed = 1'b1;
    return $sformatf("%s %0d (%0d +- %0d)%s", name, measured, expected, margin, outside ? " OUT" : "");
  endfunction

  // evaluation rate and slot latency
  task automatic run_rate();
    logic [63:0] row;
    int symbol_ops;
    int evaluation;
    int rate_expected;
    int full_expected;
    int overlap_expected;
    longint span;
    longint full_cycles;
    longint overlap_cycles;
    bit missed;
    string report;

    power_up();
    for (int l = 0; l < 14; l++) begin
      row = basis_row(l);
      csr_write_word(ADDR_BASIS + 16'(2 * l), row[31:0]);
      csr_write_word(ADDR_BASIS + 16'(2 * l + 1), row[63:32]);
    end
    // both ports held to class 0, so that only the rows loaded above are read
    csr_write_word(ADDR_CLASS_CTRL, 32'h88);
    wait_settings_valid("after the class override");

    plan_slot(10, 100, 2'b11, 2, 16'h00B2, 3, 16'h0155);
    plan_slot(0, 273, 2'b11, 4, 16'hB852, 4, 16'h0155);
    plan_slot(0, 273, 2'b11, 4, 16'hB852, 5, 16'h0155);

    run_slots(0, 1);
    run_slots(1, 2);

    repeat (64) @(posedge clk);
    if (est_valid !== 1'b0) fail("a beat is left over after the last slot");
    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR after the slots");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after the slots");

    symbol_ops = 4 * 2 * 100;
    rate_expected = 14 * ((2 * symbol_ops + LANES - 1) / LANES);
    evaluation = (61152 + LANES / 2) / LANES;
    full_expected = 8736 + evaluation;
    overlap_expected = 2 * evaluation + 2184;
    span = last_beat_cycle[0] - first_beat_cycle[0];
    full_cycles = last_beat_cycle[1] - last_element_cycle[1];
    overlap_cycles = last_beat_cycle[2] - last_element_cycle[2];

    missed = 1'b0;
    report = $sformatf("LANES=%0d %s, %s, %s", LANES,
                       judged($sformatf("span of %0d beats", plan_beats[0]), span, rate_expected, RATE_MARGIN, missed),
                       judged("full slot", full_cycles, full_expected, SLOT_MARGIN, missed),
                       judged("second slot", overlap_cycles, overlap_expected, SLOT_MARGIN, missed));
    if (missed) fail(report);
    $display("DIRECTED PASS rate %s", report);
  endtask

  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_period * 0.29);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none

    case (test_name)
      "staging_reset": limit = STAGING_LIMIT;
      "rate": limit = RATE_LIMIT;
      default: limit = 0;
    endcase
    if (limit == 0) fail($sformatf("unknown test '%s'", test_name));

    fork
      begin
        while (cycle < limit) @(posedge clk);
        fail($sformatf("watchdog: not finished after %0d clk cycles", limit));
      end
    join_none

    case (test_name)
      "staging_reset": run_staging_reset();
      "rate": run_rate();
    endcase
    $finish;
  end

endmodule
