Banister-HIST interface
=======================

Banister-HIST receives hit data from four front-end links, counts hits and
sums ToT for every pixel of one window per link, and sends the histograms out
on a 16-bit output port when you request a readout. You control it through an
SPI register port. This page gives everything that can be seen at the chip's
pins and registers, and the partition's pins, in enough detail to verify the
chip from it.

Chip pins
---------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``rx{i}_clk``
     - in
     - 
     - forwarded clock of input port i, 100 MHz
   * - ``rx{i}_data[15:0]``
     - in
     - ``rx{i}_clk``
     - link word
   * - ``rx{i}_frame``
     - in
     - ``rx{i}_clk``
     - high on an event header word
   * - ``out_clk``
     - out
     - 
     - forwarded output clock, ``core_clk`` divided by 2
   * - ``out_data[15:0]``
     - out
     - ``out_clk``
     - readout beat
   * - ``out_valid``
     - out
     - ``out_clk``
     - beat valid
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - async
     - SPI register port, mode 0
   * - ``spi_miso``
     - out
     - async
     - SPI read data
   * - ``test_mode``
     - in
     - static
     - scan test mode, low in functional use
   * - ``scan_en``
     - in
     - static
     - scan shift enable, low in functional use
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 
     - scan chains; ``scan_out`` is defined only while shifting, and is 0
       whenever ``test_mode`` is low

Each ``scan_out`` pad is driven through an AND with ``test_mode``, so the
pins are 0 on every cycle while ``test_mode`` is low, from power-on and
through any reset. While ``test_mode`` is high they follow the last register
of each chain. Raise ``test_mode`` at least half a shift period (20 ns)
before the first shift edge, since the pins follow the chain only once the
change has passed the test_mode input pad, the gate and the output pad. After
a scan test, hold ``rst_n`` low before functional use, because the registers
keep the values that were shifted in, the output registers among them. In
release 1.0 ``scan_out[k]`` follows the last register of chain k in
functional use too, and toggles with the functional state of that register.
Release 1.1 added the gate.

Input ports
-----------

Each input port carries a 16-bit word and a ``frame`` bit on every rising
edge of its forwarded clock. Data and frame change 1.0 to 4.5 ns after the
clock rises at the pins. The forwarded clock must run continuously while the
port is enabled, because a word is written into the port's FIFO one edge after
it is captured.

The stream is a sequence of events separated by any number of idle words.
An event starts with a header word, on which ``frame`` is high. The header's
fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - reserved, ignored
   * - 11:8
     - record count R, 0 to 15
   * - 7:0
     - payload word count W, 0 to 255

The W words that follow the header are the event's payload, whatever their
``frame`` bit. Between events, a word with ``frame`` low is idle and is
ignored. The payload holds R records packed MSB first, from bit 15 of the
first payload word onwards, and is padded with zeros to the end of word W.

A record describes a quarter core of 2 x 8 pixels:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
   * - region address
     - 10
   * - hit map (binary tree)
     - 4 to 30
   * - ToT, one per hit, in ascending pixel position
     - 4 each

A pixel's position in the quarter core is ``row * 8 + column`` with row 0
to 1 and column 0 to 7. The hit map is a binary tree over the 16 positions,
written depth first. The root splits row 0 from row 1, the next level splits
columns 0 to 3 from columns 4 to 7, then 0 to 1 from 2 to 3, and the last
level splits the two pixels of a pair. Each node that holds a hit is written
as one code, followed by the subtree of its lower half (if it has hits) and
then that of its upper half (if it has hits):

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - ``0``
     - only the lower half has hits
   * - ``10``
     - only the upper half has hits
   * - ``11``
     - both halves have hits

A record holds at least one hit, so a hit map is 4 bits (one hit, lower halves
all the way) to 30 bits (all 16 pixels). For example, a single hit at position
5 (row 0, column 5) is ``0 10 0 10``, and hits at positions 0 and 15 are
``11 0 0 0 10 10 10``. A full record (16 hits) is 10 + 30 + 64 = 104 bits.

A record with ``(region - WINDOW) mod 1024 < 128`` is inside the window of
its port and is histogrammed. Any other record is skipped and counted in
``SKIPS``. A hit's pixel index within the window is

    index = ((region - WINDOW) mod 1024) * 16 + position

