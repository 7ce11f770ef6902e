# Setup repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets count from the
# registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Give far clock sinks a buffer of their own. The tree builder joins a leaf's sinks wherever they
# stand, and a register 700 um from its leaf buffer read 168 ps of clock slew against 150 ps at the
# typical corner, while every sink up to 389 um away met the limit. Each group of sinks more than
# 500 um from its driver gets a buffer at its centre. A lower threshold buffered 46 groups and put
# the region's latest sinks 0.17 ns later.
set far_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set far_buffers 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 500 * $far_dbu} {
        lappend far [list $iterm $x $y]
      }
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first_iterm first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= 100 * $far_dbu} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set location [list [expr {$sum_x / [llength $group] / double($far_dbu)}] [expr {$sum_y / [llength $group] / double($far_dbu)}]]
    set pins [lmap sink $group {get_pins "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]"}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clock_far_cell -net_name clock_far_net
    [[lindex [lindex $group 0] 0] getNet] setSigType CLOCK
    incr far_buffers
  }
}
puts "Clock sinks: $far_buffers buffers for sinks far from their leaf"
detailed_placement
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
