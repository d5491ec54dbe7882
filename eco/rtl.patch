--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -196,6 +196,7 @@
   logic         slot_in_ingest;
   logic         slot_in_progress;
   logic         desc_error;
+  logic         last_error;
   logic [5:0]   class_next;
   logic [5:0]   class_holding;
   logic         csr_basis_we;
@@ -226,6 +227,7 @@
     .slot_in_backend     (output_active),
     .slot_in_progress    (slot_in_progress),
     .desc_error          (desc_error),
+    .last_error          (last_error),
     .class_next          (class_next),
     .class_holding       (class_holding),
     .basis_en            (csr_basis_en),
@@ -345,6 +347,7 @@
     .thresh       (thresh),
     .settings_valid (settings_valid),
     .ingest_done  (ingest_done),
+    .last_error   (last_error),
     .class_valid  (class_valid),
     .class_value  (class_value),
     .dmrs_en      (ingest_dmrs_en),
--- a/rtl/chest_csr.sv
+++ b/rtl/chest_csr.sv
@@ -24,7 +24,7 @@
   input  logic        cross_busy
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4348, 8'h00, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4348, 8'h01, 8'(LANES)};
   localparam logic [3:0] MARKER_INDEX = 4'd10;
 
   typedef enum logic [1:0] {
--- a/rtl/chest_csr_target.sv
+++ b/rtl/chest_csr_target.sv
@@ -24,6 +24,7 @@
   input  logic         slot_in_backend,
   input  logic         slot_in_progress,
   input  logic         desc_error,
+  input  logic         last_error,
   input  logic [5:0]   class_next,
   input  logic [5:0]   class_holding,
 
@@ -53,6 +54,7 @@
   logic        setting_write;
   logic [31:0] register_read;
   logic        desc_flag;
+  logic        last_flag;
 
   logic        basis_enable_q;
   logic        basis_write_q;
@@ -97,7 +99,7 @@
     if (~op_write & ~op_basis) begin
       case (op_address)
         8'h10: register_read = {29'd0, settings_valid, slot_in_backend, slot_in_ingest};
-        8'h11: register_read = {31'd0, desc_flag};
+        8'h11: register_read = {30'd0, last_flag, desc_flag};
         8'h40: register_read = {17'd0, class_holding[5:3], 1'b0, class_holding[2:0], 1'b0, class_next[5:3], 1'b0, class_next[2:0]};
         default: register_read = 32'd0;
       endcase
@@ -207,6 +209,19 @@
     end
   end
 
+  // framing error, a new error wins over the clear
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_flag <= 1'b0;
+    end
+    else if (last_error) begin
+      last_flag <= 1'b1;
+    end
+    else if (execute & op_write & ~op_basis & (op_address == 8'h11) & op_data[1]) begin
+      last_flag <= 1'b0;
+    end
+  end
+
   // handshake rules
   acknowledge_needs_request: assert property (
     @(posedge clk) disable iff (!rst_n || $time == 0)
--- a/rtl/chest_ingest.sv
+++ b/rtl/chest_ingest.sv
@@ -16,6 +16,7 @@
   input  logic [111:0]      thresh,
   input  logic              settings_valid,
   output logic              ingest_done,
+  output logic              last_error,
   output logic [1:0]        class_valid,
   output logic [5:0]        class_value,
   output logic [8:0]        dmrs_en,
@@ -254,6 +255,17 @@
     end
   end
 
+  // framing check: an element whose dmrs_last differs from the ingest's own
+  // end-of-symbol flag, a pulse to SLOT_ERROR.LAST
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_error <= 1'b0;
+    end
+    else begin
+      last_error <= port_valid & (port_last ^ port_symbol_end);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (ingest_start) begin
       element_index <= 3'd0;
@@ -711,7 +723,6 @@
   always_ff @(posedge clk) begin
     if (rst_n) begin
       assert ($time == 0 || ((dmrs_en & (dmrs_en - 9'd1)) == 9'd0));
-      assert ($time == 0 || (~port_valid | (port_last == port_symbol_end)));
       assert ($time == 0 || (noise_valid == event_stage[8]));
       assert ($time == 0 || (~port_valid | gold_running));
     end
