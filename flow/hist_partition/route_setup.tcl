# Global routing setup

source [file join [file dirname [info script]] .. common route_layers.tcl]

# Antenna diodes at the input pins
# The top reaches the south pins of P1 to P3 by Metal3 runs of up to 900 um along channels that have
# no rows, and joins them to their drivers and diodes only on Metal4. While Metal3 is etched, such a
# run hangs on the pin's first gate alone, a delay cell of 0.109 um2, for a layer-by-layer ratio of
# up to 1700 against 200. So every input pin gets a diode of its own in the rows beside it, which the
# partition's router joins on Metal3 or below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set site_width [$diode_master getWidth]
set core [$block getCoreArea]
set pin_diodes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Nearest row inside the core, left to the legalizer for the exact site
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $site_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master "ANTENNA_pin_[string map {[ _ ] _} [$bterm getName]]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  lappend pin_diodes $diode
}

# Legalize the diodes alone, with every other cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pin_diodes $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {100 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement
puts "Antennas: [llength $pin_diodes] diodes at the input pins"
