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

1. Hold ``rst_n`` low, and ``test_mode`` and ``scan_en`` low, while the core
   and ring supplies come up. The reset acts asynchronously and needs no
   clock. No order between the two supplies was analysed for this chip, so
   keep ``rst_n`` low until both are within their ranges.
2. Start ``core_clk`` and the rx clocks of the ports that you use, then
   release ``rst_n``. The release may be asynchronous, because the chip
   synchronizes it. Each link must restart at an event boundary with
   ``rst_n``: an event in progress when ``rst_n`` rises must carry no frame
   bit in the rest of its payload.
3. Wait for ``STATUS.READY`` to read 0xF. The chip first writes zero to all
   16 histogram banks, which takes at most 600 core cycles (5.2 us, the
   Banister-HIST interface, section "Histograms"). Headers that arrive
   before a port is ready are ignored and not counted, and a readout waits
   until the banks are clear.
4. Read ``ID`` (0xBA41) to check the SPI connection.

The release of ``rst_n`` passes through these synchronizers (the
Banister-HIST specification, section "Resets"):

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Reset
     - Synchronized by
     - Released
   * - ``core_rst_n``
     - two registers on ``core_clk`` in the top
     - on the second ``core_clk`` rising edge after ``rst_n`` rises
   * - core reset of each region (P0 to P3, readout region)
     - ``core_rst_n``, registered twice more in the region
     - on the fourth edge, the same edge in all five regions
   * - rx side of port i
     - two registers on ``rx{i}_clk``
     - on the second ``rx{i}_clk`` rising edge
   * - FIFO write side of port i
     - the port's ready flag, passed through two registers on ``rx{i}_clk``
     - at the first header after the flag has crossed

Each synchronizer can take one edge more when its first register samples
the release while it changes. A port whose rx clock starts after the release
stays in reset until that clock has given two edges, so you can start the rx
clocks in any order against ``rst_n``. A link must not start its first event
before the fourth edge of its rx clock after the release, counted from the
clock's start when it starts later (see "Known limitations").

The pins behave as follows during and after reset (the Banister-HIST
interface, sections "Resets" and "SPI register port"):

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Pin
     - While ``rst_n`` is low
     - After the release
   * - ``out_clk``
     - low
     - toggles at half the core clock; first rises on the fifth
       ``core_clk`` edge after ``rst_n`` rises (the sixth when the
       synchronizer resolves late)
   * - ``out_valid``, ``out_data``
     - low and zero
     - low and zero until a readout sends a record
   * - ``spi_miso``
     - low, cleared asynchronously
     - low while ``spi_cs_n`` is high
   * - SPI port
     - ignores transfers
     - accepts a transfer that starts 100 ns after ``rst_n`` rises
   * - input ports
     - ignore every word
     - accept headers once ``READY`` and ``PORT_ENABLE`` are set

A later ``rst_n`` ends any readout in progress and clears the histograms
again. To reset one input port alone, set and then clear its
``CONTROL.PORT_RESET`` bit. This discards the event in progress and keeps the
histograms.

Clocks
------

============================  ======================  =========  ======  ===========  ===========  =========================================
Clock                         Pin                     Frequency  Period  Setup        Hold         Constraint file
                                                      (MHz)      (ns)    uncertainty  uncertainty
                                                                         (ns)         (ns)
============================  ======================  =========  ======  ===========  ===========  =========================================
``core_clk``                  ``core_clk``            115        8.695   0.261        0.05         ``constraints/banister_hist.sdc``
``rx0_clk`` to ``rx3_clk``    ``rx{i}_clk``           100        10.0    0.300        0.05         ``constraints/banister_hist.sdc``
``out_clk``                   ``out_clk`` (output)    57.5       17.39   0.522        0.05         ``constraints/banister_hist.sdc``
``core_clk`` in scan shift    ``core_clk``            25         40.0    1.2          0.05         ``constraints/banister_hist.shift.sdc``
============================  ======================  =========  ======  ===========  ===========  =========================================

