Clean run with the closure fixes
================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` was started in a fresh
clone with an empty build folder, to build both levels with the fixes of
design review DR-23 to DR-25 and judge them. It built and signed off the
partition. The chip's tree stage stopped on the new partition, so the chip
was not rebuilt, and no chip sign-off, own check, hand-off view or release
came from this run.

.. image:: img/hist_partition-route.png

Starts and stops
----------------

The run was started again whenever a fault showed up in the trials beside it
or in the run itself. Each start began with an empty build folder.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped because
   * - ``6e50192``, ``41b7a41``, ``fda7ad1``, ``559483c``, ``9a9a43a``,
       ``03f7991``
     - changes found in the trials before the partition was done (the
       tree-stage clock step, the far-sink threshold, the parallel sign-off
       of the two levels, the placement density, the flags for
       ``--record``)
   * - ``03f7991``
     - the partition's sign-off failed on two items that the denser
       placement exposed: the rx tree's scan segment ended on
       ``u_rx_port.u_ready_sync.stage1`` (crossings), and hold repair left
       ``cfg_port_enable`` to ``u_rx_port/u_enable_sync.stage1$_DFF_PN0_/D``
       at -0.023 ns in shift mode at the fast corner (fixed in ``57c0ab5``)
   * - ``57c0ab5``
     - a trial of the chip's ECO stopped on an SRAM pin without gate area in
       the antenna step (fixed in ``3f5607e``)
   * - ``3f5607e``
     - kept: the partition was built from the empty folder in 46 minutes;
       the chip's tree stage stopped (below)

Partition
---------

The partition's stages ran at ``3f5607e`` and did not change after it: the
later commits touch the top's flow, the pending list and documents only, so
every stage hash of the partition stays the same. Its sign-off inside the
run read the pending list of ``3f5607e`` and failed on that list alone::

    FAIL  slack        42 of 43 items passed, 111 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
            hist_partition:slack:setup/func/slow_1p08V_125C: remove the row

The row was taken off in ``61fd0e7``. A second sign-off of the same build was
disturbed from outside (a mutant bench was stopped by a clean-up of the run
folder) and does not count. The third, ``make signoff-hist_partition
SIGNOFF_FLAGS=--record`` at ``cd739c1`` on the same build, gave:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  placement    3 of 3 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  bench        15 of 15 items passed, 81 s
    PASS  macros       7 of 7 items passed, 89 s
    PASS  crossings    8 of 8 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 114 s
    PASS  corners      12 of 12 items passed, 116 s
    PASS  slack        42 of 42 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  constrained  19 of 19 items passed, 167 s
    PASS  clocks       13 of 13 items passed, 167 s
    PASS  exceptions   3 of 3 items passed, 167 s
    PASS  sdc          23 of 23 items passed, 167 s
    PASS  routing      6 of 6 items passed, 418 s
    PASS  power        4 of 4 items passed, 483 s
    PASS  rtl          6 of 6 items passed, 500 s
    PASS  ir           2 of 2 items passed, 533 s
    PASS  gatesim      22 of 22 items passed, 575 s
    PASS  lvs          10 of 10 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 822 s
    PASS  drc          3 of 3 items passed, 1560 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures of this run are in ``runs/signoff.csv`` (written by ``--record``). The
clone had no copy of the locked limits beside it, so the lock check was not
applicable there (its line is left out above); ``signoff lock`` in the
project's checkout, where they are, gave ``LOCK PASS``.

``signoff run signoff/hist_partition.toml --release`` on the same build,
with the renewed ``runs/signoff.csv``, applies the release bars and ends::

    SIGNOFF PASS hist_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - `Partition rebuild <partition-rebuild.rst>`_ (density 0.60)
     - This run (density 0.70)
   * - Setup after the tree stage's repair, flow estimate
     - +0.180 ns
     - +0.209 ns
   * - Setup after repair at global routing, flow estimate
     - -0.125 ns
     - +0.340 ns
   * - Global routing overflow
     - 0
     - 0
   * - Detailed routing, violations after the last iteration
     - 0
     - 0 after iteration 6 (5,653 after the first)
   * - Setup and hold on the ECO's extraction
     - -0.256 and +0.00 ns
     - +0.31 and +0.02 ns before the ECO, +0.31 and +0.03 ns after it
       (one delay cell for hold)
   * - Sign-off setup, functional, slow corner
     - -0.262 ns
     - +0.311 ns
   * - Sign-off hold
     - +0.011 ns
     - +0.015 ns
   * - Cell area, sign-off
     - 378,199 um²
     - 366,099 um²
   * - Wire length, sign-off
     - 1,222,110 um
     - 1,146,770 um
   * - Power, sign-off
     - 10.96 mW
     - 10.51 mW
   * - Instances, final, without fill
     - 26,392
     - 25,436 (4 SRAMs, 708 clock buffers, 4,128 repair buffers)
   * - Utilization of the core
     - 
     - 56%

Chip
----

The chip's tree stage stopped at once::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net trunk_readout_10_net
    Error: cts.tcl, 36 ODB-0373

The partition placed at 0.70 has its clock pin 74 um further east (x =
778.94 um against 705.02 um in its LEF). Two faults followed:

* The trunk's search for P1's channel mouth found the east lane and the
  channel's west end, past the halo, at the same 840 um, took the east lane,
  and chose a hub at the north edge with 2.7 mm branches (58 buffers against
  27). Fixed in ``3aa1787``: of two ends within 60 um of the same length,
  the one toward the pad is taken. On the placed top the trunk then has 28
  buffers, 736 um branches and 860 um final segments.
* The tree builder clones a clock gate whose fanout's Steiner tree has edges
  longer than its maximum wire length, and joins the clones to the gate's
  input net. For the readout gates that net is the trunk's, which is
  do-not-touch, hence the stop. The builder skips a gate whose instance is
  fixed. With ``-delay_buffer_derate 0`` (``cd739c1``, reverted in
  ``14d06c5``) the stop stayed the same. With the readout gates fixed where
  the trunk puts them the tree was built, but the placement check after it
  failed (DPL-0006, site alignment of both gates). In that trial the tree
  stage also estimated the region's latest sink at 7.684 ns, and the setup
  repair after the tree read -5.31 ns at ``out_data[13]``. Neither figure
  was analysed.

With the readout gates on their row sites and fixed (``40a1d05``), the tree
stage completes. The top was continued from there in a copy of the run's
folder (its stages up to placement from the clean run, the tree stage on 6
threads and the rest on 10), as a trial. The tree builder cloned two clock
gates of the readout region (``clonenet_1__1680_`` with 6 sinks,
``clonenet_1__1681_`` with 5). The first ECO round read::

    ECO clock: latest sink without delay cells 5.755 ns, partitions' latest leaves 5.095 ns
    ECO clock: target 5.755 ns, window 0.30 ns, trigger 0.30 ns
    ECO clock: took out 45 delay cells past the target, sinks from 3.787 to 5.827 ns

On the earlier partition the same figure was 4.997 ns. With the region's
sinks that late, the insertion delay comes near its 5.9 ns limit and the
domain skew over 0.8 ns. The ECO's clock step, run again alone on the routed
top (``5_3_fillcell.odb``) with its own slow extraction and a print of the
sink it found, names ``u_reg_file/window[38]``: its clock passes the
gated readout gate, a delay cell at the root of the region's tree, six
repeaters of one tree level (``clkbuf_1_0_0_readout_clk`` to
``clkbuf_1_0_5_readout_clk``, 4.07 to 4.63 ns), a buffer of the tree
builder's wire repair (``max_length1623``, 4.77 ns), the leaf buffer and
the register file's clock gate. The trunk itself came out about 0.15 ns
later than before (the partitions' clock pins at 2.52 against 2.37 ns).
The same print on the trial chip of the earlier partition names
``u_readout_engine.hold_address[22]`` at 4.997 ns, whose path reaches
``clkbuf_0_readout_clk`` at 3.14 ns against 3.96 ns here and has three
repeaters at that level, not six. On the new partition the gated readout
gate's output reads 3.49 ns, and the tree stage had put a delay cell between
it and ``clkbuf_0_readout_clk``. The placement of the routed top shows where the time goes: the
root buffer of the region's tree, ``clkbuf_0_readout_clk``, stands at
(2237, 1520) um, 1.2 mm east of the readout gate at (1059, 1637) um, and the
tree's first level runs back west through its repeaters; on the earlier
partition that buffer stood beside the gate, at (1212, 1425) um against
(1231, 1440) um. Fixing the gates does not move that buffer:
the tree stage of the current flow on the earlier partition, gates fixed,
puts it at the same (1212, 1425) um as before. The tree builder places the
root by the tree's sinks, not by the gate. On the new partition it cloned
two clock gates below the readout gate, ``_3429_`` and ``_3430_`` of the
readout engine's hold registers, and placed the clones at the centres of
their far clusters, (3933, 2759) and (3936, 1603) um: in the east lane
beside P1 and P2, 2.9 mm from the readout gate. Placement had put some of the
readout engine's hold registers there, near the partitions' new readout
pins, and the clones are sinks of the region's tree that draw its root east.
Keeping the top's registers out of the lanes, or near the readout gate, is
the next step. The trial was stopped in its second ECO round.

Not done
--------

The chip was not rebuilt on this partition. Its sign-off, the project's own
checks on it, ``make views`` and the release wait for a tree stage that
builds on the new partition with its clock targets met: the cause of the
late readout region found and fixed. The chip's last sign-off
(`chip sign-off <chip-signoff.rst>`_) is of the chip built on the partition
at density 0.60. The clock fixes of DR-24 and DR-25 were judged only in a
trial on that earlier partition (`clock domain skew <clock-domain.rst>`_).
