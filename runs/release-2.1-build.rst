Release 2.1 build
=================

Release 2.1 rebuilds both levels' clock trees for their load (the
specification, section "Clock structure", subsection "Clock tree plan
(release 2.1)"). This record holds the three runs that built it. None of
them is a clean ``make signoff``. The clean runs that followed are
``runs/release-2.1-first-clean-run.rst`` (the trees of this build) and
``runs/release-2.1.rst`` (the release, with the counter banks' gates).

The runs
--------

1. ``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
   ``5204e83``, started at 18:26. The partition's sign-off failed its
   electrical check: five root buffers drove 16 loads each, against the
   Liberty fanout limit of 8 (``runs/clock-tree-trials.rst``, section
   "Fanout"). The run was stopped while the top was being built. Its routed
   partition read 7.245 mW in sign-off's power check.
2. The same in a clean clone of ``59fa5c5``, which clones such buffers
   (``clock_fanout_repair``), started at 19:45. The partition's sign-off
   failed two items, and the chip was built on that partition and signed
   off with it:

   * ``antenna``: one hold cell that the partition's ECO put at
     ``u_rx_port/capture_data[13]`` took a Metal4 route of ratio 705
     against 200. The ECO checked antennas and went on.
   * ``slack``: hold in scan shift at the fast corner, -0.003 ns from
     ``rx_data[13]`` to ``u_rx_port/capture_data[13]``. In shift every input
     is timed against the core clock at the registers' mean arrival, and the
     rx capture registers take that clock 0.15 ns later through the rx clock
     mux. The ECO repaired hold on the functional constraints only. Release
     2.0 had +0.015 ns on the same kind of path.

3. The partition's ECO of ``5c4c7c0`` repairs hold on the shift constraints
   as well and repairs antennas after its routing, stopping when any remain.
   The stop was seen on run 2's database (``check_antennas`` found the one
   net). The partition's stages up to routing have the same inputs at
   ``5c4c7c0`` as at ``59fa5c5``, so their stamps match. On a clone of
   ``5c4c7c0`` with a copy of run 2's partition up to routing, ``make
   eco-hist_partition fill-hist_partition abstract-hist_partition
   NUM_CORES=12`` and then ``signoff run signoff/hist_partition.toml -j 12``
   gave every check passed but two: ``goals`` (power, open in
   ``tb/pending``) and ``record``, which without ``--record`` compares the
   figures with release 2.0's rows of ``runs/signoff.csv`` (power 7.263
   against 10.506 mW, cell area, setup slack) and fails on the change that
   this release makes. The ECO read the shift mode's worst hold at -0.00 ns
   before its repair and +0.04 ns after it.

The chip of run 2 therefore holds partitions whose ECO differs from the
final commit's in the cells that this repair adds on rx input paths and in
one antenna route. Its figures below show the trees. They are not a
release's.

Partition
---------

Release 2.0 from its clean run, release 2.1 from run 3 (power, slack,
slew) and from the flat clock report of run 2's chip (skew, insertion).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Power, typical corner, workload (mW)
     - 10.506
     - 7.263 (goal 7.0)
   * - Clock network (mW)
     - 5.812
     - 2.602
   * - Sequential (mW)
     - 4.222
     - 4.192
   * - Combinational (mW)
     - 0.372
     - 0.369
   * - SRAMs (mW)
     - 0.100
     - 0.101
   * - Tree buffers, root and branch levels
     - 311 ``sg13g2_buf_16``
     - 115 ``sg13g2_buf_8``, 9 ``sg13g2_buf_4``
   * - Tree buffers, last level (driving clock pins)
     - 309 ``sg13g2_buf_16``
     - 388 ``sg13g2_buf_4``, 36 ``sg13g2_buf_8``
   * - Delay buffers of the tree builder
     - 69 ``sg13g2_buf_16``
     - 70 ``sg13g2_buf_8``
   * - Balancing cells
     - none
     - 5 ``sg13g2_buf_8``, 1 ``sg13g2_dlygate4sd1_1``
   * - Dummy loads
     - 131
     - none
   * - Setup slack, functional, slow (ns)
     - +0.311
     - +0.118
   * - Hold slack, worst of both modes, fast (ns)
     - +0.015 (shift)
     - +0.035 (functional)
   * - Worst clock-pin slew, typical (ps)
     - 82.7
     - 72.8
   * - Skew of the registers and SRAMs below the regional gate, slow / fast
       (ns)
     - 0.377 / 0.175
     - 0.275 / 0.151
   * - Placed cells; standard-cell area (mm²)
     - 25,432; 0.366
     - 25,229; 0.345

