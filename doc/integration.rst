Banister-HIST integration notes
===============================

Banister-HIST takes four front-end links and builds a hit and ToT histogram
per pixel for each of them. On a board or test stand you give it a 115 MHz
core clock, a reset, the four links with their forwarded clocks and an SPI
master, and you capture its 16-bit output port with the forwarded output
clock. The pins, registers and formats are specified in the Banister-HIST
interface.

Supplies and pins
-----------------

The core runs from 1.2 V and the pad ring from 3.3 V. The chip is timed from
1.08 V to 1.32 V on the core and 3.0 V to 3.6 V on the ring, between -40 C
and 125 C. Inputs are sg13g2_IOPadIn cells and outputs sg13g2_IOPadOut16mA
cells, timed into board loads of 10 pF. The die is 4.365 mm square. Connect
every supply pad. The ring pairs on the south edge serve the output drivers.

Pinout
------

The table lists every pad of the routed chip. Each edge is numbered as the pad
ring is placed, the north and south edges from the west and the east and west
edges from the north. The coordinates are the centre of the pad cell, in um
from the lower left corner of the die. The bond pad lies on the same centre
line outside the cell, and the chip's LEF view gives its opening on TopMetal2.
The clock domain is the clock that the constraints time the pin against in
functional mode, or in scan shift where the pin carries data only then. An
``async`` pin is synchronized inside the chip and a ``static`` pin must be held
for a whole test or for functional use.

The table is generated from the routed database by ``scripts/pinout.sh``
(``make pinout``). ``make views`` generates it again and stops if it differs
from this one, so a change of the pads must come with the new table.

.. include:: pinout.rst

Power-up and reset
------------------

1. Hold ``rst_n`` low, and ``test_mode`` and ``scan_en`` low, while the
   supplies come up. The reset acts asynchronously and needs no clock.
2. Start ``core_clk``, then release ``rst_n``. The release may be
   asynchronous, because the chip synchronizes it. ``out_clk`` starts to
   toggle and every region leaves reset on the same core cycle.
3. Wait for ``STATUS.READY`` to read 0xF. The chip first writes zero to all
   16 histogram banks, which takes at most 600 core cycles (5.2 us). Headers
   that arrive before a port is ready are ignored and not counted, and a
   readout waits until the banks are clear.
4. Read ``ID`` (0xBA41) to check the SPI connection.

A later ``rst_n`` ends any readout in progress and clears the histograms
again. To reset one input port alone, set and then clear its
``CONTROL.PORT_RESET`` bit. This discards the event in progress and keeps the
histograms.

Clocks
------

``core_clk`` must run at up to 115 MHz (8.695 ns). The timing constraints
reserve 3% of each period as setup uncertainty, 0.261 ns for ``core_clk``
and 0.300 ns for an rx clock, and the jitter of your clock source must fit
within it.

Each ``rx{i}_clk`` runs at up to 100 MHz and must run continuously while its
port is enabled and while the port leaves reset. A stopped clock would hold
back the last word of an event or keep the port from opening, because the
port writes a word one clock edge after capturing it and opens only after its
ready flag has crossed into the rx domain. Send idle words with ``frame`` low between events. Data and frame
must change 1.0 ns to 4.5 ns after ``rx{i}_clk`` rises at the pins. For a
port that you do not use, tie its clock, data and frame low and leave its
``PORT_ENABLE`` bit clear.

Because the SPI pins are sampled by ``core_clk``, ``spi_sclk`` may run at up
to 12 MHz with each high and low phase at least 40 ns long, and ``spi_cs_n``
must stay high for at least 100 ns between transfers. ``spi_miso`` changes
up to 40 ns after the falling edge of ``spi_sclk``. At 12 MHz this leaves less
than 2 ns before the next rising edge for board delay and the master's setup
time. If your master needs more, run ``spi_sclk`` slower, for example at
10 MHz, which leaves 10 ns.

Running a scan step
-------------------

1. Write ``WINDOW{i}`` (0x08 + i) with the first region of each port's
   window, and ``SCAN_STEP`` (0x05) with the step number.
