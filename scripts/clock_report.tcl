# Per-region clock report

# Load the flat design in functional mode, or in shift mode for the divided clocks' sinks alone
set env(FLAT_MODE) [expr {[info exists env(CLOCK_MODE)] && $env(CLOCK_MODE) ne "" ? $env(CLOCK_MODE) : "func"}]
set check_name CLOCK
set load_only 1
source [file dirname [info script]]/flat_timing.tcl

# Measure the late latency at a pin (ns), from the source edge of the clock that
# enters at the source pin. A falling-edge register's clock pin rises half a period
# after the source does, so the earlier of the pin's two edges is its latency. The
# path is returned too, so that its pins can be searched for a regional gate.
proc arrival {pin source} {
  set vertex [lindex [$pin vertices] 0]
  set best {}
  foreach edge {rise fall} {
    set found {}
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {[$start pin] ne $source} {
        continue
      }
      set latency [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
      if {$found eq {} || $latency > [lindex $found 0]} {
        set found [list $latency $path]
      }
    }
    $paths finish
    if {$found ne {} && ($best eq {} || [lindex $found 0] < [lindex $best 0])} {
      set best $found
    }
  }
  return $best
}

# Name the region of a pin: its partition, or the top's own logic
proc region_of {name} {
  global partitions design
  set head [lindex [split $name /] 0]
  if {$head in $partitions} {
    return $head
  }
  return [expr {$design eq "banister_hist" ? "top" : $design}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Measure the late latency of a clock's rising edge at a pin (ns), from the edge of
# the master clock at its pad that makes it. A generated clock's paths start at its
# source pin with its source latency (pad, trunk, divider and mux) already in their
# arrival, so the clock's own edge time is taken off. The source latency is returned
# too, then the path. With "pin", the rising transition at the pin is measured
# instead, from whichever edge of the clock makes it, as a register's clock pin sees it.
proc rise_latency {pin clock {rising source}} {
  set sources [$clock sources]
  set waveform [$clock waveform]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    if {$rising eq "pin" && $edge ne "rise"} {
      continue
    }
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {[$start pin] ni $sources || ($rising eq "source" && [$start edge] ne "^")} {
        continue
      }
      set edge_time [lindex $waveform [expr {[$start edge] eq "^" ? 0 : 1}]]
      set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      if {$found eq {} || $latency > [lindex $found 0]} {
        set found [list $latency [sta::time_sta_ui [expr {[$start arrival] - $edge_time}]] $path]
      }
    }
    $paths finish
  }
  return $found
}

# Find the register clock pin behind a pin, through buffers and inverters
proc driving_register {pin} {
  global register_clock_pins
  for {set step 0} {$step < 8} {incr step} {
    set driver {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_driver]} {
        set driver $other
      }
    }
    $connected finish
    if {$driver eq {} || [$driver is_top_level_port]} {
      return {}
    }
    set instance [$driver instance]
    if {[dict exists $register_clock_pins [get_full_name $instance]]} {
      return [dict get $register_clock_pins [get_full_name $instance]]
    }
    set inputs {}
    set instance_pins [$instance pin_iterator]
    while {[$instance_pins has_next]} {
      set other [$instance_pins next]
      if {[$other is_load]} {
        lappend inputs $other
      }
    }
    $instance_pins finish
    if {[llength $inputs] != 1} {
      return {}
    }
    set pin [lindex $inputs 0]
  }
  return {}
}

# Print a divided clock's row: sinks, source latency, then min, max and skew (ns)
proc divided_row {clock place count source values} {
  if {$source eq {}} {
    set source -
  } else {
    set source [format %.3f $source]
  }
  puts [format "  %-12s %-26s %6d %9s %9.3f %9.3f %9.3f" $clock $place $count $source \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
}

# Print a divided clock's figure, which has no target of its own, with the core_clk
# limit that it is compared with
proc figure {name figure {limit {}} {limit_name {}}} {
  global corner_name mode
  if {$limit eq {}} {
    set comparison "no limit"
  } else {
    set comparison [format "compared with the %s %.3f ns: %s" $limit_name $limit \
      [expr {$figure <= $limit ? "within" : "above"}]]
  }
  puts [format "FIGURE %-28s %-16s %8.3f ns %-5s %s" $name $corner_name $figure $mode $comparison]
}

progress "Updating timing"
worst_slack -max

# Find the test clock muxes of the divided clocks and the registers by instance
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name [$pin instance]] $pin
}
set out_muxes {}
if {$design eq "banister_hist"} {
  foreach kind {out_clk out_div_clk} {
    set cells [get_cells -quiet -filter "ref_name==sg13g2_mux2_2" *u_${kind}_mux.u_cell]
    if {[llength $cells] == 1} {
      dict set out_muxes $kind [get_full_name $cells]
    } else {
      fail "expected one test clock mux of $kind, found [llength $cells]"
    }
  }
}

