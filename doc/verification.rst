Banister-HIST verification
==========================

The chip testbench ``banister_hist_tb`` drives Banister-HIST only at its pins:
the four input ports, the SPI register port, ``rst_n`` and ``test_mode``. It
checks every readout record, the status counters and the output port timing
against the
reference model in ``tb/hist_model.sv``, which holds the link format (tree
encoder and decoder, event builder and parser), the per-port histograms with
saturation, the window and skip rules and the readout record format. The same
testbench tests ``hist_partition`` where it stands in the chip, as
``dut.u_partition0`` to ``dut.u_partition3``.

Running it
----------

You run every run of the testbench through sign-off::

    signoff run signoff/banister_hist.toml --only design,bench
    signoff run signoff/hist_partition.toml --only design,bench

A run is selected with ``+test=NAME`` and takes the core clock period from
``+period_ns``. ``+seed=N`` changes the random streams, which come from the
model's own generator, so every simulator start of a run sends the same
words. A run prints its progress, ``FIGURE`` lines and, last, ``BENCH PASS``
or ``BENCH FAIL``. Each readout prints its records and its core cycles from
the 24th rising edge of the ``START`` write to the trailer's last beat. A watchdog stops a run after 3 ms of simulated time.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Interface
     - Stimulus
   * - ``core_clk``
     - ``+period_ns`` (8.695 ns)
   * - ``rx0_clk`` to ``rx3_clk``
     - 10.0 ns each, rising at 0.3, 2.8, 5.3 and 7.8 ns within the period;
       data and frame change 2.5 ns after each rising edge
   * - SPI
     - mode 0 at 12 MHz, 120 ns with ``spi_cs_n`` high between transfers
   * - ``rst_n``
     - low for 24 core cycles at the start of every run, released between
       core clock edges
   * - ``test_mode``
     - held low, except in the ``test_mode`` run
   * - ``scan_en``, ``scan_in``
     - held low

Idle words between events carry random data with ``frame`` low. Before a
readout whose outcome must be exact, the links are stopped and 600 core
cycles are allowed for the events to drain.

Checks in every run
-------------------

- The model checks its encoder against its decoder at time zero, including
  the tree examples of the interface.
- ``STATUS`` read 100 ns after the power-on reset is 0x1F0: every region's
  clock runs while the banks clear, and no port is ready yet.
- ``out_data`` and ``out_valid`` change only with a falling edge of
  ``out_clk``. Out of reset and outside test mode, every change must come
  within 1.0 ns of a falling edge, before or after it, or the run fails with
  a ``PHASE`` message. A change at a rising edge (8.695 ns from the nearest
  falling edge) or at the phase of releases 1.0 and 1.1 (4.35 ns after
  ``out_clk`` rises) fails. The simulations of the RTL and of the netlists
  have no delays, so a change and its edge fall in the same time step, and
  the tolerance only covers their order.
- This phase assertion is the proof of the multicycle hold on the output
  port in the functional constraints
  (``set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to
  {out_data[*] out_valid}``). The hold check moves back one core period
  because the output registers never change on a ``core_clk`` edge at which
  ``out_clk`` rises, and the assertion fails whenever they do.
- Each run prints ``OUT_PHASE`` with the number of changes checked and
  missed and the words and idle cycles taken at the rising edges of
  ``out_clk``. A run that took words but checked no change fails.
- ``out_clk`` rises with ``core_clk``, its period is two core periods, and it
  keeps running out of reset. In reset ``out_clk`` and ``out_valid`` are low
  and ``out_data`` is zero, from the fifth core cycle of a reset and from the
  ninth of the power-on reset. Out of reset ``out_data`` is zero whenever
  ``out_valid`` is low.
- Each pixel record has type 1, a port from 0 to 3, zero in bits 55:46, a
  region inside that port's window as it was at ``READOUT.START``, a count of
  at least 1 and a ToT sum of at most 15 times the count. Within a port the
  pixel index ascends, so no word is sent twice.
