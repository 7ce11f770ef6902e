# Flat timing across the hierarchy

set root [file normalize [file dirname [info script]]/..]
set problems {}
if {![info exists check_name]} {
  set check_name FLAT
}

proc fail {message} {
  global problems
  puts "FAIL: $message"
  lappend problems $message
}

set start [clock seconds]
proc progress {message} {
  global start
  puts [format "\[%4d s\] %s" [expr {[clock seconds] - $start}] $message]
}

proc stop {message} {
  global check_name
  puts "FAIL: $message"
  puts "$check_name FAIL"
  exit 1
}

# Take the settings from the environment
proc setting {name {default ""}} {
  global env
  if {[info exists env($name)] && $env($name) ne ""} {
    return $env($name)
  }
  return $default
}
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE func]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set partition_spef [setting FLAT_PARTITION_SPEF]
set estimate [expr {[setting FLAT_TOP_ESTIMATE 0] eq "1"}]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
  stop "FLAT_CORNER must be slow or fast, not '$corner'"
}
set corner_name [dict get $corner_names $corner]
if {$mode ni {func shift}} {
  stop "FLAT_MODE must be func or shift, not '$mode'"
}

# Check the inputs
# Without a top netlist the partition is loaded alone, which the clock report uses.
set inputs [list FLAT_PARTITION_NETLIST $partition_netlist FLAT_PARTITION_SPEF $partition_spef]
if {$top_netlist ne "" || $top_spef ne ""} {
  lappend inputs FLAT_TOP_NETLIST $top_netlist FLAT_TOP_SPEF $top_spef
}
foreach {name path} $inputs {
  if {$path eq ""} {
    stop "$name is not set"
  }
  if {![file readable $path]} {
    stop "$name: no file $path"
  }
}
if {$top_netlist eq ""} {
  set design hist_partition
  set estimate 0
} else {
  set design banister_hist
}
set sdc $root/constraints/$design.$mode.sdc
if {![file readable $sdc]} {
  stop "no constraints $sdc"
}
puts "Design $design, mode $mode, corner $corner_name"
foreach {name path} $inputs {
  puts "  $name [file normalize $path]"
}
if {$estimate} {
  puts "ESTIMATE: the top's parasitics are estimated from placement, not extracted; no verdict is given"
}

sta::set_thread_count [setting FLAT_THREADS 1]

# Read the corner's libraries
# Take the standard cells from the flow's platform, as both levels' flows and sign-off do.
# The kit's own copy is a later revision with slower tables, which made a path inside a
# partition 0.21 ns worse here than in the partition's sign-off.
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set libraries(slow) [list \
  $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libraries(fast) [list \
  $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach library $libraries($corner) {
  if {![file readable $library]} {
    stop "no library $library"
  }
  read_liberty $library
}

# Read and link the netlists
progress "Reading netlists"
read_verilog $partition_netlist
if {$top_netlist ne ""} {
  read_verilog $top_netlist
}
if {![link_design $design]} {
  stop "$design does not link"
}

# Check that every leaf instance has a library cell
set leaves 0
set unlinked {}
set leaf_iterator [sta::leaf_instance_iterator]
while {[$leaf_iterator has_next]} {
  set instance [$leaf_iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
$leaf_iterator finish
if {[llength $unlinked] > 0} {
  stop "[llength $unlinked] instances have no library cell or netlist: [lrange $unlinked 0 9]"
}

# Find the partition instances
if {$design eq "banister_hist"} {
  set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name==hist_partition" *] {get_full_name $cell}]]
  if {$partitions ne {u_partition0 u_partition1 u_partition2 u_partition3}} {
    stop "expected the partitions u_partition0 to u_partition3, found '$partitions'"
  }
} else {
  set partitions {}
}
puts "Linked $design: $leaves leaf instances, partitions [expr {$partitions eq {} ? "none" : $partitions}]"

# Read the constraints
# The specification's derates are 5% early and late on cells and nets. Calls are
# recorded while the SDC is read, so that missing ones can be added and others refused.
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  global derates
  set side [expr {"-early" in $args ? "early" : "late"}]
  set kinds {}
  foreach {flag kind} {-cell_delay cell -net_delay net} {
    if {$flag in $args} {
      lappend kinds $kind
    }
  }
  if {$kinds eq {}} {
    set kinds {cell net}
  }
  foreach value $args {
    if {[string is double -strict $value]} {
      foreach kind $kinds {
        dict set derates $side $kind $value
      }
    }
  }
  sdc_set_timing_derate {*}$args
}
set derates {}
# The partition's port budgets count from the mean clock arrival of its built tree.
set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {source $sdc} message]} {
  cd $here
  stop "constraints $sdc: $message"
}
cd $here
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
foreach {side value} {early 0.95 late 1.05} {
  foreach kind {cell net} {
    if {![dict exists $derates $side $kind]} {
      set_timing_derate -$side -${kind}_delay $value
      puts "Derate: $side $kind delay $value added, the SDC sets none"
    } elseif {abs([dict get $derates $side $kind] - $value) > 1e-6} {
      fail "the SDC's $side $kind derate is [dict get $derates $side $kind], the specification's is $value"
    } else {
      puts "Derate: $side $kind delay $value from the SDC"
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  stop "the constraints define no clock"
}

# Read the parasitics
# The partition's file is read once for each instance, under its path.
progress "Reading parasitics"
if {$top_netlist ne ""} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $partition_spef
  }
} else {
  read_spef $partition_spef
}

# Check that every loaded net has parasitics
# Nets that reach no load (unused SRAM outputs, dummy clock loads) and the nets
# between a chip port and its pad cell, which have no wire, are left out.
proc pad_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  return [string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]
}
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set missing {}
set partial {}
set pads 0
set dangling 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    continue
  }
  if {$section eq "partially unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend partial $name
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [sta::get_port_pin [get_ports -quiet $name]]
  }
  set loads 0
  set pad_net [pad_pin $driver]
  set connected [$driver connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $driver && ([$other is_load] || [$other is_top_level_port])} {
      incr loads
      set pad_net [expr {$pad_net && [pad_pin $other]}]
    }
  }
  $connected finish
  if {$loads == 0} {
    incr dangling
  } elseif {$pad_net} {
    incr pads
  } else {
    lappend missing $name
  }
}
puts "Parasitics: $dangling unloaded drivers and $pads pad nets without parasitics, [llength $missing] loaded nets without"
if {[llength $missing] > 0} {
  stop "[llength $missing] loaded nets have no parasitics: [lrange $missing 0 9]"
}
# A net whose parasitics lack a load pin has lost the wire up to that pin, and any wire beyond it
if {[llength $partial] > 0} {
  stop "[llength $partial] nets lack a load pin in their parasitics: [lrange $partial 0 9]"
}

