Deliberate test fault, not a change to the design: the descriptor's n_scid is accepted but bit 0 of c_init stays 0.

--- a/rtl/chest_gold.sv
+++ b/rtl/chest_gold.sv
@@ -164,7 +164,7 @@
     if (engine_state == ENGINE_LOAD) begin
       engine_x1 <= 31'd1;
       // c_init = 2^17 (14 n_slot + l + 1)(2 n_id + 1) + 2 n_id + n_scid, below 2^31
-      engine_x2 <= {product, n_id, n_scid};
+      engine_x2 <= {product, n_id, 1'b0};
       jump_count <= jump_words;
     end
     else if (engine_state == ENGINE_JUMP_WORD) begin
