# Per-region clock report

# Load the flat design in functional mode
set env(FLAT_MODE) func
set check_name CLOCK
set load_only 1
source [file dirname [info script]]/flat_timing.tcl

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

proc entries {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : {}}]
}

# Find the transitions of a clock pin on which its cell launches, from the cell's
# clock-to-output arcs (a rising-edge flop's CLK rises, the lockup latch's GATE_N falls)
proc active_transitions {pin} {
  global active_cache
  set port [$pin liberty_port]
  set cell [[$pin instance] liberty_cell]
  if {$port eq "NULL" || $cell eq "NULL"} {
    return {}
  }
  set key "[$cell name]/[$port name]"
  if {![dict exists $active_cache $key]} {
    set found {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] ni {"Reg Clk to Q" "Latch En to Q"} || [[$arc_set from] name] ne [$port name]} {
        continue
      }
      foreach arc [$arc_set timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
    dict set active_cache $key [lsort -unique $found]
  }
  return [dict get $active_cache $key]
}
set active_cache {}

# Name the edge of the root clock's source that makes a clock edge (rise or fall)
# A generated clock's waveform holds the times of the master edges that make it, so its
# edge time, taken modulo the root's period, is the time of a rising or falling root edge.
proc source_edge {clock_name start_edge root_name} {
  global source_edges
  set key [list $clock_name $start_edge $root_name]
  if {[dict exists $source_edges $key]} {
    return [dict get $source_edges $key]
  }
  set found {}
  if {$clock_name eq $root_name} {
    set found [expr {$start_edge eq "^" ? "rise" : "fall"}]
  } else {
    set time [edge_time $clock_name $start_edge]
    set root [get_clocks $root_name]
    set period [$root period]
    set phase [expr {fmod($time, $period)}]
    foreach edge {rise fall} root_time [$root waveform] {
      set difference [expr {abs($phase - fmod($root_time, $period))}]
      if {$difference < 1e-12 || abs($difference - $period) < 1e-12} {
        set found $edge
        break
      }
    }
    if {$found eq {}} {
      fail "the [expr {$start_edge eq "^" ? "rising" : "falling"}] edge of $clock_name falls on no edge of $root_name"
    }
  }
  dict set source_edges $key $found
  return $found
}
set source_edges {}

# Give the time of a clock's rising (^) or falling (v) edge in its waveform (s)
proc edge_time {clock_name start_edge} {
  global edge_times
  if {![dict exists $edge_times $clock_name]} {
    dict set edge_times $clock_name [[get_clocks $clock_name] waveform]
  }
  return [lindex [dict get $edge_times $clock_name] [expr {$start_edge eq "^" ? 0 : 1}]]
}
set edge_times {}