- The trailer carries the ``SCAN_STEP`` of the readout's start and the number
  of pixel records sent. ``READOUT.BUSY`` is set after ``START`` and clear after
  the trailer. A readout is open from ``START`` until its trailer or a
  reset, and ``out_valid`` high while no readout is open is an error.
- ``scan_out`` is 0 on every core cycle with ``test_mode`` low, from the end
  of the power-on reset, and each run prints the toggles of each bit in
  those cycles (``SCAN_OUT toggles``). The partition's RTL ties its
  ``scan_out`` to 0, so the chain ends can toggle only in netlists with
  stitched chains.
- ``spi_miso`` is low while ``spi_cs_n`` is high.
- The design's assertions are checked from the release of the power-on reset
  on. Before it they are held off, since in a run from random starting values
  a reset synchronizer whose input starts low sees no falling edge and keeps
  its random output until the first clock edge, which the assertions of the
  region behind it would sample. Sign-off's gate-level run of the chip from
  random start 3 stopped there on a partition's assertion before this.

In the ``test_mode`` run the output port checks change while ``test_mode`` is
high, because ``out_clk`` is then ``core_clk`` itself. ``out_clk`` must equal
``core_clk`` 0.2 ns after each of its edges, out of reset. The phase
assertion and the checks of the ``out_clk`` period and of ``out_clk`` low in
reset are left out while ``test_mode`` is high, and the period check starts
afresh when it falls.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 34

   * - Run
     - What it covers
     - Finding
     - Passes when
   * - ``workload``
     - All four ports send 40 back-to-back events of eight full records over
       48 regions each, then a readout. This run is also the power
       workload.
     - DR-10, DR-11
     - The readout equals the model, ``DROPS`` is 0 and the lowest port
       histograms at least 2000 hits per 1000 core cycles. Prints
       ``FIGURE hits_per_kcycle`` and ``FIGURE link_ceiling_hits_per_kcycle``.
   * - ``reset``
     - Each port's ``PORT_RESET`` in turn, set and cleared in mid-traffic,
       then ``rst_n`` during a readout with traffic on every port and a
       header in the first ``rx_clk`` cycle after the release, then a readout
       after a second ``rst_n``. That header comes before the fourth
       ``rx_clk`` edge, which the interface asks a link's first event to
       wait for, and before ``READY``; its payload has no word with
       ``frame`` high, and the run checks that it is not counted.
     - DR-6, DR-14
     - See the outcomes below. The first readout after the second ``rst_n``
       holds only the trailer.
   * - ``drops``
     - Every hit of a port on one bank, three or four hits a record, so the
       port offers more than one update per cycle to that bank and its FIFOs
       fill.
       Each pixel of the bank is hit twice. Then the counters are cleared and
       sparse events follow.
     - DR-1, DR-3
     - Every port drops at least one event. ``DROPS`` equals the number of
       events that lost records, every event lost only its last records, and
       nothing else is lost or invented.
   * - ``gating``
     - One event into each stopped partition with nothing else to wake it,
       then sparse events after idle gaps of 20 to 300 words with every gate
       enabled, a readout after 2000 idle cycles, then ``GATE_ENABLE`` 0x0A
       and 0x00 with more sparse events, a readout and an empty readout.
     - DR-2, DR-15
     - ``EVENTS`` counts the single events 600 core cycles after their last
       word, before any readout. Readouts and counters equal the model.
       ``STATUS`` shows the partition clocks stopped while idle and every
       clock running with the gates disabled.
   * - ``readout_traffic``
     - A readout started during dense traffic over 32 regions per port that
       runs until its trailer, then a second readout after the traffic.
       Then one sparse histogram, four records per port, is sent and read
       out twice, with ``START`` 2 ns after a rising and then after a
       falling edge of ``out_clk``. Last, 128 full records a port, one on
       each region of the window, and a readout of all 8192 words.
     - DR-8
     - Each pixel's counts and ToT sums over the first two readouts add up
       to the model's. The last two readouts equal the model, and their
       first words, and their last words, arrive exactly one core cycle
       apart, counted from the edge before ``START`` (616 and 615, 20724
       and 20723 core cycles). Nothing from ``START`` to the record FIFO
       depends on ``out_clk``, so the records enter the FIFO on opposite
       phases of ``out_clk`` in the two readouts, and the output stage must
       take both. The full readout equals the model with 8192 pixel
       records.
   * - ``saturation``
     - 4200 hits at link rate on one pixel (port 0), on each of two pixels
       of one bank in turn (port 1), on a pair of pixels in two banks that
       share each record (port 2) and on one pixel with ToT 15 (port 3).
     - 
     - Counts read 4095 with the sum of the first 4095 ToTs, and count again
       from zero after the readout.
   * - ``window``
     - Records 30% outside the window, windows that wrap past region 1023,
       window changes between steps and during a readout, ``START`` while
       busy, and ``SKIPS`` cleared by a write.
     - DR-3
     - Readouts, ``SKIPS`` and ``EVENTS`` equal the model. A readout uses the
       windows and ``SCAN_STEP`` of its start.
   * - ``framing``
     - Padding words with ``frame`` high, W shorter than the records need,
       events without records or without payload, payload words with
       ``frame`` high, W of 255, and ``PORT_ENABLE`` cleared during an event
       and set again in mid-traffic.
     - DR-13
     - Readouts and counters equal the model. The event in progress when
       ``PORT_ENABLE`` is cleared is counted whole, and after it is set a
       cut separates ignored from whole events.
   * - ``spi``
     - Reset values, write and read back of every register, writes to
       read-only registers, transfers of 23 and 12 bits, the gaps in the map
       and the aliases of each register with address bit 5 or 6 set, and
       each counter cleared alone. Then ``rst_n`` falls 1 ns after a
       ``core_clk`` edge in the middle of a read of ``ID``, while
       ``spi_miso`` is high.
     - 
     - Every read returns the expected value, and writes to unmapped
       addresses change nothing. ``spi_miso`` is low 1 ns after ``rst_n``
       falls, before the next ``core_clk`` edge, and stays low in reset.
       After the reset every register reads its reset value.
   * - ``test_mode``
     - ``test_mode`` high and ``scan_en`` low from power-on, with the links
       driven from ``core_clk``. Register writes and reads, events on every
       port, ``rst_n`` low with traffic and SPI writes, events after it, then
       ``test_mode`` low and a readout. Then a second ``test_mode`` pulse
       with ``rst_n`` high, with events before and after it and a readout.
       See below.
     - DR-7
     - ``ID`` reads 0xBA41 and written registers read back. ``EVENTS``,
       ``SKIPS`` and ``DROPS`` equal the model before and after the reset,
       and the reset leaves every register at its reset value. The readout
       after ``test_mode`` falls equals the events sent after the reset, and
       the readout after the second pulse equals the events sent since the
       first readout.
   * - ``hit_maps``
     - Every map of one or two hits, every map with one hit in each pair,
       and 35 row shapes (one or both column halves, each half 2 to 6 bits)
       alone in either row and after a row 0 of each length from 3 to 14
       bits, 882 maps on every port. They are sent twice: back to back, then
       each behind a full record and a single hit, so that the second
       decoder takes it while the first one is busy.
     - 
     - The readout and counters equal the model.
   * - ``soft_reset``
     - Port 0 alone. An event of 255 payload words whose payload word 246
       has ``frame`` high and reads as a header of one record (0x0102),
       followed by that record's two words. First ``PORT_RESET[0]`` is set
       by a write whose 24th rising edge comes 100 ns after the event's
       header and cleared by the next write, near payload word 226. Then the
       same event with its header 100 ns after the set, cleared near payload
       word 206. Then a whole event. Then twice: an event of one hit,
       ``STATUS`` showing the partition's clock stopped, and ``CONTROL``
       written with 0x1F and 0x0F, with the gates enabled; then one more
       event.
     - 
     - ``EVENTS0`` and each readout equal the model exactly: the first
       event counted once and the second not at all, with an empty
       histogram after each, since the rest of an event is discarded
       through the release. No assertion fails, ``read_gray_step`` among
       them, across the soft resets with the clock stopped.

