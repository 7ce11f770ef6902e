# Readout region clock balance on the routed top

# The tree stage balanced the region on placement estimates, and its sinks spread over 0.53 ns
# once routed and extracted (ungated branch 4.625 to 5.031 ns, gated branch 4.814 to 5.157 ns at
# the slow corner). This run reads the slow corner's extraction of the routed database and delays
# the early subtrees again, as flow/banister_hist/clock_balance.tcl does, until every sink lies
# within the window below the region's latest sink. The window is 0.1 ns under the 0.4 ns that the
# region is held to, since the nets that the ECO changes are routed again after this run.
foreach name {ECO_INPUT ECO_OUTPUT ECO_SPEF ECO_SDC ECO_CLOCK_TRIGGER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
global balance_tree balance_ranges balance_limits block roots delay_cells
set window 0.30

# Balance only when the spread exceeds the trigger. Later rounds take a wider trigger than the
# window, so that a region balanced in one round and moved a little by its routing makes no edit.
set trigger $::env(ECO_CLOCK_TRIGGER)
set passes 6

# Load the slow corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   ${sram}_slow_1p08V_125C.lib $::env(PARTITION_VIEWS)/hist_partition_slow.lib] {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] .. common clock_delay.tcl]

# Find the readout gate's two cells, the roots of the region's tree
set roots {}
foreach inst [$block getInsts] {
  if {[string match *u_readout_gate* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend roots $inst
  }
}
if {[llength $roots] != 2} {
  error "ECO: found [llength $roots] cells of the readout gate, not 2"
}

# Cells before any edit of this run: the ones not among them are legalized at the end
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Trunk balance at the five regional gates
#
# The requirements hold the trunk latency at the regional gates within 0.3 ns. The trunk's branches
# are of one length, yet on the first chip built on the partition placed at density 0.70 the
# partitions' gates read 2.654 to 2.811 ns at the slow corner: their last unbuffered segments carry
# 83 fF (P0's, in the open logic region) to 242 fF (P2's, 198 fF of it coupling, in the channel
# beside some 140 signals). The readout gate read 2.451 ns, a spread of 0.360 ns, and the domain
# skew 0.805 ns against 0.8 ns. The readout region's tree is deeper below its gate than a
# partition's: its latest sink 2.58 to 2.63 ns after the gate, a partition's earliest 1.618 ns
# after its own. With the partitions' gates level, a readout gate d ns before them gives a trunk
# spread of d and a domain skew of about 2.58 - 1.618 - d, so 0.23 ns keeps both about 0.07 ns
# under their limits. This step levels the partitions' clock pins to the latest of them by
# resizing the first two buffers of each earlier branch (the last one drives the long segment,
# which a resize would route again), and brings the readout gate to 0.23 ns before the
# partitions' gates, with one delay cell in front of it and the same resizing of its branch.
# A partition's gate stands after its clock pin by a delay that follows the pin's slew, since the
# slew sets the partition's first buffers' delay: on that chip, at the slow corner, 0.362 to
# 0.421 ns for pin slews of 0.154 to 0.314 ns (flat clock report's gates against this step's
# pins), within 5 ps of 0.305 ns + 0.37 x slew.
set gate_base 0.305
set gate_per_slew 0.37
set readout_lead 0.23
set trunk_tolerance 0.02
set trunk_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set trunk_slew_limit 0.15
set trunk_resized 0
set trunk_added 0

proc trunk_pin_latency {partition} {
  return [latency [$partition findITerm core_clk]]
}
proc trunk_gate_latency {partition} {
  set slew [get_property [sta_pin [$partition findITerm core_clk]] slew_max]
  return [expr {[trunk_pin_latency $partition] + $::gate_base + $::gate_per_slew * $slew}]
}
proc readout_gate_latency {} {
  set latest -1e9
  foreach root $::roots {
    set latest [expr {max($latest, [latency [$root findITerm CLK]])}]
  }
  return $latest
}

# Size the buffers of a branch, in turn, to bring the latency that MEASURE returns closest to
# WANTED without passing it by more than the tolerance, keeping the slew at each buffer's loads
# within the limit. Returns the number of buffers that changed size.
proc trunk_size_branch {buffers measure wanted} {
  set changed 0
  foreach name $buffers {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO clock: trunk buffer $name is missing"
    }
    set original [[$inst getMaster] getName]
    unset_dont_touch [get_cells $name]
    set best $original
    set best_error 1e9
    foreach cell $::trunk_sizes {
      replace_cell $name $cell
      set value [{*}$measure]
      set slew 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
        }
      }
      if {$value <= $wanted + $::trunk_tolerance && $slew <= $::trunk_slew_limit && \
          abs($wanted - $value) < $best_error} {
        set best $cell
        set best_error [expr {abs($wanted - $value)}]
      }
    }
    replace_cell $name $best
    set_dont_touch [get_cells $name]
    if {$best ne $original} {
      puts [format "ECO clock: %s %s to %s, %.3f ns against %.3f ns" $name $original $best [{*}$measure] $wanted]
      incr changed
    }
    if {abs($wanted - [{*}$measure]) <= $::trunk_tolerance} {
      break
    }
  }
  return $changed
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_partition"} {
    lappend partitions $inst
  }
}
set pin_latencies [lmap partition $partitions {trunk_pin_latency $partition}]
puts [format "ECO clock: partitions' clock pins %s ns, slew %s ns, readout gate %.3f ns" \
  [join [lmap value $pin_latencies {format %.3f $value}] " "] \
  [join [lmap partition $partitions {format %.3f [get_property [sta_pin [$partition findITerm core_clk]] slew_max]}] " "] \
  [readout_gate_latency]]