which selects bank ``index[1:0]`` (the column modulo 4) and word
``index[10:2]`` of the port's histogram.

Events that do not fit
~~~~~~~~~~~~~~~~~~~~~~

Each port buffers 16 words (two FIFOs of 8 for even and odd words). When a
word arrives with both full, that word and the rest of the event are
discarded, and the event is counted once in ``DROPS``. Its records that were
complete in the buffered words are histogrammed. The port accepts the next
header normally.

If an event's W words hold fewer than R complete records, the complete ones
are histogrammed and the rest of the event is discarded. Words beyond the
last record are discarded as padding. A record that is not complete is not
counted in ``SKIPS``.

Event counting
~~~~~~~~~~~~~~

``EVENTS`` counts every header that the port accepted. A port accepts a header
only when it is enabled (``CONTROL.PORT_ENABLE``), out of reset and ready
(``STATUS.READY``). A header that arrives otherwise is ignored together with
its payload, and is not counted anywhere. A change of ``PORT_ENABLE`` takes
effect within 400 ns of the 24th rising edge of the transfer that writes it,
at the next header, so the event in progress is completed.

Throughput
~~~~~~~~~~

A port takes every event that its link can carry, at any mix of record sizes,
as long as the hits spread over the four banks. It finds one record boundary
per core cycle and histograms up to four hits per core cycle, while the link
carries at most 0.77 records (all of 18 bits) or 2.14 hits (all full records)
per core cycle. Hits that fall on one bank are limited to one per core cycle by
that bank, so such a stream can fill the FIFOs and drop events.

An event is histogrammed at most 600 core cycles after its last word has
arrived, so you can start a readout that long after the links have stopped.

Output port
-----------

``out_clk`` is ``core_clk`` divided by two (57.5 MHz) and runs whenever the
chip is out of reset. ``out_data`` and ``out_valid`` change on the
``core_clk`` edge at which ``out_clk`` falls, so at the pins they change with
the falling edge of ``out_clk`` and are stable for a full ``out_clk`` period,
from one falling edge to the next. The receiver samples them on the rising
edge of ``out_clk``, one core period (8.695 ns) after they change. They never
change near a rising edge of ``out_clk``. The output delays are 7.0 ns
maximum and -1.5 ns minimum against ``out_clk`` at the pins, into 10 pF
board loads.

In releases 1.0 and 1.1 the data changed half a core period (4.35 ns) after
``out_clk`` rose. The pins, the sampling edge and the output delays are the
same in every release.

A readout record is 64 bits, sent as four beats, most significant beat first,
with ``out_valid`` high on each. Records may follow each other without a gap.
``out_data`` is zero while ``out_valid`` is low.

