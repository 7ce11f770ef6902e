# Partition clock balance

# The tree builder builds one tree for each clock gate below the regional gate and balances none of
# them against another, and the leaf sizing after it moves the small gated nets later. Delay every
# subtree whose sinks are all early, at its highest buffer or clock gate, until every register and
# SRAM below the regional gate lies within the window below the partition's latest sink, which is
# fixed before the first pass. This keeps the partition's skew, and with it the chip's domain skew,
# from growing with the smaller tree, and adds no insertion.
global balance_tree balance_ranges balance_limits block roots delay_cells
set block [ord::get_db_block]
set window 0.30
set passes 12

# Estimate clock wires as the layers that they are routed on, as the top's balance does
set_wire_rc -clock -layers {Metal3 Metal4}

source [file join [file dirname [info script]] .. common clock_delay.tcl]

# Find the regional gate's cells, the roots of the gated and the ungated branch
set roots {}
foreach inst [$block getInsts] {
  if {[string match u_region_gate/* [$inst getName]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] == 0} {
  error "Partition clock balance: no regional gate cell (u_region_gate/*, sg13g2_slgcp*) found"
}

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
set target $last
puts [format "Partition clock balance: %d roots, sinks from %.3f to %.3f ns, target %.3f ns, window %.2f ns" \
  [llength $roots] $first $last $target $window]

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
  puts [format "Partition clock balance: pass %d kept %d of %d delay cells, sinks from %.3f to %.3f ns" \
    $pass [expr {[llength $inserted] - $removed}] [llength $inserted] $first $last]
}
detailed_placement

# Repair with the platform's clock wire estimate, as before the balance
source $::env(PLATFORM_DIR)/setRC.tcl