# Measure the output registers in shift mode
# test_mode puts them on core_clk through the test clock mux of out_div_clk, so they
# are the top's registers whose core_clk path runs through that mux.
if {$mode eq "shift"} {
  if {![dict exists $out_muxes out_div_clk]} {
    stop "the output registers cannot be found without the out_div_clk mux"
  }
  set core_clock [get_clocks core_clk]
  set mux_output [get_pins [dict get $out_muxes out_div_clk]/X]
  progress "Finding the core_clk sinks behind [dict get $out_muxes out_div_clk]"
  set values {}
  set latest {0 ""}
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[region_of $name] ne "top"} {
      continue
    }
    set measured [rise_latency $pin $core_clock]
    if {$measured eq {}} {
      lappend unclocked $name
      continue
    }
    if {$mux_output ni [[lindex $measured 2] pins]} {
      continue
    }
    lappend values [lindex $measured 0]
    if {[lindex $measured 0] > [lindex $latest 0]} {
      set latest [list [lindex $measured 0] $pin]
    }
  }
  if {$unclocked ne {}} {
    fail "[llength $unclocked] registers of the top see no core_clk in shift mode: [lrange $unclocked 0 9]"
  }
  if {$values eq {}} {
    stop "no register is clocked through [dict get $out_muxes out_div_clk]"
  }
  set port_measured {}
  set out_clock [get_clocks -quiet out_clk]
  if {$out_clock eq {}} {
    fail "the shift constraints define no out_clk"
  } else {
    set port_measured [rise_latency [sta::get_port_pin [get_ports out_clk]] $out_clock]
    if {$port_measured eq {}} {
      fail "no out_clk arrival at the out_clk port"
    }
  }

  puts ""
  puts "Divided clocks, $corner_name, shift mode"
  puts "Latency is the late arrival of core_clk's rising edge at each pin, measured from that"
  puts "edge at the core_clk pad, through the test clock muxes that test_mode selects."
  puts [format "  %-12s %-26s %6s %9s %9s %9s %9s" clock "measured at" sinks "source" "min (ns)" "max (ns)" "skew"]
  divided_row core_clk "out_div_clk mux sinks" [llength $values] {} $values
  if {$port_measured ne {}} {
    divided_row out_clk "port out_clk" 1 [lindex $port_measured 1] [lindex $port_measured 0]
  }
  puts "Latest divided clock sink: [get_full_name [lindex $latest 1]]"
  puts ""

  # Show its clock path on the scan chain, since its path to the output port ignores the clock latency
  report_checks -from [lindex $latest 1] -to [all_registers -data_pins] -path_delay max -format full_clock_expanded -digits 3
  figure out_register_insertion [tcl::mathfunc::max {*}$values] 5.9 "core_clk insertion limit"
  figure out_register_skew [spread $values] 0.5 "core_clk region skew limit"
  if {$port_measured ne {}} {
    figure out_clk_insertion [lindex $port_measured 0]
  }

  puts ""
  if {$problems ne {}} {
    puts "CLOCK FAIL"
    exit 1
  }
  puts "CLOCK SHIFT: divided clocks in shift mode, no verdict"
  exit 0
}

