diff -ruN a/rtl/top/l1d_victim_buf.sv b/rtl/top/l1d_victim_buf.sv
--- a/rtl/top/l1d_victim_buf.sv
+++ b/rtl/top/l1d_victim_buf.sv
@@ -234,7 +234,9 @@
   // is a one-cycle reserve_ready. The partition sees it one cycle late and the east requests
   // arrive through a register, so a partition's request is not granted again in the three
   // cycles after a grant, which covers the cycle in which its reserve_valid is stale.
-  localparam logic [6:0] FLUSH_OPEN = 7'd1;   // open entries that a flush request needs
+  // A flush request is granted only while five or more entries are open, so that the last four
+  // are left to demand evictions.
+  localparam logic [6:0] FLUSH_OPEN = 7'd5;   // open entries that a flush request needs
 
   logic [6:0] open_count;
   logic [3:0] reserve_recent;                 // reserve_ready one cycle ago
