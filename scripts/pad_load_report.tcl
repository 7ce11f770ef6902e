# Pad net loads

# Run on a placed chip top (PAD_REPORT_ODB, PAD_REPORT_SDC, PARTITION_VIEWS), which it routes
# globally, or on a routed one with its slow corner's extraction (PAD_REPORT_SPEF). With
# PAD_REPORT_NO_REPEATERS=1 on a placed top, the east pads' repeaters are taken out first, so that
# both floorplans are judged on one placement. Prints one PADNET line for each input pad.
foreach name {PAD_REPORT_ODB PAD_REPORT_SDC PARTITION_VIEWS FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pad report: $name is not set"
  }
}
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   ${sram}_slow_1p08V_125C.lib $::env(PARTITION_VIEWS)/hist_partition_slow.lib] {
  read_liberty $library
}
read_db $::env(PAD_REPORT_ODB)
read_sdc $::env(PAD_REPORT_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Take the repeaters out and join each pad to its route again
if {[info exists ::env(PAD_REPORT_NO_REPEATERS)] && $::env(PAD_REPORT_NO_REPEATERS)} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match pad_repeater_* [$inst getName]]} {
      continue
    }
    set pad_net [[$inst findITerm A] getNet]
    set route [[$inst findITerm X] getNet]
    set pad_pin ""
    foreach iterm [$pad_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set pad_pin $iterm
      }
    }
    if {$pad_pin eq ""} {
      error "pad report: no pad drives [$inst getName]"
    }
    $inst setDoNotTouch 0
    $pad_net setDoNotTouch 0
    odb::dbInst_destroy $inst
    $pad_pin disconnect
    $pad_pin connect $route
    odb::dbNet_destroy $pad_net
    incr removed
  }
  if {$removed == 0} {
    error "pad report: no repeaters to take out"
  }
  puts "pad report: $removed repeaters taken out"
}

# Read the extraction of a routed top, or route a placed one globally as the route stage does
if {[info exists ::env(PAD_REPORT_SPEF)] && $::env(PAD_REPORT_SPEF) ne ""} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_spef $::env(PAD_REPORT_SPEF)
} else {
  source [file dirname [info script]]/../flow/common/fastroute.tcl
  source [file dirname [info script]]/../flow/common/route_layers.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Total capacitance of a net in pF, from the timer's net report
proc net_load {name} {
  set report [file join $::env(TMPDIR) pad_report_net.txt]
  report_net -digits 4 $name > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp {Total capacitance:\s+([\d.]+)} $text -> value]} {
    error "pad report: no total capacitance for $name"
  }
  return $value
}

proc sink_slews {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Report each input pad, and its repeater where it has one
set pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
    continue
  }
  set net [[$inst findITerm p2c] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set slew [get_property [get_pins "[$inst getName]/p2c"] slew_max]
  set repeater_load -
  set far [sink_slews $net]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match pad_repeater_* [$load getName]]} {
      set route [[$load findITerm X] getNet]
      set repeater_load [format %.1f [expr {1000 * [net_load [$route getName]]}]]
      set far [sink_slews $route]
    }
  }
  puts [format "PADNET %-44s pad_load_fF %7.1f pad_slew_ns %6.3f repeater_load_fF %7s far_slew_ns %6.3f" \
    [$inst getName] [expr {1000 * [net_load [$net getName]]}] $slew $repeater_load $far]
  incr pads
}
if {$pads == 0} {
  error "pad report: no input pads found"
}
puts "pad report: $pads input pads"