# Find the clock pins that a generated clock's source path leaves from
# Walk back from its source pins over enabled timing edges, through the divider's
# clock-to-output arc, to the first pins that carry a clock. Reset arcs and timing
# checks are not part of a clock path.
proc generated_source_pins {clock} {
  set queue {}
  foreach pin [$clock sources] {
    lappend queue {*}[$pin vertices]
  }
  set found {}
  set seen {}
  set steps 0
  while {$queue ne {}} {
    set vertex [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[incr steps] > 2000} {
      return {}
    }
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {[$edge is_disabled_constant] || [$edge is_disabled_loop] || [$edge is_disabled_constraint] ||
          $role eq "Reg Set/Clr" || [sta::timing_role_is_check $role]} {
        continue
      }
      set from [$edge from]
      set pin [$from pin]
      if {[dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      if {[get_property $pin clocks] ne {}} {
        lappend found $pin
      } else {
        lappend queue $from
      }
    }
    $edges finish
  }
  return $found
}

# Find the root clock of a clock, the one that enters at a chip or partition port
proc root_of {name {depth 0}} {
  global clock_roots generated_sources
  if {[dict exists $clock_roots $name]} {
    return [dict get $clock_roots $name]
  }
  set clock [get_clocks $name]
  if {![$clock is_generated]} {
    dict set clock_roots $name $name
    return $name
  }
  set roots {}
  if {$depth < 8} {
    set pins [generated_source_pins $clock]
    dict set generated_sources $name $pins
    foreach pin $pins {
      foreach master [get_property $pin clocks] {
        set master_name [get_full_name $master]
        if {$master_name ne $name} {
          lappend roots [root_of $master_name [expr {$depth + 1}]]
        }
      }
    }
  }
  set roots [lsort -unique $roots]
  set root [expr {[llength $roots] == 1 ? [lindex $roots 0] : ""}]
  dict set clock_roots $name $root
  return $root
}

# Measure the late latency at a clock pin's transitions (ns), from each edge of the root
# clock's source that makes them. A generated clock's paths start at its source pin with
# its source latency (divider, mux) in their arrival, so the clock's own edge time is
# taken off. Returns a dictionary from the source edge to {latency source_latency clock path}.
proc measure {pin transitions root {start_edges {^ v}}} {
  global source_clocks clock_roots
  set result {}
  foreach vertex [$pin vertices] {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        # Skip the timer's search for generated clock source paths
        if {[string match "*(genclk)*" [$path tag]]} {
          continue
        }
        set start [$path start_path]
        set start_edge [$start edge]
        if {![dict exists $source_clocks [$start pin]] || $start_edge ni $start_edges} {
          continue
        }
        set clock_name [dict get $source_clocks [$start pin]]
        if {[dict get $clock_roots $clock_name] ne $root} {
          continue
        }
        set edge [source_edge $clock_name $start_edge $root]
        if {$edge eq {}} {
          continue
        }
        set edge_time [edge_time $clock_name $start_edge]
        set latency [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        if {![dict exists $result $edge] || $latency > [lindex [dict get $result $edge] 0]} {
          set source_latency [sta::time_sta_ui [expr {[$start arrival] - $edge_time}]]
          dict set result $edge [list $latency $source_latency $clock_name $path]
        }
      }
      $paths finish
    }
  }
  return $result
}

# Find the branch of a clock path: the regional gate that it passes, or the branch of
# the register that divides its generated clock, or the trunk
proc branch_of {path clock_name} {
  global outputs
  foreach step [$path pins] {
    if {[dict exists $outputs $step]} {
      return [lindex [dict get $outputs $step] 1]
    }
  }
  if {[[get_clocks $clock_name] is_generated]} {
    return [generated_branch $clock_name]
  }
  return trunk
}

# A generated clock is behind a regional gate only if every pin that its source path
# leaves from is
proc generated_branch {clock_name} {
  global generated_branches generated_sources clock_roots
  if {[dict exists $generated_branches $clock_name]} {
    return [dict get $generated_branches $clock_name]
  }
  dict set generated_branches $clock_name trunk
  set branches {}
  foreach pin [dict get $generated_sources $clock_name] {
    set measured [measure $pin {rise fall} [dict get $clock_roots $clock_name]]
    if {$measured eq {}} {
      continue
    }
    lassign [lindex [dict values $measured] 0] latency source_latency master path
    lappend branches [branch_of $path $master]
  }
  set branches [lsort -unique $branches]
  set branch [expr {$branches eq {gated} ? "gated" : [lindex [lsearch -all -inline -not $branches gated] 0]}]
  if {$branch eq {}} {
    set branch trunk
  }
  dict set generated_branches $clock_name $branch
  return $branch
}
set generated_branches {}

proc figures {values} {
  if {$values eq {}} {
    return [format "%9s %9s %9s" - - -]
  }
  return [format "%9.3f %9.3f %9.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
}

progress "Updating timing"
worst_slack -max

# Map each clock source pin to its clock, and each clock to its root
set source_clocks {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach pin [$clock sources] {
    if {[dict exists $source_clocks $pin]} {
      stop "[get_full_name $pin] is the source of [dict get $source_clocks $pin] and of $name"
    }
    dict set source_clocks $pin $name
  }
}
set clock_roots {}
set generated_sources {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[root_of $name] eq ""} {
    fail "the source path of the generated clock $name leads to no single clock"
  }
}
set core_root core_clk
if {[get_clocks -quiet $core_root] eq {}} {
  stop "the constraints define no core_clk"
}
if {[dict get $clock_roots $core_root] ne $core_root} {
  stop "core_clk is not defined at its port"
}
puts "Clock roots: [join [lsort [lmap {name root} $clock_roots {expr {$name eq $root ? $name : "$name (from $root)"}}]] {, }]"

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

