# Constraints view of a routed level

foreach name {VIEW_LEVEL VIEW_MODE VIEW_CORNER VIEW_ODB VIEW_SPEF VIEW_OUTPUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "VIEW FAIL: $name is not set"
    exit 1
  }
}
set level $env(VIEW_LEVEL)
set mode $env(VIEW_MODE)
set corner $env(VIEW_CORNER)
set root [file normalize [file dirname [info script]]/..]
set sdc constraints/$level.$mode.sdc
if {![file readable $root/$sdc]} {
  puts "VIEW FAIL: no constraints $sdc"
  exit 1
}

# Read the corner's libraries, with the partition's view at the top
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries(slow) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set libraries(fast) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set libraries(typ) [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
if {![info exists libraries($corner)]} {
  puts "VIEW FAIL: corner $corner is not slow, typ or fast"
  exit 1
}
set corner_libraries $libraries($corner)
if {$level eq "banister_hist"} {
  if {![info exists env(VIEW_PARTITION_LIB)] || ![file readable $env(VIEW_PARTITION_LIB)]} {
    puts "VIEW FAIL: the top needs the partition's $corner view in VIEW_PARTITION_LIB"
    exit 1
  }
  lappend corner_libraries $env(VIEW_PARTITION_LIB)
}
foreach library $corner_libraries {
  read_liberty $library
}

# Read the routed level and its parasitics
foreach path [list $env(VIEW_ODB) $env(VIEW_SPEF)] {
  if {![file readable $path]} {
    puts "VIEW FAIL: no file $path"
    exit 1
  }
}
read_db $env(VIEW_ODB)
if {[[ord::get_db_block] getName] ne $level} {
  puts "VIEW FAIL: $env(VIEW_ODB) holds [[ord::get_db_block] getName], not $level"
  exit 1
}
read_spef $env(VIEW_SPEF)

# Read the constraints as sign-off does, with the tree built
# The partition's port budgets then refer to the register clock pin at this
# corner's mean arrival, which is why each corner gets its own file.
set ::clock_tree_built 1
set here [pwd]
cd $root
if {[catch {read_sdc $sdc} message]} {
  puts "VIEW FAIL: $sdc: $message"
  exit 1
}
cd $here
set_propagated_clock [all_clocks]

# Write the constraints under a header that names their source
set written $env(VIEW_OUTPUT).written
write_sdc -no_timestamp -digits 6 $written
set source [open $written]
set body [read $source]
close $source
file delete $written
if {![string match "*create_clock*" $body]} {
  puts "VIEW FAIL: the written constraints define no clock"
  exit 1
}
set sink [open $env(VIEW_OUTPUT) w]
puts $sink "# $level constraints, $mode mode, $corner corner"
puts $sink "# Written by write_sdc from $sdc on the routed"
puts $sink "# database, with the $corner corner's extraction and propagated clocks."
puts $sink "# The reasons for its timing exceptions are given in that file."
puts $sink "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
puts -nonewline $sink $body
close $sink
puts "VIEW DONE $level $mode $corner: $env(VIEW_OUTPUT)"
