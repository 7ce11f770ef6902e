# Chip floorplan check: the plain channels between the four partitions
#
# Reads the chip's floorplan database (DATABASE) and measures the channel between every two
# partitions that face each other across one: P0 west of P1, P2 below P1 and P3 below P2. The
# requirements ("Interfaces and floorplan") allow plain channels between partitions no wider than
# 50 um. Prints one PASS or FAIL line a channel and ends with CHIPFLOOR PASS or CHIPFLOOR FAIL; any
# missing partition, a fourth channel or a channel missing from the three exits with a failure.

set channel_limit 50.0

set failures 0
proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc give_up {message} {
  puts "FAIL $message"
  puts "CHIPFLOOR FAIL"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  give_up "database: DATABASE is not set or names no file"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking [$block getName] from $::env(DATABASE)"

set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hist_partition"} {
    continue
  }
  # The instance's number is its input port (u_partitionN on rxN)
  if {![regexp {^u_partition(\d)$} [$inst getName] -> port]} {
    give_up "partitions: [$inst getName] is not named u_partitionN"
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    give_up "partitions: [$inst getName] is not placed"
  }
  dict set partitions $port $inst
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  give_up "partitions: expected P0 to P3, found [lsort [dict keys $partitions]]"
}

# Channels: two partitions whose outlines overlap along one axis face each other across the gap along
# the other; only the three pairs of the plan may do so
set wanted {{0 1} {1 2} {2 3}}
set found {}
foreach a {0 1 2 3} {
  foreach b {0 1 2 3} {
    if {$b <= $a} {
      continue
    }
    set box_a [[dict get $partitions $a] getBBox]
    set box_b [[dict get $partitions $b] getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      give_up "channel P$a/P$b: the partitions overlap"
    }
    if {$overlap_y > 0} {
      set gap [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]
      set axis "x"
    } elseif {$overlap_x > 0} {
      set gap [expr {max([$box_a yMin], [$box_b yMin]) - min([$box_a yMax], [$box_b yMax])}]
      set axis "y"
    } else {
      continue
    }
    set width [expr {double($gap) / $dbu}]
    # A pair that faces across a third partition, with two channels and its outline between them, has
    # no channel of its own; any other pair that the plan has not is a failure
    if {[lsearch -exact $wanted [list $a $b]] < 0} {
      if {$width <= 2 * $channel_limit} {
        verdict "channel P$a/P$b" 0 [format "%.2f um along %s, a channel that the plan has not" $width $axis]
      }
      continue
    }
    lappend found [list $a $b]
    verdict "channel P$a/P$b" [expr {$width <= $channel_limit + 1e-6}] \
      [format "%.2f um along %s (%s and %s), at most %.1f um" $width $axis \
        [[dict get $partitions $a] getName] [[dict get $partitions $b] getName] $channel_limit]
  }
}
foreach pair $wanted {
  if {[lsearch -exact $found $pair] < 0} {
    verdict "channel P[lindex $pair 0]/P[lindex $pair 1]" 0 "the partitions do not face each other"
  }
}

if {$failures == 0} {
  puts "CHIPFLOOR PASS"
} else {
  puts "CHIPFLOOR FAIL: $failures failed"
  exit 1
}