set latest_gate [tcl::mathfunc::max {*}[lmap partition $partitions {trunk_gate_latency $partition}]]
foreach partition $partitions {
  set name [$partition getName]
  if {$latest_gate - [trunk_gate_latency $partition] > $trunk_tolerance} {
    incr trunk_resized [trunk_size_branch [list trunk_${name}_2 trunk_${name}_1] \
      [list trunk_gate_latency $partition] $latest_gate]
  }
}

# The readout gate: one delay cell if it is a cell's delay early, then its branch's buffers
set wanted [expr {$latest_gate - $readout_lead}]
set early [expr {$wanted - [readout_gate_latency]}]
set trunk_cell [$block findInst trunk_delay_cell]
if {$trunk_cell eq "NULL" && $early > 0.08} {
  set gate_pins [lmap root $roots {$root findITerm CLK}]
  set trunk_net [[lindex $gate_pins 0] getNet]
  unset_dont_touch [get_nets [$trunk_net getName]]
  set cell sg13g2_buf_8
  foreach {master delay} $::delay_cells {
    if {$delay <= $early + 0.03} {
      set cell $master
    }
  }
  lassign [[lindex $roots 0] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -load_pins [lmap iterm $gate_pins {sta_pin $iterm}] \
    -location [list [expr {$x / double($dbu) - 5.0}] [expr {$y / double($dbu)}]] \
    -buffer_name trunk_delay_cell -net_name trunk_delay_net
  set trunk_cell [[[lindex $gate_pins 0] getNet] getFirstOutput]
  set trunk_cell [$trunk_cell getInst]
  [[$trunk_cell findITerm X] getNet] setSigType CLOCK
  set_dont_touch [get_nets [$trunk_net getName]]
  set_dont_touch [get_nets [[[$trunk_cell findITerm X] getNet] getName]]
  incr trunk_added
  puts [format "ECO clock: %s %s in front of the readout gates, which read %.3f ns against %.3f ns" \
    [$trunk_cell getName] $cell [readout_gate_latency] $wanted]
} elseif {$trunk_cell ne "NULL" && $early < -0.08} {
  puts [format "ECO clock: the readout gates read %.3f ns against %.3f ns with %s" \
    [readout_gate_latency] $wanted [$trunk_cell getName]]
}
if {abs($wanted - [readout_gate_latency]) > $trunk_tolerance} {
  incr trunk_resized [trunk_size_branch {trunk_readout_2 trunk_readout_1} readout_gate_latency $wanted]
}
set gate_latencies [lmap partition $partitions {trunk_gate_latency $partition}]
lappend gate_latencies [readout_gate_latency]
puts [format "ECO clock: trunk %d resized, %d added; regional gates from %.3f to %.3f ns (partitions' from their pins' latency and slew)" \
  $trunk_resized $trunk_added [tcl::mathfunc::min {*}$gate_latencies] [tcl::mathfunc::max {*}$gate_latencies]]

# Measure the region on the extracted wires. A net that this run changes keeps its extracted wire,
# and a new cell's output net counts its pins alone until it is routed and extracted.
proc measure {} {
  set ::balance_tree [dict create]
  set ::balance_ranges [dict create]
  set first 1e9
  set last -1e9
  foreach root $::roots {
    lassign [walk $root] range
    set first [expr {min($first, [lindex $range 0])}]
    set last [expr {max($last, [lindex $range 1])}]
  }
  return [list $first $last]
}
lassign [measure] first last
set sinks 0
dict for {inst record} $balance_tree {
  incr sinks [llength [lindex $record 1]]
}

# Recognize a delay cell of earlier balancing by its own name. insert_buffer puts a cell that drives
# the loads of one module inside that module's hierarchy (u_reg_file/clock_balance_cell1571), and a
# match on the full name took such cells for part of the tree: their delay then set the target.
proc balance_cell {inst} {
  return [string match clock_balance_cell* [lindex [split [$inst getName] /] end]]
}

# Latest sink without the delay cells of earlier balancing, and the partitions' latest leaves
proc natural_last {inst offset} {
  set last -1e9
  lassign [dict get $::balance_tree $inst] children sinks
  foreach child $children {
    lassign $child load iterm range
    set delay 0.0
    if {[balance_cell $load]} {
      set delay [expr {[latency [$load findITerm X]] - [latency [$load findITerm A]]}]
    }
    set last [expr {max($last, [natural_last $load [expr {$offset + $delay}]])}]
  }
  foreach sink $sinks {
    set last [expr {max($last, [lindex $sink 1] - $offset)}]
  }
  return $last
}
set natural -1e9
foreach root $roots {
  set natural [expr {max($natural, [natural_last $root 0.0])}]
}
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hist_partition"} {
    lappend pins [latency [$inst findITerm core_clk]]
  }
}
set partition_last [expr {[tcl::mathfunc::max {*}$pins] + $partition_insertion}]