Outcomes that the specification leaves open
-------------------------------------------

Where the specification allows more than one outcome, the events use pixels
that no other record of the readout touches (in ``drops``, two layers with
ToTs 0 to 7 and 8 to 15). The testbench then reads from the readout which
records were counted, whole, in part or not at all, and judges the pattern.

.. list-table::
   :header-rows: 1

   * - Case
     - Accepted outcome
   * - Event that lost words in a full FIFO
     - Its first records counted whole, the rest not at all. ``EVENTS`` may
       miss events whose header was lost.
   * - Records around a ``PORT_RESET`` write
     - Records whose last word arrived 100 core cycles before the write are
       counted. Records within eight of the first lost one may be counted in
       part. Headers 24 core cycles after the write are ignored until the
       bit is cleared.
   * - Events after ``PORT_RESET`` is cleared or ``rst_n`` released
     - Whole events ignored, then whole events counted. After ``PORT_RESET``
       every header later than 8 ``rx_clk`` and 24 core cycles is counted.
       After ``rst_n`` no header before 512 core cycles is counted and every
       header after 624 core cycles plus 8 ``rx_clk`` cycles is.
   * - ``PORT_ENABLE`` set in mid-traffic
     - Headers before the write ignored, headers 400 ns after it counted.
   * - Hits during a readout
     - In either readout, each exactly once.

