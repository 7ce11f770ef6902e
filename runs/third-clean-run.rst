Third clean run
===============

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``1efe117``, with an empty build folder, started at 14:40 and
ended after 107 minutes with exit 2: the partition passed sign-off; the chip
was built through its ECO, seal ring and fill, passed every own check and
every sign-off check but two: drc failed on TopVia2 cuts beside a north Vss
pad, and routing stayed open on the 'tool:' row. Its commit holds the fixes of
`scan outputs and loads <scan-bound.rst>`_ over the `second clean run
<second-clean-run.rst>`_'s flow: the functional mode's false path on the scan
outputs and the ECO's load buffers. The drc fault was fixed in ``ca87808``
and the whole run made again (`fourth clean run <fourth-clean-run.rst>`_).

Partition
---------

From the empty folder to the filled GDS and the three timing views in 19
minutes (synthesis 14:41, placement 14:43, tree 14:44, global route 14:47,
detailed route 14:54, ECO 14:56, final and fill 14:58, views 14:59). Sign-off
inside ``make signoff``, in 12 minutes::

    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=19991 die_area_um2=1.7636e+06 ... power_mw=10.506 period_ns=8.695 setup_slack_ns=0.31112 hold_slack_ns=0.015072 ...

These are the figures of the `clean run <clean-run.rst>`_ and of the second
clean run: the partition's inputs have not changed since ``3f5607e``, and at a
fixed thread count the build repeats. ``signoff run signoff/hist_partition.toml
-j 3 --release`` on the same build, with its own ``--out``, in 17 minutes::

    SIGNOFF PASS hist_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the note that the kit's extra DRC rules are not run at a release of over
10,000 cells. The clone has no locked limits beside it, so both runs report
the lock check as not applicable; ``signoff run ... --only lock`` in the
repository's own checkout passed at both levels (2 of 2 items each).

Chip
----

Synthesis 14:59, floorplan 14:59, placement 15:03, tree 15:04, detailed
route 15:12 (no global-route overflow), ECO 15:28, final 15:30, seal ring and
fill 15:32. The ECO settled in its fifth round::

    ECO round 1: 103 edits
    ECO round 2: 64 edits
    ECO round 3: 14 edits
    ECO round 4: 2 edits
    ECO round 5: 0 edits

The first round put repeaters on the scan outputs (two on ``scan_out[1]``,
one on each of the others) and 12 load buffers; the second round 2 load
buffers, the third none::

    ECO: repeater on scan_out[1], 2059 um from wire1376 to u_pad_ring.u_pad_west_scan_out1.u_cell
    ECO: repeater on scan_out[1], 1619 um from u_partition1 to wire1376
    ECO: load buffer on ro_req_bank[4]$_DFFE_PN0P_/Q, 347.6 fF against 300.0 fF
    ECO: 12 load buffers, 272 driver pins read

The routed databases hold 25,436 instances in the partition (four of them
SRAMs) and 7,244 in the top (6,740 standard cells, the four partitions, two
SRAMs, 356 pad and I/O filler cells and 142 bond pads), so 108,988 in the
chip with the four copies.

Chip sign-off
-------------

Started at 15:32, beside the own checks; 55 minutes, 56 of them in drc's
decks run in parallel::

    PASS  electrical   19 of 19 items passed, 85 s
    PASS  slack        39 of 39 items passed, 86 s
            note: timed by the project's Liberty views as given, not flat: hist_partition
    OPEN  routing      5 of 6 items passed, 213 s
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1106 s
    FAIL  drc          3 of 5 items passed, 3335 s
            fail rule/TV2.a: 20 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm' at (2215.84, 4005.98) in banister_hist, ...
            fail rule/TV2.b: 10 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm' at (2214.86, 3994.22) in banister_hist, ...
    figures: ... synth_cells=3467 die_area_um2=1.9053e+07 ... power_mw=67.304 period_ns=8.695 setup_slack_ns=0.12764 hold_slack_ns=0.10763 ...
    SIGNOFF FAIL banister_hist (not signed off): 27 passed; failed: drc; open: routing; not applicable: lock, frozen, rebuilt, faults, record

