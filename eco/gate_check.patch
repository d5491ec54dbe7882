--- a/tb/chest_gate_check.sv
+++ b/tb/chest_gate_check.sv
@@ -14,6 +14,7 @@
   longint idle_cycles [UNITS] = '{default: 0};
   bit presented [int];
   int oldest = 0;
+  int last_total = 0;
 
   function automatic int find_text(string text, string part);
     for (int i = 0; i + part.len() <= text.len(); i++) begin
@@ -69,6 +70,13 @@
     bit taken;
     bit busy [UNITS];
     count++;
+
+    // a run of several tests numbers each test's slots from 0 again
+    if (chest_tb.play_total < last_total) begin
+      oldest = 0;
+      presented.delete();
+    end
+    last_total = chest_tb.play_total;
     if (chest_tb.est_valid === 1'b1 && chest_tb.rst_n && chest_tb.estimate_queue.size() != 0) begin
       presented[chest_tb.estimate_queue[0]] = 1'b1;
     end
