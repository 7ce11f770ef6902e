# Scan chain

# Stitch one chain from scan_in to scan_out, ordered by placement. Registers
# behind another clock root than a port (the rx tree's test clock mux) come
# first, then those on the core clock, with a lockup latch where the chain
# changes tree. The chain so ends in the core domain, where scan_out is timed.
set block [ord::get_db_block]
set band [expr {round(40 * [$block getDbUnitsPerMicron])}]
set scan_enable [[$block findBTerm scan_en] getNet]

# Follow a clock net up through clock gates and buffers; true if it starts at a port
proc from_port {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {$name eq $::env(CLOCK_GATE_CELL)} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Collect the scan flops with their clock root and place
set flops {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set core_tree [from_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lappend flops [list $core_tree [expr {$y / $band}] $x $inst]
}

# Order each tree in a serpentine over bands 40 um high
proc serpentine {a b} {
  foreach key {0 1} {
    if {[lindex $a $key] != [lindex $b $key]} {
      return [expr {[lindex $a $key] - [lindex $b $key]}]
    }
  }
  set direction [expr {[lindex $a 1] % 2 ? -1 : 1}]
  return [expr {$direction * ([lindex $a 2] - [lindex $b 2])}]
}
set flops [lsort -command serpentine $flops]

# Keep a synchronizer's first stage off the end of each tree's run, where the chain either ends
# or changes tree through a lockup latch: sign-off's crossing check wants that stage to feed one
# register of its own clock and nothing else
foreach tree [lsort -unique [lmap entry $flops {lindex $entry 0}]] {
  set end -1
  for {set i 0} {$i < [llength $flops]} {incr i} {
    if {[lindex $flops $i 0] == $tree} {
      set end $i
    }
  }
  if {![string match $::env(SCAN_AVOID_LAST) [[lindex $flops $end 3] getName]]} {
    continue
  }
  for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
    set entry [lindex $flops $i]
    if {[lindex $entry 0] == $tree && ![string match $::env(SCAN_AVOID_LAST) [[lindex $entry 3] getName]]} {
      set flops [linsert [lreplace $flops $i $i] $end $entry]
      break
    }
  }
}

# Create a net on an output pin that has none. Nets and cells get names of their
# own, since a SPEF name map that gives one name to both loses the cell's pins.
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch, with a lockup latch (gate low, reset tied high) at each change of tree
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_TIE)]
foreach tie_output [$tie_master getMTerms] {
  if {[$tie_output getIoType] eq "OUTPUT"} {
    break
  }
}
set scan_in [$block findBTerm scan_in]
if {[set previous [$scan_in getNet]] eq "NULL"} {
  set previous [odb::dbNet_create $block scan_in]
  $scan_in connect $previous
}
set previous_tree [lindex $flops 0 0]
set previous_clock ""
set lockups 0
foreach entry $flops {
  lassign $entry tree band x inst
  if {$tree != $previous_tree} {
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
    set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$lockups]
    set tie_net [odb::dbNet_create $block scan_lockup_high_$lockups]
    [$tie findITerm [$tie_output getName]] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect $previous_clock
    [$latch findITerm D] connect $previous
    foreach cell [list $latch $tie] {
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
    }
    set previous [output_net [$latch findITerm Q] scan_lockup_out_$lockups]
    incr lockups
  }
  [$inst findITerm SCD] connect $previous
  [$inst findITerm SCE] connect $scan_enable
  set previous [output_net [$inst findITerm Q] "[$inst getName]_scan"]
  set previous_tree $tree
  set previous_clock [[$inst findITerm CLK] getNet]
}

# Drive scan_out from the chain's end through a buffer, in place of its tie
# cell and the tie cell's buffer
set scan_out [[$block findBTerm scan_out] getNet]
foreach driver [$scan_out getITerms] {
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_buffer]
[$buffer findITerm A] connect $previous
[$buffer findITerm X] connect $scan_out
$buffer setLocation {*}[[lindex $flops end 3] getLocation]
$buffer setPlacementStatus PLACED

puts "Scan chain: [llength $flops] flops, $lockups lockup latches"
