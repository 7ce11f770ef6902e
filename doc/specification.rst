Banister-HIST specification
===========================

Banister-HIST is a calibration histogrammer for detector-module test stands.
It receives four front-end links, decodes the pixel hit records that they
carry, and keeps a hit count and a ToT sum for every pixel of a 2048-pixel
window per link. When you start a readout, it sends every non-zero pixel
word on a 16-bit output port and clears the histograms for the next scan
step. You configure it and read its status over an SPI register port.

The chip is built in IHP SG13G2 with a core clock of 115 MHz. What is seen at
its pins and registers is specified in the Banister-HIST interface. This
page describes how the chip is built to meet it.

Levels and units
----------------

The design has two levels. The partition ``hist_partition`` serves one link.
It is hardened once and placed four times (P0 to P3, one per input port).
The chip top ``banister_hist`` holds the pad ring, the four partitions, the
readout engine with its FIFO, the SPI register port and the clock
controller. Every SRAM, clock gate, clock or reset mux, synchronizer and pad
is instantiated through its wrapper (``sram_2p_512x32``, ``clock_gate``,
``clock_mux``, ``reset_mux``, ``reset_sync``, ``sync_2ff``, ``pad_input``,
``pad_output``).

Every unit runs on ``core_clk`` except where the table says otherwise.

=====================  =========  ==============================================
Unit                   Level      Job
=====================  =========  ==============================================
``rx_port``            partition  captures link words on ``rx_clk``, buffers
                                  them in two FIFOs to ``core_clk`` and drops
                                  what does not fit
``record_splitter``    partition  parses headers and hit maps, finds one record
                                  boundary per cycle, skips records outside the
                                  window and hands whole records to a free
                                  decoder
``tree_decoder``       partition  holds one record with the next one loaded
                                  behind it and emits up to two hits (pixel
                                  index, ToT) per cycle with no bubble between
                                  records, DECODERS copies
``hit_crossbar``       partition  routes 2 x DECODERS hit lanes and the readout
                                  source to the four counter banks, round robin
                                  on conflict. A lane whose hit is not taken
                                  holds it.
``counter_bank``       partition  a one-entry operation register and a
                                  read-modify-write pipeline on one SRAM, four
                                  copies
``readout_port``       partition  takes one read-and-clear at a time from the
                                  top and returns its word
``region_gate``        both       the regional clock gate with its own enable
                                  register, idle and wake logic
``pad_ring``           top        the pads, each through its wrapper
``spi_slave``          top        SPI mode 0, sampled through synchronizers
``reg_file``           top        the registers
``status_counters``    top        event, drop and skip counts per port from the
                                  partitions' status pulses, on the ungated
                                  branch
``readout_engine``     top        walks ports, banks and words, writes non-zero
                                  words as 64-bit records, then the trailer
``readout_fifo``       top        512 x 64 records in two SRAMs
``out_serializer``     top        sends each record as four 16-bit beats with
                                  ``out_valid``, on the edges where ``out_clk``
                                  falls
``clock_controller``   top        holds the software gate enables, reports gate
                                  status and makes ``out_clk``
=====================  =========  ==============================================

Data flow
---------

A link word (16 data bits and ``frame``) is captured on the rising edge of
its forwarded clock. Words are written alternately into two 8-entry
asynchronous FIFOs, one for even and one for odd words. The core side reads
up to two words per cycle, one from each FIFO. This lets the splitter catch
up after a stall, while each Gray pointer still moves by at most one step per
clock.

The splitter reads the header, then the event's records, and finds one
record boundary per cycle. A record is inside the port's window when
``(region - WINDOW) mod 1024 < 128``. A record outside it is skipped and
pulses ``sts_skip``, and an accepted header pulses ``sts_event``. A record
inside it goes to a free decoder with its offset
``(region - WINDOW) mod 1024``. The decoder walks the hit map and
emits each hit as the pixel index ``offset * 16 + position`` with its ToT.
Bits ``index[1:0]`` (the column modulo 4) select the bank and
``index[10:2]`` the word. The 16 pixels of a record therefore fall four to a
bank.

When a word arrives with both FIFOs full, the rest of the event is dropped.
The drop reaches the core side through a synchronizer and leaves as the
``sts_drop`` pulse. This is sound because a region is awake while its FIFO
holds words. The top's status counters count the three pulses of every port
on an ungated clock.

The crossbar deals the hits to the counter banks. Each bank adds one to the
hit count and the ToT to the sum of the addressed word. A bank word holds the
count in bits 31:20 and the sum in bits 19:0. The count stops at 4095 and the
sum stops with it, which keeps the mean ToT exact.

During a readout the engine sends read-and-clears through each partition's
readout port into the same crossbar. A hit and a read-and-clear of one pixel
are therefore taken in the order in which they reach the bank. The engine
writes each non-zero word into the readout FIFO as a pixel record, and the
output serializer sends the records as beats on the output port.

Link format
-----------

An event starts with a header word, on which ``frame`` is high. Bits 11:8 give
the record count and bits 7:0 the payload word count. ``rx_port`` writes the
header and exactly that many payload words into the FIFOs and ignores every
word after them until the next header. Idle words between events therefore
never reach the core, and the end of an event is known without parsing it. The
forwarded clock must run continuously, because each word is written into the
FIFO one edge after it is captured.

A record is a 10-bit region address, a binary-tree hit map of 4 to 30 bits
and one 4-bit ToT per hit. In the tree, the code ``0`` means that only the
lower half has hits, ``10`` only the upper half and ``11`` both. The tree is
written depth first. The root splits the rows, the next level columns 0 to 3
from 4 to 7, then 0 to 1 from 2 to 3, and the last level the two pixels of a
pair. The ToTs follow in ascending pixel position. A full record is 10 + 30 +
16 x 4 = 104 bits. The Banister-HIST interface gives the exact format, with
examples, in its section "Input ports".

Throughput
----------

A link moves 16 bits every 10 ns. 1000 core cycles last 8696 ns and hold
869.6 link words. An event of R full records needs one header word and
``ceil(104 R / 16)`` payload words and carries 16 R hits. This sets
the most hits per 1000 core cycles that any design can histogram from one
port:

=================  ==========  ====  ==========================
Records per event  Link words  Hits  Hits per 1000 core cycles
=================  ==========  ====  ==========================
1                  8           16    1739
2                  14          32    1988
3                  21          48    1988
4                  27          64    2061
8                  53          128   2100
=================  ==========  ====  ==========================

The throughput target of 2000 hits per 1000 core cycles can therefore be
shown only with events of at least four records, and the workload uses eight.
A dense port offers about 2.1 hits per core cycle, or one full record every
7.6 core cycles (53 words of 10 ns carry 8 records).

At 2 hits per cycle, one decoder needs 8 cycles for a full record, which is
slower than the 7.6 at which records arrive. A single
decoder therefore loses ground on a dense stream until the FIFOs fill and
events are dropped. DECODERS is the partition's sizing parameter. It is 2 or
3, whichever brings the first synthesis of the partition nearer 16,000 cells,
and never 1 (Banister-HIST design review, DR-10). With two decoders a
partition emits up to 4 hits per cycle, 1.9 times the dense rate. The four
banks each take one operation per cycle, so a partition sustains 4 updates
per cycle when hits spread over its banks.

