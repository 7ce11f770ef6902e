# Clock tree picture

# List the clock tree's cells by kind and its nets as lines from driver to load, with the
# registers, SRAMs and other cells as ground, then let KLayout draw them. Run by openroad with
# DATABASE and PICTURE in the environment.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set boxes [file rootname $::env(PICTURE)].boxes
set out [open $boxes w]
set counts [dict create]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Classify every cell
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} continue
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
    set kind clock_gate
  } elseif {[regexp {(^|/)clkload} $name]} {
    set kind dummy_load
  } elseif {[regexp {(^|/)(clkbuf|delaybuf|clock_balance|trunk)} $name]} {
    set kind "tree_$master"
  } elseif {[string match scan_lockup_* $name] && [string match sg13g2_dll* $master]} {
    set kind lockup_latch
  } elseif {[regexp {sdf|dfr|dll} $master]} {
    set kind register
  } else {
    set kind other
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $out "box $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Draw each clock net as lines from its driver to its loads
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [centre [$driver getInst]] x0 y0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] x1 y1
    puts $out "line net $x0 $y0 $x1 $y1"
  }
}
close $out
dict for {kind count} $counts {
  puts [format "Clock tree picture: %-24s %6d" $kind $count]
}

exec klayout -zz -r [file join [file dirname [info script]] clock_tree_picture.py] \
  -rd boxes=$boxes -rd picture=$::env(PICTURE) -rd title=[expr {[info exists ::env(TITLE)] ? $::env(TITLE) : ""}] \
  >@ stdout 2>@ stderr
