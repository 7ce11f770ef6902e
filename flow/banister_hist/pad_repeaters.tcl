# Pad repeaters

# An input pad drives at most 512 fF with a 1.2 ns slew, and the routes from the pads to the rx pins
# run up to 2.5 mm from the east pads and 1.4 mm along the north edge, since each partition's rx pins
# lie near one end of its north edge. Each rx pad therefore drives one repeater in the lane beside
# it, and the repeater drives the route. Every port's data, frame and clock get the same cell at the
# same distance from their pads, so the link's timing at the partition pins keeps the skew of the
# routes alone.
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster $::env(PAD_REPEATER_CELL)]
if {$repeater_master eq "NULL"} {
  error "no cell $::env(PAD_REPEATER_CELL) for the pad repeaters"
}
set core [$block getCoreArea]
set power [$block findNet VDD]
set ground [$block findNet VSS]
if {$power eq "NULL" || $ground eq "NULL"} {
  error "no VDD and VSS nets for the pad repeaters"
}

# Find the lanes: the rows east of every partition, and the rows north of every partition
set partitions_east 0
set partitions_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_partition"} {
    set partitions_east [expr {max($partitions_east, [[$inst getBBox] xMax])}]
    set partitions_north [expr {max($partitions_north, [[$inst getBBox] yMax])}]
  }
}
set east_rows {}
set north_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $partitions_north} {
    lappend north_rows $row
  } elseif {[$box xMin] >= $partitions_east} {
    lappend east_rows $row
  }
}
if {[llength $east_rows] == 0 || [llength $north_rows] == 0} {
  error "no rows in the east or north lane for the pad repeaters"
}

# The north lane's row nearest the pads
set top_row [lindex $north_rows 0]
foreach row $north_rows {
  if {[[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}

# Find the input pads of the rx ports on both edges
set east_pads {}
set north_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getName] ne "sg13g2_IOPadIn"} {
    continue
  }
  set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
  if {![string match rx* $port]} {
    continue
  }
  if {[[$inst getBBox] xMin] >= [$core xMax]} {
    lappend east_pads $inst
  } elseif {[[$inst getBBox] yMin] >= [$core yMax]} {
    lappend north_pads $inst
  }
}
if {[llength $east_pads] == 0 || [llength $north_pads] == 0} {
  error "no rx input pads on the east or north edge"
}

proc add_repeater {block repeater_master power ground pad row x} {
  # Name the repeater after the chip port that the pad serves
  set port [lindex [[[$pad findITerm pad] getNet] getBTerms] 0]
  set name [string map {[ "" ] ""} [$port getName]]
  set pad_output [$pad findITerm p2c]
  set route [$pad_output getNet]
  set repeater [odb::dbInst_create $block $repeater_master pad_repeater_$name]
  set pad_net [odb::dbNet_create $block pad_repeater_${name}_in]

  # Move the route onto the repeater's output and join the pad to its input
  $pad_output disconnect
  $pad_output connect $pad_net
  [$repeater findITerm A] connect $pad_net
  [$repeater findITerm X] connect $route

  # Join the supplies here, since the grid's global connection skips cells marked do-not-touch
  [$repeater findITerm VDD] connect $power
  [$repeater findITerm VSS] connect $ground

  $repeater setOrient [$row getOrient]
  $repeater setLocation $x [[$row getBBox] yMin]
  $repeater setPlacementStatus FIRM
  $repeater setDoNotTouch 1

  # Keep repair off the pad's short net: hold repair at the slow corner otherwise tries to buffer
  # the pad's output ahead of its fixed repeater and stops (RSZ-3009), where a hold buffer after the
  # repeater serves as well
  $pad_net setDoNotTouch 1
  return $repeater
}

# Put each east repeater at the lane's east end, in the row nearest its pad's centre
set used_rows {}
set placed 0
foreach pad $east_pads {
  set pad_box [$pad getBBox]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set best_row ""
  set best_distance ""
  foreach row $east_rows {
    if {$row in $used_rows} {
      continue
    }
    set row_box [$row getBBox]
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pad_y)}]
    if {$best_row eq "" || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  if {$best_row eq ""} {
    error "no lane row left for the repeater of [$pad getName]"
  }
  lappend used_rows $best_row
  set row_box [$best_row getBBox]
  set site_width [[$best_row getSite] getWidth]
  set x [expr {[$row_box xMin] + (([$row_box xMax] - [$repeater_master getWidth] - [$row_box xMin]) / $site_width) * $site_width}]
  set repeater [add_repeater $block $repeater_master $power $ground $pad $best_row $x]
  incr placed
  puts [format "Pad repeaters: %s at (%.2f, %.2f), %.1f um from its pad's centre line" [$repeater getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]] [ord::dbu_to_microns $best_distance]]
}

# Put each north repeater in the lane's top row, centred under its pad. The pads stand 81 um apart,
# so the repeaters never meet.
set row_box [$top_row getBBox]
set site_width [[$top_row getSite] getWidth]
foreach pad $north_pads {
  set pad_box [$pad getBBox]
  set centre [expr {([$pad_box xMin] + [$pad_box xMax] - [$repeater_master getWidth]) / 2}]
  set x [expr {[$row_box xMin] + (($centre - [$row_box xMin]) / $site_width) * $site_width}]
  set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - [$repeater_master getWidth]))}]
  set repeater [add_repeater $block $repeater_master $power $ground $pad $top_row $x]
  incr placed
  puts [format "Pad repeaters: %s at (%.2f, %.2f), %.1f um from its pad's centre line" [$repeater getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [$row_box yMin]] \
    [ord::dbu_to_microns [expr {abs($x + [$repeater_master getWidth] / 2 - ([$pad_box xMin] + [$pad_box xMax]) / 2)}]]]
}
puts "Pad repeaters: $placed $::env(PAD_REPEATER_CELL) beside the rx input pads,\
  [llength $east_pads] east and [llength $north_pads] north"