.. image:: img/release-2.0-clock-tree.png
   :alt: Release 2.0 partition clock tree: sg13g2_buf_16 tree buffers (dark red), dummy loads (black), clock nets (green) over the registers and SRAMs

.. image:: img/release-2.1-clock-tree.png
   :alt: Release 2.1 partition clock tree: sg13g2_buf_8 branches (red), sg13g2_buf_4 leaves (orange), clock gates (purple), clock nets (green)

The pictures (``scripts/clock_tree_picture.tcl``, in ``make
layout-pictures``) mark the tree buffers by size on release 2.0's and
release 2.1's (run 3) final partitions: ``sg13g2_buf_16`` dark red,
``sg13g2_buf_8`` red, ``sg13g2_buf_4`` orange, clock gates purple, dummy
loads black, each clock net as lines from its driver to its loads.

The partition's setup slack fell from +0.311 to +0.118 ns. Its worst path
is now in the record splitter's buffer (``buffer[135]`` to ``buffer[116]``),
where release 2.0's worst splitter path had +0.333 ns and its worst path
(+0.311 ns) lay in a counter bank. Which part of the new tree took the
0.2 ns was not traced.

Chip
----

Release 2.0 from its clean run, release 2.1 from run 2.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (slow / fast where two)
     - Release 2.0
     - Release 2.1 (run 2)
   * - core_clk insertion, latest sink (lockup latch, falling edge) (ns)
     - 5.757 / 2.445
     - 5.638 / 2.384
   * - Latest sink on the pad's rising edge (ns)
     - 5.173
     - 5.065
   * - Readout region skew (ns)
     - 0.351 / 0.137
     - 0.261 / 0.131
   * - Partition skew (ns)
     - 0.377 / 0.175
     - 0.275 / 0.151
   * - Domain skew (ns)
     - 0.764 / 0.259
     - 0.648 / 0.252
   * - Trunk spread (ns)
     - 0.220 / 0.148
     - 0.250 / 0.148
   * - rx insertion, latest; rx skew (ns)
     - 3.090; 0.074
     - 3.017; 0.127
   * - Registers behind a regional gate
     - 94.585%
     - 94.585%
   * - out_clk at its pin (ns)
     - 11.736 / 4.852
     - 11.656 / 4.817
   * - Top tree buffers, root and branch levels
     - 146 ``sg13g2_buf_16``
     - 76 ``sg13g2_buf_16``, 4 ``sg13g2_buf_4``
   * - Top tree buffers, last level
     - 143 ``sg13g2_buf_16``
     - 166 ``sg13g2_buf_16``, 7 ``sg13g2_buf_4``
   * - Top balancing cells
     - 26
     - 29
   * - Top dummy loads
     - 31
     - none
   * - Trunk
     - 18 ``sg13g2_buf_16``, 6 smaller
     - 17 ``sg13g2_buf_16``, 6 smaller
   * - Flat timing, functional: setup slow, hold fast (ns)
     - +0.094, +0.011
     - +0.115, +0.038
   * - Flat timing, shift: setup slow, hold fast (ns)
     - +2.330, +0.011
     - +2.445, +0.038
   * - Output port: setup slow / fast, hold slow / fast (ns)
     - +1.663 / +1.213, +4.572 / +5.983
     - +1.752 / +1.307, +4.504 / +5.908

The clock figures come from the project's clock report on the flat chip
with extracted parasitics. The trunk spread rose by 0.030 ns. The buffers
between each partition's clock pin and its regional gate are now
``sg13g2_buf_8`` where release 2.0 had ``sg13g2_buf_16``, while the readout
branch's matching pair stays as release 2.0 built it, the case that design
review DR-32 read. No run separated that cause from others. The readout region's latest
sink is the SPI port's shift register, 0.108 ns earlier than in release
2.0, and the lockup latches follow it.

