Sixth clean run
===============

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``1f02e79``, with an empty build folder, started at 00:41 and ended at
02:41 with exit 0. It rebuilt and signed off release 1.0, and then built
release 1.1 as an ECO on release 1.0's final chip database and signed that
off. The partition passed, and both chips gave ``SIGNOFF OPEN`` on the
'tool:' routing row alone. Every own check passed on both chips.

This is the run that release 1.1 names. Its commit changes no input of
release 1.0's stages, and every stamp of both levels equals the fifth clean
run's. After all stages were built, while the ECO's sign-off ran, the clone
was moved to ``ba2a23f``, which adds the ``views-eco`` target and
documents; ``make views-eco`` and ``make layout-pictures-eco`` ran there.

Build
-----

Partition: synthesis 00:42, placement 00:47, tree 00:48, detailed route
00:57, ECO 01:00, final, fill and views 01:02. Chip: synthesis 01:02,
placement 01:06, detailed route 01:16, ECO 01:31, final 01:33, seal ring and
fill 01:34. ECO of release 1.1: sources patched and top synthesized 01:34,
gates placed 01:35, three routing rounds 01:41, final 01:43, seal ring and
fill 01:44. The ECO's cells, fillers and rerouted nets equal the trial's of
the `release 1.1 ECO <release-1.1-eco.rst>`_ record line for line::

    ECO: 6507 nets keep their wires, 9 are routed again (0 of them released by an earlier attempt)
    ECO: held nets in the violations: u_spi_slave/net1423
    ECO: all 6506 kept wires match the reference
    ECO: 3 nets over the antenna rule, 3 gate pins
    ECO: all 6513 kept wires match the reference
    ECO: 1 nets over the antenna rule, 1 gate pins
    ECO: all 6515 kept wires match the reference
    ECO ANTENNAS CLEAN

Sign-off
--------

Partition::

    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Release 1.0 chip, 54 minutes from 01:34::

    SIGNOFF OPEN banister_hist (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

Release 1.1 chip, beside it from 01:44, 57 minutes, 52 of them in drc::

    PASS  frozen       6 of 6 items passed, 137 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  exceptions   3 of 3 items passed, 103 s
    OPEN  routing      5 of 6 items passed, 158 s
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 3100 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10 ...
    SIGNOFF OPEN banister_hist_eco (not signed off): 29 passed; open: routing; not applicable: lock, rebuilt, faults, record

The clone has no locked limits beside it, so lock is not applicable there;
``signoff run ... --only lock`` in the repository's checkout passed for both
chip configurations. The ECO's goals and their figures:

=====================================  ==========  ===========  =========
Goal                                   Bound       Release 1.0  ECO
=====================================  ==========  ===========  =========
Cells added                            at most 8   -            4
Cells moved                            0           -            0
Nets rerouted                          at most 16  -            10
Setup slack, sign-off (ns)             0.118       +0.128       +0.130
Hold slack, sign-off (ns)              0.098       +0.108       +0.108
=====================================  ==========  ===========  =========

Setup is 2.8 ps better and hold 0.08 ps worse than release 1.0's (0.127638
and 0.107628 against 0.130431 and 0.107550 ns). The functional constraints
hold 18 exceptions instead of 19 and 1,257 excepted endpoints instead of
1,261: the false path on the four ``scan_out`` ports is gone. The frozen
check counts neither the four antenna diodes nor the fill_2 placed anew, so
its 4 added cells are the gates; against release 1.0 the layout holds 9 more
instances and 13 fewer fillers.

Power
-----

Sign-off's power check, on its workload at 115 MHz:

====================  ===========  ===========
Figure (mW)           Release 1.0  Release 1.1
====================  ===========  ===========
Total                 67.3039      67.3038
Pads                  20.4796      20.4796
Switching             19.8982      19.8981
Macros (partitions    42.1705      42.1705
and SRAMs)
====================  ===========  ===========

