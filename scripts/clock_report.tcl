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
    if {$branch eq "gated"} {
      incr gated_registers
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
set port_clocks {}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  if {![string match rx*_clk $clock]} {
    continue
  }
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
  }
}
if {[dict size $port_clocks] == 0} {
  fail "no port clock was found"
}

# Report the table
puts ""
puts "Clock report, $corner_name, functional mode"
puts "Latency is the late arrival of the earlier edge at each clock pin, measured from the"
puts "clock's source edge at its pad (or pin), with the 5% derate and the parasitics read above."
puts "Skew is the spread of these arrivals at the sinks (latest minus earliest), not the"
puts "path-based figure of report_clock_skew."
puts ""
puts [format "  %-14s %-7s %6s %9s %9s %9s" region branch sinks "min (ns)" "max (ns)" "spread"]
foreach region $regions {
  foreach branch {gated free trunk sram all} {
    if {![dict exists $table [list $region $branch]]} {
      continue
    }
    set values [dict get $table [list $region $branch]]
    puts [format "  %-14s %-7s %6d %9.3f %9.3f %9.3f" $region $branch [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
  }
}
puts ""
puts [format "  %-14s %9s %9s" "regional gate" "gated" "free"]
foreach region $regions {
  if {[dict exists $trunk $region gated] && [dict exists $trunk $region free]} {
    puts [format "  %-14s %9.3f %9.3f" $region [dict get $trunk $region gated] [dict get $trunk $region free]]
  }
}
puts ""
puts [format "  %-14s %6s %9s %9s %9s" "port clock" sinks "min (ns)" "max (ns)" "spread"]
dict for {clock values} $port_clocks {
  puts [format "  %-14s %6d %9.3f %9.3f %9.3f" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
}
puts ""
puts "Latest core_clk sink: [lindex $worst_insertion 1]"

# Judge the targets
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
  foreach region $regions {
    if {[dict exists $table [list $region all]]} {
      incr missed [expr {![target core_clk_skew_$region [spread [dict get $table [list $region all]]] 0.5 max ns]}]
    }
  }
  incr missed [expr {![target core_clk_skew_domain [spread [dict get $table {chip all}]] 0.8 max ns]}]
}
if {[llength $regions] > 1 && [dict size $trunk] == [llength $regions]} {
  set gate_latencies [lmap region $regions {dict get $trunk $region gated}]
  incr missed [expr {![target trunk_latency_spread [spread $gate_latencies] 0.3 max ns]}]
}
dict for {clock values} $port_clocks {
  incr missed [expr {![target ${clock}_insertion [tcl::mathfunc::max {*}$values] 3.5 max ns]}]
  incr missed [expr {![target ${clock}_skew [spread $values] 0.5 max ns]}]
}
if {$registers > 0} {
  set share [expr {100.0 * $gated_registers / $registers}]
  puts [format "Registers behind a regional gate: %d of %d" $gated_registers $registers]
  incr missed [expr {![target gated_register_share $share 90.0 min %]}]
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
