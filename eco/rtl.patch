--- a/rtl/top/pad_ring.sv
+++ b/rtl/top/pad_ring.sv
@@ -641,24 +641,52 @@
     .core (scan_in_core[3])
   );
 
+  // Hold the scan outputs low outside test mode. The gates are kit cells, so that the ECO on the
+  // routed chip adds exactly these four.
+  logic [3:0] scan_out_gated;
+
+  sg13g2_and2_1 u_scan_out_gate0 (
+    .A (scan_out_core[0]),
+    .B (test_mode_core),
+    .X (scan_out_gated[0])
+  );
+
   pad_output u_pad_west_scan_out0 (
     .pad  (scan_out[0]),
-    .core (scan_out_core[0])
+    .core (scan_out_gated[0])
+  );
+
+  sg13g2_and2_1 u_scan_out_gate1 (
+    .A (scan_out_core[1]),
+    .B (test_mode_core),
+    .X (scan_out_gated[1])
   );
 
   pad_output u_pad_west_scan_out1 (
     .pad  (scan_out[1]),
-    .core (scan_out_core[1])
+    .core (scan_out_gated[1])
+  );
+
+  sg13g2_and2_1 u_scan_out_gate2 (
+    .A (scan_out_core[2]),
+    .B (test_mode_core),
+    .X (scan_out_gated[2])
   );
 
   pad_output u_pad_west_scan_out2 (
     .pad  (scan_out[2]),
-    .core (scan_out_core[2])
+    .core (scan_out_gated[2])
+  );
+
+  sg13g2_and2_1 u_scan_out_gate3 (
+    .A (scan_out_core[3]),
+    .B (test_mode_core),
+    .X (scan_out_gated[3])
   );
 
   pad_output u_pad_west_scan_out3 (
     .pad  (scan_out[3]),
-    .core (scan_out_core[3])
+    .core (scan_out_gated[3])
   );
 
   (* keep *)
