--- a/rtl/sorong_pcl.sv
+++ b/rtl/sorong_pcl.sv
@@ -547,10 +547,23 @@
     .miss_count(miss_count)
   );
 
-  // counter events, registered once on their way to the counters
+  // counter events, registered once on their way to the counters. The
+  // header error events are registered ahead of their count and port
+  // select, which follow the registers (125 MHz grade): the events reach the
+  // counters in the same cycle as from a register of the events themselves.
   logic [1:0] header_error_count;
+  logic [1:0] header_error_q;
+  logic [1:0] header_window_q;
+  logic       header_valid_q;
+  logic [2:0] header_port_q;
 
-  assign header_error_count = 2'(window_valid[0] && header_error[0]) + 2'(window_valid[1] && header_error[1]);
+  assign header_error_count = 2'(header_window_q[0] && header_error_q[0]) + 2'(header_window_q[1] && header_error_q[1]);
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      header_error_events[2*p +: 2] = (header_valid_q && header_port_q == 3'(p)) ? header_error_count : 2'd0;
+    end
+  end
 
   always_ff @(posedge core_clk or negedge rst_n_core) begin
     if (!rst_n_core) begin
@@ -558,7 +571,10 @@
       miss_events <= '0;
       mark_events <= '0;
       late_mark_events <= '0;
-      header_error_events <= '0;
+      header_error_q <= '0;
+      header_window_q <= '0;
+      header_valid_q <= 1'b0;
+      header_port_q <= '0;
       fcs_next_error_events <= '0;
       dropped_word_event <= 1'b0;
       parity_error_events <= '0;
@@ -568,9 +584,12 @@
         miss_events[2*p +: 2] <= frame_port[p] ? miss_count : 2'd0;
         mark_events[2*p +: 2] <= marked_port[p] ? marked_count : 2'd0;
         late_mark_events[2*p +: 2] <= {1'b0, late_port[p]};
-        header_error_events[2*p +: 2] <= (s1_valid && s1_port == 3'(p)) ? header_error_count : 2'd0;
         fcs_next_error_events[2*p +: 2] <= {1'b0, fcs_next_error && s1_port == 3'(p)};
       end
+      header_error_q <= header_error;
+      header_window_q <= window_valid;
+      header_valid_q <= s1_valid;
+      header_port_q <= s1_port;
       dropped_word_event <= s1_dropped;
       parity_error_events <= 2'(parity_error[0]) + 2'(parity_error[1]);
     end
