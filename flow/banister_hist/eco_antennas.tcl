# Antenna repair by a buffer beside the gate

# A diode protects a gate at a metal layer only when that layer alone joins them. On the routed top,
# the router reaches a diode beside the gate from its own Metal2 track and joins it to the net on
# Metal3, so that the diode is cut off from the gate while Metal2 is etched (net2459 at wire934/A
# kept a Metal2 ratio of 244.5 against 200 after five rounds of diodes). So each gate over the rule
# gets a buffer beside it instead, whose larger input gate takes the long wire, and a short net
# from the buffer to the gate. The ratio falls as the gate area grows, and the buffer is the
# smallest whose input brings it under 80% of the limit.
foreach name {ECO_INPUT ECO_OUTPUT ECO_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   ${sram}_slow_1p08V_125C.lib $::env(PARTITION_VIEWS)/hist_partition_slow.lib] {
  read_liberty $library
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Input gate areas of the kit's cells, from its LEF
set gate_areas [dict create]
set lef [open $platform/lef/sg13g2_stdcell.lef]
set cell ""
set pin ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {ANTENNAGATEAREA\s+([\d.]+)} $line -> area]} {
    dict set gate_areas $cell $pin $area
  }
}
close $lef
set buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Find the gates over the rule and the worst ratio at each
set violations [check_antennas -report_file $::env(ECO_REPORT)]
set report [open $::env(ECO_REPORT)]
set gates [dict create]
set net ""
set pin ""
set ratio 0
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {ratio:\s+([\d.]+)} $line -> value] && ![string match *Required* $line]} {
    set ratio $value
  } elseif {[regexp {Required ratio:\s+([\d.]+).*VIOLATED} $line -> limit] && $pin ne ""} {
    set excess [expr {$ratio / $limit}]
    if {![dict exists $gates [list $net $pin]] || $excess > [dict get $gates [list $net $pin]]} {
      dict set gates [list $net $pin] $excess
    }
  }
}
close $report
puts "ECO antennas: $violations nets over the rule, [dict size $gates] gates"

# Put a buffer beside each gate
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
dict for {gate excess} $gates {
  lassign $gate name pin
  set split [string last / $pin]
  set load [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  set load_pin [string range $pin [expr {$split + 1}] end]
  set master [[$load getMaster] getName]

  # The SRAM's LEF gives its pins no gate area, so an SRAM pin gets the largest buffer
  if {[dict exists $gate_areas $master $load_pin]} {
    set area [dict get $gate_areas $master $load_pin]
    foreach buffer $buffers {
      set scaled [expr {$excess * $area / [dict get $gate_areas $buffer A]}]
      if {$scaled <= 0.8} {
        break
      }
    }
  } elseif {[string match RM_IHPSG13_* $master]} {
    set buffer [lindex $buffers end]
    set scaled 0.0
  } else {
    error "ECO: the kit's LEF gives no gate area for $master/$load_pin"
  }
  lassign [$load getLocation] x y
  insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name antenna_buffer -net_name antenna_net
  [[$load findITerm $load_pin] getNet] setSigType [[$block findNet $name] getSigType]
  puts [format "ECO antennas: %s at %s, %.2f of its limit, gets %s, %.2f expected" $name $pin $excess $buffer $scaled]
}

# Legalize the new buffers alone, with every other cell locked where it stands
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
if {$added} {
  detailed_placement -max_displacement {500 200}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
write_db $::env(ECO_OUTPUT)
puts "ECO: $added cells added, 0 resized, 0 removed"
puts "ECO EDITS $added"
puts "ECO ANTENNAS DONE"
