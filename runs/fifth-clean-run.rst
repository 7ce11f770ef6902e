Fifth clean run
===============

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``c99b6b0``, with an empty build folder, started at 18:34 and ended after 110 minutes with exit 2, the exit of a
sign-off that is not PASS: the partition passed, and the chip gave
``SIGNOFF OPEN`` on the 'tool:' routing row alone. Every own check passed.

This is the run that release 1.0 names. Its commit adds to the `fourth clean
run <fourth-clean-run.rst>`_'s only the sign-off configuration's VSS feed
point of ``u_pad_north_vss1``, on the pad's remaining finger, and documents.
No flow input changed, so every stage of both levels is built from the same
inputs as in the fourth clean run.

Build
-----

Partition: synthesis 18:34, placement 18:38, tree 18:39, global route 18:42,
detailed route 18:51, ECO 18:54, final and fill 18:55, views 18:56. Chip:
synthesis 18:56, placement 19:01, detailed route 19:11, ECO 19:27 (103, 64,
14, 2 and 0 edits), final 19:28, seal ring and fill 19:30. Every stage's
stamp, of both levels, is that of the fourth clean run, as its inputs are
the same; the floorplan left out the same pad-strap finger of DR-29. The
hand-off views are the fourth clean run's too: ``make views`` (2 minutes, 30
files and the manifest, stamped with the clean commit ``c99b6b0``, pinout
matching ``doc/pinout.rst``, ``CLOCK PASS``) wrote files whose SHA-256 equal
that run's, but for the GDS and SPEF files, which differ in their date
fields alone.

Sign-off
--------

Partition, inside ``make signoff``::

    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=19991 die_area_um2=1.7636e+06 ... power_mw=10.506 period_ns=8.695 setup_slack_ns=0.31112 hold_slack_ns=0.015072 ...

Chip, from 19:30, beside the own checks; 54 minutes, 53 of them in drc::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    OPEN  routing      5 of 6 items passed, 153 s
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, out_clk on TopMetal2 at 1656.000 105.000 um, ...
    PASS  ir           2 of 2 items passed, 223 s
            drop/VSS 0.17125 % (at most 2), 2.06 mV at ANTENNA_partition_328 (2274.96, 1508.22)
            drop/VDD 0.23458 % (at most 2), 2.82 mV at hold1832 (2273, 1557.67)
    PASS  lvs          24 of 24 items passed, 1022 s
            top/banister_hist compared 345178 instances, 6706 nets and 110 ports
    PASS  drc          3 of 3 items passed, 3208 s
            deck: ran 863 KLayout rules, density
    figures: ... synth_cells=3467 die_area_um2=1.9053e+07 ... power_mw=67.304 period_ns=8.695 setup_slack_ns=0.12764 hold_slack_ns=0.10763 ...
    SIGNOFF OPEN banister_hist (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

The other checks passed: size, design, equiv, structure, crossings, bench,
antenna, rtl, placement, parasitics, corners, constrained, clocks, sdc,
exceptions, coverage, gatesim, grid, power, macros, mutants, levels and
goals. Setup +0.128 ns (functional, slow corner, from the readout FIFO's
write address into ``ro_req_bank[5]``), hold +0.108 ns (fast corner). The
open row is ``banister_hist:routing:top_layer`` in ``signoff/pending``: the
106 shapes are the chip ports' bond pads on TopMetal2, and no signal or clock
wire runs above TopMetal1 (``scripts/check_top_layer.tcl``).

Release runs, each with its own ``--out``, on the same build::

    signoff run signoff/hist_partition.toml -j 3 --release   (15 minutes, beside the chip's sign-off)
    SIGNOFF PASS hist_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff run signoff/banister_hist.toml -j 4 --release    (73 minutes, from 19:32, beside the chip's sign-off)
    FAIL  routing      5 of 6 items passed, 239 s
    PASS  lvs          24 of 24 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 4375 s
    SIGNOFF FAIL banister_hist (not signed off): 29 passed; failed: routing; not applicable: lock, frozen, rebuilt, faults

A release counts no pending row, so the 'tool:' routing item fails there on
the same 106 bond-pad shapes; every other check passed.

The clone has no locked limits beside it, so the runs there report the lock
check as not applicable; ``signoff run ... --only lock`` in the repository's
own checkout passed at both levels (2 of 2 items each).

The project's own checks
------------------------

``make own-checks`` on the final databases, all passing, each figure equal
to the fourth clean run's::

    FLAT func slow_1p08V_125C setup 0.126 hold 0.141
    FLAT shift slow_1p08V_125C setup 2.628 hold 0.151
    FLAT func fast_1p32V_m40C setup 1.463 hold 0.011
    FLAT shift fast_1p32V_m40C setup 6.210 hold 0.011
    FLAT PASS
    CLOCK core_clk_insertion              5.238 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain            0.763 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread            0.237 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK gated_register_share           94.575 %  least 90.000 met    at slow_1p08V_125C
    CLOCK PASS
    7 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    TOPLAYER: 6512 routed signal and clock nets of 6618, 0 with wires above TopMetal1
    TOPLAYER PASS

The per-region clock report (``clock_report.txt`` of ``scripts/clock_report.sh``,
both corners, functional mode, 5% derate) is line for line the fourth clean
run's but for the paths in its header. Excerpt::

    slow_1p08V_125C
      region          min (ns)  max (ns)      skew   gated ungated   sram     gated
      u_partition0       4.475     4.851     0.377    1796      38      8     97.9%
      u_partition1       4.480     4.857     0.377    1796      38      8     97.9%
      u_partition2       4.490     4.867     0.377    1796      38      8     97.9%
      u_partition3       4.479     4.856     0.377    1796      38      8     97.9%
      top                4.921     5.238     0.316     505     287      4     63.6%
      chip               4.475     5.238     0.763
      trunk at the gates: P0 2.856, P1 2.861, P2 2.872, P3 2.860, readout 2.635 ns; spread 0.237 ns
      rx trees: rx0 1.927-2.001, rx1 1.911-1.985, rx2 2.204-2.278, rx3 2.268-2.342 ns (0.074 ns each)

    fast_1p32V_m40C
      u_partition0       1.963     2.139     0.175
      u_partition1       1.966     2.141     0.175
      u_partition2       1.988     2.163     0.175
      u_partition3       1.983     2.159     0.175
      top                2.096     2.245     0.150
      chip               1.963     2.245     0.282
      trunk at the gates: P0 1.261, P1 1.264, P2 1.285, P3 1.281, readout 1.143 ns; spread 0.143 ns
      rx trees: 0.806 to 1.036 ns, 0.031 ns each

    Registers behind a regional gate: 7653 of 8092 (94.6%)

The pad-net report
(``scripts/pad_load_report.tcl``) was not run on this build; on the fourth
clean run's, whose databases are the same, the largest pad load was 160.7 fF
(``test_mode``, 0.455 ns) and every rx pad at most 14.6 fF.

Layout
------

The layout is the fourth clean run's (`pictures <fourth-clean-run.rst>`_).
