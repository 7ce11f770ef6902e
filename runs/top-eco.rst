Chip ECO that routes only what it changed
=========================================

The chip's ECO at commit ``64f21d3`` sized and buffered cells on the routed
database's extraction and then routed the whole top again
(`top sign-off <top-signoff.rst>`_). The new routes differed from those that
it had sized on: ``wire2437/X`` came out at 332 fF against 300 fF in shift
mode, the readout region's clock lost its balance (0.532 ns against 0.5 ns
at the slow corner) and one antenna net was left (``net2459``, Metal2 ratio
244.5 against 200) after five rounds of diodes.

Causes
------

- Routing changed nets alone had stopped with DRT-0206 in an earlier
  attempt. The nets of cells that the ECO had resized in place kept their
  old wires, whose ends then missed the new pins. A resized cell now counts
  as a change of every net on it.
- The diodes did not protect ``wire934/A``. The router reached each diode
  beside the gate from its own Metal2 track and joined it to the net on
  Metal3, so that while Metal2 is etched the diode is not connected to the
  gate, and the rule gives it no credit at the Metal2 step.
- The readout region was balanced on placement estimates in the tree stage,
  and its clock nets were routed again in the ECO.

Fix
---

The ECO works in rounds on the routed database
(``flow/banister_hist/targets.mk``):

1. Extract both corners from the database that the last round routed.
2. Put a buffer beside every gate over the antenna rule, the smallest whose
   input brings the ratio under 80% of the limit
   (``flow/banister_hist/eco_antennas.tcl``).
3. Balance the readout region's clock on the slow corner's extraction
   (``flow/banister_hist/eco_clock.tcl``).
4. Repair slew, load and setup at the slow corner, then hold at each corner
   in each mode (``flow/banister_hist/eco_repair.tcl``). Cells that keep
   their master are locked while new and resized cells are legalized.
5. Route only the nets whose pins, masters, places or orientations changed
   (``flow/banister_hist/eco_route.tcl``). Every other wire is written as
   FIXED during the routing, clock nets included, and checked afterwards to
   be exactly as before. When a violation is left after four iterations that
   only a held wire could clear, the held nets that it names are released
   and the attempt is repeated with them.

The rounds end with the first round that makes no edit. Later rounds repair
to half the first round's margins, so that a path that the first round
repaired and its neighbours moved a little makes no edit again. The new
nets in a repair run are estimated from placement, and the routed ones keep
their extraction.

Three faults of the tools were met on the way. A pin swap in setup repair
on a routed database crashed in the global router's net callback (signal
11 in SwapPinsMove), so setup repair swaps no pins. Hold repair at the slow
corner stopped (RSZ-3009) where it tried to buffer a pad's output ahead of
its fixed repeater, so each pad's net to its repeater is do-not-touch. A
diode that a later round added for a gate took the name of an earlier one
and stopped the routing run, so the names are numbered.

First full build
----------------

Commit ``1b1d2c2``, on the rebuilt partition
(`partition rebuild <partition-rebuild.rst>`_), 8 threads. The rounds did
not settle:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Where
     - Nets kept, rerouted
   * - 1
     - 17
     - fast hold 5, slow slew, load and setup 9, readout clock 3
     - 6234, 64 (3 released after the first attempt)
   * - 2
     - 12
     - antenna buffers 12
     - 6287, 23
   * - 3
     - 12
     - antenna 1, fast hold 6, readout clock 5
     - 6299, 23
   * - 4
     - 3
     - antenna buffers 3, all on readout clock nets
     - 6321
   * - 5
     - 21
     - fast hold 13, readout clock 8
     - 6306

Each round's routing left antenna violations at the inputs of the readout
clock's delay cells (``sg13g2_dlygate4sd*``, 0.109 um² of gate), whose
buffers moved the region by a few tens of picoseconds and pushed it past the
0.35 ns at which later rounds balanced it again, and the new delay cells
moved hold at the fast corner. The run was stopped in round 6.

Later rounds now balance the clock only past 0.40 ns, and the stage ends
with its sixth round in any case: edits still found then are left undone
and listed, so that the database that the stage writes is the one that its
last extraction and checks describe.

Second full build
-----------------

Commit ``c977165``, the same route stage. The rounds settled:

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - Where
     - Nets kept, rerouted
   * - 1
     - 17
     - fast hold 5, slow slew, load and setup 9, readout clock 3
     - 6234, 64 (3 released after the first attempt)
   * - 2
     - 12
     - antenna buffers 12, on partition output nets at new hold buffers
     - 6287, 23
   * - 3
     - 1
     - antenna buffer 1 (readout clock at 0.352 ns, under the 0.40 ns trigger)
     - 6309, 2
   * - 4
     - 0
     - 
     - 

Every routing that completed left every kept wire as it was before
(``ECO: all ... kept wires match the reference``). The readout region read
0.351 ns on the top's own extraction in the last round, and 0.362 ns in the
flat clock report (`chip sign-off <chip-signoff.rst>`_), whose electrical
and antenna checks pass on this database.
