# Placement checks

# Stop on an illegal placement, an unplaced or misplaced macro, or an unconnected supply pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Join the supply pins of the cells that placement added
global_connect

if {[catch {check_placement -verbose} message]} {
  lappend faults "illegal placement: $message"
}

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] is unplaced or outside the die"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend faults "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply $net: $message"
  }
}

# Stop on an unconstrained endpoint, leaving out the ports that carry a clock out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set listing 0
set reported 0
set listed 0
set unconstrained {}
foreach line [split $report "\n"] {
  if {[regexp {There (are|is) (\d+) unconstrained endpoints?} $line -> verb count]} {
    incr reported $count
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    incr listed
    if {$endpoint ni $clock_ports} {
      lappend unconstrained $endpoint
    }
    continue
  }
  set listing 0
}

# A count that the listing does not match means the report was not read as expected
if {$listed != $reported} {
  lappend faults "unconstrained endpoints: $reported reported but $listed read from the report"
}
# OpenSTA takes an output port without an output delay for no endpoint at all, so ask each one
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach path [find_timing_paths -to $port -unconstrained -path_delay max] {
    if {[get_property $path endpoint_clock] eq "NULL"} {
      lappend unconstrained $name
      break
    }
  }
}

if {[llength $unconstrained]} {
  puts $report
  lappend faults "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

foreach fault $faults {
  puts "Placement check failed: $fault"
}
if {[llength $faults]} {
  utl::error FLW 902 "[llength $faults] placement checks failed"
}
puts "Placement checks passed"
