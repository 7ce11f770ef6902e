Run records
===========

Each row is a run that decided something. Slack figures are at the slow
corner with 5% derates and the setup uncertainty, and hold at the fast corner,
from the flow's own reports unless the record says otherwise. A dash means the
stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `First synthesis <first-synthesis.rst>`_
     - partition
     - ``e80ae61``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 19,088 cells (DECODERS 2)
   * - `Short events <splitter-short-events.rst>`_
     - partition
     - ``22ccf6b``, ``e80ae61``
     - testbench
     - 
     - 
     - 
     - 
     - 
     - splitter 6,423 to 6,608 cells
   * - `Placement, window pin in the loop <partition-place.rst>`_
     - partition
     - ``e80ae61``
     - detailed placement
     - -2.62
     - -391.2
     - 
     - 
     - 
     - 1.728 mm² core
   * - `Placement, window registered <partition-place.rst>`_
     - partition
     - ``0476b35``
     - detailed placement
     - -0.02
     - -0.03
     - 
     - 
     - 
     - 1.728 mm² core, 55% placed
   * - `Trial route <partition-trial-route.rst>`_
     - partition
     - trial copy
     - GDS, sign-off timing
     - -0.40
     - 
     - +0.028
     - 0
     - 0 (router)
     - 1.728 mm² core
   * - `Routed by the flow <partition-route.rst>`_
     - partition
     - ``0476b35``
     - GDS, sign-off timing
     - -0.117 (sign-off); +0.22 (flow)
     - -0.19 (sign-off)
     - +0.009 (sign-off)
     - 0
     - 0 (router)
     - 1.728 mm² core, 57.6% used
   * - `Top placement <top-place.rst>`_
     - top
     - ``0476b35``
     - detailed placement
     - 0.00
     - 0.00
     - -0.86 (ideal clocks)
     - 
     - 
     - 19.05 mm² die
   * - `Partition sign-off <partition-signoff.rst>`_
     - partition
     - ``9143f27``
     - GDS, whole sign-off (FAIL: gatesim, electrical, stale pending rows)
     - +0.020 (sign-off); +0.33 (flow)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.728 mm² core, 57.8% used
   * - `Top clock trunk, first trial <top-clock-trunk.rst>`_
     - top
     - ``9143f27``, older partition
     - GDS, clock report
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 19.05 mm² die
   * - `Chip top routed <top-route.rst>`_
     - top
     - ``9bc69ce``
     - GDS, clock report, flat timing, sign-off without DRC
     - -0.690 (sign-off); -0.812 (flat)
     - 
     - -0.166 (sign-off, slow)
     - 0
     - 0 (router)
     - 19.05 mm² die
   * - `Partition ECO and sign-off <partition-eco.rst>`_
     - partition
     - ``35894c6``, ``ab592a9``
     - hold ECO, filled GDS, whole sign-off (PASS)
     - +0.111 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.728 mm² core, 57.7% used
   * - `Chip top with the balanced clock, ECO and seal ring <top-signoff.rst>`_
     - top
     - ``3506a4d``, ``0c911d2``, ``f235dfa``
     - ECO, sealed and filled GDS, whole sign-off (OPEN)
     - +0.063 (sign-off); -0.099 (flat)
     - 
     - +0.030 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Flat timing against the partition's sign-off <flat-timing-gap.rst>`_
     - top
     - ``3dca3b8``
     - flat timing on the routed chip of the top sign-off run
     - +0.070 (flat); -0.099 before the fix
     - 0
     - +0.033 (flat); -0.008 before the fix
     - 
     - 
     - 19.05 mm² die
   * - `Partition rebuild <partition-rebuild.rst>`_
     - partition
     - ``b3ed301``, ``7d4c3ea``
     - fixed outline and one-entry banks, ECO with setup sizing, filled GDS,
       whole sign-off (FAIL, then OPEN with the miss pending and the figures
       recorded)
     - -0.262 (sign-off)
     - -2.693
     - +0.011 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.728 mm² core, 1.764 mm² die
   * - `Pad repeaters <pad-repeaters.rst>`_
     - top
     - ``c94e9f2``
     - placement with the preview partition views, global routing with and
       without the repeaters
     - 
     - 
     - 
     - 
     - 
     - 19.05 mm² die
   * - `Chip ECO, first build <top-eco.rst>`_
     - top
     - ``1b1d2c2``
     - ECO rounds on the rebuilt partition; stopped in round 6, not settled
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 19.05 mm² die
   * - `Chip ECO and sign-off <chip-signoff.rst>`_
     - top
     - ``c977165``
     - ECO settled in round 4, sealed and filled GDS, whole sign-off, own
       checks
     - +0.344 (sign-off); -0.263 (flat)
     - 
     - +0.053 (sign-off); +0.010 (flat)
     - 0
     - 0 (router)
     - 19.05 mm² die
   * - `Partition setup analysis <partition-density.rst>`_
     - partition
     - ``7d4c3ea``
     - estimates against the extraction on the routed partition, layer RC
       fitted to sign-off's extraction, synthesis with ABC delay targets
     - -0.235 (global-route estimate), -0.252 (extraction)
     - 
     - 
     - 
     - 
     - splitter 74,157 um² at every target
   * - `Partition at density 0.70 <partition-density.rst>`_
     - partition
     - ``41b7a41`` with ``PLACE_DENSITY=0.70``
     - global routing; stopped there
     - +0.263 (flow, global routing)
     - 0.0
     - +0.039 (flow)
     - 0
     - 
     - 1.728 mm² core
   * - `Clock trials <clock-domain.rst>`_
     - top
     - ``6e50192``, ``fda7ad1``, ``9a9a43a``
     - tree stage (stopped with a Tcl error), first ECO round (stopped), and
       the second ECO round (stopped on an SRAM pin without gate area)
     - 
     - 
     - 
     - 
     - 
     - 19.05 mm² die
   * - `Clean run <clean-run.rst>`_
     - partition
     - ``3f5607e`` built, ``cd739c1`` judged
     - make signoff from an empty folder: filled GDS, abstracts, whole
       sign-off (PASS after the stale pending row was taken off)
     - +0.311 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 56% used
   * - `Clean run <clean-run.rst>`_
     - top
     - ``3f5607e`` to ``40a1d05``
     - tree stage stopped (ODB-0373, clock gate cloning onto the trunk)
     - 
     - 
     - 
     - 
     - 
     - 19.05 mm² die
   * - `Top logic region <top-region.rst>`_
     - top
     - ``5147902`` on the clean run's partition
     - final report (stopped on PSM-0069, the readout gate's supply pins);
       two placement attempts stopped earlier (DPL-0017, DPL-0034)
     - +0.082 (flat timing)
     - 
     - +0.011 (flat timing)
     - 0
     - 
     - 19.05 mm² die
   * - `Trunk and scan outputs <trunk-level.rst>`_
     - top
     - ECO of ``d2b1d46`` on the routing above
     - ECO (six rounds, the last round's two edits left undone), final
       report (stopped on PSM-0069 as above)
     - +0.137 (flat timing)
     - 
     - -0.016 (flat timing)
     - 0
     - 
     - 19.05 mm² die
   * - `Second clean run <second-clean-run.rst>`_
     - partition
     - ``364422d``
     - make signoff from an empty folder: filled GDS, abstracts, whole
       sign-off (PASS), and ``--release`` (PASS)
     - +0.311 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 56% used
   * - `Second clean run <second-clean-run.rst>`_
     - top
     - ``364422d``; ECO again at ``84024e7`` and ``2cccaf5``
     - ECO, first round's routing (two Metal2 violations against VDD left);
       again: third round's setup repair (signal 11), twice
     - 
     - 
     - 
     - 0
     - 0 (route stage)
     - 19.05 mm² die
   * - `Second clean run <second-clean-run.rst>`_, ECO again
     - top
     - routed at ``364422d``, ECO at ``9fd073a``
     - ECO (4 rounds), final, seal; own checks (all pass); sign-off's
       timing, antenna, routing and placement checks (FAIL: a scan output
       and one load)
     - -0.087 (sign-off, scan_out[1]); +0.129 (flat)
     - 
     - +0.066 (sign-off); +0.011 (flat)
     - 0
     - 
     - 19.05 mm² die
   * - `Scan outputs and loads <scan-bound.rst>`_
     - top
     - ``93bab53``, ``1efe117``
     - ECO trial on the second clean run's routed top (4 rounds); early
       sign-off of the SDC (sdc FAIL on the 40 ns bound, PASS with the false
       path)
     - 
     - 
     - 
     - 0
     - 
     - 19.05 mm² die
   * - `Third clean run <third-clean-run.rst>`_
     - partition
     - ``1efe117``
     - make signoff from an empty folder: filled GDS, views, whole sign-off
       (PASS)
     - +0.311 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 56% used
   * - `Third clean run <third-clean-run.rst>`_
     - top
     - ``1efe117``
     - ECO (5 rounds), seal, own checks (all pass), whole sign-off (FAIL:
       drc, 30 TopVia2 markers; OPEN: the 'tool:' routing row)
     - +0.128 (sign-off); +0.126 (flat)
     - 0
     - +0.108 (sign-off); +0.011 (flat)
     - 0
     - 30 (sign-off deck, TV2.a and TV2.b)
     - 19.05 mm² die
   * - `Fourth clean run <fourth-clean-run.rst>`_
     - partition
     - ``ca87808``
     - make signoff from an empty folder: filled GDS, views, whole sign-off
       (PASS), and ``--release`` (PASS)
     - +0.311 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 56% used
   * - `Fourth clean run <fourth-clean-run.rst>`_
     - top
     - ``ca87808``
     - ECO (5 rounds), seal, own checks (all pass), views, whole sign-off
       (FAIL: ir's VSS feed point on no wire; drc PASS; OPEN: the 'tool:'
       routing row); ir alone with ``c99b6b0``'s point: PASS
     - +0.128 (sign-off); +0.126 (flat)
     - 0
     - +0.108 (sign-off); +0.011 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Fifth clean run <fifth-clean-run.rst>`_
     - partition
     - ``c99b6b0``
     - make signoff from an empty folder: filled GDS, views, whole sign-off
       (PASS), and ``--release`` (PASS)
     - +0.311 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 56% used
   * - `Fifth clean run <fifth-clean-run.rst>`_
     - top
     - ``c99b6b0``
     - ECO (5 rounds), seal, own checks (all pass), views, whole sign-off
       (OPEN: the 'tool:' routing row alone)
     - +0.128 (sign-off); +0.126 (flat)
     - 0
     - +0.108 (sign-off); +0.011 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Release 1.1 ECO <release-1.1-eco.rst>`_
     - top (ECO)
     - ``098c5d0`` to ``1f02e79``
     - trials of the ECO on a chip built from release 1.0's sources: the
       placer among fillers and regions, antenna diodes in three rounds
     - +0.130 (sign-off)
     - 0
     - +0.108 (sign-off)
     - 0
     - 0 (router)
     - 19.05 mm² die, 4 gates and 4 diodes added
   * - `Sixth clean run <sixth-clean-run.rst>`_
     - partition
     - ``1f02e79``
     - make signoff from an empty folder: whole sign-off (PASS)
     - +0.311 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 56% used
   * - `Sixth clean run <sixth-clean-run.rst>`_
     - top, release 1.0
     - ``1f02e79``
     - as the fifth clean run, own checks (all pass), whole sign-off (OPEN:
       the 'tool:' routing row alone)
     - +0.128 (sign-off); +0.126 (flat)
     - 0
     - +0.108 (sign-off); +0.011 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Sixth clean run <sixth-clean-run.rst>`_
     - top, release 1.1 (ECO)
     - ``1f02e79``
     - ECO on release 1.0's final database (3 routing rounds, 10 nets
       rerouted), seal, own checks (all pass), views, whole sign-off (OPEN:
       the 'tool:' routing row alone)
     - +0.130 (sign-off); +0.129 (flat)
     - 0
     - +0.108 (sign-off); +0.011 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Release 2.0 trial <release-2.0.rst>`_
     - top, release 2.0
     - working tree before ``e88608c``
     - tree, routing and ECO on a rebuild of release 1.0's partition: output
       port +1.897 after the tree (estimate), clock report missed (domain
       skew 0.940, lockup latches 5.940)
     - +0.054 (flat)
     - 
     - +0.011 (flat)
     - 
     - 
     - 
   * - `Release 2.0 clean run <release-2.0.rst>`_
     - partition
     - ``e638b40``
     - make signoff from an empty folder: whole sign-off (PASS)
     - +0.311 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 56% used
   * - `Release 2.0 clean run <release-2.0.rst>`_
     - top, release 2.0
     - ``e638b40``
     - own checks (all pass, clock report counting every sink), views,
       whole sign-off (OPEN: the 'tool:' routing row alone)
     - +0.095 (sign-off); +0.094 (flat)
     - 0
     - +0.080 (sign-off); +0.011 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Clock tree trials <clock-tree-trials.rst>`_
     - partition and top, release 2.1
     - release 2.0's placed databases, working trees before ``ae205f6`` and
       ``5204e83``
     - clock tree and its repair: partition 10.60 to 7.37 mW estimated,
       latest leaf 2.478 to 2.504 ns, spread 0.364 to 0.279 ns
     - +0.14 (partition, after the tree)
     - 
     - +0.10 (partition, after the tree)
     - 
     - 
     - 
   * - `Release 2.1 build <release-2.1-build.rst>`_, run 2
     - partition
     - ``59fa5c5``
     - make signoff from an empty folder: whole sign-off (FAIL: an antenna
       at an ECO hold cell, shift hold -0.003 ns; power goal open)
     - +0.118 (sign-off)
     - 0
     - -0.003 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 55% used
   * - `Release 2.1 build <release-2.1-build.rst>`_, run 2
     - top, release 2.1
     - ``59fa5c5``
     - own checks (all pass), whole sign-off (FAIL: the partition's verdict;
       OPEN: the 'tool:' routing row and the power goal)
     - +0.117 (sign-off); +0.115 (flat)
     - 0
     - +0.065 (sign-off); +0.038 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Release 2.1 build <release-2.1-build.rst>`_, run 3
     - partition
     - ``5c4c7c0`` on run 2's routed partition
     - ECO, final, fill, abstract, whole sign-off (every check but the
       power goal, open, and the record, compared with release 2.0)
     - +0.118 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 55% used
   * - `Release 2.1 first clean run <release-2.1-first-clean-run.rst>`_
     - partition
     - ``2f87bdc``
     - make signoff from an empty folder: whole sign-off (OPEN: the power
       goal, 7.263 mW)
     - +0.118 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 55% used
   * - `Release 2.1 first clean run <release-2.1-first-clean-run.rst>`_
     - top, release 2.1
     - ``2f87bdc``
     - own checks (CLOCK FAIL: lockup latches' falling-edge skew 0.505 ns),
       whole sign-off (OPEN: the 'tool:' routing row, the partition's
       verdict, the power goal at 53.682 mW)
     - +0.082 (sign-off); +0.092 (flat)
     - 0
     - +0.074 (sign-off); +0.038 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Release 2.1 clean run <release-2.1.rst>`_
     - partition
     - ``758979f``
     - make signoff from an empty folder: whole sign-off (PASS, 5.630 mW)
     - +0.094 (sign-off)
     - 0
     - +0.016 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 55% used
   * - `Release 2.1 clean run <release-2.1.rst>`_
     - top, release 2.1
     - ``758979f``
     - own checks (all pass), views, whole sign-off (OPEN: the 'tool:'
       routing row alone; 47.533 mW)
     - +0.139 (sign-off); +0.112 (flat)
     - 0
     - +0.038 (sign-off); +0.031 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Release 2.2 clean run <release-2.2.rst>`_
     - partition
     - ``4e4d483``
     - make signoff from an empty folder: whole sign-off (PASS, 5.701 mW)
     - +0.040 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 55% used
   * - `Release 2.2 clean run <release-2.2.rst>`_
     - top, release 2.2
     - ``4e4d483``
     - own checks (all pass), views, whole sign-off (OPEN: the 'tool:'
       routing row alone; 47.684 mW); channels 49.92 and 49.14 um
     - +0.240 (sign-off); +0.039 (flat)
     - 0
     - +0.058 (sign-off); +0.032 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
   * - `Flat timing with the antenna diodes <flat-netlist-diodes.rst>`_
     - top, release 2.2
     - ``0221866``, ``19f3657`` on ``4e4d483``'s layout
     - flat timing and clock report (PASS; FAIL, as they should, with the
       flow's final netlists); views (30 files); rx insertion at most
       2.923 ns, was read as 2.696
     - +0.039 (flat)
     - 0
     - +0.032 (flat)
     - 
     - 
     - 
   * - `Antenna ratios layer by layer <antenna-layers.rst>`_
     - top, releases 2.2 and 2.3
     - ``4e4d483``, ``6879970``
     - the kit's antenna deck with a diode counted per layer, on each chip's
       GDS: 32 gates over 200 (worst 1802, behind P1 to P3's south pins),
       then 3 (worst 212.7, SRAM inputs of the top)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Release 2.3 clean run <release-2.3.rst>`_
     - partition
     - ``6879970``
     - make signoff from an empty folder: whole sign-off (PASS, 5.700 mW);
       47 diodes at the input pins
     - +0.060 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 (sign-off deck)
     - 1.764 mm² die, 55% used
   * - `Release 2.3 clean run <release-2.3.rst>`_
     - top, release 2.3
     - ``6879970``
     - own checks (all pass), views, whole sign-off (OPEN: the 'tool:'
       routing row alone; 47.757 mW)
     - +0.184 (sign-off); +0.059 (flat)
     - 0
     - +0.080 (sign-off); +0.037 (flat)
     - 0
     - 0 (sign-off deck)
     - 19.05 mm² die
