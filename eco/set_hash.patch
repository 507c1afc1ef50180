--- a/rtl/vdec_frame_ctrl.sv
+++ b/rtl/vdec_frame_ctrl.sv
@@ -121,9 +121,16 @@
     // Start token
     // ------------------------------------------------------------------------
 
-    // LM bits enter reversed, so that small lexicons and LMs fill every set
-    assign start_hash = start_lex[9:1] ^ {start_lm[0], start_lm[1], start_lm[2], start_lm[3], start_lm[4], start_lm[5], start_lm[6], start_lm[7], start_lm[0]}
-                      ^ {start_lex[0], 7'd0, start_lex[10]};
+    // Set hash, as in the lanes
+    assign start_hash[0] = start_lex[1] ^ start_lex[2] ^ start_lex[3] ^ start_lex[10];
+    assign start_hash[1] = start_lex[2] ^ start_lex[9] ^ start_lm[0];
+    assign start_hash[2] = start_lex[3] ^ start_lm[2] ^ start_lm[5];
+    assign start_hash[3] = start_lex[4] ^ start_lm[3];
+    assign start_hash[4] = start_lex[5] ^ start_lm[5];
+    assign start_hash[5] = start_lex[6] ^ start_lm[1];
+    assign start_hash[6] = start_lex[7] ^ start_lm[4];
+    assign start_hash[7] = start_lex[8] ^ start_lm[0] ^ start_lm[3] ^ start_lm[6];
+    assign start_hash[8] = start_lex[0] ^ start_lm[1] ^ start_lm[4] ^ start_lm[7];
     assign upd_pair   = start_hash[0];
     assign upd_slot   = start_hash[8:1];
     assign upd_token  = {1'b1, start_lex, start_lm, 12'd0, 16'd0, 16'hFFFF};
--- a/rtl/vdec_lane.sv
+++ b/rtl/vdec_lane.sv
@@ -320,8 +320,15 @@
         total      = {1'b0, score_cost} + {1'b0, score};
         new_cost   = total[16] ? 16'hFFFF : total[15:0];
         pass       = score_limit_ok & (score <= score_limit);
-        set_hash   = score_target[9:1] ^ {score_lm[0], score_lm[1], score_lm[2], score_lm[3], score_lm[4], score_lm[5], score_lm[6], score_lm[7], score_lm[0]}
-                   ^ {score_target[0], 7'd0, score_target[10]};
+        set_hash[0] = score_target[1] ^ score_target[2] ^ score_target[3] ^ score_target[10];
+        set_hash[1] = score_target[2] ^ score_target[9] ^ score_lm[0];
+        set_hash[2] = score_target[3] ^ score_lm[2] ^ score_lm[5];
+        set_hash[3] = score_target[4] ^ score_lm[3];
+        set_hash[4] = score_target[5] ^ score_lm[5];
+        set_hash[5] = score_target[6] ^ score_lm[1];
+        set_hash[6] = score_target[7] ^ score_lm[4];
+        set_hash[7] = score_target[8] ^ score_lm[0] ^ score_lm[3] ^ score_lm[6];
+        set_hash[8] = score_target[0] ^ score_lm[1] ^ score_lm[4] ^ score_lm[7];
         push       = score_arc_valid & pass & ~score_probe;
         drop       = score_arc_valid & ~push;
         push_entry = {score_wordend, score_target, score_lm, new_cost, score_bp, set_hash};
--- a/rtl/vdec_lm_unit.sv
+++ b/rtl/vdec_lm_unit.sv
@@ -390,8 +390,15 @@
         move_out    = '0;
         move_out[out_source] = out_free & (walk_state[out_source] == WALK_DONE);
         source_lm   = walk_lm[out_source];
-        source_hash = start_lex[9:1] ^ {source_lm[0], source_lm[1], source_lm[2], source_lm[3], source_lm[4], source_lm[5], source_lm[6], source_lm[7], source_lm[0]}
-                    ^ {start_lex[0], 7'd0, start_lex[10]};
+        source_hash[0] = start_lex[1] ^ start_lex[2] ^ start_lex[3] ^ start_lex[10];
+        source_hash[1] = start_lex[2] ^ start_lex[9] ^ source_lm[0];
+        source_hash[2] = start_lex[3] ^ source_lm[2] ^ source_lm[5];
+        source_hash[3] = start_lex[4] ^ source_lm[3];
+        source_hash[4] = start_lex[5] ^ source_lm[5];
+        source_hash[5] = start_lex[6] ^ source_lm[1];
+        source_hash[6] = start_lex[7] ^ source_lm[4];
+        source_hash[7] = start_lex[8] ^ source_lm[0] ^ source_lm[3] ^ source_lm[6];
+        source_hash[8] = start_lex[0] ^ source_lm[1] ^ source_lm[4] ^ source_lm[7];
     end
 
     always_ff @(posedge gated_clk or negedge rst_n) begin
