Release 2.2 clean run
=====================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``4e4d483``, with an empty build folder, started at 17:20 and ended
at 19:14 with exit 0. The partition gives ``SIGNOFF PASS`` and the chip
``SIGNOFF OPEN`` on the 'tool:' routing row alone. Every own check passes.

The commit mends three faults of release 2.1, each with a check that failed
on release 2.1 and passes here:

* A port soft reset inside an event, or a header that arrives during one,
  let a later payload word with ``frame`` high start an event after the
  release, since the rx side's count of payload words was held in the soft
  reset. The link word capture and the count now reset from ``rst_n``
  alone, through a second synchronizer on ``rx_clk``
  (``rtl/partition/rx_port.sv``). Testbench run ``soft_reset``: on release
  2.1's RTL ``EVENTS0`` read 2 for 1 and the look-alike record's pixel
  (region 62, position 8) read count 1 and sum 9.
* The rx FIFO's ``read_gray_step`` sampled ``$past`` on the gated read
  clock, which stops across a soft reset of an idle partition, and failed
  at the first read after it. It now samples on the free clock
  (``rtl/partition/rx_fifo.sv``). The same run, third part, failed on it.
* The channels between the partitions were 50.40 um (P0/P1) and 52.92 um
  (P1/P2, P2/P3), because the floorplan rounded P0's x and P2's and P3's y
  away from the partition that each faces. They now round towards it:
  49.92, 49.14 and 49.14 um (``flow/banister_hist/floorplan.tcl``).
  ``scripts/check_chip_floorplan.tcl``, which CI now runs on the chip's
  floorplan, fails on release 2.1's floorplan with the three old widths.

Beside the build, the same commit was built to the chip's seal ring in the
working checkout, with the same thread count, and signed off there in part
(timing, clocks, power and the own checks). That build's chip ECO logs and
clock report agree with this run's to the last figure. A CI rehearsal
(``.ci/run`` in a clean clone, ``env -i``, an empty home) of the same commit
passed in 14 min 39 s beside this run, with the chip floorplan check
(``CHIPFLOOR PASS``).

Sign-off
--------

