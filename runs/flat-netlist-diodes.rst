Flat timing with the antenna diodes
===================================

The flat timing and the clock report of release 2.2 read the flow's final
netlists (``6_final.v``) with the parasitics that ``scripts/extract_spef.tcl``
extracts from the routed databases. The final netlists leave out every
physical-only cell, the antenna diodes (``sg13g2_antennanp``) too, while the
parasitics hold the diodes' pins. This run measures what that cost, on
release 2.2's layout (the build of commit ``4e4d483`` from its clean run,
``runs/release-2.2.rst``), with the scripts of commits ``0221866`` and
``19f3657``, which change no stage of either level.

The fault
---------

Each of the four flat timing runs of the release read 3857 SPEF names that
the netlists lacked, 677 instance pins and 3180 nodes of coupling
capacitance, all on diodes, for example::

    Warning 1648: .../banister_hist/spef/slow.spef line 390876, instance ANTENNA_5:A not found.
    Warning 1650: .../banister_hist/spef/slow.spef line 353046, net ANTENNA_2 not found.

``scripts/flat_timing.sh`` and ``scripts/clock_report.sh`` excused every
such name that began with ``ANTENNA_``, on the reasoning that a diode is only
a small load (1.1 fF at the slow corner). That holds where the diode's pin
ends a branch of the net's wiring. In the extracted slow corner, 477 diode
pins end a branch, but 36 pins of the top and 2 of the partition lie inside
the wiring: the router reached the diode and went on from its pin. A reader
that lacks the pin drops the resistors that touch it and, with them, the
wire beyond. In the top these 36 lie on 13 rx data nets of the pad ring, 13
readout response nets, 2 readout request nets, 3 nets of the readout engine
and 5 nets with generated names; in the partition on ``rx_clk`` and
``core_reset_n``, in all four copies. The clock report's log said so, as a
note only, naming 35 nets whose parasitics lacked a load pin, the first ten
of them outputs of the rx pad repeaters::

    Note: 35 nets lack a load pin in their parasitics: pad_repeater_rx0_clk/X pad_repeater_rx0_data15/X
    pad_repeater_rx0_data5/X pad_repeater_rx0_data6/X pad_repeater_rx0_data7/X pad_repeater_rx1_clk/X
    pad_repeater_rx1_data15/X pad_repeater_rx2_clk/X pad_repeater_rx2_data13/X pad_repeater_rx2_data14/X

The fix
-------

* ``scripts/write_netlist.tcl`` writes a level's netlist from its database
  with the diodes, and leaves out only fill, I/O fillers, corners and bond
  pads. On release 2.2's layout it gives 26,103 instances with 41 diodes for
  the partition and 6,761 with 513 diodes for the top. Beside the diodes,
  its instances are those of the final netlists.
* ``scripts/flat_timing.sh`` and ``scripts/clock_report.sh`` write these
  netlists from the databases that they extract, every run, and fail on any
  SPEF name that the netlists lack. ``scripts/flat_timing.tcl``, which both
  use, stops on a net whose parasitics lack a load pin, where it only noted
  it before.
* ``scripts/views.sh`` hands off these netlists, so that the netlist and SPEF
  views match, and runs the clock report on them.

The checks on a bad input
-------------------------

With the flow's final netlists named in ``TOP_NETLIST`` and
``PARTITION_NETLIST``, both checks fail on release 2.2's layout::

    FAIL: 35 nets lack a load pin in their parasitics: pad_repeater_rx0_clk/X ...
    SPEF names not in the netlists: 3857
    FAIL: 3857 SPEF names are not in the netlists
    FLAT FAIL                                     (exit 1)
    CLOCK FAIL: the report is incomplete          (exit 3)

With the netlists that they write, both pass: ``FLAT PASS`` and ``CLOCK
PASS``, no SPEF name missing and no net without a load pin.

Figures before and after
------------------------

Release 2.2's layout, the same extraction; "before" is the release run's
own checks, "after" this run. Only these figures changed:

=====================================================  ===============  ===============
Figure (ns)                                            Before           After
=====================================================  ===============  ===============
rx0 / rx1 / rx2 / rx3 insertion, latest sink, slow     2.552 / 2.531 /  2.583 / 2.553 /
                                                       2.650 / 2.696    2.917 / 2.923
rx2 / rx3 insertion, latest rising sink, slow          2.102 / 2.117    2.356 / 2.342
rx skew, slow / fast                                   0.156 / 0.063    0.156 / 0.063
out_clk at its pin, slow / fast                        11.683 / 4.829   11.686 / 4.831
Output port setup, slow / fast (worst pin)             +1.744 / +1.277  +1.747 / +1.278
Output port hold, slow / fast (worst pin)              +4.544 / +5.940  +4.541 / +5.939
Flat timing, shift: setup slow                         +2.313           +2.312
Flat timing, functional: setup fast                    +1.277           +1.278
rx_data hold at the pins of u_partition2, slow         +0.472           +0.339
=====================================================  ===============  ===============

The latest rx sink of each port is its scan lockup latch, on the falling
edge. The rx insertion rose most on P2 and P3, by 0.27 and 0.23 ns. Which
part of each clock's wiring was lost was not traced net by net; the
partition's own ``rx_clk`` and the outputs of the rx0, rx1 and rx2 clock pad
repeaters are among the nets that were cut. Every port stays within the
specification's limit of 3.5 ns, though rx2 and rx3 are over the 2.7 ns
that its budget planned. Every other clock target (core_clk insertion
5.883 ns, the region and domain skews, the trunk spread, the gated share)
and the worst flat slacks (functional setup +0.039 ns slow, hold +0.032 ns
fast) are unchanged.

Sign-off reads the layout with a netlist and parasitics of its own. Its
timing logs of the release run hold no warning of a SPEF name that was not
found, and its figures stand as recorded. The partition's timing views were
written by OpenROAD on the database, which holds the diodes.

``make views`` with these scripts, in a clone of ``0221866`` on release
2.2's build, wrote 30 files with ``CLOCK PASS``; the manifest names
``scripts/write_netlist.tcl`` as the source of both netlists.
