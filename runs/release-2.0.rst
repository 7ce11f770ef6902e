Release 2.0 clean run
=====================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``e638b40``, with an empty build folder, started at 08:25 and ended at
11:59 with exit 0. The partition gives ``SIGNOFF PASS`` and the chip
``SIGNOFF OPEN`` on the 'tool:' routing row alone. Every own check passes,
the clock report among them, which now counts every register and SRAM
clocked from the core_clk pad at its active edge. A CI rehearsal ran beside
the first 30 minutes, so the stage times are longer than in the sixth clean
run.

The change
----------

Releases 1.0 and 1.1 clocked the 17 output registers by ``out_div_clk``, the
output of a falling-edge register at a leaf of the readout region's tree. The
pad passes a falling edge 0.742 ns later than a rising one, so that register
took its edge 5.989 ns after the pad's and the output registers 7.348 ns
after it, above the 5.9 ns insertion limit. Release 2.0 puts the output
registers on the readout region's clock with the enable ``out_phase``, which
takes the core edges at which ``out_clk`` falls. The falling-edge register,
``out_div_clk`` and its mux are gone, and the functional constraints move the
output port's hold check back one core period, with the testbench's phase
assertion as its proof. The specification's section "Clocks" gives the
budget, written before the RTL from release 1.0's routed figures.

Judged before routing
---------------------

A trial of the same RTL was built to the tree on the partition views of a
rebuild of release 1.0 and timed flat on placement estimates
(``scripts/flat_timing.sh --estimate``). The output port had +1.897 ns of
setup at the slow corner after the tree, against +3.730 ns for release 1.0
at the same stage, and its hold check took the rising edge one core period
before the launch, +5.7 ns at the fast corner. The trial was then routed and
taken through the top's ECO. Its clock report (new version) read the
readout region at 5.015 to 5.359 ns, the domain skew 0.940 ns and the four
lockup latches up to 5.940 ns, all at the slow corner. The cause was the
ECO's clock step: it took the delay cells that ``insert_buffer`` had put in
``u_reg_file``'s hierarchy for tree, so their delay set its target
(5.285 ns). With the step matching the cells by their own name, this run's
first round aimed at 5.020 ns.

Clock report
------------

=============================================  ===============  ===============
Figure (ns; share in %)                        Release 1.0/1.1  Release 2.0
                                               slow / fast      slow / fast
=============================================  ===============  ===============
core_clk insertion, every sink                 7.348 / 3.071    5.757 / 2.445
Latest sink on the pad's rising edge           5.238 / 2.245    5.173 / 2.203
Readout region skew, rising edge               0.316 / 0.150    0.351 / 0.137
Readout region skew, falling edge              1.715 / 0.648    0.146 / 0.047
Partition skew                                 0.377 / 0.175    0.377 / 0.175
Domain skew, rising edge                       0.763 / 0.282    0.764 / 0.259
Domain skew, falling edge                      1.715 / 0.648    0.146 / 0.047
Trunk spread, rising edge                      0.237 / 0.143    0.220 / 0.148
rx insertion, latest                           3.090 / 1.357    3.090 / 1.357
Registers behind a regional gate               94.377           94.585
out_clk at its pin                             11.429 / 4.777   11.736 / 4.852
=============================================  ===============  ===============

The release 1.0 and 1.1 column is the new report on a rebuild of release
1.0 and on its release 1.1 ECO, which give the same figures as the sixth
clean run's chips (``CLOCK FAIL``). The latest sinks of release 2.0 are the
four lockup latches of the top's chains, which open on their clock's falling
edge (5.610 to 5.757 ns). The latest rising-edge sink is
``u_spi_slave/shift_in[16]`` at 5.173 ns::

    CLOCK core_clk_insertion                    5.757 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_top_rise                0.351 ns limit  0.500 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain_rise             0.764 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread_rise             0.220 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK gated_register_share                 94.585 %  least 90.000 met    at slow_1p08V_125C
    CLOCK PASS

The domain skew keeps 0.036 ns of margin and the lockup latches 0.143 ns.

Output port
-----------

Flat timing with extracted parasitics (``scripts/flat_timing.tcl``, worst
pin of the 17, ns):

==============================  ===============  ===============
Output port slack               Release 1.0      Release 2.0
==============================  ===============  ===============
Setup, slow corner              +3.635           +1.663
Setup, fast corner              not read         +1.213
Hold, slow corner               not read         +4.572
Hold, fast corner               +2.635           +5.983
==============================  ===============  ===============

The release 1.0 figures come from its rebuild; sign-off's slack check gave
that release at least +2.628 ns of setup on every output. The budget gave
release 2.0 a setup margin of 1.789 ns, and the layout gives 1.663 ns.

Sign-off
--------

Partition, with the same figures as the fifth clean run (setup +0.311 ns,
hold +0.015 ns)::

    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Chip::

    PASS  slack        39 of 39 items passed, 202 s
    PASS  clocks       10 of 10 items passed, 206 s
    PASS  exceptions   3 of 3 items passed, 207 s
    OPEN  routing      5 of 6 items passed, 373 s
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1955 s
    SIGNOFF OPEN banister_hist (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

==============================  =====================  =====================
Figure                          Release 1.0            Release 2.0
==============================  =====================  =====================
Setup, functional, slow         +0.128 ns              +0.095 ns
Hold, fast                      +0.108 ns              +0.080 ns
Power                           67.304 mW              67.073 mW
Top cells, synthesized          3,467                  3,455
Top cells, placed               6,740                  6,700
Exceptions in the constraints   19                     19
==============================  =====================  =====================

Release 2.0's exceptions drop the false path on ``scan_out`` and add the
multicycle hold on the output port. The routing row is the 'tool:' row of
``signoff/pending``, tried again by this run with signoff 1.6d: the same 106
port shapes at the bond pads.

The project's own checks
------------------------

::

    FLAT func slow_1p08V_125C setup 0.094 hold 0.141
    FLAT func fast_1p32V_m40C setup 1.213 hold 0.011
    FLAT shift slow_1p08V_125C setup 2.330 hold 0.151
    FLAT PASS
    CLOCK PASS
    8 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    run_flat_bench: test=test_mode: OUT_PHASE 3646 changes of out_data or out_valid checked against out_clk's falling edge, 0 missed
    2 passed, 0 failed                      (flat bench, workload and test_mode)
    TOPLAYER PASS

Build
-----

Partition: synthesis 08:26, placement 08:34, tree 08:37, detailed route
08:59, ECO 09:05, views 09:10. Chip: synthesis and floorplan 09:10,
placement 09:16, tree 09:19, detailed route 09:31, ECO 10:16 (eight rounds,
the last with 4 edits left undone, as the flow allows), final 10:18, seal ring
and fill 10:22. The chip's sign-off and the own checks then ran beside each
other until 11:59.

Layout
------

The readout region and the south pads, Metal2 to Metal4, release 1.0 and
release 2.0 (``make layout-pictures``). The output registers now sit in the
band above the readout FIFO's SRAMs, on the region's tree.

.. image:: img/release-1.0-readout.png
   :width: 400
   :alt: Release 1.0, readout region

.. image:: img/release-2.0-readout.png
   :width: 400
   :alt: Release 2.0, readout region

Not checked
-----------

A capture cycle is not simulated on the netlists, and no check reads the
output port after a shift. The domain skew margin (0.036 ns) is thinner than
release 1.0's (0.037 ns) by a picosecond, and a later ECO of the clock has
little room.
