# Scan output gates on the routed chip

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_cells.tcl]
foreach name {ECO_START ECO_NETLIST ECO_OUTPUT ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}

set scan_outputs {0 1 2 3}
set mode_pad u_pad_ring.u_pad_west_test_mode.u_cell
puts "ECO: start database $::env(ECO_START)"
puts "ECO: patched netlist $::env(ECO_NETLIST)"

# Read the new gates from the patched synthesis
set netlist [odb::dbDatabase_create]
odb::read_db $netlist $::env(ECO_NETLIST)
set netlist_block [[$netlist getChip] getBlock]
set gates {}
foreach index $scan_outputs {
  set pad [find_instance $netlist_block u_pad_ring.u_pad_west_scan_out$index.u_cell]
  set driver [net_driver [pin_net [find_pin $pad c2p]]]
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  set chain_pin ""
  set mode_pin ""
  foreach pin [$gate getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set source [pin_name [net_driver [pin_net $pin]]]
    if {$source eq "u_partition$index/scan_out"} {
      set chain_pin [[$pin getMTerm] getName]
    } elseif {$source eq "$mode_pad/p2c"} {
      set mode_pin [[$pin getMTerm] getName]
    } else {
      unmatched "input [pin_name $pin] of the gate before scan_out\[$index\] comes from $source"
    }
  }
  if {$chain_pin eq "" || $mode_pin eq ""} {
    unmatched "the gate before scan_out\[$index\] ([$gate getName], $master) lacks the chain or test_mode input"
  }
  set output_pin [[$driver getMTerm] getName]
  puts "ECO: scan_out\[$index\]: [$gate getName] ($master), chain on $chain_pin, test_mode on $mode_pin, output $output_pin"
  lappend gates [dict create index $index name [$gate getName] master $master chain_pin $chain_pin \
    mode_pin $mode_pin output_pin $output_pin]
}

# Read release 1.0's routed chip
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode_net [pin_net [find_pin [find_instance $block $mode_pad] p2c]]

# Note the start's fillers
set fillers_before [fillers $block]
puts "ECO: test_mode enters on net [$mode_net getName]"

# Follow each scan output back to its partition, through the repeaters that routing added
foreach gate $gates {
  set index [dict get $gate index]
  set pad_pin [find_pin [find_instance $block u_pad_ring.u_pad_west_scan_out$index.u_cell] c2p]
  set net [pin_net $pad_pin]
  set stage [net_driver $net]
  set hops 0
  while {[pin_name $stage] ne "u_partition$index/scan_out"} {
    set cell [[[$stage getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $cell] || [incr hops] > 8} {
      unmatched "scan_out\[$index\] is driven through [pin_name $stage] ($cell), not a repeater of its partition's chain"
    }
    set stage [net_driver [pin_net [find_pin [$stage getInst] A]]]
  }
  puts "ECO: scan_out\[$index\]: net [$net getName] from u_partition$index/scan_out through $hops repeaters"
  dict set gate pad_pin $pad_pin
  dict set gate chain_net $net
  dict set gate hops $hops
  lappend matched $gate
}
set gates $matched

# Fillers near the pads' core pins, by row
set reach [expr {200 * $dbu}]
set rows [row_table $block]

# Place each gate beside its pad's core pin. A gate on a partition's own output net also gets the
# diode that the route stage gives every gate that a partition drives, since the partition's
# abstract carries no antenna values; flow/banister_hist/eco_route.tcl finds it by its name.
set placed {}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
foreach gate $gates {
  set index [dict get $gate index]
  lassign [box_center [[dict get $gate pad_pin] getBBox]] pin_x pin_y
  puts [format "ECO: scan_out\[%d\]'s pad takes its core pin at (%.3f, %.3f)" $index \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  lassign [place_on_fillers $block $rows [[ord::get_db] findMaster [dict get $gate master]] \
    [dict get $gate name] $pin_x $pin_y $reach] instance names
  lappend placed $instance
  dict set gate instance $instance
  dict set gate fillers $names
  dict set gate diode ""
  if {[dict get $gate hops] == 0} {
    lassign [$instance getLocation] x y
    lassign [place_on_fillers $block $rows $diode_master \
      [string map {/ _ . _} "ANTENNA_eco_[dict get $gate name]"] $x $y \
      [expr {15 * $dbu}]] diode diode_names
    lappend placed $diode
    dict set gate diode $diode
    dict lappend gate fillers {*}$diode_names
  }
  lset gates [lsearch -exact -index 1 $gates $index] $gate
}

# Wire each gate between its chain and its pad, with test_mode on its other input
foreach gate $gates {
  set index [dict get $gate index]
  set instance [dict get $gate instance]
  set pad_pin [dict get $gate pad_pin]
  # Name the gate's output as the RTL does, since synthesis gave it the pad's core net name, which
  # the routed chip already uses for a chain's net
  set output [odb::dbNet_create $block "u_pad_ring.scan_out_gated\[$index\]"]
  if {$output eq "NULL"} {
    unmatched "net u_pad_ring.scan_out_gated\[$index\] already exists"
  }
  $pad_pin disconnect
  [find_pin $instance [dict get $gate chain_pin]] connect [dict get $gate chain_net]
  [find_pin $instance [dict get $gate mode_pin]] connect $mode_net
  [find_pin $instance [dict get $gate output_pin]] connect $output
  $pad_pin connect $output
  if {[dict get $gate diode] ne ""} {
    [find_pin [dict get $gate diode] A] connect [dict get $gate chain_net]
  }
  puts "ECO: scan_out\[$index\]: [[dict get $gate chain_net] getName] -> [$instance getName] -> [$output getName]"
}
global_connect

lassign [legalize_new $block $placed $fillers_before] fillers_removed fillers_added

# Report the edit
set report [open $::env(ECO_REPORT) w]
puts $report "# Cells added, and fillers taken out for them, by eco/scan_out_gate.tcl"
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
puts "ECO GATES DONE"