# Find the regional gates
# Each region_gate holds the regional gate (u_gated) and the always-enabled gate of
# its free branch (u_free), both sg13g2_slgcp_1.
set regions [concat $partitions [expr {$design eq "banister_hist" ? "top" : $design}]]
set gates {}
set outputs {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name==sg13g2_slgcp_1" *] {
  set name [get_full_name $cell]
  if {![regexp {(u_gated|u_free)\.u_cell$} $name -> kind]} {
    continue
  }
  set branch [expr {$kind eq "u_gated" ? "gated" : "free"}]
  set region [region_of $name]
  if {[dict exists $gates $region $branch]} {
    stop "region $region has two $branch gates: [dict get $gates $region $branch] and $name"
  }
  dict set gates $region $branch $name
  dict set outputs [get_pins $name/GCLK] [list $region $branch]
}
foreach region $regions {
  foreach branch {gated free} {
    if {![dict exists $gates $region $branch]} {
      stop "region $region has no $branch regional gate"
    }
  }
}
puts "Regional gates: [dict size $outputs] in [llength $regions] regions"

# Collect the clock sinks
# Register clock pins go to the clocks that reach them, and the SRAM clock pins,
# which the library may or may not list as registers, to core_clk. Registers on
# the divided output clock are not core_clk sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_full_name $clock] $pin
  }
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name=~RM_IHPSG13_*" *] {
  foreach port {A_CLK B_CLK} {
    dict lappend sinks core_clk [get_pins [get_full_name $cell]/$port]
  }
}
dict for {clock pins} $sinks {
  dict set sinks $clock [lsort -unique $pins]
}
if {![dict exists $sinks core_clk]} {
  stop "no core_clk sink was found"
}
set core_source [sta::get_port_pin [get_ports core_clk]]

# Measure each core clock sink and find its branch
progress "Measuring [llength [dict get $sinks core_clk]] core_clk sinks"
set unclocked {}
set table {}
set counts {}
set registers 0
set gated_registers 0
set worst_insertion {0 ""}
foreach pin [dict get $sinks core_clk] {
  set kind [expr {[string match *_CLK [get_full_name $pin]] ? "sram" : "register"}]
  set measured [arrival $pin $core_source]
  if {$measured eq {}} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lassign $measured latency path
  set name [get_full_name $pin]
  set region [region_of $name]
  set branch trunk
  foreach step [$path pins] {
    if {[dict exists $outputs $step]} {
      lassign [dict get $outputs $step] gate_region branch
      break
    }
  }
  dict lappend table [list $region $branch] $latency
  dict lappend table [list $region all] $latency
  dict lappend table [list chip all] $latency
  if {$kind eq "register"} {
    incr registers
    dict incr counts [list $region registers]
    if {$branch eq "gated"} {
      incr gated_registers
      dict incr counts [list $region gated_registers]
    }
  } else {
    dict lappend table [list $region sram] $latency
  }
  if {$latency > [lindex $worst_insertion 0]} {
    set worst_insertion [list $latency $name]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] core_clk sinks see no clock: [lrange $unclocked 0 9]"
}
foreach region $regions {
  if {![dict exists $table [list $region all]]} {
    fail "region $region has no core_clk sink"
  }
}
if {$registers == 0} {
  fail "no core_clk register was measured, so the gated share cannot be computed"
}

# Measure the trunk at the regional gates
set trunk {}
foreach region $regions {
  foreach branch {gated free} {
    set measured [arrival [get_pins [dict get $gates $region $branch]/CLK] $core_source]
    if {$measured eq {}} {
      fail "no clock reaches the $branch gate of region $region"
      continue
    }
    dict set trunk $region $branch [lindex $measured 0]
  }
}

# Measure the port clocks
# A chip has one rx tree for each port, and each tree must reach registers in
# exactly one region.
set expected_ports [expr {$design eq "banister_hist" ? {rx0_clk rx1_clk rx2_clk rx3_clk} : {rx_clk}}]
set found_ports [lsort [lmap clock [all_clocks] {
  set name [get_full_name $clock]
  if {![string match rx*_clk $name]} continue
  set name
}]]
if {$found_ports ne $expected_ports} {
  fail "the port clocks are '$found_ports', expected '$expected_ports'"
}
set port_clocks {}
set port_regions {}
foreach clock $found_ports {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set source [sta::get_port_pin [get_ports $clock]]
  foreach pin [dict get $sinks $clock] {
    set measured [arrival $pin $source]
    if {$measured eq {}} {
      fail "$clock sink [get_full_name $pin] sees no clock"
      continue
    }
    dict lappend port_clocks $clock [lindex $measured 0]
    dict set port_regions $clock [region_of [get_full_name $pin]] 1
  }
  if {[dict exists $port_regions $clock] && [dict size [dict get $port_regions $clock]] != 1} {
    fail "$clock reaches registers in [lsort [dict keys [dict get $port_regions $clock]]]"
  }
}