# Aim at the later of the two. Delay cells put in on placement estimates came out up to 0.3 ns
# later than the wires of the undelayed subtrees once routed and extracted, and the region's sinks
# then lay after the partitions' leaves, 1.04 ns of domain skew, so every delay cell whose subtree
# now ends more than a step past the target is taken out, and the passes below offer its loads a
# shorter one.
set target [expr {max($natural, $partition_last)}]
# A delay cell may end its subtree this far past the target: 0.03 ns in the first round, where at
# 0.08 ns the region's latest sink read 5.077 ns against a target of 5.004 ns on the first chip built
# on the partition placed at density 0.70, and 0.08 ns in later ones, since routing moves the
# region's latest sinks by a few hundredths of a nanosecond from round to round. Taken out, such a
# cell leaves its subtree at most its own delay early, inside the window.
if {![info exists ::env(ECO_CLOCK_OVERSHOOT)] || ![string is double -strict $::env(ECO_CLOCK_OVERSHOOT)]} {
  error "ECO: ECO_CLOCK_OVERSHOOT is not set to a number"
}
set overshoot $::env(ECO_CLOCK_OVERSHOOT)
puts [format "ECO clock: %d readout region sinks from %.3f to %.3f ns, spread %.3f ns" $sinks $first $last \
  [expr {$last - $first}]]
puts [format "ECO clock: latest sink without delay cells %.3f ns, partitions' latest leaves %.3f ns" \
  $natural $partition_last]
puts [format "ECO clock: target %.3f ns, window %.2f ns, trigger %.2f ns" $target $window $trigger]
set balance_limits [dict create]
set shrunk 0
foreach inst [$block getInsts] {
  if {[balance_cell $inst] && [dict exists $balance_ranges [$inst getName]]} {
    if {[lindex [dict get $balance_ranges [$inst getName]] 1] > $target + $overshoot} {
      remove_delay $inst
      incr shrunk
    }
  }
}
if {$shrunk} {
  lassign [measure] first last
  puts [format "ECO clock: took out %d delay cells past the target, sinks from %.3f to %.3f ns" $shrunk $first $last]
}
if {$last - $first <= $trigger && $last <= $target + $overshoot} {
  set passes 0
}

# Delay the early subtrees, pass by pass
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {$first >= $target - $window} {
    break
  }
  set inserted {}
  foreach root $roots {
    set inserted [concat $inserted [balance $root $target $window]]
  }
  if {[llength $inserted] == 0} {
    break
  }
  lassign [measure] first last

  # Take out every cell that put a sink after the target, and offer its loads shorter ones
  set removed 0
  foreach record $inserted {
    lassign $record inst key level
    lassign [dict get $balance_ranges [$inst getName]] below_first below_last
    if {$below_last > $target + 0.02} {
      remove_delay $inst
      dict set balance_limits $key $level
      incr removed
    }
  }
  if {$removed} {
    lassign [measure] first last
  }
  puts [format "ECO clock: pass %d kept %d of %d delay cells, sinks from %.3f to %.3f ns" \
    $pass [expr {[llength $inserted] - $removed}] [llength $inserted] $first $last]
}