Test mode
---------

With ``test_mode`` high and ``scan_en`` low the specification (Banister-HIST
specification, Modes and Resets) defines two changes. A ``clock_mux`` replaces
each rx clock and ``out_clk`` by ``core_clk``, and a ``reset_mux``
makes every reset network (each region's core reset, each rx reset, each
input path reset) follow the ``rst_n`` pin. It states no other difference
from ``func``, so the ``test_mode`` run checks the following at the pins:

- After the power-on reset in test mode, ``STATUS`` reads 0x1F0 during the
  bank clear, every port becomes ready, ``ID`` reads 0xBA41 and written
  registers read back.
- ``out_clk`` equals ``core_clk`` whenever ``rst_n`` is high.
- Each port is driven half a core period after ``core_clk`` rises, for
  capture on the next rising edge, while the rx clock pins keep running at
  100 MHz. Events on every port are counted in ``EVENTS`` and ``SKIPS``.
- While ``rst_n`` is low the chip ignores headers on every port and SPI
  writes. After it, every register holds its reset value and the counters
  read zero.
- Events after the reset are counted, and their histograms are read out
  after ``test_mode`` falls.
- With ``rst_n`` high and ``scan_en`` low, the setting of a capture cycle,
  ``test_mode`` rises again for 100 core cycles with the links idle.
  ``SCAN_STEP`` reads back while it is high, and after it falls the events
  sent before and after the pulse are read out exactly.

The specification does not describe a change of mode without a reset. The
run lowers ``test_mode`` with ``rst_n`` high and the links idle, and expects
the histograms and registers to stay, because no reset network then sees a
reset. From there the ports take events on their own clocks again,
``out_clk`` is ``core_clk`` divided by two, and the readout must equal the
events sent after the reset in test mode and after it. Within the run the
testbench raises ``test_mode`` 1 ns after a falling edge of ``core_clk`` and
lowers it 1 ns after a rising edge, so that the clock mux of ``out_clk``
never makes a rising edge between two of ``core_clk``.

The run does not read out while ``test_mode`` is high. The specification
does not say how a readout beat appears at the output port while
``out_clk`` is ``core_clk``, nor whether ``out_clk`` stops in reset, nor
whether regions gate their clocks or ``PORT_RESET`` acts in test mode, so the
run checks none of these. ``scan_en`` stays low throughout.

Unit testbenches and the phase check
------------------------------------

Two testbenches under ``tests/`` drive single units where the chip's pins
cannot reach them in a run of sign-off length. ``make unit`` runs both, the
phase check and the counter bank gating proof, and ``make ci`` runs ``make
unit``. Each script reports its
steps and ends with a summary line of checks passed and failed, and a
missing file or tool or a failed build fails it.