.. list-table:: Pixel record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type, ``0x1``
   * - 59:56
     - port, 0 to 3
   * - 55:48
     - zero
   * - 47:32
     - pixel address, ``{2'b00, region[9:0], position[3:0]}``
   * - 31:20
     - hit count
   * - 19:0
     - ToT sum

.. list-table:: Trailer
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type, ``0xF``
   * - 59:48
     - zero
   * - 47:32
     - ``SCAN_STEP``
   * - 31:0
     - number of pixel records in this readout

Histograms
----------

Each port has 2048 counters, one per pixel index, held in four banks of 512
words. A word holds a 12-bit hit count (bits 31:20) and a 20-bit ToT sum (bits
19:0). A hit adds one to the count and its ToT to the sum. At a count of 4095
the word is saturated: further hits change neither the count nor the sum, so
the sum divided by the count stays the exact mean ToT of the counted hits.

All 16 banks are cleared to zero after ``rst_n`` is released, which takes at most 600
core cycles. ``STATUS.READY`` rises for each port when its banks are clear,
and no header is accepted before it. The port soft reset keeps the bank
contents.

Readout
-------

Writing 1 to ``READOUT.START`` starts a readout, unless one is already busy, in
which case the write is ignored. The readout engine takes a copy of the four
``WINDOW`` registers and ``SCAN_STEP`` when it starts, so later writes take
effect at the next readout. It reads and clears every word of every bank, and
sends a pixel record for each word that is not zero, then the trailer.
``READOUT.BUSY`` is high from the start until the trailer's last beat has
left the output port.

Within one port, pixel records are sent in ascending pixel index. Records of
different ports are interleaved in an order that is not specified. Every
non-zero word of every port is sent exactly once.

A hit and the read-and-clear of its pixel are taken in the order in which they
reach the pixel's bank. A hit that arrives first is in this readout's record,
and one that arrives later is in the next readout. Hits that arrive during a
readout are therefore each counted exactly once, in this readout or the next,
and which one is not specified. To read a scan step completely, stop the
links (or let their events drain) before you start the readout.

Two hits on one bank in the same cycle are taken in round-robin order, which
is not specified. This order matters only at saturation, where it decides
which hit's ToT is the last one added.

SPI register port
-----------------

The port is SPI mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes after the falling edge. The pins are
sampled by ``core_clk`` through synchronizers, so ``spi_sclk`` may run up to
12 MHz, and each of its high and low phases must last at least 40 ns.
``spi_miso`` changes at most 4 core cycles plus the pad delay (35 ns plus
5 ns in all) after the falling edge of ``spi_sclk``.

A transfer is 24 bits while ``spi_cs_n`` is low: a write bit (1 for write, 0
for read), a 7-bit register address and 16 data bits, each MSB first. A read
returns the register's value, captured after the eighth rising edge, on
``spi_miso`` during the last 16 bits. A write takes effect within 6 core
cycles of the 24th rising edge. A transfer that ends before 24 bits has no
effect.
``spi_cs_n`` must stay high for at least 100 ns between transfers, and
``spi_miso`` goes low at most 3 core cycles after ``spi_cs_n`` rises and
stays low while ``spi_cs_n`` is high. The port accepts a transfer that starts
100 ns after ``rst_n`` rises.

Registers
~~~~~~~~~

Unmapped addresses read zero, and writes to them or to read-only registers are
ignored. Bits outside the fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0xBA41
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - [3:0] ``PORT_ENABLE`` per port, [7:4] ``PORT_RESET`` per port
   * - 0x02
     - ``GATE_ENABLE``
     - RW
     - 0x001F
     - [3:0] per partition, [4] readout region: 1 allows automatic clock gating, 0 keeps the clock running
   * - 0x03
     - ``READOUT``
     - RW
     - 0x0000
     - write [0] ``START``; read [0] ``BUSY``
   * - 0x04
     - ``STATUS``
     - R
     - 
     - [3:0] ``READY`` per port: the banks are clear and the port's core side is out of reset; it does not wait for ``rx_clk``. [8:4] clock running per region (partitions 0 to 3, readout region)
   * - 0x05
     - ``SCAN_STEP``
     - RW
     - 0x0000
     - [15:0] scan step, copied into the trailer
   * - 0x08 + i
     - ``WINDOW{i}``
     - RW
     - 0x0000
     - [9:0] window base region of port i
   * - 0x10 + i
     - ``EVENTS{i}``
     - R, write clears
     - 0x0000
     - headers accepted by port i
   * - 0x14 + i
     - ``DROPS{i}``
     - R, write clears
     - 0x0000
     - events of port i that lost words in a full FIFO
   * - 0x18 + i
     - ``SKIPS{i}``
     - R, write clears
     - 0x0000
     - records of port i outside its window

The three status counters are 16 bits wide and stop at 0xFFFF. A write of any
value clears a counter. If the counter's event occurs in the same cycle as the
clearing write, the counter reads 1 afterwards. The counters run on an
ungated clock, so they count whatever the gate enables.

A ``WINDOW`` write takes effect for the records that the port parses after
the write. Records of events that start 400 ns after the 24th rising edge of
a ``WINDOW`` write use the new window, and records of events whose last word
arrived 600 core cycles before that edge use the old one. Records of an event
between the two may fall on either side of it.

Clock gating
~~~~~~~~~~~~

Each partition and the readout region (register file, readout engine, readout
FIFO) has its own clock gate. With its ``GATE_ENABLE`` bit set, a region's
clock stops when the region is idle and restarts on a wake request: words in
its input FIFO, a readout request or, for the readout region, an SPI transfer
or a busy readout. With the bit clear, the region's clock always runs. Gating
costs no data and no transfer. A read-and-clear to a partition whose clock is
stopped is accepted on the second core edge after ``ro_req_valid`` rises, one
cycle later than with its clock running.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Effect
   * - ``rst_n`` low
     - every domain
     - All registers take their reset values, ``out_clk`` stops low and
       ``out_valid`` is low. After release, every region leaves reset on the
       same core cycle, the banks are cleared, and each port accepts headers
       once its ``READY`` is set. A link must start its first event on the
       fourth ``rx_clk`` edge after ``rst_n`` rises, or after its rx clock
       starts when that is later. Each link must restart at an event boundary
       with ``rst_n``: an event in progress when ``rst_n`` rises must carry
       no frame bit in the rest of its payload.
   * - ``CONTROL.PORT_RESET[i]`` set
     - port i input path
     - Port i's FIFOs, record splitter and tree decoders, and the rx side's
       choice to keep an event, are held in reset for as long as the bit is
       set, in both the rx and the core clock domain. The port's count of
       the payload words of the event on the link keeps running, from the
       header's W, so the event in progress and every event whose header
       arrives while the bit is set are discarded up to their last payload
       word, also past the release, without a ``DROPS`` count. Records
       already decoded are histogrammed. Bank contents, counters and readout
       are unaffected. After the bit is cleared, the port accepts every
       header that starts 8 ``rx_clk`` cycles after the write that clears
       the bit has taken effect.

A reset of the rx clock domain alone comes only from ``PORT_RESET``, and
only ``rst_n`` resets the count of payload words. The
output clock domain has no reset of its own and follows ``rst_n``. While any
part of a port is in reset the port accepts no word, and the readout path
accepts no request before the banks are clear.

A readout in progress continues through a port soft reset. ``rst_n`` ends it,
and the banks are then cleared.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a hit and a read-and-clear of one pixel
     - taken in order of arrival at the bank (see Readout)
   * - two hits on one bank in one cycle
     - round-robin order, not specified
   * - hits on one pixel in consecutive cycles
     - each counted, one update per cycle
   * - an SPI write during a readout
     - applies at once to the registers, and to the readout only at the next one
   * - a port soft reset during a readout
     - the readout completes, with the port's banks as they are
   * - a port soft reset during an event
     - the rest of the event is discarded
   * - a readout request to a partition whose clock is stopped
     - accepted on the second core edge after ``ro_req_valid`` rises, one cycle later than with its clock running
   * - a clearing write and an event on one counter
     - the counter reads 1
   * - ``READOUT.START`` while busy
     - ignored

Partition pins
--------------

The partition ``hist_partition`` serves one input port. The chip holds four.
All pins are in the ``core_clk`` domain except those marked otherwise.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Function
   * - ``core_clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - chip reset pin, for the rx-domain reset synchronizer and test-mode bypasses
   * - ``core_rst_n``
     - in
     - core reset, timed, registered the same number of times in every region
   * - ``rx_clk``, ``rx_data[15:0]``, ``rx_frame``
     - in
     - input port, ``rx_clk`` domain
   * - ``cfg_port_enable``, ``cfg_port_reset``, ``cfg_window[9:0]``, ``cfg_gate_enable``
     - in
     - configuration, from the register file
   * - ``ro_req_valid``, ``ro_req_bank[1:0]``, ``ro_req_word[8:0]``
     - in
     - read-and-clear request, taken on an edge with ``ro_req_ready`` high
   * - ``ro_req_ready``
     - out
     - request accepted; low until the banks are clear and while the partition's clock is stopped
   * - ``ro_rsp_valid``, ``ro_rsp_data[31:0]``
     - out
     - the word read, one cycle valid, some cycles after its request
   * - ``sts_idle``
     - out
     - the partition's clock is stopped
   * - ``sts_ready``
     - out
     - the banks are clear and the port's core side is out of reset; it does not wait for ``rx_clk``
   * - ``sts_event``, ``sts_drop``, ``sts_skip``
     - out
     - one-cycle pulses: a header accepted, an event dropped, a record skipped
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - scan

The top keeps at most one read-and-clear in flight per partition, so
responses need no tag.
