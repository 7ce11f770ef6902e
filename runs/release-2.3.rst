Release 2.3 clean run
=====================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` in a clean clone of
commit ``6879970``, with an empty build folder, started at 22:04 and ended
at 00:00 with exit 0. The partition gives ``SIGNOFF PASS`` and the chip
``SIGNOFF OPEN`` on the 'tool:' routing row alone. Every own check passes.

The commit changes release 2.2's layout in one place: every non-clock input
pin of the partition gets an antenna diode in the rows beside it
(``flow/hist_partition/route_setup.tcl``). On release 2.2's chip the kit's
antenna deck, read layer by layer, found Metal3 ratios up to 1802 against
200 at the first gates behind the south pins of P1 to P3; on this run's chip
no gate of a partition is flagged and the worst gate reads 212.7
(``runs/antenna-layers.rst``). The RTL, the testbench and the constraints
are release 2.2's. The commit also carries the flat timing and clock report
on netlists with their antenna diodes (``runs/flat-netlist-diodes.rst``),
which this run's own checks use.

Sign-off
--------

Partition::

    PASS  slack        42 of 42 items passed, 100 s
    PASS  drc          3 of 3 items passed, 890 s
    SIGNOFF PASS hist_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Chip::

    PASS  antenna      1 of 1 items passed, 66 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut16mA, hist_partition, bondpad_70x70
    PASS  slack        39 of 39 items passed, 83 s
    OPEN  routing      5 of 6 items passed, 172 s
            fail top_layer: 106 nets above TopMetal1: core_clk on TopMetal2 at 360.000 105.000 um, ...
    PASS  lvs          24 of 24 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 3473 s
    SIGNOFF OPEN banister_hist (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

The routing row is the 'tool:' row of ``tb/pending``; this run tried it
again with signoff 1.6d and got the same 106 port shapes at the bond pads.

Figures
-------

=====================================================  ===============  ===============
Figure                                                 Release 2.2      Release 2.3
=====================================================  ===============  ===============
Partition setup slack, functional, slow (ns)           +0.040           +0.060
Partition hold slack, fast (ns)                        +0.032           +0.037
Partition power, workload, typical (mW, goal 7.0)      5.701            5.700
Partition placed cells; cell area (mm²)                26,099; 0.355    26,152; 0.355
Chip setup slack, functional, slow (ns)                +0.240           +0.184
Chip hold slack, fast (ns)                             +0.058           +0.080
Chip power, workload, typical (mW, goal 52.0)          47.684           47.757
Top placed cells; cells of every level                 6,613; 78,036    6,587; 78,036
Flat timing, functional: setup slow, hold fast (ns)    +0.039, +0.032   +0.059, +0.037
Flat timing, shift: setup slow, hold fast (ns)         +2.312, +0.032   +2.523, +0.037
Output port: setup slow / fast (ns)                    +1.747 / +1.278  +2.511 / +1.521
Output port: hold slow / fast (ns)                     +4.541 / +5.939  +3.673 / +5.659
core_clk insertion, every sink, slow / fast (ns)       5.883 / 2.488    5.866 / 2.474
Latest sink on the pad's rising edge, slow (ns)        5.184            5.165
Partition skew, rising edge, slow / fast (ns)          0.333 / 0.157    0.304 / 0.143
Readout region skew, rising edge, slow / fast (ns)     0.325 / 0.135    0.215 / 0.114
Domain skew, rising edge, slow / fast (ns)             0.504 / 0.195    0.459 / 0.184
Trunk spread, rising / falling edge, slow (ns)         0.242 / 0.201    0.238 / 0.271
rx insertion, latest; rx skew, slow (ns)               2.923; 0.156     2.922; 0.153
out_clk at its pin, slow / fast (ns)                   11.686 / 4.831   12.629 / 5.131
Registers behind a regional gate                       94.560%          94.560%
ECO rounds on the routed top                           4                4
Antenna ratio, layer by layer, worst gate              1802             212.7
=====================================================  ===============  ===============

Release 2.2's flat, output port and clock figures are those read with the
antenna diodes (``runs/flat-netlist-diodes.rst``), so that both columns
come from the same scripts. The partition's worst setup path is now the
record splitter's buffer, from the odd FIFO's read pointer
(``u_rx_port/u_odd.read_binary[0]`` to ``u_record_splitter/buffer[133]``),
and the bank's forwarding loop, release 2.2's worst, is no longer the
first. The chip's worst setup path runs from the readout FIFO's write
address to a readout request register (``ro_req_bank[6]``). The lockup
latches stand 0.034 ns below the insertion limit (0.017 ns in release 2.2),
and the falling-edge trunk spread rose to 0.271 ns against 0.3, which is now
the thinnest clock margin. Both come from the top's new tree and ECO, since
the partition's added cells change the partition's timing views and the
top is built again from them; they were not traced further.

.. image:: img/release-2.3-top-clock-tree.png
   :alt: Release 2.3 top clock tree: partitions and SRAMs in blue, tree buffers by size, clock gates purple, the four lockup latches as large blue squares, clock nets green

The top's clock tree (``scripts/clock_tree_picture.tcl`` on the routed
top).

The project's own checks
------------------------

::

    FLAT func slow_1p08V_125C setup 0.059 hold 0.217
    FLAT shift slow_1p08V_125C setup 2.523 hold 0.217
    FLAT func fast_1p32V_m40C setup 1.521 hold 0.037
    FLAT shift fast_1p32V_m40C setup 6.210 hold 0.037
    FLAT PASS
    CLOCK core_clk_insertion                    5.866 ns limit  5.900 met    at slow_1p08V_125C
    CLOCK core_clk_skew_domain_rise             0.459 ns limit  0.800 met    at slow_1p08V_125C
    CLOCK trunk_latency_spread_fall             0.271 ns limit  0.300 met    at slow_1p08V_125C
    CLOCK rx3_clk_insertion                     2.922 ns limit  3.500 met    at slow_1p08V_125C
    CLOCK PASS
    8 passed, 0 failed                      (scan shift, both levels)
    211 passed, 0 failed                    (four-state reset)
    2 passed, 0 failed                      (flat bench, workload and test_mode)
    TOPLAYER: 6385 routed signal and clock nets of 6491, 0 with wires above TopMetal1
    TOPLAYER PASS

The flat timing and the clock report read no SPEF name that their netlists
lack, at either corner.

Mutants
-------

The RTL is release 2.2's, and so are the survivors. Partition: main draw
29 of 30 (#13), control draw 17 of 20 (#95, #103, #105). Chip: main draw
27 of 30 (#6, #18, #27), control draw 17 of 20 (#96, #99, #103; #98 set
aside by rule and redrawn).

Hand-off views
--------------

``make views`` in the same clone after the run collected 30 files into
``build/views`` (``VIEWS DONE``, its own clock report ``CLOCK PASS``), with
both netlists from ``scripts/write_netlist.tcl``, and its pinout matches
``doc/pinout.rst``.

Layout
------

.. image:: img/release-2.3-chip.png
   :width: 600
   :alt: Release 2.3 routed and filled chip, Metal2 to TopMetal2

The routed and filled chip (``make layout-pictures``).

Build
-----

Stage stamps: partition synthesis 22:04, placement 22:09, tree 22:10,
detailed route 22:22, ECO 22:26, views 22:30. Chip: synthesis and
floorplan 22:30, placement 22:35, tree 22:36, detailed route 22:46, ECO
22:59 (four rounds), seal ring and fill 23:02. The layer-by-layer antenna
reading of the chip ran beside the chip's sign-off.

Not checked
-----------

A capture cycle is not simulated on the netlists. Nothing in ``make
signoff`` reads the antenna ratios layer by layer; that reading was run by
hand (``runs/antenna-layers.rst``).