# Sort the register and SRAM clock pins by the root of the clocks that reach them
progress "Sorting the clock pins of the registers and SRAMs"
set expected_ports [expr {$design eq "banister_hist" ? {rx0_clk rx1_clk rx2_clk rx3_clk} : {rx_clk}}]
set sinks {}
set unclocked {}
set no_arc {}
set foreign {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[active_transitions $pin] eq {}} {
    lappend no_arc "$name ([get_property [$pin instance] ref_name])"
    continue
  }
  set roots {}
  foreach clock [get_property $pin clocks] {
    lappend roots [dict get $clock_roots [get_full_name $clock]]
  }
  set roots [lsort -unique $roots]
  if {$roots eq {}} {
    lappend unclocked $name
    continue
  }
  foreach root $roots {
    if {$root ne $core_root && $root ni $expected_ports} {
      lappend foreign "$name ($root)"
      continue
    }
    dict lappend sinks $root $pin
  }
}
if {$no_arc ne {}} {
  fail "[llength $no_arc] clock pins have no clock-to-output arc in their library cell: [lrange $no_arc 0 9]"
}
if {$unclocked ne {}} {
  fail "[llength $unclocked] register or SRAM clock pins are reached by no clock: [lrange $unclocked 0 9]"
}
if {$foreign ne {}} {
  fail "[llength $foreign] clock pins are reached by neither core_clk nor a port clock: [lrange $foreign 0 9]"
}
if {![dict exists $sinks $core_root]} {
  stop "no register or SRAM is clocked from core_clk"
}

# Measure each core clock sink at its active transition and find its branch
progress "Measuring [llength [dict get $sinks $core_root]] core_clk sinks"
set table {}
set counts {}
set extremes {}
set above {}
set edges_used {}
set generated_sinks {}
set unmeasured {}
set insertion_limit 5.9
foreach pin [dict get $sinks $core_root] {
  set name [get_full_name $pin]
  set measured [measure $pin [active_transitions $pin] $core_root]
  if {$measured eq {}} {
    lappend unmeasured $name
    continue
  }
  set region [region_of $name]
  set memory [get_property [$pin instance] is_memory]
  set branch {}
  dict for {edge entry} $measured {
    lassign $entry latency source_latency clock_name path
    if {$branch eq {}} {
      set branch [branch_of $path $clock_name]
    }
    dict set edges_used $edge 1
    dict lappend table [list $region $edge all] $latency
    dict lappend table [list $region $edge $branch] $latency
    dict lappend table [list chip $edge all] $latency
    if {$memory} {
      dict lappend table [list $region $edge sram] $latency
      dict lappend table [list chip $edge sram] $latency
    }
    foreach key [list [list $region $edge] [list chip $edge]] {
      if {![dict exists $extremes $key]} {
        dict set extremes $key [list $latency $name $latency $name]
      }
      lassign [dict get $extremes $key] earliest earliest_name latest latest_name
      if {$latency < $earliest} {
        dict set extremes $key [list $latency $name $latest $latest_name]
      } elseif {$latency > $latest} {
        dict set extremes $key [list $earliest $earliest_name $latency $name]
      }
    }
    if {$latency > $insertion_limit} {
      lappend above [list $latency $edge $region $name $clock_name $branch]
    }
    if {$clock_name ne $core_root} {
      dict lappend generated_sinks $clock_name [list $latency $source_latency $edge]
    }
  }
  if {!$memory} {
    dict incr counts [list chip registers]
    dict incr counts [list $region registers]
    if {$branch eq "gated"} {
      dict incr counts [list chip gated]
      dict incr counts [list $region gated]
    }
  }
}
if {$unmeasured ne {}} {
  fail "[llength $unmeasured] core_clk sinks see no core_clk edge at their active transition: [lrange $unmeasured 0 9]"
}
set edges_used [lsort -decreasing [dict keys $edges_used]]
foreach region $regions {
  if {[lsearch -glob [dict keys $table] [list $region * all]] < 0} {
    fail "region $region has no core_clk sink"
  }
}
if {![dict exists $counts {chip registers}]} {
  fail "no core_clk register was measured, so the gated share cannot be computed"
}