Partition::

    PASS  mutants      2 of 2 items passed, 577 s
    PASS  power        4 of 4 items passed, 368 s
    PASS  drc          3 of 3 items passed, 957 s
    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Chip::

    PASS  slack        39 of 39 items passed, 108 s
    PASS  clocks       10 of 10 items passed, 117 s
    PASS  power        7 of 7 items passed, 159 s
    OPEN  routing      5 of 6 items passed, 211 s
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, ...
    PASS  mutants      2 of 2 items passed, 807 s
    PASS  lvs          24 of 24 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 3440 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN banister_hist (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

The routing row is the 'tool:' row of ``tb/pending``, tried again by this
run with signoff 1.6d: the same 106 port shapes at the bond pads.

Power
-----

Sign-off's power at the typical corner over the workload:

=====================================  ===========  ===========
Figure (mW)                            Release 2.1  Release 2.2
=====================================  ===========  ===========
Partition, total (goal 7.0)            5.630        5.701
Partition, clock network               2.486        2.545
Partition, sequential                  2.654        2.661
Partition, combinational               0.390        0.395
Partition, SRAMs                       0.100        0.100
Chip, total (goal 52.0)                47.533       47.684
Chip, partitions (4 x)                 22.520       22.802
Chip, output pads                      20.482       20.483
Chip, top's clock network              3.022        2.870
Chip, top's sequential                 0.591        0.590
Chip, top's combinational              0.772        0.794
Chip, top's SRAMs                      0.146        0.145
=====================================  ===========  ===========

The partition takes 0.07 mW more, 0.06 mW of it in its clock network. Its
netlist has the two flip-flops of the new synchronizer, and its placement
and tree differ from release 2.1's. The top's clock network fell by 0.152
mW; its trunk changed with the partitions' places (below).

Partition
---------

==================================================  ==================  ==================
Figure                                              Release 2.1         Release 2.2
==================================================  ==================  ==================
Setup slack, functional, slow (ns)                  +0.094              +0.040
Hold slack, fast, functional / shift (ns)           +0.016 / +0.023     +0.032 / +0.032
Worst clock-pin slew, typical (ps)                  62.9                56.4
Clock gates                                         81                  81
Tree buffers, root and branch levels                158 ``buf_8``,      140 ``buf_8``,
                                                    22 ``buf_4``        22 ``buf_4``
Tree buffers, last level                            374 ``buf_4``,      351 ``buf_4``,
                                                    90 ``buf_8``        113 ``buf_8``
Delay buffers of the tree builder                   97 ``buf_8``        95 ``buf_8``
Balancing cells                                     3                   6
Synthesized cells; placed cells                     20,000; 25,591      20,229; 26,099
Standard-cell area (mm²)                            0.350               0.355
==================================================  ==================  ==================

Tree buffers from ``scripts/tree_buffers.tcl`` on the final partition. The
worst setup path is the bank's forwarding loop, from ``use_recent`` of bank
2 into ``recent_data[18]`` (+0.040 ns against +0.113 ns in release 2.1),
and the next the record splitter's buffer (+0.082 ns) and the odd FIFO's
read pointer into it (+0.094 ns), from sign-off's setup report. The
``cfg_port_enable`` input budget, release 2.1's worst at +0.094 ns, reads
+0.361 ns. The partition's ECO met setup with 11 resized cells, and added 6
hold buffers and 2 delay cells for hold, the worst hold endpoint before it
being the scan input of ``payload_left[7]`` (-0.028 ns).

Chip
----

=====================================================  ===============  ===============
Figure (slow / fast where two, ns)                     Release 2.1      Release 2.2
=====================================================  ===============  ===============
core_clk insertion, every sink                         5.825 / 2.463    5.883 / 2.488
Latest sink on the pad's rising edge                   5.087            5.184
Lockup latches, falling edge, skew (4 sinks)           0.060 / 0.030    0.039 / 0.018
Readout region skew, rising edge                       0.320 / 0.125    0.325 / 0.135
Partition skew                                         0.280 / 0.130    0.333 / 0.157
Domain skew, rising edge                               0.581 / 0.220    0.504 / 0.195
Trunk spread at the regional gates                     0.219 / 0.121    0.242 / 0.123
rx insertion, latest; rx skew                          2.958; 0.204     2.696; 0.156
Registers behind a regional gate                       94.560%          94.560%
out_clk at its pin                                     11.537 / 4.761   11.683 / 4.829
Setup slack, functional, slow (sign-off)               +0.139           +0.240
Hold slack, fast (sign-off)                            +0.038           +0.058
Flat timing, functional: setup slow, hold fast         +0.112, +0.031   +0.039, +0.032
Flat timing, shift: setup slow, hold fast              +2.138, +0.031   +2.313, +0.032
Output port: setup slow / fast                         +1.521 / +1.196  +1.744 / +1.277
Output port: hold slow / fast                          +4.726 / +6.022  +4.544 / +5.940
Top tree buffers, root and branch levels               90 ``buf_16``,   84 ``buf_16``,
                                                       11 ``buf_4``     11 ``buf_4``
Top tree buffers, last level                           170 ``buf_16``   170 ``buf_16``
Top balancing cells                                    29               26
Trunk                                                  19 ``buf_16``,   18 ``buf_16``,
                                                       5 smaller        11 smaller
ECO rounds on the routed top                           5                4
=====================================================  ===============  ===============

The clock figures come from the project's clock report on the flat chip
with extracted parasitics, the output port's from flat timing (worst pin).
The flat functional setup slack is the partition's own forwarding loop.
The latest sink is still a lockup latch at its falling edge, now 0.017 ns
below the insertion limit of 5.9 ns (0.075 ns in release 2.1): the readout
region's rising-edge sinks came out 0.10 ns later (latest 5.184 ns), and
the latches, on its free branch, follow them. This is the chip's thinnest
margin.

.. image:: img/release-2.2-top-clock-tree.png
   :alt: Release 2.2 top clock tree: partitions and SRAMs in blue, tree buffers by size, clock gates purple, the four lockup latches as large blue squares, clock nets green

The top's clock tree (``scripts/clock_tree_picture.tcl`` on the routed
top).

