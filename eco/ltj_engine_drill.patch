Drill of the metal-only ECO, partition: the tile-drop pulse lasts two cycles.

st_drop was 1 for the one clk cycle in which a bad tile is dropped. A new
register, drop_hold, repeats drop_valid one cycle later, and st_drop is 1 in
both cycles, so that a status sampler on ctrl_clk, which passes every other
clk edge, cannot miss it. The change shows at the port st_drop and in its
register; the top leaves st_drop open, so every bench test passes as before.
In gates it is one flop and an OR ahead of st_drop's register.

--- a/rtl/engine/ltj_engine.sv
+++ b/rtl/engine/ltj_engine.sv
@@ -464,6 +464,17 @@
     .held       (result_held)
   );
 
+  // Second cycle of the drop pulse
+  logic drop_hold;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_hold <= 1'b0;
+    end else begin
+      drop_hold <= drop_valid;
+    end
+  end
+
   // OUTPUT REGISTERS
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -483,7 +494,7 @@
       res_valid <= send;
       st_idle <= (ctx_busy == '0) && !queued && !port_busy && !result_held;
       st_probes <= {2'b00, probe[0]} + {2'b00, probe[1]} + {2'b00, probe[2]} + {2'b00, probe[3]};
-      st_drop <= drop_valid;
+      st_drop <= drop_valid || drop_hold;
     end
     tr_tile <= tr_send_tile;
     tr_set <= tr_send_set;
