# Clock arrival at the registers of a placed database

# Reads TREE_ODB and TREE_SDC at the slow corner with placement-estimated parasitics, clock wires as
# Metal3 and Metal4, and prints the first and last rising arrival at the registers of each clock and
# at the SRAMs' clock pins. An estimate for comparing trees before routing.
foreach name {TREE_ODB TREE_SDC FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "tree_latency: $name is not set"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -layers {Metal3 Metal4}
estimate_parasitics -placement

# Registers clocked by core_clk alone, and by rx_clk
foreach clock {core_clk rx_clk} {
  set first 1e9
  set last -1e9
  set count 0
  set latest ""
  foreach pin [get_pins -hierarchical */CLK] {
    set names {}
    foreach object [get_property $pin clocks] { lappend names [get_name $object] }
    if {$clock eq "core_clk" && $names ne "core_clk"} continue
    if {$clock eq "rx_clk" && [lsearch $names rx_clk] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    incr count
    if {$arrival > $last} { set last $arrival; set latest [get_full_name $pin] }
    if {$arrival < $first} { set first $arrival }
  }
  if {$count == 0} {
    error "tree_latency: no register on $clock"
  }
  puts [format "LATENCY %s registers %d first %.3f last %.3f at %s" $clock $count $first $last $latest]
}
foreach pin [get_pins -hierarchical */A_CLK] {
  puts [format "LATENCY SRAM %s %.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
puts "LATENCY DONE"