.. list-table::
   :header-rows: 1

   * - Script
     - What it covers
     - Passes when
   * - ``tests/run_crossbar_bank.sh``
     - The crossbar and the four counter banks with the SRAM model of the
       PDK: random hits, every lane on its own bank in every cycle, every
       lane on one bank, one pixel from every lane, three pixels of one bank
       with read-and-clears between the hits, read-and-clears during spread
       hits, and 4200 hits on one pixel.
     - Every read-and-clear returns the word in arrival order, every offered
       hit is counted once, and the rates are at least 4 updates per cycle
       spread and 1 on one bank with even lane shares. Prints
       ``FIGURE updates_per_cycle`` and
       ``FIGURE one_bank_updates_per_cycle``.
   * - ``tests/run_status_counters.sh``
     - The status counters alone: each counter at its own pulse rate, a
       clear that meets a pulse, all twelve counters to 0xFFFF and 20 pulses
       past it, then a clear of each counter at the limit (DR-18).
     - Every counter equals its model after every edge, stops at 0xFFFF and
       clears from it. A copy with bit 1 of the ``DROPS1`` limit compare
       inverted stops at 0xFFFD and fails.
   * - ``tests/run_phase_check.sh``
     - The testbench's ``readout_traffic`` run (seed 1), built with Verilator
       once from the sources and once from a copy of ``rtl/``, ``tb/`` and
       ``design.json`` in which the output registers take the enable
       ``!out_phase``, the ``core_clk`` edges at which ``out_clk`` rises.
     - The run on the sources ends ``BENCH PASS`` with changes checked and
       none missed, and the run on the moved copy misses changes and ends
       ``BENCH FAIL``. The script fails if its edit matches anything but
       one line or a simulation does not start. On release 2.0 the sources
       passed with 17013 changes checked, and the moved copy missed 17013 of
       17013.
   * - ``tests/run_bank_equiv.sh``
     - The counter bank of the checkout, whose pipeline registers load only
       with a valid stage (release 2.1), against the ungated bank of the
       release 2.1 build (``tests/counter_bank_reference.sv``). sby proves
       with ``abc pdr``, from one reset cycle and any inputs after it, with
       both banks on one SRAM read port, that every output, the read and
       write enables, and the addresses and write data while enabled are
       equal, and ``rsp_data`` from the first response on.
     - The proof passes, and the same proof on a copy that loads
       ``older_data`` with ``modify_valid`` fails. The script fails if the
       SRAM instance or the edit matches nothing, if sby is missing, or if
       either proof ends without a result.

Not covered
-----------

The chip testbench drives no status counter to 0xFFFF, and it does not make
a clearing write meet an event in the same cycle. The status counter
testbench covers both at the unit's ports only. Of the unmapped addresses,
only the gaps and the aliases above are tried. The data launch time is fixed
at 2.5 ns, which is the same as any other time within 1.0 to 4.5 ns in a
simulation without delays. For the same reason the phase assertion checks
the ``core_clk`` edge on which the output registers change, not the pad and
tree delays, which sign-off's output budgets measure. The shift mode is not
exercised here. A capture cycle is not simulated on the netlists, and
nothing checks ``out_data`` and ``out_valid`` after a shift. The Banister-HIST
interface tells you to hold ``rst_n`` low after a scan test before
functional use.

Checks after layout
-------------------

``make own-checks`` runs the project's own checks on the final netlists and
routed databases of both levels, and the four-state reset simulation on the
RTL.