2. Clear ``EVENTS{i}``, ``DROPS{i}`` and ``SKIPS{i}`` (0x10 to 0x1B) by
   writing to them, if you want counts for this step alone.
3. Set the ``CONTROL.PORT_ENABLE`` bits of the ports in use, with
   ``PORT_RESET`` clear (0x000F in ``CONTROL`` for all four).
4. Run the traffic. Each event's header must give the record count and the
   payload word count, and the last payload word is padded with zeros.
   Events of eight full records reach at least 2000 histogrammed hits per
   1000 core cycles on every port. Shorter events cannot, because the link
   itself limits them (see the Banister-HIST specification, section
   "Throughput").
5. Stop the traffic and clear ``PORT_ENABLE``. A cleared bit takes effect at
   the next header, after the event in progress is completed. Wait until the
   ports have drained. With clock gating allowed, ``STATUS`` bits [7:4] read
   0 once every partition is idle. Otherwise wait 1 us, which is ample for
   the 16 words and the few records that a port can hold.
6. Write 1 to ``READOUT.START`` (0x03) and capture the output port until the
   trailer. A readout takes 142 us for empty histograms and up to 570 us
   when every pixel has hits. ``READOUT.BUSY`` falls after the trailer's
   last beat.
7. Read ``EVENTS{i}``, ``DROPS{i}`` and ``SKIPS{i}``. ``DROPS`` must be 0 for
   a complete step, and the trailer's record count must equal the number of
   pixel records that you captured.

The readout has cleared the histograms, and the next step starts again at
step 1.

Output port capture
-------------------

Sample ``out_data`` and ``out_valid`` on the rising edge of ``out_clk``
(57.5 MHz). At the pins the data changes 4.35 ns after ``out_clk`` rises, is
valid at least 7.0 ns before the next rising edge and stays at least 1.5 ns
after it. Your receiver's setup and hold times, together with the skew
between the ``out_clk`` and data traces on the board, must fit within those
figures. Route the 18 traces with matched lengths. The load on each pin
must not exceed 10 pF.

A record is four beats, most significant first, each with ``out_valid``
high. The first valid beat after ``READOUT.START`` begins a record, and you
can count beats modulo four from there. A trailer (type 0xF) ends the readout and
carries ``SCAN_STEP`` and the number of pixel records. ``out_data`` is zero
while ``out_valid`` is low.

Clock gating
------------

Each partition and the readout region has its own clock gate.
``GATE_ENABLE`` (0x02) resets to 0x1F, which allows all five regions to stop
their clocks when idle. Gating costs no data and no transfer, and a request
to a stopped region waits two core cycles. Clear a bit to keep that region's
clock running, for example to measure power without gating. The status
counters and the SPI front end run on an ungated clock and work with any
setting. ``STATUS`` bits [8:4] show which region clocks run. Bit 8 (the
readout region) reads 1, since the SPI read itself wakes that region.

Scan test
---------

Tie ``test_mode`` and ``scan_en`` low in functional use. For scan test,
drive ``test_mode`` high. Every rx tree and both divided clocks then take
``core_clk``, and every reset network takes the ``rst_n`` pin, which you must
hold high while shifting so that no register is reset. ``scan_en`` high
shifts the chains and holds every clock gate open. Shift at up to 25 MHz on
``core_clk``. The rx clock pins are not used in scan test.

There are four chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs
through a quarter of the top's registers and then through partition k.
A lockup latch sits wherever a chain passes from one clock tree to another,
which lets the chains shift with the normal skew between the trees. The
hand-off views list each chain with its length beside the netlists.

Hand-off views
--------------

``make views`` collects the views of both levels from their routed databases
into ``build/views``. It builds no stage of the flow. It reads the results of
the partition's final, fill and abstract stages and of the chip's final and
seal stages, and it stops when the stamp of any of them is missing for your
checkout, because the views would then come from other sources. It first
checks the pinout against the table above. ``manifest.tsv`` in the folder
gives each file's size and SHA-256, the stage that made it with its stamp,
the file or script it comes from, and the commit. In the file names, LEVEL
is ``hist_partition`` or ``banister_hist`` and MODE is ``func`` or
``shift``.

