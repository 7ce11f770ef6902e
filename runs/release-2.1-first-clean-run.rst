Release 2.1, first clean run
============================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``2f87bdc``, the last commit of the release 2.1 build
(``runs/release-2.1-build.rst``), with an empty build folder. It started at
01:26 and ended at 03:12 with exit 2. The partition was routed at 01:44
and the chip sealed at 02:18, on a machine faster than that of the earlier
clean runs.

The partition gave the figures of run 3 of the build to the last digit. The
chip gave ``SIGNOFF OPEN`` with ``levels`` open as well, because the
partition's verdict was OPEN on its power goal. Every own check passed but
the clock report, which missed the top region's falling-edge skew by 5 ps.

Sign-off
--------

Partition (power 7.263 mW against the goal of 7.0, setup +0.118 ns, hold
+0.035 ns)::

    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN hist_partition (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Chip (power 53.682 mW against 52.0, setup +0.082 ns, hold +0.074 ns)::

    OPEN  routing      5 of 6 items passed, 199 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN banister_hist (not signed off): 26 passed; open: routing, levels, goals; not applicable: lock, frozen, rebuilt, faults, record

The routing row is the 'tool:' row of ``tb/pending``, tried again by this
run with signoff 1.6d: the same 106 port shapes at the bond pads.

The project's own checks
------------------------

::

    FLAT func slow_1p08V_125C setup 0.092 hold 0.064
    FLAT shift slow_1p08V_125C setup 2.364 hold 0.064
    FLAT func fast_1p32V_m40C setup 1.181 hold 0.038
    FLAT shift fast_1p32V_m40C setup 6.180 hold 0.038
    FLAT PASS
    CLOCK core_clk_insertion                    5.672 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_top_rise                0.381 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_top_fall                0.505 ns limit  0.500 missed at slow_1p08V_125C
    CLOCK core_clk_skew_domain_rise             0.624 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread_rise             0.225 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK FAIL
    8 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    2 passed, 0 failed                      (flat bench, workload and test_mode)
    TOPLAYER PASS

The miss
--------

The top region's falling-edge sinks are the four lockup latches of the
chip's scan chains. Each took the clock net of the last flop of its
segment, and the serpentine order put two of those flops behind the
readout gate and two on the region's free branch::

    top            gated    fall      2     5.426     5.672     0.246
    top            ungated  fall      2     5.167     5.263     0.096
    top            fall earliest   5.167 scan_lockup_2/GATE_N
    top            fall latest     5.672 scan_lockup_0/GATE_N

The pad passes a falling edge about 0.5 ns after a rising one, and the gated
subtree's leaves stand up to 0.2 ns after the free branch's, so the latches
spread by 0.505 ns. Run 2 of the build read 0.197 ns, with its latches'
flops on nearer nets. The latest latch also set the insertion, 5.672 ns of
5.9. The fix (DR-38) puts all four latches on the free branch.

.. image:: img/release-2.1-first-clean-run-top-clock-tree.png
   :alt: The top's clock tree of this run: partitions and SRAMs in blue, tree buffers by size, clock gates purple, the four lockup latches as large blue squares, clock nets green

The top's clock tree of this run (``scripts/clock_tree_picture.tcl`` on the
routed top). One latch stands below P0, two at the west of the top's
region and one at the mouth of the channel between P2 and P3, where
``scan_lockup_0`` took the latest edge. Each was placed at its segment's
last flop and took that flop's net.

Power
-----

Sign-off's power by instance and its workload activity
(``scripts/register_hold.py``) show where the partition's 4.19 mW of
sequential power goes. The counter banks' pipeline registers were loaded on
every clock edge that the regional gate passes, and held their value in
92 to 99% of those cycles:

=============================================  =========  =========  ===========
Register group (four banks)                    Registers  Power      Cycles held
=============================================  =========  =========  ===========
``recent_data``                                128        0.360 mW   98.6%
``older_data``                                 128        0.360 mW   98.6%
``sram_data``                                  128        0.357 mW   99.3%
``issue_word``, ``read_word``, ``modify_word``,  144        0.469 mW   91.9%
``recent_word``
``issue_tot``, ``read_tot``, ``modify_tot``    48         0.150 mW   94.4%
=============================================  =========  =========  ===========

A bank's stages hold a valid operation in about 5% of the workload's time.
These groups, and the three ``*_clear`` bits, take about 1.7 mW of the
partition's 7.263 mW. Release 2.1's final commit gates them (DR-33 to
DR-37).

Not checked
-----------

The chip is not a release, since its clock report fails. No fix was tried on
this run's database.
