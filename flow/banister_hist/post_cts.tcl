# Setup repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Tree buffers that drive clock pins alone take the leaf master (flow/common/clock_tree.tcl)
clock_leaf_sizing

# Keep every tree buffer within the fanout limit
clock_fanout_repair
estimate_parasitics -placement

# Balance the readout region's subtrees
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement

# Repair setup only. With both corners loaded, the fast corner takes the slow corner's clock
# latency into the divided clocks and the partitions' internal trees, and shows hold misses of
# up to 4.7 ns that a one-corner analysis does not have. Hold is repaired in the next step, with
# the fast corner alone.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
report_tns
report_wns
report_worst_slack -max
