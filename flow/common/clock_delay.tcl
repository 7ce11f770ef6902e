# Clock delay cells

# Delay cells, shortest first, each with its least delay in the tree at the slow corner
set ::delay_cells {sg13g2_buf_8 0.10 sg13g2_dlygate4sd1_1 0.22 sg13g2_dlygate4sd2_1 0.30 sg13g2_dlygate4sd3_1 0.60}

# Latest leaf of a partition after its clock pin at the slow corner, 2.51 to 2.57 ns in the flat clock
# report of the routed chip (pins at 2.43 to 2.52 ns, leaves at 4.66 to 5.07 ns)
set partition_insertion 2.57

proc is_clock_node {master} {
  return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master] || \
                [string match sg13g2_slgcp* $master]}]
}

# The database keeps names with their brackets escaped, as the timer's patterns want them
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc latency {iterm} {
  # A falling-edge register's clock pin rises half a period after the source, so take the
  # earlier of its two edges as its latency
  set pin [sta_pin $iterm]
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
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
        lappend children [list $load $iterm $range]
        set first [expr {min($first, [lindex $range 0])}]
        set last [expr {max($last, [lindex $range 1])}]
      } elseif {$pin in {CLK A_CLK B_CLK}} {
        set arrival [latency $iterm]
        lappend sinks [list $iterm $arrival]
        set first [expr {min($first, $arrival)}]
        set last [expr {max($last, $arrival)}]
      }
    }
  }
  dict set ::balance_tree $inst [list $children $sinks]
  dict set ::balance_ranges [$inst getName] [list $first $last]
  return [list [list $first $last]]
}

# Put one delay cell between a net and some of its loads, next to them, and return it. A cell
# that once overshot the target is not offered to those loads again.
proc delay_loads {key iterms wanted allowed} {
  set cell ""
  set level 0
  set limit [expr {[dict exists $::balance_limits $key] ? [dict get $::balance_limits $key] : 99}]
  foreach {master delay} $::delay_cells {
    if {$level < $limit && $delay <= min($wanted, $allowed)} {
      set cell $master
      set chosen $level
    }
    incr level
  }
  if {$cell eq ""} {
    return ""
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set dbu [$::block getDbUnitsPerMicron]
  set location [list [expr {$sum_x / [llength $iterms] / double($dbu)}] [expr {$sum_y / [llength $iterms] / double($dbu)}]]
  insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms {sta_pin $iterm}] -location $location \
    -buffer_name clock_balance_cell -net_name clock_balance_net
  set inst [[[lindex $iterms 0] getNet] getFirstOutput]
  set inst [$inst getInst]
  [[$inst findITerm X] getNet] setSigType CLOCK

  # A delay gate's output is too slow for an SRAM's clock pins (0.6 ns at most; a
  # dlygate4sd2_1 gave 0.87 ns on two of them), so a buffer beside them drives them
  if {[string match sg13g2_dlygate* $cell]} {
    set sram_pins 0
    foreach iterm $iterms {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        incr sram_pins
      }
    }
    if {$sram_pins} {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $iterms {sta_pin $iterm}] -location $location \
        -buffer_name clock_balance_cell -net_name clock_balance_net
      [[lindex $iterms 0] getNet] setSigType CLOCK
    }
  }
  return [list $inst $key $chosen]
}

# Take a delay cell out again and join its loads to its input net
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay the highest subtrees that are early throughout, and early sinks that hang beside later ones,
# each by no more than keeps its latest sink at or before the target
proc balance {inst target window} {
  set inserted {}
  set floor [expr {$target - $window}]
  set aim [expr {$target - $window / 2}]
  lassign [dict get $::balance_tree $inst] children sinks
  foreach child $children {
    lassign $child load iterm range
    lassign $range first last
    if {$first > $last || $first >= $floor} {
      continue
    }
    if {$last <= $aim} {
      set cell [delay_loads [$load getName] [list $iterm] [expr {$aim - $first}] [expr {$target - $last}]]
      if {$cell ne ""} {
        lappend inserted $cell
        continue
      }
    }
    set inserted [concat $inserted [balance $load $target $window]]
  }
  set early {}
  set first 1e9
  set last -1e9
  foreach sink $sinks {
    lassign $sink iterm arrival
    if {$arrival < $floor} {
      lappend early $iterm
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
    }
  }
  if {[llength $early]} {
    set cell [delay_loads "[$inst getName] sinks" $early [expr {$aim - $first}] [expr {$target - $last}]]
    if {$cell ne ""} {
      lappend inserted $cell
    }
  }
  return $inserted
}
