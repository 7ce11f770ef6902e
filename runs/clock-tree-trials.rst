Clock tree trials
=================

Release 2.0 built both levels' trees from ``sg13g2_buf_16`` alone, since the
flows gave the tree builder no buffer list. These trials rebuilt the tree on
release 2.0's placed databases (the clean run of ``e638b40``, ``3_place.odb``
of each level) with other settings, and judged each at the tree, before any
routing. Power comes from ``scripts/tree_power.tcl`` at the typical corner,
with placement-estimated parasitics and the pin activity of release 2.0's
sign-off workload run. Latency comes from ``scripts/tree_latency.tcl`` at the
slow corner. On release 2.0's own tree the power estimate read 10.60 mW
(clock network 5.92 mW) against sign-off's 10.506 mW (5.81 mW) on the routed
partition, and the partition's latest leaf read 2.478 ns against 2.57 ns
routed.

Partition
---------

Each trial ran the tree builder with the settings shown and, where marked,
the flow's own repair after the tree (the ``do-cts`` stage of the partition's
flow). The clusters hold at most 8 registers throughout, the Liberty fanout
limit.

.. list-table::
   :header-rows: 1
   :widths: 30 20 10 10 12 10

   * - Settings
     - Tree buffers
     - Clock network (mW)
     - Partition (mW)
     - Latest core_clk leaf, slow (ns)
     - Worst clock-pin slew, typical (ps)
   * - Release 2.0: no list, clusters within 60 um, repeaters every 100 um,
       dummy loads
     - 700 buf_16, 120 dummy loads
     - 5.92
     - 10.60
     - 2.478
     - 74
   * - buf_8 root, buf_4 and buf_8 list, buf_4 clusters, 60 and 100 um, no
       dummy loads, with repair
     - 583 buf_8, 117 buf_4
     - 3.19
     - 7.88
     - 
     - 109
   * - As above with buf_2 clusters and dummy loads, with repair
     - 593 buf_8, 129 buf_2, 131 dummy loads
     - 3.19
     - 7.85
     - 
     - 216
   * - buf_8 root, buf_4 clusters, 100 and 200 um, no dummy loads, with repair
     - 501 buf_8, 112 buf_4
     - 2.94
     - 7.62
     - 2.474
     - 114
   * - buf_4 at every level, 100 and 200 um
     - 612 buf_4
     - 2.17
     - 6.79
     - 3.093
     - 120
   * - buf_2 branch levels, buf_4 clusters
     - 543 buf_2, 112 buf_4
     - 1.97
     - 6.57
     - 
     - 224
   * - buf_4 at every level, then each with more than 40 fF of load made
       buf_8
     - 129 buf_8, 483 buf_4
     - 2.43
     - 7.06
     - 2.748
     - 73
   * - buf_8 root, then each buffer whose net spans 150 um or less made buf_4
     - 143 buf_8, 470 buf_4
     - 2.58
     - 7.26
     - 2.634
     - 114
   * - buf_8 root, buf_4 clusters, then each buffer that drives clock pins
       alone made buf_4, with repair
     - 180 buf_8, 433 buf_4
     - 2.63
     - 7.31
     - 2.499
     - 114
   * - As above, with the partition's balancing step (window 0.30 ns)
     - 183 buf_8, 433 buf_4, 2 delay gates
     - 2.65
     - 7.33
     - 2.499
     - 114
   * - Plan: as above, with only buffers that drive registers alone and
       carry at most 40 fF made buf_4 (``clock_leaf_sizing``)
     - 220 buf_8, 397 buf_4, 2 delay gates
     - 2.69
     - 7.37
     - 2.504
     - 114

The tree builder builds the root and every branch level of a net's tree from
its root buffer, whatever the list holds, and in the many small nets below
the synthesized clock gates (7 to 101 registers each) the last level drives
the registers directly. Those buffers, 321 of them, drive four or five
registers each. The plan gives them ``sg13g2_buf_4``. A tree of
``sg13g2_buf_4`` throughout saves a further 0.5 mW, but its latest leaf comes
0.6 ns later, and upsizing its loaded buffers won back less than half of
that. Leaves of ``sg13g2_buf_2`` break the 150 ps clock-pin slew limit.

The smaller tree spread the partition's registers and SRAMs below the
regional gate from 0.364 ns (release 2.0's tree, earliest 2.115 ns at the
readout port) to 0.418 ns (earliest 2.081 ns), which would have put the
chip's domain skew, 0.764 ns in release 2.0 with a partition's earliest
register, at about 0.80 ns. The balancing step delays the early subtrees
below the regional gate and brought the spread to 0.279 ns (earliest
2.225 ns) with six delay cells.
Buffers into clock gates and SRAMs, and those with more than 40 fF of load,
keep the root master in the plan, which costs 0.04 mW.

After the repair that follows the tree, the plan's worst setup slack read
+0.14 ns and its worst hold slack +0.10 ns (release 2.0's tree: +0.21 and
+0.10 ns).

Top
---

Each trial ran the top's tree stage with its readout-region balancing, setup
repair and hold repair, on release 2.0's partition views. The trunk stays as
built. The readout region's latest sink before balancing sets the region's
target, and the tree estimate reads about 0.85 ns above routed extraction
(the specification, section "Clock structure").

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 14

   * - Settings
     - Tree buffers
     - Clock network (mW)
     - Region's latest sink before balancing (ns)
   * - Release 2.0
     - 313 buf_16 with the trunk, a few dummy loads
     - 3.37
     - 6.014
   * - buf_8 root, buf_4 clusters, leaf sizing, 100 and 200 um
     - 23 buf_16 (trunk), 91 buf_8, 177 buf_4
     - 2.48
     - 6.325
   * - As above, 60 and 100 um
     - 
     - 2.60
     - 6.713
   * - buf_16 root, buf_8 and buf_16 list, leaf sizing, 100 and 200 um
     - 99 buf_16, 20 buf_8, 177 buf_4
     - 2.72
     - 6.184
   * - Plan: as above without leaf sizing
     - 265 buf_16, 16 buf_8, 11 buf_4
     - 3.02
     - 5.961

The lockup latches of the top's chains are the chip's latest sinks, 0.143 ns
below the 5.9 ns insertion limit in release 2.0, and they follow the region's
target. The top keeps ``sg13g2_buf_16`` at its branch levels and the tree
builder's sizes at its last level, since the smaller trees put the region's
latest sink 0.17 to 0.70 ns later.

Fanout
------

No trial checked the tree buffers' fanout. With clusters 100 um across,
five root buffers of the partition (the gated nets of the two tree
decoders' hit registers and one of the record splitter's) drove 16 cluster
buffers each, against the Liberty fanout limit of 8. The first release 2.1
run (``5204e83``) showed it at the partition's sign-off, whose electrical
check failed on those five pins, and was stopped. ``clock_fanout_repair``
(``flow/common/clock_tree.tcl``) now clones such a buffer on its input net,
each clone with at most 8 of its loads. On the same placed partition the
trial with it read 7.40 mW (2.72 mW of clock network), the same latest sink
(2.504 ns) and spread (0.279 ns), and no buffer over the limit. The stopped
run's routed partition had read 7.245 mW in sign-off's power check.

Not run
-------

No trial was routed. The trials' figures are estimates from placement; the
release 2.1 clean run gives the routed ones. Clock gating of more register
groups in the RTL was not tried.
