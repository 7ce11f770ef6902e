# Clock tree cells by level and size

# Counts the tree builder's buffers of a routed database (DATABASE) by level: the last level drives
# a register, latch or SRAM clock pin, the root and branch levels only buffers and clock gates.
# The builder's delay buffers, the balancing cells, dummy loads and the top's trunk are counted apart.
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  error "tree_buffers: DATABASE is not set or missing"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set counts [dict create]

# Classify each tree cell by name and by what its output drives
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {(^|/)clkload} $name]} {
    set level dummy_load
  } elseif {[regexp {(^|/)delaybuf} $name]} {
    set level delay_buffer
  } elseif {[regexp {(^|/)clock_balance} $name]} {
    set level balancing
  } elseif {[regexp {(^|/)trunk} $name]} {
    set level trunk
  } elseif {[regexp {(^|/)clkbuf} $name]} {
    set level branch
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set pin [[$load getMTerm] getName]
        set load_master [[$load getInst] getMaster]
        if {[string match sg13g2_*gcp* [$load_master getName]]} continue
        if {[$load_master isBlock] || $pin in {CLK GATE_N A_CLK B_CLK}} {
          set level last
        }
      }
    }
  } else {
    continue
  }
  dict incr counts "$level $master"
}
if {[dict size $counts] == 0} {
  error "tree_buffers: no clock tree cell found"
}
foreach key [lsort [dict keys $counts]] {
  puts [format "TREE %-14s %-24s %5d" {*}$key [dict get $counts $key]]
}
