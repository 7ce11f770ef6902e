# Antenna diodes on the ECO's nets

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
foreach name {ECO_INPUT ECO_OUTPUT ECO_REPORT ECO_ANTENNAS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the gate pins over the rule
set violations [check_antennas -report_file $::env(ECO_ANTENNAS)]
set report [open $::env(ECO_ANTENNAS)]
set pins {}
set net ""
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$pin eq ""} {
      unmatched "a violation in $::env(ECO_ANTENNAS) names no pin: $line"
    }
    if {[list $net $pin] ni $pins} {
      lappend pins [list $net $pin]
    }
  }
}
close $report
puts "ECO: $violations nets over the antenna rule, [llength $pins] gate pins"
if {$violations > 0 && [llength $pins] == 0} {
  unmatched "check_antennas found $violations nets but the report names no pin"
}
if {[llength $pins] == 0} {
  puts "ECO ANTENNAS CLEAN"
  exit
}

# Put a diode on the sites of fillers beside each such pin
set fillers_before [fillers $block]
set rows [row_table $block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set placed {}
foreach item $pins {
  lassign $item net_name pin_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    unmatched "no net $net_name"
  }
  set slash [string last / $pin_name]
  set instance [find_instance $block [string range $pin_name 0 [expr {$slash - 1}]]]
  find_pin $instance [string range $pin_name [expr {$slash + 1}] end]
  set name [string map {/ _ . _} "ANTENNA_eco_$pin_name"]
  set suffix 1
  while {[$block findInst $name] ne "NULL"} {
    set name [string map {/ _ . _} "ANTENNA_eco_$pin_name"]_[incr suffix]
  }

  # Put the diode as near the pin as the fillers allow, so that the router joins it on the pin's
  # own layers: a diode 26 um from the and gate's test_mode pin left its Metal2 ratio at 307
  set box [$instance getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  lassign [place_on_fillers $block $rows $diode_master $name $x $y [expr {40 * $dbu}] [expr {20 * $dbu}]] diode names
  [find_pin $diode A] connect $net
  lappend placed $diode
  puts "ECO: $name on $net_name beside $pin_name"
}
global_connect
lassign [legalize_new $block $placed $fillers_before] fillers_removed fillers_added

# Add them to the edit's report
set report [open $::env(ECO_REPORT) a]
foreach instance $placed {
  lassign [$instance getLocation] x y
  puts $report [format "added %s %s %.3f %.3f" [$instance getName] [[$instance getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $fillers_removed {
  puts $report "removed $name"
}
foreach name $fillers_added {
  puts $report "added $name"
}
close $report

write_db $::env(ECO_OUTPUT)
puts "ECO DIODES [llength $placed]"
