# Clock tree power before routing

# Reads TREE_ODB and TREE_SDC at the typical corner (TREE_LIBS) with placement-estimated parasitics and
# the pin activity of an earlier sign-off workload run (TREE_ACTIVITY, sign-off's activity/activity.tcl).
# A tree buffer that the earlier netlist lacked takes the activity of the nearest annotated pin up its
# tree. An estimate for comparing trees, not a sign-off figure.
foreach name {TREE_ODB TREE_SDC TREE_ACTIVITY TREE_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tree_power: $name is not set"
  }
}
foreach lib $::env(TREE_LIBS) { read_liberty $lib }
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers {Metal3 Metal4}
estimate_parasitics -placement

# The earlier run's pin activity
namespace eval ::so {}
set source [open $::env(TREE_ACTIVITY)]
set annotated 0
while {[gets $source line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
    incr annotated
  }
}
close $source
if {$annotated < 1000} {
  error "tree_power: only $annotated activity entries in $::env(TREE_ACTIVITY)"
}
proc key {pin} { return [string map {\\ {} / .} [get_full_name $pin]] }

# Clock tree cells: every buffer, inverter and delay gate whose output net reaches a clock pin
# through the tree. Walk down from each clock source.
set block [ord::get_db_block]
set tree_insts {}
proc is_tree_master {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || \
                [string match sg13g2_dlygate* $master]}]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_tree_master $master]} continue
  set name [$inst getName]
  if {[regexp {(^|/)(clkbuf|clkload|delaybuf|clock_balance|trunk)} $name]} {
    lappend tree_insts $inst
  }
}

# Activity of a tree cell: its own pins where the earlier run had them, else its driver's up the tree
set inferred 0
set missing 0
proc upstream_activity {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm; break }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      # a port
      foreach bterm [$net getBTerms] {
        set name [$bterm getName]
        if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
      }
      return ""
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set name [key $pin]
    if {[info exists ::so::activity($name)]} { return $::so::activity($name) }
    set inst [$driver getInst]
  }
  return ""
}

# Every pin with an entry takes it
foreach object [get_pins -hierarchical *] {
  set name [key $object]
  if {[info exists ::so::activity($name)]} { sta::set_power_pin_activity $object {*}$::so::activity($name) }
}
foreach object [get_ports *] {
  set name [key $object]
  if {[info exists ::so::activity($name)]} { sta::set_power_input_port_activity $object {*}$::so::activity($name) }
}
foreach inst $tree_insts {
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
  }
  if {[info exists ::so::activity([key $out])]} continue
  set activity [upstream_activity $inst]
  if {$activity eq ""} {
    incr missing
    puts "TREE no activity for [$inst getName]"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      sta::set_power_pin_activity [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] {*}$activity
    }
  }
  incr inferred
}
puts "TREE activity: $annotated entries read, $inferred tree cells took their driver's, $missing had none"

report_power

# Tree cells by master and their power
set by_master [dict create]
set tree_power 0.0
foreach inst $tree_insts {
  set master [[$inst getMaster] getName]
  dict incr by_master $master
  set power [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]]
  set tree_power [expr {$tree_power + [lindex $power 3]}]
}
dict for {master count} $by_master {
  puts [format "TREE cells %-24s %5d" $master $count]
}
puts [format "TREE cells %d, their power %.3f mW" [llength $tree_insts] [expr {$tree_power * 1e3}]]

# Slew at the registers' clock pins
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
}
puts [format "TREE clock-pin slew, worst %.1f ps at %s" [expr {$worst * 1e3}] $worst_pin]
report_clock_skew
puts "TREE DONE"
