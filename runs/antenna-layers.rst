Antenna ratios layer by layer
=============================

Sign-off's antenna check passed release 2.2's chip. Its own note says what it
leaves out::

    PASS  antenna      1 of 1 items passed, 66 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sg13g2_IOPadOut16mA, hist_partition, bondpad_70x70

The kit's KLayout antenna deck (``antenna.drc``) reads the chip's GDS with
the partitions inside it, but it credits a net with its diode, or with its
driver's diffusion, whenever the whole net reaches one, whatever the layer
that joins them. While a lower metal is etched, a gate is protected only by
what that metal and the layers below it already join. A copy of the deck,
made at run time and not kept in the repository, counts the diode for each
layer only when it lies on the part of the net joined up to that layer::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=banister_hist -rd report=antenna.lyrdb -rd threads=4

It took 14 minutes on the chip's ``6_final.gds``. A ratio of up to 220
against the limit of 200 is taken to stand, as the layer-by-layer reading
is stricter than the deck's.

Release 2.2
-----------

On release 2.2's chip (the build of ``4e4d483`` from its clean run) the
copy flagged 32 gates, 17 of them above 220:

=====================================  =========================  ==============
Gate                                   Where                      Ratio (layer)
=====================================  =========================  ==============
hold delay cells on ``ro_req_word``,   P1, P2, P3, behind their   1595 to 1802
``ro_req_bank`` (9 gates)              south pins                 (Metal3)
input buffers on ``cfg_window``,       P1, P2, P3                 870 to 910
``ro_req_valid`` (4 gates)                                        (Metal3)
input buffer on ``scan_in``            P1                         542 (Metal3)
hold delay cells on ``rx_data[12]``,   P1                         252, 226
``rx_data[10]``                                                   (Metal2)
an input of the readout FIFO's         top                        255
high SRAM
15 more gates: SRAM inputs, rx_data    top, P0, P1, P3            201 to 215
delay cells, a NOR gate and others
=====================================  =========================  ==============

The first gate behind a partition's south pins is a hold delay cell
(sg13g2_dlygate4sd3_1, 0.109 um2) or a small input buffer. The top reaches
the south pins of P1, P2 and P3 from the readout engine by Metal3 runs of up
to 900 um along the channels between the partitions, which have no rows,
and joins each run to its driver and to the diode beside the partition pin
(``flow/banister_hist/partition_antennas.tcl``) only on Metal4. While Metal3
is etched, the run hangs on the delay cell alone. P0's south pins face the
top's rows, so its routes are short.

The fix
-------

Commit ``6879970`` gives every input pin of the partition but the clocks a
diode of its own, inside the partition, in the rows beside the pin
(``flow/hist_partition/route_setup.tcl``, the partition's global routing
hook): 47 diodes, each legalized alone and at most 20.6 um from where it was
put, within 29 um of its pin. The partition's router joins them to the pin's
net on Metal3 or below, so the top's run meets a diode as soon as it meets
the pin. The partition's ECO now reads the routing layer settings alone, so
that it adds no second set.

Release 2.3
-----------

On release 2.3's chip (the clean run of ``6879970``, ``runs/release-2.3.rst``)
the same copy flags 3 gates, all at or below 220:

=====================================  =========================  ==============
Gate                                   Where                      Ratio (layer)
=====================================  =========================  ==============
an input of the readout FIFO's low     top                        212.7 (Metal2)
SRAM
an input of the readout FIFO's high    top                        204.4 (Metal5)
SRAM
a gate at (1566.67, 897.30) um         top, between fill cells;   205.0 (Metal3)
                                       not traced to a cell
=====================================  =========================  ==============

No gate of a partition is flagged. The third gate was flagged on release
2.2 with the same ratio; the lookup of cell outlines found only fill cells
around it, and it was not traced further.

Not done: no check of the project runs this copy of the deck, so nothing
holds a later layout to it, and the SRAM inputs keep ratios just over 200.
