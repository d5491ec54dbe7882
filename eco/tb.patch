diff -ru a/tb/chest_tb.sv b/tb/chest_tb.sv
--- a/tb/chest_tb.sv	2026-12-24 17:24:51.463114297 +0000
+++ b/tb/chest_tb.sv	2026-12-24 17:35:32.186891986 +0000
@@ -27,7 +27,7 @@
   localparam logic [15:0] ADDR_NOISE_SCALE = 16'h0020;
   localparam logic [15:0] ADDR_CLASS = 16'h0040;
   localparam logic [15:0] ADDR_BASIS = 16'h1000;
-  localparam logic [7:0] RELEASE = 8'h01;
+  localparam logic [7:0] RELEASE = 8'h02;
 
   // the marker window runs clk at exactly ten cycles a reg_clk cycle, so that every access meets the same phase
   localparam real WINDOW_CLK_PERIOD = 1.0;
@@ -94,6 +94,7 @@
   string case_option;
   string case_name;
   string case_root;
+  logic [7:0] release_code;
   int unsigned seed;
   real clk_period;
   real reg_period;
@@ -174,6 +175,7 @@
   longint cycle;
   longint progress_cycle;
   longint beats_compared;
+  longint scid_beats;
   longint dmrs_sent;
   int slots_finished;
   int resets_applied;
@@ -325,7 +327,7 @@
     int position;
     if (field_rb_start(word) > 272 || field_rb_count(word) < 1) return 1'b0;
     if (field_rb_start(word) + field_rb_count(word) > 273) return 1'b0;
-    if (word[19:18] == 2'b00 || int'(word[42:38]) > 19 || word[63:59] != 5'd0) return 1'b0;
+    if (word[19:18] == 2'b00 || int'(word[42:38]) > 19 || word[63:60] != 4'd0) return 1'b0;
     previous = -1;
     for (int j = 0; j < field_dmrs_count(word); j++) begin
       position = int'(word[22 + 4 * j +: 4]);
@@ -335,12 +337,33 @@
     return 1'b1;
   endfunction
 
+  function automatic string slot_name(int s);
+    return $sformatf("slot %0d (n_scid %0d)", s, slot_word[s][59]);
+  endfunction
+
+  // The cases are taken from the tree that holds this file, so that a patched copy of the bench, run from
+  // the repository's root, reads its own cases.
+  function automatic string tree_cases();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2) return {path.substr(0, i), "tests/cases"};
+      end
+    end
+    return "tests/cases";
+  endfunction
+
   // set-up of the bench itself
   task automatic initialise();
     test_name = "workload";
     case_option = "";
     case_name = "";
-    case_root = "tests/cases";
+    case_root = tree_cases();
+    release_code = RELEASE;
     seed = 1;
     clk_period = 0.6779;
     reg_period = 10.0;
@@ -356,6 +379,7 @@
     cycle = 0;
     progress_cycle = 0;
     beats_compared = 0;
+    scid_beats = 0;
     dmrs_sent = 0;
     slots_finished = 0;
     resets_applied = 0;
@@ -429,6 +453,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_option));
     void'($value$plusargs("cases=%s", case_root));
+    // +release= takes an earlier release's ID, so that the bench runs on to its first functional difference
+    void'($value$plusargs("release=%h", release_code));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
     void'($value$plusargs("reg_period_ns=%f", reg_period));
@@ -518,8 +544,8 @@
       end
     end
     time_limit_cycles = 600000 + 10 * longint'(dmrs_total + est_total) + 400 * longint'(setup_count + writes_total);
-    $display("chest_tb: case %s has %0d setup writes, %0d slots, %0d DMRS elements, %0d estimate beats",
-             case_name, setup_count, slot_count, dmrs_total, est_total);
+    $display("chest_tb: case %s has %0d setup writes, %0d slots, %0d DMRS elements, %0d estimate beats, from %s",
+             case_name, setup_count, slot_count, dmrs_total, est_total, case_root);
   endtask
 
   function automatic int window_cycles();
@@ -595,6 +621,15 @@
     return p == hold_play && play_dmrs_taken[p] >= hold_element;
   endfunction
 
+  function automatic string oldest_waiting();
+    int p;
+    if (estimate_queue.size() != 0) p = estimate_queue[0];
+    else if (dmrs_queue.size() != 0) p = dmrs_queue[0];
+    else p = descriptor_queue[0];
+    return $sformatf("the oldest, %s, has %0d of %0d DMRS elements and %0d of %0d beats taken", slot_name(play_slot[p]),
+                     play_dmrs_taken[p], slot_dmrs[play_slot[p]], play_est_taken[p], slot_est[play_slot[p]]);
+  endfunction
+
   // clk domain: drivers, scoreboard and port checks
   int reg_reset_clk_edges = 0;
 
