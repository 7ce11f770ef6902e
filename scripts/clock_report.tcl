# Per-region clock report

# Load the flat design in functional mode
set env(FLAT_MODE) func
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

progress "Updating timing"
worst_slack -max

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
