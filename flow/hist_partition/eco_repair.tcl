# ECO repair on the routed partition

# Runs in a plain session with both corners' extraction. Setup repair on the routed partition
# only sizes cells: inside incremental global routing it stopped on a net whose route tree it
# could not build (RSZ-0074), and without it a pin swap, a new buffer and a removed one each
# crashed in the global router (signal 11 in SwapPinsMove and in getPinGridPositions).
foreach name {ECO_INPUT ECO_OUTPUT ECO_SDC ECO_SPEF_DIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl

# Estimate every net from placement first, so that the nets that hold repair makes are estimated
# the same way; the extraction then replaces the estimate on every routed net
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set_propagated_clock [all_clocks]
puts "ECO: before repair"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell's place and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair setup, then hold with setup kept. Routing can leave the record splitter's paths short of
# the slack that the route stage's estimate gave them (-0.26 ns extracted where the estimate met).
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
puts "ECO: after repair"
report_worst_slack -min
report_worst_slack -max
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed, or whose cells moved or were resized
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set place [list [$inst getLocation] [[$inst getMaster] getName]]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne $place} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets to route again"
write_db $::env(ECO_OUTPUT)
puts "ECO REPAIR DONE"
