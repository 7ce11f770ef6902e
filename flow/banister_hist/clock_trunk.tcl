# Core clock trunk

# The trunk runs from the core_clk pad to a hub, then in five branches of equal buffer count and
# equal length to the four partitions' clock pins and to the readout region's gate. A partition's
# clock pin sits in a channel without rows, so every branch ends in one unbuffered segment as long
# as the longest channel run. Clock tree synthesis then builds only the nets below the gates.
global block dbu trunk_master step rows row_height core_bottom trunk_insts trunk_nets buffer_count hub_point fixed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set spacing 360.0
set step 10.0

# The partition's own tree puts two buffers between its clock pin and its regional gate, with
# their wires, and the readout branch ends in two buffers next to its gate to match them. The
# readout region's tree is deeper below its gate than a partition's, so a third buffer there put the
# region's sinks after every partition leaf (gate latency 2.668 ns against 2.565 to 2.683 ns).
set partition_buffers 2

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the pad's core-side clock net
set pad [[[$block findBTerm core_clk] getNet] getITerms]
set pad_inst [[lindex $pad 0] getInst]
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm p2c] ne "NULL"} {
    set pad_inst $inst
  }
}
set root_net [[$pad_inst findITerm p2c] getNet]
set pad_point [box_centre [[$pad_inst findITerm p2c] getBBox]]
puts [format "Trunk: pad %s, core side at (%.1f, %.1f)" [$pad_inst getName] {*}$pad_point]

# Collect the regional gates: each partition's clock pin and the top's readout gate
set targets {}
set readout_gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "hist_partition"} {
    dict set targets [$inst getName] [list [box_centre [$iterm getBBox]] $iterm]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    lappend readout_gates $iterm
  } elseif {$inst ne $pad_inst} {
    error "Trunk: unexpected load [$inst getName] ($master) on the core clock pad"
  }
}
if {[dict size $targets] != 4 || [llength $readout_gates] != 2} {
  error "Trunk: expected four partitions and two readout gates, found [dict keys $targets] and [llength $readout_gates] gates"
}

# Index the rows, so that a point can be tested for a legal site
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_bottom [um [[$block getCoreArea] yMin]]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {int(round(([um [$box yMin]] - $core_bottom) / $row_height))}]
  dict lappend rows $index [list [um [$box xMin]] [um [$box xMax]]]
}

proc legal {point} {
  lassign $point x y
  set index [expr {int(floor(($y - $::core_bottom) / $::row_height))}]
  foreach neighbour [list $index [expr {$index - 1}] [expr {$index + 1}]] {
    if {![dict exists $::rows $neighbour]} {
      return 0
    }
  }
  foreach span [dict get $::rows $index] {
    if {$x > [lindex $span 0] + 5.0 && $x < [lindex $span 1] - 5.0} {
      return 1
    }
  }
  return 0
}

# Find the nearest legal point from each partition pin, along the channel that it faces. Of two
# ends within 60 um of the same length, take the one toward the pad, where the trunk comes from:
# P1's pin 74 um further east in one build put the east lane 840 um away, as far as the channel's
# west end past the halo, and the trunk then ran 2.7 mm branches from a hub at the north edge.
proc channel_mouth {pin toward} {
  set found {}
  foreach direction {{1 0} {-1 0} {0 1} {0 -1}} {
    foreach side {0 25 -25 30 -30 40 -40 50 -50} {
      for {set reach $::step} {$reach < 2000.0} {set reach [expr {$reach + $::step}]} {
        set point [list [expr {[lindex $pin 0] + [lindex $direction 0] * $reach + [lindex $direction 1] * $side}] \
                        [expr {[lindex $pin 1] + [lindex $direction 1] * $reach + [lindex $direction 0] * $side}]]
        if {[legal $point]} {
          lappend found [list [expr {$reach + abs($side)}] $point]
          break
        }
      }
    }
  }
  if {$found eq ""} {
    error "Trunk: no legal site reaches the pin at $pin"
  }
  set shortest [lindex [lsort -real -index 0 $found] 0 0]
  set best {}
  foreach mouth $found {
    lassign $mouth length point
    if {$length <= $shortest + 60.0 && ($best eq "" || [distance $point $toward] < [distance [lindex $best 1] $toward])} {
      set best $mouth
    }
  }
  return $best
}

