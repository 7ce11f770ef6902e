# Hold repair, one corner a run

# Read the tree's database with one corner's views alone, so that every clock's latency is that
# corner's own, and repair hold with the flow's margin. The scan inputs need most of it at the slow
# corner, where the tree's insertion delay is longest.
set corner $::env(HOLD_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
if {$corner eq "fast"} {
  set libraries [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 ${sram}_fast_1p32V_m55C.lib]
} else {
  set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 ${sram}_slow_1p08V_125C.lib]
}
foreach library [concat $libraries [list $::env(PARTITION_VIEWS)/hist_partition_$corner.lib]] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Hold repair at the $corner corner"
report_worst_slack -min
report_worst_slack -max
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement -max_displacement {2000 1000}
check_placement -verbose
global_connect
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
