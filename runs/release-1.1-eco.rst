Release 1.1 ECO
===============

Release 1.1 gates each ``scan_out`` pad with ``test_mode``, so that the pins
are 0 in functional use and the functional constraints lose their false path
on ``scan_out``. The change was made as an ECO on release 1.0's final routed
chip database (``eco/``), first on a chip built from release 1.0's sources
at 12 threads on this machine, from the inputs of the fifth clean run, and
then in the `sixth clean run <sixth-clean-run.rst>`_, which repeated every
cell, filler and rerouted net of the trial.
This record gives the trials that shaped the ECO script. The figures of the
release are the sixth clean run's.

Patched synthesis
-----------------

With the gate written as ``scan_out_core[i] & test_mode_core`` in the pad
ring, synthesis mapped each output to a sg13g2_nand2_1 and a sg13g2_inv_1
behind a buffer of ``test_mode_core``: nine cells for four gates, which the
ECO script could not match to one gate a pad. The RTL patch therefore
instantiates sg13g2_and2_1 (``u_pad_ring.u_scan_out_gate0`` to ``3``), and the
patched synthesis keeps exactly those four cells, each with its chain end on
``A`` and ``test_mode_core`` on ``B``::

    ECO: scan_out[0]: u_pad_ring.u_scan_out_gate0 (sg13g2_and2_1), chain on A, test_mode on B, output X

Placement
---------

The gates go on runs of abutting fillers of exactly their width (a fill_4 and
a fill_1, 2.40 um) nearest each pad's core pin. The first trials stopped in
the detailed placer, which placed none of the new cells even at their legal
sites::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [ERROR DPL-0036] Detailed placement failed.

Two causes were found. The detailed placer does not work among fillers (with
every other cell unlocked it failed on 23,033 instances), and the west band
beside the pads is the floorplan's ``west_logic`` region, from which it keeps
every cell outside the region's group. The script now takes the fillers out,
adds each new cell to the group of the region that holds it, legalizes the
new cells with every other cell locked, and places the fillers again, which
gives back every filler of the start that nothing displaced, with its name
and place::

    ECO: u_pad_ring.u_scan_out_gate0 (sg13g2_and2_1) at (445.440, 1795.500), 236.6 um from its target, in place of FILLER_374_136, FILLER_374_140
    ECO: 8 fillers taken out (FILLER_374_140, FILLER_374_136, ...), 0 placed anew ()

The synthesized name of each gate's output, the pad's core net
(``u_pad_ring.u_pad_west_scan_out0.core``), is taken in the routed chip by
chain 0's net, so the new nets carry the RTL's name
``u_pad_ring.scan_out_gated[i]``.

Routing and antennas
--------------------

The release's ECO router (``flow/banister_hist/eco_route.tcl``) routes the
nets whose pins changed and holds every other wire. Its first attempt met two
violations that only a held net could clear and released it; the second
routed clean, and every held wire was found unchanged::

    ECO: 6507 nets keep their wires, 9 are routed again (0 of them released by an earlier attempt)
    ECO: held nets in the violations: u_spi_slave/net1423
    ECO: 6506 nets keep their wires, 10 are routed again (1 of them released by an earlier attempt)
    ECO: all 6506 kept wires match the reference

The new wires ended on the gates' small inputs (0.19 um² of gate) and left
three of them over the antenna rule of 200:

=============================  ============================  ========  ==========
Net                            Pin                           Layer     Cumulative
=============================  ============================  ========  ==========
scan_out_repeater_net2641      u_scan_out_gate0/A            Metal2    562.21
scan_out_repeater_net2642      u_scan_out_gate1/A            Metal2    332.13
test_mode_core                 u_scan_out_gate3/B            Metal5    430.45
=============================  ============================  ========  ==========

``eco/antenna_diodes.tcl`` then puts an sg13g2_antennanp beside each such pin,
on fillers, and the next round routes the changed nets again, holding every
other wire as the last round left it. A first version took exact filler runs
up to 40 um away; a diode 26 um from ``u_scan_out_gate3/B`` left its Metal2
ratio at 314. Runs of fillers near the pin now win over exact ones up to 20 um
farther, which leaves a gap for a new filler. One diode 4.3 um from that pin
still left 314.41 on Metal2, and a second one in the third round cleared it::

    ECO: 3 nets over the antenna rule, 3 gate pins
    ECO: 1 nets over the antenna rule, 1 gate pins
    ECO: 0 nets over the antenna rule, 0 gate pins
    ECO ANTENNAS CLEAN

Against release 1.0 the chip gained 9 instances (4 gates, 4 diodes and one
fill_2), lost 13 fillers, and moved no cell. Sign-off's frozen check, which
counts neither the diodes nor the fillers, gave::

    figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

and ``except`` stays empty, since a listed name that matches no change fails
the check. The ten rerouted nets are the four chain ends, the four gate
outputs, ``test_mode_core`` and the released ``u_spi_slave/net1423``. The
route stage took 9 minutes at 12 threads, 40 seconds of each router run in
detailed routing.

Checks of the change
--------------------

On the rebuilt chip, the patched scan shift simulation passed on the ECO's
netlists (8 passed, 0 failed) and failed on release 1.0's (``scan_out 1010
with test_mode low``, 32 cycles wrong, while every chain shifted). The
patched testbench on the flat netlists passed the workload run on the ECO's
(``SCAN_OUT toggles 0 0 0 0 in 36737 core cycles``) and failed it on release
1.0's (13,626 cycles with ``scan_out`` not 0, toggles 135, 134, 136 and 154).