=============  ===========================================  ====================================
View           Files                                        Content
=============  ===========================================  ====================================
GDS            ``gds/banister_hist.gds``                    the chip with the partitions
                                                            merged, the pad ring, the kit's
                                                            seal ring and fill on every layer
                                                            from Activ to TopMetal2
                                                            (``make seal-banister_hist``)
GDS            ``gds/hist_partition.gds``                   the partition with its own fill
                                                            up to TopMetal1
                                                            (``make fill-hist_partition``),
                                                            since the chip's TopMetal2 straps
                                                            run over it
LEF            ``lef/hist_partition.lef``                   the partition's abstract, as the
                                                            top reads it
LEF            ``lef/banister_hist.lef``                    the chip's outline with its 110
                                                            ports at their bond pad openings
                                                            on TopMetal2, and one blockage a
                                                            layer
Liberty        ``lib/hist_partition_{slow,typ,fast}.lib``   the partition's timing model at
                                                            each corner, each written in a
                                                            session of its own
Netlist        ``netlist/LEVEL.v``                          the final netlist of each level,
                                                            with its scan chains
Netlist        ``netlist/scan_chains.txt``                  each chain with its scan flops,
                                                            lockup latches and shift cycles
SPEF           ``spef/LEVEL_{slow,typ,fast}.spef``          each level's own nets at each
                                                            corner, from the extraction that
                                                            the flat timing and the clock
                                                            report read
SDC            ``sdc/LEVEL.MODE.CORNER.sdc``                each level's constraints in the
                                                            ``func`` and ``shift`` modes, at
                                                            each corner
Clock report   ``clock/clock_report.txt``                   the per-region clock figures
                                                            below
Pinout         ``pinout.rst``                               the table above, from the routed
                                                            chip
=============  ===========================================  ====================================

The chip's SPEF holds the top's own nets. For a flat analysis you read the
partition's SPEF once for each instance, under its path (``u_partition0`` to
``u_partition3``). The SDC files are written by ``write_sdc`` from the
committed constraints on the routed database, with propagated clocks, so
that they stand alone. The reasons for the timing exceptions are given in the
committed constraints. The partition's port budgets count from the register
clock pin at the mean clock arrival of its tree, which is chosen at each
corner, so its files differ by that pin. The chip's files are the same at
every corner.

No Liberty view of the chip is made. ``write_timing_model`` writes no timing
arc for ``out_data`` and ``out_valid``, which are launched by ``out_div_clk``
inside the chip and timed against ``out_clk``, a clock generated on an output
port. A Liberty cell cannot describe such a clock, and a view without the
output port's arcs would leave those pins unchecked wherever it was used. The
chip is the whole part, mounted on a board rather than placed in another
design, so its pin timing is given in the Banister-HIST interface instead.

The clock report (``scripts/clock_report.sh``, also run by
``make own-checks``) is taken from both levels' routed databases, read flat
with the parasitics above, at the slow and the fast corner. Its sinks are
every flip-flop and SRAM clock pin, on the gated subtrees and on the ungated
branches alike. For each region it gives the earliest and latest insertion
delay, the skew, and the sinks on the gated and ungated branches. It then
gives the trunk latency at the gated and ungated gate of each region and the
spread of the five gated ones, each rx tree with the partition that it
clocks, and the share of ``core_clk`` registers behind a regional gate, for
each region and for the chip. Each target is judged at its worse corner. The
report fails when a section or a target cannot be computed at either corner.
A missed target does not stop ``make views``, which writes the report's
verdict into the manifest.

==============================================  ====================  ======================
Figure                                          For                   Limit
==============================================  ====================  ======================
core_clk insertion delay, pad to each sink      each region           at most 5.9 ns
core_clk skew within the region                 each region           at most 0.5 ns
Trunk latency, pad to the regional gate         each region, and the  spread within 0.3 ns
                                                spread over all five
core_clk skew across the domain                 the chip              at most 0.8 ns
rx_clk insertion delay and skew                 each port             at most 3.5 and 0.5 ns
core_clk registers behind a regional gate       the chip              at least 90%
==============================================  ====================  ======================
