`timescale 1ns/1ps

module chest_tb;

  localparam int MAX_SETUP = 4096;
  localparam int MAX_SLOTS = 1024;
  localparam int MAX_SLOT_WRITES = 4096;
  localparam int MAX_DMRS = 1 << 17;
  localparam int MAX_EST = 1 << 17;
  localparam int MAX_PLAYS = 4096;
  localparam int SETTINGS = 10;

  localparam int BUDGET_CYCLES = 32450;
  localparam int STALL_LIMIT = 60000;
  localparam int CSR_TIMEOUT = 200;
  localparam int SAFE_CYCLES = 1500;
  localparam int PHASE_MARGIN = 100;
  localparam real SLOW_CLK_PERIOD = 25.0;
  // csr_req is registered on the way in and csr_ack comes from a flop, so csr_ack may be seen
  // high at two edges after csr_req falls.
  localparam int ACK_FALL_EDGES = 3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_ERROR = 16'h0001;
  localparam logic [15:0] ADDR_SLOT_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_SLOT_ERROR = 16'h0011;
  localparam logic [15:0] ADDR_NOISE_SCALE = 16'h0020;
  localparam logic [15:0] ADDR_CLASS = 16'h0040;
  localparam logic [15:0] ADDR_BASIS = 16'h1000;
  localparam logic [7:0] RELEASE = 8'h02;

  // the marker window runs clk at exactly ten cycles a reg_clk cycle, so that every access meets the same phase
  localparam real WINDOW_CLK_PERIOD = 1.0;
  localparam int WINDOW_SWEEP = 64;

  // ports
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
  logic est_ready = 1'b0;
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

  chest dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .dmrs_valid(dmrs_valid),
    .dmrs_ready(dmrs_ready),
    .dmrs_data(dmrs_data),
    .dmrs_last(dmrs_last),
    .slot_valid(slot_valid),
    .slot_ready(slot_ready),
    .slot_desc(slot_desc),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .csr_req(csr_req),
    .csr_ack(csr_ack),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_list [$];
  string test_name;
  string case_option;
  string case_name;
  string case_root;
  logic [7:0] release_code;
  int unsigned seed;
  real clk_period;
  real reg_period;
  longint time_limit_cycles;
  longint run_deadline;

  // case contents
  logic [31:0] meta [0:3];
  logic [47:0] setup_lines [0:MAX_SETUP-1];
  logic [127:0] slot_lines [0:MAX_SLOTS-1];
  logic [47:0] slot_writes [0:MAX_SLOT_WRITES-1];
  logic [131:0] dmrs_lines [0:MAX_DMRS-1];
  logic [131:0] est_lines [0:MAX_EST-1];
  int setup_count;
  int slot_count;
  logic [63:0] slot_word [MAX_SLOTS];
  int slot_dmrs [MAX_SLOTS];
  int slot_est [MAX_SLOTS];
  int slot_csr [MAX_SLOTS];
  int slot_flags [MAX_SLOTS];
  int slot_dmrs_base [MAX_SLOTS];
  int slot_est_base [MAX_SLOTS];
  int slot_csr_base [MAX_SLOTS];

  // register shadow
  logic [15:0] setting_addr [SETTINGS];
  logic [31:0] setting_reset [SETTINGS];
  logic [31:0] setting_mask [SETTINGS];
  logic [31:0] setting_value [SETTINGS];
  logic [31:0] setting_saved [SETTINGS];
  logic [63:0] basis_value [128];
  bit basis_known [128];
  logic [31:0] basis_staging;
  logic [31:0] id_value;
  int id_cycles;

  // slots in flight
  int play_total;
  int play_slot [MAX_PLAYS];
  bit play_accepted [MAX_PLAYS];
  bit play_finished [MAX_PLAYS];
  bit play_aborted [MAX_PLAYS];
  int play_dmrs_taken [MAX_PLAYS];
  int play_est_taken [MAX_PLAYS];
  longint play_accept_cycle [MAX_PLAYS];
  longint play_first_dmrs_cycle [MAX_PLAYS];
  longint play_last_dmrs_cycle [MAX_PLAYS];
  longint play_first_est_cycle [MAX_PLAYS];
  longint play_last_est_cycle [MAX_PLAYS];
  realtime play_accept_time [MAX_PLAYS];
  realtime play_first_dmrs_time [MAX_PLAYS];
  realtime play_last_dmrs_time [MAX_PLAYS];
  realtime play_last_est_time [MAX_PLAYS];
  int descriptor_queue [$];
  int dmrs_queue [$];
  int estimate_queue [$];
  int dropped_pending;

  // traffic shape
  bit output_stalls;
  bit input_gaps;
  bit quiet_window;
  int unsigned random_state;
  int stall_left;
  int stall_mode;

  // Loop bounds are held in variables so that the simulator does not unroll the loops around
  // register accesses, which otherwise take minutes to compile.
  int setting_total;
  int unmapped_total;
  logic [15:0] unmapped_addr [12];
  int poison_per_round;
  int lane_phases;
  int reset_kinds;
  int phase_total;

  // counters
  longint cycle;
  longint progress_cycle;
  longint beats_compared;
  longint scid_beats;
  longint dmrs_sent;
  int slots_finished;
  int resets_applied;
  int busy_checked;
  bit failed;
  bit keep_going;
  int failures;

  // sampled port state
  bit est_held;
  logic [128:0] est_held_beat;
  bit csr_req_seen;
  bit csr_ack_seen;
  bit csr_write_seen;
  bit reg_settled;
  bit clk_settled;
  int clk_out_of_reset;
  int reg_out_of_reset;
  int reg_reset_edges;
  bit csr_abandon;
  int req_low_edges;
  int tail_first;
  bit tail_overlap;

  // marker errors driven on purpose
  bit marker_flip [longint];
  bit last_expected;
  longint flip_accept_cycle;
  int flips_taken;
  int hold_play;
  int hold_element;

  // failure
  // With +keep_going every failure is printed and the run goes on to its end, for diagnosis only.
  function automatic void fail(string reason);
    failures++;
    if (keep_going) begin
      if (failures <= 40) $display("BENCH FAIL %s (run %s, %0.3f ns, clk cycle %0d)", reason, test_name, $realtime, cycle);
      failed = 1'b1;
      return;
    end
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (run %s, %0.3f ns, clk cycle %0d)", reason, test_name, $realtime, cycle);
      $error("%s", reason);
    end
    $finish;
  endfunction

  // random numbers
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // register map
  function automatic int setting_index(logic [15:0] address);
    for (int i = 0; i < setting_total; i++) begin
      if (setting_addr[i] == address) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit is_basis(logic [15:0] address);
    return address[15:8] == 8'h10;
  endfunction

  function automatic int basis_entry(logic [15:0] address);
    return int'(address[7:1]);
  endfunction

  function automatic logic [31:0] basis_half(logic [15:0] address);
    return address[0] ? basis_value[basis_entry(address)][63:32] : basis_value[basis_entry(address)][31:0];
  endfunction

  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
    int index;
    index = setting_index(address);
    if (index >= 0) begin
      setting_value[index] = data & setting_mask[index];
    end
    else if (is_basis(address)) begin
      if (!address[0]) begin
        basis_staging = data;
      end
      else begin
        basis_value[basis_entry(address)] = {data, basis_staging};
        basis_known[basis_entry(address)] = 1'b1;
      end
    end
  endfunction

  function automatic void settings_to_reset();
    for (int i = 0; i < setting_total; i++) begin
      setting_value[i] = setting_reset[i];
    end
  endfunction

  function automatic realtime clk_reset_min();
    return (32.0 * clk_period > 8.0 * reg_period) ? 32.0 * clk_period : 8.0 * reg_period;
  endfunction

  function automatic realtime reg_reset_min();
    return (32.0 * clk_period > 4.0 * reg_period) ? 32.0 * clk_period : 4.0 * reg_period;
  endfunction

  // descriptor fields
  function automatic string access_name(bit write);
    string name;
    name = "read";
    if (write) name = "write";
    return name;
  endfunction

  function automatic int field_rb_start(logic [63:0] word);
    return int'(word[8:0]);
  endfunction

  function automatic int field_rb_count(logic [63:0] word);
    return int'(word[17:9]);
  endfunction

  function automatic int field_ports(logic [63:0] word);
    return int'(word[18]) + int'(word[19]);
  endfunction

  function automatic int field_dmrs_count(logic [63:0] word);
    return int'(word[21:20]) + 1;
  endfunction

  function automatic bit descriptor_legal(logic [63:0] word);
    int previous;
    int position;
    if (field_rb_start(word) > 272 || field_rb_count(word) < 1) return 1'b0;
    if (field_rb_start(word) + field_rb_count(word) > 273) return 1'b0;
    if (word[19:18] == 2'b00 || int'(word[42:38]) > 19 || word[63:60] != 4'd0) return 1'b0;
    previous = -1;
    for (int j = 0; j < field_dmrs_count(word); j++) begin
      position = int'(word[22 + 4 * j +: 4]);
      if (position > 13 || position <= previous) return 1'b0;
      previous = position;
    end
    return 1'b1;
  endfunction

  function automatic string slot_name(int s);
    return $sformatf("slot %0d (n_scid %0d)", s, slot_word[s][59]);
  endfunction

  // The cases are taken from the tree that holds this file, so that a patched copy of the bench, run from
  // the repository's root, reads its own cases.
  function automatic string tree_cases();
    string path;
    int slashes;
    path = `__FILE__;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == "/") begin
        slashes++;
        if (slashes == 2) return {path.substr(0, i), "tests/cases"};
      end
    end
    return "tests/cases";
  endfunction

  // set-up of the bench itself
  task automatic initialise();
    test_name = "workload";
    case_option = "";
    case_name = "";
    case_root = tree_cases();
    release_code = RELEASE;
    seed = 1;
    clk_period = 0.6779;
    reg_period = 10.0;
    time_limit_cycles = 0;
    run_deadline = 0;
    play_total = 0;
    dropped_pending = 0;
    output_stalls = 1'b0;
    input_gaps = 1'b0;
    quiet_window = 1'b0;
    stall_left = 0;
    stall_mode = 0;
    cycle = 0;
    progress_cycle = 0;
    beats_compared = 0;
    scid_beats = 0;
    dmrs_sent = 0;
    slots_finished = 0;
    resets_applied = 0;
    busy_checked = 0;
    failed = 1'b0;
    keep_going = 1'b0;
    failures = 0;
    est_held = 1'b0;
    est_held_beat = '0;
    csr_req_seen = 1'b0;
    csr_ack_seen = 1'b0;
    csr_write_seen = 1'b0;
    reg_settled = 1'b0;
    clk_settled = 1'b0;
    clk_out_of_reset = 0;
    reg_out_of_reset = 0;
    reg_reset_edges = 0;
    req_low_edges = 0;
    csr_abandon = 1'b0;
    id_value = '0;
    id_cycles = 0;
    basis_staging = '0;
    last_expected = 1'b0;
    flip_accept_cycle = 0;
    flips_taken = 0;
    hold_play = -1;
    hold_element = 0;
    setting_addr = '{16'h0020, 16'h0021, 16'h0022, 16'h0030, 16'h0031, 16'h0032, 16'h0033, 16'h0034, 16'h0035, 16'h0036};
    setting_reset = '{32'h0100, 32'h0010, 32'h0, 32'd32440, 32'd31785, 32'd30802, 32'd29491, 32'd26214, 32'd21299, 32'd13107};
    setting_mask = '{32'hffff, 32'h7fff, 32'hff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff};
    setting_total = SETTINGS;
    unmapped_addr = '{16'h0002, 16'h000f, 16'h0012, 16'h0023, 16'h002f, 16'h0037,
                      16'h003f, 16'h0041, 16'h0fff, 16'h1100, 16'h8000, 16'hffff};
    unmapped_total = 12;
    poison_per_round = 8;
    lane_phases = 8;
    reset_kinds = 3;
    phase_total = 3;
    settings_to_reset();
    for (int i = 0; i < 128; i++) begin
      basis_value[i] = '0;
      basis_known[i] = 1'b0;
    end
  endtask

  // +test= may name several tests, separated by commas, which run one after another
  function automatic void split_tests(string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) test_list.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // framing works on given slots of its own cases, so +case= leaves it alone
  function automatic string test_case(string name);
    if (case_option != "" && name != "framing") return case_option;
    case (name)
      "partial", "reset_clk", "reset_reg": return "partial";
      "overlap", "stalls": return "overlap";
      "small", "reset_both", "framing": return "small";
      "settings": return "settings";
      default: return "workload";
    endcase
  endfunction

  task automatic read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_option));
    void'($value$plusargs("cases=%s", case_root));
    // +release= takes an earlier release's ID, so that the bench runs on to its first functional difference
    void'($value$plusargs("release=%h", release_code));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    keep_going = $test$plusargs("keep_going");
    split_tests(test_name);
    if (test_list.size() == 0) fail("no test named");
    if (clk_period < 0.1 || reg_period < 0.1) begin
      fail("clock periods out of range");
    end
  endtask

  // case files
  task automatic load_case();
    string folder;
    int dmrs_total;
    int est_total;
    int writes_total;
    int dmrs_base;
    int est_base;
    int csr_base;
    int symbol_length;
    folder = {case_root, "/", case_name};
    for (int i = 0; i < 4; i++) meta[i] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    setup_count = int'(meta[0]);
    slot_count = int'(meta[1]);
    dmrs_total = int'(meta[2]);
    est_total = int'(meta[3]);
    if (slot_count < 1 || slot_count > MAX_SLOTS || setup_count > MAX_SETUP || dmrs_total > MAX_DMRS || est_total > MAX_EST) begin
      fail($sformatf("case %s: meta.hex gives %0d setup lines, %0d slots, %0d DMRS and %0d estimate lines, outside the bench's room",
                     folder, setup_count, slot_count, dmrs_total, est_total));
    end
    if (setup_count > 0) $readmemh({folder, "/setup.hex"}, setup_lines);
    $readmemh({folder, "/slots.hex"}, slot_lines);
    $readmemh({folder, "/slotcsr.hex"}, slot_writes);
    if (dmrs_total > 0) $readmemh({folder, "/dmrs.hex"}, dmrs_lines);
    if (est_total > 0) $readmemh({folder, "/est.hex"}, est_lines);

    dmrs_base = 0;
    est_base = 0;
    csr_base = 0;
    for (int s = 0; s < slot_count; s++) begin
      slot_word[s] = slot_lines[s][127:64];
      slot_dmrs[s] = int'(slot_lines[s][63:48]);
      slot_est[s] = int'(slot_lines[s][47:32]);
      slot_csr[s] = int'(slot_lines[s][31:16]);
      slot_flags[s] = int'(slot_lines[s][15:0]);
      slot_dmrs_base[s] = dmrs_base;
      slot_est_base[s] = est_base;
      slot_csr_base[s] = csr_base;
      dmrs_base += slot_dmrs[s];
      est_base += slot_est[s];
      csr_base += slot_csr[s];
    end
    writes_total = csr_base;
    if (dmrs_base != dmrs_total || est_base != est_total || writes_total > MAX_SLOT_WRITES) begin
      fail($sformatf("case %s: slots.hex sums to %0d DMRS and %0d estimate lines, meta.hex says %0d and %0d",
                     folder, dmrs_base, est_base, dmrs_total, est_total));
    end

    // counts and markers against the descriptor fields
    for (int s = 0; s < slot_count; s++) begin
      int expect_dmrs;
      int expect_est;
      if (descriptor_legal(slot_word[s])) begin
        expect_dmrs = 6 * field_rb_count(slot_word[s]) * field_dmrs_count(slot_word[s]);
        expect_est = 14 * field_ports(slot_word[s]) * field_rb_count(slot_word[s]);
      end
      else begin
        expect_dmrs = 0;
        expect_est = 0;
      end
      if (slot_dmrs[s] != expect_dmrs || slot_est[s] != expect_est) begin
        fail($sformatf("case %s slot %0d: descriptor %016h needs %0d DMRS and %0d estimate lines, slots.hex gives %0d and %0d",
                       folder, s, slot_word[s], expect_dmrs, expect_est, slot_dmrs[s], slot_est[s]));
      end
      symbol_length = 6 * field_rb_count(slot_word[s]);
      for (int e = 0; e < slot_dmrs[s]; e++) begin
        if (dmrs_lines[slot_dmrs_base[s] + e][128] !== ((e + 1) % symbol_length == 0)) begin
          fail($sformatf("case %s slot %0d: dmrs_last wrong on element %0d", folder, s, e));
        end
      end
      for (int e = 0; e < slot_est[s]; e++) begin
        if (est_lines[slot_est_base[s] + e][128] !== (e == slot_est[s] - 1)) begin
          fail($sformatf("case %s slot %0d: est_last wrong on beat %0d", folder, s, e));
        end
      end
    end
    time_limit_cycles = 600000 + 10 * longint'(dmrs_total + est_total) + 400 * longint'(setup_count + writes_total);
    $display("chest_tb: case %s has %0d setup writes, %0d slots, %0d DMRS elements, %0d estimate beats, from %s",
             case_name, setup_count, slot_count, dmrs_total, est_total, case_root);
  endtask

  function automatic int window_cycles();
    int lanes;
    lanes = int'(id_value[7:0]);
    return 6 * 273 * 4 + 546 * 16 + (61152 + lanes - 1) / lanes + 600;
  endfunction

  function automatic string beat_place(int p, int beat);
    logic [63:0] word;
    int ports;
    int rbs;
    word = slot_word[play_slot[p]];
    ports = field_ports(word);
    rbs = field_rb_count(word);
    return $sformatf("symbol %0d, RB %0d, allocated port %0d", beat / (rbs * ports),
                     field_rb_start(word) + (beat / ports) % rbs, beat % ports);
  endfunction

  // output ready pattern
  function automatic bit next_est_ready();
    int pick;
    if (!output_stalls) return 1'b1;
    if (stall_left == 0) begin
      pick = random_below(100);
      if (pick < 45) begin
        stall_mode = 2;
        stall_left = random_between(20, 300);
      end
      else if (pick < 75) begin
        stall_mode = 0;
        stall_left = random_between(10, 600);
      end
      else if (pick < 93) begin
        stall_mode = 1;
        stall_left = random_between(1, 40);
      end
      else begin
        stall_mode = 1;
        stall_left = random_between(500, 3000);
      end
    end
    stall_left--;
    case (stall_mode)
      0: return 1'b1;
      1: return 1'b0;
      default: return next_random() % 2 == 0;
    endcase
  endfunction

  int input_gap_left = 0;

  function automatic bit input_pause();
    if (!input_gaps) return 1'b0;
    if (input_gap_left > 0) begin
      input_gap_left--;
      return 1'b1;
    end
    case (random_below(64))
      0, 1, 2, 3, 4, 5: input_gap_left = random_between(0, 6);
      6: input_gap_left = random_between(20, 120);
      7: if (random_below(8) == 0) input_gap_left = random_between(300, 1500);
      default: input_gap_left = 0;
    endcase
    return input_gap_left > 0;
  endfunction

  function automatic longint flip_key(int p, int element);
    return longint'(p) * MAX_DMRS + longint'(element);
  endfunction

  function automatic bit stream_held(int p);
    return p == hold_play && play_dmrs_taken[p] >= hold_element;
  endfunction

  function automatic string oldest_waiting();
    int p;
    if (estimate_queue.size() != 0) p = estimate_queue[0];
    else if (dmrs_queue.size() != 0) p = dmrs_queue[0];
    else p = descriptor_queue[0];
    return $sformatf("the oldest, %s, has %0d of %0d DMRS elements and %0d of %0d beats taken", slot_name(play_slot[p]),
                     play_dmrs_taken[p], slot_dmrs[play_slot[p]], play_est_taken[p], slot_est[play_slot[p]]);
  endfunction

  // clk domain: drivers, scoreboard and port checks
  int reg_reset_clk_edges = 0;

  always @(posedge clk) begin
    int p;
    int s;
    int beat;
    logic [128:0] expected;
    logic [131:0] line;

    cycle = cycle + 1;

    // resets
    if (!rst_n) begin
      clk_out_of_reset = 0;
      last_expected = 1'b0;
      if (dmrs_ready !== 1'b0 || slot_ready !== 1'b0 || est_valid !== 1'b0) begin
        fail($sformatf("ready or valid high while rst_n is asserted: dmrs_ready %b, slot_ready %b, est_valid %b",
                       dmrs_ready, slot_ready, est_valid));
      end
    end
    else if (clk_out_of_reset < 1000) begin
      clk_out_of_reset++;
    end
    if (!reg_rst_n) begin
      reg_reset_clk_edges++;
      // the clk side learns of the register reset through its synchronizer
      if (slot_ready !== 1'b0 && reg_reset_clk_edges > 4) begin
        fail($sformatf("slot_ready high %0d clk edges after reg_rst_n asserted (the settings are not valid)", reg_reset_clk_edges));
      end
    end
    else begin
      reg_reset_clk_edges = 0;
    end
    if (clk_settled && $isunknown({dmrs_ready, slot_ready, est_valid})) begin
      fail($sformatf("unknown value on dmrs_ready %b, slot_ready %b or est_valid %b", dmrs_ready, slot_ready, est_valid));
    end
    if (quiet_window && (est_valid !== 1'b0 || dmrs_ready !== 1'b0)) begin
      fail($sformatf("activity with no slot: est_valid %b, dmrs_ready %b", est_valid, dmrs_ready));
    end

    // DMRS accepted; checked ahead of the descriptor so that a same-edge take counts as early
    if (dmrs_valid && dmrs_ready === 1'b1) begin
      if (dmrs_queue.size() == 0) begin
        fail("DMRS element taken while none was presented");
      end
      else begin
        p = dmrs_queue[0];
        s = play_slot[p];
        if (!play_accepted[p]) begin
          fail($sformatf("DMRS element %0d of slot %0d taken before its descriptor", play_dmrs_taken[p], s));
        end
        if (play_dmrs_taken[p] == 0) begin
          play_first_dmrs_cycle[p] = cycle;
          play_first_dmrs_time[p] = $realtime;
        end
        if (marker_flip.exists(flip_key(p, play_dmrs_taken[p]))) begin
          last_expected = 1'b1;
          flip_accept_cycle = cycle;
          flips_taken++;
        end
        play_dmrs_taken[p]++;
        dmrs_sent++;
        progress_cycle = cycle;
        if (play_dmrs_taken[p] == slot_dmrs[s]) begin
          play_last_dmrs_cycle[p] = cycle;
          play_last_dmrs_time[p] = $realtime;
          void'(dmrs_queue.pop_front());
        end
      end
    end

    // descriptor accepted
    if (slot_valid && slot_ready === 1'b1) begin
      if (descriptor_queue.size() == 0) begin
        fail("descriptor taken while none was presented");
      end
      else begin
        p = descriptor_queue.pop_front();
        play_accepted[p] = 1'b1;
        play_accept_cycle[p] = cycle;
        play_accept_time[p] = $realtime;
        progress_cycle = cycle;
        if (slot_est[play_slot[p]] > 0) begin
          estimate_queue.push_back(p);
        end
        else begin
          play_finished[p] = 1'b1;
          dropped_pending++;
        end
      end
    end

    // estimate beat: held while stalled, compared when taken
    if (est_held && rst_n) begin
      if (est_valid !== 1'b1) begin
        fail("est_valid fell before its beat was accepted");
      end
      else if ({est_last, est_data} !== est_held_beat) begin
        fail($sformatf("beat changed while est_ready was low: last %b data %032h, then last %b data %032h",
                       est_held_beat[128], est_held_beat[127:0], est_last, est_data));
      end
    end
    if (clk_settled && est_valid === 1'b1 && $isunknown({est_last, est_data})) begin
      fail($sformatf("unknown bits in a valid beat: last %b data %032h", est_last, est_data));
    end
    if (est_valid === 1'b1 && est_ready && rst_n) begin
      if (estimate_queue.size() == 0) begin
        fail($sformatf("estimate beat with no slot expecting it: last %b data %032h", est_last, est_data));
      end
      else begin
        p = estimate_queue[0];
        s = play_slot[p];
        beat = play_est_taken[p];
        line = est_lines[slot_est_base[s] + beat];
        expected = line[128:0];
        if ({est_last, est_data} !== expected) begin
          fail($sformatf("%s beat %0d of %0d (%s): expected last %b data %032h, seen last %b data %032h",
                         slot_name(s), beat, slot_est[s], beat_place(p, beat), expected[128], expected[127:0], est_last, est_data));
        end
        if (beat == 0) play_first_est_cycle[p] = cycle;
        beats_compared++;
        if (slot_word[s][59]) scid_beats++;
        progress_cycle = cycle;
        play_est_taken[p] = beat + 1;
        if (beat + 1 == slot_est[s]) begin
          play_last_est_cycle[p] = cycle;
          play_last_est_time[p] = $realtime;
          play_finished[p] = 1'b1;
          slots_finished++;
          void'(estimate_queue.pop_front());
        end
      end
    end
    est_held = rst_n && est_valid === 1'b1 && !est_ready;
    est_held_beat = {est_last, est_data};

    // next descriptor
    if (!rst_n || descriptor_queue.size() == 0) begin
      slot_valid <= 1'b0;
      if (input_gaps) slot_desc <= random_word()[63:0];
    end
    else if (!(slot_valid && slot_ready !== 1'b1)) begin
      if (input_gaps && random_below(4) == 0) begin
        slot_valid <= 1'b0;
        slot_desc <= random_word()[63:0];
      end
      else begin
        slot_valid <= 1'b1;
        slot_desc <= slot_word[play_slot[descriptor_queue[0]]];
      end
    end

    // next DMRS element
    if (!rst_n || dmrs_queue.size() == 0) begin
      dmrs_valid <= 1'b0;
      if (input_gaps) begin
        dmrs_data <= random_word();
        dmrs_last <= next_random() % 2 == 0;
      end
    end
    else if (!(dmrs_valid && dmrs_ready !== 1'b1)) begin
      if (stream_held(dmrs_queue[0]) || input_pause()) begin
        dmrs_valid <= 1'b0;
        dmrs_data <= random_word();
        dmrs_last <= next_random() % 2 == 0;
      end
      else begin
        p = dmrs_queue[0];
        line = dmrs_lines[slot_dmrs_base[play_slot[p]] + play_dmrs_taken[p]];
        dmrs_valid <= 1'b1;
        dmrs_data <= line[127:0];
        dmrs_last <= line[128] ^ (marker_flip.exists(flip_key(p, play_dmrs_taken[p])) != 0);
      end
    end

    est_ready <= next_est_ready();

    if ((descriptor_queue.size() != 0 || dmrs_queue.size() != 0 || estimate_queue.size() != 0)
        && cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d descriptors, %0d DMRS slots and %0d estimate slots waiting, %0d beats taken; %s",
                     STALL_LIMIT, descriptor_queue.size(), dmrs_queue.size(), estimate_queue.size(), beats_compared, oldest_waiting()));
    end
  end

  // outputs drop in the cycle that their reset asserts
  always @(negedge rst_n) begin
    est_held = 1'b0;
    #0.001;
    if (dmrs_ready !== 1'b0 || slot_ready !== 1'b0 || est_valid !== 1'b0) begin
      fail($sformatf("ready or valid still high in the cycle rst_n asserted: dmrs_ready %b, slot_ready %b, est_valid %b",
                     dmrs_ready, slot_ready, est_valid));
    end
  end

  always @(negedge reg_rst_n) begin
    csr_abandon = 1'b1;
    #0.001;
    if (csr_ack !== 1'b0) begin
      fail("csr_ack still high in the cycle reg_rst_n asserted");
    end
  end

  // register port handshake
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_out_of_reset = 0;
      if (csr_ack !== 1'b0) begin
        fail("csr_ack high while reg_rst_n is asserted");
      end
    end
    else begin
      if (reg_out_of_reset > 0) begin
        if (reg_settled && $isunknown(csr_ack)) begin
          fail("unknown value on csr_ack");
        end
        if (csr_ack === 1'b1 && !csr_ack_seen && !csr_req_seen) begin
          fail("csr_ack rose with no request");
        end
        if (csr_ack_seen && csr_req_seen && csr_ack !== 1'b1) begin
          fail("csr_ack fell while csr_req was still high");
        end
        if (csr_ack === 1'b1 && req_low_edges >= ACK_FALL_EDGES) begin
          fail($sformatf("csr_ack still high %0d reg_clk edges after csr_req fell", req_low_edges));
        end
        if (!(csr_ack === 1'b1 && !csr_write) && csr_rdata !== 32'h0) begin
          fail($sformatf("csr_rdata is %08h outside the acknowledge of a read", csr_rdata));
        end
        if (csr_ack === 1'b1 && $isunknown(csr_rdata)) begin
          fail("unknown bits on csr_rdata");
        end
      end
      if (reg_out_of_reset < 1000) reg_out_of_reset++;
    end
    if (csr_req) req_low_edges = 0;
    else if (req_low_edges < 1000) req_low_edges++;
    csr_req_seen = csr_req;
    csr_ack_seen = csr_ack === 1'b1;
    csr_write_seen = csr_write;
  end

  // register port driver, fed one access at a time by csr_access
  bit csr_pending = 1'b0;
  int csr_phase = 0;
  bit command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  bit command_check;
  logic [31:0] command_mask;
  logic [31:0] command_expected;
  string command_what;
  logic [31:0] result_data;
  int result_cycles;
  int result_tail;
  bit result_abandoned;
  realtime result_start;
  realtime result_ack;

  always @(posedge reg_clk) begin
    case (csr_phase)
      0: begin
        if (csr_pending && reg_rst_n) begin
          csr_abandon = 1'b0;
          csr_req <= 1'b1;
          csr_write <= command_write;
          csr_addr <= command_address;
          csr_wdata <= command_write ? command_data : 32'h0;
          result_start = $realtime;
          result_cycles = 0;
          result_data = '0;
          csr_phase = 1;
        end
      end
      1: begin
        if (csr_abandon) begin
          if (command_check) fail($sformatf("%s: access to %04h abandoned", command_what, command_address));
          csr_req <= 1'b0;
          result_abandoned = 1'b1;
          csr_phase = 0;
          csr_pending = 1'b0;
        end
        else begin
          result_cycles++;
          if (csr_ack === 1'b1) begin
            result_data = csr_rdata;
            result_ack = $realtime;
            if (command_check && !command_write && (csr_rdata & command_mask) !== command_expected) begin
              fail($sformatf("%s: %04h reads %08h, expected %08h under mask %08h", command_what, command_address,
                             csr_rdata, command_expected, command_mask));
            end
            csr_req <= 1'b0;
            result_tail = 0;
            csr_phase = 2;
          end
          else if (result_cycles > CSR_TIMEOUT) begin
            fail($sformatf("no csr_ack %0d reg_clk cycles after a %s of %04h", CSR_TIMEOUT,
                           access_name(command_write), command_address));
          end
        end
      end
      default: begin
        if (csr_abandon || csr_ack !== 1'b1) begin
          csr_phase = 0;
          csr_pending = 1'b0;
        end
        else begin
          result_tail++;
          if (result_tail > 4) fail($sformatf("csr_ack held after csr_req fell (access to %04h)", command_address));
        end
      end
    endcase
  end

  task automatic csr_post(bit write, logic [15:0] address, logic [31:0] data, bit check,
                          logic [31:0] mask, logic [31:0] expected, string what);
    wait (csr_pending == 1'b0);
    command_write = write;
    command_address = address;
    command_data = data;
    command_check = check;
    command_mask = mask;
    command_expected = expected;
    command_what = what;
    result_abandoned = 1'b0;
    result_ack = 0.0;
    csr_pending = 1'b1;
    wait (csr_pending == 1'b0);
  endtask

  // one access; abandoned when reg_rst_n asserts under it
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output int cycles, output bit abandoned,
                            output realtime start_time, output realtime ack_time);
    csr_post(write, address, data, 1'b0, 32'h0, 32'h0, "");
    rdata = result_data;
    cycles = result_cycles;
    abandoned = result_abandoned;
    start_time = result_start;
    ack_time = result_ack;
  endtask

  task automatic csr_write_checked(logic [15:0] address, logic [31:0] data);
    csr_post(1'b1, address, data, 1'b1, 32'h0, 32'h0, "write");
    shadow_write(address, data);
  endtask

  task automatic csr_read(logic [15:0] address, output logic [31:0] data);
    csr_post(1'b0, address, 32'h0, 1'b1, 32'h0, 32'h0, "read");
    data = result_data;
  endtask

  task automatic csr_expect(logic [15:0] address, logic [31:0] expected, string what);
    csr_post(1'b0, address, 32'h0, 1'b1, 32'hffff_ffff, expected, what);
  endtask

  task automatic csr_expect_masked(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    csr_post(1'b0, address, 32'h0, 1'b1, mask, expected, what);
  endtask

  // error registers: write 0 keeps a bit, write 1 clears it
  task automatic check_sticky(logic [15:0] address, int bit_index, string what);
    csr_expect_masked(address, 32'h1 << bit_index, 32'h1 << bit_index, {what, " not set"});
    csr_write_checked(address, 32'h0);
    csr_expect_masked(address, 32'h1 << bit_index, 32'h1 << bit_index, {what, " cleared by a write of 0"});
    csr_write_checked(address, 32'h1 << bit_index);
    csr_expect_masked(address, 32'h1 << bit_index, 32'h0, {what, " not cleared by a write of 1"});
  endtask

  task automatic clear_errors();
    csr_write_checked(ADDR_ERROR, 32'h3);
  endtask

  task automatic check_settings(string what);
    for (int i = 0; i < setting_total; i++) begin
      csr_expect(setting_addr[i], setting_value[i], what);
    end
  endtask

  task automatic check_unmapped(string what);
    for (int i = 0; i < unmapped_total; i++) begin
      csr_write_checked(unmapped_addr[i], 32'hffff_ffff);
      csr_expect(unmapped_addr[i], 32'h0, what);
    end
  endtask

  // every register with no slot and no reset around
  task automatic check_idle_registers(string what);
    csr_expect(ADDR_ID, id_value, what);
    csr_expect(ADDR_SLOT_STATUS, 32'h4, what);
    csr_expect_masked(ADDR_SLOT_ERROR, 32'hffff_fffe, 32'h0, what);
    csr_expect_masked(ADDR_CLASS, 32'hffff_8888, 32'h0, what);
    check_settings(what);
    check_unmapped(what);
    csr_expect(ADDR_ERROR, 32'h0, what);
  endtask

  task automatic check_basis(int first, int last, string what);
    for (int entry = first; entry <= last; entry++) begin
      if (basis_known[entry]) begin
        csr_expect(ADDR_BASIS + 16'(2 * entry), basis_value[entry][31:0], what);
        csr_expect(ADDR_BASIS + 16'(2 * entry + 1), basis_value[entry][63:32], what);
      end
    end
  endtask

  task automatic wait_settings_valid(string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      csr_read(ADDR_SLOT_STATUS, data);
      if (data[2]) break;
      polls++;
      if (polls > 200) fail($sformatf("%s: SLOT_STATUS still shows the settings invalid (%08h)", what, data));
    end
  endtask

  // slot stream
  function automatic int release_slot(int s);
    int p;
    if (play_total >= MAX_PLAYS) fail("too many slots for the bench");
    p = play_total;
    play_total++;
    play_slot[p] = s;
    play_accepted[p] = 1'b0;
    play_finished[p] = 1'b0;
    play_aborted[p] = 1'b0;
    play_dmrs_taken[p] = 0;
    play_est_taken[p] = 0;
    progress_cycle = cycle;
    descriptor_queue.push_back(p);
    if (slot_dmrs[s] > 0) dmrs_queue.push_back(p);
    return p;
  endfunction

  function automatic void abort_stream();
    foreach (descriptor_queue[i]) play_aborted[descriptor_queue[i]] = 1'b1;
    foreach (dmrs_queue[i]) play_aborted[dmrs_queue[i]] = 1'b1;
    foreach (estimate_queue[i]) play_aborted[estimate_queue[i]] = 1'b1;
    descriptor_queue.delete();
    dmrs_queue.delete();
    estimate_queue.delete();
    est_held = 1'b0;
  endfunction

  function automatic bit stream_busy();
    return descriptor_queue.size() != 0 || dmrs_queue.size() != 0 || estimate_queue.size() != 0;
  endfunction

  function automatic int remaining_cycles(int p);
    int s;
    s = play_slot[p];
    return (slot_dmrs[s] - play_dmrs_taken[p]) + (slot_est[s] - play_est_taken[p]);
  endfunction

  task automatic wait_idle();
    while (stream_busy()) @(posedge clk);
  endtask

  task automatic wait_accepted(int p);
    while (!play_accepted[p]) @(posedge clk);
  endtask

  task automatic wait_dmrs(int p, int count);
    while (play_dmrs_taken[p] < count) @(posedge clk);
  endtask

  task automatic wait_beats(int p, int count);
    while (play_est_taken[p] < count && !play_finished[p]) @(posedge clk);
  endtask

  task automatic wait_finished(int p);
    while (!play_finished[p]) @(posedge clk);
  endtask

  task automatic apply_slot_writes(int s);
    logic [47:0] line;
    for (int i = 0; i < slot_csr[s]; i++) begin
      line = slot_writes[slot_csr_base[s] + i];
      csr_write_checked(line[47:32], line[31:0]);
    end
  endtask

  // a dropped descriptor sets SLOT_ERROR.DESC
  task automatic check_dropped(int p);
    wait_accepted(p);
    repeat (32) @(posedge clk);
    check_sticky(ADDR_SLOT_ERROR, 0, $sformatf("SLOT_ERROR.DESC after dropped slot %0d", play_slot[p]));
    dropped_pending--;
  endtask

  // slots in case order; a slot may follow without a gap when its flag allows
  task automatic play_case(int first, int last, bit overlap);
    int p;
    for (int s = first; s <= last; s++) begin
      if (!(overlap && slot_flags[s][0] && slot_csr[s] == 0)) wait_idle();
      apply_slot_writes(s);
      p = release_slot(s);
      if (slot_dmrs[s] == 0) check_dropped(p);
    end
    wait_idle();
  endtask

  // power-up reset, identity and table load
  task automatic power_up();
    logic [31:0] data;
    int cycles;
    bit abandoned;
    realtime start_time;
    realtime ack_time;
    // assert both resets ahead of the first clk edge, so that no output is judged before a reset has acted
    #(clk_period / 4.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    clk_settled = 1'b1;
    repeat (12) @(posedge reg_clk);
    #(reg_period * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    reg_settled = 1'b1;
    csr_access(1'b0, ADDR_ID, 32'h0, data, cycles, abandoned, start_time, ack_time);
    id_value = data;
    id_cycles = cycles;
    if (data[31:8] !== {16'h4348, release_code} || data[7:0] < 3 || data[7:0] > 8) begin
      fail($sformatf("ID reads %08h, expected 4348%02hLL with LANES 3 to 8", data, release_code));
    end
    for (int i = 0; i < setup_count; i++) begin
      csr_write_checked(setup_lines[i][47:32], setup_lines[i][31:0]);
    end
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after set-up");
    wait_settings_valid("after set-up");
    csr_expect(ADDR_SLOT_STATUS, 32'h4, "SLOT_STATUS after set-up");
    csr_access(1'b0, ADDR_ID, 32'h0, data, cycles, abandoned, start_time, ack_time);
    id_cycles = cycles;
    $display("chest_tb: set-up done at %0.1f ns, LANES %0d, ID access %0d reg_clk cycles", $realtime, id_value[7:0], id_cycles);
  endtask

  task automatic finish_test();
    wait_idle();
    repeat (64) @(posedge clk);
    if (est_valid !== 1'b0) fail("a beat is left over after the last slot");
    if (dropped_pending != 0) fail("a dropped descriptor was not checked");
    csr_expect_masked(ADDR_SLOT_ERROR, 32'h2, 32'h0, $sformatf("SLOT_ERROR.LAST set at the end of test %s, after slots with every marker in place", test_name));
    $display("chest_tb: test %s done at %0.1f ns", test_name, $realtime);
  endtask

  task automatic finish_run();
    if (failed) begin
      $display("BENCH FAIL %0d failures in run %s", failures, test_name);
      $error("%0d failures", failures);
      $finish;
      return;
    end
    $display("chest_tb: %0d beats compared (%0d with n_scid 1), %0d DMRS elements sent, %0d slots finished, %0d resets, %0d busy accesses checked",
             beats_compared, scid_beats, dmrs_sent, slots_finished, resets_applied, busy_checked);
    $display("BENCH PASS");
    $finish;
  endtask

  // on-air order: a slot's DMRS follow the previous slot's last beat
  task automatic run_on_air(bit measure);
    int window;
    int power_slot;
    int first_play;
    int p;
    longint span;
    longint slowest;
    longint ingest_span;
    realtime window_end;
    window = window_cycles();
    power_slot = slot_count > 1 ? 1 : 0;
    window_end = 0.0;
    first_play = play_total;
    for (int s = 0; s < slot_count; s++) begin
      wait_idle();
      while ($realtime < window_end) @(posedge clk);
      apply_slot_writes(s);
      p = release_slot(s);
      if (slot_dmrs[s] == 0) check_dropped(p);
      if (s == power_slot && slot_dmrs[s] > 0) begin
        wait_dmrs(p, 1);
        window_end = play_first_dmrs_time[p] + window * clk_period;
        $display("FIGURE power_from_ns %0.3f", play_first_dmrs_time[p]);
        $display("FIGURE power_to_ns %0.3f", window_end);
        $display("chest_tb: power window of %0d cycles from the first DMRS element of slot %0d", window, s);
      end
    end
    wait_idle();
    while ($realtime < window_end) @(posedge clk);
    slowest = 0;
    for (p = first_play; p < play_total; p++) begin
      if (slot_est[play_slot[p]] > 0) begin
        span = play_last_est_cycle[p] - play_last_dmrs_cycle[p];
        $display("chest_tb: slot %0d: %0d cycles from its first DMRS element to its last beat, %0d from its last DMRS element",
                 play_slot[p], play_last_est_cycle[p] - play_first_dmrs_cycle[p], span);
        if (span > slowest) slowest = span;
        ingest_span = play_last_dmrs_cycle[p] - play_first_dmrs_cycle[p] + 1;
        $display("chest_tb: slot %0d: %0d DMRS elements taken in %0d cycles", play_slot[p], slot_dmrs[play_slot[p]], ingest_span);
        // a full slot is long enough for the pilot generator to prepare every next symbol in time
        if (measure && field_rb_count(slot_word[play_slot[p]]) == 273 && ingest_span > slot_dmrs[play_slot[p]]) begin
          fail($sformatf("slot %0d: %0d DMRS elements offered every cycle took %0d cycles", play_slot[p],
                         slot_dmrs[play_slot[p]], ingest_span));
        end
      end
    end
    if (measure) begin
      $display("FIGURE slot_cycles %0d", slowest);
      if (slowest > BUDGET_CYCLES) begin
        fail($sformatf("slowest slot takes %0d cycles after its last DMRS element, over the budget of %0d", slowest, BUDGET_CYCLES));
      end
    end
  endtask

  task automatic run_workload();
    run_on_air(1'b1);
  endtask

  task automatic run_partial();
    run_on_air(1'b0);
  endtask

  task automatic run_idle();
    int window;
    realtime start;
    real saved_period;
    window = window_cycles();
    repeat (200) @(posedge clk);
    quiet_window = 1'b1;
    start = $realtime;
    $display("FIGURE power_from_ns %0.3f", start);
    repeat (window) @(posedge clk);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    $display("chest_tb: idle window of %0d cycles", window);
    if (slot_ready !== 1'b1) fail("slot_ready low with no slot and valid settings");
    check_idle_registers("registers after the idle window");
    check_basis(0, 127, "table after set-up");

    // with clk slower than reg_clk the synchronizers no longer hide an acknowledge
    // that runs ahead of its read data, so the table is read again
    saved_period = clk_period;
    clk_period = SLOW_CLK_PERIOD;
    repeat (4) @(posedge clk);
    check_idle_registers("registers with clk slower than reg_clk");
    check_basis(0, 127, "table with clk slower than reg_clk");
    clk_period = saved_period;
    repeat (4) @(posedge clk);
    quiet_window = 1'b0;
  endtask

  task automatic run_overlap();
    int overlapped;
    int candidates;
    int scid_overlapped;
    int scid_candidates;
    bit early;
    play_case(0, slot_count - 1, 1'b1);
    overlapped = 0;
    candidates = 0;
    scid_overlapped = 0;
    scid_candidates = 0;
    for (int p = 1; p < play_total; p++) begin
      if (slot_flags[play_slot[p]][0] && slot_est[play_slot[p - 1]] >= 200 && slot_dmrs[play_slot[p]] > 0) begin
        early = play_accept_cycle[p] < play_last_est_cycle[p - 1];
        candidates++;
        if (early) overlapped++;
        if (slot_word[play_slot[p]][59] != slot_word[play_slot[p - 1]][59]) begin
          scid_candidates++;
          if (early) scid_overlapped++;
        end
      end
    end
    $display("chest_tb: %0d of %0d back-to-back slots started before the previous slot's last beat, %0d of the %0d that follow the other n_scid",
             overlapped, candidates, scid_overlapped, scid_candidates);
    if (candidates > 0 && overlapped == 0) fail("no slot started its ingest during the previous slot's evaluation");
    if (scid_candidates > 0 && scid_overlapped == 0) fail("no slot started its ingest during the evaluation of a slot with the other n_scid");
  endtask

  task automatic run_small();
    tail_first = 0;
    tail_overlap = 1'b1;
  endtask

  task automatic run_stalls();
    output_stalls = 1'b1;
    input_gaps = 1'b1;
    tail_first = 0;
    tail_overlap = 1'b1;
  endtask

  task automatic run_settings();
    int p;
    for (int s = 0; s < slot_count; s++) begin
      wait_idle();
      apply_slot_writes(s);
      p = release_slot(s);
      if (slot_dmrs[s] == 0) check_dropped(p);
      else slot_traffic(p);
    end
    wait_idle();
    check_idle_registers("registers after the last slot");
  endtask

  // register traffic during a slot
  int poison_count = 0;
  bit busy_definite = 1'b0;
  int poisoned [$];

  task automatic check_slot_status(int p, logic [31:0] value, realtime start_time, realtime ack_time);
    int s;
    realtime margin;
    bit ingest;
    bit back;
    s = play_slot[p];
    margin = PHASE_MARGIN * clk_period;
    if (value[31:3] != 0 || !value[2]) fail($sformatf("SLOT_STATUS reads %08h during slot %0d", value, s));
    ingest = start_time > play_accept_time[p] + clk_period
             && (play_dmrs_taken[p] < slot_dmrs[s] || ack_time < play_last_dmrs_time[p]);
    back = play_dmrs_taken[p] == slot_dmrs[s] && start_time > play_last_dmrs_time[p] + margin
           && (!play_finished[p] || ack_time < play_last_est_time[p] - margin);
    if (ingest && value[1:0] != 2'b01) fail($sformatf("SLOT_STATUS reads %08h in the ingest of slot %0d", value, s));
    if (back && value[1:0] != 2'b10) fail($sformatf("SLOT_STATUS reads %08h in the fit or evaluation of slot %0d", value, s));
  endtask

  task automatic basis_attempt(int p, bit write, logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int cycles;
    bit abandoned;
    bit definite;
    realtime start_time;
    realtime ack_time;
    csr_access(write, address, data, rdata, cycles, abandoned, start_time, ack_time);
    if (abandoned) fail("BASIS access abandoned with no reset");
    definite = start_time > play_accept_time[p] && (!play_finished[p] || ack_time < play_last_est_time[p] - clk_period);
    if (definite) begin
      busy_definite = 1'b1;
      busy_checked++;
      if (rdata !== 32'h0) fail($sformatf("BASIS read of %04h during slot %0d returned %08h", address, play_slot[p], rdata));
    end
    else if (write) begin
      fail($sformatf("BASIS write to %04h started in slot %0d was acknowledged only after its last beat", address, play_slot[p]));
    end
    else if (rdata !== 32'h0 && rdata !== basis_half(address)) begin
      fail($sformatf("BASIS read of %04h at the end of a slot returned %08h", address, rdata));
    end
  endtask

  task automatic busy_round(int p, string phase);
    logic [31:0] data;
    int cycles;
    bit abandoned;
    realtime start_time;
    realtime ack_time;
    int entry;
    string what;
    what = $sformatf("during the %s of slot %0d", phase, play_slot[p]);
    entry = 14 * (poison_count % 8) + (poison_count / 8) % 14;
    basis_attempt(p, 1'b0, ADDR_BASIS + 16'(2 * entry), 32'h0);
    basis_attempt(p, 1'b0, ADDR_BASIS + 16'(2 * entry + 1), 32'h0);
    csr_access(1'b0, ADDR_SLOT_STATUS, 32'h0, data, cycles, abandoned, start_time, ack_time);
    check_slot_status(p, data, start_time, ack_time);
    for (int i = 0; i < poison_per_round && remaining_cycles(p) >= SAFE_CYCLES; i++) begin
      entry = 14 * (poison_count % 8) + (poison_count / 8) % 14;
      poison_count++;
      if (basis_known[entry]) begin
        basis_attempt(p, 1'b1, ADDR_BASIS + 16'(2 * entry), ~basis_value[entry][31:0]);
        basis_attempt(p, 1'b1, ADDR_BASIS + 16'(2 * entry + 1), ~basis_value[entry][63:32]);
        poisoned.push_back(entry);
      end
    end
    csr_expect(ADDR_ID, id_value, what);
    csr_expect_masked(ADDR_SLOT_ERROR, 32'hffff_fffe, 32'h0, what);
    csr_expect_masked(ADDR_CLASS, 32'hffff_8888, 32'h0, what);
    csr_expect_masked(ADDR_ERROR, 32'hffff_fffe, 32'h0, what);
    check_settings(what);
    for (int i = 0; i < setting_total; i++) begin
      csr_write_checked(setting_addr[i], setting_value[i]);
    end
  endtask

  task automatic slot_traffic(int p);
    string phase_name [3];
    int s;
    s = play_slot[p];
    busy_definite = 1'b0;
    poisoned.delete();
    phase_name = '{"ingest", "fit", "evaluation"};
    for (int phase = 0; phase < phase_total; phase++) begin
      if (phase == 0) wait_accepted(p);
      else if (phase == 1) wait_dmrs(p, slot_dmrs[s]);
      else wait_beats(p, 1);
      if ((phase == 1 && play_est_taken[p] != 0) || play_finished[p]) continue;
      busy_round(p, phase_name[phase]);
    end
    wait_finished(p);
    if (busy_definite) check_sticky(ADDR_ERROR, 0, "ERROR.BASIS_BUSY");
    csr_write_checked(ADDR_ERROR, 32'h1);
    csr_expect(ADDR_ERROR, 32'h0, $sformatf("ERROR after slot %0d", s));
    foreach (poisoned[i]) check_basis(poisoned[i], poisoned[i], "table entry written during a slot");
  endtask

  // resets
  bit side_busy = 1'b0;

  task automatic side_access(bit write, logic [15:0] address, logic [31:0] data,
                             output logic [31:0] rdata, output bit abandoned, output int cycles);
    realtime start_time;
    realtime ack_time;
    side_busy = 1'b1;
    csr_access(write, address, data, rdata, cycles, abandoned, start_time, ack_time);
    side_busy = 1'b0;
  endtask

  task automatic pulse_clk_reset(realtime length);
    rst_n = 1'b0;
    resets_applied++;
    abort_stream();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(realtime length);
    reg_rst_n = 1'b0;
    resets_applied++;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // rst_n alone; the slot comes again from the first clk cycle after the release
  task automatic clk_reset_rerun(realtime length, output int p);
    rst_n = 1'b0;
    resets_applied++;
    abort_stream();
    #(length);
    p = release_slot(0);
    rst_n = 1'b1;
  endtask

  task automatic first_access_after_clk_reset(string what);
    logic [31:0] data;
    while (side_busy) @(posedge reg_clk);
    csr_read(ADDR_SLOT_STATUS, data);
    if (data[31:3] != 0 || data[1] != 1'b0) fail($sformatf("%s: SLOT_STATUS reads %08h in the first access", what, data));
    csr_expect(ADDR_ID, id_value, what);
    csr_expect_masked(ADDR_CLASS, 32'hffff_ff77, 32'h0, {what, ", classes not reset"});
    csr_expect(ADDR_SLOT_ERROR, 32'h0, what);
    csr_expect_masked(ADDR_ERROR, 32'hffff_fffc, 32'h0, what);
    clear_errors();
  endtask

  task automatic run_reset_clk();
    int p;
    int s;
    logic [31:0] data;
    bit abandoned;
    int cycles;
    s = 0;
    held_clk_reset();

    // ingest, with a read in flight
    p = release_slot(s);
    wait_dmrs(p, slot_dmrs[s] / 2);
    fork
      side_access(1'b0, ADDR_SLOT_STATUS, 32'h0, data, abandoned, cycles);
      begin
        @(posedge reg_clk);
        repeat (2) @(posedge reg_clk);
        #(reg_period * 0.45);
        clk_reset_rerun(clk_reset_min(), p);
        first_access_after_clk_reset("rst_n during ingest");
      end
    join
    if (abandoned) fail("rst_n alone abandoned a register access");
    if (data !== 32'h0 && data !== 32'h5) fail($sformatf("SLOT_STATUS read across rst_n returned %08h", data));

    // fit
    wait_dmrs(p, slot_dmrs[s]);
    repeat (300) begin
      if (play_est_taken[p] == 0) @(posedge clk);
    end
    if (play_est_taken[p] != 0) $display("chest_tb: the fit of slot %0d ended within 300 cycles", s);
    #(clk_period * 0.6);
    clk_reset_rerun(clk_reset_min() * 1.5, p);
    first_access_after_clk_reset("rst_n during fit");

    // evaluation, at each phase of a lane operation
    for (int phase = 0; phase < lane_phases; phase++) begin
      wait_beats(p, slot_est[s] > 128 ? slot_est[s] - 64 : slot_est[s] / 2);
      repeat (phase) @(posedge clk);
      #(clk_period * (0.1 + 0.1 * phase));
      if (play_finished[p]) fail("bench: slot ended before its reset point");
      clk_reset_rerun(phase % 2 == 1 ? clk_reset_min() : clk_reset_min() * 3.0, p);
      first_access_after_clk_reset($sformatf("rst_n during evaluation, phase %0d", phase));
    end

    // the last run of the slot completes, then the rest of the case
    wait_finished(p);
    tail_first = 1;
  endtask

  task automatic restore_settings();
    for (int i = 0; i < setting_total; i++) begin
      csr_write_checked(setting_addr[i], setting_saved[i]);
    end
  endtask

  task automatic check_after_reg_reset(string what);
    settings_to_reset();
    check_settings({what, ", settings not at reset values"});
    csr_expect(ADDR_ERROR, 32'h0, what);
  endtask

  task automatic run_reset_reg();
    int p;
    logic [31:0] data;
    bit abandoned;
    int cycles;
    setting_saved = setting_value;

    // evaluation, with a setting write in flight
    p = release_slot(0);
    wait_beats(p, slot_est[0] / 3);
    fork
      side_access(1'b1, ADDR_NOISE_SCALE, setting_saved[0], data, abandoned, cycles);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #(reg_period * 0.6);
        pulse_reg_reset(reg_reset_min());
        while (side_busy) @(posedge reg_clk);
        csr_expect(ADDR_ID, id_value, "first access after reg_rst_n");
      end
    join
    if (!abandoned) fail("reg_rst_n did not abandon the access in flight");
    check_after_reg_reset("reg_rst_n during evaluation");
    if (play_finished[p]) $display("chest_tb: slot 0 ended before the registers were checked");
    restore_settings();
    wait_finished(p);

    // fit, with no access in flight
    if (slot_count > 1) begin
      p = release_slot(1);
      wait_dmrs(p, slot_dmrs[1]);
      repeat (300) @(posedge clk);
      if (play_est_taken[p] != 0) $display("chest_tb: the fit of slot 1 ended within 300 cycles");
      #(clk_period * 0.3);
      pulse_reg_reset(reg_period * 20.0);
      csr_write_checked(ADDR_NOISE_SCALE, setting_saved[0]);
      csr_expect(ADDR_NOISE_SCALE, setting_saved[0], "NOISE_SCALE written in the first cycle after reg_rst_n");
      settings_to_reset();
      setting_value[0] = setting_saved[0];
      check_settings("reg_rst_n during fit, settings not at reset values");
      csr_expect(ADDR_ERROR, 32'h0, "reg_rst_n during fit");
      restore_settings();
      wait_finished(p);
      wait_settings_valid("after reg_rst_n");
      tail_first = 2;
    end
  endtask

  // minimum-length resets swept over the cycles of a register transfer
  task automatic reset_in_transfer(int offset, int kind);
    string kind_name [3];
    string choice_name [3];
    int choice;
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] expected;
    logic [31:0] rdata;
    logic [31:0] first_data;
    bit abandoned;
    int cycles;
    int entry;
    realtime fraction;
    string what;

    choice = (offset + kind) % 3;
    entry = (offset * 11 + kind * 5) % 112;
    fraction = 0.05 + 0.09 * ((offset * 7 + kind * 3) % 11);
    kind_name = '{"rst_n", "reg_rst_n", "both resets"};
    choice_name = '{"setting write", "SLOT_STATUS read", "BASIS read"};
    what = $sformatf("%s at reg_clk cycle %0d of a %s", kind_name[kind], offset, choice_name[choice]);
    setting_saved = setting_value;
    case (choice)
      0: begin
        write = 1'b1;
        address = setting_addr[1];
        wdata = setting_value[1];
        expected = 32'h0;
      end
      1: begin
        write = 1'b0;
        address = ADDR_SLOT_STATUS;
        wdata = 32'h0;
        expected = 32'h4;
      end
      default: begin
        write = 1'b0;
        address = ADDR_BASIS + 16'(2 * entry + offset % 2);
        wdata = 32'h0;
        expected = basis_half(address);
      end
    endcase

    fork
      side_access(write, address, wdata, rdata, abandoned, cycles);
      begin
        @(posedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        #(reg_period * fraction);
        case (kind)
          0: pulse_clk_reset(clk_reset_min());
          1: pulse_reg_reset(reg_reset_min());
          default: fork
            pulse_clk_reset(clk_reset_min());
            begin
              #(offset % 2 == 1 ? reg_period * 1.5 : 0.0);
              pulse_reg_reset(reg_reset_min());
            end
          join
        endcase
        while (side_busy) @(posedge reg_clk);
        if (kind == 0) begin
          csr_read(ADDR_SLOT_STATUS, first_data);
          if (first_data[31:3] != 0 || first_data[1:0] != 0) begin
            fail($sformatf("%s: SLOT_STATUS reads %08h in the first access", what, first_data));
          end
        end
        else begin
          csr_expect(ADDR_ID, id_value, {what, ", first access"});
        end
      end
    join

    if (kind == 0 && abandoned) fail({what, ": the access was abandoned by rst_n alone"});
    if (!abandoned && !write && rdata !== expected && rdata !== 32'h0) begin
      fail($sformatf("%s: read %08h, expected %08h or 0", what, rdata, expected));
    end
    wait_settings_valid(what);
    if (kind != 0) begin
      settings_to_reset();
      if (offset == 0 || choice == 0) check_settings({what, ", settings not at reset values"});
      else csr_expect(setting_addr[0], setting_reset[0], {what, ", NOISE_SCALE not at its reset value"});
      csr_expect_masked(ADDR_ERROR, 32'hffff_fffd, 32'h0, what);
      restore_settings();
    end
    clear_errors();
    if (kind != 1) begin
      csr_expect_masked(ADDR_CLASS, 32'hffff_ffff, 32'h0, {what, ", classes not reset"});
      csr_expect(ADDR_SLOT_ERROR, 32'h0, what);
    end
    csr_expect(ADDR_SLOT_STATUS, 32'h4, what);
    check_basis(entry, entry, {what, ", table"});
  endtask

  task automatic clk_reset_access(bit write, logic [15:0] address, logic [31:0] data, int prompt);
    string what;
    logic [31:0] rdata;
    int cycles;
    bit abandoned;
    realtime start_time;
    realtime ack_time;
    what = $sformatf("%s of %04h", access_name(write), address);
    csr_access(write, address, data, rdata, cycles, abandoned, start_time, ack_time);
    if (abandoned) fail({what, " abandoned"});
    if (cycles > prompt) begin
      fail($sformatf("%s with rst_n asserted took %0d reg_clk cycles, a local register %0d", what, cycles, id_cycles));
    end
    if (rdata !== 32'h0) fail($sformatf("%s with rst_n asserted returned %08h", what, rdata));
    if (write) shadow_write(address, data);
    check_sticky(ADDR_ERROR, 1, {"ERROR.CLK_RESET after a ", what});
    csr_expect(ADDR_ERROR, 32'h0, what);
  endtask

  bit held_write [10];
  logic [15:0] held_address [10];
  logic [31:0] held_data [10];
  int held_total = 10;

  task automatic held_clk_reset();
    realtime asserted;
    int prompt;
    logic [31:0] changed;
    setting_saved = setting_value;
    prompt = id_cycles + 2;
    changed = (setting_value[0] ^ 32'h0000_0101) & setting_mask[0];
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    resets_applied++;
    abort_stream();
    asserted = $realtime;
    repeat (4) @(posedge reg_clk);
    held_write = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
    held_address = '{ADDR_BASIS + 16'd6, ADDR_BASIS + 16'd6, ADDR_BASIS + 16'd7, ADDR_NOISE_SCALE, ADDR_NOISE_SCALE,
                     setting_addr[2], setting_addr[9], ADDR_SLOT_STATUS, ADDR_SLOT_ERROR, ADDR_CLASS};
    held_data = '{32'h0, basis_value[3][31:0], basis_value[3][63:32], changed, 32'h0,
                  setting_value[2], 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < held_total; i++) begin
      clk_reset_access(held_write[i], held_address[i], held_data[i], prompt);
    end
    csr_expect(ADDR_ID, id_value, "ID with rst_n asserted");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after an ID read with rst_n asserted");
    while ($realtime - asserted < clk_reset_min()) @(posedge reg_clk);
    #(reg_period * 0.3);
    rst_n = 1'b1;
    wait_settings_valid("after a long rst_n");
    clear_errors();
    csr_expect(ADDR_NOISE_SCALE, changed, "NOISE_SCALE written while rst_n was asserted");
    csr_write_checked(ADDR_NOISE_SCALE, setting_saved[0]);
    check_basis(3, 3, "table after accesses with rst_n asserted");
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    int cycles;
    bit abandoned;
    realtime start_time;
    realtime ack_time;
    int span;
    csr_access(1'b0, ADDR_SLOT_STATUS, 32'h0, data, cycles, abandoned, start_time, ack_time);
    span = cycles + 3;
    $display("chest_tb: a SLOT_STATUS read takes %0d reg_clk cycles; sweeping %0d points", cycles, span);
    for (int offset = 0; offset < span; offset++) begin
      for (int kind = 0; kind < reset_kinds; kind++) begin
        reset_in_transfer(offset, kind);
      end
    end
    tail_first = 0;
    tail_overlap = 1'b1;
  endtask


  // misplaced dmrs_last markers
  function automatic int symbol_elements(int s);
    return 6 * field_rb_count(slot_word[s]);
  endfunction

  function automatic void flip_marker(int p, int element);
    marker_flip[flip_key(p, element)] = 1'b1;
  endfunction

  // the marker one element early: on the last but one, not on the last
  function automatic void marker_early(int p, int symbol);
    int last;
    last = (symbol + 1) * symbol_elements(play_slot[p]) - 1;
    flip_marker(p, last - 1);
    flip_marker(p, last);
  endfunction

  // the marker on the next symbol's first element
  function automatic void marker_late(int p, int symbol);
    int last;
    last = (symbol + 1) * symbol_elements(play_slot[p]) - 1;
    flip_marker(p, last);
    flip_marker(p, last + 1);
  endfunction

  function automatic void marker_missing(int p, int symbol);
    flip_marker(p, (symbol + 1) * symbol_elements(play_slot[p]) - 1);
  endfunction

  function automatic void marker_doubled(int p, int symbol);
    flip_marker(p, (symbol + 1) * symbol_elements(play_slot[p]) - 2);
  endfunction

  function automatic void marker_everywhere(int p);
    int length;
    length = symbol_elements(play_slot[p]);
    for (int e = 0; e < slot_dmrs[play_slot[p]]; e++) begin
      if ((e + 1) % length != 0) flip_marker(p, e);
    end
  endfunction

  // the stream stops before element `element` until released
  task automatic hold_stream(int p, int element);
    hold_play = p;
    hold_element = element;
    while (play_dmrs_taken[p] < element || dmrs_valid) @(posedge clk);
  endtask

  task automatic release_stream();
    hold_play = -1;
  endtask

  task automatic expect_slot_error(string what);
    csr_expect(ADDR_SLOT_ERROR, {30'd0, last_expected, 1'b0}, what);
  endtask

  // after a slot: LAST as the markers say, DESC untouched, then write 0 and write 1
  task automatic check_framed_slot(int p, string pattern);
    string what;
    what = $sformatf("SLOT_ERROR after slot %0d with the marker %s", play_slot[p], pattern);
    wait_finished(p);
    repeat (8) @(posedge clk);
    expect_slot_error(what);
    if (last_expected) begin
      check_sticky(ADDR_SLOT_ERROR, 1, $sformatf("SLOT_ERROR.LAST after slot %0d with the marker %s", play_slot[p], pattern));
      last_expected = 1'b0;
      csr_expect(ADDR_SLOT_ERROR, 32'h0, {what, ", after its clear"});
    end
  endtask

  task automatic framed_drop(int s);
    int p;
    p = release_slot(s);
    check_dropped(p);
    csr_expect(ADDR_SLOT_ERROR, 32'h0, $sformatf("SLOT_ERROR after dropped slot %0d", s));
  endtask

  task automatic framed_slot(int s, int pattern);
    int p;
    int symbols;
    string name [6];
    name = '{"in place", "early", "late", "missing", "doubled", "on every element"};
    symbols = field_dmrs_count(slot_word[s]);
    p = release_slot(s);
    case (pattern)
      1: marker_early(p, symbols - 1);
      2: marker_late(p, 0);
      3: marker_missing(p, symbols - 1);
      4: marker_doubled(p, 0);
      5: marker_everywhere(p);
      default: ;
    endcase
    check_framed_slot(p, name[pattern]);
  endtask

  // rst_n alone in the ingest of slot 0, which comes again from the first clk cycle after the release
  task automatic framed_clk_reset(inout int p);
    rst_n = 1'b0;
    resets_applied++;
    abort_stream();
    hold_play = -1;
    #(clk_reset_min());
    p = release_slot(0);
    marker_doubled(p, 1);
    marker_missing(p, field_dmrs_count(slot_word[0]) - 1);
    hold_play = p;
    hold_element = symbol_elements(0);
    rst_n = 1'b1;
    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR in the first access after rst_n");
    clear_errors();
    wait_settings_valid("after rst_n in the ingest");
    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR.LAST not cleared by rst_n");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after the SLOT_ERROR read that follows rst_n");
    release_stream();
  endtask

  // One access to SLOT_ERROR with one flipped marker, the element taken `offset` clk cycles after the
  // access's request rises. The stream is held before the element.
  task automatic window_attempt(int p, bit write, int offset, output bit seen, output bit left_set);
    logic [31:0] rdata;
    logic [31:0] after;
    int cycles;
    bit abandoned;
    realtime start_time;
    realtime ack_time;
    int element;
    longint request_cycle;
    element = play_dmrs_taken[p];
    flip_marker(p, element);
    request_cycle = 0;
    fork
      csr_access(write, ADDR_SLOT_ERROR, write ? 32'h2 : 32'h0, rdata, cycles, abandoned, start_time, ack_time);
      begin
        wait (csr_req === 1'b1);
        request_cycle = cycle;
        while (cycle < request_cycle + longint'(offset) - 2) @(negedge clk);
        hold_element = element + 1;
        while (play_dmrs_taken[p] <= element) @(posedge clk);
      end
    join
    if (abandoned) fail("marker window: access abandoned with no reset");
    if (flip_accept_cycle - request_cycle != longint'(offset)) begin
      fail($sformatf("marker window: element %0d taken %0d cycles after the request, planned %0d",
                     element, flip_accept_cycle - request_cycle, offset));
    end
    repeat (40) @(posedge clk);
    csr_read(ADDR_SLOT_ERROR, after);
    if (after[0] !== 1'b0) fail($sformatf("marker window: SLOT_ERROR reads %08h, DESC set", after));
    seen = rdata[1];
    left_set = after[1];
    if (!write && !left_set) fail($sformatf("marker window: LAST not set by the marker taken %0d cycles after a read", offset));
    csr_write_checked(ADDR_SLOT_ERROR, 32'h2);
    last_expected = 1'b0;
    csr_expect(ADDR_SLOT_ERROR, 32'h0, "marker window: SLOT_ERROR after its clear");
  endtask

  // Reads of SLOT_ERROR find the offset at which the error no longer shows in the read: there the
  // marker's pulse falls in the access's own clk cycle. Clears are then placed one cycle before it,
  // on it and one after: the first must clear the bit and the other two must leave it set. This
  // takes a read and a write of the register to pass the crossing alike.
  task automatic marker_window(int p);
    bit seen;
    bit left_set;
    int boundary;
    bit outcome [3];
    boundary = -1;
    for (int offset = 2; offset < WINDOW_SWEEP && boundary < 0; offset++) begin
      window_attempt(p, 1'b0, offset, seen, left_set);
      if (!seen) boundary = offset;
    end
    if (boundary < 0) begin
      fail($sformatf("marker window: every read up to offset %0d saw the error", WINDOW_SWEEP - 1));
      return;
    end
    if (boundary == 2) begin
      fail("marker window: no read saw the error, so the window was not bracketed");
      return;
    end
    for (int i = 0; i < 3; i++) begin
      window_attempt(p, 1'b1, boundary - 1 + i, seen, left_set);
      outcome[i] = left_set;
    end
    $display("chest_tb: marker window: reads see an error taken up to %0d cycles after their request; clears at %0d, %0d and %0d cycles leave LAST %b, %b, %b",
             boundary - 1, boundary - 1, boundary, boundary + 1, outcome[0], outcome[1], outcome[2]);
    if (outcome[0]) fail("marker window: a clear in the cycle after the error left LAST set, so the window was missed");
    if (!outcome[1]) fail("marker window: a clear in the same cycle as a new error won over it");
    if (!outcome[2]) fail("marker window: a clear before a new error left LAST clear");
  endtask

  // ten cycles a reg_clk cycle, with no clk edge near a reg_clk edge
  task automatic window_clock(real period);
    longint phase;
    clk_period = period;
    repeat (4) @(posedge clk);
    for (int tries = 0; tries < 4; tries++) begin
      phase = (longint'($realtime * 1000.0) - longint'(reg_period * 370.0)) % longint'(period * 500.0);
      if (phase > 50 && phase < longint'(period * 500.0) - 50) break;
      clk_period = period * 1.2;
      @(posedge clk);
      clk_period = period;
      repeat (4) @(posedge clk);
    end
  endtask

  task automatic run_framing();
    int p;
    real saved_period;

    // slot 0: a missing marker just before a gap, a clear in the gap, then rst_n in the ingest
    p = release_slot(0);
    marker_early(p, 0);
    marker_missing(p, 1);
    hold_stream(p, symbol_elements(0));
    repeat (20) @(posedge clk);
    csr_expect(ADDR_SLOT_ERROR, 32'h2, "SLOT_ERROR.LAST after a marker error just before a dmrs_valid gap");
    csr_write_checked(ADDR_SLOT_ERROR, 32'h2);
    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR.LAST after a clear in a dmrs_valid gap");
    last_expected = 1'b0;
    repeat (200) @(posedge clk);
    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR.LAST 200 cycles after its clear in the gap");
    release_stream();
    hold_stream(p, 2 * symbol_elements(0) + 8);
    csr_expect(ADDR_SLOT_ERROR, 32'h2, "SLOT_ERROR.LAST after a missing marker");
    release_stream();
    wait_dmrs(p, 3 * symbol_elements(0) - 20);
    #(clk_period * 0.3);
    framed_clk_reset(p);
    check_framed_slot(p, "doubled and missing on the last element");

    // slot 1: late, with gaps; reg_rst_n alone in the evaluation while LAST is set
    input_gaps = 1'b1;
    p = release_slot(1);
    marker_late(p, 0);
    wait_beats(p, slot_est[1] / 3);
    if (!last_expected || play_finished[p]) fail("bench: slot 1 not in its evaluation with LAST set");
    #(reg_period * 0.4);
    pulse_reg_reset(reg_reset_min());
    csr_expect(ADDR_SLOT_ERROR, 32'h2, "SLOT_ERROR in the first access after reg_rst_n");
    settings_to_reset();
    check_settings("reg_rst_n in the evaluation, settings not at reset values");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after reg_rst_n");
    check_framed_slot(p, "late, across reg_rst_n");
    input_gaps = 1'b0;
    wait_settings_valid("after reg_rst_n");
    framed_drop(2);
    framed_drop(3);

    // DESC and LAST side by side
    p = release_slot(4);
    marker_everywhere(p);
    wait_finished(p);
    p = release_slot(5);
    wait_accepted(p);
    repeat (32) @(posedge clk);
    csr_expect(ADDR_SLOT_ERROR, 32'h3, "SLOT_ERROR after a marker on every element and a dropped descriptor");
    csr_write_checked(ADDR_SLOT_ERROR, 32'h1);
    csr_expect(ADDR_SLOT_ERROR, 32'h2, "SLOT_ERROR.LAST after a clear of DESC alone");
    p = release_slot(6);
    wait_accepted(p);
    repeat (32) @(posedge clk);
    csr_expect(ADDR_SLOT_ERROR, 32'h3, "SLOT_ERROR after a second dropped descriptor");
    csr_write_checked(ADDR_SLOT_ERROR, 32'h2);
    csr_expect(ADDR_SLOT_ERROR, 32'h1, "SLOT_ERROR.DESC after a clear of LAST alone");
    csr_write_checked(ADDR_SLOT_ERROR, 32'h1);
    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR after both clears");
    last_expected = 1'b0;
    dropped_pending -= 2;

    // one RB, one DMRS symbol, no marker on element 6
    framed_slot(7, 3);
    framed_drop(8);
    framed_drop(9);
    framed_slot(10, 0);
    framed_drop(11);
    framed_drop(12);
    framed_slot(13, 4);
    framed_drop(14);
    framed_drop(15);
    framed_slot(16, 0);
    framed_drop(17);
    framed_drop(18);

    // slot 19: a clear in the same cycle as a new error
    saved_period = clk_period;
    window_clock(WINDOW_CLK_PERIOD);
    p = release_slot(19);
    hold_stream(p, 2);
    repeat (20) @(posedge clk);
    marker_window(p);
    release_stream();
    check_framed_slot(p, "in place after the window");
    clk_period = saved_period;
    repeat (4) @(posedge clk);

    framed_drop(20);
    framed_slot(21, 5);
    framed_slot(22, 1);

    // a full slot, with gaps
    start_case("workload");
    input_gaps = 1'b1;
    p = release_slot(0);
    marker_doubled(p, 0);
    marker_late(p, 1);
    marker_missing(p, 3);
    check_framed_slot(p, "doubled, late and missing on the last element");
    input_gaps = 1'b0;
    tail_first = slot_count;
    $display("chest_tb: %0d elements taken with a misplaced marker", flips_taken);
  endtask

  // a test starts from the power-up reset with its case loaded, as if it were the run's only one
  task automatic start_case(string name);
    wait_idle();
    case_name = name;
    load_case();
    run_deadline = cycle + time_limit_cycles;
    play_total = 0;
    dropped_pending = 0;
    output_stalls = 1'b0;
    input_gaps = 1'b0;
    input_gap_left = 0;
    quiet_window = 1'b0;
    stall_left = 0;
    stall_mode = 0;
    poison_count = 0;
    busy_definite = 1'b0;
    poisoned.delete();
    marker_flip.delete();
    hold_play = -1;
    random_state = (seed * 32'h9e3779b9) ^ 32'h2545f491;
    if (random_state == 0) random_state = 1;
    basis_staging = '0;
    settings_to_reset();
    for (int i = 0; i < 128; i++) begin
      basis_value[i] = '0;
      basis_known[i] = 1'b0;
    end
    $display("chest_tb: test %s, case %s, seed %0d, clk %0.4f ns, reg_clk %0.3f ns", test_name, case_name, seed, clk_period, reg_period);
    power_up();
  endtask

  initial begin
    initialise();
    read_options();
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(reg_period * 0.37);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
    foreach (test_list[t]) begin
      test_name = test_list[t];
      start_case(test_case(test_name));
      if (t == 0) begin
        fork
          begin
            while (cycle < run_deadline) @(posedge clk);
            fail($sformatf("watchdog: test %s not finished after %0d clk cycles", test_name, time_limit_cycles));
          end
        join_none
      end
      tail_first = slot_count;
      tail_overlap = 1'b0;
      case (test_name)
        "workload": run_workload();
        "partial": run_partial();
        "idle": run_idle();
        "overlap": run_overlap();
        "small": run_small();
        "stalls": run_stalls();
        "settings", "traffic": run_settings();
        "reset_clk": run_reset_clk();
        "reset_reg": run_reset_reg();
        "reset_both": run_reset_both();
        "framing": run_framing();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      play_case(tail_first, slot_count - 1, tail_overlap);
      finish_test();
    end
    finish_run();
  end

endmodule
