# Chip pinout from the routed database

foreach name {PINOUT_ODB PINOUT_PARTITION_LIB PINOUT_MODE PINOUT_OUTPUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "PINOUT FAIL: $name is not set"
    exit 1
  }
}
set mode $env(PINOUT_MODE)
if {$mode ni {func shift}} {
  puts "PINOUT FAIL: PINOUT_MODE must be func or shift, not '$mode'"
  exit 1
}
set shift_domains {}
if {$mode eq "func"} {
  if {![info exists env(PINOUT_SHIFT)] || ![file readable $env(PINOUT_SHIFT)]} {
    puts "PINOUT FAIL: the functional run needs the shift run's domains in PINOUT_SHIFT"
    exit 1
  }
  set source [open $env(PINOUT_SHIFT)]
  foreach line [split [string trim [read $source]] \n] {
    lassign [split $line \t] port kind clocks
    dict set shift_domains $port [list $kind $clocks]
  }
  close $source
}
set root [file normalize [file dirname [info script]]/..]

# Read the slow corner's libraries and the database
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $env(PINOUT_PARTITION_LIB)]
foreach library $libraries {
  if {![file readable $library]} {
    puts "PINOUT FAIL: no library $library"
    exit 1
  }
  read_liberty $library
}
if {![file readable $env(PINOUT_ODB)]} {
  puts "PINOUT FAIL: no database $env(PINOUT_ODB)"
  exit 1
}
read_db $env(PINOUT_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "banister_hist"} {
  puts "PINOUT FAIL: $env(PINOUT_ODB) holds [$block getName], not banister_hist"
  exit 1
}

# Read the mode's constraints from the repository root
set here [pwd]
cd $root
if {[catch {read_sdc constraints/banister_hist.$mode.sdc} message]} {
  puts "PINOUT FAIL: constraints/banister_hist.$mode.sdc: $message"
  exit 1
}
cd $here
puts "Pinout: [$block getName] from $env(PINOUT_ODB), $mode mode"

# Classify a port by the constraints of this mode
# A port is the source of a clock, held by case analysis (static), bounded only by
# set_max_delay on paths that ignore clock latency (async), or timed against the clocks
# of its input or output delays.
proc clock_source {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return [list [get_full_name $clock] [expr {[$clock is_generated] ? "generated" : "source"}]]
      }
    }
  }
  return {}
}

proc classify {port} {
  set pin [sta::get_port_pin [get_ports $port]]
  set clock [clock_source $port]
  if {$clock ne {}} {
    return [list source $clock]
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return [list static {}]
  }
  set direction [sta::pin_direction $pin]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set clocks {}
  set bounded 0
  foreach end [find_timing_paths $side [get_ports $port] -path_delay max -group_path_count 1] {
    if {[$end is_path_delay]} {
      incr bounded
      continue
    }
    if {$direction eq "input"} {
      set launch [get_property $end startpoint_clock]
    } else {
      set launch [$end target_clk]
    }
    if {$launch ne "NULL" && $launch ne ""} {
      lappend clocks [get_full_name $launch]
    }
  }
  if {$clocks ne {}} {
    return [list clock [lsort -unique $clocks]]
  }
  if {$bounded > 0} {
    return [list async {}]
  }
  return [list none {}]
}

# Find the pad cells
# A pad cell's bond side is its master's lower edge; the one pin with a shape there
# is what the bond pad carries, the signal of a signal pad or the rail of a supply pad.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set bonded {}
  foreach mterm [$master getMTerms] {
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] == 0} {
          set on_edge 1
        }
      }
    }
    if {$on_edge} {
      lappend bonded $mterm
    }
  }
  if {[llength $bonded] != 1} {
    puts "PINOUT FAIL: [$inst getName] ([$master getName]) has [llength $bonded] pins on its bond side"
    exit 1
  }
  set mterm [lindex $bonded 0]
  set net [[$inst getITerm $mterm] getNet]
  if {$net eq "NULL"} {
    puts "PINOUT FAIL: the bond side pin [$mterm getName] of [$inst getName] is not connected"
    exit 1
  }

  # Name the signal and its direction
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    set signal [$net getName]
    set direction [string tolower $type]
  } else {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      puts "PINOUT FAIL: net [$net getName] of [$inst getName] reaches [llength $bterms] chip ports"
      exit 1
    }
    set signal [[lindex $bterms 0] getName]
    set direction [string tolower [[lindex $bterms 0] getIoType]]
  }

  # Find the edge nearest to the pad's centre
  set box [$inst getBBox]
  set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
  set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
  set distances [list north [expr {$die_height - $y}] east [expr {$die_width - $x}] south $y west $x]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  dict set pads [$inst getName] [list $edge $x $y [$master getName] $signal $direction]
}
puts "Pinout: [dict size $pads] pad cells"
if {[dict size $pads] == 0} {
  puts "PINOUT FAIL: no pad cell found"
  exit 1
}

