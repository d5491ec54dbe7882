--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -27,6 +27,11 @@
   localparam logic [15:0] ADDR_NOISE_SCALE = 16'h0020;
   localparam logic [15:0] ADDR_CLASS = 16'h0040;
   localparam logic [15:0] ADDR_BASIS = 16'h1000;
+  localparam logic [7:0] RELEASE = 8'h01;
+
+  // the marker window runs clk at exactly ten cycles a reg_clk cycle, so that every access meets the same phase
+  localparam real WINDOW_CLK_PERIOD = 1.0;
+  localparam int WINDOW_SWEEP = 64;
 
   // ports
   logic clk = 1'b0;
@@ -84,13 +89,16 @@
   );
 
   // run options
+  string test_list [$];
   string test_name;
+  string case_option;
   string case_name;
   string case_root;
   int unsigned seed;
   real clk_period;
   real reg_period;
   longint time_limit_cycles;
+  longint run_deadline;
 
   // case contents
   logic [31:0] meta [0:3];
@@ -190,6 +198,14 @@
   int tail_first;
   bit tail_overlap;
 
+  // marker errors driven on purpose
+  bit marker_flip [longint];
+  bit last_expected;
+  longint flip_accept_cycle;
+  int flips_taken;
+  int hold_play;
+  int hold_element;
+
   // failure
   // With +keep_going every failure is printed and the run goes on to its end, for diagnosis only.
   function automatic void fail(string reason);
@@ -322,12 +338,14 @@
   // set-up of the bench itself
   task automatic initialise();
     test_name = "workload";
+    case_option = "";
     case_name = "";
     case_root = "tests/cases";
     seed = 1;
     clk_period = 0.6779;
     reg_period = 10.0;
     time_limit_cycles = 0;
+    run_deadline = 0;
     play_total = 0;
     dropped_pending = 0;
     output_stalls = 1'b0;
@@ -360,6 +378,11 @@
     id_value = '0;
     id_cycles = 0;
     basis_staging = '0;
+    last_expected = 1'b0;
+    flip_accept_cycle = 0;
+    flips_taken = 0;
+    hold_play = -1;
+    hold_element = 0;
     setting_addr = '{16'h0020, 16'h0021, 16'h0022, 16'h0030, 16'h0031, 16'h0032, 16'h0033, 16'h0034, 16'h0035, 16'h0036};
     setting_reset = '{32'h0100, 32'h0010, 32'h0, 32'd32440, 32'd31785, 32'd30802, 32'd29491, 32'd26214, 32'd21299, 32'd13107};
     setting_mask = '{32'hffff, 32'h7fff, 32'hff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff, 32'hffff};
@@ -378,30 +401,43 @@
     end
   endtask
 
+  // +test= may name several tests, separated by commas, which run one after another
+  function automatic void split_tests(string text);
+    int first;
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        if (i > first) test_list.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  // framing works on given slots of its own cases, so +case= leaves it alone
+  function automatic string test_case(string name);
+    if (case_option != "" && name != "framing") return case_option;
+    case (name)
+      "partial", "reset_clk", "reset_reg": return "partial";
+      "overlap", "stalls": return "overlap";
+      "small", "reset_both", "framing": return "small";
+      "settings": return "settings";
+      default: return "workload";
+    endcase
+  endfunction
+
   task automatic read_options();
     void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("case=%s", case_option));
     void'($value$plusargs("cases=%s", case_root));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("reg_period_ns=%f", reg_period));
     keep_going = $test$plusargs("keep_going");