The rx clocks are asynchronous to ``core_clk`` and to each other, and
``out_clk`` is made on the chip from ``core_clk``. The constraints have no
jitter term of their own. The setup uncertainty, 3% of each period, is the
whole allowance for the period jitter of your clock sources. No period of
``core_clk`` may therefore be shorter than 8.695 - 0.261 = 8.434 ns, and no
period of an rx clock shorter than 9.700 ns. If your source jitters more,
lower its frequency by the excess. Sign-off found +0.060 ns of setup slack
beyond the uncertainty in the partition and flat timing +0.059 ns across
the chip (functional mode, slow corner, ``runs/release-2.3.rst``). Do not count on it for jitter, because it is
the slack of one routed database at one corner.

The constraints take ``core_clk`` with a 50% duty cycle. Every register of
the chip takes the rising edge of ``core_clk``, the output registers and the
divider of ``out_clk`` among them, so the duty cycle of ``core_clk`` does not
enter the output port's timing (release 2.0). In releases 1.0 and 1.1 the
output registers were clocked from its falling edge, and a duty-cycle error
moved ``out_data`` against ``out_clk`` by the same amount.

Each ``rx{i}_clk`` runs at up to 100 MHz and must run continuously while its
port is enabled and while the port leaves reset. A stopped clock would hold
back the last word of an event or keep the port from opening, because the
port writes a word one clock edge after capturing it and opens only after its
ready flag has crossed into the rx domain. Send idle words with ``frame`` low
between events. For a port that you do not use, tie its clock, data and
frame low and leave its ``PORT_ENABLE`` bit clear.

Input port timing
-----------------

Data and frame of port i are captured on the rising edge of ``rx{i}_clk``.
The constraints time them against that clock at the chip pins
(``constraints/banister_hist.sdc``):

==============================================================  ==========  ===========================
Figure                                                          Value (ns)  From
==============================================================  ==========  ===========================
Period of ``rx{i}_clk``                                         10.0        ``create_clock``
Earliest change of data and frame after ``rx{i}_clk`` rises     1.0         ``set_input_delay -min``
Latest change of data and frame after ``rx{i}_clk`` rises       4.5         ``set_input_delay -max``
Setup at the pins before the capturing edge                     5.5         10.0 - 4.5
Hold at the pins after the capturing edge                       1.0         ``set_input_delay -min``
Share of the setup window kept for clock jitter                 0.300       ``set_clock_uncertainty``
==============================================================  ==========  ===========================

Your front end and board together must keep every change of data and frame
between 1.0 and 4.5 ns after the rx clock rises, measured at the chip pins.
That window holds the spread of the sender's clock-to-output and the skew
between the clock trace and its 17 data and frame traces. For example, a
sender that launches on the rising edge with 1.5 to 3.0 ns of clock-to-output
meets it with up to 0.5 ns of trace skew either way, and a sender that
launches on the falling edge (5.0 ns) does not. Each partition pads its own
rx inputs for the 1.0 ns of hold (the Banister-HIST design review, DR-9), so
the board needs no delay of its own. Sign-off holds the constraints to these
figures (sdc check) and met setup and hold with them at both corners (slack
check, 39 of 39 items, ``runs/fifth-clean-run.rst``), with every pad net
inside its load and slew limits (electrical check).

SPI timing
----------

The SPI port is mode 0. ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes after the falling edge. The constraints
treat none of the SPI pins as a clock. Each input passes a two-register
synchronizer on ``core_clk``, and ``constraints/banister_hist.sdc`` bounds the
route from the pin to it to one core period (8.695 ns) with no hold check.
The timing at the pins therefore follows from the core clock:

================================================================  ===================  ==========================================
Figure                                                            Value                From
================================================================  ===================  ==========================================
``spi_sclk`` frequency                                            at most 12 MHz       interface, "SPI register port"
``spi_sclk`` high phase and low phase                             at least 40 ns each  interface, "SPI register port"
``spi_mosi`` and ``spi_cs_n`` setup before ``spi_sclk`` rises     at least 8.7 ns      one core period of route bound
``spi_mosi`` and ``spi_cs_n`` hold after ``spi_sclk`` rises       at least 26.1 ns     three core periods, see below
``spi_cs_n`` high between transfers                               at least 100 ns      interface, "SPI register port"
``spi_miso`` change after ``spi_sclk`` falls                      at most 40 ns        interface, "SPI register port"
First transfer after ``rst_n`` rises                              100 ns               interface, "SPI register port"
================================================================  ===================  ==========================================