set final_length 0.0
dict for {name target} $targets {
  set mouth [channel_mouth [lindex $target 0] $pad_point]
  dict set mouths $name $mouth
  set final_length [expr {max($final_length, [lindex $mouth 0])}]
}
puts [format "Trunk: final unbuffered segment %.1f um" $final_length]

# Place the readout gate at the centre of the readout region's clock sinks
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach gate $readout_gates {
  foreach iterm [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
}
set centre [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
set gate_point $centre
for {set reach 0.0} {![legal $gate_point]} {set reach [expr {$reach + $step}]} {
  if {$reach > 1000.0} {
    error "Trunk: no legal site near the readout sinks' centre"
  }
  set gate_point [list [lindex $centre 0] [expr {[lindex $centre 1] - $reach}]]
}
dict set targets readout [list $gate_point {}]
puts [format "Trunk: readout gate at (%.1f, %.1f), centre of %d sinks" {*}$gate_point $sinks]

# Fixed branch ends are the channel mouths, where the pin lies a full final segment away
set fixed {}
set free {}
dict for {name target} $targets {
  if {$name ne "readout" && [lindex [dict get $mouths $name] 0] >= $final_length - 3 * $step} {
    dict set fixed $name [lindex [dict get $mouths $name] 1]
  } else {
    lappend free $name
  }
}

# Choose the hub with the shortest pad-to-pin run whose fixed ends need little detour. A free end
# can lie anywhere a final segment from its pin, so its branch is at least the rest of the way.
# Short branches are preferred, so that most of the trunk is common to every gate.
set core [$block getCoreArea]
set best_cost 1e12
for {set x [um [$core xMin]]} {$x < [um [$core xMax]]} {set x [expr {$x + 2 * $step}]} {
  for {set y [um [$core yMin]]} {$y < [um [$core yMax]]} {set y [expr {$y + 2 * $step}]} {
    set hub [list $x $y]
    if {![legal $hub]} {
      continue
    }
    set lengths {}
    dict for {name end} $fixed {
      lappend lengths [distance $hub $end]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    foreach name $free {
      set longest [expr {max($longest, [distance $hub [lindex [dict get $targets $name] 0]] - $final_length + $step)}]
    }
    set detour 0.0
    foreach length $lengths {
      set detour [expr {$detour + $longest - $length}]
    }
    set cost [expr {10.0 * $detour + [distance $pad_point $hub] + 1.5 * $longest}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set hub_point $hub
      set branch_length $longest
    }
  }
}
puts [format "Trunk: hub at (%.1f, %.1f), branches of %.1f um plus %.1f um to the pin" {*}$hub_point $branch_length $final_length]

# Put each free branch end a branch length from the hub and a final segment from its gate
dict for {name target} $targets {
  if {[lsearch $free $name] < 0} {
    continue
  }
  set pin [lindex $target 0]
  set best_error 1e12
  for {set x [um [$core xMin]]} {$x < [um [$core xMax]]} {set x [expr {$x + $step}]} {
    set needed [expr {$branch_length - abs($x - [lindex $hub_point 0])}]
    if {$needed < 0} {
      continue
    }
    foreach y [list [expr {[lindex $hub_point 1] + $needed}] [expr {[lindex $hub_point 1] - $needed}]] {
      set point [list $x $y]
      set error [expr {abs([distance $point $pin] - $final_length)}]
      if {$error < $best_error && [legal $point]} {
        set best_error $error
        set end $point
      }
    }
  }
  if {$best_error > $step} {
    error "Trunk: no branch end for $name lies $branch_length um from the hub and $final_length um from its gate"
  }
  dict set fixed $name $end
  puts [format "Trunk: %s branch ends at (%.1f, %.1f)" $name {*}$end]
}

# Points along an L-shaped path, vertical leg first unless that leaves the rows
proc path_points {from to count} {
  set result {}
  foreach order {vertical horizontal} {
    set result {}
    set length [distance $from $to]
    if {$order eq "vertical"} {
      set corner [list [lindex $from 0] [lindex $to 1]]
    } else {
      set corner [list [lindex $to 0] [lindex $from 1]]
    }
    set first [distance $from $corner]
    set good 1
    for {set k 1} {$k < $count} {incr k} {
      set arc [expr {$length * $k / $count}]
      if {$arc <= $first} {
        set fraction [expr {$first > 0 ? $arc / $first : 0}]
        set point [list [expr {[lindex $from 0] + ([lindex $corner 0] - [lindex $from 0]) * $fraction}] \
                        [expr {[lindex $from 1] + ([lindex $corner 1] - [lindex $from 1]) * $fraction}]]
      } else {
        set fraction [expr {($arc - $first) / ($length - $first)}]
        set point [list [expr {[lindex $corner 0] + ([lindex $to 0] - [lindex $corner 0]) * $fraction}] \
                        [expr {[lindex $corner 1] + ([lindex $to 1] - [lindex $corner 1]) * $fraction}]]
      }
      set good [expr {$good && [legal $point]}]
      lappend result $point
    }
    if {$good} {
      break
    }
  }
  return $result
}

# The row site under a point, in database units, with the row's orientation
proc site_at {x y} {
  set x [expr {int(round($x * $::dbu))}]
  set y [expr {int(round($y * $::dbu))}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set width [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      return [list [expr {$origin + int(floor(($x - $origin) / double($width))) * $width}] [$box yMin] [$row getOrient]]
    }
  }
  error "Trunk: no row under ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}])"
}

# Create one trunk buffer and its output net
set buffer_count 0
proc trunk_buffer {point input_net name} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int([lindex $point 0] * $::dbu)}] [expr {int([lindex $point 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $net
  incr ::buffer_count
  return $net
}
set trunk_insts {}
set trunk_nets [list $root_net]

# Build the common run from the pad to the hub
set pad_iterms {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getInst] ne $pad_inst} {
    lappend pad_iterms $iterm
    $iterm disconnect
  }
}
set common_segments [expr {int(ceil([distance $pad_point $hub_point] / $spacing))}]
set net $root_net
set index 0
foreach point [concat [path_points $pad_point $hub_point $common_segments] [list $hub_point]] {
  set net [trunk_buffer $point $net trunk_common_[incr index]]
}
set hub_net $net
puts "Trunk: $index buffers from the pad to the hub"

# Length of a path through its corner points
proc path_length {points} {
  set length 0.0
  for {set k 1} {$k < [llength $points]} {incr k} {
    set length [expr {$length + [distance [lindex $points [expr {$k - 1}]] [lindex $points $k]]}]
  }
  return $length
}

# Build the five branches with one buffer count. A short branch takes its extra length at a side
# step of one buffer, on the side that lengthens both of its segments.
set branch_segments [expr {int(ceil($branch_length / $spacing))}]
dict for {name end} $fixed {
  if {$name eq "readout"} {
    set final [distance $end [lindex [dict get $targets readout] 0]]
  } else {
    set final [distance $end [lindex [dict get $targets $name] 0]]
  }
  set wanted [expr {$branch_length + $final_length - $final}]
  set points [path_points $hub_point $end $branch_segments]
  set shortfall [expr {$wanted - [distance $hub_point $end]}]
  if {$shortfall > 1.0} {
    set done 0
    foreach index [lsort -command {apply {{a b} {expr {abs($a - 0.5) < abs($b - 0.5) ? -1 : 1}}}} \
        [lmap k [lsearch -all $points *] {expr {double($k) / [llength $points]}}]] {
      set index [expr {int(round($index * [llength $points]))}]
      lassign [lindex $points $index] x y
      foreach moved [list [list [expr {$x + $shortfall / 2}] $y] [list [expr {$x - $shortfall / 2}] $y] \
                          [list $x [expr {$y + $shortfall / 2}]] [list $x [expr {$y - $shortfall / 2}]]] {
        set trial [lreplace $points $index $index $moved]
        if {[legal $moved] && abs([path_length [concat [list $hub_point] $trial [list $end]]] - $wanted) < 1.0} {
          set points $trial
          set done 1
          break
        }
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      error "Trunk: no side step gives the $name branch its missing [format %.1f $shortfall] um"
    }
  }
  set net $hub_net
  set index 0
  foreach point [concat $points [list $end]] {
    set net [trunk_buffer $point $net trunk_${name}_[incr index]]
  }
  set length [path_length [concat [list $hub_point] $points [list $end]]]

  # End at the partition's pin, or at the readout gate behind as many buffers as a partition has inside
  if {$name eq "readout"} {
    set gate_point [lindex [dict get $targets readout] 0]
    for {set k 1} {$k <= $partition_buffers} {incr k} {
      set point [list [expr {[lindex $gate_point 0] - 10.0 * ($partition_buffers - $k + 1)}] [lindex $gate_point 1]]
      set net [trunk_buffer $point $net trunk_${name}_[incr index]]
    }
    set offset 0
    foreach gate $readout_gates {
      $gate connect $net
      set inst [$gate getInst]
      lassign [site_at [expr {[lindex $gate_point 0] + $offset}] [lindex $gate_point 1]] x y orient
      # Orient before placing: setOrient keeps the instance's origin, so a gate turned from MX to R0
      # after setLocation moved a row up, onto a row of the other orientation, where its supply
      # pins missed the rails (PSM-0069 in the final report)
      $inst setOrient $orient
      $inst setLocation $x $y
      if {[[$inst getBBox] yMin] != $y || [$inst getOrient] ne $orient} {
        error "Trunk: [$inst getName] is not on its row at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) in $orient"
      }

      # Fix the gate on its site: the tree builder clones a clock gate whose fanout's Steiner tree
      # has long edges and joins the clones to the gate's input net, the trunk's do-not-touch net
      # (ODB-0373 once the partition was placed at density 0.70), and it leaves a fixed gate alone
      $inst setPlacementStatus FIRM
      set offset [expr {$offset + 10.0}]
    }
  } else {
    set iterm [lindex [dict get $targets $name] 1]
    $iterm connect $net
  }
  puts [format "Trunk: %-12s %d buffers, %.1f um of branch and %.1f um to its gate" $name $index $length $final]
  dict set branch_lengths $name [expr {$length + $final}]
}

# Stop if the branches differ in length by more than a routing step
set lengths [dict values $branch_lengths]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2 * $step} {
  error "Trunk: branch lengths differ: $branch_lengths"
}

# Join the new buffers to the supplies, then keep repair and the tree builder off the trunk
global_connect
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
puts "Trunk: $buffer_count buffers in all"

# Collect the nets below the regional gate and the divided and forwarded clocks for the tree builder
set clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $trunk_nets $net] >= 0 || [$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    # Leave out nets behind a clock inverter, which the flow clones to its loads before the tree
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$pin in {CLK A_CLK B_CLK GATE_N} || ($master eq "hist_partition" && $pin eq "rx_clk")} {
      if {[lsearch -exact $clock_nets [$net getName]] < 0} {
        lappend clock_nets [$net getName]
      }
    }
  }
}
puts "Trunk: [llength $clock_nets] clock nets below the gates go to the tree builder"
# The tree builder's settings for each level of the tree (flow/common/clock_tree.tcl), on these nets alone
source [file join [file dirname [info script]] .. common clock_tree.tcl]
set ::env(CTS_ARGS) [concat [clock_tree_args] [list -clk_nets $clock_nets]]
