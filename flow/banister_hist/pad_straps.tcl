# Straps to the north and south supply pads

# pdngen joins the core ring to the pads on the east and west sides only, where its TopMetal2 straps
# cross the pads' TopMetal1 rails. On the north and south sides the ring is on TopMetal2, and a
# TopMetal1 strap to the pads' outer rail would cross their inner one, so these straps are drawn here:
# VDD, the outer ring, on TopMetal2 to the Vdd pad's TopMetal2 pin, and VSS, the inner ring, on
# TopMetal1 under the VDD ring to the Vss pad's TopMetal1 rail.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]

# Pin positions inside the pad cells, in um from the pad's outer edge
set vdd_pin {7.5 72.5 141.5 156.5}
set vss_rail {0.0 80.0 160.0 178.0}

# Take the largest TopVia2 array that pdngen made for its ring corners
set ring_via ""
foreach via [$block getVias] {
  if {[regexp {^via6_7_(\d+)_(\d+)_} [$via getName] -> via_width via_height] && $via_width == $via_height
      && ($ring_via eq "" || $via_width > $ring_via_width)} {
    set ring_via $via
    set ring_via_width $via_width
  }
}
if {$ring_via eq ""} {
  error "pdngen made no TopVia2 array to reuse"
}

# Ring side of a net on TopMetal2, north or south of the core
proc ring_side {net side} {
  set found ""
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {$found eq "" || ($side eq "north" && [$box yMin] > [$found yMin])
          || ($side eq "south" && [$box yMin] < [$found yMin])} {
        set found $box
      }
    }
  }
  return $found
}

# Free x span of a TopMetal1 strap between y0 and y1, clear of the other net's TopMetal1 by 3 um
proc free_span {other x0 x1 y0 y1} {
  set keep [ord::microns_to_dbu 3.0]
  set blocked {}
  foreach wire [[[ord::get_db_block] findNet $other] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box yMin] < $y1 && [$box yMax] > $y0 && [$box xMin] - $keep < $x1 && [$box xMax] + $keep > $x0} {
        lappend blocked [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
      }
    }
  }
  set best {0 0}
  set start $x0
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $x1 $x1]]] {
    lassign $span low high
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start [expr {min($low, $x1)}]]
    }
    set start [expr {max($start, $high)}]
  }
  return $best
}

# TopVia2 arrays of a net that lie on a ring side: pdngen puts one where each TopMetal1 strap of
# the core grid lands on the ring
proc ring_vias {net ring} {
  set vias {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box yMin] >= [$ring yMax] || [$box yMax] <= [$ring yMin]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend vias $box
      }
    }
  }
  return $vias
}

# Pad coordinates to the die: y counts inward from the pad's outer edge
proc pad_y {box side local} {
  set offset [ord::microns_to_dbu $local]
  return [expr {$side eq "north" ? [$box yMax] - $offset : [$box yMin] + $offset}]
}

# Cut a span into fingers 20 um wide, under the 30 um above which the top metals need slits
proc fingers {left right width gap} {
  set spans {}
  for {set x $left} {$x + $width <= $right} {set x [expr {$x + $width + $gap}]} {
    lappend spans [list $x [expr {$x + $width}]]
  }
  return $spans
}

set finger_width [ord::microns_to_dbu 20.0]
set finger_gap [ord::microns_to_dbu 5.0]
set vdd_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set vss_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    continue
  }

  # VDD: TopMetal2 from the outer ring into the pad's pin, no cut needed
  if {$master eq "sg13g2_IOPadVdd"} {
    set ring [ring_side VDD $side]
    lassign $vdd_pin x0 x1 y0 y1
    set pin_end [pad_y $box $side $y0]
    set ring_end [expr {$side eq "north" ? [$ring yMin] : [$ring yMax]}]
    foreach span [fingers [expr {[$box xMin] + [ord::microns_to_dbu $x0]}] \
        [expr {[$box xMin] + [ord::microns_to_dbu $x1]}] $finger_width $finger_gap] {
      odb::dbSBox_create $vdd_wire $topmetal2 [lindex $span 0] [expr {min($pin_end, $ring_end)}] \
        [lindex $span 1] [expr {max($pin_end, $ring_end)}] STRIPE
    }
    incr straps
    continue
  }

  # VSS: TopMetal1 from the inner ring, under the VDD ring, into the pad's inner rail
  set ring [ring_side VSS $side]
  lassign $vss_rail x0 x1 y0 y1
  set pin_end [pad_y $box $side $y0]
  set ring_end [expr {$side eq "north" ? [$ring yMin] : [$ring yMax]}]
  set low [expr {min($pin_end, $ring_end)}]
  set high [expr {max($pin_end, $ring_end)}]
  lassign [free_span VDD [expr {[$box xMin] + [ord::microns_to_dbu 5.0]}] \
    [expr {[$box xMax] - [ord::microns_to_dbu 5.0]}] $low $high] left right
  if {$right - $left < $ring_via_width} {
    puts "Pad straps: no room for a VSS strap to [$inst getName]"
    continue
  }

  # Join each finger to the VSS ring with a TopVia2 array. Where a core strap already lands on the
  # ring under a finger, its own array would overlap the finger's, and the two cut grids would merge
  # into cuts 1.5 um wide and 0.46 um apart (TV2.a, TV2.b; seen beside the north Vss pad at
  # x = 2214 um on the third clean run's chip). The finger's array then replaces it, since the strap's
  # metal lies inside the finger's. A finger whose array would overlap one that it does not cover by
  # more than 0.2 um is left out. pdngen insets its cuts 0.57 um or more from an array's edge (0.73 um
  # in the fingers' 20 um arrays), so two arrays that overlap by 0.2 um at most keep their cuts
  # 1.1 um or more apart, against the 1.06 um of TV2.b; the ring's corner array overlaps the last
  # finger to the northeast Vss pad by 0.04 um.
  set centre_y [expr {([$ring yMin] + [$ring yMax]) / 2}]
  set overlap [ord::microns_to_dbu 0.2]
  set placed 0
  foreach span [fingers $left $right $ring_via_width $finger_gap] {
    lassign $span finger_left finger_right
    set covered {}
    set clash 0
    foreach via [ring_vias VSS $ring] {
      if {[$via xMax] <= $finger_left + $overlap || [$via xMin] >= $finger_right - $overlap} {
        continue
      }
      if {[$via xMin] >= $finger_left && [$via xMax] <= $finger_right} {
        lappend covered $via
      } else {
        set clash [ord::dbu_to_microns [$via xMin]]
      }
    }
    if {$clash ne 0} {
      puts [format "Pad straps: finger at x = %.2f um to %s left out, over part of the ring via at x = %.2f um" \
        [ord::dbu_to_microns $finger_left] [$inst getName] $clash]
      continue
    }
    foreach via $covered {
      puts [format "Pad straps: ring via at x = %.2f um under the finger to %s replaced by the finger's" \
        [ord::dbu_to_microns [$via xMin]] [$inst getName]]
      odb::dbSBox_destroy $via
    }
    odb::dbSBox_create $vss_wire $topmetal1 $finger_left $low $finger_right $high STRIPE
    odb::dbSBox_create $vss_wire $ring_via [expr {($finger_left + $finger_right) / 2}] $centre_y STRIPE
    incr placed
  }
  if {$placed == 0} {
    error "Pad straps: no finger could join [$inst getName] to the VSS ring"
  }
  incr straps
}
puts "Pad straps: $straps straps to north and south supply pads"
