Clock domain skew and far clock sinks
=====================================

The chip's clock report (`chip sign-off <chip-signoff.rst>`_, build of
commit ``c977165``) read 1.042 ns of core_clk skew across the domain at the
slow corner, against 0.8 ns: the partitions' sinks lay at 4.300 to
4.838 ns and the readout region's at 4.980 to 5.342 ns. Sign-off's clocks
check found one clock pin, ``u_clock_controller.running_stage[0]``, at
168 ps of slew against 150 ps at the typical corner.

Cause
-----

The region's latest sink (``drops[61]``) was one that the balance had
delayed: its clock path held five cells added by the tree stage and the
ECO, 1.1 ns in all (``clock_balance_cell1572``, a ``dlygate4sd1_1`` at
0.292 ns, ``clock_balance_cell1564``, a ``dlygate4sd2_1`` at 0.328 ns, two
more and an antenna buffer). The latest sink without delay cells was
``u_readout_engine.hold_address[23]`` at 5.058 ns, behind a clock gate
whose 48 registers spread over 1.4 x 0.9 mm. The tree stage balances the
region on placement estimates, which put that sink at 5.927 ns, and the
delay cells that it chose against that target came out later than the
undelayed subtrees once extracted. The ECO's balance aimed at the region's
extracted latest sink and only added delay, so the region stayed late.

The readout gate's trunk latency (2.668 ns) matched the partitions' gates
(2.565 to 2.683 ns), but the region's tree below its gate is the deeper
one: its latest undelayed sink lies 2.39 ns below the gate, and a
partition's latest leaf 2.16 ns below its own.

The slow pin's register stands 700 um from its leaf buffer, which drives
six other registers near the buffer.

Fixes
-----

* The ECO's clock step (``flow/banister_hist/eco_clock.tcl``) aims at the
  later of the region's latest sink without delay cells and the partitions'
  latest leaves (their clock pins' latency plus 2.57 ns), and first takes
  out every delay cell whose subtree ends more than 0.08 ns past that
  target. Its passes then offer the loads shorter cells.
* The trunk's readout branch ends in two buffers beside the gate, not
  three (``flow/banister_hist/clock_trunk.tcl``).
* The ECO's clock step buffers every region sink whose clock slew reads
  over 0.16 ns at the slow corner, next to the sink. On the routed top that
  was five registers; ``running_stage[0]`` read 0.204 ns there.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ECO clock step with the target and the removal, alone on the routed
       top of commit ``c977165`` and its slow extraction
     - 27 delay cells out, 13 in; region 4.991 to 5.342 ns before, 4.768 to
       5.088 ns after (on the extraction, new nets counted by their pins)
   * - Tree stage buffers for every sink over 300 um from its driver
       (commit ``6e50192``, 4 threads, partition views of ``7d4c3ea``)
     - 46 groups buffered; the tree stage then estimated the region's latest
       sink at 6.101 ns against 5.927 ns. The same run had stopped first at
       the tree stage with ``variable "block" already exists``, since the
       hook runs inside a procedure and the balance step declares that name
       global (fixed in ``41b7a41``).
   * - The same at 500 um (commit ``fda7ad1``)
     - 20 groups buffered; in the first ECO round the region's latest sink
       without delay cells read 5.149 ns on the extraction, against 5.058 ns
       in the earlier build, although the trunk change had taken about
       0.1 ns off. Stopped; the buffers were replaced by the ECO's slew
       repair above.

   * - The ECO's slew repair in place of those buffers, with the two-buffer
       readout branch (commit ``9a9a43a``, 3 threads, the same partition
       views)
     - The tree stage estimated the latest undelayed sink at 5.825 ns. In
       the first ECO round that sink read 4.997 ns on the extraction and the
       partitions' latest leaves 4.937 ns; 16 delay cells came out, 13 went
       in with one slew buffer, and the region came to 4.704 to 5.037 ns. The
       second round stopped in the antenna step: a clock net that the
       balance had joined again reached an SRAM's clock pin, whose LEF gives
       no gate area. Such a pin now gets the largest buffer (``3f5607e``).

Result
------

The trial of ``3f5607e`` (the SRAM pin fix in the antenna step) on the same
partition views settled in its sixth ECO round with no edit, and the last
rounds buffered no sink for slew. The project's clock report on that routed
top and the partition of ``7d4c3ea``::

    CLOCK core_clk_insertion              5.075 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_u_partition0      0.420 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_top               0.287 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain            0.775 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread            0.164 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK gated_register_share           94.575 %  least 90.000 met    at slow_1p08V_125C
    CLOCK PASS

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Chip sign-off build
     - Trial
   * - Readout region
     - 4.980 to 5.342 ns
     - 4.789 to 5.075 ns
   * - Partitions
     - 4.300 to 4.838 ns
     - 4.300 to 4.884 ns
   * - Domain skew (limit 0.8 ns)
     - 1.042 ns
     - 0.775 ns
   * - Insertion (limit 5.9 ns)
     - 5.342 ns
     - 5.075 ns
   * - Trunk spread (limit 0.3 ns)
     - 0.118 ns
     - 0.164 ns

The domain skew meets its limit, but not with the 0.1 ns of margin that the
closure aims for. That trial is not a sign-off: the chip of the clean run
(`clean run <clean-run.rst>`_) on the partition placed at density 0.70 was
not built, and sign-off's clocks check has not been run with these fixes.
