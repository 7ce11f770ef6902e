Release 2.1 clean run
=====================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``758979f``, with an empty build folder, started at 02:49 and ended
at 04:53 with exit 0. The partition gives ``SIGNOFF PASS`` with both
power goals met, and the chip ``SIGNOFF OPEN`` on the 'tool:' routing row alone. Every own check passes.

The commit adds two changes to the release 2.1 build's trees
(``runs/release-2.1-build.rst``), both found in the first clean run of
``2f87bdc`` (``runs/release-2.1-first-clean-run.rst``):

* The counter banks' pipeline registers of stages I, R and M, the registered
  read data and both forwarding registers load only with a valid stage, so
  that synthesis gates their clocks (20 more clock gates in a partition,
  DR-33 to DR-37). The RTL changes in ``counter_bank.sv`` alone, and
  ``tests/run_bank_equiv.sh`` proves the gated bank equal to the ungated one
  at every output and SRAM access.
* The four lockup latches of the chip's scan chains take the readout
  region's free branch (DR-38).

The partition's flow also skips its stage reports (``SKIP_REPORT_METRICS``).
With the new gates, the sink at the mean clock arrival that the core inputs
count from became an rx FIFO entry, whose clock gate an input enables. The
flow's report of paths from the registers then did not end: its global
route step had spent over 40 minutes in OpenSTA's filtered arrival search
when it was stopped. On the tree's database, the same report from all
registers, from one bank register, from one other register or from the
``rx_frame`` input did not end within 90 to 150 s, while the report without
a start point took 3 s. With the reference pin set by hand to the release
2.1 build's (``entry_word[7]``) the report from all registers took 3 s. In
this run sign-off's timing, the views (``write_timing_model``) and the
project's scripts all finished. The one project script that starts a
report at a point, the pinout of ``make views``, reads the top's
constraints, which have no such reference pin.

How the gating was judged
-------------------------

The groups were chosen from sign-off's power by instance and its workload
activity in the first clean run (``scripts/register_hold.py``), as the
largest that hold their value in most clocked cycles. The tree-stage power
estimate (``scripts/tree_power.tcl``) takes each pin's activity from an
earlier workload run, and no earlier run had the new gates, so it would
have given their subtrees the ungated clock's activity. The attempt was
therefore judged on a partition built to the tree in a scratch clone
(latest sink 2.580 ns against 2.506, setup +0.33 ns after the tree's
repair) and on an estimate from the activity: the gated groups' 1.70 mW,
clocked in about 8% of the cycles that they had been, would save about
1.5 mW a partition. The pending rows of both power goals were taken out on
that estimate before this run, and sign-off's power in this run then
judged it. A review by reading of the change (DR-33 to DR-37) ran
beside that build, with the sequential proof that became
``tests/run_bank_equiv.sh``.

Sign-off
--------

Partition::

    PASS  power        4 of 4 items passed, 252 s
    PASS  drc          3 of 3 items passed, 754 s
    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Chip::

    PASS  slack        39 of 39 items passed, 97 s
    PASS  clocks       10 of 10 items passed, 109 s
    PASS  power        7 of 7 items passed, 138 s
    OPEN  routing      5 of 6 items passed, 247 s
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1224 s
    PASS  drc          3 of 3 items passed, 3732 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN banister_hist (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

The routing row is the 'tool:' row of ``tb/pending``, tried again by this
run with signoff 1.6d: the same 106 port shapes at the bond pads.

Power
-----

Sign-off's power at the typical corner over the workload, with release
2.0's clean run and the first clean run of release 2.1 (the build's trees
without the bank gates):

=====================================  ===========  ===========  ===========
Figure (mW)                            Release 2.0  First clean  Release 2.1
                                                    run
=====================================  ===========  ===========  ===========
Partition, total (goal 7.0)            10.506       7.263        5.630
Partition, clock network               5.812        2.602        2.486
Partition, sequential                  4.222        4.192        2.654
Partition, combinational               0.372        0.369        0.390
Partition, SRAMs                       0.100        0.101        0.100
Chip, total (goal 52.0)                67.073       53.682       47.533
Chip, partitions (4 x)                 42.025       29.053       22.520
Chip, output pads                      20.482       20.482       20.482
Chip, top's clock network              3.061        2.644        3.022
Chip, top's sequential                 0.576        0.577        0.591
Chip, top's combinational              0.784        0.782        0.772
Chip, top's SRAMs                      0.146        0.145        0.146
=====================================  ===========  ===========  ===========

