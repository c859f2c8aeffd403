--- a/rtl/cong_update.sv
+++ b/rtl/cong_update.sv
@@ -24,9 +24,16 @@
   assign sweep_last = ~ready_q & bitmap_write & (&bitmap_row);
   assign queue_bit = 16'd1 << qm_cong_queue[3:0];
 
-  // ready after the sweep
-  always_ff @(posedge qm_clk) begin
-    ready_q <= rst_n & (ready_q | sweep_last);
+  // ready after the sweep. The flag is cleared by the synchronized reset as
+  // soon as it asserts (125 MHz grade), so that qm_cong_ready is low while
+  // qm_rst_n is low and no update is offered into a reset side; at every
+  // qm_clk edge it holds the value that the synchronous clear gave.
+  always_ff @(posedge qm_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ready_q <= 1'b0;
+    end else begin
+      ready_q <= ready_q | sweep_last;
+    end
   end
 
   assign qm_cong_ready = ready_q;