Floorplan
---------

``make check-floorplan-banister_hist`` on this run's floorplan::

    PASS channel P0/P1: 49.92 um along x (u_partition0 and u_partition1), at most 50.0 um
    PASS channel P1/P2: 49.14 um along y (u_partition1 and u_partition2), at most 50.0 um
    PASS channel P2/P3: 49.14 um along y (u_partition2 and u_partition3), at most 50.0 um
    CHIPFLOOR PASS

P0 moved 0.48 um east, P2 3.78 um and P3 7.56 um north. The top's
floorplan stage of release 2.1 reported 32 PDN-0110 warnings (no
TopMetal1 to TopMetal2 via on VSS along P2's lower edge at
y = 1610.28 um); this floorplan reports none. The cause was not traced.

Pad nets
--------

``scripts/pad_load_report.tcl`` on this run's top, slow corner, as in
release 2.1's record. Of the 72 rx pads:

==============================================  =========  ==============  ==============
Rx pad nets (72)                                Without    With repeaters  With repeaters,
                                                (placed)   (placed)        routed
==============================================  =========  ==============  ==============
Largest load on a pad's ``p2c``                 427.2 fF   22.8 fF         14.6 fF
Largest slew at a pad's ``p2c``                 1.041 ns   0.202 ns        0.191 ns
Largest load on a repeater output               -          417.1 fF        523.6 fF
Largest slew at a partition rx pin              2.428 ns   1.815 ns        0.855 ns
==============================================  =========  ==============  ==============

The project's own checks
------------------------

::

    FLAT func slow_1p08V_125C setup 0.039 hold 0.222
    FLAT shift slow_1p08V_125C setup 2.313 hold 0.222
    FLAT func fast_1p32V_m40C setup 1.277 hold 0.032
    FLAT shift fast_1p32V_m40C setup 6.181 hold 0.032
    FLAT PASS
    CLOCK core_clk_insertion                    5.883 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_top_fall                0.039 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain_rise             0.504 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread_rise             0.242 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK PASS
    8 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    2 passed, 0 failed                      (flat bench, workload and test_mode)
    TOPLAYER: 6407 routed signal and clock nets of 6513, 0 with wires above TopMetal1
    TOPLAYER PASS

The flat timing reads the top's SPEF with STA-1648 and STA-1650 warnings
on two antenna diodes of ``scan_out`` repeaters that the netlist does not
name; they were not looked at further.

Mutants
-------

Partition: main draw caught 29 of 30 (survivor #13, the first stage of the
new count synchronizer stuck at 1), control draw 17 of 20 (#95, #103,
#105, as in release 2.1). Chip: main draw caught 27 of 30 (survivors #6, #18, #27), control draw 17 of 20 (#96, #99, #103; #98 set aside by rule and redrawn), the same mutants as in release 2.1, with #19 now numbered #18. The Banister-HIST
verification notes give the reason for each survivor.

Hand-off views
--------------

``make views`` in the same clone after the run collected 30 files into
``build/views`` (``VIEWS DONE``, with its own clock report ``CLOCK PASS``),
and its pinout matches ``doc/pinout.rst``.

Layout
------

.. image:: img/release-2.2-chip.png
   :width: 600
   :alt: Release 2.2 routed and filled chip, Metal2 to TopMetal2

The routed and filled chip (``make layout-pictures``).

Build
-----

Stage stamps: partition synthesis 17:21, placement 17:24, tree 17:25,
detailed route 17:39, ECO 17:44, views 17:47. Chip: synthesis and
floorplan 17:47, placement 17:52, tree 17:53, detailed route 18:01, ECO
18:12 (four rounds), seal ring and fill 18:16. The chip's sign-off and the
own checks then ran beside each other. The CI rehearsal, the pad reports and
the layout pictures ran beside the chip's stages and sign-off.

Not checked
-----------

A capture cycle is not simulated on the netlists. A header on the first two
``rx_clk`` edges of a port's release from ``rst_n`` is missed, and a frame
bit in its payload then starts an event; no run sends one (the
integration notes list it as a known limitation).
