# Antenna diodes at the partitions' edges

# The partition's abstract carries no gate area, so the router's antenna check cannot see the
# gates inside a partition that a top net reaches, nor the top gates that a partition's output
# net reaches through its own wiring. Give every such net a diode before global routing: one
# at the nearest row to each partition input pin, and one beside each top gate that a
# partition drives.
global antenna_rows antenna_core_bottom antenna_row_height block dbu diode_master diode_count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Index the rows by height
set antenna_row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set antenna_core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set antenna_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {int(round(([$box yMin] / double($dbu) - $antenna_core_bottom) / $antenna_row_height))}]
  dict lappend antenna_rows $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

proc in_row {x y} {
  set index [expr {int(floor(($y - $::antenna_core_bottom) / $::antenna_row_height))}]
  if {![dict exists $::antenna_rows $index]} {
    return 0
  }
  foreach span [dict get $::antenna_rows $index] {
    if {$x > [lindex $span 0] + 2.0 && $x < [lindex $span 1] - 2.0} {
      return 1
    }
  }
  return 0
}

# Walk from a pin in each direction to the first row, and take the row that adds the least detour
# on the way to the net's driver. Taking the nearest row put diodes of P2's rx pins, whose channel
# has no rows, some 800 um to the west of the pins while their repeaters stand 800 um to the east,
# and the routes through them ran 1.6 mm longer.
proc nearest_row {x y driver_x driver_y} {
  set best {}
  foreach direction {{1 0} {-1 0} {0 1} {0 -1}} {
    foreach side {0 20 -20 40 -40} {
      for {set reach 2.0} {$reach < 1000.0} {set reach [expr {$reach + 4.0}]} {
        set px [expr {$x + [lindex $direction 0] * $reach + [lindex $direction 1] * $side}]
        set py [expr {$y + [lindex $direction 1] * $reach + [lindex $direction 0] * $side}]
        if {[in_row $px $py]} {
          set length [expr {$reach + abs($side)}]
          set detour [expr {$length + abs($px - $driver_x) + abs($py - $driver_y) - abs($x - $driver_x) - abs($y - $driver_y)}]
          if {$best eq "" || $detour < [lindex $best 0] || ($detour == [lindex $best 0] && $length < [lindex $best 1])} {
            set best [list $detour $length $px $py]
          }
          break
        }
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [lrange $best 2 3]
}

# Centre of a net's driver, or the given point when the net has none
proc driver_place {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  return [list $x $y]
}

proc add_diode {net x y} {
  set name "ANTENNA_partition_[incr ::diode_count]"
  set inst [odb::dbInst_create $::block $::diode_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Add the diodes
set ::diode_count 0
set input_diodes 0
set unreached 0
set output_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hist_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    # Clock pins are left out: the trunk's nets are fixed, and a diode would load the tree
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set place [nearest_row $pin_x $pin_y {*}[driver_place $net $pin_x $pin_y]]
      if {$place eq ""} {
        incr unreached
        continue
      }
      add_diode $net {*}$place
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {$load eq $inst || ![$sink isInputSignal] || [[$load getMaster] isBlock] || [[$load getMaster] isPad]} {
          continue
        }
        lassign [$load getLocation] x y
        add_diode $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        incr output_diodes
      }
    }
  }
}
puts "Antennas: $input_diodes diodes at partition input pins, $output_diodes beside gates that partitions drive"
puts "Antennas: $unreached partition input pins have no row within reach and get no diode"

# Join the diodes to the supplies and legalize them
global_connect
detailed_placement
check_placement
