Pad repeaters and the rx pad nets
=================================

The chip's sign-off at commit ``64f21d3`` (`top sign-off <top-signoff.rst>`_)
found four rx2 pad pins over the 1.2 ns slew limit at the slow corner and
two over their 512 fF load limit, the worst ``rx2_data0`` at 1.674 ns and
603.5 fF. The east edge lists, from the north, a supply pair and then the
rx2 group, so most of rx2's pads sit beside P1, and P2's rx pins face the
channel between P1 and P2, about 880 um west of the east lane. The pads
drove routes of 1.9 to 2.5 mm.

Cause
-----

Two things made the routes long. The first is the floorplan itself: the
one hardened partition has its rx pins in the middle of its north edge, and
the pads of a port spread over 1.6 mm of the die edge. The second is the
antenna diode that the route stage puts beside every partition input
(``flow/banister_hist/partition_antennas.tcl``). It took the row nearest
the pin. P2's pins face a channel without rows, so their diodes went about
800 um west into the top's own region while the nets come from the east,
and the 15 um north lane had no rows, so P1's diodes went to the east lane.
The routes ran through the diodes, which added up to 1.6 mm to a net. On a
preview build with repeaters on the east pads alone, the routed
``rx1_data3`` net ran 1.46 mm (476 um of Metal3, 905 um of Metal5) from a
pad 600 um west of its pin, through a diode in the east lane, and read
408.5 fF and 1.117 ns, within 7% of the slew limit.

Fix
---

- Every rx input pad, on both edges, drives one fixed ``sg13g2_buf_8`` in
  the lane beside it (``flow/banister_hist/pad_repeaters.tcl``). The north
  lane is widened from 15 um to 90.6 um, like the east lane, so that it has
  rows for them. Each pad's net to its repeater is marked do-not-touch, so
  that hold repair buffers after the repeater. Before that, hold repair at
  the slow corner stopped on ``rx2_frame`` (RSZ-3009, -0.010 ns) when it
  tried to buffer the pad's output ahead of the fixed repeater.
- Each partition input's diode goes to the row that adds the least detour on
  the way to the net's driver.
- The floorplan options and the figures of one placement are compared in the
  specification, section "Pad repeaters".

Global routing, one placement
-----------------------------

``scripts/pad_load_report.tcl`` on one placed chip, slow corner, once as
placed and once with the repeaters taken out and each pad joined to its
route again. The partition's views here came from its tree stage. The four
worst pad nets without repeaters:

.. list-table::
   :header-rows: 1

   * - Pad
     - Load without (fF)
     - Slew without (ns)
     - Load with (fF)
     - Slew with (ns)
     - Repeater's load (fF)
   * - ``rx3_clk``
     - 444.7
     - 1.138
     - 21.3
     - 0.199
     - 434.9
   * - ``rx3_data4``
     - 439.2
     - 1.037
     - 21.1
     - 0.199
     - 429.1
   * - ``rx3_data5``
     - 402.4
     - 0.988
     - 21.4
     - 0.200
     - 391.7
   * - ``rx3_data6``
     - 386.5
     - 0.975
     - 20.8
     - 0.199
     - 376.3

Global routing underestimates these nets: ``rx2_data0`` read 280.0 fF here
without its repeater and 603.5 fF routed and extracted in the earlier
sign-off, since the diode detours appear only once the diodes are placed in
the route stage.

Routed chip
-----------

The chip of the `chip ECO <top-eco.rst>`_ build, routed and extracted at the
slow corner (``scripts/pad_load_report.tcl`` with ``PAD_REPORT_SPEF`` on the
ECO's last database and its extraction). The limits are 512 fF and 1.2 ns
at a pad's ``p2c``, and 2.5 ns at a partition's rx pin:

.. list-table::
   :header-rows: 1

   * - Net
     - Pad load (fF)
     - Pad slew (ns)
     - Repeater's load (fF)
     - Slew at the rx pin (ns)
   * - ``rx2_data0`` (before, `top sign-off <top-signoff.rst>`_)
     - 603.5
     - 1.674
     - 
     - 
   * - ``rx2_data0``
     - 13.7
     - 0.189
     - 373.5
     - 0.606
   * - ``rx3_data5``, the largest repeater load
     - 13.9
     - 0.189
     - 526.5
     - 0.798
   * - ``rx3_data3``, the slowest rx pin
     - 13.8
     - 0.189
     - 518.3
     - 0.849
   * - ``rx1_data3`` (1.117 ns with east repeaters only)
     - 13.9
     - 0.189
     - 155.7
     - 0.159
   * - ``test_mode``, the largest load of any input pad
     - 107.9
     - 0.356
     - 
     - 0.272

Every rx pad now drives 13.7 to 14.0 fF with a slew of 0.189 to 0.190 ns,
and no input pad drives more than 107.9 fF or 0.356 ns, 79% and 70% under
its limits. The earlier sign-off's report listed only its worst pin by
name, so the three other pad nets that missed then have no routed figure
here. Sign-off's electrical check on this chip is in the `chip sign-off
<chip-signoff.rst>`_ record.
