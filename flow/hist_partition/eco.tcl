# ECO on the routed partition

# Sign-off's extraction reads hold a few picoseconds shorter at SRAM write-data pins than the
# flow's estimate, on which the flow repaired hold. This stage reads the routed database with
# extracted parasitics of both corners (scripts/extract_spef.tcl, the corner scaling of the
# project's own checks) and repairs hold again at a small margin, where a path also keeps its
# setup slack at the slow corner. New cells are placed, only the nets whose pins changed or moved
# lose their wires, and the router completes them; then fill cells and supply connections again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set_propagated_clock [all_clocks]
puts "ECO: before repair"
report_worst_slack -min
report_worst_slack -max
report_check_types -violators

# Record every cell's place, and each net's pins, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair, with global routing in step so that the new nets get guides
remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname $::env(FASTROUTE_TCL)] route_layers.tcl]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup on the extraction first: routing can leave the record splitter's paths short of the
# slack that the route stage's estimate gave them (-0.26 ns extracted where the estimate met). It
# only sizes cells: a new or removed buffer there stopped on a net whose route tree could not be
# built (RSZ-0074), and outside incremental global routing every move crashed in the global
# router's net callback (signal 11).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $margin -verbose

# Mend with a delay cell at the data pin each endpoint that hold repair leaves (RSZ-0064), where
# setup keeps 0.5 ns, twice the cell's delay at the slow corner. An input port's path to a
# synchronizer's first stage was left at -0.023 ns this way, with no move tried.
set mended 0
set ends [lmap path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 20 -endpoint_path_count 1] {
  get_property $path endpoint
}]
foreach pin $ends {
  set name [get_full_name $pin]
  if {![string match */* $name] || [get_property $pin slack_max] < 0.5} {
    puts "ECO: hold at $name left, setup [get_property $pin slack_max] ns"
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name hold_mend_cell -net_name hold_mend_net
  incr mended
}
puts "ECO: $mended delay cells for hold"

# Repair hold in scan shift too, on the shift constraints. There every input is timed against the
# core clock at the registers' mean arrival, and the rx capture registers take that clock late,
# through the rx clock mux: sign-off read rx_data[13] at -0.003 ns with the functional repair alone.
# Setup in shift has 20 ns to spare.
read_sdc [file join [file dirname $::env(FLOW_SDC)] hist_partition.shift.sdc]
set_propagated_clock [all_clocks]
puts "ECO: shift mode before repair"
report_worst_slack -min
repair_timing -hold -hold_margin $margin -verbose
puts "ECO: shift mode after repair"
report_worst_slack -min
puts "ECO: after repair"
report_worst_slack -min
report_worst_slack -max
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed, or whose cells moved
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets to route again"
global_route -end_incremental
if {[llength $touched] == 0} {
  puts "ECO: nothing changed"
}

# Complete the routing as the flow's detailed route stage does
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# Repair antennas on the new routes, as the flow's detailed route stage does: a hold cell far from
# its driver took a Metal4 route of ratio 705 against 200
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
  incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  error "ECO: antenna violations remain after $rounds rounds of repair"
}
puts "ECO: antennas clean after $rounds rounds of repair"
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO DONE"