The two are the same because sign-off simulates each partition as its RTL,
whose ``scan_out`` is tied low: its workload toggles no scan output pad in
either release. The flat workload run of ``tests/run_flat_bench.sh``, with
the partitions' routed netlists, gives the scan output pads' toggles in
functional mode over 36,737 core cycles: 135, 134, 136 and 154 on release
1.0's netlists (a trial on a chip built from the same inputs on this
machine, before this run), and 0, 0, 0 and 0 on release 1.1's in this run. At 10 pF and
3.3 V that is about 0.1 mW of pad power in release 1.0, an estimate from the
toggle counts and not a figure of sign-off.

The project's own checks
------------------------

Release 1.0 (``make own-checks``), each figure the fifth clean run's::

    FLAT func slow_1p08V_125C setup 0.126 hold 0.141
    FLAT func fast_1p32V_m40C setup 1.463 hold 0.011
    FLAT PASS
    CLOCK core_clk_insertion              5.238 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain            0.763 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread            0.237 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK PASS
    7 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    TOPLAYER PASS

Release 1.1 (``make own-checks-eco``, from the patched copy)::

    FLAT func slow_1p08V_125C setup 0.129 hold 0.141
    FLAT shift slow_1p08V_125C setup 2.626 hold 0.151
    FLAT func fast_1p32V_m40C setup 1.463 hold 0.011
    FLAT shift fast_1p32V_m40C setup 6.209 hold 0.011
    FLAT PASS
    CLOCK PASS                              (every figure as release 1.0's)
    8 passed, 0 failed                      (scan shift, both levels, with the functional cycles)
    212 passed, 0 failed                    (four-state reset, with scan_out known and 0)
    TOPLAYER: 6516 routed signal and clock nets of 6622, 0 with wires above TopMetal1
    run_flat_bench: test=workload: SCAN_OUT toggles 0 0 0 0 in 36737 core cycles with test_mode low
    run_flat_bench: test=test_mode: PASS in 62 s, 45004 core cycles
    2 passed, 0 failed                      (flat bench)

The clock report now gives the divided clocks as figures without a verdict.
On both chips::

    FIGURE out_div_clk_insertion        slow_1p08V_125C     7.348 ns func  compared with the core_clk insertion limit 5.900 ns: above
    FIGURE out_div_clk_skew             slow_1p08V_125C     0.006 ns func  compared with the core_clk region skew limit 0.500 ns: within
    FIGURE out_clk_insertion            slow_1p08V_125C    11.429 ns func  no limit
    FIGURE out_register_insertion       slow_1p08V_125C     5.025 ns shift compared with the core_clk insertion limit 5.900 ns: within

With the falling-edge divider's active edge at 5.989 ns, these are listed as
misses under ``clock_report`` in ``signoff/pending`` (the specification's
section "Clock structure").

Views
-----

``make views-eco`` in the clone at ``ba2a23f`` collected release 1.1's
hand-off views in 8 minutes: 30 files and the manifest, pinout matching
``doc/pinout.rst``, ``CLOCK PASS``. The manifest reads "with uncommitted
changes", since the run's ``--record`` had rewritten ``runs/signoff.csv`` in
the clone. The functional constraints of the chip in ``sdc/`` hold no false
path on ``scan_out``.

Layout
------

.. image:: img/sixth-clean-run-eco-chip.png
   :width: 600
   :alt: Release 1.1 chip, Metal2 to TopMetal2

The west edge between 1340 and 1920 um, Metal1 to Metal4, with every shape
that differs from release 1.0 in red (``make layout-pictures-eco``): the
four gates and diodes in the band beside the pads, the gates' outputs to the
pads' core pins on the left, the chain ends from the east, the ``test_mode``
branch from its pad at the bottom, and the rerouted ``u_spi_slave/net1423``.

.. image:: img/sixth-clean-run-eco-west.png
   :width: 350
   :alt: West edge of the release 1.1 chip, changes against release 1.0 in red

Not run
-------

No ``--release`` sign-off was run on either chip in this run; on release 1.0
it fails on the 'tool:' routing item alone (fifth clean run). ``make views``
of release 1.0 was not run again, its stages being the fifth clean run's.
