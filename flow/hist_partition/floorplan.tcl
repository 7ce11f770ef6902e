# Partition outline

# Swap in the scan flops first, so that the utilization counts them
source [file join [file dirname [info script]] .. common scan_replace.tcl]

# Drop the synthesis buffers before measuring, as the flow does right after
remove_buffers

# Sum the cell and SRAM areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Report them against the fixed core
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "Outline: core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $sram_area \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