Every other check passed: design, size, structure, equiv, crossings, bench,
rtl, antenna, placement, gatesim, parasitics, corners, coverage, grid,
clocks, constrained, sdc, exceptions, power, macros, ir, mutants, levels and
goals. Setup +0.128 ns (functional, slow corner, from the readout FIFO's
write address into ``ro_req_bank[5]``) and hold +0.108 ns (fast corner).

The drc markers are cuts 1.5 x 0.9 um, 0.46 um apart, in two columns at
x = 2213.13 to 2216.59 um, on the VSS ring north of P0. There two TopVia2
arrays overlap: the 20 um array that ``flow/banister_hist/pad_straps.tcl``
puts where its finger to the north Vss pad ``u_pad_north_vss1`` meets the
ring (x = 2213 to 2233 um), and the 4 um array that pdngen puts where a
TopMetal1 core strap (x = 2212.56 to 2216.56 um) lands on the same ring. Each
array alone keeps the rules; their cut grids, 0.44 um apart, merge. Fix
(``ca87808``): a finger's array replaces an array of the ring that it covers
whole, and a finger that would overlap part of one by more than 0.2 um is
left out, since pdngen's cuts stand 0.57 um or more inside an array's edge
and two arrays that overlap by 0.2 um keep their cuts 1.1 um apart. On this
chip's floorplan the finger at x = 2213 um is left out, and ``u_pad_north_vss1``
keeps its other finger.

The project's own checks
------------------------

``make own-checks``, run by ``make signoff`` beside the chip's sign-off, on
the final databases with the project's extraction at each corner; all pass::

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
    run_scan_shift: chip: 77 s
    7 passed, 0 failed
    211 passed, 0 failed                    (four-state reset)
    TOPLAYER: 6512 routed signal and clock nets of 6618, 0 with wires above TopMetal1
    TOPLAYER PASS

(The CLOCK lines of the three other partitions and of the rx trees are left
out here; each partition reads 0.377 ns and each rx tree 0.074 ns.)

Per-region clock report
~~~~~~~~~~~~~~~~~~~~~~~

Excerpt of ``clock_report.txt`` (``scripts/clock_report.sh``), both corners,
functional mode, 5% derate::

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
(83 input pads): the largest pad loads are ``test_mode`` 160.7 fF (slew
0.455 ns), ``core_clk`` 55.6 fF (0.260 ns), ``scan_en`` 38.2 fF (0.230 ns)
and ``rst_n`` 34.1 fF (0.223 ns), against 512 fF and 1.2 ns; every rx pad
drives its repeater alone, at most 14.6 fF and 0.191 ns
(``rx1_data5``). Sign-off's electrical check passed at every corner.

Hand-off views and pinout
-------------------------

``make views`` on the clone's final stages (3 minutes) wrote 30 files and
the manifest, stamped with the clean commit ``1efe117``; the pinout matched
``doc/pinout.rst`` and the clock report ended ``CLOCK PASS``. With one
coordinate of ``scan_out[1]`` edited in the clone's ``doc/pinout.rst``
(1818.000 to 1820.000 um), the same target stopped::

    The routed chip's pinout differs from the committed doc/pinout.rst (diff above).
    VIEWS FAIL: pinout differs

Layout
------

``scripts/layout_picture.py`` on the chip's filled GDS, Metal2 to TopMetal2
and the pads' openings. The partition's picture is in the `fourth clean run
<fourth-clean-run.rst>`_, whose partition build is the same.

.. image:: img/third-clean-run-chip.png
   :width: 600

Not done
--------

``signoff run ... --release`` on this chip was started and stopped once the
drc fault was found; its routing item had failed (the pending rows do not
count at a release). The release runs of both levels were made on the
fourth clean run.