.. list-table::
   :header-rows: 1

   * - Script
     - What it covers
     - Passes when
   * - ``tests/run_scan_shift.sh``
     - Traces every scan chain from its ``scan_in`` through the scan inputs,
       and shifts alternating and random patterns through the partition's
       chain and the chip's four chains (DR-7). The chip's simulation first
       runs 16 cycles in functional mode, raises ``test_mode`` half a shift
       period before the first shift edge, and after the shift lowers it for
       16 more cycles.
     - Every scan register and lockup latch is on one chain with its clear
       held off in shift mode, every pattern comes out after exactly the
       chain length, and ``scan_out`` is 0 in every functional cycle.
   * - ``tests/run_flat_bench.sh``
     - The testbench's ``workload`` and ``test_mode`` runs on the flat
       routed netlists, the top's with the partition's, with cell models
       from Liberty without delays and registers at random starting values.
       Only here do the testbench's checks see the scan chains, because
       sign-off's gate simulation runs the partitions as RTL, whose
       ``scan_out`` is tied low.
     - Each run ends ``BENCH PASS`` with no error and prints its
       ``OUT_PHASE`` line, and the ``workload`` run prints its
       ``SCAN_OUT toggles`` line.
   * - ``tests/run_reset_x.sh``
     - The chip's RTL in Icarus from unknown values, through a reset, the
       bank clear, SPI accesses and an empty readout.
     - Every control output is known after reset, and ``scan_out`` is known
       and 0 while ``test_mode`` is low, from two cycles into reset.
   * - ``scripts/flat_timing.sh``
     - Both levels timed flat in both modes at both corners (DR-9). It reads
       the standard cells from the flow's platform folder, as the flows and
       sign-off do, because the kit's later copy of that Liberty is slower
       and would open a gap that has no cause in the hierarchy. Each level's
       netlist is written from the database that it extracts, with the
       antenna diodes (``scripts/write_netlist.tcl``). It fails on any SPEF
       name that the netlists lack and on any net whose parasitics lack a
       load pin; with the flow's final netlists, which leave out the
       diodes, it failed on release 2.2's layout with 3857 such names
       (``runs/flat-netlist-diodes.rst``).
     - ``FLAT PASS``
   * - ``scripts/clock_report.sh``
     - The clock targets of the specification at both corners, on the same
       netlists and with the same parasitics checks as the flat timing.
     - ``CLOCK PASS``
   * - ``scripts/check_chip_floorplan.tcl``
     - The chip's floorplan (``make check-floorplan-banister_hist``, in CI
       on the floorplan built with the partition's views from its clock
       tree).
     - ``CHIPFLOOR PASS``: each channel between partitions, P0/P1, P1/P2
       and P2/P3, is at most 50 um wide.
   * - ``scripts/check_top_layer.tcl``
     - The chip's routed database, in place of sign-off's routing
       ``top_layer`` item (``tb/pending``).
     - No wire of a signal or clock net lies above TopMetal1.

The flat bench (``workload`` and ``test_mode`` on the flat routed netlists),
the chip's scan shift simulation and sign-off's gate simulation ran on
release 2.3's netlists in its clean run (``runs/release-2.3.rst``) and
passed: 2 of 2 flat runs with every output phase checked, and 8 of 8 scan
shift checks. They passed on the netlists of releases 2.0 to 2.2 in their
clean runs as well.

The partition's ECO stops when an antenna violation remains after its
repair. ``check_antennas``, which that stop reads, found the one net of the
routed partition of run 2 of the release 2.1 build
(``runs/release-2.1-build.rst``), whose ECO had no such stop.

The ``scan_out`` checks came with release 1.1. On release 1.0's netlists,
whose ``scan_out`` follows the chain ends, the flat ``workload`` run failed
the testbench's check (13,626 cycles, with 134 to 154 toggles a bit) and the
scan shift simulation failed its functional cycles (32 wrong), while every
chain still shifted. The ``test_mode`` run passed there, since the chain
ends stay 0 through its functional part. The reset check was seen to fail on
an RTL copy with one gate inverted. The testbench samples ``scan_out`` once a
cycle, so a glitch inside a cycle is not seen.

Mutants
-------

On release 2.2's RTL, in the clean runs of releases 2.2 and 2.3
(``runs/release-2.2.rst``, ``runs/release-2.3.rst``), the default draws of both levels passed the bar with the survivors of the table
below: the chip's #6, #18 and #27 in the main draw and #96, #99 and #103 in
the control draw (with #98 set aside by rule and redrawn), and the
partition's #13 in the main draw and #95, #103 and #105 in the control
draw. No mutant of the counter banks' enables survived. The bank with
every enable stuck at 1 is the ungated bank, which ``tests/run_bank_equiv.sh``
proves equal to the gated one, so those mutants are equivalent and no test
can catch them (DR-37).

On release 2.0's RTL the sign-off mutant check (``signoff run --only
mutants``, default draw) of the chip configuration caught 27 of 30 mutants in
the main draw and 17 of 20 in the control draw. One mutant of each draw was
proved equivalent and replaced. The partition's check was not run again for
release 2.0. Its last run caught 29 of 30 and 17 of 20, with one mutant of
its control draw proved equivalent and replaced.