# Report the tables
proc figures {values} {
  if {$values eq {}} {
    return [format "%9s %9s %9s" - - -]
  }
  return [format "%9.3f %9.3f %9.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
}
proc entries {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : {}}]
}
puts ""
puts "Clock report, $corner_name, functional mode"
puts "Latency is the late arrival of the earlier edge at each clock pin, measured from the"
puts "clock's source edge at its pad (or pin), with the 5% derate and the parasitics read above."
puts "Skew is the spread of these arrivals at the sinks (latest minus earliest), not the"
puts "path-based figure of report_clock_skew. Sinks are register clock pins and SRAM clock pins."
puts ""
puts "Regions"
puts [format "  %-14s %9s %9s %9s %7s %7s %7s %7s %9s" region "min (ns)" "max (ns)" "skew" \
  gated ungated trunk sram "gated"]
puts [format "  %-14s %9s %9s %9s %7s %7s %7s %7s %9s" "" "" "" "(ns)" sinks sinks sinks pins "registers"]
foreach region $regions {
  set sink_counts [lmap branch {gated free trunk sram} {llength [entries $table [list $region $branch]]}]
  set region_registers [expr {[dict exists $counts [list $region registers]] ? [dict get $counts [list $region registers]] : 0}]
  set region_gated [expr {[dict exists $counts [list $region gated_registers]] ? [dict get $counts [list $region gated_registers]] : 0}]
  set share [expr {$region_registers > 0 ? [format "%.1f%%" [expr {100.0 * $region_gated / $region_registers}]] : "-"}]
  puts [format "  %-14s %s %7d %7d %7d %7d %9s" $region [figures [entries $table [list $region all]]] {*}$sink_counts $share]
}
puts [format "  %-14s %s" chip [figures [entries $table {chip all}]]]
puts ""
puts "Branches"
puts [format "  %-14s %-8s %6s %9s %9s %9s" region branch sinks "min (ns)" "max (ns)" "skew"]
foreach region $regions {
  foreach branch {gated free trunk sram} {
    set values [entries $table [list $region $branch]]
    if {$values eq {} && $branch in {trunk sram}} {
      continue
    }
    set label [dict get {gated gated free ungated trunk trunk sram sram} $branch]
    puts [format "  %-14s %-8s %6d %s" $region $label [llength $values] [figures $values]]
  }
}
puts ""
puts "Trunk latency at the regional gates"
puts [format "  %-14s %9s %9s" region "gated" "ungated"]
foreach region $regions {
  set row {}
  foreach branch {gated free} {
    if {[dict exists $trunk $region $branch]} {
      lappend row [format %.3f [dict get $trunk $region $branch]]
    } else {
      lappend row -
    }
  }
  puts [format "  %-14s %9s %9s" $region {*}$row]
}
set gate_latencies {}
foreach region $regions {
  if {[dict exists $trunk $region gated]} {
    lappend gate_latencies [dict get $trunk $region gated]
  }
}
if {[llength $regions] > 1 && [llength $gate_latencies] == [llength $regions]} {
  puts [format "  %-14s %9.3f" "gated spread" [spread $gate_latencies]]
}
puts ""
puts "Port clock trees"
puts [format "  %-14s %-14s %6s %9s %9s %9s" clock region sinks "min (ns)" "max (ns)" "skew"]
dict for {clock values} $port_clocks {
  puts [format "  %-14s %-14s %6d %s" $clock [lindex [dict keys [dict get $port_regions $clock]] 0] \
    [llength $values] [figures $values]]
}
puts ""
if {$registers > 0} {
  puts [format "Registers behind a regional gate: %d of %d (%.1f%%)" $gated_registers $registers \
    [expr {100.0 * $gated_registers / $registers}]]
}
puts "Latest core_clk sink: [lindex $worst_insertion 1]"

