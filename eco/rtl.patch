diff -ru a/rtl/chest.sv b/rtl/chest.sv
--- a/rtl/chest.sv	2026-12-24 17:21:07.309556677 +0000
+++ b/rtl/chest.sv	2026-12-24 17:21:07.497142368 +0000
@@ -261,6 +261,7 @@
   logic [15:0]  ingest_dmrs_pos;
   logic [4:0]   ingest_n_slot;
   logic [15:0]  ingest_n_id;
+  logic         ingest_n_scid;
   logic [111:0] thresh;
   logic         ingest_done;
   logic [1:0]   class_valid;
@@ -299,6 +300,7 @@
     .ingest_dmrs_pos     (ingest_dmrs_pos),
     .ingest_n_slot       (ingest_n_slot),
     .ingest_n_id         (ingest_n_id),
+    .ingest_n_scid       (ingest_n_scid),
     .thresh              (thresh),
     .ingest_done         (ingest_done),
     .class_valid         (class_valid),
@@ -358,6 +360,7 @@
     .dmrs_pos     (ingest_dmrs_pos),
     .n_slot       (ingest_n_slot),
     .n_id         (ingest_n_id),
+    .n_scid       (ingest_n_scid),
     .thresh       (thresh),
     .settings_valid (settings_valid),
     .ingest_done  (ingest_done),
diff -ru a/rtl/chest_csr.sv b/rtl/chest_csr.sv
--- a/rtl/chest_csr.sv	2026-12-24 17:21:07.309781909 +0000
+++ b/rtl/chest_csr.sv	2026-12-24 17:21:07.498585930 +0000
@@ -24,7 +24,7 @@
   input  logic        cross_busy
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h4348, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4348, 8'h02, 8'(LANES)};
   localparam logic [3:0] MARKER_INDEX = 4'd10;
 
   typedef enum logic [1:0] {
diff -ru a/rtl/chest_gold.sv b/rtl/chest_gold.sv
--- a/rtl/chest_gold.sv	2026-12-24 17:21:07.310134068 +0000
+++ b/rtl/chest_gold.sv	2026-12-24 17:21:10.742898589 +0000
@@ -7,6 +7,7 @@
   input  logic [15:0] dmrs_pos,
   input  logic [4:0]  n_slot,
   input  logic [15:0] n_id,
+  input  logic        n_scid,
   input  logic        advance,
   input  logic        symbol_end,
   output logic        negate_re,
@@ -162,7 +163,8 @@
   always_ff @(posedge clk) begin
     if (engine_state == ENGINE_LOAD) begin
       engine_x1 <= 31'd1;
-      engine_x2 <= {product, n_id, 1'b0};
+      // c_init = 2^17 (14 n_slot + l + 1)(2 n_id + 1) + 2 n_id + n_scid, below 2^31
+      engine_x2 <= {product, n_id, n_scid};
       jump_count <= jump_words;
     end
     else if (engine_state == ENGINE_JUMP_WORD) begin
diff -ru a/rtl/chest_ingest.sv b/rtl/chest_ingest.sv
--- a/rtl/chest_ingest.sv	2026-12-24 17:21:07.310193870 +0000
+++ b/rtl/chest_ingest.sv	2026-12-24 17:21:07.497842147 +0000
@@ -13,6 +13,7 @@
   input  logic [15:0]       dmrs_pos,
   input  logic [4:0]        n_slot,
   input  logic [15:0]       n_id,
+  input  logic              n_scid,
   input  logic [111:0]      thresh,
   input  logic              settings_valid,
   output logic              ingest_done,
@@ -288,6 +289,7 @@
     .dmrs_pos     (dmrs_pos),
     .n_slot       (n_slot),
     .n_id         (n_id),
+    .n_scid       (n_scid),
     .advance      (port_valid),
     .symbol_end   (port_symbol_end),
     .negate_re    (negate_re),
diff -ru a/rtl/chest_sequencer.sv b/rtl/chest_sequencer.sv
--- a/rtl/chest_sequencer.sv	2026-12-24 17:21:07.310634064 +0000
+++ b/rtl/chest_sequencer.sv	2026-12-24 17:21:07.496002394 +0000
@@ -20,6 +20,7 @@
   output logic [15:0]  ingest_dmrs_pos,
   output logic [4:0]   ingest_n_slot,
   output logic [15:0]  ingest_n_id,
+  output logic         ingest_n_scid,
   output logic [111:0] thresh,
   input  logic         ingest_done,
   input  logic [1:0]   class_valid,
@@ -119,6 +120,7 @@
   assign ingest_dmrs_pos = desc_q[37:22];
   assign ingest_n_slot = desc_q[42:38];
   assign ingest_n_id = desc_q[58:43];
+  assign ingest_n_scid = desc_q[59];
   assign thresh = setting_thresh;
 
   // descriptor check, first stage
@@ -141,7 +143,7 @@
       port_ok_q <= (ingest_port_mask != 2'd0);
       position_ok_q <= position_ok;
       slot_ok_q <= (ingest_n_slot <= 5'd19);
-      reserved_ok_q <= (desc_q[63:59] == 5'd0);
+      reserved_ok_q <= (desc_q[63:60] == 4'd0);
       rb_end_q <= {1'b0, ingest_rb_start} + {1'b0, ingest_rb_count};
     end
   end
