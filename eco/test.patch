--- a/tb/banister_hist_tb.sv
+++ b/tb/banister_hist_tb.sv
@@ -125,6 +125,14 @@
   // falling edge of core_clk instead of from their own clocks.
   bit          core_launch;
 
+  // Scan output check in functional mode
+  bit          scan_out_armed;
+  bit          scan_out_sampled;
+  logic [3:0]  scan_out_last;
+  longint      scan_out_cycles;
+  longint      scan_out_toggles[4];
+  int          scan_out_errors;
+
   // Register shadows
   logic [15:0] control_register;
   logic [15:0] gate_register;
@@ -198,6 +206,31 @@
     core_cycles++;
   end
 
+  // Check scan_out on every core cycle with test_mode low: every bit must be 0. The toggles are counted for
+  // the activity of the scan_out pads in functional use.
+  always @(posedge core_clk) begin
+    if (scan_out_armed && test_mode === 1'b0) begin
+      scan_out_cycles++;
+      if (scan_out !== 4'b0000) begin
+        scan_out_errors++;
+        if (scan_out_errors <= 5) begin
+          $display("ERROR %0.1f ns: scan_out is %b with test_mode low", $realtime, scan_out);
+        end
+      end
+      if (scan_out_sampled) begin
+        for (int index = 0; index < 4; index++) begin
+          if (scan_out[index] !== scan_out_last[index]) begin
+            scan_out_toggles[index]++;
+          end
+        end
+      end
+      scan_out_last = scan_out;
+      scan_out_sampled = 1;
+    end else begin
+      scan_out_sampled = 0;
+    end
+  end
+
   // Drive every port half a core period after core_clk rises, for capture on its next rising edge
   always @(negedge core_clk) begin
     if (core_launch) begin
@@ -1921,6 +1954,13 @@
       if (monitor.records.size() != 0 || !monitor.idle()) begin
         error($sformatf("%0d readout records arrived that no readout asked for", monitor.records.size()));
       end
+
+      // scan_out toggles with test_mode low, bits 0 to 3
+      $display("SCAN_OUT toggles %0d %0d %0d %0d in %0d core cycles with test_mode low", scan_out_toggles[0],
+               scan_out_toggles[1], scan_out_toggles[2], scan_out_toggles[3], scan_out_cycles);
+      if (scan_out_errors != 0) begin
+        error($sformatf("scan_out was not 0 on %0d core cycles with test_mode low", scan_out_errors));
+      end
       total = errors + monitor.errors + spi.errors;
       note($sformatf("%0d core cycles, %0d SPI transfers", core_cycles, spi.transfers));
       $display("FIGURE cycles %0d", core_cycles);
@@ -1939,6 +1979,14 @@
     background_traffic = 0;
     errors = 0;
     clocks_on = 0;
+    scan_out_armed = 0;
+    scan_out_sampled = 0;
+    scan_out_last = 4'b0000;
+    scan_out_cycles = 0;
+    scan_out_errors = 0;
+    for (int index = 0; index < 4; index++) begin
+      scan_out_toggles[index] = 0;
+    end
     core_cycles = 0;
     release_time = 0.0;
     readout_step = 16'h0000;
@@ -1994,6 +2042,9 @@
     // Judge the output port from here on, since the output registers' clock is stopped until reset ends
     monitor.armed = 1;
 
+    // Judge scan_out once reset has acted on the chain ends
+    scan_out_armed = 1;
+
     // Every region's clock runs while its banks clear, and no port is ready yet
     #(100.0);
     steps::expect_status(9'h1F0, 9'h1FF, "STATUS during the bank clear after power-on");
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -146,6 +146,7 @@
   int      active_edges [MAX_CHECKS];
   realtime first_unknown [MAX_CHECKS];
   realtime last_unknown [MAX_CHECKS];
+  bit      zero_check [MAX_CHECKS];
   string   partition_name [4];
   int      check_count;
   int      next_check;
@@ -162,6 +163,7 @@
     for (int id = 0; id < MAX_CHECKS; id++) begin
       unknown_edges[id] = 0;
       active_edges[id] = 0;
+      zero_check[id] = 1'b0;
     end
     check_count = 0;
     watched_edges = 0;
@@ -171,10 +173,10 @@
     failed = 0;
   end
 
-  // Report an unknown value, printing the first of each signal
+  // Report an unknown value, or one that must be 0 and is not, printing the first of each signal
   task automatic report(input int id, input logic [63:0] value);
     if (unknown_edges[id] == 0) begin
-      $display("UNKNOWN %0.3f ns %s = 'h%0h", $realtime, check_name[id], value);
+      $display("%s %0.3f ns %s = 'h%0h", zero_check[id] ? "NOT ZERO" : "UNKNOWN", $realtime, check_name[id], value);
       first_unknown[id] = $realtime;
     end
     unknown_edges[id]++;
@@ -193,6 +195,20 @@
       next_check++; \
     end
 
+  // Check that a signal is known and 0 while its condition is not low
+  `define WATCH_ZERO(label, value, valid) \
+    begin \
+      if (!named) begin \
+        check_name[next_check] = label; \
+        zero_check[next_check] = 1'b1; \
+      end \
+      if ((valid) !== 1'b0) begin \
+        active_edges[next_check]++; \
+        if ((value) !== '0) report(next_check, value); \
+      end \
+      next_check++; \
+    end
+
   // Sample every watched signal once
   task automatic sample_all();
     next_check = 0;
@@ -203,6 +219,7 @@
     `WATCH("out_data while out_valid", out_data, out_valid)
     `WATCH("spi_miso", spi_miso, 1'b1)
     `WATCH("scan_out", scan_out, 1'b1)
+    `WATCH_ZERO("scan_out while test_mode is low", scan_out, ~test_mode)
 
     // Top resets, clocks and gate
     `WATCH("core_rst_n", dut.core_rst_n, 1'b1)
@@ -404,8 +421,9 @@
     for (int id = 0; id < check_count; id++) begin
       if (unknown_edges[id] != 0) begin
         unknown_checks++;
-        $display("FAIL %s unknown on %0d of %0d edges, first at %0.3f ns, last at %0.3f ns",
-                 check_name[id], unknown_edges[id], active_edges[id], first_unknown[id], last_unknown[id]);
+        $display("FAIL %s %s on %0d of %0d edges, first at %0.3f ns, last at %0.3f ns", check_name[id],
+                 zero_check[id] ? "unknown or not 0" : "unknown", unknown_edges[id], active_edges[id],
+                 first_unknown[id], last_unknown[id]);
       end else if (active_edges[id] != watched_edges) begin
         $display("note: %s had its valid high on %0d edges", check_name[id], active_edges[id]);
       end
--- a/tests/scan_shift_chip_tb.sv
+++ b/tests/scan_shift_chip_tb.sv
@@ -15,6 +15,8 @@
   logic [3:0] scan_out;
   logic [3:0] done;
   logic [3:0] failed;
+  logic shifting = 1'b0;
+  int functional_errors = 0;
   logic [15:0] rx_data [4];
   logic [3:0] rx_frame;
   logic spi_sclk;
@@ -33,11 +35,29 @@
   always #17ns rx_clk[2] = ~rx_clk[2];
   always #19ns rx_clk[3] = ~rx_clk[3];
 
-  // Hold the mode pins through variables, so that the simulator cannot fold them into the netlist
+  // Hold the mode pins through variables, so that the simulator cannot fold them into the netlist.
+  // The chip starts in functional mode and enters shift mode on a falling edge, so that the lanes'
+  // first rising edge is the first shift cycle after test_mode rises.
+  localparam int FUNCTIONAL_CYCLES = 16;
   initial begin
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    rst_n = 1'b1;
+    repeat (FUNCTIONAL_CYCLES) @(negedge core_clk);
     test_mode = 1'b1;
     scan_en = 1'b1;
-    rst_n = 1'b1;
+    shifting = 1'b1;
+  end
+
+  // Check that scan_out stays low on every cycle while test_mode is low
+  always @(posedge core_clk) begin
+    #(PERIOD / 4);
+    if (!test_mode && scan_out !== 4'b0000) begin
+      functional_errors++;
+      if (functional_errors <= 5) begin
+        $display("banister_hist: scan_out %b with test_mode low at %0t", scan_out, $time);
+      end
+    end
   end
 
   // Change every functional input pin at random on each falling edge
@@ -83,7 +103,7 @@
       .INDEX  (chain),
       .PERIOD (PERIOD)
     ) u_lane (
-      .clk      (core_clk),
+      .clk      (core_clk && shifting),
       .scan_out (scan_out[chain]),
       .scan_in  (scan_in[chain]),
       .done     (done[chain]),
@@ -92,10 +112,20 @@
   end
 
   initial begin
-    $display("banister_hist: shift mode at the pads, test_mode=1 scan_en=1 rst_n=1");
+    $display("banister_hist: %0d cycles in functional mode, then shift mode at the pads, test_mode=1 scan_en=1 rst_n=1",
+             FUNCTIONAL_CYCLES);
     #1ns;
     wait (&done);
-    $display("%0d passed, %0d failed", 4 - $countones(failed), $countones(failed));
+
+    // Leave test mode and check the scan outputs low again
+    @(negedge core_clk);
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    repeat (FUNCTIONAL_CYCLES) @(negedge core_clk);
+    $display("banister_hist: scan_out low in functional mode before and after shifting, %0d cycles wrong, %s",
+             functional_errors, functional_errors == 0 ? "PASS" : "FAIL");
+    $display("%0d passed, %0d failed", 4 - $countones(failed) + (functional_errors == 0),
+             $countones(failed) + (functional_errors != 0));
     $finish;
   end
 