# Buffer every sink whose clock slew is over 0.16 ns at the slow corner, next to the sink. One
# register 700 um from its leaf read 0.204 ns here and 168 ps against the 150 ps limit at the
# typical corner, and 0.16 ns at the slow corner keeps 10% under that limit.
set slew_limit 0.16
set slew_cells 0
lassign [measure] first last
dict for {inst record} $balance_tree {
  foreach sink [lindex $record 1] {
    set iterm [lindex $sink 0]
    set pin [sta_pin $iterm]
    if {[get_property $pin slew_max] > $slew_limit} {
      lassign [[$iterm getInst] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4.0}]] \
        -buffer_name clock_slew_cell -net_name clock_slew_net
      [$iterm getNet] setSigType CLOCK
      incr slew_cells
    }
  }
}
puts "ECO clock: $slew_cells buffers for sinks over $slew_limit ns of clock slew"

# Repeaters on the scan outputs' long wires, in this first run of each round, where the resizer
# can insert buffers on the read extraction (the repair runs estimate the new nets as well, and
# insert_buffer stops there with EST-0104). The setup repair leaves these paths out (see
# flow/banister_hist/eco_repair.tcl), yet their wires are long: P2's scan_out reached its west pad
# through one buffer and 2,042 um of wire (330 fF), and missed its bound of one core period by
# 0.021 ns at the slow corner on the first chip built on the partition placed at density 0.70.
# Every net on the way from a partition's scan_out pin to its pad that spans more than 1,200 um
# between its driver and its one load gets a buffer at the middle; a later round finds the halves
# short.
set scan_repeaters 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "ECO: no pad on [$bterm getName]"
  }
  set sink [$pad findITerm c2p]
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    set loads {}
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      error "ECO: no driver on [[$sink getNet] getName]"
    }
    set dbu [$block getDbUnitsPerMicron]
    set from [$driver getBBox]
    set to [$sink getBBox]
    set span [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double($dbu)}]
    if {[llength $loads] == 1 && $span > 1200.0} {
      set x [expr {([$from xMin] + [$to xMin]) / 2.0 / $dbu}]
      set y [expr {([$from yMin] + [$to yMin]) / 2.0 / $dbu}]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [sta_pin $sink] -location [list $x $y] \
        -buffer_name scan_out_repeater -net_name scan_out_repeater_net
      puts [format "ECO: repeater on %s, %.0f um from %s to %s" [$bterm getName] $span \
        [[$driver getInst] getName] [[$sink getInst] getName]]
      incr scan_repeaters
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock] || [$cell findITerm A] eq "NULL"} {
      break
    }
    set sink [$cell findITerm A]
  }
}
puts "ECO: $scan_repeaters repeaters on the scan outputs"

# Buffers on the routed nets that come near their driver's load limit, in this run, which reads the
# extraction and can insert buffers on it. The setup run's repair_design reads the same extraction,
# yet it left ro_req_word[25]'s register at 0.31 pF against its 0.30 pF in three rounds on the chip
# of the second clean run: it found the violation (RSZ-0036) and made no edit, and sign-off read
# 305.6 fF. Every output of a standard cell whose load on this extraction reaches 90% of its limit
# gets a sg13g2_buf_4 (limit 1.2 pF) beside it, which takes all of the net's loads but the antenna
# diodes; 10% is the share by which a net's load moved between rounds of routing.
set load_share 0.90
set_cmd_units -capacitance fF
sta::redirect_string_begin
report_check_types -max_capacitance -max_count 400 -no_line_splits
set report [sta::redirect_string_end]
set_cmd_units -capacitance pF
set parsed 0
set load_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach line [split $report \n] {
  if {![regexp {^(\S+)/(\w+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> \
          name port limit load slack state]} {
    continue
  }
  incr parsed
  if {$load < $load_share * $limit} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO: the capacitance report names $name, which the database lacks"
  }
  set master [$inst getMaster]
  if {[$master isPad] || [$master isBlock]} {
    continue
  }
  set driver [$inst findITerm $port]
  set net [$driver getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads [sta_pin $iterm]
    }
  }
  if {[llength [$net getBTerms]] || [llength $loads] == 0} {
    error "ECO: $name/$port drives [llength [$net getBTerms]] ports and [llength $loads] cell inputs"
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name load_buffer -net_name load_buffer_net
  puts [format "ECO: load buffer on %s/%s, %.1f fF against %.1f fF" $name $port $load $limit]
  incr load_buffers
}
if {$parsed == 0} {
  error "ECO: no line of the capacitance report was read"
}
puts "ECO: $load_buffers load buffers, $parsed driver pins read"

# Legalize the new cells alone, with every other cell locked where it stands
remove_fillers
set added 0
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {500 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
lassign [measure] first last
puts "ECO: $added cells added, $trunk_resized resized, $shrunk removed"
puts "ECO EDITS [expr {$added + $trunk_resized + $shrunk}]"
puts [format "ECO clock: after placement, sinks from %.3f to %.3f ns, spread %.3f ns" $first $last [expr {$last - $first}]]
write_db $::env(ECO_OUTPUT)
puts "ECO CLOCK DONE"
