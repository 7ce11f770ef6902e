Fourth clean run
================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``ca87808``, with an empty build folder, started at 16:31 and
ended after 118 minutes with exit 2: the partition passed sign-off, and the
chip passed drc and every own check but stopped on its ir check, whose VSS
feed point beside one north Vss pad lay on the pad-strap finger that the fix
of this commit leaves out. With that point moved (``c99b6b0``) the ir check
passed on this run's chip, and the whole run was made again (`fifth clean
run <fifth-clean-run.rst>`_). This commit adds to the `third clean run
<third-clean-run.rst>`_'s only the fix of the pad straps' TopVia2 arrays
(DR-29) and documents. The partition's inputs are those of the third clean
run; the chip's floorplan stage and every stage after it were built again.

Partition
---------

From the empty folder to the filled GDS and the three timing views in 23
minutes (synthesis 16:31, placement 16:34, tree 16:35, global route 16:39,
detailed route 16:48, final and fill 16:53, views 16:54). Sign-off inside
``make signoff``::

    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=19991 die_area_um2=1.7636e+06 ... power_mw=10.506 period_ns=8.695 setup_slack_ns=0.31112 hold_slack_ns=0.015072 ...

with the figures of the third clean run: at a fixed thread count the build
repeats. ``signoff run signoff/hist_partition.toml -j 3 --release`` on the
same build, with its own ``--out``, in 25 minutes, beside the chip's build::

    SIGNOFF PASS hist_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the note that the kit's extra DRC rules are not run at a release of over
10,000 cells. The clone has no locked limits beside it, so both runs report
the lock check as not applicable; ``signoff run ... --only lock`` in the
repository's own checkout passed at both levels (2 of 2 items each).

Chip
----

Synthesis 16:54, floorplan 16:54, placement 16:59, tree 17:01, detailed
route 17:14 (no global-route overflow), ECO 17:32, final 17:33, seal ring and
fill 17:35. The floorplan left out the one pad-strap finger of DR-29::

    Pad straps: finger at x = 2213.00 um to u_pad_ring.u_pad_north_vss1.u_cell left out, over part of the ring via at x = 2212.56 um
    Pad straps: 6 straps to north and south supply pads

The ECO settled in its fifth round, as in the third clean run::

    ECO round 1: 103 edits
    ECO round 2: 64 edits
    ECO round 3: 14 edits
    ECO round 4: 2 edits
    ECO round 5: 0 edits

The first round put five repeaters on the scan outputs (two on
``scan_out[1]``) and 12 load buffers, the second 2 load buffers, the later
rounds none.

The routed databases hold 25,436 instances in the partition (25,432
standard cells and four SRAMs) and 7,244 in the top (6,740 standard cells,
the four partitions, two SRAMs, 356 pad and I/O filler cells and 142 bond
pads): 108,468 standard cells and 18 SRAMs in the chip with the four copies.

Chip sign-off
-------------

Started at 17:35, beside the own checks; 54 minutes, 53 of them in drc's
decks run in parallel::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  routing      5 of 6 items passed, 160 s
    ERROR ir           1 of 2 items passed, 160 s
            error drop/VSS: power.sources: ['TopMetal1', 2223.0, 4063.0] lies on no wire of VSS
    PASS  lvs          24 of 24 items passed, 998 s
    PASS  drc          3 of 3 items passed, 3211 s
    figures: ... synth_cells=3467 die_area_um2=1.9053e+07 ... power_mw=67.304 period_ns=8.695 setup_slack_ns=0.12764 hold_slack_ns=0.10763 ...
    SIGNOFF FAIL banister_hist (not signed off): 27 passed; failed: ir; open: routing; not applicable: lock, frozen, rebuilt, faults, record

In the third clean run drc counted five items, two of them the failed rules;
here it counts the three of its decks. Every other
check passed, with the figures of the third clean run: setup +0.128 ns and
hold +0.108 ns. The drc markers of DR-29 are gone.

``signoff/banister_hist.toml`` gives the ir check one feed point on TopMetal1
where each north and south Vss pad's finger meets the pad, at the finger's
centre. The finger at x = 2213 to 2233 um that this commit leaves out carried
the point of ``u_pad_north_vss1``. The pad's other finger spans x = 2188 to
2208 um from the ring to the pad, and the point (2198, 4063) um lies on it in
this run's chip. With that point (``c99b6b0``),
``signoff run signoff/banister_hist.toml --only ir`` on this run's build, with
its own ``--out``, passed::

    drop/VSS pass 0.17125 % (at most 2), 2.06 mV at ANTENNA_partition_328 (2274.96, 1508.22)
    drop/VDD pass 0.23458 % (at most 2), 2.82 mV at hold1832 (2273, 1557.67)

The project's own checks
------------------------

``make own-checks``, run by ``make signoff`` beside the chip's sign-off, on
the final databases with the project's extraction at each corner; all pass,
with the figures of the third clean run to the last digit::

    FLAT func slow_1p08V_125C setup 0.126 hold 0.141
    FLAT shift slow_1p08V_125C setup 2.628 hold 0.151
    FLAT func fast_1p32V_m40C setup 1.463 hold 0.011
    FLAT shift fast_1p32V_m40C setup 6.210 hold 0.011
    FLAT PASS
    CLOCK core_clk_insertion              5.238 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_u_partition0      0.377 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_top               0.316 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain            0.763 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread            0.237 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK rx3_clk_insertion               2.342 ns limit  3.500 met    at slow_1p08V_125C
    CLOCK gated_register_share           94.575 %  least 90.000 met    at slow_1p08V_125C
    CLOCK PASS
    7 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    TOPLAYER: 6512 routed signal and clock nets of 6618, 0 with wires above TopMetal1
    TOPLAYER PASS

(The CLOCK lines of the three other partitions and of the rx trees are left
out here; each partition reads 0.377 ns, each rx tree 0.074 ns, and rx0 to
rx2 insert 2.001, 1.985 and 2.278 ns.)

Per-region clock report
~~~~~~~~~~~~~~~~~~~~~~~

Excerpt of ``clock_report.txt`` (``scripts/clock_report.sh``), both corners,
functional mode, 5% derate. The report is the same as the third clean run's
but for the paths in its header::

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

Every region stays under 0.4 ns of skew. Two figures keep less than the
0.1 ns aimed at under their limits at the slow corner: the domain skew
(0.037 ns under 0.8 ns) and the trunk spread (0.063 ns under 0.3 ns).

Pad nets
~~~~~~~~

``scripts/pad_load_report.tcl`` on the final top with its slow extraction
(83 input pads; every line the same as on the third clean run's chip): the
largest pad loads are ``test_mode`` 160.7 fF (slew 0.455 ns), ``core_clk``
55.6 fF (0.260 ns), ``scan_en`` 38.2 fF (0.230 ns) and ``rst_n`` 34.1 fF
(0.223 ns), against 512 fF and 1.2 ns; every rx pad drives its repeater
alone, at most 14.6 fF and 0.191 ns (``rx1_data5``). Sign-off's electrical
check passed at every corner.

Hand-off views and pinout
-------------------------

``make views`` on the clone's final stages (2 minutes) wrote 30 files and
the manifest, stamped with the clean commit ``ca87808``; the pinout matched
``doc/pinout.rst`` and the clock report ended ``CLOCK PASS``. With one
coordinate of ``scan_out[1]`` edited in the clone's ``doc/pinout.rst``
(1818.000 to 1820.000 um), the same target stopped::

    -west   8      230.000   1820.000  sg13g2_IOPadOut16mA  scan_out[1]   output     core_clk (scan shift)
    +west   8      230.000   1818.000  sg13g2_IOPadOut16mA  scan_out[1]   output     core_clk (scan shift)
    The routed chip's pinout differs from the committed doc/pinout.rst (diff above).
    VIEWS FAIL: pinout differs

Layout
------

``scripts/layout_picture.py`` on the filled GDS of each level, Metal2 to
TopMetal2 and the pads' openings:

.. image:: img/fourth-clean-run-chip.png
   :width: 600

.. image:: img/fourth-clean-run-partition.png
   :width: 600

Not done
--------

``signoff run ... --release`` on this chip was started beside the chip's
sign-off and stopped once the ir error was found; it had passed lvs and
macros and would have met the same error. The release runs were made again
on the fifth clean run.