# Measure the divided clocks
# They have no target of their own, so their figures are printed without a verdict.
# out_clk is timed at the chip port, where the constraints define it and where the
# output budgets count from. The port and the pad cell's pad pin share one net, which has
# no parasitics. out_div_clk is timed at its sinks, the output registers.
if {$design eq "banister_hist"} {
  progress "Measuring the divided clocks"
  set core_sinks [dict get $sinks core_clk]
  set divided {}
  set divided_source {}
  set divided_latest {0 {}}
  foreach clock_name {out_clk out_div_clk} {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq {}} {
      fail "the constraints define no $clock_name"
      continue
    }
    if {$clock_name eq "out_clk"} {
      set pins [list [sta::get_port_pin [get_ports out_clk]]]
    } elseif {[dict exists $sinks out_div_clk]} {
      set pins [dict get $sinks out_div_clk]
    } else {
      fail "out_div_clk reaches no register"
      continue
    }
    if {$clock_name eq "out_div_clk" && [dict exists $out_muxes out_div_clk] &&
        [get_pins [dict get $out_muxes out_div_clk]/X] ni [$clock sources]} {
      fail "out_div_clk is not defined at the output of [dict get $out_muxes out_div_clk]"
    }
    foreach pin $pins {
      set measured [rise_latency $pin $clock]
      if {$measured eq {}} {
        fail "$clock_name has no rising edge at [get_full_name $pin]"
        continue
      }
      lassign $measured latency source
      dict lappend divided $clock_name $latency
      dict set divided_source $clock_name $source
      if {$clock_name eq "out_div_clk" && $latency > [lindex $divided_latest 0]} {
        set divided_latest [list $latency $pin]
      }
    }
  }

  # Find the dividers behind the test clock muxes
  # They sit on core_clk, so they are core_clk sinks and count among its registers.
  set dividers {}
  dict for {clock_name mux} $out_muxes {
    set clock_pin [driving_register [get_pins $mux/A0]]
    if {$clock_pin eq {}} {
      fail "no register drives the functional input of $mux"
      continue
    }
    set measured [arrival $clock_pin $core_source]
    set rising [rise_latency $clock_pin [get_clocks core_clk] pin]
    if {$measured eq {} || $rising eq {}} {
      fail "the divider of $clock_name sees no core_clk"
      continue
    }
    set branch trunk
    foreach step [[lindex $measured 1] pins] {
      if {[dict exists $outputs $step]} {
        set branch [lindex [dict get $outputs $step] 1]
        break
      }
    }
    dict set dividers $clock_name [list $clock_pin [lindex $measured 0] [lindex $rising 0] \
      [dict get {gated gated free ungated trunk trunk} $branch] [expr {$clock_pin in $core_sinks ? "yes" : "no"}]]
  }

  puts ""
  puts "Divided clocks, $corner_name, functional mode"
  puts "Latency is the late arrival of the divided clock's rising edge at each pin, measured from"
  puts "the core_clk edge at its pad that makes it, through the divider. Source is the part of it"
  puts "up to the divided clock's own source pin (out_clk: the port, out_div_clk: its mux)."
  puts [format "  %-12s %-26s %6s %9s %9s %9s %9s" clock "measured at" sinks "source" "min (ns)" "max (ns)" "skew"]
  foreach {clock_name place} {out_clk "port out_clk" out_div_clk "register clock pins"} {
    if {[dict exists $divided $clock_name]} {
      set values [dict get $divided $clock_name]
      divided_row $clock_name $place [llength $values] [dict get $divided_source $clock_name] $values
    }
  }
  if {[dict exists $sinks out_div_clk]} {
    set shared [llength [lmap pin [dict get $sinks out_div_clk] {
      if {$pin ni $core_sinks} continue
      set pin
    }]]
    puts [format "  out_div_clk sinks among the core_clk sinks: %d of %d" $shared [llength [dict get $sinks out_div_clk]]]
  }
  puts "Dividers: 'earlier' is the latency that the Regions table counts, the earlier of the"
  puts "clock pin's two edges; 'rising' is the rising edge at the clock pin, which clocks it."
  puts [format "  %-12s %-44s %-8s %-5s %9s %9s" clock "register" branch "core" "earlier" "rising"]
  puts [format "  %-12s %-44s %-8s %-5s %9s %9s" "" "" "" "sink" "(ns)" "(ns)"]
  dict for {clock_name row} $dividers {
    lassign $row clock_pin latency rising branch member
    puts [format "  %-12s %-44s %-8s %-5s %9.3f %9.3f" $clock_name [get_full_name [$clock_pin instance]] \
      $branch $member $latency $rising]
  }
  if {[dict exists $dividers out_div_clk] && [dict exists $divided_source out_div_clk] && [lindex $divided_latest 1] ne {}} {
    set divider_rising [lindex [dict get $dividers out_div_clk] 2]
    set source [dict get $divided_source out_div_clk]
    puts [format "  out_div_clk latest sink: %.3f ns to the divider's clock pin, %.3f ns through divider and mux, %.3f ns below the mux" \
      $divider_rising [expr {$source - $divider_rising}] [expr {[lindex $divided_latest 0] - $source}]]
  }
  if {[lindex $divided_latest 1] ne {}} {
    puts "Latest divided clock sink: [get_full_name [lindex $divided_latest 1]]"
    puts ""
    report_checks -from [lindex $divided_latest 1] -path_delay max -format full_clock_expanded -digits 3
  } else {
    puts "Latest divided clock sink: none"
  }
  if {[dict exists $divided out_clk]} {
    figure out_clk_insertion [dict get $divided out_clk]
  }
  if {[dict exists $divided out_div_clk]} {
    set values [dict get $divided out_div_clk]
    figure out_div_clk_source [dict get $divided_source out_div_clk]
    figure out_div_clk_insertion [tcl::mathfunc::max {*}$values] 5.9 "core_clk insertion limit"
    figure out_div_clk_skew [spread $values] 0.5 "core_clk region skew limit"
  }
}

