Flat timing against the partition's sign-off
============================================

The flat timing of the `chip top with the balanced clock, ECO and seal ring
<top-signoff.rst>`_ build failed inside the partitions, although the
partition's own sign-off passed on the same routed database. In functional
mode, the slow corner gave -0.099 ns of setup on the record splitter path
``buffer[117]`` to ``buffer[137]``, which has +0.111 ns in the partition's
sign-off. The fast corner gave -0.008 ns of hold at the write-data pin
``B_DIN[3]`` of bank 0's SRAM, which has +0.034 ns there. Both figures were
the same in all four partitions::

    u_partition2/u_record_splitter/buffer[137]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   12.794   12.893   -0.099 (VIOLATED)
    u_partition0/u_record_splitter/buffer[137]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   12.710   12.809   -0.099 (VIOLATED)
    u_partition0/g_bank[0].u_counter_bank/u_sram.u_macro/B_DIN[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)    2.398    2.390   -0.008 (VIOLATED)
    u_partition2/g_bank[0].u_counter_bank/u_sram.u_macro/B_DIN[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)    2.439    2.431   -0.008 (VIOLATED)

Cause
-----

Each of the two paths was timed on the partition alone with the partition's
functional constraints. The standard-cell Liberty and the parasitics were
swapped one at a time, and the flat figure was then compared with the alone
one (slack in ns):

.. list-table::
   :header-rows: 1

   * - Standard-cell Liberty
     - Parasitics
     - Clock at the partition pin
     - Splitter setup, slow
     - SRAM hold, fast
   * - flow platform
     - sign-off's
     - constraints' driving cell
     - +0.1108
     - +0.0341
   * - kit
     - sign-off's
     - constraints' driving cell
     - -0.0984
     - -0.0073
   * - flow platform
     - ``scripts/extract_spef.tcl``
     - constraints' driving cell
     - +0.1008
     - +0.0335
   * - kit
     - ``scripts/extract_spef.tcl``
     - constraints' driving cell
     - -0.1072
     - -0.0078
   * - kit
     - ``scripts/extract_spef.tcl``
     - top trunk, flat
     - -0.0990
     - -0.0078

The first row matches the partition's sign-off. Of the 0.210 ns setup gap,
0.208 ns comes from the Liberty, 0.010 ns from the extraction and -0.008 ns
from the top's clock. Of the 0.042 ns hold gap, 0.041 ns comes from the
Liberty and 0.001 ns from the extraction. ``scripts/flat_timing.tcl`` read
the standard cells from the kit's ``libs.ref`` folder (revision 0.1.4).
Both levels' flows and sign-off read the copy in the flow's platform folder
(revision 0.1.3), whose tables are faster. Under the kit's file every data
arc of the splitter path is 0.002 to 0.011 ns slower, with output slews 2 to
5% higher. The SRAM path's data arcs are faster by 0.017 ns in all, and its
capture branch is later by 0.025 ns after pessimism removal.

Both paths side by side, partition sign-off against flat timing before the
fix (ns):

.. list-table::
   :header-rows: 1

   * - Item
     - Setup, alone
     - Setup, flat
     - Hold, alone
     - Hold, flat
   * - Launch clock latency
     - 2.402
     - 4.767
     - 1.006
     - 1.948
   * - of which up to the partition's root clock buffer
     - 0.150
     - 2.362
     - 0.055
     - 0.911
   * - Capture clock latency
     - 2.188
     - 4.169
     - 1.114
     - 2.246
   * - Clock reconvergence pessimism
     - 0.193
     - 0.567
     - -0.032
     - -0.198
   * - Clock skew charged to the path, after pessimism removal
     - 0.021
     - 0.031
     - 0.076
     - 0.101
   * - Data path
     - 7.843
     - 8.042
     - 0.500
     - 0.483
   * - Library setup or hold time
     - 0.459
     - 0.460
     - 0.340
     - 0.340
   * - Slack
     - +0.111
     - -0.099
     - +0.034
     - -0.008

The top's pad, trunk and channel wire add about 2.2 ns (slow) and 0.9 ns
(fast) of latency. Because that latency is common to launch and capture,
pessimism removal takes it out again. The clock reaches the partition's root
buffer with a slew of 0.204 to 0.268 ns (slow) and 0.142 to 0.183 ns (fast)
in the chip, against 0.184 and 0.085 ns from the constraints' driving cell.
That buffer's output slew is 0.045 ns alone and 0.048 ns flat, so the
difference ends there. The hierarchy itself therefore costs these paths
nothing.

Fix
---

``scripts/flat_timing.tcl`` now reads the standard cells from the flow's
platform folder, like the flows and sign-off. The SRAM and I/O views still
come from the kit, as in sign-off. The flat check then ran with the same
netlists and parasitics, one mode and corner a run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - functional, slow
     - -0.099
     - +0.070
     - +0.068
     - +0.139
   * - functional, fast
     - +1.544
     - +1.581
     - -0.008
     - +0.033
   * - shift, slow
     - +2.296
     - +2.324
     - +0.068
     - +0.139
   * - shift, fast
     - +6.186
     - +6.188
     - -0.008
     - +0.033

Every run ended ``FLAT PASS``, and no SPEF name was missing from the
netlists. The worst setup after the fix is the top's readout FIFO clock gate
(``_3426_/GATE``, +0.070 ns). The splitter path reads +0.110 ns in every
partition.

Open
----

The kit's later library revision is 0.21 ns slower on the partition's worst
setup path and 0.04 ns worse on its worst hold path than the revision that
the design was closed and signed off with. No run here used that revision
for closure. ``scripts/extract_spef.tcl`` still scales resistance by 2% at
each corner, which sign-off does not. That costs the flat check 0.010 ns of
setup on the splitter path, on the safe side. It was left alone because the
flow's ECO stages and the partition's timing views read the same
extraction. ``scripts/clock_report.tcl`` builds on ``scripts/flat_timing.tcl``,
so its figures move with this fix. Run again on the same data, one corner a
run, it reads 5.105 ns of insertion (was 5.157), 0.270 ns of skew in each
partition (was 0.274) and 0.519 ns in the readout region (was 0.532) at the
slow corner. The readout region still misses its 0.5 ns limit. At the fast
corner every target is met as before (insertion 2.234 ns, readout region
0.240 ns). ``scripts/flat_timing.sh`` and ``scripts/clock_report.sh`` as
wholes were not run, since each starts its timing runs at once on more
threads.
