# Clock tree settings for the tree builder, shared by both levels
#
# Without a buffer list the tree builder takes the kit's largest buffer (sg13g2_buf_16, 17 fF of
# input) for every level, leaves included, and adds dummy loads to even out its branches. The
# specification's clock section plans each level instead:
#   CTS_ROOT_BUFFER  the root and the branch levels of each net's tree, which the tree builder
#                    builds from one master; they drive long wires and other buffers
#   CTS_LEAF_BUFFER  the sink clusters of at most CTS_CLUSTER_SIZE registers within
#                    CTS_CLUSTER_DIAMETER um
#   CTS_BUF_LIST     the masters of the wire repeaters, every CTS_BUF_DISTANCE um
# and no dummy loads. clock_leaf_sizing, after the tree, gives the leaf master to every tree buffer
# that drives clock pins alone, which the tree builder also builds from the root master, where
# CTS_LEAF_SIZING is 1.
# Sourced as PRE_CTS_TCL in the partition, and by the top's trunk script, which adds its nets.

proc clock_tree_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "Clock tree: $name is not set"
  }
  return $::env($name)
}

proc clock_tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "Clock tree: no master $name in the libraries"
  }
  return $master
}

proc clock_tree_args {} {
  foreach master [concat [clock_tree_setting CTS_BUF_LIST] [clock_tree_setting CTS_ROOT_BUFFER] \
                    [clock_tree_setting CTS_LEAF_BUFFER]] {
    clock_tree_master $master
  }
  return [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size [clock_tree_setting CTS_CLUSTER_SIZE] \
    -sink_clustering_max_diameter [clock_tree_setting CTS_CLUSTER_DIAMETER] \
    -distance_between_buffers [clock_tree_setting CTS_BUF_DISTANCE] \
    -buf_list [clock_tree_setting CTS_BUF_LIST] \
    -root_buf [clock_tree_setting CTS_ROOT_BUFFER] \
    -sink_clustering_buffer [clock_tree_setting CTS_LEAF_BUFFER] \
    -dont_use_dummy_load]
}

# A tree buffer that drives only the clock pins of registers and latches takes the leaf master when
# it is larger and its load stays within CTS_LEAF_MAX_LOAD fF: the tree builder sizes the last level
# of a small net's tree, which has no sink clusters, with the root master. Buffers into clock gates
# and SRAMs keep their size, since the gates' subtrees and the SRAMs' hold checks were balanced on
# it. The load is the pins' capacitance and the net's half perimeter as Metal3 (0.183 fF/um) with
# a fifth more for its Steiner tree. Tree buffers are the tree builder's clkbuf_* cells, found by
# name in the database. Returns the count.
proc clock_leaf_sizing {} {
  if {[clock_tree_setting CTS_LEAF_SIZING] == 0} {
    puts "Clock tree: CTS_LEAF_SIZING is 0, tree buffers keep the tree builder's sizes"
    return 0
  }
  set leaf [clock_tree_master [clock_tree_setting CTS_LEAF_BUFFER]]
  set limit [clock_tree_setting CTS_LEAF_MAX_LOAD]
  set leaf_area [expr {[$leaf getWidth] * [$leaf getHeight]}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set resized 0
  set kept 0
  set heavy 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)clkbuf_} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    if {[$master getWidth] * [$master getHeight] <= $leaf_area} continue
    if {[$inst isDoNotTouch]} continue
    set out "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "NULL"} continue

    # Loads: register and latch clock pins only
    set registers_only 1
    set pin_load 0.0
    set xs {}
    set ys {}
    foreach iterm [$out getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {![$iterm isInputSignal]} continue
      set load [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {CLK GATE_N} || [string match sg13g2_slgcp* $load] || [string match sg13g2_lgcp* $load]} {
        set registers_only 0
        break
      }
      set lib_pin [lindex [get_lib_pins -quiet $load/$pin] 0]
      if {$lib_pin eq ""} {
        error "Clock tree: no Liberty pin $load/$pin"
      }
      set pin_load [expr {$pin_load + [get_property $lib_pin capacitance]}]
    }
    if {!$registers_only} {
      incr kept
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load_ff [expr {$pin_load * 1000.0 + 0.183 * 1.2 * $span}]
    if {$load_ff > $limit} {
      incr heavy
      continue
    }
    $inst swapMaster $leaf
    incr resized
  }
  puts "Clock tree: $resized tree buffers that drive registers alone resized to [$leaf getName],\
    $heavy kept for a load over $limit fF, $kept kept for clock gate, SRAM or buffer loads"
  return $resized
}

# With clusters 100 um across, the tree builder joins up to 16 clusters of a gated net straight to
# the net's root buffer, above the Liberty fanout limit. Such a buffer gets clones beside itself on
# its input net, each taking at most CTS_CLUSTER_SIZE of its loads, grouped by position, so that
# no level is added. Returns the count of clones.
proc clock_fanout_repair {} {
  set limit [clock_tree_setting CTS_CLUSTER_SIZE]
  set block [ord::get_db_block]
  set clones 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)clkbuf_} [$inst getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $limit} continue

    # Order the loads along the wider side of their box and cut them into groups
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name "[$inst getName]_clone$group"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$clone findITerm A] connect [$input getNet]
      [$clone findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    puts "Clock tree: [$inst getName] drove [llength $loads] loads, now [expr {$groups - 1}] clones share them"
  }
  puts "Clock tree: $clones clones for the fanout limit of $limit"
  return $clones
}

set ::env(CTS_ARGS) [clock_tree_args]
puts "Clock tree: $::env(CTS_ARGS)"
