--- a/rtl/lookup_lane.sv
+++ b/rtl/lookup_lane.sv
@@ -89,6 +89,13 @@
 
   assign bank_write_data = clear_write ? 64'd0 : host_data;
 
+  // Link management (two-octet Q.922 address, DLCI 0 or 1023) never hits. The banks are
+  // still read and only probe_s4 is cleared, because the fix revision is wired from spare
+  // gates in metal alone and must leave the bank pin logic as it is.
+  logic link_management;
+
+  assign link_management = (key[24:23] == 2'd0) & (key[9:0] == 10'd0 | key[9:0] == 10'h3FF);
+
   table_bank u_bank0 (
     .clk(clk),
     .scan_en(scan_en),
@@ -141,7 +148,7 @@
 
   always_ff @(posedge clk) begin
     valid_s4 <= rst_n & key_valid;
-    probe_s4 <= rst_n & probe;
+    probe_s4 <= rst_n & probe & ~link_management;
     bank_read_s4 <= {4{rst_n}} & bank_enable & ~bank_write;
     markable_s4 <= key_markable;
     key_s4 <= key;