Sign-off
--------

Partition, run 3 (``signoff run`` without ``--record``)::

    OPEN  goals        1 of 2 items passed
            fail power_mw: 7.2631 (at most 7) [open: ...]
    FAIL  record       17 of 20 items passed
            fail cell_area_um2: 3.4451e+05, recorded as 3.661e+05 (within 7.32e+03)
            fail power_mw: 7.2631, recorded as 10.506 (within 0.21)
            fail setup_slack_ns: 0.11816, recorded as 0.31112 (within 0.174)
    SIGNOFF FAIL hist_partition (not signed off): 27 passed; failed: record; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

Chip, run 2, on run 2's partition::

    OPEN  routing      5 of 6 items passed
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, ...
    FAIL  levels       0 of 1 items passed
            fail hist_partition: .../signoff/hist_partition/report.json says FAIL
    OPEN  goals        2 of 3 items passed
            fail power_mw: 53.579 (at most 52) [open: ...]
    SIGNOFF FAIL banister_hist (not signed off): 26 passed; failed: levels; open: routing, goals; not applicable: lock, frozen, rebuilt, faults, record

The chip's ``levels`` item reads the partition's verdict of the same build,
which was run 2's. Every other item passed, the clock, electrical, DRC and
LVS checks among them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 2.1 (run 2)
   * - Chip power, typical corner, workload (mW)
     - 67.073
     - 53.579 (goal 52.0)
   * - Partitions, four (mW)
     - 42.025
     - 29.040
   * - Output pads (mW)
     - 20.482
     - 20.482
   * - Top's clock network (mW)
     - 3.061
     - 2.568
   * - Top's sequential and combinational (mW)
     - 0.576, 0.784
     - 0.577, 0.768
   * - Top's SRAMs (mW)
     - 0.146
     - 0.145
   * - Setup, functional, slow (ns)
     - +0.095
     - +0.117
   * - Hold, fast (ns)
     - +0.080
     - +0.065
   * - Worst clock-pin slew, typical (ps)
     - 86.0
     - 112.4
   * - Top cells, synthesized and placed
     - 3,455 and 6,700
     - 3,455 and 6,481
   * - Cells of every level counted by sign-off
     - 77,080
     - 77,080

Own checks (run 2)
------------------

::

    FLAT func slow_1p08V_125C setup 0.115 hold 0.064
    FLAT shift slow_1p08V_125C setup 2.445 hold 0.064
    FLAT func fast_1p32V_m40C setup 1.307 hold 0.038
    FLAT shift fast_1p32V_m40C setup 6.211 hold 0.038
    FLAT PASS
    CLOCK core_clk_insertion                    5.638 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain_rise             0.648 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread_rise             0.250 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK PASS
    8 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    2 passed, 0 failed                      (flat bench, workload and test_mode; OUT_PHASE 3646 checked, 0 missed)
    TOPLAYER PASS

Pad nets
--------

``scripts/pad_load_report.tcl`` on run 2's top, slow corner: on its placed
database routed globally, once as placed and once with the repeaters taken
out, and on its routed database with its extraction. Of the 72 rx pads:

==============================================  =========  ==============  ==============
Rx pad nets (72)                                Without    With repeaters  With repeaters,
                                                (placed)   (placed)        routed
==============================================  =========  ==============  ==============
Largest load on a pad's ``p2c``                 447.8 fF   22.8 fF         14.6 fF
Largest slew at a pad's ``p2c``                 1.081 ns   0.202 ns        0.191 ns
Largest load on a repeater output               -          437.7 fF        453.5 fF
Largest slew at a partition rx pin              2.630 ns   1.975 ns        0.811 ns
==============================================  =========  ==============  ==============

Not run
-------

* A clean ``make signoff`` of the build's last commit. It ran afterwards
  (``runs/release-2.1-first-clean-run.rst``), as did the release's
  (``runs/release-2.1.rst``) with ``make views``.
* The chip on run 3's partition. Its sign-off and own checks ran only on run
  2's.
