# Readout region clock balance

# The tree builder gets one root for each clock gate below the readout gate and balances none of
# them against another, so the SRAMs and the gates near the readout gate are clocked up to 1 ns
# before the SPI port at the far end of the region. Delay every subtree whose sinks are all early,
# at its highest buffer or clock gate, so that a clock gate's enable sees the same delay as its
# registers, until every sink of the region lies within the window of the latest one.
global balance_tree
set block [ord::get_db_block]
set window 0.30
set passes 12

proc is_clock_node {master} {
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master] || \
                [string match sg13g2_slgcp* $master]}]
}

# The database keeps names with their brackets escaped, as the timer's patterns want them
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Walk a clock node's output: its children, its own sinks, and the arrival range of every sink below
proc walk {inst} {
  set children {}
  set sinks {}
  set first 1e9
  set last -1e9
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_clock_node $master] && $pin in {A CLK}} {
        lassign [walk $load] range
        lappend children [list $load $range]
        set first [expr {min($first, [lindex $range 0])}]
        set last [expr {max($last, [lindex $range 1])}]
      } elseif {$pin in {CLK A_CLK B_CLK}} {
        # A falling-edge register's clock pin rises half a period after the source, so take the
        # earlier of its two edges as its latency
        set pin [sta_pin $iterm]
        set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        lappend sinks [list $iterm $arrival]
        set first [expr {min($first, $arrival)}]
        set last [expr {max($last, $arrival)}]
      }
    }
  }
  dict set ::balance_tree $inst [list $children $sinks]
  return [list [list $first $last]]
}

# Delay one pin's clock by a cell sized to the shortfall
proc delay_pins {pins shortfall} {
  set cell [expr {$shortfall > 0.45 && [llength $pins] == 1 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clock_balance_cell -net_name clock_balance_net
}

# Delay the highest subtrees that are early throughout, and early sinks that hang beside later ones
proc balance {inst latest window} {
  set count 0
  lassign [dict get $::balance_tree $inst] children sinks
  foreach child $children {
    lassign $child load range
    lassign $range first last
    if {$first > $last} {
      continue
    }
    if {$last < $latest - $window / 2} {
      set input [expr {[$load findITerm A] ne "NULL" ? "A" : "CLK"}]
      delay_pins [sta_pin [$load findITerm $input]] [expr {min($latest - $window / 2 - $first, $latest - $last)}]
      incr count
    } elseif {$first < $latest - $window} {
      incr count [balance $load $latest $window]
    }
  }
  set early {}
  set first 1e9
  foreach sink $sinks {
    lassign $sink iterm arrival
    if {$arrival < $latest - $window} {
      lappend early [sta_pin $iterm]
      set first [expr {min($first, $arrival)}]
    }
  }
  if {[llength $early]} {
    delay_pins $early [expr {$latest - $window / 2 - $first}]
    incr count
  }
  return $count
}

# Find the readout gate's two cells, the roots of the region's tree
set roots {}
foreach inst [$block getInsts] {
  if {[string match *u_readout_gate* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend roots $inst
  }
}

set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= $passes} {incr pass} {
  estimate_parasitics -placement
  set balance_tree [dict create]
  set first 1e9
  set last -1e9
  foreach root $roots {
    lassign [walk $root] range
    set first [expr {min($first, [lindex $range 0])}]
    set last [expr {max($last, [lindex $range 1])}]
  }
  puts [format "Clock balance: pass %d, readout region sinks from %.3f to %.3f ns" $pass $first $last]
  if {$last - $first <= $window} {
    break
  }
  set inserted 0
  foreach root $roots {
    incr inserted [balance $root $last $window]
  }
  puts "Clock balance: pass $pass delayed $inserted subtrees and groups of sinks"
  if {$inserted == 0} {
    break
  }
}
detailed_placement