In the units that release 2.0 changes, the default draw's mutants of
``out_serializer`` (#8, #106) and ``clock_controller`` (#13) are caught. The
chip's draws with ``--seed 2`` and ``--seed 3`` caught four more
``out_serializer`` mutants, two more of ``clock_controller`` and one on the
test input of the ``out_clk`` mux. The draw of ``--seed 3`` caught 27 of 30
and 17 of 20. The draw of ``--seed 2`` caught 24 of 30, below the bar of 26,
with its other survivors in units that release 2.0 does not change (the
record splitter, a reset mux, the ``scan_en`` pad, the status counters and a
reset synchronizer). They have not been worked on.

These mutants survive in the default draws of releases 2.2 and 2.3, and no test at
the pins reaches them within the time limit of the runs, or, for the
partition's #13, within what the interface allows a link to send:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no run catches it
   * - chip
     - bit 1 of the 0xFFFF compare of ``DROPS1`` inverted
     - the counter must reach 0xFFFD, which takes 65,533 dropped events, at
       least 655 us of full FIFOs on one port. The status counter testbench
       catches it (DR-18).
   * - chip
     - P0's region gate enable without its reset
     - every bank clears after a reset, which holds the enable at 1 on the
       first edge of the free clock
   * - chip
     - pin B (``test_mode``) of a ``scan_out`` AND gate in the pad ring
       (#27 in all three draws)
     - its pin A is the partition's ``scan_out``, which the partition's RTL
       ties to 0, so the gate's output is 0 whatever pin B does in every
       RTL simulation. Only netlists with stitched chains expose that pin,
       in the chip's scan shift simulation on the final netlists and in the
       flat bench.
   * - chip
     - the FIFO-not-empty term of P2's wake request
     - the FIFO head's valid flag, which the idle status also reads, wakes the
       region a cycle earlier. A drop report pending with both FIFOs empty
       cannot occur, since a drop needs a full FIFO.
   * - chip
     - the waiting flag in P0's readout port busy status
     - whenever it is set, the bank that holds the read-and-clear is busy too
   * - chip
     - P3's splitter compare-valid flag without its reset
     - it is used only with two flags that reset to 0, and is written again
       on the first edge after reset
   * - partition
     - the first stage of the synchronizer that releases the link word
       capture and the count of payload words, stuck at 1
     - the count then leaves reset one ``rx_clk`` edge earlier than the rest
       of the rx side. It shows only for a header that arrives on the second
       ``rx_clk`` edge after the port's release from ``rst_n``, whose
       payload holds a word with ``frame`` high: the design, still in
       reset on that edge, misses the header and takes that word as a
       header, and the mutant captures the header and counts its payload.
       After ``rst_n`` the banks clear for 512 or more core cycles, longer
       than an event of 255 words, so the two differ at the pins only when
       the rx clock starts after ``READY``. A header on that edge is input
       that a link must not send: the Banister-HIST interface (section
       "Resets") asks a link to start its first event on the fourth
       ``rx_clk`` edge after ``rst_n`` rises, or after its rx clock starts
       when that is later, and the Banister-HIST integration notes list the
       case under "Known limitations".
   * - partition
     - bank 2's ``op_ready`` stuck at 1
     - no header and no readout request is accepted before the banks are
       clear, so no operation reaches a bank while it clears. The crossbar
       and bank testbench catches it ("banks refuse operations while
       clearing").
   * - partition
     - the readout port's busy status left out of the idle status
     - the region's clock can then stop for one cycle between the grant of a
       read-and-clear and the bank's first stage. Every register of the
       region stops together, so the response only comes a cycle later.
   * - partition
     - ``sts_event`` without its reset
     - its source is held at 0 in reset, and the region's clock runs in
       reset, so it is 0 from the first edge of every reset