# Classify every signal pad in this mode
set domains {}
dict for {name pad} $pads {
  lassign $pad edge x y cell signal direction
  if {$direction in {power ground}} {
    continue
  }
  if {[get_ports -quiet $signal] eq ""} {
    puts "PINOUT FAIL: the constraints know no port $signal"
    exit 1
  }
  dict set domains $signal [classify $signal]
}

# Hand the shift run's classes to the functional run
if {$mode eq "shift"} {
  set sink [open $env(PINOUT_OUTPUT) w]
  dict for {signal domain} $domains {
    puts $sink [join [list $signal [lindex $domain 0] [lindex $domain 1]] \t]
  }
  close $sink
  puts "PINOUT DONE shift: [dict size $domains] ports classified in $env(PINOUT_OUTPUT)"
  exit 0
}

# Name each pad's clock domain
# The functional mode decides, except for a pin that carries data only while
# shifting, which takes its shift clock.
proc domain {signal functional shifted} {
  lassign $functional kind clocks
  switch $kind {
    source {
      return "[lindex $clocks 0] ([lindex $clocks 1])"
    }
    clock {
      return [join $clocks ", "]
    }
  }
  lassign $shifted shift_kind shift_clocks
  if {$shift_kind eq "clock"} {
    return "[join $shift_clocks ", "] (scan shift)"
  }
  if {$kind eq "none"} {
    puts "PINOUT FAIL: $signal is timed in neither mode"
    exit 1
  }
  return $kind
}

# Order each edge as the pad ring does: north and south from the west, east and west from the north
set rows {}
foreach edge {north east south west} {
  set members {}
  dict for {name pad} $pads {
    if {[lindex $pad 0] eq $edge} {
      lappend members $pad
    }
  }
  if {$edge in {north south}} {
    set members [lsort -real -index 1 $members]
  } else {
    set members [lsort -real -decreasing -index 2 $members]
  }
  set order 0
  foreach pad $members {
    lassign $pad edge x y cell signal direction
    incr order
    if {$direction in {power ground}} {
      set clock none
      set direction supply
    } else {
      if {![dict exists $shift_domains $signal]} {
        puts "PINOUT FAIL: the shift run gave no class for $signal"
        exit 1
      }
      set clock [domain $signal [dict get $domains $signal] [dict get $shift_domains $signal]]
    }
    lappend rows [list $edge $order [format %.3f $x] [format %.3f $y] $cell $signal $direction $clock]
  }
  puts "Pinout: $order pads on the $edge edge"
}

# Write the table as reStructuredText
set header {Edge Order "x (um)" "y (um)" Cell Signal Direction "Clock domain"}
set widths {}
foreach column {0 1 2 3 4 5 6 7} {
  set width [string length [lindex $header $column]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {cells widths} {
  set padded {}
  foreach cell $cells width $widths {
    lappend padded [format "%-*s" $width $cell]
  }
  return [string trimright [join $padded "  "]]
}
set sink [open $env(PINOUT_OUTPUT) w]
puts $sink ".. Generated by scripts/pinout.sh (scripts/pinout.tcl) from the routed chip database"
puts $sink ".. and checked by make views; regenerate it with make pinout rather than edit it."
puts $sink ""
puts $sink $rule
puts $sink [line $header $widths]
puts $sink $rule
foreach row $rows {
  puts $sink [line $row $widths]
}
puts $sink $rule
close $sink
puts "PINOUT DONE func: [llength $rows] pads in $env(PINOUT_OUTPUT)"