# Propagate the clocks
foreach clock $clocks {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
puts "Clocks: [lsort [lmap clock $clocks {get_full_name $clock}]]"

# The clock report stops here and does its own analysis
if {[info exists load_only] && $load_only} {
  return
}

# Summarize the slack
proc slack {value} {
  if {abs($value) > 1e20} {
    return "none"
  }
  return [format %.3f $value]
}
progress "Updating timing"
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts ""
puts "Summary, $mode mode, $corner_name, with the derates above and propagated clocks"
puts [format "  %-6s %10s %10s" check "WNS (ns)" "TNS (ns)"]
puts [format "  %-6s %10s %10s" setup [slack $setup_worst] [slack $setup_total]]
puts [format "  %-6s %10s %10s" hold [slack $hold_worst] [slack $hold_total]]
puts ""
if {abs($setup_worst) > 1e20 || abs($hold_worst) > 1e20} {
  fail "no constrained setup or hold path was found"
}

# Report the worst paths
progress "Reporting paths"
puts "Worst setup path of each group"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "Worst setup endpoints"
report_checks -path_delay max -group_path_count 20 -format end -digits 3
puts ""
puts "Worst hold path of each group"
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "Worst hold endpoints"
report_checks -path_delay min -group_path_count 20 -format end -digits 3

# Report the partition boundary
# Each interface of each partition gets the worst slack of the paths through its
# pins, then the worst path of each interface over the four partitions is shown.
if {$partitions ne {}} {
  set interfaces {
    ro_req {ro_req_valid ro_req_bank[*] ro_req_word[*] ro_req_ready}
    ro_rsp {ro_rsp_valid ro_rsp_data[*]}
    cfg {cfg_*}
    sts {sts_*}
    rx_data {rx_data[*] rx_frame}
    reset {core_rst_n rst_n}
    scan {scan_in scan_out}
  }
  progress "Tracing the partition boundary"
  puts ""
  puts "Paths through the partition pins, worst slack (ns)"
  puts [format "  %-13s %-8s %9s %9s" partition pins setup hold]
  set worst {}
  foreach partition $partitions {
    foreach {interface patterns} $interfaces {
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $partition/$pattern]
      }
      if {$pins eq {}} {
        fail "$partition has no pins $patterns"
        continue
      }
      set row {}
      foreach delay {max min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        set best ""
        foreach end $ends {
          set value [get_property $end slack]
          if {$best eq "" || $value < $best} {
            set best $value
          }
        }
        if {$best eq ""} {
          lappend row none
          continue
        }
        lappend row [format %.3f $best]
        if {![dict exists $worst $interface $delay] || $best < [lindex [dict get $worst $interface $delay] 0]} {
          dict set worst $interface $delay [list $best $partition]
        }
      }
      puts [format "  %-13s %-8s %9s %9s" $partition $interface {*}$row]
    }
  }
  foreach {interface patterns} $interfaces {
    foreach delay {max min} {
      if {![dict exists $worst $interface $delay]} {
        continue
      }
      lassign [dict get $worst $interface $delay] value partition
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet $partition/$pattern]
      }
      puts ""
      puts "Worst [expr {$delay eq "max" ? "setup" : "hold"}] path through $partition $interface pins"
      report_checks -through $pins -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
  }
}

# Check the constraints
progress "Checking constraints"
puts ""
puts "Constraint checks"
check_setup -no_clock -loops -generated_clocks
report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold -violators -format end -max_count 20 -digits 3

# Give the verdict
puts ""
puts [format "FLAT %s %s setup %s hold %s" $mode $corner_name [slack $setup_worst] [slack $hold_worst]]
if {$setup_worst < 0} {
  fail "setup slack [slack $setup_worst] ns"
}
if {$hold_worst < 0} {
  fail "hold slack [slack $hold_worst] ns"
}
if {$problems ne {}} {
  puts "FLAT FAIL"
  exit 1
}
if {$estimate} {
  puts "FLAT ESTIMATE"
  exit 1
}
puts "FLAT PASS"
