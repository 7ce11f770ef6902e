# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets count
# from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Tree buffers that drive clock pins alone take the leaf master (flow/common/clock_tree.tcl)
clock_leaf_sizing

# Keep every tree buffer within the fanout limit
clock_fanout_repair

# Balance the gated subtrees
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize what moved
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