# Measure the trunk at the regional gates, for each source edge that a sink uses
progress "Measuring the regional gates"
set trunk {}
foreach region $regions {
  foreach branch {gated free} {
    set measured [measure [get_pins [dict get $gates $region $branch]/CLK] {rise fall} $core_root]
    foreach edge $edges_used {
      if {![dict exists $measured $edge]} {
        fail "no $edge edge of core_clk reaches the $branch gate of region $region"
        continue
      }
      dict set trunk $region $branch $edge [lindex [dict get $measured $edge] 0]
    }
  }
}

# Measure the port clocks
# A chip has one rx tree for each port, and each tree must reach registers in
# exactly one region.
progress "Measuring the port clocks"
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
  foreach pin [dict get $sinks $clock] {
    set measured [measure $pin [active_transitions $pin] $clock]
    if {$measured eq {}} {
      fail "$clock sink [get_full_name $pin] sees no $clock edge at its active transition"
      continue
    }
    dict for {edge entry} $measured {
      dict lappend port_clocks [list $clock $edge] [lindex $entry 0]
    }
    dict set port_regions $clock [region_of [get_full_name $pin]] 1
  }
  if {[dict exists $port_regions $clock] && [dict size [dict get $port_regions $clock]] != 1} {
    fail "$clock reaches registers in [lsort [dict keys [dict get $port_regions $clock]]]"
  }
}

# Measure the generated clocks of core_clk at their sinks, and at their pin where that is a port
# A clock generated on a port is forwarded with the data, and its rising edge at the
# port is where the port's budgets count from.
set generated {}
set forwarded {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![$clock is_generated] || [dict get $clock_roots $name] ne $core_root} {
    continue
  }
  set pins [$clock sources]
  set place [join [lmap pin $pins {get_full_name $pin}]]
  if {[llength $pins] == 1 && [[lindex $pins 0] is_top_level_port]} {
    set place "port $place"
    set measured [measure [lindex $pins 0] {rise fall} $core_root {^}]
    if {$measured eq {}} {
      fail "no rising edge of $name at port [get_full_name [lindex $pins 0]]"
    } else {
      dict for {edge entry} $measured {
        dict lappend forwarded $name [list [lindex $entry 0] $edge]
        dict lappend generated_sinks $name [list {} [lindex $entry 1] $edge]
      }
    }
  }
  dict set generated $name $place
}

