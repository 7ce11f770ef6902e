Chip top routed, clock report and sign-off
==========================================

The top was built from synthesis to GDS by ``make gds-banister_hist`` at
commit ``9bc69ce`` (flow, constraints and RTL; the RTL as frozen at
``6b2455e``), on four threads, with the partition of the
`partition sign-off <partition-signoff.rst>`_ run as its abstract and GDS.
Global routing took 2.4 minutes with no overflow (Metal2 5.6%, Metal3 4.9%
used) and detailed routing 15 minutes with no violation left.

The trunk script put its hub at (2140, 2222) um, 11 buffers from the pad to
the hub and 3 on each branch, 6 on the readout branch, 29 in all. 174 diodes
went beside partition input pins and 174 beside gates that partitions drive;
the 36 rx pins of P0 and P1 face the pad ring across a lane without rows and
got none. Hold was repaired at the fast and slow corners, each alone, with the
flow's constraints and with the shift mode's.

Clock report
------------

``scripts/clock_report.sh`` on the flat chip (both levels' final netlists and
parasitics extracted by ``scripts/extract_spef.tcl``):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slow corner
     - Fast corner
   * - core_clk insertion, pad to any register or SRAM
     - 5.9 ns
     - 5.819 ns
     - 2.541 ns
   * - trunk latency spread across the five regional gates
     - 0.3 ns
     - 0.137 ns
     - 0.094 ns
   * - skew within each partition
     - 0.5 ns
     - 0.274 ns
     - 0.123 ns
   * - skew within the readout region
     - 0.5 ns
     - 0.482 ns
     - 0.208 ns
   * - skew across the core clock domain
     - 0.8 ns
     - 1.160 ns (missed)
     - 0.472 ns
   * - rx_clk insertion, worst port, and skew
     - 3.5 ns and 0.5 ns
     - 2.411 ns, 0.047 ns
     - 1.012 ns, 0.024 ns
   * - core_clk registers behind a regional gate
     - 90%
     - 95.0%
     - 95.0%

Report lines (slow corner)::

    u_partition0   all       2026     4.659     4.933     0.274
    u_partition1   all       2026     4.796     5.070     0.274
    top            all        792     5.337     5.819     0.482
    CLOCK core_clk_skew_domain            1.160 ns limit  0.800 missed
    CLOCK trunk_latency_spread            0.137 ns limit  0.300 met

Every target but the domain skew is met. The readout region lies 0.3 to
0.7 ns after the partitions at the slow corner. The balancing step aligns the
region to its own latest sink at placement, where the estimate of the long
trunk reads about 0.9 ns slower than extraction, and its groups of early sinks
are delayed without a cap, which pushed the latest sink from 6.24 to 6.75 ns
of estimated arrival during the passes. Anchoring the balance to the
partitions' leaf latency, which their abstracts give, and capping each group
is the fix for the next run. In an earlier trial without the balance the
region spread over 1.1 ns (`first trial <top-clock-trunk.rst>`_).

Flat timing
-----------

``scripts/flat_timing.sh``, both levels flat with extracted parasitics:

==========  ===========  =============  ============
Mode        Corner       Setup WNS      Hold WNS
==========  ===========  =============  ============
func        slow         -0.812 ns      -0.217 ns
shift       slow         +2.120 ns      -0.217 ns
func        fast         +1.005 ns      -0.109 ns
shift       fast         +6.200 ns      -0.109 ns
==========  ===========  =============  ============

The worst setup path runs from the readout FIFO's write address to the
readout engine's request register (``ro_req_bank``), inside the readout
region, whose registers the balance delayed unevenly. A functional-mode path
from ``scan_in[3]`` to the first output register's scan input misses by
0.644 ns: the output registers lead chain 0, where a core-clock input meets a
register on the falling-edge divided clock. The rx inputs meet hold at every
partition pin (DR-9).

Own checks
----------

The scan shift simulation (``tests/run_scan_shift.sh``) passed on the final
netlists: the partition chain and the four chip chains shifted alternating
and random patterns with every bit out after exactly its chain length (7 of 7
runs passed). The four-state reset simulation passed (211 of 211 signals).

Sign-off
--------

``signoff run signoff/banister_hist.toml --record`` was started on this
database. When the work had to stop, 19 checks had passed and 7 had failed,
and the kit's DRC deck and the mutant runs were still going after 45 minutes
(DRC of the previous top database had also run over 26 minutes without
ending). ``levels``, ``goals``, ``faults`` and ``record`` come after them and
were not reached, so the run has no verdict and wrote no row to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, bench, coverage, gatesim, placement, grid,
       antenna, parasitics, corners, clocks, sdc, constrained, exceptions,
       macros, power, ir, lvs
     - pass (gate-level runs from random starts pass after DR-16)
   * - structure, crossings
     - failed on the lockup latches and four crossings into the partitions
       that the configuration did not list; listed since, and a run of
       ``--only structure,crossings`` passes (7 of 7, 10 of 10)
   * - equiv, rtl
     - the four partitions' ``scan_in`` pins, fed through the lockup latches
       added at layout, count as changed macro inputs
   * - routing
     - the 106 chip ports reach TopMetal2 at the kit's bond pads
   * - electrical
     - rx2's data pads drive P2's pins along the channel below P1 (slew up
       to 1.55 ns against 1.2 ns, 559 fF against 512 fF); four readout
       request registers drive 320 to 330 fF against 300 fF
   * - slack
     - setup -0.690 ns (functional, slow) on 74 endpoints in the readout
       region; hold -0.166 ns (slow) and -0.077 ns (fast) at the readout FIFO
       SRAMs' write-data pins

Every failure stands in ``signoff/pending``.