# Judge the targets
# A target whose figure could not be computed is a failure, never a silent skip.
proc target {name figure limit sense unit} {
  global corner_name
  set met [expr {$sense eq "max" ? $figure <= $limit : $figure >= $limit}]
  puts [format "TARGET %-28s %-16s %8.3f %-3s %s %6.3f %s" $name $corner_name $figure $unit \
    [expr {$sense eq "max" ? "limit" : "least"}] $limit [expr {$met ? "met" : "missed"}]]
  return $met
}
puts ""
set missed 0
if {[dict exists $table {chip all}]} {
  incr missed [expr {![target core_clk_insertion [tcl::mathfunc::max {*}[dict get $table {chip all}]] 5.9 max ns]}]
} else {
  fail "core_clk insertion cannot be computed: no sink was measured"
}
foreach region $regions {
  if {[dict exists $table [list $region all]]} {
    incr missed [expr {![target core_clk_skew_$region [spread [dict get $table [list $region all]]] 0.5 max ns]}]
  } else {
    fail "core_clk skew of region $region cannot be computed"
  }
}
if {[dict exists $table {chip all}]} {
  incr missed [expr {![target core_clk_skew_domain [spread [dict get $table {chip all}]] 0.8 max ns]}]
}
if {[llength $regions] > 1} {
  if {[llength $gate_latencies] == [llength $regions]} {
    incr missed [expr {![target trunk_latency_spread [spread $gate_latencies] 0.3 max ns]}]
  } else {
    fail "the trunk latency spread cannot be computed: [llength $gate_latencies] of [llength $regions] regional gates measured"
  }
}
foreach clock $expected_ports {
  if {[dict exists $port_clocks $clock]} {
    set values [dict get $port_clocks $clock]
    incr missed [expr {![target ${clock}_insertion [tcl::mathfunc::max {*}$values] 3.5 max ns]}]
    incr missed [expr {![target ${clock}_skew [spread $values] 0.5 max ns]}]
  } else {
    fail "$clock insertion and skew cannot be computed"
  }
}
if {$registers > 0} {
  incr missed [expr {![target gated_register_share [expr {100.0 * $gated_registers / $registers}] 90.0 min %]}]
}

# Give the verdict
puts ""
if {$missed > 0} {
  puts "$missed targets missed at $corner_name"
}
if {$problems ne {}} {
  puts "CLOCK FAIL"
  exit 1
}
if {$design ne "banister_hist"} {
  puts "CLOCK PARTITION: figures of $design alone, no verdict"
  exit 0
}
if {$estimate} {
  puts "CLOCK ESTIMATE: the top's wires are estimated, no verdict"
  exit 1
}
if {$missed > 0} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
