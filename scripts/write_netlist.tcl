# Write the netlist of a routed database for timing with its extracted parasitics
#
# The flow's final netlist leaves out every physical-only cell, the antenna diodes too. The
# diodes are loads in the extracted parasitics, and some of them lie inside a net's wiring,
# so timing that reads that netlist loses their pins and the wire beyond them. This netlist
# keeps the diodes and leaves out only the cells that connect no signal: fill, I/O fillers,
# corners and bond pads.
#
# Inputs from the environment:
#   NETLIST_ODB     the database
#   NETLIST_OUTPUT  the Verilog file to write

proc stop {message} {
  puts "NETLIST FAIL: $message"
  exit 1
}

foreach name {NETLIST_ODB NETLIST_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(NETLIST_ODB)]} {
  stop "no database $::env(NETLIST_ODB)"
}
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(NETLIST_ODB) holds no design"
}

# Count the instances of each master that the design uses
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}

# Leave out the masters of these types, which carry no logic and no load
set left_out_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP}
set removed {}
set removed_count 0
set diodes 0
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set type [$master getType]
  if {$type in $left_out_types || [string match ENDCAP* $type]} {
    lappend removed $name
    incr removed_count $count
  } elseif {$type eq "CORE_ANTENNACELL"} {
    incr diodes $count
  }
}

set total 0
dict for {name count} $used {
  incr total $count
}
write_verilog -remove_cells $removed $::env(NETLIST_OUTPUT)
if {![file exists $::env(NETLIST_OUTPUT)] || [file size $::env(NETLIST_OUTPUT)] == 0} {
  stop "$::env(NETLIST_OUTPUT) was not written"
}
puts "NETLIST DONE [expr {$total - $removed_count}] instances with $diodes antenna diodes,\
  $removed_count physical-only left out ([lsort $removed]), in $::env(NETLIST_OUTPUT)"
