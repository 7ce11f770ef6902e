# ECO cell placement helpers

# Stop on any object that the patched netlist and the routed database do not both hold
proc unmatched {message} {
  puts "ECO UNMATCHED $message"
  error "ECO: $message"
}

proc find_instance {block name} {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    unmatched "no instance $name in [$block getName]"
  }
  return $instance
}

proc find_pin {instance name} {
  set pin [$instance findITerm $name]
  if {$pin eq "NULL"} {
    unmatched "no pin $name on [$instance getName]"
  }
  return $pin
}

proc pin_net {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    unmatched "[[$pin getInst] getName]/[[$pin getMTerm] getName] is unconnected"
  }
  return $net
}

# The one output pin that drives a net
proc net_driver {net} {
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    unmatched "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Fillers by name, with master and place
proc fillers {block} {
  set found {}
  foreach instance [$block getInsts] {
    if {[string match sg13g2_fill_* [[$instance getMaster] getName]]} {
      dict set found [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
    }
  }
  return $found
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows by their lower edge
proc row_table {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
  }
  return $rows
}

# Find the run of abutting fillers nearest a point that a cell can take. A run wider than the cell
# leaves a gap that refilling closes with new fillers, so it counts the penalty on top of its
# distance: by default a run of exactly the cell's width anywhere within reach wins. Returns x, y,
# the fillers, the spare width and the distance.
proc filler_run {block rows master point_x point_y reach penalty} {
  set width [$master getWidth]
  set cells {}
  foreach instance [$block getInsts] {
    set box [$instance getBBox]
    if {abs([$box xMin] - $point_x) > $reach || abs([$box yMin] - $point_y) > $reach} {
      continue
    }
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $instance]
  }
  set best {}
  dict for {y row_cells} $cells {
    if {![dict exists $rows $y]} {
      continue
    }
    set row_cells [lsort -integer -index 0 $row_cells]
    set count [llength $row_cells]
    for {set first 0} {$first < $count} {incr first} {
      set run {}
      set start [lindex $row_cells $first 0]
      set end $start
      for {set next $first} {$next < $count} {incr next} {
        lassign [lindex $row_cells $next] x_min x_max instance
        if {$x_min != $end || ![string match sg13g2_fill_* [[$instance getMaster] getName]]} {
          break
        }
        lappend run $instance
        set end $x_max
        if {$end - $start >= $width} {
          break
        }
      }
      if {$end - $start < $width} {
        continue
      }
      set spare [expr {$end - $start - $width}]
      set distance [expr {abs($start + $width / 2 - $point_x) + abs($y - $point_y)}]
      set score [expr {($spare > 0 ? $penalty : 0) + $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $start $y $run $spare $distance]
      }
    }
  }
  if {$best eq ""} {
    unmatched "no run of fillers for [$master getName] within [expr {$reach / [$block getDbUnitsPerMicron]}] um"
  }
  return [lrange $best 1 end]
}

# Take a run of fillers out and put a new cell in their place
proc place_on_fillers {block rows master name point_x point_y reach {penalty ""}} {
  if {$penalty eq ""} {
    set penalty [expr {10 * $reach}]
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [filler_run $block $rows $master $point_x $point_y $reach $penalty] x y run spare distance
  set names {}
  foreach filler $run {
    lappend names [$filler getName]
    odb::dbInst_destroy $filler
  }
  set instance [odb::dbInst_create $block $master $name]
  if {$instance eq "NULL"} {
    unmatched "instance $name already exists"
  }
  $instance setOrient [[lindex [dict get $rows $y] 0] getOrient]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED

  # Join the group of a floorplan region that holds the place, since the detailed placer keeps
  # every other cell out of a region
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x + [$master getWidth] <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $instance
        puts "ECO: $name joins the group [$group getName] of the region that it lies in"
        break
      }
    }
    if {[$instance getGroup] ne "NULL"} {
      break
    }
  }
  puts [format "ECO: %s (%s) at (%.3f, %.3f), %.1f um from its target, in place of %s%s" $name \
    [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] \
    [join $names {, }] [expr {$spare ? [format ", %.2f um left to refill" [expr {double($spare) / $dbu}]] : ""}]]
  return [list $instance $names]
}

# Legalize the new cells alone, with every start cell locked. The detailed placer cannot work among
# fillers, so they come out first and are placed again after, where they were wherever nothing
# changed. Returns the fillers taken out and those placed anew, against the given ones.
proc legalize_new {block placed fillers_before} {
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  set locked {}
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && $instance ni $placed} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement -max_displacement {20 10}
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  foreach instance $placed {
    lassign [$instance getLocation] x y
    puts [format "ECO: %s legal at (%.3f, %.3f)" [$instance getName] [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]]
  }

  # Compare the fillers with the given ones
  set removed {}
  set added {}
  set fillers_after [fillers $block]
  dict for {name place} $fillers_before {
    if {![dict exists $fillers_after $name] || [dict get $fillers_after $name] ne $place} {
      lappend removed $name
    }
  }
  dict for {name place} $fillers_after {
    if {![dict exists $fillers_before $name] || [dict get $fillers_before $name] ne $place} {
      lappend added $name
    }
  }
  puts "ECO: [llength $removed] fillers taken out ([join $removed {, }]),\
    [llength $added] placed anew ([join $added {, }])"
  return [list $removed $added]
}
