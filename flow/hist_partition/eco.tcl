# ECO routing on the routed partition

# Routes what flow/hist_partition/eco_repair.tcl changed: the nets whose wires it took off. Then
# fill cells and supply connections again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_route.sdc

# Guides for every net, as in the route stage; the router keeps the wires that are left
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Complete the routing as the flow's detailed route stage does
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO DONE"