The chip reads ``spi_mosi`` and ``spi_cs_n`` on the core edge at which its
synchronizer first sees ``spi_sclk`` high. That edge comes up to one core
period after the rising edge at the pin, or two when the first register
resolves late, and the routes of two pins can differ by up to the bound of
one period. The hold figure is the sum of these three periods, and it applies
to ``spi_cs_n`` after the 24th rising edge of a transfer. A mode 0 master that
changes ``spi_mosi`` on the falling edge keeps it stable for at least 40 ns on
either side of the rising edge, which covers both figures.

``spi_miso`` changes up to 4 core cycles and the pad delay after the falling
edge of ``spi_sclk``. At 12 MHz this leaves less than 2 ns before the next
rising edge for board delay and the master's setup time. If your master needs
more, run ``spi_sclk`` slower, for example at 10 MHz, which leaves 10 ns.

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
   1000 core cycles on every port (2099 on the lowest port in the
   testbench's ``workload`` run, ``runs/signoff.csv``). Shorter events
   cannot, because the link itself limits them (see the Banister-HIST
   specification, section "Throughput").
5. Stop the traffic and clear ``PORT_ENABLE``. A cleared bit takes effect at
   the next header, after the event in progress is completed. Wait until the
   ports have drained. With clock gating allowed, ``STATUS`` bits [7:4] read
   0 once every partition is idle. Otherwise wait 1 us, which is ample for
   the 16 words and the few records that a port can hold.
6. Write 1 to ``READOUT.START`` (0x03) and capture the output port until the
   trailer. From the 24th rising edge of the ``START`` write to the
   trailer's last beat, an empty readout takes 20,497 core cycles
   (178.2 us) with the reset value of ``GATE_ENABLE`` and 18,448 core cycles
   (160.4 us) with ``GATE_ENABLE`` 0, and a readout of 8192 non-zero words
   takes 65,561 to 65,562 core cycles (570.1 us), as measured in the
   testbench on the RTL. A partition answers 7 core cycles after it accepts
   a read-and-clear, and the engine sends the next one to that partition 9
   cycles after the last, or 10 when the partition's clock stops between
   them, so the 2048 words of each partition take 18,432 or up to 20,480
   core cycles. Every non-zero word adds a record of 8 core cycles at the
   output port, 65,536 for all 8192 (the Banister-HIST specification,
   section "Readout"). ``READOUT.BUSY`` falls after the trailer's last
   beat.
7. Read ``EVENTS{i}``, ``DROPS{i}`` and ``SKIPS{i}``. ``DROPS`` must be 0 for
   a complete step, and the trailer's record count must equal the number of
   pixel records that you captured.

The readout has cleared the histograms, and the next step starts again at
step 1.

Output port capture
-------------------

Sample ``out_data`` and ``out_valid`` on the rising edge of ``out_clk``.
The constraints time the output port against ``out_clk`` at its own pin
(``constraints/banister_hist.sdc``):

=========================================================  ===================  =================================================
Figure                                                     Value                From
=========================================================  ===================  =================================================
``out_clk``                                                57.5 MHz, 17.39 ns   ``create_generated_clock``, ``core_clk`` / 2
Data change after ``out_clk`` falls, nominal               0 ns                 the same ``core_clk`` edge, specification, "Clocks"
Data change before the next rising edge, nominal           8.695 ns             one core period
Data valid before the next rising edge of ``out_clk``      at least 7.0 ns      ``set_output_delay -max 7.0``
Data held after the rising edge of ``out_clk``             at least 1.5 ns      ``set_output_delay -min -1.5``
Load on each output pin                                    at most 10 pF        ``set_load 10.0``
Output pads                                                sg13g2_IOPadOut16mA  pinout above
=========================================================  ===================  =================================================

Your receiver's setup time, together with any lag of the data traces behind
the ``out_clk`` trace, must fit within 7.0 ns. Its hold time, together with
any lag of the ``out_clk`` trace behind the data, must fit within 1.5 ns.
Because ``out_clk`` leaves through the same pad type into the same load as the
data, these budgets include the pad delays. Route the 18 traces with matched
lengths. A load above 10 pF slows the pads beyond what sign-off timed.
Sign-off met setup and hold with these budgets at every corner (slack
check, 39 of 39 items, ``runs/release-2.3.rst``). Flat timing of that chip
gives at least +2.511 ns of setup on every output at the slow corner and
+1.521 ns at the fast corner, and at least +3.673 ns of hold.

A record is four beats, most significant first, each with ``out_valid``
high. The first valid beat after ``READOUT.START`` begins a record, and you
can count beats modulo four from there. A trailer (type 0xF) ends the readout and
carries ``SCAN_STEP`` and the number of pixel records. ``out_data`` is zero
while ``out_valid`` is low.

Clock gating
------------

Each partition and the readout region has its own clock gate.
``GATE_ENABLE`` (0x02) resets to 0x1F, which allows all five regions to stop
their clocks when idle. Gating costs no data and no transfer. A
read-and-clear to a partition whose clock is stopped is accepted on the
second core edge after ``ro_req_valid`` rises, one cycle later than with its
clock running. Clear a bit to keep that region's
clock running, for example to measure power without gating. The status
counters and the SPI front end run on an ungated clock and work with any
setting. ``STATUS`` bits [8:4] show which region clocks run. Bit 8 (the
readout region) reads 1, since the SPI read itself wakes that region.

Scan test
---------

Tie ``test_mode`` and ``scan_en`` low in functional use. To shift the
chains, set the pins as ``constraints/banister_hist.shift.sdc`` assumes:

==================================================  ==========================================================
Pin                                                 While shifting
==================================================  ==========================================================
``test_mode``, ``scan_en``                          high
``rst_n``                                           high
``core_clk``                                        the shift clock, at most 25 MHz (40 ns)
``rx{i}_clk``, ``rx{i}_data``, ``rx{i}_frame``      low
``scan_in[k]``                                      the next bit, changing 0 to 20 ns after ``core_clk`` rises
``scan_out[k]``                                     valid from 20 ns after ``core_clk`` rises until the next
                                                    rising edge
==================================================  ==========================================================

With ``test_mode`` high, every rx tree and ``out_clk`` take ``core_clk``, and every reset network takes the ``rst_n`` pin, which must
stay high so that no register is reset. ``scan_en`` high shifts the chains
and holds every clock gate open. The ``scan_in`` figures come from the input
delays of 0 and 20 ns and the ``scan_out`` figures from the output delays of
0 and 20 ns in that file, all against ``core_clk``.

``scan_out[k]`` is 0 whenever ``test_mode`` is low: an AND with
``test_mode`` sits before each pad, and the functional constraints hold the
pins constant by case analysis. Raise ``test_mode`` at least 20 ns before the
first shift edge. After the test, hold ``rst_n`` low before functional use,
because every register keeps what was shifted in. In release 1.0,
``scan_out[k]`` followed the last register of chain k in functional use.

There are four chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs
through a quarter of the top's registers and then through partition k. A
lockup latch sits wherever a chain passes from one clock tree to another,
which lets the chains shift with the normal skew between the trees.
``netlist/scan_chains.txt`` in the hand-off views lists each chain with its
scan flops, lockup latches, shift cycles, whether it inverts, and its route,
as ``tests/scan_shift_netlist.py`` traces them in the final netlists. No run
record of this release gives the lengths, so take them from that file of
your views. A bit that you apply to ``scan_in[k]`` before a rising edge
appears at ``scan_out[k]`` after as many rising edges as the chain's shift
cycles, inverted where the list says so.

The scan shift simulation shifted alternating and random patterns through
every chain of both levels on the final netlists and passed (7 of 7 runs,
``runs/fifth-clean-run.rst``). The constraints time two modes, ``func`` and
``shift``. A capture cycle with ``test_mode`` high and ``scan_en`` low is
neither a mode of the constraints nor simulated on the netlists, and no test
patterns are made for the chip.

Releases
--------

Release 2.3 (commit ``6879970``) is release 2.2's RTL with an antenna diode
beside every non-clock input pin of the partition, inside it. On release
2.2's chip the first gates behind the south pins of P1 to P3 had antenna
ratios up to 1802 against 200 when read layer by layer, which sign-off does
not see (``runs/antenna-layers.rst``). The pins, the pinout, the die and
every pin's timing budget are unchanged. The hand-off netlists now keep the
antenna diodes, so that they match the SPEF views. Its clean run is recorded
in ``runs/release-2.3.rst``: the partition is signed off, and the chip is
open on the 'tool:' routing row alone.

Release 2.2 (commit ``4e4d483``) mends three faults of release 2.1. A port
soft reset no longer lets the rest of an event, or of an event whose header
arrives during the reset, start events after the release (the
Banister-HIST interface, section "Resets"). The rx FIFO's read pointer
assertion holds across a soft reset. The channels between the partitions
are at most 50 um (49.92 and 49.14 um), so P0 sits 0.48 um further east and
P2 and P3 3.78 and 7.56 um further north. The pins, the pinout, the die and
every pin's timing budget are those of release 2.1. Its clean run is
recorded in ``runs/release-2.2.rst``: the partition is signed off, and the
chip is open on the 'tool:' routing row alone. The insertion delay at the
lockup latches stands 0.017 ns below its limit of 5.9 ns, so an ECO of the
readout region's clock has almost no room.

Release 2.1 (commit ``758979f``) cuts the chip's power from 67.07 to
47.53 mW at the workload (a partition's from 10.51 to 5.63 mW). Its clock
trees are sized for their load at both levels, the counter banks' pipeline
registers stop their clock while a bank is idle, and the lockup latches of
the scan chains take the readout region's free branch. The pins, the
pinout, the die and every pin's timing budget are those of release 2.0, and
the bank's outputs are those of release 2.0 at every cycle, so you need to
change nothing. Its clean run is recorded in ``runs/release-2.1.rst``: the
partition is signed off, and the chip is open on the 'tool:' routing row
alone, as in release 2.0. The insertion delay at the lockup latches stands
0.075 ns below its limit of 5.9 ns, so an ECO of the readout region's clock
has little room.

Release 2.0 changes the chip's output stage and is built from its RTL. For
you as the integrator:

* The pins, the pinout, the die, the pad ring, the output delays and every
  other pin's timing are unchanged.
* ``out_data`` and ``out_valid`` change with the falling edge of ``out_clk``,
  one core period before the rising edge on which you sample them. In
  releases 1.0 and 1.1 they changed half a core period after ``out_clk``
  rose. A receiver that samples on the rising edge within the output delays
  works with every release.
* The duty cycle of ``core_clk`` no longer enters the output port's timing.
* After a scan test, hold ``rst_n`` low before functional use.
* ``scan_out`` is 0 while ``test_mode`` is low, as in release 1.1, and the
  functional constraints have no exception on ``scan_out``. They hold one
  multicycle hold on the output port, whose reason is given beside it in
  ``constraints/banister_hist.sdc``.

Release 1.1 is release 1.0's chip with each ``scan_out`` pad driven through an
AND with ``test_mode``, made as an ECO on release 1.0's routed database.
Release 1.0 is the first signed-off chip. The README names the commit at which
``make signoff`` rebuilds each release.

Known limitations
-----------------

``make signoff`` from a clean checkout gives the partition ``SIGNOFF PASS``
and the chip ``SIGNOFF OPEN`` on one item only, the routing check's
``top_layer``, whose reason starts with 'tool:' (see "Open sign-off items").
Every own check of the project passes (the run record "Release 2.3 clean
run"). These limitations apply:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Limitation
     - Figure
     - Source
   * - Core clock frequency at the slow corner
     - 115 MHz is met at every corner. The thinnest margins: setup +0.060 ns
       in the partition's sign-off (the record splitter's buffer, functional
       mode, 1.08 V, 125 C), hold +0.037 ns in the partition at the fast
       corner.
     - ``runs/release-2.3.rst``
   * - Clock tree margins
     - The latest sink, a scan lockup latch at its falling edge, is at
       5.866 ns against 5.9 ns, the domain skew 0.459 ns against 0.8 ns and
       the trunk spread at the regional gates 0.271 ns (falling edge) against
       0.3 ns, at the slow corner. Nothing is needed on the board; a later
       ECO of the clock has almost no room.
     - ``runs/release-2.3.rst``
   * - Antenna ratios read layer by layer
     - Three gates of the top, two of them inputs of the readout FIFO's
       SRAMs, read 204.4 to 212.7 against 200 when a diode counts only on
       the layers that join it to the gate. Sign-off's antenna check passes.
       This reading was run by hand on the release; no step of the flow
       makes it.
     - ``runs/antenna-layers.rst``
   * - Standard-cell Liberty revision
     - The design was closed and signed off with the Liberty in the flow's
       platform folder (revision 0.1.3). With the kit's revision 0.1.4, the
       record splitter path was 0.21 ns worse and an SRAM write-data pin
       0.04 ns worse at hold than with 0.1.3 on an earlier build.
     - ``runs/flat-timing-gap.rst``
   * - SPI read data at 12 MHz
     - ``spi_miso`` settles less than 2 ns before the next rising edge of
       ``spi_sclk``.
     - the Banister-HIST interface, section "SPI register port"
   * - ``scan_out`` in functional use
     - Held at 0. Read it only while shifting.
     - ``rtl/top/pad_ring.sv``
   * - A header on the first three ``rx_clk`` edges of a port's release
     - The rx side leaves its ``rst_n`` reset on the second ``rx{i}_clk``
       edge after ``rst_n`` rises, or after the rx clock starts when it
       starts later. A header on the first two edges is not captured, so it
       is missed, and a word with ``frame`` high in its payload then starts
       an event. A header on the third edge comes before the port's ready
       flag has crossed, and is ignored with its payload. Start a link's
       first event on its fourth ``rx_clk`` edge or later.
     - ``rtl/partition/rx_port.sv``
   * - Scan capture
     - Not timed, not simulated, no patterns (see "Scan test").
     - ``constraints/banister_hist.shift.sdc``
   * - Timing model of the chip
     - No Liberty view of the chip is made (see "Hand-off views").
     - ``make views``

Open sign-off items
-------------------

Each row of ``tb/pending`` is an item that the last sign-off of a level
or one of the project's own checks left open. Its key names the level and
check, or the project's script. One row is open.

.. list-table::
   :header-rows: 1
   :widths: 20 24 16 40

   * - Row
     - Figure
     - Record
     - What it means for you
   * - ``banister_hist:routing:top_layer`` (a ``tool:`` row)
     - the 106 chip ports reach TopMetal2 at the kit's bond pads
     - ``runs/release-2.3.rst``
     - Nothing. No signal or clock wire runs above TopMetal1
       (``scripts/check_top_layer.tcl``: 0 of 6,385 routed nets), and the
       check counts the bond pads as routing.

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
Netlist        ``netlist/LEVEL.v``                          each level's netlist, written from
                                                            its routed database with its scan
                                                            chains and its antenna diodes,
                                                            which are loads in the SPEF
                                                            (``scripts/write_netlist.tcl``)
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
``u_partition3``). Read the SPEF with these netlists and not with the flow's
final netlists, which leave out the antenna diodes: some diode pins lie
inside a net's wiring, and a reader that lacks them loses the wire beyond
them (``runs/flat-netlist-diodes.rst``). The SDC files are written by ``write_sdc`` from the
committed constraints on the routed database, with propagated clocks, so
that they stand alone. The reasons for the timing exceptions are given in the
committed constraints. The partition's port budgets count from the register
clock pin at the mean clock arrival of its tree, which is chosen at each
corner, so its files differ by that pin. The chip's files are the same at
every corner.

No Liberty view of the chip is made. ``write_timing_model`` writes no timing
arc for ``out_data`` and ``out_valid``, which are timed against ``out_clk``,
a clock generated on an output port. A Liberty cell cannot describe such a clock, and a view without the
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