-    if (case_name == "") begin
-      case (test_name)
-        "partial", "reset_clk", "reset_reg": case_name = "partial";
-        "overlap", "stalls": case_name = "overlap";
-        "small", "reset_both": case_name = "small";
-        "settings": case_name = "settings";
-        "traffic": case_name = "workload";
-        default: case_name = "workload";
-      endcase
-    end
-    random_state = (seed * 32'h9e3779b9) ^ 32'h2545f491;
-    if (random_state == 0) random_state = 1;
+    split_tests(test_name);
+    if (test_list.size() == 0) fail("no test named");
     if (clk_period < 0.1 || reg_period < 0.1) begin
       fail("clock periods out of range");
     end
-    $display("chest_tb: test %s, case %s, seed %0d, clk %0.4f ns, reg_clk %0.3f ns", test_name, case_name, seed, clk_period, reg_period);
   endtask
 
   // case files
@@ -551,6 +587,14 @@
     return input_gap_left > 0;
   endfunction
 
+  function automatic longint flip_key(int p, int element);
+    return longint'(p) * MAX_DMRS + longint'(element);
+  endfunction
+
+  function automatic bit stream_held(int p);
+    return p == hold_play && play_dmrs_taken[p] >= hold_element;
+  endfunction
+
   // clk domain: drivers, scoreboard and port checks
   int reg_reset_clk_edges = 0;
 
@@ -566,6 +610,7 @@
     // resets
     if (!rst_n) begin
       clk_out_of_reset = 0;
+      last_expected = 1'b0;
       if (dmrs_ready !== 1'b0 || slot_ready !== 1'b0 || est_valid !== 1'b0) begin
         fail($sformatf("ready or valid high while rst_n is asserted: dmrs_ready %b, slot_ready %b, est_valid %b",
                        dmrs_ready, slot_ready, est_valid));
@@ -606,6 +651,11 @@
           play_first_dmrs_cycle[p] = cycle;
           play_first_dmrs_time[p] = $realtime;
         end
+        if (marker_flip.exists(flip_key(p, play_dmrs_taken[p]))) begin
+          last_expected = 1'b1;
+          flip_accept_cycle = cycle;
+          flips_taken++;
+        end
         play_dmrs_taken[p]++;
         dmrs_sent++;
         progress_cycle = cycle;
@@ -706,7 +756,7 @@
       end
     end
     else if (!(dmrs_valid && dmrs_ready !== 1'b1)) begin
-      if (input_pause()) begin
+      if (stream_held(dmrs_queue[0]) || input_pause()) begin
         dmrs_valid <= 1'b0;
         dmrs_data <= random_word();
         dmrs_last <= next_random() % 2 == 0;
@@ -716,7 +766,7 @@
         line = dmrs_lines[slot_dmrs_base[play_slot[p]] + play_dmrs_taken[p]];
         dmrs_valid <= 1'b1;
         dmrs_data <= line[127:0];
-        dmrs_last <= line[128];
+        dmrs_last <= line[128] ^ (marker_flip.exists(flip_key(p, play_dmrs_taken[p])) != 0);
       end
     end
 
@@ -1068,8 +1118,8 @@
     csr_access(1'b0, ADDR_ID, 32'h0, data, cycles, abandoned, start_time, ack_time);
     id_value = data;
     id_cycles = cycles;
-    if (data[31:8] !== 24'h4348_00 || data[7:0] < 3 || data[7:0] > 8) begin
-      fail($sformatf("ID reads %08h, expected 434800LL with LANES 3 to 8", data));
+    if (data[31:8] !== {16'h4348, RELEASE} || data[7:0] < 3 || data[7:0] > 8) begin
+      fail($sformatf("ID reads %08h, expected 4348%02hLL with LANES 3 to 8", data, RELEASE));
     end
     for (int i = 0; i < setup_count; i++) begin
       csr_write_checked(setup_lines[i][47:32], setup_lines[i][31:0]);
@@ -1082,11 +1132,16 @@
     $display("chest_tb: set-up done at %0.1f ns, LANES %0d, ID access %0d reg_clk cycles", $realtime, id_value[7:0], id_cycles);
   endtask
 
-  task automatic finish_run();
+  task automatic finish_test();
     wait_idle();
     repeat (64) @(posedge clk);
     if (est_valid !== 1'b0) fail("a beat is left over after the last slot");
     if (dropped_pending != 0) fail("a dropped descriptor was not checked");
+    csr_expect_masked(ADDR_SLOT_ERROR, 32'h2, 32'h0, $sformatf("SLOT_ERROR.LAST set at the end of test %s, after slots with every marker in place", test_name));
+    $display("chest_tb: test %s done at %0.1f ns", test_name, $realtime);
+  endtask
+
+  task automatic finish_run();
     if (failed) begin
       $display("BENCH FAIL %0d failures in run %s", failures, test_name);
       $error("%0d failures", failures);
@@ -1661,38 +1716,388 @@
   endtask
 
 
+  // misplaced dmrs_last markers
+  function automatic int symbol_elements(int s);
+    return 6 * field_rb_count(slot_word[s]);
+  endfunction
+
+  function automatic void flip_marker(int p, int element);
+    marker_flip[flip_key(p, element)] = 1'b1;
+  endfunction
+
+  // the marker one element early: on the last but one, not on the last
+  function automatic void marker_early(int p, int symbol);
+    int last;
+    last = (symbol + 1) * symbol_elements(play_slot[p]) - 1;
+    flip_marker(p, last - 1);
+    flip_marker(p, last);
+  endfunction
+
+  // the marker on the next symbol's first element
+  function automatic void marker_late(int p, int symbol);
+    int last;
+    last = (symbol + 1) * symbol_elements(play_slot[p]) - 1;
+    flip_marker(p, last);
+    flip_marker(p, last + 1);
+  endfunction
+
+  function automatic void marker_missing(int p, int symbol);
+    flip_marker(p, (symbol + 1) * symbol_elements(play_slot[p]) - 1);
+  endfunction
+
+  function automatic void marker_doubled(int p, int symbol);
+    flip_marker(p, (symbol + 1) * symbol_elements(play_slot[p]) - 2);
+  endfunction
+
+  function automatic void marker_everywhere(int p);
+    int length;
+    length = symbol_elements(play_slot[p]);
+    for (int e = 0; e < slot_dmrs[play_slot[p]]; e++) begin
+      if ((e + 1) % length != 0) flip_marker(p, e);
+    end
+  endfunction
+
+  // the stream stops before element `element` until released
+  task automatic hold_stream(int p, int element);
+    hold_play = p;
+    hold_element = element;
+    while (play_dmrs_taken[p] < element || dmrs_valid) @(posedge clk);
+  endtask
+
+  task automatic release_stream();
+    hold_play = -1;
+  endtask
+
+  task automatic expect_slot_error(string what);
+    csr_expect(ADDR_SLOT_ERROR, {30'd0, last_expected, 1'b0}, what);
+  endtask
+
+  // after a slot: LAST as the markers say, DESC untouched, then write 0 and write 1
+  task automatic check_framed_slot(int p, string pattern);
+    string what;
+    what = $sformatf("SLOT_ERROR after slot %0d with the marker %s", play_slot[p], pattern);
+    wait_finished(p);
+    repeat (8) @(posedge clk);
+    expect_slot_error(what);
+    if (last_expected) begin
+      check_sticky(ADDR_SLOT_ERROR, 1, $sformatf("SLOT_ERROR.LAST after slot %0d with the marker %s", play_slot[p], pattern));
+      last_expected = 1'b0;
+      csr_expect(ADDR_SLOT_ERROR, 32'h0, {what, ", after its clear"});
+    end
+  endtask
+
+  task automatic framed_drop(int s);
+    int p;
+    p = release_slot(s);
+    check_dropped(p);
+    csr_expect(ADDR_SLOT_ERROR, 32'h0, $sformatf("SLOT_ERROR after dropped slot %0d", s));
+  endtask
+
+  task automatic framed_slot(int s, int pattern);
+    int p;
+    int symbols;
+    string name [6];
+    name = '{"in place", "early", "late", "missing", "doubled", "on every element"};
+    symbols = field_dmrs_count(slot_word[s]);
+    p = release_slot(s);
+    case (pattern)
+      1: marker_early(p, symbols - 1);
+      2: marker_late(p, 0);
+      3: marker_missing(p, symbols - 1);
+      4: marker_doubled(p, 0);
+      5: marker_everywhere(p);
+      default: ;
+    endcase
+    check_framed_slot(p, name[pattern]);
+  endtask
+
+  // rst_n alone in the ingest of slot 0, which comes again from the first clk cycle after the release
+  task automatic framed_clk_reset(inout int p);
+    rst_n = 1'b0;
+    resets_applied++;
+    abort_stream();
+    hold_play = -1;
+    #(clk_reset_min());
+    p = release_slot(0);
+    marker_doubled(p, 1);
+    marker_missing(p, field_dmrs_count(slot_word[0]) - 1);
+    hold_play = p;
+    hold_element = symbol_elements(0);
+    rst_n = 1'b1;
+    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR in the first access after rst_n");
+    clear_errors();
+    wait_settings_valid("after rst_n in the ingest");
+    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR.LAST not cleared by rst_n");
+    csr_expect(ADDR_ERROR, 32'h0, "ERROR after the SLOT_ERROR read that follows rst_n");
+    release_stream();
+  endtask
+
+  // One access to SLOT_ERROR with one flipped marker, the element taken `offset` clk cycles after the
+  // access's request rises. The stream is held before the element.
+  task automatic window_attempt(int p, bit write, int offset, output bit seen, output bit left_set);
+    logic [31:0] rdata;
+    logic [31:0] after;
+    int cycles;
+    bit abandoned;
+    realtime start_time;
+    realtime ack_time;
+    int element;
+    longint request_cycle;
+    element = play_dmrs_taken[p];
+    flip_marker(p, element);
+    request_cycle = 0;
+    fork
+      csr_access(write, ADDR_SLOT_ERROR, write ? 32'h2 : 32'h0, rdata, cycles, abandoned, start_time, ack_time);
+      begin
+        wait (csr_req === 1'b1);
+        request_cycle = cycle;
+        while (cycle < request_cycle + longint'(offset) - 2) @(negedge clk);
+        hold_element = element + 1;
+        while (play_dmrs_taken[p] <= element) @(posedge clk);
+      end
+    join
+    if (abandoned) fail("marker window: access abandoned with no reset");
+    if (flip_accept_cycle - request_cycle != longint'(offset)) begin
+      fail($sformatf("marker window: element %0d taken %0d cycles after the request, planned %0d",
+                     element, flip_accept_cycle - request_cycle, offset));
+    end
+    repeat (40) @(posedge clk);
+    csr_read(ADDR_SLOT_ERROR, after);
+    if (after[0] !== 1'b0) fail($sformatf("marker window: SLOT_ERROR reads %08h, DESC set", after));
+    seen = rdata[1];
+    left_set = after[1];
+    if (!write && !left_set) fail($sformatf("marker window: LAST not set by the marker taken %0d cycles after a read", offset));
+    csr_write_checked(ADDR_SLOT_ERROR, 32'h2);
+    last_expected = 1'b0;
+    csr_expect(ADDR_SLOT_ERROR, 32'h0, "marker window: SLOT_ERROR after its clear");
+  endtask
+
+  // Reads of SLOT_ERROR find the offset at which the error no longer shows in the read: there the
+  // marker's pulse falls in the access's own clk cycle. Clears are then placed one cycle before it,
+  // on it and one after: the first must clear the bit and the other two must leave it set. This
+  // takes a read and a write of the register to pass the crossing alike.
+  task automatic marker_window(int p);
+    bit seen;
+    bit left_set;
+    int boundary;
+    bit outcome [3];
+    boundary = -1;
+    for (int offset = 2; offset < WINDOW_SWEEP && boundary < 0; offset++) begin
+      window_attempt(p, 1'b0, offset, seen, left_set);
+      if (!seen) boundary = offset;
+    end
+    if (boundary < 0) begin
+      fail($sformatf("marker window: every read up to offset %0d saw the error", WINDOW_SWEEP - 1));
+      return;
+    end
+    if (boundary == 2) begin
+      fail("marker window: no read saw the error, so the window was not bracketed");
+      return;
+    end
+    for (int i = 0; i < 3; i++) begin
+      window_attempt(p, 1'b1, boundary - 1 + i, seen, left_set);
+      outcome[i] = left_set;
+    end
+    $display("chest_tb: marker window: reads see an error taken up to %0d cycles after their request; clears at %0d, %0d and %0d cycles leave LAST %b, %b, %b",
+             boundary - 1, boundary - 1, boundary, boundary + 1, outcome[0], outcome[1], outcome[2]);
+    if (outcome[0]) fail("marker window: a clear in the cycle after the error left LAST set, so the window was missed");
+    if (!outcome[1]) fail("marker window: a clear in the same cycle as a new error won over it");
+    if (!outcome[2]) fail("marker window: a clear before a new error left LAST clear");
+  endtask
+
+  // ten cycles a reg_clk cycle, with no clk edge near a reg_clk edge
+  task automatic window_clock(real period);
+    longint phase;
+    clk_period = period;
+    repeat (4) @(posedge clk);
+    for (int tries = 0; tries < 4; tries++) begin
+      phase = (longint'($realtime * 1000.0) - longint'(reg_period * 370.0)) % longint'(period * 500.0);
+      if (phase > 50 && phase < longint'(period * 500.0) - 50) break;
+      clk_period = period * 1.2;
+      @(posedge clk);
+      clk_period = period;
+      repeat (4) @(posedge clk);
+    end
+  endtask
+
+  task automatic run_framing();
+    int p;
+    real saved_period;
+
+    // slot 0: a missing marker just before a gap, a clear in the gap, then rst_n in the ingest
+    p = release_slot(0);
+    marker_early(p, 0);
+    marker_missing(p, 1);
+    hold_stream(p, symbol_elements(0));
+    repeat (20) @(posedge clk);
+    csr_expect(ADDR_SLOT_ERROR, 32'h2, "SLOT_ERROR.LAST after a marker error just before a dmrs_valid gap");
+    csr_write_checked(ADDR_SLOT_ERROR, 32'h2);
+    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR.LAST after a clear in a dmrs_valid gap");
+    last_expected = 1'b0;
+    repeat (200) @(posedge clk);
+    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR.LAST 200 cycles after its clear in the gap");
+    release_stream();
+    hold_stream(p, 2 * symbol_elements(0) + 8);
+    csr_expect(ADDR_SLOT_ERROR, 32'h2, "SLOT_ERROR.LAST after a missing marker");
+    release_stream();
+    wait_dmrs(p, 3 * symbol_elements(0) - 20);
+    #(clk_period * 0.3);
+    framed_clk_reset(p);
+    check_framed_slot(p, "doubled and missing on the last element");
+
+    // slot 1: late, with gaps; reg_rst_n alone in the evaluation while LAST is set
+    input_gaps = 1'b1;
+    p = release_slot(1);
+    marker_late(p, 0);
+    wait_beats(p, slot_est[1] / 3);
+    if (!last_expected || play_finished[p]) fail("bench: slot 1 not in its evaluation with LAST set");
+    #(reg_period * 0.4);
+    pulse_reg_reset(reg_reset_min());
+    csr_expect(ADDR_SLOT_ERROR, 32'h2, "SLOT_ERROR in the first access after reg_rst_n");
+    settings_to_reset();
+    check_settings("reg_rst_n in the evaluation, settings not at reset values");
+    csr_expect(ADDR_ERROR, 32'h0, "ERROR after reg_rst_n");
+    check_framed_slot(p, "late, across reg_rst_n");
+    input_gaps = 1'b0;
+    wait_settings_valid("after reg_rst_n");
+    framed_drop(2);
+    framed_drop(3);
+
+    // DESC and LAST side by side
+    p = release_slot(4);
+    marker_everywhere(p);
+    wait_finished(p);
+    p = release_slot(5);
+    wait_accepted(p);
+    repeat (32) @(posedge clk);
+    csr_expect(ADDR_SLOT_ERROR, 32'h3, "SLOT_ERROR after a marker on every element and a dropped descriptor");
+    csr_write_checked(ADDR_SLOT_ERROR, 32'h1);
+    csr_expect(ADDR_SLOT_ERROR, 32'h2, "SLOT_ERROR.LAST after a clear of DESC alone");
+    p = release_slot(6);
+    wait_accepted(p);
+    repeat (32) @(posedge clk);
+    csr_expect(ADDR_SLOT_ERROR, 32'h3, "SLOT_ERROR after a second dropped descriptor");
+    csr_write_checked(ADDR_SLOT_ERROR, 32'h2);
+    csr_expect(ADDR_SLOT_ERROR, 32'h1, "SLOT_ERROR.DESC after a clear of LAST alone");
+    csr_write_checked(ADDR_SLOT_ERROR, 32'h1);
+    csr_expect(ADDR_SLOT_ERROR, 32'h0, "SLOT_ERROR after both clears");
+    last_expected = 1'b0;
+    dropped_pending -= 2;
+
+    // one RB, one DMRS symbol, no marker on element 6
+    framed_slot(7, 3);
+    framed_drop(8);
+    framed_drop(9);
+    framed_slot(10, 0);
+    framed_drop(11);
+    framed_drop(12);
+    framed_slot(13, 4);
+    framed_drop(14);
+    framed_drop(15);
+    framed_slot(16, 0);
+    framed_drop(17);
+    framed_drop(18);
+
+    // slot 19: a clear in the same cycle as a new error
+    saved_period = clk_period;
+    window_clock(WINDOW_CLK_PERIOD);
+    p = release_slot(19);
+    hold_stream(p, 2);
+    repeat (20) @(posedge clk);
+    marker_window(p);
+    release_stream();
+    check_framed_slot(p, "in place after the window");
+    clk_period = saved_period;
+    repeat (4) @(posedge clk);
+
+    framed_drop(20);
+    framed_slot(21, 5);
+    framed_slot(22, 1);
+
+    // a full slot, with gaps
+    start_case("workload");
+    input_gaps = 1'b1;
+    p = release_slot(0);
+    marker_doubled(p, 0);
+    marker_late(p, 1);
+    marker_missing(p, 3);
+    check_framed_slot(p, "doubled, late and missing on the last element");
+    input_gaps = 1'b0;
+    tail_first = slot_count;
+    $display("chest_tb: %0d elements taken with a misplaced marker", flips_taken);
+  endtask
+
+  // a test starts from the power-up reset with its case loaded, as if it were the run's only one
+  task automatic start_case(string name);
+    wait_idle();
+    case_name = name;
+    load_case();
+    run_deadline = cycle + time_limit_cycles;
+    play_total = 0;
+    dropped_pending = 0;
+    output_stalls = 1'b0;
+    input_gaps = 1'b0;
+    input_gap_left = 0;
+    quiet_window = 1'b0;
+    stall_left = 0;
+    stall_mode = 0;
+    poison_count = 0;
+    busy_definite = 1'b0;
+    poisoned.delete();
+    marker_flip.delete();
+    hold_play = -1;
+    random_state = (seed * 32'h9e3779b9) ^ 32'h2545f491;
+    if (random_state == 0) random_state = 1;
+    basis_staging = '0;
+    settings_to_reset();
+    for (int i = 0; i < 128; i++) begin
+      basis_value[i] = '0;
+      basis_known[i] = 1'b0;
+    end
+    $display("chest_tb: test %s, case %s, seed %0d, clk %0.4f ns, reg_clk %0.3f ns", test_name, case_name, seed, clk_period, reg_period);
+    power_up();
+  endtask
+
   initial begin
     initialise();
     read_options();
-    load_case();
     fork
       forever #(clk_period / 2.0) clk = ~clk;
       begin
         #(reg_period * 0.37);
         forever #(reg_period / 2.0) reg_clk = ~reg_clk;
       end
-      begin
-        repeat (time_limit_cycles) @(posedge clk);
-        fail($sformatf("watchdog: run %s not finished after %0d clk cycles", test_name, time_limit_cycles));
-      end
     join_none
-    power_up();
-    tail_first = slot_count;
-    tail_overlap = 1'b0;
-    case (test_name)
-      "workload": run_workload();
-      "partial": run_partial();
-      "idle": run_idle();
-      "overlap": run_overlap();
-      "small": run_small();
-      "stalls": run_stalls();
-      "settings", "traffic": run_settings();
-      "reset_clk": run_reset_clk();
-      "reset_reg": run_reset_reg();
-      "reset_both": run_reset_both();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    play_case(tail_first, slot_count - 1, tail_overlap);
+    foreach (test_list[t]) begin
+      test_name = test_list[t];
+      start_case(test_case(test_name));
+      if (t == 0) begin
+        fork
+          begin
+            while (cycle < run_deadline) @(posedge clk);
+            fail($sformatf("watchdog: test %s not finished after %0d clk cycles", test_name, time_limit_cycles));
+          end
+        join_none
+      end
+      tail_first = slot_count;
+      tail_overlap = 1'b0;
+      case (test_name)
+        "workload": run_workload();
+        "partial": run_partial();
+        "idle": run_idle();
+        "overlap": run_overlap();
+        "small": run_small();
+        "stalls": run_stalls();
+        "settings", "traffic": run_settings();
+        "reset_clk": run_reset_clk();
+        "reset_reg": run_reset_reg();
+        "reset_both": run_reset_both();
+        "framing": run_framing();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      play_case(tail_first, slot_count - 1, tail_overlap);
+      finish_test();
+    end
     finish_run();
   end
 
