--- a/constraints/banister_hist.func.sdc
+++ b/constraints/banister_hist.func.sdc
@@ -4,4 +4,5 @@
 set_case_analysis 0 [get_ports test_mode]
 set_case_analysis 0 [get_ports scan_en]
 
-source constraints/banister_hist.sdc
+# Read the shared constraints beside this file, which may stand in a patched copy
+source [file join [file dirname [info script]] banister_hist.sdc]
--- a/constraints/banister_hist.sdc
+++ b/constraints/banister_hist.sdc
@@ -59,16 +59,8 @@
 set_input_delay -clock core_clk -max 2.0 $scan_inputs
 set_input_delay -clock core_clk -min 0.0 $scan_inputs
 set_output_delay 0.0 -clock core_clk $scan_outputs
-# No one reads scan_out in functional mode: the tester reads it only while shifting, and
-# banister_hist.shift.sdc times it then against the tester's budget at 25 MHz. Its functional path
-# from a partition's last chain register through the output pad into the board's 10 pF has no
-# requirement, so it is false in this mode. A bound of one core period, as on spi_miso, did not
-# measure that path either: with the partitions' timing views the clock-to-output arc holds the
-# partition's own clock insertion, about 2.2 ns, which -ignore_clock_latency cannot take out, and
-# scan_out[1] read 8.782 ns against 8.695 ns there and 6.628 ns from its launching register in flat
-# timing (specification, scan section). No proof or assertion stands behind this exception: it
-# rests on the use of the pins that the requirements give (scan shift at 25 MHz).
-set_false_path -to $scan_outputs
+# test_mode gates each scan output at its pad, so the functional mode's case analysis holds the pins
+# at 0 and the output delay above times nothing there. banister_hist.shift.sdc times them while shifting.
 
 # Asynchronous and static pins
 set async_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