# Report the tables
puts ""
puts "Clock report, $corner_name, functional mode"
puts "Each sink is a register or SRAM clock pin, taken at the transition on which its cell"
puts "launches (the edge of its clock-to-output arc in the library). Its latency is the late"
puts "arrival of that transition, measured from the edge of the core_clk pad that makes it,"
puts "through every gate, divider and mux, with the 5% derate and the parasitics read above."
puts "Skew is the spread of these latencies (latest minus earliest) among the sinks that one"
puts "pad edge makes, not the path-based figure of report_clock_skew."
puts "Pad edges used: $edges_used"
puts ""
puts "Regions"
puts [format "  %-14s %-4s %6s %6s %9s %9s %9s" region edge sinks SRAM "min (ns)" "max (ns)" "skew (ns)"]
foreach region [concat $regions chip] {
  foreach edge $edges_used {
    set values [entries $table [list $region $edge all]]
    if {$values eq {}} {
      continue
    }
    puts [format "  %-14s %-4s %6d %6d %s" $region $edge [llength $values] \
      [llength [entries $table [list $region $edge sram]]] [figures $values]]
  }
}
puts ""
puts "Branches"
puts [format "  %-14s %-8s %-4s %6s %9s %9s %9s" region branch edge sinks "min (ns)" "max (ns)" "skew (ns)"]
foreach region $regions {
  foreach branch {gated free trunk} {
    foreach edge $edges_used {
      set values [entries $table [list $region $edge $branch]]
      if {$values eq {} && ($branch eq "trunk" || $edge ne "rise")} {
        continue
      }
      set label [dict get {gated gated free ungated trunk trunk} $branch]
      puts [format "  %-14s %-8s %-4s %6d %s" $region $label $edge [llength $values] [figures $values]]
    }
  }
}
puts ""
puts "Earliest and latest sinks (ns)"
foreach region [concat $regions chip] {
  foreach edge $edges_used {
    if {![dict exists $extremes [list $region $edge]]} {
      continue
    }
    lassign [dict get $extremes [list $region $edge]] earliest earliest_name latest latest_name
    puts [format "  %-14s %-4s %-8s %7.3f %s" $region $edge earliest $earliest $earliest_name]
    puts [format "  %-14s %-4s %-8s %7.3f %s" $region $edge latest $latest $latest_name]
  }
}
puts ""
puts [format "Sinks above the insertion limit of %.1f ns: %d" $insertion_limit [llength $above]]
if {$above ne {}} {
  puts [format "  %9s %-4s %-14s %-12s %-8s %s" "latency" edge region clock branch sink]
  set shown 0
  foreach entry [lsort -real -decreasing -index 0 $above] {
    lassign $entry latency edge region name clock_name branch
    if {[incr shown] > 25} {
      puts "  and [expr {[llength $above] - 25}] more"
      break
    }
    puts [format "  %9.3f %-4s %-14s %-12s %-8s %s" $latency $edge $region $clock_name \
      [dict get {gated gated free ungated trunk trunk} $branch] $name]
  }
}
puts ""
puts "Generated clocks of core_clk"
puts "Source is the latency up to the clock's own source pin (divider and mux), from the pad edge."
puts [format "  %-12s %-4s %9s %6s %9s %9s  %s" clock edge "source" sinks "min (ns)" "max (ns)" "source pin"]
if {$generated eq {}} {
  puts "  none"
}
dict for {name place} $generated {
  set rows [entries $generated_sinks $name]
  if {$rows eq {}} {
    puts [format "  %-12s %-4s %9s %6d %9s %9s  %s" $name - - 0 - - $place]
    continue
  }
  foreach edge {rise fall} {
    set latencies {}
    set sources {}
    foreach row $rows {
      lassign $row latency source_latency row_edge
      if {$row_edge ne $edge} {
        continue
      }
      if {$latency ne {}} {
        lappend latencies $latency
      }
      lappend sources $source_latency
    }
    if {$sources eq {}} {
      continue
    }
    set range [expr {$latencies eq {} ? [format "%9s %9s" - -] : [format "%9.3f %9.3f" \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]}]
    puts [format "  %-12s %-4s %9.3f %6d %s  %s" $name $edge [tcl::mathfunc::max {*}$sources] \
      [llength $latencies] $range $place]
  }
}
puts ""
puts "Registers behind a regional gate"
puts [format "  %-14s %9s %7s %7s" region registers gated share]
foreach region [concat $regions chip] {
  set total [expr {[dict exists $counts [list $region registers]] ? [dict get $counts [list $region registers]] : 0}]
  set gated [expr {[dict exists $counts [list $region gated]] ? [dict get $counts [list $region gated]] : 0}]
  set share [expr {$total > 0 ? [format "%.1f%%" [expr {100.0 * $gated / $total}]] : "-"}]
  puts [format "  %-14s %9d %7d %7s" $region $total $gated $share]
}
puts ""
puts "Trunk latency at the regional gates (ns)"
puts [format "  %-14s %s" region [join [lmap edge $edges_used {format "%11s %11s" "gated $edge" "free $edge"}]]]
foreach region $regions {
  set row {}
  foreach edge $edges_used {
    foreach branch {gated free} {
      if {[dict exists $trunk $region $branch $edge]} {
        lappend row [format %11.3f [dict get $trunk $region $branch $edge]]
      } else {
        lappend row [format %11s -]
      }
    }
  }
  puts [format "  %-14s %s" $region [join $row]]
}
set gate_latencies {}
foreach edge $edges_used {
  foreach region $regions {
    if {[dict exists $trunk $region gated $edge]} {
      dict lappend gate_latencies $edge [dict get $trunk $region gated $edge]
    }
  }
}
if {[llength $regions] > 1} {
  set row {}
  foreach edge $edges_used {
    set values [entries $gate_latencies $edge]
    if {[llength $values] == [llength $regions]} {
      lappend row [format "%11.3f %11s" [spread $values] ""]
    } else {
      lappend row [format "%11s %11s" - ""]
    }
  }
  puts [string trimright [format "  %-14s %s" "gated spread" [join $row]]]
}
puts ""
puts "Port clock trees"
puts [format "  %-14s %-14s %-4s %6s %9s %9s %9s" clock region edge sinks "min (ns)" "max (ns)" "skew (ns)"]
dict for {key values} $port_clocks {
  lassign $key clock edge
  puts [format "  %-14s %-14s %-4s %6d %s" $clock [lindex [dict keys [dict get $port_regions $clock]] 0] \
    $edge [llength $values] [figures $values]]
}

