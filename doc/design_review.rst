Banister-HIST design review
===========================

The plan of Banister-HIST was reviewed against its requirements before design
work began, by working concrete cases through it. Every finding below has a
failing case, and every fix of the design is part of the Banister-HIST
specification and the Banister-HIST interface. DR-1 to DR-11 come from that
review. DR-12 to DR-15 were found afterwards by reading the plan against the
requirements, and nothing was run for them before their fixes were decided.
DR-17 and DR-18 come from survivors of the sign-off mutant check. DR-19 to
DR-22 come from closing the routed chip: its sign-off run (DR-19, DR-20), its
flat timing (DR-21) and the netlist change of DR-17, which the partition's
outline would have followed (DR-22). The runs named for DR-19, DR-20 and
DR-22 are those of the partition and chip built again with the fixes. DR-23
to DR-25 come from the rebuilt partition's sign-off and the chip's clock
report, DR-26 to DR-28 from the first chip built on that partition, and
DR-29 from the third clean run's sign-off. DR-30 comes from reading release
1.1's change, the test_mode gate on each scan output, at its mode changes
before the ECO was built. DR-31 comes from reading release 2.0's output
stage, whose registers take the rising edge of ``core_clk``, before its RTL
was written. DR-32 comes from reading release 2.1's clock tree plan (the
specification, section "Clock structure") before its runs, with the trials
at the tree that it cites. DR-33 to DR-37 come from reading the counter
banks' clock gating of release 2.1, one group of registers each, before its
clean run, with a sequential equivalence proof of the gated bank against the
ungated one and the unit bench on mutants of each enable. DR-38 comes from
the clock report of the first clean run of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-1 An rx FIFO pointer jumps two steps.
     - A 16-entry FIFO read two words per cycle moves its Gray read pointer
       from 2 to 4, changing two bits. The rx side can sample a pointer in
       between, see room, and overwrite an unread entry.
     - high
     - Two 8-entry FIFOs for even and odd words, so each pointer moves one
       step per clock at most.
     - Testbench run that fills the FIFOs behind stalled banks and checks
       every word. Assertion that each Gray pointer changes one bit per edge.
   * - DR-2 A transfer into a sleeping region completes on a suppressed edge.
     - With P0's gate off, an ungated FIFO pop or a frozen ``ro_req_ready``
       completes on the edge that registers the enable, while the first
       gated edge comes one cycle later. The header or a read-and-clear is
       lost.
     - high
     - Every ready or pop of a gated region is ANDed with its registered
       enable. The FIFO read pointers are on the gated clock.
     - Testbench runs with sparse events and with a readout after idle gaps.
       Assertion that no handshake completes while the enable is low.
   * - DR-3 The status counters stop with the readout region's clock.
     - During a scan step without SPI access or readout, the readout gate is
       off, so 1000 events and 3 drops read back as 0.
     - high
     - Status counters on the top's ungated branch, fed by the partitions'
       status pulses. An rx-side drop reaches the core side through a
       synchronizer.
     - Testbench run that forces drops and skips with gating allowed and
       reads the counters over SPI.
   * - DR-4 Ungated registers run 2 ns ahead of the gated leaves.
     - With tree synthesis only below the gates, the enable register,
       synchronizers and FIFO pointers are clocked at 2.8 ns and the gated
       registers at 4.8 ns, against a 0.5 ns skew limit.
     - high
     - Ungated registers on a branch through an always-enabled gate beside
       the regional gate, balanced with the gated subtree.
     - Per-region clock report at both corners, and sign-off timing.
   * - DR-5 The output port's setup margin is negative.
     - Data launched on the core edge where ``out_clk`` falls has
       8.695 - 7.0 = 1.695 ns, which the uncertainty, pad derate, clock to
       output and divided-clock tree turn into about -0.3 ns.
     - high
     - ``out_clk`` from a rising-edge divider, and the output registers on
       ``out_div_clk`` from the falling edge, so data changes 4.35 ns after
       ``out_clk`` rises.
     - Sign-off output budgets at both corners. Testbench check that the
       output is stable around every ``out_clk`` rising edge.
   * - DR-6 The rx side leaves reset before the core side.
     - ``rst_n`` rises with the link running. The rx side is released 10 to
       20 ns later and the core side 26 to 35 ns later, so up to two words
       are written while the logic behind the port is in reset.
     - medium
     - The write side opens only after a core-ready flag has crossed into the
       rx domain, and then at the next header. The same holds after a soft
       reset.
     - Testbench runs that release ``rst_n`` and each soft reset in mid
       traffic, with an event in the first cycle after release.
   * - DR-7 Scan shift pulses the reset networks.
     - A 0 shifted through the last core reset stage resets a region for one
       shift cycle and clears the rest of its chain.
     - medium
     - With ``test_mode`` high, a mux at the root of every reset network
       selects the ``rst_n`` pin, held high during shift.
     - Scan shift simulation through every chain with alternating ones and
       zeros.
   * - DR-8 Untagged readout responses collide.
     - A read-and-clear to bank 0 behind a hit and a later one to an empty
       bank 1 reach stage M together on the single response bus, and both
       cleared words are lost.
     - medium
     - One read-and-clear in flight per partition. The engine interleaves
       the four partitions.
     - Testbench run that reads out during dense traffic and checks every
       count against the model.
   * - DR-9 rx hold fails at the chip while the partition passes.
     - Data may change 1.0 ns after the clock at the pin, and the pad and
       tree delay the clock by 1.5 to 1.9 ns. Hold misses by 0.5 to 0.9 ns
       on all 68 data and frame inputs, which the top cannot pad in a 50 um
       channel.
     - medium
     - The partition's rx inputs are constrained against ``rx_clk`` at its
       pin, so each copy pads its own data. The top routes data beside its
       clock with matched buffering.
     - Chip port budgets and hold slack at the fast corner, and flat timing
       across the hierarchy.
   * - DR-10 The sizing rule can pick one decoder.
     - If two decoders give 18,500 cells and one gives 15,800, the cell count
       nearest 16,000 picks one. One decoder emits 2.0 hits per cycle against
       2.1 offered, and the workload drops events.
     - medium
     - DECODERS is 2 or 3, whichever is nearer 16,000 cells. If the count is
       still off, the planned size is corrected.
     - First synthesis count in the run records, and the workload figure.
   * - DR-11 The throughput bar sits at the link ceiling.
     - A full record is 104 bits. Events of 1, 2 or 3 records cap the link
       at 1739, 1988 and 1988 hits per 1000 core cycles, below the bar of
       2000 whatever the design does.
     - medium
     - The workload sends events of eight full records (2100 at most) and
       prints the link ceiling beside its figure.
     - Workload run, ``FIGURE hits_per_kcycle``.
   * - DR-12 Nothing fixes the phase between the two output dividers.
     - After a normal reset release the falling-edge divider toggles first,
       so ``out_div_clk`` leads and data changes 4.35 ns before ``out_clk``
       rises (setup about -2.65 ns). STA from the generated-clock
       definitions and a zero-delay simulation both miss it.
     - high
     - ``out_div_clk`` comes from a falling-edge register that samples the
       rising-edge divider's output.
     - Output phase check of the testbench in every run, and sign-off output
       timing.
   * - DR-13 The link between events is undefined and the end of an event is
       unknown.
     - The header gives only a record count. A free-running rx clock keeps
       writing gap words, so the region never sleeps, and a drop can be
       reported for a complete event. A sender that stops ``rx_clk`` after
       the last word strands that word.
     - high
     - The header carries the payload word count. ``rx_port`` writes exactly
       that many words and ignores the rest until the next header. ``rx_clk``
       runs continuously.
     - Testbench padding and short-event cases, and the sparse run with
       gating.
   * - DR-14 The banks are never cleared after power-up or ``rst_n``.
     - Random SRAM contents add to the first histogram.
     - high
     - After core reset each bank writes zero to its 512 words while its
       region stays awake. ``READY`` and readout requests come only after.
     - First readout after reset in the testbench. Gate-level runs start
       with random memories.
   * - DR-15 The software gate enable has two readings.
     - Read as "0 stops the clock", it can hang a readout to an unused port,
       lock out SPI and freeze a status pulse.
     - medium
     - 1 allows automatic gating and 0 keeps the clock running, for all five
       regions. A region is idle only with its status pulses low.
     - Testbench run with the gate enables cleared, and the DR-2 assertion.
   * - DR-16 The output registers keep their power-up value until the first
       ``out_div_clk`` edge.
     - A gate-level run from random power-up values in which the readout
       region's synchronized reset starts low never sees it fall, so the
       reset of the registers on ``out_div_clk`` is not applied, and that
       clock is stopped through reset. ``out_data`` showed ``9ccc`` with
       ``out_valid`` low at the first ``out_clk`` edge.
     - medium
     - ``out_div_clk`` rises once in the two core cycles between the core
       reset and the readout region's reset rising, while the output
       registers are still in reset and their inputs are zero.
     - Sign-off gate-level runs from three random starts and from all ones.
   * - DR-17 Three of each bank queue's four entries are never used.
     - The bank takes at most one operation per cycle and pops whenever its
       queue holds one, so the count never passes 1, even with every lane on
       one bank. Three entries, both pointers and the count in each of the
       16 banks serve no function, and two mutants that write the queue in
       every cycle survived.
     - low
     - One entry register per bank, written in every cycle, so the bank
       still accepts an operation every cycle. Conflicts wait in the lane
       buffers, as before. The bank's latency and every cycle at the pins
       stay the same.
     - Unit testbench of the crossbar and banks: 4.000 updates per cycle
       spread and 1.000 on one bank, before and after. Chip testbench
       ``workload``: 2099 hits per 1000 core cycles at a link ceiling of 2099,
       in 36,761 core cycles, before and after.
   * - DR-18 ``DROPS`` is never driven to its limit.
     - 0xFFFD needs 65,533 dropped events. Even if every link word were a
       dropped header, that is 655 us of full FIFOs on one port, and the
       FIFOs fill only behind a bank that takes every hit while the core
       keeps draining them. A compare bit of the 0xFFFF limit inverted,
       which stops ``DROPS1`` at 0xFFFD, survived.
     - low
     - None in the design. A unit testbench of the status counters drives
       all twelve counters to 0xFFFF and past it, clears each one at the
       limit and meets a clear with a pulse.
     - ``tests/run_status_counters.sh``, which fails on a copy of the
       counters with that mutant. The chip's sign-off mutant check does not
       run it, so the mutant still survives there.
   * - DR-19 rx pads drive their nets past the pad's load and slew
       limits.
     - rx2's pads reach up to 980 um north of the channel between P1 and
       P2, beside P1, while P2's rx pins face that channel about 880 um west
       of the east lane. The partition inputs' antenna diodes took the
       nearest row, which for P2's channel lay 800 um west of the pins and
       for P1's north pins in the east lane, and the routes ran through
       them. At the slow corner ``rx2_data0`` reached 1.674 ns against the
       pad's 1.2 ns slew limit and 604 fF against its 512 fF load limit, and
       with repeaters on the east pads alone ``rx1_data3`` came to 1.117 ns.
     - medium
     - Every rx input pad drives one sg13g2_buf_8 in the lane beside it, and
       the repeater drives the route. The north and east lanes are widened
       to 90.6 um to hold them. They are placed in the floorplan, fixed and
       marked do-not-touch (``flow/banister_hist/pad_repeaters.tcl``), and
       data, frame and clock of a port get the same cell at the same
       distance from their pads. Each partition input's diode goes to the
       row with the least detour toward the net's driver (Banister-HIST
       specification, "Pad repeaters").
     - `Pad repeaters <../runs/pad-repeaters.rst>`_, sign-off's electrical
       check on the routed chip. On one placement at global routing, the
       rx pads' largest load fell from 444.7 to 22.8 fF and their largest
       slew from 1.138 to 0.202 ns (estimates).
   * - DR-20 The chip's ECO routing undoes its own sizing.
     - The ECO sized cells on the parasitics of the routed database and then
       routed the whole top again, so every net that it had sized got
       another route. After it, ``wire2437/X``, a buffer that the ECO put on
       a channel net, drove 332 fF against 300 fF in shift mode, the readout
       region's clock skew was 0.532 ns against 0.5 ns at the slow corner,
       and ``net2459`` kept a Metal2 antenna ratio of 244.5 against 200.
     - medium
     - The ECO routes only the nets that it changed and keeps every other
       wire. It then extracts and repairs again, in rounds until a round
       makes no edit, so that the final figures come from the database that
       the last round routed.
     - `Chip ECO <../runs/top-eco.rst>`_: the rounds settled in the fourth,
       and every kept wire matched its earlier route. In the
       `chip sign-off <../runs/chip-signoff.rst>`_ the electrical and
       antenna checks pass, and the clock report gives the readout region
       0.362 ns at the slow corner. One clock pin over the slew limit at the
       typical corner and the domain skew are open (``signoff/pending``).
   * - DR-21 Flat timing reads a later standard-cell Liberty than sign-off.
     - ``scripts/flat_timing.tcl`` read the kit's standard-cell Liberty
       (revision 0.1.4), while both flows and sign-off read the copy in the
       flow's platform folder (revision 0.1.3). Flat timing of the routed
       chip then found -0.099 ns of setup on a record splitter path that has
       +0.111 ns in the partition's sign-off, and -0.008 ns of hold at an
       SRAM write-data pin that has +0.034 ns, in every partition. Of the
       0.210 ns setup gap, 0.208 ns came from the Liberty.
     - low
     - Flat timing reads the standard cells from the flow's platform folder,
       as the flows and sign-off do. The SRAM and I/O views still come from
       the kit.
     - ``runs/flat-timing-gap.rst``: each mode and corner run alone ends
       ``FLAT PASS``, with +0.070 ns of setup and +0.033 ns of hold. On the
       rebuilt chip, ``scripts/flat_timing.sh`` as a whole gives hold
       +0.010 ns and setup -0.263 ns, the rebuilt partition's own miss
       (``runs/chip-signoff.rst``).
   * - DR-22 The partition's outline follows its netlist.
     - The partition's floorplan script computed the outline from the
       synthesized cell area at 52% utilization, and the chip's floorplan
       places the four partitions from the size of their abstract, against
       the lanes, the 50 um channels and the TopMetal2 straps. A netlist
       change such as DR-17, which takes cells out of all 16 banks, would
       have given the partition another outline and moved the partitions and
       their pins under the chip's floorplan.
     - medium
     - The outline is fixed as numbers in ``flow/hist_partition/config.mk``
       (1581.60 x 1115.10 um), the frozen RTL's cells and four SRAMs at 52%
       of the core, and derived in the Banister-HIST specification,
       "Floorplan". A netlist change now shows as utilization.
     - `Partition rebuild <../runs/partition-rebuild.rst>`_: the netlist
       lost 644 cells and the outline stayed, 1,763,600 um² against sign-off's
       goal of at most 1,764,000 um².
   * - DR-23 The record splitter is spread too thin to meet setup after
       routing.
     - At a placement density of 0.60 the splitter's 8,758 cells covered
       907 x 393 um, and its worst path (an rx FIFO read pointer through
       about 45 cells to a ``buffer`` register) ran 1.8 mm. The repair at
       global routing stopped at -0.125 ns, and sign-off read -0.262 ns at
       the slow corner on 36 registers. The flow's global-route estimate
       was within 0.02 ns of the extraction, and a delay target for ABC left
       the splitter's netlist unchanged.
     - high
     - The partition is placed at a density of 0.70. The same repair then
       ended at +0.263 ns at global routing.
     - `Partition density <../runs/partition-density.rst>`_, and the
       partition's sign-off in the `clean run <../runs/clean-run.rst>`_:
       ``SIGNOFF PASS``, setup +0.311 ns at the slow corner.
   * - DR-24 The readout region's delay cells put it after the partitions.
     - The tree stage balances the readout region on placement estimates,
       to its latest undelayed sink. Once routed and extracted, the subtrees
       that it had delayed came out later than that sink, and the ECO's
       balance only ever added delay, so the region ended at 5.342 ns while
       the partitions' leaves lay at 4.300 to 4.838 ns, 1.042 ns of domain
       skew against 0.8 ns at the slow corner.
     - medium
     - On each round's extraction the ECO aims at the later of the region's
       latest undelayed sink and the partitions' latest leaves, and takes out
       every delay cell whose subtree ends more than 0.08 ns past it. The
       trunk's readout branch ends in two buffers instead of three, which
       puts the readout gate at the earlier partitions' gate latency.
     - `Clock domain skew <../runs/clock-domain.rst>`_: on a trial chip
       built on the earlier partition the clock report passes, with
       0.775 ns of domain skew at the slow corner. The chip of the
       `clean run <../runs/clean-run.rst>`_ was not built, so no sign-off
       of the chip covers it yet.
   * - DR-25 A register far from its leaf buffer breaks the clock slew
       limit.
     - ``u_clock_controller.running_stage[0]`` stands 700 um from the leaf
       buffer that the tree builder gave it and six neighbours. Its clock
       pin read 168 ps against the 150 ps limit at the typical corner.
     - low
     - The ECO's clock step buffers, next to the sink, every register whose
       clock slew reads over 0.16 ns at the slow corner. Buffers at the tree
       stage for every sink over 300 or 500 um from its driver were tried
       first, and they moved the region's latest sinks later.
     - `Clock domain skew <../runs/clock-domain.rst>`_: on the trial chip no
       register read over 0.16 ns in the ECO's last rounds. Sign-off's
       clocks check has not been run on a chip with the fix.
   * - DR-26 The top's registers are legalized into the east lane.
     - The channels between the partitions have no rows. With the rebuilt
       partition's response pins in the middle of its south edge, the global
       placer left the readout engine's hold registers for P1 and P2 in the
       P1/P2 and P2/P3 channels, and legalization moved 42 top cells into the
       east lane's rows, 0.8 mm east of the pins. The tree builder cloned
       their clock gates there and placed the readout clock's root buffer
       1.2 mm east of its gate: the region's latest sink read 5.755 ns in
       the first ECO round, against 4.997 ns on the earlier partition.
     - high
     - The floorplan gives the top's cells a region of the rows south of P0
       and west of P2 and P3 (and west of P0), and the placement releases it
       after global placement, since the detailed placer keeps the
       resizer's new cells, which join no region, out of it.
     - `Top logic region <../runs/top-region.rst>`_: no top cell east of
       x = 2700 um after placement, the root buffer beside the gate, and the
       region's latest undelayed sink at 4.936 ns in the first ECO round.
   * - DR-27 The trunk's equal branches reach the gates 0.36 ns apart.
     - The branches have one length and one buffer count, but their last
       unbuffered segments carry 83 fF (P0's, in the open) to 242 fF (P2's,
       198 fF of it coupling in the P2/P3 channel). The partitions' gates
       read 2.654 to 2.811 ns and the readout gate 2.451 ns at the slow
       corner: a trunk spread of 0.360 ns against 0.3 ns, and a domain skew
       of 0.805 ns against 0.8 ns in the project's clock report.
     - high
     - The ECO's clock step levels the partitions' gates by sizing the first
       two buffers of each earlier branch, from the pins' latency and slew,
       and brings the readout gate 0.23 ns before them with one delay cell;
       a delay cell may end its subtree 0.03 ns past the region's target
       (was 0.08 ns).
     - `Trunk and scan outputs <../runs/trunk-level.rst>`_ and the
       `second clean run <../runs/second-clean-run.rst>`_'s chip after its
       ECO: the clock report passes (trunk spread 0.257 ns, domain skew
       0.703 ns at the slow corner). No signed-off chip covers it yet.
   * - DR-28 A scan output misses its bound by 21 ps on its wire.
     - P2's scan_out reaches its west pad through one buffer and 2,042 um of
       wire (330 fF), and missed its bound of one core period by 0.021 ns at
       the slow corner in sign-off's timing check. The ECO's setup repair
       leaves these paths out, since the pad's delay into 10 pF dominates
       them.
     - medium
     - The ECO puts a buffer at the middle of every net on a scan output's
       path that spans more than 1,200 um between its driver and its load.
     - In the `second clean run <../runs/second-clean-run.rst>`_'s chip the
       repeater at the middle of P1's own output net left 280 fF on the
       partition's output buffer (sg13g2_buf_8), and scan_out[1] missed by 0.087 ns with the
       partition's abstract, while flat timing gave the same path 2.067 ns of
       slack from its launching register. The abstract's clock-to-output arc
       holds the partition's own clock insertion (about 2.2 ns), which
       ``-ignore_clock_latency`` cannot take out, so the bound of one core
       period measured more than its written reason. The scan outputs carry
       data only in shift mode; their functional paths are false (a bound of
       one shift period broke the specification's limit of one core period on
       any ``set_max_delay``), and shift mode keeps its tester budget
       (`scan outputs and loads <../runs/scan-bound.rst>`_). The repeaters
       stay.
   * - DR-29 Two TopVia2 arrays overlap on the VSS ring.
     - Beside the north Vss pad ``u_pad_north_vss1``, the finger that
       ``flow/banister_hist/pad_straps.tcl`` draws from the pad to the VSS
       ring (x = 2213 to 2233 um) covered the end of a TopMetal1 core strap
       (x = 2212.56 to 2216.56 um), and each put its own TopVia2 array on the
       ring. The two cut grids, 0.44 um apart, merged into cuts 1.5 um wide
       and 0.46 um apart: 20 TV2.a and 10 TV2.b markers in sign-off's drc.
     - high
     - A finger's array replaces a ring array that it covers whole, and a
       finger that would overlap part of one by more than 0.2 um is left out
       (two arrays that overlap by 0.2 um keep their cuts 1.1 um apart).
     - `Third clean run <../runs/third-clean-run.rst>`_ (the fault),
       `fourth clean run <../runs/fourth-clean-run.rst>`_ (drc of the chip
       with the fix).
   * - DR-30 A scan output gate changes what the tester sees at mode changes.
     - Release 1.1 drives each ``scan_out`` pad from an AND of the chain's
       last register and ``test_mode``. Cases read: ``test_mode`` rising and
       the first shift edge after it, where the pad shows 0 until the change
       has passed the input pad, the gate and the output pad, and a tester
       that shifts sooner loses the first bit; ``test_mode`` falling after a shift
       or a capture, where the pins fall to 0 and no register sees the gate;
       a capture cycle (``test_mode`` high, ``scan_en`` low), where the gate
       is open and the pins behave as in release 1.0; a reset with
       ``test_mode`` high, where the pins show the chain ends' reset values
       as in release 1.0; a reset with ``test_mode`` low, where the pins are
       0 throughout, reset or not. No case changes a register or a clock.
     - low
     - ``test_mode`` must rise at least half a shift period (20 ns) before
       the first shift edge, which the Banister-HIST interface states. The gate adds
       its delay to the shift mode's scan output paths, inside their budget.
     - Scan shift simulation of the ECO chip, which starts in functional
       mode, raises ``test_mode`` half a period before the first shift edge,
       and checks the pins low before and after shifting; the patched
       testbench's check of the pins in every functional run, on RTL, on the
       netlists and on the flat routed netlists (runs ``test=workload`` and
       ``test=test_mode``, the latter with a reset in test mode and
       ``test_mode`` falling); the four-state reset simulation; sign-off's
       timing of both modes on the ECO chip. A capture cycle is not
       simulated, as in release 1.0.
   * - DR-31 The output stage of release 2.0 meets the out_clk edges in new
       places.
     - The 17 output registers move from ``out_div_clk`` to the readout
       region's ``core_clk`` with the enable ``out_phase``, the divider that
       makes ``out_clk``. Cases read: reset exit, where the divider and the
       output registers leave the readout reset on one edge, ``out_clk``
       rises on the first edge and the registers first load on the second,
       when ``out_clk`` falls, so the first rising edge sees
       ``out_valid`` low and a word reaches the pins no earlier than the
       fourth edge; a readout that starts, or ends, with the record FIFO
       changing on either phase, where the serializer takes a record only on
       an ``out_phase`` edge and the region's clock stays on until
       ``out_valid`` has fallen; ``test_mode`` rising and falling around a
       shift and a capture, where ``out_clk`` switches to ``core_clk`` and
       back through its test clock mux while no register of the chip is
       clocked by ``out_clk`` any more, and the output registers, being
       scan flops on the region's tree, end a test holding shifted values;
       the enable's phase after a reset, which is the divider itself, so
       ``out_phase`` and ``out_clk`` cannot take opposite phases as the two
       dividers of DR-12 could. The data leave with ``out_clk``'s falling
       edge, so the setup window at the pins is 8.695 - 7.0 = 1.695 ns.
       DR-5 put that window at about -0.3 ns after losses, counting the
       output register's clock-to-output and tree on the data side only,
       while ``out_clk`` at its pin carries the divider's own
       clock-to-output and the same pad (the specification, section
       "Clocks", gives the budget). The timer's default hold check takes a
       launch on the edge at which ``out_clk`` rises, which the enable
       never makes.
     - medium
     - The output registers take only ``out_phase`` edges, and the
       functional constraints move the output port's hold check back one
       core period (``set_multicycle_path -hold 1 -start``). After a scan
       test, ``rst_n`` must be held low before functional use, which the
       Banister-HIST interface states.
     - Phase assertion at the pins in every testbench run on RTL and on
       the flat routed netlists, which fails on a copy with the enable
       moved (``tests/run_phase_check.sh``); reset checks of ``out_data``,
       ``out_valid`` and ``out_clk`` from power-on, and the rule that no
       word leaves while no readout is open; run ``readout_traffic``, which
       starts a readout after a rising and after a falling ``out_clk`` edge
       and times its first and last words; run ``test_mode``, with a
       ``test_mode`` pulse in the capture setting and an exact readout
       after it; the four-state reset simulation; the scan shift simulation
       through every chain on the final netlists; sign-off's output port
       timing at every corner. A capture cycle is not simulated on the
       netlists, and no check reads the output port after a shift.
   * - DR-32 A smaller clock tree moves the chip's thinnest clock margins.
     - Cases read against the plan. The trunk leveling at the five regional
       gates: the leaf sizing counted a clock gate's pin as a sink, so the
       buffers between a partition's clock pin and its regional gate would
       shrink while the readout branch's matching pair stayed. The domain
       skew, 0.764 of 0.8 ns in release 2.0, whose earliest sink is a
       partition register: the trial's smaller tree moved the partition's
       earliest register 0.034 ns earlier and its spread from 0.364 to
       0.418 ns, about 0.80 ns for the domain. The insertion at the latest
       sink with slower leaves: the lockup latches follow the readout
       region's target, which the region's own latest sink sets 0.54 to
       0.60 ns above the partitions' term, so the partition's 0.03 ns does
       not reach them. OCV on a longer tree: the partition's insertion
       grows by 0.03 ns, a few ps of derate outside the common path. Hold
       at the fast corner (+0.015 ns in release 2.0): the leaf sizing
       shrank the SRAMs' clock drivers, whose write-data hold was the
       worst. The clock-pin slew at the typical corner: the trial's 114 ps
       grows by the 12% that routing added in release 2.0, about 128 ps.
       Scan shift on the same tree: setup holds at 40 ns, and the shift
       hold at the fast corner follows the partition's hold.
     - medium
     - The leaf sizing resizes only buffers that drive register and latch
       clock pins alone and carry at most 40 fF. A balancing step after
       the partition's tree delays the early subtrees below the regional
       gate until every register and SRAM lies within 0.30 ns of the
       partition's latest sink. The top keeps ``sg13g2_buf_16`` branch
       levels and no leaf sizing. Hold is repaired on the routed partition
       as before.
     - Trials at the tree (``runs/clock-tree-trials.rst``): the partition's
       spread 0.279 ns, latest sink 2.504 ns, hold +0.10 ns after the
       tree's repair. The release 2.1 clean run: the clock report's
       insertion, region, partition and domain skew, trunk spread and rx
       figures at both corners; sign-off's timing in both modes at every
       corner and its clock-pin slew; flat timing; the scan shift
       simulation on the final netlists.
   * - DR-33 The issue stage's held address reaches the SRAM.
     - ``issue_clear``, ``issue_word`` and ``issue_tot`` (14 registers a
       bank) now load only with ``entry_valid``. ``issue_word`` is the
       SRAM's read address, so a stale word stands at the macro while the
       stage is empty. The macro samples the address only with its read
       enable, which is ``issue_valid``, so no read takes it. The gate's
       enable is the ``entry_valid`` register, with over 5 ns of setup at
       the gate.
     - low
     - None needed.
     - ``tests/run_bank_equiv.sh`` (every output and the SRAM pins while
       enabled, after one reset cycle). Unit bench, seeds 1 to 6. Sign-off's
       bench and mutants at both levels in the release 2.1 clean run.
   * - DR-34 The read stage's held word still feeds the forwarding compare.
     - ``read_clear``, ``read_word`` and ``read_tot`` load only with
       ``issue_valid``. The compares that set ``use_recent`` and
       ``use_older`` read ``read_word`` every cycle, so an empty read stage
       can set ``use_recent`` from a held word. That flag is read only in
       the modify stage, which is then empty, and ``base`` reaches no
       output, SRAM write or forwarding register without ``modify_valid``.
       The comment above the issue stage says that every later use is
       qualified by the stage's valid flag, which is true of the outputs
       and not of this compare.
     - low
     - None in the logic. The comment stays as it is in the released
       commit.
     - ``tests/run_bank_equiv.sh``. Unit bench cases with the same word
       back to back, two apart and three in a row.
   * - DR-35 The read data register now hangs below a gate with the modify stage.
     - ``modify_*`` and ``sram_data`` (46 registers) load only with
       ``read_valid``. ``sram_data`` samples the macro's read data, the
       bank's tightest path (about 1.3 ns of the period is the macro's
       clock to output). Below the new gate its clock pin was up to
       0.067 ns ahead of the macro's clock at the tree, which comes off that
       path. Write data and address are used only with the write enable.
     - medium
     - None in the logic. Setup on the read path is judged by sign-off at
       the slow corner.
     - Release 2.1 clean run: the partition's setup slack at sign-off.
       ``tests/run_bank_equiv.sh``.
   * - DR-36 The newest result must be loaded exactly when it can be forwarded.
     - ``recent_word`` and ``recent_data`` (41 registers) load only with
       ``modify_valid``. ``use_recent`` is set only when the modify stage
       held a valid operation in the cycle before, which is the cycle in
       which these registers load. Cases worked: the same word in three
       operations in a row, a read-and-clear between two hits, and a count
       at saturation.
     - low
     - None needed.
     - ``tests/run_bank_equiv.sh``. Unit bench saturation and read-and-clear
       phases.
   * - DR-37 The older result must stay one operation behind the newest.
     - ``older_data`` (32 registers) loads only with ``recent_valid``.
       ``use_older`` requires ``recent_valid`` in the cycle before, so
       ``older_data`` holds the result of the operation two ahead whenever
       it is selected. Loading it with ``read_valid`` instead gives the same
       outputs (equivalent), and with ``modify_valid`` it does not. Each
       enable stuck at 1 restores the ungated bank, so those mutants are
       equivalent and no bench can kill them.
     - low
     - None needed.
     - ``tests/run_bank_equiv.sh``, whose own bad bank loads
       ``older_data`` with ``modify_valid`` and is refuted. Sign-off's
       mutant check at both levels in the release 2.1 clean run.
   * - DR-38 The lockup latches spread over two branches of the readout region.
     - Each lockup latch took the clock net of its segment's last flop. Two
       such nets lay behind the readout gate and two on its free branch, and
       a falling edge arrives about 0.5 ns after the rising one, so the
       first clean run of release 2.1 read the latches at 5.167 to
       5.672 ns, a falling-edge skew of 0.505 ns against the region's
       0.5 ns.
     - medium
     - All four latches take the readout region's free branch
       (``readout_free_clk``) in ``flow/banister_hist/scan_chains.tcl``.
       Every gate passes the clock while shifting, so each latch still
       holds its flop's data for half a cycle.
     - Release 2.1 clean run: the clock report's falling-edge skew and
       insertion in the top region, the scan shift simulation, and hold in
       the shift mode at the fast corner.
