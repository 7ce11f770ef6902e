Chip sign-off on the rebuilt partition
======================================

The chip was built on the rebuilt partition
(`partition rebuild <partition-rebuild.rst>`_) with the rx pad repeaters
(`pad repeaters <pad-repeaters.rst>`_) and the ECO that routes only what it
changed (`chip ECO <top-eco.rst>`_), at commit ``c977165``, on 6 threads to
the route and 8 after it. ``make signoff-banister_hist`` then judged the
sealed, filled GDS, and ``make own-checks`` ran the project's own checks on
both routed levels.

.. image:: img/banister_hist-route.png

Whole run
---------

The whole run read the pending list and the IR feed points of the earlier
layout. Its report lines, as far as they had come when this record was
written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  crossings    10 of 10 items passed, 69 s
    FAIL  antenna      1 of 2 items passed, 91 s
            fail pending/nets: nothing fails under the pending row banister_hist:antenna:nets: remove the row
    PASS  placement    3 of 3 items passed, 123 s
    PASS  rtl          6 of 6 items passed, 149 s
    PASS  bench        18 of 18 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 186 s
    FAIL  electrical   19 of 21 items passed, 188 s
            fail pending/slew/*: nothing fails under the pending row banister_hist:electrical:slew/*: remove the row
            fail pending/capacitance/*: nothing fails under the pending row banister_hist:electrical:capacitance/*: remove the row
    PASS  slack        39 of 39 items passed, 188 s
    PASS  corners      12 of 12 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  constrained  19 of 19 items passed, 221 s
    FAIL  clocks       11 of 13 items passed, 221 s
            fail slew/func/typ_1p20V_25C: 167.96 ps (at most 150), u_clock_controller.running_stage[0]$_DFF_PN0_/CLK; 1 of 805 pins over
            fail slew/shift/typ_1p20V_25C: 167.96 ps (at most 150), u_clock_controller.running_stage[0]$_DFF_PN0_/CLK; 1 of 805 pins over
    PASS  exceptions   3 of 3 items passed, 225 s
    PASS  grid         11 of 11 items passed, 228 s
    PASS  sdc          26 of 26 items passed, 228 s
    PASS  power        7 of 7 items passed, 254 s
    ERROR ir           0 of 2 items passed, 256 s
            error drop/VSS: power.sources: ['TopMetal2', 302.0, 2391.655] lies on no wire of VSS
            error drop/VDD: power.sources: ['TopMetal2', 282.0, 2518.495] lies on no wire of VDD
    PASS  gatesim      22 of 22 items passed, 265 s
    PASS  macros       11 of 11 items passed, 350 s
    OPEN  routing      5 of 6 items passed, 459 s
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1589 s
    PASS  lvs          24 of 24 items passed, 2427 s

Slack at sign-off (worst of each mode and corner, from its timing reports):

============  ==================  =============  ============
Mode          Corner              Setup (ns)     Hold (ns)
============  ==================  =============  ============
func          slow_1p08V_125C     +0.344         +0.196
func          fast_1p32V_m40C     +1.464         +0.053
shift         slow_1p08V_125C     +2.304         +0.196
shift         fast_1p32V_m40C     +6.221         +0.053
============  ==================  =============  ============

Misses of the earlier sign-off that are gone
--------------------------------------------

The rx pad nets, ``wire2437/X`` and the antenna net ``net2459`` of the
`earlier sign-off <top-signoff.rst>`_ no longer fail, so antenna and
electrical failed on their stale pending rows. The rows were removed, and
antenna, electrical and clocks were run again on the same GDS
(``--only antenna,electrical,clocks``)::

    PASS  antenna      1 of 1 items passed, 54 s
    PASS  electrical   19 of 19 items passed, 84 s
    OPEN  clocks       11 of 13 items passed, 108 s

The clock pin over the slew limit is new. The register stands 700 um east
of the leaf buffer that drives it and its six neighbours, and neither the
tree stage nor the ECO repairs the slew of a clock sink. It stands in
``signoff/pending``.

The IR check stopped because two of its feed points no longer lay on the
supply straps. The widened north lane moved P1's south edge, and the west
pad group, which is centred on the top's logic region, moved one slot
south with it. The feed points at the two west supply pairs were moved
onto the straps beside the pads, as at every other pair, and ir was run
again (``--only ir``)::

    PASS  ir           2 of 2 items passed, 314 s

with a static drop of 0.18% and 0.16% on the two rails against the 2.0%
share of the top.

The figures of ``runs/signoff.csv`` were recorded again from this layout
(``--only bench,size,placement,slack,power,constrained,exceptions,sdc,design
--record``): setup +0.344 ns, hold +0.053 ns, cell area 122,617 um², power
69.25 mW.

Project's own checks
--------------------

``make own-checks`` (exit 2: flat timing and the clock report failed):

::

    FLAT func slow_1p08V_125C setup -0.263 hold 0.051
    FLAT shift slow_1p08V_125C setup 2.307 hold 0.051
    FLAT func fast_1p32V_m40C setup 1.459 hold 0.010
    FLAT shift fast_1p32V_m40C setup 6.222 hold 0.010
    FLAT FAIL
    CLOCK core_clk_insertion              5.342 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_u_partition0      0.420 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_top               0.362 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain            1.042 ns limit  0.800 missed at slow_1p08V_125C
    CLOCK trunk_latency_spread            0.118 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK gated_register_share           94.575 %  least 90.000 met    at slow_1p08V_125C
    CLOCK FAIL
    run_scan_shift: partition: shift PASS
    run_scan_shift: chip: shift PASS
    211 passed, 0 failed                     (four-state reset)
    TOPLAYER: 6311 routed signal and clock nets of 6417, 0 with wires above TopMetal1
    TOPLAYER PASS

The flat setup miss is the partition's own (-0.262 ns in its sign-off), in
every partition. The clock report's regions at the slow corner::

      region          min (ns)  max (ns)      skew   gated ungated
      u_partition0       4.309     4.729     0.420    1796      38
      u_partition2       4.416     4.835     0.420    1796      38
      top                4.980     5.342     0.362     505     287
      chip               4.300     5.342     1.042

and at the fast corner the chip spans 1.899 to 2.298 ns (0.399 ns). The
top's region lies 0.5 ns after the partitions. The top's tree stage aims the
readout region at its own latest sink (5.927 ns estimated at the tree
stage, against the partitions' pins at 2.761 to 2.787 ns and their leaves
2.57 ns later) and brings the early sinks up to it, so the region is never
pulled down to the partitions' leaves. Against the earlier build, whose
domain read 0.532 ns from 4.625 to 5.157 ns, the rebuilt partitions' sinks
start 0.32 ns earlier and the top's latest sink lies 0.19 ns later, of
which the ECO's balance over its rounds gave 0.08 ns (5.265 to 5.342 ns).
The readout region itself meets the 0.4 ns aimed at in the ECO.

Not done
--------

Sign-off's drc on the chip had not ended when this record was written, and
its line and the run's verdict are not given here. The whole run's record check
compares with the figures of the earlier chip, since the new ones were
recorded after it started. ``make views`` collected every view of both
levels from these builds (35 files with the manifest); its clock report
ends ``CLOCK FAIL`` on the domain skew above. No release run was made.