# Give the forwarded clocks at their ports, which have no limit
puts ""
dict for {name rows} $forwarded {
  foreach row $rows {
    lassign $row latency edge
    puts [format "FIGURE %-34s %-16s %8.3f ns  no limit (rising edge at port %s, from the pad's %s edge)" \
      ${name}_insertion $corner_name $latency $name $edge]
  }
}

# Judge the targets
# A target whose figure could not be computed is a failure, never a silent skip.
proc target {name figure limit sense unit} {
  global corner_name
  set met [expr {$sense eq "max" ? $figure <= $limit : $figure >= $limit}]
  puts [format "TARGET %-34s %-16s %8.3f %-3s %s %6.3f %s" $name $corner_name $figure $unit \
    [expr {$sense eq "max" ? "limit" : "least"}] $limit [expr {$met ? "met" : "missed"}]]
  return $met
}
set missed 0
set all_latencies {}
foreach edge $edges_used {
  lappend all_latencies {*}[entries $table [list chip $edge all]]
}
if {$all_latencies ne {}} {
  incr missed [expr {![target core_clk_insertion [tcl::mathfunc::max {*}$all_latencies] $insertion_limit max ns]}]
} else {
  fail "core_clk insertion cannot be computed: no sink was measured"
}
foreach region $regions {
  foreach edge $edges_used {
    set values [entries $table [list $region $edge all]]
    if {$values ne {}} {
      incr missed [expr {![target core_clk_skew_${region}_$edge [spread $values] 0.5 max ns]}]
    }
  }
}
foreach edge $edges_used {
  incr missed [expr {![target core_clk_skew_domain_$edge [spread [dict get $table [list chip $edge all]]] 0.8 max ns]}]
}
if {[llength $regions] > 1} {
  foreach edge $edges_used {
    set values [entries $gate_latencies $edge]
    if {[llength $values] == [llength $regions]} {
      incr missed [expr {![target trunk_latency_spread_$edge [spread $values] 0.3 max ns]}]
    } else {
      fail "the trunk latency spread of the $edge edge cannot be computed: [llength $values] of [llength $regions] regional gates measured"
    }
  }
}
foreach clock $expected_ports {
  set insertion {}
  foreach edge {rise fall} {
    set values [entries $port_clocks [list $clock $edge]]
    if {$values ne {}} {
      lappend insertion {*}$values
      incr missed [expr {![target ${clock}_skew_$edge [spread $values] 0.5 max ns]}]
    }
  }
  if {$insertion eq {}} {
    fail "$clock insertion and skew cannot be computed"
    continue
  }
  incr missed [expr {![target ${clock}_insertion [tcl::mathfunc::max {*}$insertion] 3.5 max ns]}]
}
if {[dict exists $counts {chip registers}]} {
  set share [expr {100.0 * ([dict exists $counts {chip gated}] ? [dict get $counts {chip gated}] : 0) / [dict get $counts {chip registers}]}]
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
