# Partitions, pad ring and readout SRAMs

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set ::core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set ::row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Keep a lane between the partitions and the core edge for the port routes, and plain channels between
# them as wide as the specification allows, since P2 and P3 bring some 140 pins into the one between them.
# The north and east lanes are one TopMetal1 strap pitch (75.6 um) wider, so that they keep rows for the
# pads' repeaters beyond the partitions' half-channel halo, and the partitions keep their place against
# the straps.
set edge_margin 15.0
set north_lane 90.6
set east_lane 90.6
set channel 50.0

# Snap x to the vertical tracks (0.48 um) and y to the rows, so that block pins land on track: down
# by default, and up with up 1, for a block whose position is measured down or west from its
# neighbour, so that the channel between them never grows past the width asked for
proc snap_x {x {up 0}} {
  set steps [expr {$x / 0.48}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps)}]
  return [expr {$steps * 0.48}]
}

proc snap_y {y {up 0}} {
  set steps [expr {($y - $::core_bottom) / $::row_height}]
  set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps)}]
  return [expr {$::core_bottom + $steps * $::row_height}]
}

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Floorplan: %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Input port number of a partition, from the chip port that drives its rx_clk through a pad
proc partition_port {inst} {
  set net [[$inst findITerm rx_clk] getNet]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} {
      continue
    }
    set bterms [[[$pad findITerm pad] getNet] getBTerms]
    if {[regexp {^rx(\d)_clk$} [[lindex $bterms 0] getName] -> port]} {
      return $port
    }
  }
  error "no rx clock pad drives [$inst getName]"
}

# Find the four partitions by their master and number them by port
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_partition"} {
    dict set partitions [partition_port $inst] $inst
  }
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  error "expected partitions on ports 0 to 3, found [lsort [dict keys $partitions]]"
}

set partition_master [[dict get $partitions 0] getMaster]
set width [ord::dbu_to_microns [$partition_master getWidth]]
set height [ord::dbu_to_microns [$partition_master getHeight]]

# P1 in the northeast corner, P0 west of it along the north edge
set p1_x [snap_x [expr {$core_right - $east_lane - $width}]]
set p1_y [snap_y [expr {$core_top - $north_lane - $height}]]
set p0_x [snap_x [expr {$p1_x - $channel - $width}] 1]

# P2 and P3 stacked below P1 along the east edge
set p2_y [snap_y [expr {$p1_y - $channel - $height}] 1]
set p3_y [snap_y [expr {$p2_y - $channel - $height}] 1]

if {$p0_x < $core_left || $p3_y < $::core_bottom} {
  error "partitions of $width x $height um do not fit in the core"
}

place_block [dict get $partitions 0] $p0_x $p1_y R0
place_block [dict get $partitions 1] $p1_x $p1_y R0
place_block [dict get $partitions 2] $p1_x $p2_y R0
# P3 is mirrored so that P2 and P3 face their clock and readout pins into the channel between them
place_block [dict get $partitions 3] $p1_x $p3_y MX

# The top's own logic fills the L-shaped region south of P0 and west of P2 and P3
set ::logic_north_edge $p1_y

source [file join [file dirname [info script]] pad_ring.tcl]

