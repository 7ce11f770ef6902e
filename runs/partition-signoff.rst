Partition, first whole sign-off run
===================================

The partition was rebuilt from synthesis with 0.35 ns of setup margin and 10%
of slew margin in its repair steps (commit ``9143f27``), routed to GDS by the
project's flow on four threads, and then signed off whole with
``signoff run signoff/hist_partition.toml``. The flow's own report gave
+0.33 ns of setup slack after routing, against +0.22 ns in the previous
routed run. Global routing with timing repair took 24 minutes and detailed
routing 36, with no violation left.

Sign-off gave ``SIGNOFF FAIL`` with 25 checks passed and four failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.020 ns (functional, slow corner), hold +0.015 ns (shift,
       fast corner); fails only because the pending row for the old setup
       miss no longer has a miss under it
   * - electrical
     - one SRAM read-data pin (``g_bank[2]`` ``A_DOUT[2]``) at 64.04 fF
       against its 64 fF limit; the old slew rows had nothing under them
   * - gatesim
     - every test failed from random starts 1 and 2 (``out_data 9ccc with
       out_valid 0`` at 247.9 ns); random start 3 and all ones passed
   * - record
     - no row in ``runs/signoff.csv`` yet
   * - drc, lvs, routing, antenna, grid, ir, power, equiv, rtl, crossings,
       structure, bench, coverage, mutants, clocks, sdc, constrained,
       exceptions
     - pass

Report lines::

    PASS  drc          3 of 3 items passed, 2088 s
    PASS  lvs          10 of 10 items passed, 688 s
    PASS  ir           2 of 2 items passed, 2121 s
    FAIL  electrical   17 of 21 items passed, 1461 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            g_bank[2].u_counter_bank/u_sram.u_macro/A_DOUT[2] 64.04 fF (at most 64)

Figures: 27,283 placed cells, 57.8% utilization, 1.23 m of wire, 10.8 mW on
the workload, 0.04% static drop (0.5 mV) against the partition's 1.0%,
mutants 93% and 85%, lines 100% and branches 99.6% covered.

The gate-level failure is a fault of the top's RTL, which the partition's
bench run includes. A synchronized reset that starts low in a simulation from
random values never falls, so the output registers' asynchronous reset is
never applied, and their clock is stopped through reset. ``out_div_clk`` now
rises once between the core reset and the readout region's reset (DR-16).
The capacitance miss was met by a repair margin of 10% on capacitance. The
partition's output load in its constraints was raised from 30 fF to 300 fF at
the same time, since the top's routes along the 40 um channels loaded
partition outputs with up to 1.1 pF in the first chip trial, and the pending
rows that no longer had a miss were removed.
