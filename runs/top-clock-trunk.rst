Top clock trunk, first trial
============================

The top was taken to GDS in a trial build with the hand-built trunk
(``flow/banister_hist/clock_trunk.tcl``), read against the partition's
earlier routed run (its abstract, netlist and GDS) rather than the one now in
the repository. The per-region clock report (``scripts/clock_report.sh``)
then measured every core clock sink of the flat chip from both levels'
extracted parasitics. The trunk placed a hub at (2140, 2242) um, 11 buffers
from the pad to the hub and 3 on each branch (5 on the readout branch), and
the five branches came out 1586.7 um long each, within 0.5 um.

.. list-table::
   :header-rows: 1

   * - Target, slow corner
     - Limit
     - Trial
   * - core_clk insertion, pad to any register or SRAM
     - 5.9 ns
     - 4.959 ns
   * - trunk latency spread across the five regional gates
     - 0.3 ns
     - 0.182 ns (gates at 2.644 to 2.826 ns)
   * - skew within each partition
     - 0.5 ns
     - 0.301 ns
   * - skew within the readout region
     - 0.5 ns
     - 1.102 ns (3.836 to 4.939 ns)
   * - skew across the core clock domain
     - 0.8 ns
     - 1.123 ns
   * - rx_clk insertion and skew
     - 3.5 ns and 0.5 ns
     - 1.915 to 2.556 ns, 0.041 ns
   * - core_clk registers behind a regional gate
     - 90%
     - 95.0% (8420 of 8860)

Report lines::

    top            gated      504     3.836     4.865     1.029
    top            free       288     4.104     4.939     0.834
    top            sram         4     3.836     3.860     0.024
    CLOCK trunk_latency_spread            0.182 ns limit  0.300 met
    CLOCK core_clk_skew_top               1.102 ns limit  0.500 missed

The trunk met its targets. The readout region missed its skew because the
tree builder is given one root for each clock gate below the readout gate
(about 45 nets) and balances none of them against another: the readout FIFO
SRAMs, near the gate, were clocked 1.1 ns before the SPI port's registers at
the west edge. A balancing step was added after the tree
(``flow/banister_hist/clock_balance.tcl``). It delays the early leaf drivers
of the region, a delay cell ahead of a clock buffer whose sinks are all early,
and otherwise a strong buffer between the driver and its early sinks, until
the region lies within 0.3 ns at placement. On the trial's placement it
converged in seven passes from 1.29 ns to 0.29 ns of spread.

The same trial showed two faults of the flow that were fixed before the next
run. The lockup latches' output and tie nets had the names of their cells,
which Verilog readers refuse, and the trunk's buffers were never joined to
the supplies, since they were made dont-touch before the supply connection.
