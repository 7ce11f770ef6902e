# Readout region clock balance

# The tree builder gets one root for each clock gate below the readout gate and balances none of
# them against another, so the SRAMs and the gates near the readout gate are clocked up to 1 ns
# before the SPI port at the far end of the region. Delay the early leaf buffers until every sink
# of the region lies within the balance window of the latest one.
global balance_sinks
set block [ord::get_db_block]
set window 0.30
set passes 12

# Collect the region's sinks from the readout gate's two outputs, through buffers and clock gates
proc region_sinks {block} {
  set sinks {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match *u_readout_gate* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK A_CLK B_CLK} && ![string match sg13g2_slgcp* $master]} {
        lappend sinks $iterm
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master] || \
                [string match sg13g2_slgcp* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# The database keeps names with their brackets escaped, as the timer's patterns want them
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= $passes} {incr pass} {
  estimate_parasitics -placement

  # Group the sinks by their leaf driver
  set latest -1e9
  set earliest 1e9
  set drivers [dict create]
  foreach sink [region_sinks $block] {
    set arrival [get_property [sta_pin $sink] arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    dict lappend drivers [[[[$sink getNet] getFirstOutput] getInst] getName] [list $arrival $sink]
  }
  puts [format "Clock balance: pass %d, readout region sinks from %.3f to %.3f ns" $pass $earliest $latest]
  if {$latest - $earliest <= $window} {
    break
  }

  # Put a delay cell between each leaf driver and its early sinks, sized to their shortfall. A leaf
  # driver may also feed further buffers, which keep their place.
  set inserted 0
  dict for {key entries} $drivers {
    set early {}
    set first 1e9
    foreach entry $entries {
      lassign $entry arrival sink
      if {$arrival < $latest - $window} {
        lappend early [sta_pin $sink]
        set first [expr {min($first, $arrival)}]
      }
    }
    if {![llength $early]} {
      continue
    }
    set shortfall [expr {$latest - $window / 2 - $first}]
    set cell [expr {$shortfall > 0.45 && [llength $early] <= 4 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -load_pins $early -buffer_name clock_balance -net_name clock_balance
    incr inserted
  }
  puts "Clock balance: pass $pass delayed the early sinks of $inserted leaf drivers"
  if {$inserted == 0} {
    break
  }
}
detailed_placement