The gated groups' registers had taken 1.70 mW of the partition and hold
their value in 92 to 99% of the cycles that the regional gate passes. Their
gates pass about 5% of the workload's cycles. Sequential power fell by
1.54 mW and the clock network by 0.12 mW, while the partition's tree grew by
the gates' own subtrees.

The top's own clock network rose from 2.644 to 3.022 mW. Its free branch
now reaches the four latches, which stand where their segments end
(below P0, at the west of the top's region and at the mouth of the channel
between P2 and P3), and its tree grew from 16 to 30 buffers, all
``sg13g2_buf_16`` at the branch levels (76 to 90 in the whole top). Moving
the latches next to the free branch's sinks was not tried.

Partition
---------

==================================================  ==================  ==================
Figure                                              First clean run     Release 2.1
==================================================  ==================  ==================
Setup slack, functional, slow (ns)                  +0.118              +0.094
Hold slack, fast, functional / shift (ns)           +0.035 / +0.037     +0.016 / +0.023
Worst clock-pin slew, typical (ps)                  72.8                62.9
Clock gates                                         61                  81
Tree buffers, root and branch levels                116 ``buf_8``,      158 ``buf_8``,
                                                    17 ``buf_4``        22 ``buf_4``
Tree buffers, last level                            380 ``buf_4``,      374 ``buf_4``,
                                                    35 ``buf_8``        90 ``buf_8``
Delay buffers of the tree builder                   70 ``buf_8``        97 ``buf_8``
Balancing cells                                     6                   3
Synthesized cells; placed cells                     19,991; 25,229      20,000; 25,591
Standard-cell area (mm²)                            0.345               0.350
==================================================  ==================  ==================

The tree buffers come from ``scripts/tree_buffers.tcl`` on the final
partition, which counts a buffer that drives a clock gate as a branch. The
release 2.1 build's record counted them another way and gave release 2.0's
tree there.

The worst setup path is now the input budget from ``cfg_port_enable`` to
the rx enable synchronizer (+0.094 ns), which counts from the sink at the
mean clock arrival, and the second the bank's forwarding loop from
``use_older`` into ``recent_data`` (+0.113 ns), whose registers now hang
below a gate. The record splitter's paths, worst in the first clean run at
+0.118 ns, read +0.206 ns. Hold at the fast corner fell to +0.016 ns, about
release 2.0's +0.015 ns.

.. image:: img/release-2.1-gated-clock-tree.png
   :alt: Release 2.1 partition clock tree with the counter banks' gates: sg13g2_buf_8 (red) and sg13g2_buf_4 (orange) tree buffers, clock gates (purple), clock nets (green)

The partition's clock tree (``scripts/clock_tree_picture.tcl``), with the
colours of the release 2.1 build's pictures.

Chip
----

=====================================================  ===============  ===============
Figure (slow / fast where two, ns)                     First clean run  Release 2.1
=====================================================  ===============  ===============
core_clk insertion, every sink                         5.672 / 2.411    5.825 / 2.463
Latest sink on the pad's rising edge                   5.029            5.087
Lockup latches, falling edge, skew (4 sinks)           0.505 / 0.219    0.060 / 0.030
Readout region skew, rising edge                       0.381 / 0.165    0.320 / 0.125
Partition skew                                         0.275 / 0.151    0.280 / 0.130
Domain skew, rising edge                               0.624 / 0.243    0.581 / 0.220
Trunk spread at the regional gates                     0.225 / 0.122    0.219 / 0.121
rx insertion, latest; rx skew                          3.025; 0.127     2.958; 0.204
Registers behind a regional gate                       94.585%          94.560%
out_clk at its pin                                     11.387 / 4.716   11.537 / 4.761
Setup slack, functional, slow (sign-off)               +0.082           +0.139
Hold slack, fast (sign-off)                            +0.074           +0.038
Flat timing, functional: setup slow, hold fast         +0.092, +0.038   +0.112, +0.031
Flat timing, shift: setup slow, hold fast              +2.364, +0.038   +2.138, +0.031
Output port: setup slow / fast                         +1.462 / +1.181  +1.521 / +1.196
Output port: hold slow / fast                          +4.810 / +6.039  +4.726 / +6.022
Top tree buffers, root and branch levels               76 ``buf_16``,   90 ``buf_16``,
                                                       11 ``buf_4``     11 ``buf_4``
