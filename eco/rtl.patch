--- a/rtl/conchos_pcd.sv
+++ b/rtl/conchos_pcd.sv
@@ -36,6 +36,14 @@
   // Chains are stitched in the layout, so the scan outputs stand tied low until then
   assign scan_out = 16'd0;
 
+  // From release 1.1, both handshake outputs are held low while scan_mode is high, whatever the
+  // registers behind them hold (Conchos-PCD interface specification, Scan mode and the
+  // handshakes). rpt_data and reg_rdata are left as they are.
+  logic rpt_valid_int;
+  logic reg_ack_int;
+  assign rpt_valid = rpt_valid_int & ~scan_mode;
+  assign reg_ack   = reg_ack_int & ~scan_mode;
+
   // Clocks and resets
   logic clk_smp_root;
   logic clk_reg_root;
@@ -151,7 +159,7 @@
     .reg_we          (reg_we),
     .reg_addr        (reg_addr),
     .reg_wdata       (reg_wdata),
-    .reg_ack         (reg_ack),
+    .reg_ack         (reg_ack_int),
     .reg_rdata       (reg_rdata),
     .cfg_source      (cfg_source),
     .ctl_cap_access  (ctl_cap_access),
@@ -299,7 +307,7 @@
     .result_valid (result_valid),
     .result_data  (result_data),
     .result_ready (result_ready),
-    .rpt_valid    (rpt_valid),
+    .rpt_valid    (rpt_valid_int),
     .rpt_data     (rpt_data),
     .rpt_ready    (rpt_ready),
     .rpt_nonempty (rpt_nonempty),