Short events load the splitter more than long ones. A link word arrives every
1.15 core cycles, so an event of a header and two payload words (one record of
one hit) arrives every 3.45 cycles. The splitter therefore pops the next
header together with the last payload word of the event before it and starts
the new event in the cycle of the previous event's last record. Its bit buffer
holds 144 bits, a longest record of 104 bits plus two words, so that records
are taken one per cycle within an event. Once all payload words of an event
are in the buffer, every record is taken without comparing its length against
the bits held; a record that runs past the payload (a malformed event) is
withdrawn one cycle later by the registered compare, which ends the event. The
slowest streams, empty events and events of six to eight shortest records,
need 0.87 of the link's time.

Counter bank pipeline
---------------------

Each bank accepts one operation (increment or read-and-clear) every cycle,
whatever its pixel. Port A of the SRAM reads and port B writes.

The operation that the crossbar grants is loaded into the bank's entry
register, which is written in every cycle and passes its operation to the
issue register in the next. The bank never refuses an operation once its
words are clear, and it holds at most one operation ahead of stage I. When
several sources want one bank in the same cycle, those that lose the round
robin keep their hits in their lane buffers (a head and a spare entry per
lane) and ask again in the next cycle. The short queue in front of each bank
is made of these lane buffers and the bank's own entry register. A deeper
queue that took a second operation in a conflict cycle would still drain at
one operation per cycle, so it would only postpone the wait by a few cycles.
The unit testbench of the crossbar and banks (``tests/run_crossbar_bank.sh``,
seed 1, two decoders) measures 4.000 updates per cycle with the hits spread
over the banks and 1.000 with every lane on one bank.

=====  ====================================================================
Stage  What happens during the cycle
=====  ====================================================================
E      The entry register holds the operation granted by the crossbar on
       the edge that starts the cycle.
I      The issue register drives the read address and enables. The SRAM
       samples them at the end of the cycle.
R      The SRAM reads. The word address is compared with the two older
       operations still in flight, and the match flags are registered.
M      The base value is the read data, registered at the macro on the edge
       that starts M, or one of two forwarding registers, chosen by the flags
       (the newer one wins). The saturating adds, or the clear, drive the
       write port, and the result is loaded into the first forwarding
       register. The second forwarding register takes the first one's old
       value.
=====  ====================================================================

An operation in R had its address sampled on the same edge on which the
operation two ahead of it wrote, and before the operation one ahead of it
writes. The SRAM returns neither of those writes, so the operation must take
its base from the forwarding registers whenever it matches either of them.
The loop from the first forwarding register through the mux and the adders
back into that register is the only one-cycle loop, and it is what lets one
pixel take an increment in every cycle. A read-and-clear returns its base
value to the readout port and writes zero.

From release 2.1 the operation registers of stages I, R and M, the
registered read data and both forwarding registers load only when the stage
that feeds them holds a valid operation. Synthesis then puts each of these
five groups behind a clock gate, whose enable is the valid register of the
stage before, so an idle bank's pipeline stops its clock. The gates come
from the synthesis script's clock gate pass, as every gate below the
regional gates does, with the cell and test enable of the ``clock_gate``
wrapper (sg13g2_slgcp_1, ``scan_en``), so the RTL holds no clock logic. The entry register
stays ungated, because its enable would be the crossbar's grant, a
combinational path. A held register is read only while its stage is valid,
so the bank's outputs and SRAM accesses are those of the ungated bank
(``tests/run_bank_equiv.sh`` proves it, and DR-33 to DR-37 give the cases).
In the workload a bank's stages are valid in about 5% of the time, and the
gated groups had taken 1.7 mW of a partition's 7.263 mW.

The SRAM's read data goes straight into registers because its clock-to-output
leaves little of the period:

===============================================  ========
Read path, slow corner                           ns
===============================================  ========
Core clock period                                8.695
Setup uncertainty, 3%                            -0.261
SRAM clock-to-output, 6.6 ns with 5% derate      -6.930
Register setup, about                            -0.2
Left for the route to the read-data registers    1.3
===============================================  ========

The read-data registers therefore sit within about 100 um of the SRAM's
DOUT pins, on the SRAM's own clock branch to avoid adding skew.

After core reset each bank writes zero to all 512 words before it takes any
operation. The partition raises ``sts_ready`` (``STATUS.READY`` at the chip)
once its four banks are clear and its input path is out of reset. No header
and no readout request is accepted before that. The clear takes 512 cycles
and ``READY`` rises within 600 core cycles of reset release. The region
stays awake while it clears.

Memories
--------

All 18 macros are RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77 um, pins
on one long edge, Metal1 to Metal4), each through the wrapper
``sram_2p_512x32``. The wrapper uses port A for reads and port B for writes,
ties A_DLY and B_DLY to 1 and holds the BIST inputs at 0. Each partition
holds four, one per counter bank. The top holds two side by side for the
readout FIFO, one for the upper and one for the lower 32 bits of a record.

Readout
-------

A readout reads and clears 2048 words per partition. The engine keeps one
read-and-clear in flight per partition, which lets the responses go
untagged, and interleaves the four partitions. A partition answers 7 core
cycles after it accepts a read-and-clear, and the engine sends the next one
to that partition 9 cycles after the last, or 10 when the partition's clock
stops between them. The scan of all 8192 words therefore takes
2048 x 9 = 18,432 core cycles with the partitions' clocks running and up to
2048 x 10 = 20,480 with gating allowed. The output port sends a record as
four beats of ``out_clk`` at 57.5 MHz, which is 8 core cycles a record, so
8192 non-zero words take 8192 x 8 = 65,536 core cycles at the port. The
512-record FIFO lets the scan run ahead of the output port. Measured from
the 24th rising edge of the ``START`` write to the trailer's last beat, in
the testbench on the RTL (runs ``gating``, ``soft_reset`` and
``readout_traffic``): an empty readout takes 20,497 core cycles (178.2 us)
with the reset value of ``GATE_ENABLE`` and 18,448 core cycles (160.4 us)
with ``GATE_ENABLE`` 0, and a readout of 8192 non-zero words takes 65,561 to
65,562 core cycles (570.1 us).

Clocks
------

==================  ===================================  ======  ===========  =====
SDC clock           Source                               Period  Setup        Mode
                                                         (ns)    uncertainty
                                                                 (ns)
==================  ===================================  ======  ===========  =====
core_clk            core_clk pad                         8.695   0.261        func
rx0_clk to rx3_clk  their pads                           10.0    0.300        func
out_clk             rising-edge divider of core_clk,     17.39   0.522        func
                    generated on the out_clk port
core_clk            core_clk pad, every register         40.0    1.2          shift
==================  ===================================  ======  ===========  =====

Hold uncertainty is 0.05 ns for every clock. Inside a partition the clocks
are ``core_clk`` and ``rx_clk``. The rx clocks are asynchronous to
``core_clk`` and to each other. SPI is not a clock. Its pins are sampled by
``core_clk`` through synchronizers.

The output clock comes from one register on the rising edge of ``core_clk``,
the divider in the clock controller, which makes ``out_clk`` and is forwarded
with the data through the test clock mux and an output pad. The 17 output
registers are ``core_clk`` registers of the readout region. They take one
edge in two, the edges at which the divider leaves 1 (its output is their
enable ``out_phase``), and these are the edges at which ``out_clk`` falls. The
data therefore leave with ``out_clk``'s falling edge, and the board takes
them on the next rising edge, one core period later. No register of the chip
is clocked by a divided clock or by the falling edge of ``core_clk``
(release 2.0). Releases 1.0 and 1.1 clocked the output registers by
``out_div_clk``, taken from a falling-edge register that sampled the divider,
so that the data changed 4.35 ns after ``out_clk`` rose, and those registers
lay 7.348 ns and the falling-edge register 5.989 ns from the pad (sixth clean
run, slow corner), above the 5.9 ns insertion limit.