Top tree buffers, last level                           166 ``buf_16``   170 ``buf_16``
Top balancing cells                                    29               29
Trunk                                                  19 ``buf_16``,   19 ``buf_16``,
                                                       5 smaller        5 smaller
Top cells, synthesized; placed                         3,455; 6,540     3,455; 6,558
=====================================================  ===============  ===============

The clock figures come from the project's clock report on the flat chip
with extracted parasitics, the output port's from flat timing (worst pin).
The latches now sit on the free branch at 5.764 to 5.825 ns. They stand
0.75 to 0.81 ns after the free branch's latest rising-edge sink, since the pad
passes the falling edge later, and the latest of them sets the insertion,
0.075 ns below the limit of 5.9 ns. The first clean run's latest latch had
0.228 ns. The free branch's sinks came out 0.16 to 0.22 ns later than in
that run (4.869 to 5.015 ns), after the balancing step, which the latches
follow.

.. image:: img/release-2.1-top-clock-tree.png
   :alt: Release 2.1 top clock tree: partitions and SRAMs in blue, tree buffers by size, clock gates purple, the four lockup latches as large blue squares on the readout region's free branch, clock nets green

The top's clock tree (``scripts/clock_tree_picture.tcl`` on the routed
top), with the lockup latches near their places of the first clean run and
their nets now drawn from the free branch.

Pad nets
--------

``scripts/pad_load_report.tcl`` on this run's top, slow corner: its placed
database routed globally, once as placed and once with the repeaters taken
out, and its routed database with sign-off's slow extraction. Of the 72 rx
pads:

==============================================  =========  ==============  ==============
Rx pad nets (72)                                Without    With repeaters  With repeaters,
                                                (placed)   (placed)        routed
==============================================  =========  ==============  ==============
Largest load on a pad's ``p2c``                 444.1 fF   22.8 fF         14.6 fF
Largest slew at a pad's ``p2c``                 1.098 ns   0.202 ns        0.191 ns
Largest load on a repeater output               -          434.0 fF        533.8 fF
Largest slew at a partition rx pin              2.595 ns   1.947 ns        0.861 ns
==============================================  =========  ==============  ==============

The project's own checks
------------------------

::

    FLAT func slow_1p08V_125C setup 0.112 hold 0.142
    FLAT shift slow_1p08V_125C setup 2.138 hold 0.142
    FLAT func fast_1p32V_m40C setup 1.196 hold 0.031
    FLAT shift fast_1p32V_m40C setup 6.210 hold 0.031
    FLAT PASS
    CLOCK core_clk_insertion                    5.825 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_top_fall                0.060 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain_rise             0.581 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread_rise             0.219 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK PASS
    8 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    2 passed, 0 failed                      (flat bench, workload and test_mode)
    TOPLAYER: 6358 routed signal and clock nets of 6464, 0 with wires above TopMetal1
    TOPLAYER PASS

The partition's timing views were written one corner a run, as before. The
fast view's clock to ``sts_event`` is 1.293 ns against 3.167 ns in the
slow view, so it holds the fast delays.

Hand-off views
--------------

``make views`` in the same clone after the run collected 30 files into
``build/views`` (``VIEWS DONE``, with its own clock report ``CLOCK PASS``).

Layout
------

.. image:: img/release-2.1-chip.png
   :width: 600
   :alt: Release 2.1 routed and filled chip, Metal2 to TopMetal2

The routed and filled chip (``make layout-pictures``). The layout differs
from release 2.0's in the trees and the banks' gates, with the same
floorplan.

Build
-----

Partition: synthesis 02:49, placement 02:55, tree 02:56, detailed route
03:07, ECO 03:13, views 03:16. Chip: synthesis 03:16, placement and tree
03:20, detailed route 03:27, ECO 03:44 (five rounds), seal ring and fill
03:47. The chip's sign-off and the own checks then ran beside each other
until 04:53. The end of the first clean run of release 2.1 ran beside the
partition's stages, and a CI rehearsal beside the chip's.

Not checked
-----------

A capture cycle is not simulated on the netlists. The insertion margin at
the lockup latches (0.075 ns) is the chip's thinnest clock margin, and a
later ECO of the readout region's clock has little room. The comment above
the counter bank's issue stage says that every later use is qualified by
the stage's valid flag, which is not true of the forwarding compare (DR-34);
it was left as it is in the released commit.