@@ -712,11 +747,12 @@
         line = est_lines[slot_est_base[s] + beat];
         expected = line[128:0];
         if ({est_last, est_data} !== expected) begin
-          fail($sformatf("slot %0d beat %0d of %0d (%s): expected last %b data %032h, seen last %b data %032h",
-                         s, beat, slot_est[s], beat_place(p, beat), expected[128], expected[127:0], est_last, est_data));
+          fail($sformatf("%s beat %0d of %0d (%s): expected last %b data %032h, seen last %b data %032h",
+                         slot_name(s), beat, slot_est[s], beat_place(p, beat), expected[128], expected[127:0], est_last, est_data));
         end
         if (beat == 0) play_first_est_cycle[p] = cycle;
         beats_compared++;
+        if (slot_word[s][59]) scid_beats++;
         progress_cycle = cycle;
         play_est_taken[p] = beat + 1;
         if (beat + 1 == slot_est[s]) begin
@@ -774,8 +810,8 @@
 
     if ((descriptor_queue.size() != 0 || dmrs_queue.size() != 0 || estimate_queue.size() != 0)
         && cycle - progress_cycle > STALL_LIMIT) begin
-      fail($sformatf("no progress for %0d cycles: %0d descriptors, %0d DMRS slots and %0d estimate slots waiting, %0d beats taken",
-                     STALL_LIMIT, descriptor_queue.size(), dmrs_queue.size(), estimate_queue.size(), beats_compared));
+      fail($sformatf("no progress for %0d cycles: %0d descriptors, %0d DMRS slots and %0d estimate slots waiting, %0d beats taken; %s",
+                     STALL_LIMIT, descriptor_queue.size(), dmrs_queue.size(), estimate_queue.size(), beats_compared, oldest_waiting()));
     end
   end
 
@@ -1118,8 +1154,8 @@
     csr_access(1'b0, ADDR_ID, 32'h0, data, cycles, abandoned, start_time, ack_time);
     id_value = data;
     id_cycles = cycles;
-    if (data[31:8] !== {16'h4348, RELEASE} || data[7:0] < 3 || data[7:0] > 8) begin
-      fail($sformatf("ID reads %08h, expected 4348%02hLL with LANES 3 to 8", data, RELEASE));
+    if (data[31:8] !== {16'h4348, release_code} || data[7:0] < 3 || data[7:0] > 8) begin
+      fail($sformatf("ID reads %08h, expected 4348%02hLL with LANES 3 to 8", data, release_code));
     end
     for (int i = 0; i < setup_count; i++) begin
       csr_write_checked(setup_lines[i][47:32], setup_lines[i][31:0]);
@@ -1148,8 +1184,8 @@
       $finish;
       return;
     end
-    $display("chest_tb: %0d beats compared, %0d DMRS elements sent, %0d slots finished, %0d resets, %0d busy accesses checked",
-             beats_compared, dmrs_sent, slots_finished, resets_applied, busy_checked);
+    $display("chest_tb: %0d beats compared (%0d with n_scid 1), %0d DMRS elements sent, %0d slots finished, %0d resets, %0d busy accesses checked",
+             beats_compared, scid_beats, dmrs_sent, slots_finished, resets_applied, busy_checked);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1247,17 +1283,29 @@
   task automatic run_overlap();
     int overlapped;
     int candidates;
+    int scid_overlapped;
+    int scid_candidates;
+    bit early;
     play_case(0, slot_count - 1, 1'b1);
     overlapped = 0;
     candidates = 0;
+    scid_overlapped = 0;
+    scid_candidates = 0;
     for (int p = 1; p < play_total; p++) begin
       if (slot_flags[play_slot[p]][0] && slot_est[play_slot[p - 1]] >= 200 && slot_dmrs[play_slot[p]] > 0) begin
+        early = play_accept_cycle[p] < play_last_est_cycle[p - 1];
         candidates++;
-        if (play_accept_cycle[p] < play_last_est_cycle[p - 1]) overlapped++;
+        if (early) overlapped++;
+        if (slot_word[play_slot[p]][59] != slot_word[play_slot[p - 1]][59]) begin
+          scid_candidates++;
+          if (early) scid_overlapped++;
+        end
       end
     end
-    $display("chest_tb: %0d of %0d back-to-back slots started before the previous slot's last beat", overlapped, candidates);
+    $display("chest_tb: %0d of %0d back-to-back slots started before the previous slot's last beat, %0d of the %0d that follow the other n_scid",
+             overlapped, candidates, scid_overlapped, scid_candidates);
     if (candidates > 0 && overlapped == 0) fail("no slot started its ingest during the previous slot's evaluation");
+    if (scid_candidates > 0 && scid_overlapped == 0) fail("no slot started its ingest during the evaluation of a slot with the other n_scid");
   endtask
 
   task automatic run_small();
