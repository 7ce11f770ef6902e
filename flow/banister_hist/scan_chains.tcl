# Scan chains

# Chain k runs from the scan_in[k] pad through a quarter of the top's scan flops, then a lockup
# latch, into partition k's chain, which ends at the scan_out[k] pad. The flops are ordered in a
# serpentine over bands 40 um high and cut into quarters, the lowest quarter feeding the partition
# whose scan_in pin lies lowest.
set block [ord::get_db_block]

# Find scan_en inside its pad
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
  }
}

# Collect the partitions with the place of their scan_in pins
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_partition"} {
    set pin [[$inst findITerm scan_in] getBBox]
    lappend partitions [list [$pin yMin] [$pin xMin] $inst]
  }
}
set partitions [lsort -integer -index 1 $partitions]
set partitions [lsort -integer -index 0 $partitions]

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list [expr {$y / 40000}] $x $inst]
}

proc serpentine {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] - [lindex $b 0]}]
  }
  set direction [expr {[lindex $a 0] % 2 ? -1 : 1}]
  return [expr {$direction * ([lindex $a 1] - [lindex $b 1])}]
}
set flops [lsort -command serpentine $flops]

# Put the flops on a divided clock at the head of the first chain, fed straight from its pad.
# Between a core clock flop and a falling-edge divided clock flop the shift path is a half-cycle
# path in functional timing, which no hold repair can mend.
set core_flops {}
set divided_flops {}
foreach flop $flops {
  set driver [[[[lindex $flop 2] findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend core_flops $flop
  } else {
    lappend divided_flops $flop
  }
}
set flops [concat $divided_flops $core_flops]
puts "Scan chains: [llength $divided_flops] flops on divided clocks lead the first chain"

# Create a net on an output pin that has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_TIE)]
foreach tie_output [$tie_master getMTerms] {
  if {[$tie_output getIoType] eq "OUTPUT"} {
    break
  }
}

# Clock the lockup latches from the readout region's free branch. On the last flop's net, a latch
# behind a gate took its falling edge up to 0.5 ns after one on the free branch, above the region's
# skew limit. Every gate passes the clock while shifting, so the latches still hold for half a cycle.
set free_gates {}
foreach inst [$block getInsts] {
  if {[string match *u_readout_gate*u_free* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend free_gates $inst
  }
}
if {[llength $free_gates] != 1} {
  error "Scan chains: [llength $free_gates] free readout gates (u_readout_gate*u_free*, sg13g2_slgcp_1) found, not one"
}
set free_clock [[[lindex $free_gates 0] findITerm GCLK] getNet]
if {$free_clock eq "NULL"} {
  error "Scan chains: the free readout gate drives no net"
}

set count [llength $flops]
set quarter [expr {($count + 3) / 4}]
foreach entry $partitions quarter_index {0 1 2 3} {
  set partition [lindex $entry 2]
  set segment [lrange $flops [expr {$quarter_index * $quarter}] [expr {($quarter_index + 1) * $quarter - 1}]]

  # Keep a synchronizer's first stage off the end of the segment, where it would feed the lockup latch
  set last [lindex $segment end]
  if {[string match $::env(SCAN_AVOID_LAST) [[lindex $last 2] getName]]} {
    for {set i [expr {[llength $segment] - 2}]} {$i >= 0} {incr i -1} {
      if {![string match $::env(SCAN_AVOID_LAST) [[lindex $segment $i 2] getName]]} {
        set segment [linsert [lreplace $segment $i $i] end [lindex $segment $i]]
        break
      }
    }
  }

  # Start at the pad net that fed the partition, and stitch the segment
  set scan_in [$partition findITerm scan_in]
  set previous [$scan_in getNet]
  foreach flop $segment {
    set inst [lindex $flop 2]
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [output_net [$inst findITerm Q] "[$inst getName]_scan"]
  }

  # Cross into the partition's clock tree through a lockup latch, open while the clock is low
  set inst [lindex $segment end 2]
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_$quarter_index]
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$quarter_index]
  set tie_net [odb::dbNet_create $block scan_lockup_high_$quarter_index]
  [$tie findITerm [$tie_output getName]] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect $free_clock
  [$latch findITerm D] connect $previous
  foreach cell [list $latch $tie] {
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
  }
  $scan_in disconnect
  $scan_in connect [output_net [$latch findITerm Q] scan_lockup_out_$quarter_index]
  puts "Scan chain into [$partition getName]: [llength $segment] flops of the top, then a lockup latch on [$free_clock getName]"
}