# Find the two readout FIFO SRAMs, the only SRAMs at the top
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  error "expected two readout SRAMs at the top, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# Centre them side by side under the output port's pads
set pad_left {}
set pad_right {}
foreach bterm [$block getBTerms] {
  if {![regexp {^out_} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set box [[$iterm getInst] getBBox]
      lappend pad_left [ord::dbu_to_microns [$box xMin]]
      lappend pad_right [ord::dbu_to_microns [$box xMax]]
    }
  }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_gap 10.0
set pair_width [expr {2 * $sram_width + $sram_gap}]
set pads_centre [expr {([tcl::mathfunc::min {*}$pad_left] + [tcl::mathfunc::max {*}$pad_right]) / 2.0}]
set sram_x [expr {$pads_centre - $pair_width / 2.0}]

# Keep them in the top's own region, clear of the channel west of P2 and P3
set sram_x [expr {min($sram_x, $p1_x - $channel - $pair_width)}]
set sram_x [expr {max($sram_x, $core_left + $edge_margin)}]

# Leave rows under them for the output registers, which sit between the SRAMs and the pads
set sram_y [snap_y [expr {$::core_bottom + 60.0}]]

# Mirror them so that their pins, on the bottom edge in R0, face the readout logic to the north
foreach sram $srams {
  place_block $sram [snap_x $sram_x] $sram_y MX
  set sram_x [expr {$sram_x + $sram_width + $sram_gap}]
}

# Cut the rows half a channel around every block, so that the channels and lanes stay plain. Slivers
# of rows there were too narrow for the wide buffers that repair puts on the port nets, and too narrow
# for a TopMetal1 strap to feed their rails.
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y [expr {$channel / 2}]

# Hold the SPI port and the register file in a band beside the west pads, where the SPI pins enter
set west_bottom [ord::dbu_to_microns [[[lindex [dict get $pad_insts west] end] getBBox] yMin]]
set west_top [ord::dbu_to_microns [[[lindex [dict get $pad_insts west] 0] getBBox] yMax]]
# Start it at the core edge and keep it narrow, so that the cells that the legalizer moves out of it,
# repair buffers on the west pads' nets among them, travel less than its 240 um limit.
set band_width 200.0
set band_left $core_left
set band_right [snap_x [expr {$band_left + $band_width}]]
set band_bottom [snap_y [expr {max($west_bottom, $::core_bottom)}]]
set band_top [snap_y [expr {min($west_top, $p1_y - $channel)}]]

# Keep its edges on the site and row grid, or legalization leaves cells astride them
set region [odb::dbRegion_create $block west_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $band_left] [ord::microns_to_dbu $band_bottom] \
  [ord::microns_to_dbu $band_right] [ord::microns_to_dbu $band_top]
set group [odb::dbGroup_create $region west_logic]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(spi_slave|reg_file)/} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "Floorplan: $members cells of the SPI port and the register file beside the west pads"

# Hold the rest of the top's logic in the rows of its own region: south of P0 and west of P2 and
# P3, and the strip west of P0. The channels between the partitions have no rows, yet the placer
# pulled the readout engine's hold registers into them toward the partitions' response pins, and
# legalization moved those more than halfway along the P1/P2 and P2/P3 channels into the east lane,
# 0.8 mm east of the pins and 1.6 mm from the rest of the engine, where the tree builder's clones of
# their clock gates drew the readout clock's root buffer 1.2 mm east of its gate. The lanes' rows are
# for the pads' repeaters. The region's boxes end at the partitions' halo and start east of the west
# band, so that the two regions do not overlap.
set logic_right [snap_x [expr {$p1_x - $channel / 2}]]
set logic_top [snap_y [expr {$p1_y - $channel / 2}]]
set strip_right [snap_x [expr {$p0_x - $channel / 2}]]
set strip_top [snap_y [expr {$p1_y + $height + $channel / 2}]]
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $band_right] [ord::microns_to_dbu $::core_bottom] \
  [ord::microns_to_dbu $logic_right] [ord::microns_to_dbu $logic_top]
odb::dbBox_create $region [ord::microns_to_dbu $band_right] [ord::microns_to_dbu $logic_top] \
  [ord::microns_to_dbu $strip_right] [ord::microns_to_dbu $strip_top]
set top_group [odb::dbGroup_create $region top_logic]
set members 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover] || [$inst getGroup] ne "NULL"} {
    continue
  }
  if {[$inst isFixed]} {
    continue
  }
  $top_group addInst $inst
  incr members
}
puts [format "Floorplan: %d cells of the top's logic west of x = %.2f um and south of y = %.2f um, and west of P0" \
  $members $logic_right $logic_top]
