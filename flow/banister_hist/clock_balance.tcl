# Readout region clock balance

# The tree builder gets one root for each clock gate below the readout gate and balances none of
# them against another, so the SRAMs and the gates near the readout gate are clocked up to 1 ns
# before the SPI port at the far end of the region. Delay every subtree whose sinks are all early,
# at its highest buffer or clock gate, so that a clock gate's enable sees the same delay as its
# registers, until every sink of the region lies within the window below the target. The target is
# fixed before the first pass, since cells that each pass adds load their parents and would
# otherwise move the region's latest sink, and every later pass with it.
global balance_tree balance_ranges balance_limits block roots delay_cells
set block [ord::get_db_block]
set window 0.25
set passes 12

# Estimate clock wires as the layers that they are routed on (Metal3 and up). With the platform's
# clock wire of 2.5 ohm/um the region's sinks read 0.86 to 1.35 ns later than extraction of the
# routed top, with Metal3 and Metal4 0.57 to 0.92 ns.
set_wire_rc -clock -layers {Metal3 Metal4}

source [file join [file dirname [info script]] .. common clock_delay.tcl]

# Find the readout gate's two cells, the roots of the region's tree
set roots {}
foreach inst [$block getInsts] {
  if {[string match *u_readout_gate* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend roots $inst
  }
}

# Measure the region and the partitions' clock pins
proc measure {} {
  estimate_parasitics -placement
  set ::balance_tree [dict create]
  set ::balance_ranges [dict create]
  set first 1e9
  set last -1e9
  foreach root $::roots {
    lassign [walk $root] range
    set first [expr {min($first, [lindex $range 0])}]
    set last [expr {max($last, [lindex $range 1])}]
  }
  return [list $first $last]
}
set_propagated_clock [all_clocks]
lassign [measure] first last
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_partition"} {
    lappend pins [latency [$inst findITerm core_clk]]
  }
}
set partition_last [expr {[tcl::mathfunc::max {*}$pins] + $partition_insertion}]

# Aim at the region's latest sink, and never below the partitions' latest leaves, so that the
# region's delay cells cannot push the target later from pass to pass
set target [expr {max($last, $partition_last)}]
puts [format "Clock balance: readout region sinks from %.3f to %.3f ns, partitions' pins %.3f to %.3f ns" \
  $first $last [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
puts [format "Clock balance: target %.3f ns, window %.2f ns" $target $window]

set balance_limits [dict create]
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {$first >= $target - $window} {
    break
  }
  set inserted {}
  foreach root $roots {
    set inserted [concat $inserted [balance $root $target $window]]
  }
  if {[llength $inserted] == 0} {
    break
  }
  lassign [measure] first last

  # Take out every cell that put a sink after the target, and offer its loads shorter ones
  set removed 0
  foreach record $inserted {
    lassign $record inst key level
    lassign [dict get $balance_ranges [$inst getName]] below_first below_last
    if {$below_last > $target + 0.02} {
      remove_delay $inst
      dict set balance_limits $key $level
      incr removed
    }
  }
  if {$removed} {
    lassign [measure] first last
  }
  puts [format "Clock balance: pass %d kept %d of %d delay cells, sinks from %.3f to %.3f ns" \
    $pass [expr {[llength $inserted] - $removed}] [llength $inserted] $first $last]
}
detailed_placement