At the pins the output delays are 7.0 ns maximum and -1.5 ns minimum against
``out_clk``. The budget below is built from release 1.0's routed chip at the
slow corner with the 5% derate (``out_data[0]``'s path against ``out_clk``,
from a rebuild of release 1.0's sources), with each delay taken on the side
that it costs: late on the data path, early on the ``out_clk`` path. The
data path and the ``out_clk`` path share the core_clk pad and the trunk up to
the readout region's regional gates, and sign-off credits that common part
(clock reconvergence pessimism removal).

===========================================================  ======
Output port setup, slow corner                               ns
===========================================================  ======
Core period less the output delay, 8.695 - 7.0               1.695
Setup uncertainty, 3% of the out_clk period                  -0.522
Common trunk credit                                          0.530
Divider's clock pin, early (release 1.0: 4.538)              4.538
Divider clock-to-output, early, 7 loads                      0.858
Test clock mux, early                                        0.622
out_clk output pad into 10 pF, early                         4.245
Output register's clock pin, late, the region's latest       -5.238
Output register clock-to-output, late                        -0.402
Data output pad into 10 pF, late                             -4.537
Margin                                                       1.789
===========================================================  ======

The output registers' clock pins may lie anywhere in the readout region's
skew band, so the table takes the region's latest sink of the sixth clean
run (5.238 ns) for them, against the divider's own arrival. Whatever brings
the divider's clock pin earlier, or makes its output or the mux faster, in a
new layout comes off the margin one for one. The data's hold is
checked against the rising edge one core period before the launch, because
the enable never loads the registers on an edge at which ``out_clk`` rises
(the constraints state the multicycle hold and the testbench asserts the
phase):

===========================================================  ======
Output port hold, fast corner                                ns
===========================================================  ======
Core period between the capturing rise and the launch        8.695
Output delay, -1.5 ns minimum                                -1.500
Hold uncertainty                                             -0.050
out_clk at its pin, late (release 1.0: 4.777)                -4.777
Data at the pin, early: clock pin, clock-to-output, pad      3.600
Margin                                                       5.968
===========================================================  ======

The early data figure is release 1.0's output register path at the fast
corner (7.100 ns clock pin on ``out_div_clk``, 0.152 ns and 1.430 ns) with
the register moved to the readout region's earliest fast-corner sink, about
2.0 ns. Every register of the stage is a rising-edge ``core_clk`` sink of the
readout region, so its insertion lies within the region's figures: 5.238 ns
for the latest sink of release 1.0 at the slow corner, 0.66 ns inside the
limit. Setup is taken at the slow corner and hold at the fast corner, and
sign-off checks both at every corner. DR-5 of the Banister-HIST design
review estimated about -0.3 ns for this launch edge, counting the register's
clock-to-output and tree on the data side alone. The ``out_clk`` pin carries
the divider's own clock-to-output, the mux and the same pad, which the table
shows.

Modes
-----

The chip has two modes, ``func`` and ``shift``. In ``func``, ``test_mode`` and
``scan_en`` are low. In ``shift``, ``test_mode`` is high and every register
is clocked from the core_clk pad at 25 MHz. A ``clock_mux`` in front of each
rx tree (in the partition) and in front of the ``out_clk`` pad (in the top)
then selects ``core_clk``. ``scan_en`` shifts the chains and drives the test
enable of every clock gate, so that the gates pass the clock while shifting.

There are four scan chains. Chip chain k runs through a quarter of the top's
registers and then through partition k's chain. A lockup latch
(sg13g2_dllrq_1) follows wherever a chain changes clock tree. The four
latches between the top's segments and the partitions take their clock from
the readout region's free branch, whatever branch their segment's last flop
is on, so that their falling edges stay within the region's skew limit
(DR-38).

Each chain's end passes an AND with ``test_mode``
(``u_pad_ring.u_scan_out_gate0`` to ``3``, sg13g2_and2_1, instantiated in the
pad ring) before its ``scan_out`` pad, so the pins are 0 whenever
``test_mode`` is low. Release 1.1 added these gates to release 1.0's routed
chip as an ECO. From release 2.0 they are part of the pad ring's RTL and the
chip is built with them.

Resets
------

``rst_n`` is synchronized once in the top by ``reset_sync`` into
``core_rst_n``. That signal is timed across the die and registered twice in
every region, so all five regions leave reset on the same core cycle. The
dividers of the output clocks are reset with the top, and ``out_clk`` stops
low during reset.

=============================  ========================================  ===========================
Reset network                  Made from                                 Scope
=============================  ========================================  ===========================
region core reset              ``core_rst_n``, registered twice in the   every core register of the
                               region                                    region
partition rx reset             ``rst_n`` and the port's ``PORT_RESET``,  ready and enable
                               synchronized into ``rx_clk``              synchronizers, event keep
                                                                         flag, FIFO write side and
                                                                         drop count
partition rx count reset       ``rst_n`` alone, synchronized into        link word capture and the
                               ``rx_clk``                                count of payload words
input path reset               the core reset and ``PORT_RESET``         FIFO read side, splitter
                                                                         and decoders
=============================  ========================================  ===========================

A port's soft reset (``CONTROL.PORT_RESET``) resets its rx and core input
path alone, except the count of payload words. That count follows every
header and its W words through the soft reset, so that no word of an event
is taken as a header after the release: the event in progress, and each
event whose header arrives during the soft reset, is dropped up to its last
word. The soft reset keeps the bank contents. After a reset of either side,
the FIFO write side stays closed until a core-ready flag has crossed into the
rx domain, and it opens at the next header. No port accepts a word while the
logic behind it is in reset.

When ``test_mode`` is high, a ``reset_mux`` at the root of every reset network
(each region's core reset, each rx reset, each input path reset) selects the
``rst_n`` pin, which is held high while shifting. Shifting therefore never
pulses a reset. The bypassed registers stay in the chains.

Clock structure
---------------

A hand-built trunk carries ``core_clk`` from its pad at the southwest corner
to five regional gates, one at the clock pin of each partition and one for the
readout region in the top. The trunk script (``flow/banister_hist/clock_trunk.tcl``)
finds the pad, the partitions' clock pins and the readout gate by query and
places ``sg13g2_buf_16`` buffers at most 360 um apart:

* A common run from the pad to a hub near the east edge of the top's region.
* Five branches from the hub with the same buffer count and the same length.
  The clock pins of P1 to P3 lie about 0.8 mm down channels that have no rows,
  so every branch ends in one unbuffered segment of that length. The branch to
  P0, whose pin faces the top's region, and the branch to the readout gate end
  at points chosen a branch length from the hub and a final segment from the
  gate. A branch that comes out short takes its missing length at a side step
  of one buffer. In the trial run the five branches were equal within 1 um.
* The readout branch carries two more buffers next to its gate, which match
  the delay that the partition's own tree puts between its clock pin and its
  regional gate. A third buffer put the readout gate at 2.668 ns, with the
  latest partitions' gates, while the region's tree below its gate is the
  deeper one, and the region's sinks then came after every partition leaf.

The readout gate sits at the centre of its sinks. Clock tree synthesis builds
only the nets below the gates, in the top and in each partition. The tree
builder balances no clock gate's subtree against another at the top, so a
balancing step after the tree (``flow/banister_hist/clock_balance.tcl``) delays
the early subtrees of the readout region until its sinks lie within 0.25 ns
below a fixed target. The target is the region's latest sink before balancing,
and never earlier than the partitions' latest leaf, which is their clock pin
plus the 2.57 ns that the partition's routed tree takes at the slow corner.
Each inserted cell is the largest of a buffer and three delay gates that
leaves every sink below it on or before the target, and the estimate takes
clock wires as Metal3 and Metal4, the layers that they are routed on.

The insertion delay is budgeted as follows:

==========================  ========
core_clk insertion          ns
==========================  ========
Pad                         0.3
Trunk                       2.5
Subtree                     2.0
Total                       4.8
Limit                       5.9
Margin                      1.1
==========================  ========

The domain skew limit of 0.8 ns is the 0.3 ns trunk spread plus the 0.5 ns
allowed within a region.

The insertion limit covers every register and SRAM whose clock comes from
the core_clk pad, through any gate, divider or mux, each at its active edge.
From release 2.0 every such sink takes the rising edge of the pad, so one
skew band per region serves. The clock report counts them all in the
insertion, the region skew and the domain skew, and gives ``out_clk`` at its
pin as a figure:

===============================================  ===============  ===============
Sinks                                            Release 2.2      Release 2.3
                                                 slow / fast      slow / fast
===============================================  ===============  ===============
Every sink, latest (a lockup latch, falling      5.883 / 2.488    5.866 / 2.474
edge of the pad)
Registers and SRAMs on the pad's rising edge,    5.184 / 2.194    5.165 / 2.199
latest
Readout region skew, rising edge                 0.325 / 0.135    0.215 / 0.114
Partition skew, rising edge                      0.333 / 0.157    0.304 / 0.143
Domain skew, rising edge                         0.504 / 0.195    0.459 / 0.184
Trunk spread at the regional gates, rising edge  0.242 / 0.123    0.238 / 0.144
Trunk spread at the regional gates, falling      0.201 / 0.114    0.271 / 0.156
edge
Lockup latches, falling edge, skew (4 sinks)     0.039 / 0.018    0.042 / 0.020
out_clk at its pin, into 10 pF                   11.686 / 4.831   12.629 / 5.131
===============================================  ===============  ===============

The figures (ns, from the core_clk edge at the pad, with 5% OCV) come from
the release 2.2 and release 2.3 clean runs' layouts
(``runs/release-2.2.rst``, ``runs/release-2.3.rst``), read with netlists
that keep the antenna diodes (``runs/flat-netlist-diodes.rst``). The four
lockup latches of the top's chains open on the falling edge of their clock,
which the input pad passes later than the rising one, and so they are the
latest sinks. They take the readout region's free branch and stand 0.034 ns
below the limit. In releases 1.0 and 1.1 the
same count gives 7.348 ns at the output registers on ``out_div_clk`` and
5.989 ns at the falling-edge divider.

Each ``region_gate`` registers its enable next to its gate, from the region's
own idle status and wake requests (words in the rx FIFO, a readout request,
and for the readout region an SPI transfer or a busy readout). No path from a
leaf register to an enable crosses the die. The top's clock controller only
holds the software enables and reads the gate status through two register
stages. A ``GATE_ENABLE`` bit of 1 allows automatic gating and 0 keeps the
region's clock running. The reset value is 1 for all five regions. A region
counts as idle only while its one-cycle status pulse registers (``sts_event``,
``sts_drop``, ``sts_skip``) are low, to avoid a pulse held by a stopped clock.
Every ready or pop that a gated region answers is ANDed with the region's
registered enable, so no transfer completes on an edge that the gate
suppresses. The rx FIFO's core-side read pointers are on the gated clock for
the same reason. A read-and-clear to a partition whose clock is stopped is
accepted on the second core edge after ``ro_req_valid`` rises, one cycle
later than with its clock running.

A region's ungated registers hang on a branch through an always-enabled
sg13g2_slgcp_1 beside the regional gate, which clock tree synthesis balances
with the gated subtree. In a partition these are the enable register, the
synchronizers, the FIFO write-pointer synchronizers and the not-empty
compare. In the top they are the SPI front end, the status counters and the
dividers. They are kept few to hold at least 90% of the ``core_clk``
registers behind a regional gate. The register file sits behind the
readout gate and wakes on SPI activity. Clock gates below the regional gates
come from synthesis. Every gate is sg13g2_slgcp_1 with its test enable on
``scan_en``.

An rx tree has about 300 sinks and is budgeted as follows:

==========================  ========
rx_clk insertion            ns
==========================  ========
Pad                         0.3
Top-level route, up to      0.8
Partition tree              1.6
Total                       2.7
Limit                       3.5
Margin                      0.8
==========================  ========

On release 2.3's layout (``runs/release-2.3.rst``), the latest rx sinks,
each port's scan lockup latch on the falling edge, are at 2.581, 2.551,
2.846 and 2.922 ns for ports 0 to 3 at the slow corner: rx2 and rx3 are
over the budget's total and within the limit.

The data may change 1.0 ns after its clock at the pins, which is less than the
tree delay. The partition's rx inputs are therefore constrained against
``rx_clk`` at the partition pin, and each copy pads its own data for hold
inside the partition. The top routes each port's data beside its clock with
matched buffering to keep that relation at the partition pins.


Clock tree plan (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 gave the tree builder no buffer list at either level, so it
built every level, leaves included, from the kit's largest buffer,
``sg13g2_buf_16``, whose input (17 fF) is six times a register's clock pin
(2.9 fF), and added dummy loads to even out its branches. Sign-off's power at
the typical corner over the workload (release 2.0 clean run) was 10.506 mW
for a partition, 5.81 mW of it the clock network, and 67.07 mW for the chip.
The top's clock network took 3.06 mW, of which 2.33 mW were the tree and
trunk buffers. Release 2.1 sizes each level for its load
(``flow/common/clock_tree.tcl``, with the settings in each level's
``config.mk``):

* The tree builder gets a buffer list, a root master for the root and branch
  levels of each net's tree, a leaf master for the sink clusters of at most 8
  registers (the Liberty fanout limit), and no dummy loads.
* In the partition, every tree buffer that drives only register and latch
  clock pins and carries at most 40 fF then takes the leaf master. Buffers
  into clock gates and SRAMs keep their size, since the gates' subtrees and
  the SRAMs' hold checks were balanced on it.
* With clusters 100 um across, the tree builder joins up to 16 cluster
  buffers of a gated net straight to its root buffer, above the Liberty
  fanout limit of 8. Such a buffer gets clones beside itself on its input
  net, each with at most 8 of its loads, so that no level is added.
* A balancing step in the partition (``flow/hist_partition/clock_balance.tcl``,
  with the top's method in ``flow/common/clock_delay.tcl``) then delays the
  early subtrees below the regional gate until every register and SRAM lies
  within 0.30 ns below the partition's latest sink. It adds no insertion.
* The trunk above the regional gates stays as built. Its ``sg13g2_buf_16``
  drive segments of up to 360 um and unbuffered final runs of 0.8 mm down the
  partitions' channels.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Level
     - Release 2.0
     - Release 2.1 plan
   * - Partition sinks
     - 2,164 registers, 4 SRAMs, 61 clock gates
     - unchanged (81 clock gates with the counter banks' gates of the
       release)
   * - Partition tree buffers
     - 700 ``sg13g2_buf_16`` and 120 dummy loads
     - about 220 ``sg13g2_buf_8`` (root and branch levels, the tree
       builder's delay buffers, loads over 40 fF) and about 400
       ``sg13g2_buf_4`` (sink clusters and buffers that drive registers
       alone), a few balancing cells, no dummy loads
   * - Partition clusters and repeaters
     - 8 registers within 60 um, repeaters every 100 um
     - 8 registers within 100 um, repeaters every 200 um
   * - Top sinks below the gates
     - 799 registers, 2 SRAMs, 40 clock gates, 4 lockup latches
     - unchanged
   * - Top tree buffers
     - about 290 ``sg13g2_buf_16`` and a few dummy loads
     - about 265 ``sg13g2_buf_16`` at root and branch levels, about 15
       ``sg13g2_buf_8`` repeaters, about 10 ``sg13g2_buf_4`` sink clusters,
       no dummy loads
   * - Trunk
     - 18 ``sg13g2_buf_16`` and 6 smaller buffers
     - unchanged

The partition's plan came from trials at the tree on release 2.0's placed
partition (``runs/clock-tree-trials.rst``). Every level of ``sg13g2_buf_4``
gave the least power, 6.79 mW, but put the latest leaf 0.6 ns later.
Sizing up the loaded buffers of that tree, or sizing down the short nets of
a ``sg13g2_buf_8`` tree, gave 7.06 to 7.26 mW at 0.16 to 0.27 ns later. The
plan takes the ``sg13g2_buf_8`` tree with its register-only buffers made
``sg13g2_buf_4``, at 0.03 ns later. In the top, the same leaf sizing put the
readout region's latest sink 0.17 ns later at the tree, and ``sg13g2_buf_8``
branch levels 0.31 ns later, so the top keeps ``sg13g2_buf_16`` at its root
and branch levels and the tree builder's sizes at its last level. The
lockup latches stood 0.143 ns below the insertion limit in release 2.0, so
neither could be taken.

The readout region's own latest sink sets the top's balancing target,
0.54 to 0.60 ns above the partitions' clock pins plus 2.57 ns at the tree in
release 2.0 and in the plan's trial, so the partition's 0.03 ns leaves that target and
``partition_insertion`` in ``flow/common/clock_delay.tcl`` as they were.

The budget below gives the figures that the plan expects after routing, at
the slow and fast corners with 5% OCV as the clock report measures them,
and the power as sign-off reads it at the typical corner. Each is derived
from release 2.0's routed figure and the change that the trials showed at
the tree. The power estimate read release 2.0 within 2% (5.92 against
5.81 mW).

=================================================  ==========  ==========  ============
Figure                                             Release     Plan        Limit
                                                   2.0                     or goal
=================================================  ==========  ==========  ============
Partition, latest leaf after its clock pin, slow   2.57        2.60
core_clk insertion, latest sink (lockup latch,     5.757       5.76        5.9
falling edge), slow
core_clk insertion, latest sink, fast              2.445       2.45        5.9
Partition skew, slow                               0.377       0.30        0.5
Readout region skew, slow                          0.351       0.35        0.5
Domain skew, slow                                  0.764       0.70        0.8
Trunk spread, slow                                 0.220       0.22        0.3
Clock-pin slew at the typical corner               86 ps       130 ps      150 ps
Partition setup slack, slow                        +0.311      +0.24       0
Partition hold slack, fast                         +0.015      +0.015      0
Partition clock network power                      5.81 mW     2.6 mW
Partition power                                    10.506 mW   7.3 mW      7.0 mW
Top's clock network power                          3.06 mW     2.75 mW
Chip power                                         67.07 mW    53.8 mW     52.0 mW
=================================================  ==========  ==========  ============

The clock-pin slew of 130 ps scales the trial's 114 ps by the 12% that
routing added in release 2.0. The partition's hold is repaired on the
routed partition at both corners (a margin of 0.03 ns), as before, so it is
planned as in release 2.0. The rx trees take the same settings. Their
insertion and skew (limits 3.5 and 0.5 ns) come from the clock report of
the routed levels, since no trial measured them.

The release 2.1 build (``runs/release-2.1-build.rst``) measured, against
the plan: insertion 5.638 ns (plan 5.76), partition skew 0.275 ns (0.30),
domain skew 0.648 ns (0.70), trunk spread 0.250 ns (0.22), clock-pin slew
72.8 ps in the partition and 112.4 ps in the top (130), partition setup
+0.118 ns (+0.24) and hold +0.035 ns (+0.015), partition power 7.263 mW
(7.3) and chip power 53.579 mW (53.8). The trunk spread and the partition's
setup came out worse than planned, and both stay within their limits.

The plan expects to miss both power goals, the partition's by about 0.3 mW
and the chip's by about 1.8 mW, since the chip holds four partitions and its
pads take 20.5 mW that the tree does not change. What stays after the tree
is the registers' own clock pins, 4.2 mW in a partition (sequential power),
and about 1.2 mW of switching on the leaf nets. A smaller tree than the
plan's costs insertion that the top does not have, unless the lockup latches
are clocked ahead of the readout region's balancing. Clock gating of more
register groups in the RTL is the next attempt that the power report
supports.

The trees alone left both goals missed (7.263 and 53.682 mW in the first
clean run of release 2.1). Release 2.1 therefore gates the counter banks'
pipeline registers (section "Counter bank pipeline"), the largest groups
that sign-off's power by instance showed clocked while they hold. Its clean
run (``runs/release-2.1.rst``) measured a partition at 5.630 mW and the chip
at 47.533 mW, with insertion 5.825 ns, partition skew 0.280 ns, domain skew
0.581 ns, trunk spread 0.219 ns, clock-pin slew 62.9 ps in the partition and
89.3 ps in the top, and partition setup +0.094 ns and hold +0.016 ns. The
banks' 20 gates added 97 ``sg13g2_buf_8`` (42 at the branch levels, 55 at
the last) and 27 delay buffers to the partition's tree, and the lockup
latches on the free branch 18 ``sg13g2_buf_16`` to the top's (counts of
``scripts/tree_buffers.tcl``). Release 2.2's clean run (``runs/release-2.2.rst``)
measured 5.701 mW a partition and 47.684 mW for the chip, and release 2.3's
(``runs/release-2.3.rst``) 5.700 mW and 47.757 mW.

Floorplan
---------

The die is square and pad-limited. Its north and east edges each carry 36
port pads and 10 supply pads, which fill them from corner to corner. The pads
are 80 um wide with a 1 um IO filler between neighbours, because abutting
supply pads break the contact spacing rule Cnt.b. With 180 um corner cells
and 140 um for the bond pads and seal ring on each side, an edge is
46 x 80 + 45 x 1 + 2 x 180 + 2 x 140 = 4365 um. The area inside the pad
cells is 4365 - 2 x (140 + 180) = 3725 um square. The core sits 60 um inside
that for the TopMetal1 and TopMetal2 core ring and is 3605 um square.

Every signal pad is an sg13g2_IOPadIn or sg13g2_IOPadOut16mA. Supply pads are
sg13g2_IOPadVdd and sg13g2_IOPadVss for the core and sg13g2_IOPadIOVdd and
sg13g2_IOPadIOVss for the pad ring. Each rx port's pads form a group of 20
along its partition, with its clock, frame and a ring supply pair in the
middle of the data pads, which puts the clock near the middle of its data.
Core supply pairs stand between the groups and at both ends of the north and
east edges. On the south edge ``core_clk`` comes first from the southwest
corner, followed by the output port, with a ring supply pair before each
group of up to four output pads for the 10 pF loads. The west pads sit
beside the top's own logic.

The chip has 106 signal pads and 36 supply pads (eight core pairs and ten
ring pairs). IO fillers close the gaps. The clock pad keeps the previous
part's position, and the core clock therefore enters far from the north and
east partitions. The order and position of every pad are listed once, in the
pinout of the Banister-HIST integration notes, which is generated from the
routed chip.

The partition outline is sized so that its cells and SRAMs fill 52% of its
core. The core is two SRAMs and a 200 um gap wide, 2 x 685.49 + 200 = 1571 um.
Taking 20 um² a cell (a scan flip-flop is 69 um², a two-input NAND 7.3 um²),
the planned 16,000 cells take 0.320 mm², and the four SRAMs take
4 x 685.49 x 219.77 um² = 0.603 mm². Divided by 0.52 that is 1.774 mm², so the
core is 1,774,000 / 1571 = 1129 um tall, rounded up to 1130 um (299 rows of
3.78 um). With a 5 um margin the outline is 1581 x 1140 um. The cell figure is
an estimate. The first synthesis gave 19,088 cells, 0.294 mm² with scan
flops, for a core of 1571.04 x 1099.98 um (291 rows) and an outline of
1581.60 x 1115.10 um with the margin rounded to the site and row grid
(5.28 and 7.56 um). That outline is fixed in the partition's flow settings
as numbers, since the chip's floorplan is built around it. A later change
of the netlist therefore shows as utilization and never moves the
partition under the top. With the counter banks' one-entry stage (see
Counter banks) the same outline holds the cells at a lower utilization.

The partitions keep a 90.6 um lane from the core's north edge and from its
east edge for port routes, and the plain channels between them are at most
50 um wide, the most that the requirements allow. Each partition's corner is
rounded to the row grid (3.78 um) and the vertical track grid (0.48 um)
towards the partition that it faces, so that no channel grows past 50 um:
P0/P1 is 49.92 um, and P1/P2 and P2/P3 are 49.14 um. Each lane is one TopMetal1 strap
pitch (75.6 um) wider than the 15 um that the routes alone need, so that it
keeps rows for the pads' repeaters and for the diodes of the partitions'
rx pins (see Pad repeaters) beyond the 25 um halo that clears the channels,
with a strap over them, and so that the partitions keep their place against
the straps. Two partitions and a channel across the north edge need
2 x 1581.6 + 50 = 3213 um of the core's 3605 um, and three partitions and
two channels down the east edge need 3 x 1115.1 + 100 = 3445 um, which
leaves a 69.8 um strip below P3 for its rx routes. The partitions sit as
follows (lower left corner in die coordinates, from the floorplan log):

=========  ================  ===========  ========================================
Partition  Lower left (um)   Orientation  Placement
=========  ================  ===========  ========================================
P0         681.12, 2778.30   R0           along the north edge, 49.92 um west of P1
P1         2312.64, 2778.30  R0           northeast corner
P2         2312.64, 1614.06  R0           49.14 um below P1, along the east edge
P3         2312.64, 449.82   MX           49.14 um below P2, near the core's south edge
=========  ================  ===========  ========================================

P2 and P3 face each other and share the channel between them for their
clock, readout and status pins, about 140 signals. The 49.14 um
horizontal channel holds about 234 tracks on Metal3 and Metal5 (117 each at
the 0.42 um pitch). At 40 um the routes along it came out long enough in a trial run to
load their drivers with up to 1.1 pF, so the channels were widened. P1's south pins and P2's rx routes share the channel between P1 and
P2, which rx2's repeaters reach across. P3's rx routes run along the strip below
it, near the south end of rx3's pads. The top's own logic fills the
L-shaped region to the southwest, about 5.4 mm², and is lightly used: the
plan's 11,000 cells came to 3,400 at the first synthesis (about 0.07 mm²),
together with two SRAMs. The two readout FIFO SRAMs sit
side by side, centred under the output pads 60 um above the core's south
edge, mirrored (MX) so that their pins face the readout logic to the north.
The output registers sit between them and the pads. The SPI port and the
register file sit near the west pads, in a region 200 um wide along them.
The rest of the top's cells are held in a second region during global
placement: the rows south of P0 and west of P2 and P3, and the strip west of
P0. The channels have no rows, and without that region the placer left the
readout engine's hold registers in them, toward the partitions' response
pins, and legalization moved them into the east lane (design review DR-26).
The region is released after global placement, since the detailed placer
keeps every cell that is not a member out of a region, and the resizer's
new cells join none.

Inside a partition (shown in R0) the four SRAMs sit in its four corners with
a 10 um keep-out. The pins of the macro are on its lower edge, so the north
pair is placed R0 with its pins facing down and the south pair MX with its
pins facing up. Banks 0 and 1 are in the north pair and banks 2 and 3 in the
south pair, from west to east. Between the rows of SRAMs is a band of
1130 - 2 x 219.77 = 691 um. The rx pins sit in the 200 um gap at the middle
of the north edge and the clock, reset, configuration, readout, status and
scan pins (71 in all) in the gap at the middle of the south edge. Data flows
from the north gap through the FIFOs, splitter, decoders and crossbar to the
four bank pipelines along the SRAM pin edges, and the readout path leaves at
the south gap. No crossbar route has to cross an SRAM. The regional gate
sits beside the clock pin. The cells are placed at a density of 0.70: at
0.60 the record splitter spread over 907 x 393 um, and its longest paths lost
setup on their wires after routing (design review DR-23).

Pad repeaters
~~~~~~~~~~~~~

An input pad's core output (``p2c``) drives at most 512 fF with a slew of
at most 1.2 ns at the slow corner, and the requirements ask for 10% of
margin on both. The routes from the pads to the partitions' rx pins are
long. P2's rx pins face the channel between P1 and P2, about 880 um west of
the east lane, and rx2's pads reach up to 980 um north of that channel.
Rx3's pads reach up to 1500 um north of P3's pins, which face the strip
below it. Along the north edge, each partition's rx pins sit in the middle
of its north edge, up to 800 um from the pads at the ends of its group.
Routed without repeaters, five rx2 pads missed both limits (rx2_data0 with
1.674 ns and 604 fF), and with repeaters on the east pads alone the rx1
pads came to within 7% of the slew limit (rx1_data3 at 1.117 ns).

Three floorplans were compared:

- Rx pins on the partition's east edge. This puts P2's and P3's pins beside
  their pads, but the one hardened partition then shows the same edge to P0
  and P1, whose pads are on the north edge as the requirements place them.
  P0's pins would face the channel between P0 and P1, up to 1.8 mm from its
  pads, so this option was rejected without a run.
- Rx2's pad group moved south to centre on the channel between P1 and P2.
  The east edge is full (52 pads of 81 um pitch), so the group can move only
  by the two slots of its supply pair, which shortens the longest route by
  about 160 um. Rejected.
- A repeater beside each rx pad. Every rx input pad drives one
  sg13g2_buf_8 in the lane beside it, and the repeater drives the route.
  An east pad's repeater stands at the east end of the lane row nearest its
  pad's centre line, and a north pad's in the north lane's top row, centred
  under its pad. Data, frame and clock of every port get the same cell at
  the same distance from their pads, so the link's timing at the partition
  pins keeps the skew of the routes alone. The repeaters are placed in the
  floorplan (``flow/banister_hist/pad_repeaters.tcl``, after the macro
  step), fixed and marked do-not-touch, and each pad's short net to its
  repeater is marked do-not-touch too, so that repair neither moves nor
  resizes them and hold repair buffers after the repeater.

The repeaters were chosen. Each partition input also gets an antenna diode
(``flow/banister_hist/partition_antennas.tcl``), in the row that adds the
least detour on the way to the net's driver. The nearest row put the
diodes of P2's rx pins, whose channel has no rows, about 800 um west of the
pins while their repeaters stand 800 um east, and the north lane had no
rows at 15 um, so P1's diodes went to the east lane. Both detours added
up to 1.6 mm to a route.

Those diodes guard a partition input only once the top's route has joined
them, and the router often joins them on Metal4. The south pins of P1 to P3
lie in channels without rows, and the top reaches them by Metal3 runs of up
to 900 um. While Metal3 is etched, such a run hangs on the partition's first
gate behind the pin alone, often a hold delay cell of 0.109 um². On release
2.2's chip that gave layer-by-layer antenna ratios up to 1802 against 200,
which sign-off's antenna check cannot see, since the partition's abstract
gives its pins no gate area. From release 2.3 the partition therefore puts
a diode of its own beside every non-clock input pin, in its own rows, and
joins it on Metal3 or below (``flow/hist_partition/route_setup.tcl``). On
release 2.3's chip no gate of a partition is over 200
(``runs/antenna-layers.rst``).

``scripts/pad_load_report.tcl`` on the top of the release 2.2 clean run
(``runs/release-2.2.rst``), slow corner: its placed database routed
globally, with the repeaters in place and taken out, and its routed
database with sign-off's extraction:

==============================================  =========  ==============  ==============
Rx pad nets (72)                                Without    With repeaters  With repeaters,
                                                (placed)   (placed)        routed
==============================================  =========  ==============  ==============
Largest load on a pad's ``p2c``                 427.2 fF   22.8 fF         14.6 fF
Largest slew at a pad's ``p2c``                 1.041 ns   0.202 ns        0.191 ns
Largest load on a repeater output (limit        -          417.1 fF        523.6 fF
2.4 pF)
Largest slew at a partition rx pin (limit       2.428 ns   1.815 ns        0.855 ns
2.5 ns)
==============================================  =========  ==============  ==============

Closure after routing
---------------------

Both levels end their routing with an ECO stage on the routed database, which
reads parasitics that ``scripts/extract_spef.tcl`` extracts at each corner.
The partition's (``flow/hist_partition/eco.tcl``) first repairs setup at a
margin of 0.1 ns by sizing cells alone, and then hold at a margin of 0.03 ns,
with both corners loaded so that a hold buffer keeps setup at the slow
corner. It works inside incremental global routing, where new or removed
buffers in setup repair stopped on nets without a route tree, and routes only
the nets that changed. The top's
(``flow/banister_hist/eco_repair.tcl``) loads one corner a run, since with two
corners loaded the generated out_clk and the partitions' trees take the slow
corner's latency at the fast one: slew, load and setup at the slow corner with
the functional constraints, then hold at each corner in each mode.

The top's ECO works in rounds on its routed database, and each round makes
these steps:

1. Extract both corners from the database that the last round routed.
2. Put a buffer beside every gate over the antenna rule
   (``flow/banister_hist/eco_antennas.tcl``).
3. Level the trunk at the five regional gates and balance the readout
   region's clock again on the slow corner's extraction, and put repeaters on
   the scan outputs' long wires (``flow/banister_hist/eco_clock.tcl``).
4. Repair slew, load, setup and hold, one corner and one mode a run.
5. Route only what changed (``flow/banister_hist/eco_route.tcl``).

Every cell that keeps its master is locked while the new and resized cells are
legalized, so the routing of the nets around them can stay. A net keeps its
wire when its pins, with their cells' masters, places and orientations, read
as they do in the round's routed input. A cell resized in place therefore
counts as a change. Every kept wire is written as FIXED during the routing, so
that the detailed router routes the other nets around it and never moves it,
clock nets included. When violations are left that only a held wire could
clear, the held nets that they name are released and routed with the changed
nets, and the stage lists them. The rounds end with the first round that
makes no edit, so that the figures of that round belong to the database that
the stage writes. Later rounds repair to half the first round's margins. The
sixth round ends the stage in any case: its edits are then left undone and
listed, and the database that it judged stands.

A diode protects a gate at a metal layer only when that layer or a lower one
joins them. The router reaches a diode beside the gate from its own track and
may join it to the net one layer higher, and the diode then counts for
nothing at the layer that breaks the rule. The ECO therefore puts a buffer
beside such a gate, so that the long wire ends at the buffer's larger input
and the gate gets a short net of its own. The ratio falls in proportion to the
gate area (sg13g2_dlygate4sd3_1 0.109, sg13g2_buf_4 0.315, sg13g2_buf_8 0.725
and sg13g2_buf_16 1.451 um2 in the kit's LEF), and the smallest buffer that
brings the ratio under 80% of the limit is used.

The readout region is balanced again because the tree stage judged it on
placement estimates, and the delay cells that it chose come out later than
the undelayed subtrees once routed. The ECO's balance aims at the later of
two figures on the slow corner's extraction: the region's latest sink without
delay cells, and the partitions' latest leaves (their clock pins' latency and
2.57 ns for the partition's own tree). A delay cell is known by its own
name, since a cell that drives the loads of one module stands inside that
module's hierarchy (``u_reg_file/clock_balance_cell1571``). Up to release
1.1 the step matched the full name, took such cells for tree, and counted
their delay into the first figure: in the release 2.0 trial the target rose
to 5.285 ns through two delay gates in front of the register file's window
registers, the region's latest sink read 5.359 ns, and the domain skew
0.940 ns. It first takes out every delay cell
whose subtree ends more than 0.03 ns past that target, and then delays the
early subtrees until every sink lies within 0.30 ns below it. That leaves
0.2 ns under the region's 0.5 ns skew limit, half of it for the nets that the
round routes again after the balance, and keeps the region beside the
partitions for the 0.8 ns skew limit across the domain. Later rounds balance
again only past 0.40 ns, since an antenna buffer on a clock net that a round
routes moves the region by a few tens of picoseconds. The same step puts a
buffer next to every register whose clock slew reads over 0.16 ns at the slow
corner, 10% under the 150 ps limit at the typical corner once scaled by the
ratio of the two corners on the earlier routed chip (0.204 against 0.168 ns
at the one pin over the limit).

Before that balance the same step levels the trunk. The branches are of
one length, but their last segments run through different surroundings: on
the first chip built on the partition placed at density 0.70, P0's carried
83 fF in the open logic region and P2's 242 fF, 198 fF of it coupling to the
signals in the P2/P3 channel. The partitions' gates read 2.654 to 2.811 ns and
the readout gate 2.451 ns at the slow corner: a trunk spread of 0.360 ns
against 0.3 ns, and a domain skew of 0.805 ns against 0.8 ns (design review
DR-27). The step estimates each partition's gate from its clock pin's latency
and slew (0.305 ns + 0.37 x slew after the pin, within 5 ps of that chip's
flat figures), sizes the first two buffers of every earlier branch down
(``sg13g2_buf_16``, ``buf_8`` or ``buf_4``) to meet the latest partition
gate, and brings the readout gate to 0.23 ns before the partitions' gates,
with one delay cell in front of it and the same sizing of its branch. The
region's tree is the deeper one: its latest sink comes about 2.58 ns after its
gate and a partition's earliest 1.618 ns after its own, so with the readout
gate d ns early the trunk spread is d and the domain skew about
2.58 - 1.618 - d + 0.05 (the delay cells' allowance and the partitions' residual
spread); d = 0.23 ns keeps both about 0.05 ns under their limits. The last
buffer of a branch, which drives its long segment, is left as it is, so that
no resize routes that segment again.

The scan outputs are left out of the setup repair, since the output pad's
4.9 ns into the board's 10 pF dominates their bound. Their wires are long:
P2's scan_out reached its west pad through one buffer and 2,042 um of wire
(DR-28). The ECO's first run of each round puts a buffer at the middle of
every net on a scan output's path that spans more than 1,200 um between its
driver and its one load.

In functional mode the scan outputs carry no data and no one reads them: the
tester reads them only while shifting, and shift mode times them against its
budget (20 ns of output delay in the 40 ns period). In release 1.0 their
functional paths were false, with that reason and no proof beside the
constraint. From release 1.1 the ``test_mode`` gates of the section "Modes"
hold the pins at 0, which the functional mode's case analysis propagates, so
the paths no longer exist in that mode. In release 1.0 the bound was one
core period, as on ``spi_miso``; against a partition's timing view it measured
more than one core period from the launching register, since the view's
clock-to-output arc holds the partition's own clock insertion, which
``-ignore_clock_latency`` cannot take out. ``scan_out[1]`` read 8.782 ns
against 8.695 ns with the view and 6.628 ns from its launching register in flat
timing, on the second clean run's chip after the ECO of 9fd073a. A bound of one
scan shift period instead broke the specification's limit on the longest
``set_max_delay`` (one core period), which sign-off's sdc check holds.

The same first run buffers every standard cell output whose load on the
extraction reaches 90% of its limit, with a ``sg13g2_buf_4`` beside the
driver that takes all of its loads but the antenna diodes. The setup run's
``repair_design`` reads the same extraction, yet it left
``ro_req_word[25]``'s register at 0.31 pF against 0.30 pF through three
rounds on that chip: it found the violation (RSZ-0036) and made no edit.

The partition's timing views are written one corner a run from its routed
database, with that corner's extraction and without the driving cells of its
flow constraints, which the timing model would otherwise count into every arc
from the clock pin. The partition's GDS takes fill on every layer up to
TopMetal1, and the chip's takes the kit's seal ring and fill outside the
partitions, 11.2 um clear of each pad opening (``scripts/gds_fill.py``,
``scripts/gds_sealring.sh``).

Sizes as built
--------------

The figures below come from the fifth clean run (commit ``c99b6b0``,
`fifth clean run <../runs/fifth-clean-run.rst>`_), with DECODERS at 2, the
one-entry bank stage of DR-17 and the partition placed at a density of 0.70,
and the figures of release 2.3 from its clean run
(`release 2.3 clean run <../runs/release-2.3.rst>`_). Release 2.1's smaller
clock trees took 203 cells out of the partition and 219 out of the top
against release 2.0 (`release 2.1 build <../runs/release-2.1-build.rst>`_),
and the counter banks' gates put 362 back into the partition.
The requirements (section Function) and the plan give the same estimates,
which the Estimate column repeats. A cell here is a standard cell. Fill
cells, the pad ring and the SRAMs are not counted as cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Figure
     - Built
     - Estimate
     - Record
   * - Partition, logic cells (synthesized, without buffers and ties, frozen
       RTL with the four-entry queues)
     - 19,088
     - 16,000
     - ``runs/first-synthesis.rst``
   * - Partition, synthesized cells
     - 20,229 (releases 2.2 and 2.3; 20,000 in release 2.1, 19,991 in release 1.0, 20,635 with the
       four-entry queues)
     - 
     - ``runs/signoff.csv``, ``runs/partition-rebuild.rst``
   * - Partition, placed cells after routing
     - 26,152 (release 2.3; 26,099 in release 2.2, 25,432 in release 1.0)
     - 16,000
     - ``runs/release-2.3.rst``
   * - Partition, standard-cell area
     - 0.355 mm² (release 2.3; 0.366 mm² in release 1.0)
     - 0.320 mm²
     - ``runs/release-2.3.rst``
   * - Top, synthesized cells of its own, with the pad cells
     - 3,455 (releases 2.0 to 2.3; 3,467 in release 1.0)
     - 11,000
     - ``runs/signoff.csv``
   * - Top, placed cells of its own after routing
     - 6,587 (release 2.3; 6,613 in release 2.2, 6,740 in release 1.0)
     - 11,000
     - ``runs/release-2.3.rst``
   * - Chip, placed cells
     - 111,195 (4 x 26,152 + 6,587, release 2.3)
     - 75,000
     - ``runs/release-2.3.rst``
   * - SRAMs, RM_IHPSG13_2P_512x32_c2_bm_bist
     - 18 (4 in each partition, 2 in the top), 2.712 mm²
     - 18
     - 

The partition's logic lies 19% above its estimate. The estimate was a
planning figure, and the splitter alone takes 6,770 cells, about half of
them in the tree sizer that finds a record's length in one cycle
(``runs/first-synthesis.rst``). Three decoders would have given 23,284 logic
cells, further from 16,000 (DR-10). The one-entry bank stage took 644
synthesized cells out. The buffers and ties of the synthesized netlist are
removed again at the floorplan, and there the scan flops replace the plain
ones, which raises the area and not the count. The roughly 5,400 cells that
layout adds up to 25,432 (6,400 up to 26,392 at the earlier density of 0.60)
are the clock tree below the regional gate and its ungated branch, the buffers of slew, load, setup and hold repair at
placement, clock tree and routing, and the antenna diodes. The kit has no
tap or end-cap cells, so none are placed.

The top's own logic lies far below its estimate, because its readout engine,
FIFO control, SPI port, registers and counters need no more, and no logic is
added to reach a size. Of the 6,660 placed cells of an earlier build of the
top (``runs/top-eco.rst``), 4,993 were logic and repair buffers, 688 hold
buffers, 413 clock trunk, tree and balancing cells, 494 antenna diodes and 72
pad repeaters; the fifth clean run's 6,740 were not broken down. The
partitions hold 4 x 25,432 = 101,728 of the chip's 108,468 placed cells,
against the 64,000 that the estimate gave them, for the reasons above.

The 18 SRAMs are those of the plan, each 685.49 x 219.77 um, 0.603 mm² in
a partition and 0.301 mm² in the top.

Power
-----

The static IR drop limit is 3% per rail, which is 36 mV of the 1.2 V supply.
Because the drops of the two levels add, the limit is shared out, 1.0%
(12 mV) inside a partition and 2.0% (24 mV) in the top from the pads to the
partition's supply pins.

A partition has Metal1 rails along its rows, Metal5 straps over its SRAMs
that cross the SRAMs' Metal4 supply pins, and a TopMetal1 grid whose vertical
stripes are its supply pins. It routes signals on Metal1 to Metal5. The top
has a TopMetal1 and TopMetal2 core ring on the supply pads, horizontal
TopMetal2 straps across the whole core that connect to the TopMetal1 stripes
of every partition where they cross, and its own Metal1 to TopMetal1 grid
elsewhere. The top routes signals up to TopMetal1, and TopMetal2 carries
power only.

Targets
-------

Setup targets apply at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
is also checked at the fast corner.

=======================================================  ==========================
Target                                                   Limit
=======================================================  ==========================
Core, rx and output clock frequencies                    115, 100 and 57.5 MHz
Scan shift frequency                                     25 MHz
Setup uncertainty                                        3% of each period
Hold uncertainty                                         50 ps
core_clk insertion delay, pad to any flip-flop or SRAM   at most 5.9 ns
Trunk latency across the five regional gates             within 0.3 ns
core_clk skew within a region                            at most 0.5 ns
core_clk skew across the domain                          at most 0.8 ns
rx_clk insertion delay from its pad                      at most 3.5 ns
rx_clk skew                                              at most 0.5 ns
core_clk registers behind a regional gate                at least 90%
Static IR drop per rail                                  at most 3% (1.0% partition,
                                                         2.0% top)
Hits per port, dense events of eight full records        at least 2000 per 1000 core
                                                         cycles, no event dropped
Updates per partition, hits spread over the banks        4 per core cycle
=======================================================  ==========================
