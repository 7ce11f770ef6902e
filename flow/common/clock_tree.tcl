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

# A tree buffer that drives only clock pins of registers, latches, clock gates and SRAMs takes the
# leaf master when it is larger: the tree builder sizes the last level of a small net's tree, which
# has no sink clusters, with the root master. Tree buffers are the tree builder's clkbuf_* cells,
# found by name in the database; every other buffer keeps its size. Returns the count.
proc clock_leaf_sizing {} {
  if {[clock_tree_setting CTS_LEAF_SIZING] == 0} {
    puts "Clock tree: CTS_LEAF_SIZING is 0, tree buffers keep the tree builder's sizes"
    return 0
  }
  set leaf [clock_tree_master [clock_tree_setting CTS_LEAF_BUFFER]]
  set leaf_area [expr {[$leaf getWidth] * [$leaf getHeight]}]
  set resized 0
  set kept 0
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
    set sinks_only 1
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf* $load] || [string match sg13g2_inv* $load] || \
          [string match sg13g2_dly* $load]} {
        set sinks_only 0
        break
      }
    }
    if {$sinks_only} {
      $inst swapMaster $leaf
      incr resized
    } else {
      incr kept
    }
  }
  puts "Clock tree: $resized tree buffers that drive clock pins alone resized to [$leaf getName], $kept larger ones kept"
  return $resized
}

set ::env(CTS_ARGS) [clock_tree_args]
puts "Clock tree: $::env(CTS_ARGS)"
