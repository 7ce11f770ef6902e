# Banister-HIST

Banister-HIST is a four-port pixel hit-stream decoder and calibration histogrammer for
detector-module test stands, built in IHP SG13G2. It takes four source-synchronous front-end
links at 100 MHz, decodes their quarter-core hit records, and keeps a 12-bit hit count and a
20-bit ToT sum for each pixel of a 2048-pixel window per link. A readout, started over the SPI
register port, sends every non-zero pixel on a 16-bit output port and clears the histograms for
the next scan step. The core runs at 115 MHz.

The chip has two levels: the partition `hist_partition`, which serves one link and is hardened
once and placed four times, and the top `banister_hist` with the pad ring, the readout engine and
FIFO, the SPI register port and the clock controller. Together they hold 18 two-port 512x32
SRAMs.

![Routed and filled chip, Metal2 to TopMetal2: pad ring, four partitions along the north and east edges, the top's logic and readout FIFO SRAMs to the west and south](runs/img/banister_hist-layout-small.png)

## Status

`main` holds release 2.3, built from commit `6879970`. The commits after it add the run records,
documents, the sign-off figures of its run (`runs/signoff.csv`) and the layout pictures, and change
no RTL, testbench, constraint or flow setting. Release 2.3 is release 2.2's RTL with one layout
change: every non-clock input pin of the partition has an antenna diode in the rows beside it. The
top reaches the south pins of P1 to P3 by long Metal3 runs that join their drivers only on Metal4,
and on release 2.2's chip the kit's antenna deck, read layer by layer, found ratios up to 1802
against 200 at the first gates behind those pins; sign-off's antenna check does not see gates
inside a partition. On release 2.3's chip the worst gate reads 212.7
([antenna ratios layer by layer](runs/antenna-layers.rst)). The flat timing, the clock report and
the hand-off views now read netlists that keep the antenna diodes, which the flow's final netlists
leave out while the parasitics hold them ([flat timing with the antenna
diodes](runs/flat-netlist-diodes.rst)). The lock holds the sign-off limits and the pending list;
the testbench under `tb/` is the project's own. Release 2.3 is a new layout of both levels from its
RTL; it uses no ECO script or patch of an earlier release; the flow's own ECO stage on the routed
chip ran four rounds.

`make signoff`, run in a clean clone of commit `6879970` with an empty build folder
([release 2.3 clean run](runs/release-2.3.rst)), gave:

- `hist_partition`: `SIGNOFF PASS` (28 passed), with 5.700 mW of power against the goal of
  7.0 mW.
- `banister_hist`: `SIGNOFF OPEN` (28 passed; open: routing), with 47.757 mW against the goal of
  52.0 mW. The one open item is the `top_layer` row of the pending list, whose reason starts with
  'tool:': sign-off counts the kit's bond pads, drawn on TopMetal2, as routing of the 106 chip
  ports, while no signal or clock wire of the chip runs above TopMetal1. The chip is therefore not
  signed off.
- The project's own checks, all passing: flat timing (`FLAT PASS`), the per-region clock report
  (`CLOCK PASS`), the scan shift simulation (8 passed), the four-state reset simulation (211
  passed), the testbench on the flat routed netlists (2 passed) and the top-layer check
  (`TOPLAYER PASS`).

`make views` then collected the hand-off views (30 files, `CLOCK PASS`, the pinout unchanged).

Release 2.2, commit `4e4d483`: `make signoff` in a clean clone ([release 2.2 clean
run](runs/release-2.2.rst)) gave the partition `SIGNOFF PASS` (5.701 mW) and the chip `SIGNOFF
OPEN` on the 'tool:' routing row alone (47.684 mW), with every own check passing. It mended a port
soft reset inside an event, the rx FIFO's read pointer assertion, and the channels between the
partitions, now at most 50 um (49.92, 49.14 and 49.14 um) and checked on the chip's floorplan in CI.

Release 2.1, commit `758979f`: `make signoff` in a clean clone ([release 2.1 clean
run](runs/release-2.1.rst)) gave the partition `SIGNOFF PASS` (5.630 mW) and the chip `SIGNOFF
OPEN` on the 'tool:' routing row alone (47.533 mW), with every own check passing. It sized the
clock trees for their load, gated the counter banks' pipeline registers and put the scan chains'
lockup latches on the readout region's free branch.

Release 2.0 clocks every register of the chip from the rising edge of `core_clk`: the 17 output
registers take the readout region's clock with an enable on the edges at which `out_clk` falls,
in place of the divided clock from a falling-edge register of releases 1.0 and 1.1, so that every
register and SRAM lies within the 5.9 ns insertion limit. The `scan_out` gates of release 1.1 are
part of the pad ring's RTL.

Release 2.0, commit `e638b40`: `make signoff` in a clean clone with an empty build folder
([release 2.0 clean run](runs/release-2.0.rst)) gave:

- `hist_partition`: `SIGNOFF PASS` (28 passed), with the figures of release 1.0's partition.
- `banister_hist`: `SIGNOFF OPEN` (28 passed; open: routing). The one open item is the `top_layer`
  row of the pending list, whose reason starts with 'tool:': sign-off counts the kit's bond pads,
  drawn on TopMetal2, as routing of the 106 chip ports, while no signal or clock wire of the chip
  runs above TopMetal1. The chip is therefore not signed off.
- The project's own checks, all passing: flat timing (`FLAT PASS`), the per-region clock report
  (`CLOCK PASS`, every register and SRAM at its active edge), the scan shift simulation (8 passed),
  the four-state reset simulation (211 passed), the testbench on the flat routed netlists
  (2 passed) and the top-layer check (`TOPLAYER PASS`).

`make views` then collected the hand-off views (30 files, `CLOCK PASS`).

Earlier releases, each rebuilt by `make signoff` in a clean clone of its commit:

- Release 1.1, commit `1f02e79`: release 1.0's chip with each `scan_out` pad gated by
  `test_mode`, made as an ECO on release 1.0's routed database. Its `make signoff` rebuilds
  release 1.0 and then the ECO. Sixth clean run: chip `SIGNOFF OPEN` on the 'tool:' routing row
  alone.
- Release 1.0, commit `c99b6b0`: fifth clean run, partition `SIGNOFF PASS`, chip `SIGNOFF OPEN`
  on the 'tool:' routing row alone.

Both earlier chips miss the insertion limit at the falling-edge divider (5.989 ns at its active
edge, slow corner) and at the output registers on its divided clock (7.348 ns), which release
2.0's clock report counts (the [sixth clean run](runs/sixth-clean-run.rst) and the
specification's section "Clock structure").

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core, rx and output clocks | 115, 100 and 57.5 MHz | met at every corner in both levels' sign-off | release 2.3 |
| Histogrammed hits per 1000 core cycles, lowest port, dense stream | at least 2000 | 2099 (link ceiling 2099) | testbench `workload`, [runs/signoff.csv](runs/signoff.csv) |
| Crossbar and bank updates per core cycle, hits spread over the banks | 4 | 4.000 | `tests/run_crossbar_bank.sh` |
| Partition setup and hold slack, sign-off, slow and fast corners | 0 ns | setup +0.060 ns, hold +0.037 ns | release 2.3 |
| Chip setup and hold slack, sign-off (partitions by their timing views), both modes, three corners | 0 ns | setup +0.184 ns (functional, slow), hold +0.080 ns (fast) | release 2.3 |
| The same, release 1.0 and release 1.1 | 0 ns | setup +0.128 and +0.130 ns, hold +0.108 ns | sixth clean run |
| Chip setup and hold slack, flat across the hierarchy, both modes, slow and fast corners | 0 ns | functional: setup +0.059 ns slow, hold +0.037 ns fast; shift: setup +2.523 ns slow, hold +0.037 ns fast | release 2.3 |
| Setup uncertainty; hold uncertainty | 3% of each period; 50 ps | in the constraints of both modes; held by sign-off's sdc check | `constraints/` |
| core_clk insertion delay, every register and SRAM at its active edge | at most 5.9 ns | 5.866 ns slow (a scan lockup latch, falling edge), 2.474 ns fast; 5.165 ns at the latest rising-edge sink | release 2.3 |
| The same, release 1.0 and release 1.1 | at most 5.9 ns | missed: 7.348 ns at the output registers on `out_div_clk`, 5.989 ns at the falling-edge divider | sixth clean run, new clock report |
| Trunk latency across the five regional gates | within 0.3 ns | spread 0.238 ns (rising edge) and 0.271 ns (falling edge) slow; 0.144 and 0.156 ns fast | release 2.3 |
| core_clk skew within a region | 0.5 ns | partitions 0.304 ns, readout region 0.215 ns (rising edge) and 0.042 ns (the lockup latches, falling edge) slow; 0.143, 0.114 and 0.020 ns fast | release 2.3 |
| core_clk skew across the domain | 0.8 ns | 0.459 ns slow, 0.184 ns fast | release 2.3 |
| rx_clk insertion delay and skew | 3.5 ns and 0.5 ns | at most 2.922 ns (P3) and 0.153 ns slow | release 2.3 |
| core_clk registers behind a regional gate | at least 90% | 94.560% | release 2.3 |
| Static IR drop | at most 3% per rail (1.0% partition, 2.0% top) | passes sign-off's ir check at both levels | release 2.3 |
| Input port timing, data 1.0 to 4.5 ns after the rx clock | setup and hold met | met at the partition pins, both corners (sign-off slack check) | release 2.3 |
| Output port, 7.0 ns max and -1.5 ns min against out_clk into 10 pF | setup and hold met | met: setup +2.511 ns slow, +1.521 ns fast; hold +3.673 ns slow, +5.659 ns fast (flat, worst pin) | release 2.3 |
| Partition die area, at 52% from the frozen RTL | at most 1,764,000 um² | 1,763,642 um² (1581.60 x 1115.10 um) | [runs/signoff.csv](runs/signoff.csv) |
| Chip die area, pad-limited square | at most 19,054,000 um² | 19,053,225 um² (4365 um square) | [runs/signoff.csv](runs/signoff.csv) |
| Top cells of its own | about 11,000 | 3,455 synthesized, 6,587 placed after routing | release 2.3 |
| Chip cells, and SRAMs | about 75,000, and 18 | 78,036 cells of every level counted by sign-off, and 18 | release 2.3 |
| Partition power, sign-off, workload at the typical corner | at most 7.0 mW (goal) | 5.700 mW (5.701 mW in release 2.2, 10.506 mW in release 2.0) | release 2.3 |
| Chip power, sign-off, workload at the typical corner | at most 52.0 mW (goal) | 47.757 mW (47.684 mW in release 2.2, 67.073 mW in release 2.0) | release 2.3 |
| Coverage of the RTL by the testbench | 90% lines and branches | passes sign-off's coverage check at both levels | release 2.3 |
| Exceptions on `scan_out` in the functional constraints | none | none (19 exceptions, one of them the output port's multicycle hold) | release 2.3 |
| Channels between the partitions | at most 50 um | 49.92 um (P0/P1), 49.14 um (P1/P2, P2/P3) | release 2.2, `scripts/check_chip_floorplan.tcl` |
| Antenna ratio at every gate, the kit's deck with a diode counted only on the layers that join it | at most 200 | missed at 3 gates of the top, two of them SRAM inputs, at 204.4 to 212.7; none over 220 and none in a partition (1802 in release 2.2) | [antenna ratios layer by layer](runs/antenna-layers.rst) |
| Sign-off, release 2.3, commit `6879970` | SIGNOFF PASS at both levels | partition PASS; chip OPEN on the 'tool:' routing row alone | release 2.3 |
| Sign-off, release 2.2, commit `4e4d483` | SIGNOFF PASS at both levels | partition PASS; chip OPEN on the 'tool:' routing row alone | release 2.2 |
| Sign-off, release 2.1, commit `758979f` | SIGNOFF PASS at both levels | partition PASS; chip OPEN on the 'tool:' routing row alone | release 2.1 |
| Sign-off, release 2.0, commit `e638b40` | SIGNOFF PASS at both levels | partition PASS; chip OPEN on the 'tool:' routing row alone | release 2.0 |
| Sign-off, release 1.0 (commit `c99b6b0`) and release 1.1 (commit `1f02e79`) | SIGNOFF PASS, or OPEN on the 'tool:' routing row alone | partition PASS; both chips OPEN on the 'tool:' routing row alone | fifth and sixth clean runs |

"release 2.3" is the [release 2.3 clean run](runs/release-2.3.rst), "release 2.2" the [release 2.2 clean run](runs/release-2.2.rst), "release 2.1" the [release 2.1 clean run](runs/release-2.1.rst), "release 2.0" the [release 2.0 clean run](runs/release-2.0.rst), "fifth clean run"
[runs/fifth-clean-run.rst](runs/fifth-clean-run.rst) and "sixth clean run"
[runs/sixth-clean-run.rst](runs/sixth-clean-run.rst). The clock figures come from the project's
own clock report on the flat chip with extracted parasitics, at the slow corner unless the cell
says otherwise. The size estimates and the reasons for the differences are in the
specification's section "Sizes as built".

## Tools

The project needs these installed tools and reads the kit from `$PDK_ROOT`:

- `signoff` (1.6d), the project's sign-off command, configured in `signoff/`
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (with `read_slang`)
- Verilator 5 and Icarus Verilog 13
- SymbiYosys (`sby`), for the counter banks' gating proof
- KLayout, for the layout pictures, the fill and the seal ring
- the IHP SG13G2 kit (`ihp-sg13g2` under `$PDK_ROOT`), including its SRAM and I/O libraries

## Test command

```
make ci
```

This runs the testbench, its mutants and coverage at both levels through `signoff`, the unit
testbenches of the crossbar and banks and of the status counters with the counter banks' gating
proof (`make unit`), places the
partition (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), holds the placed partition to its floorplan and scan targets, and
runs `signoff --early` on the placed partition and on the top's synthesized netlist, and builds
the top's floorplan and checks that no channel between partitions is wider than 50 um (`make
check-floorplan-banister_hist`). `.ci/run` installs what it needs and calls it; a rehearsal of it
in a clean clone with an empty home took 14 min 39 s on release 2.2's commit.

`make signoff` rebuilds both levels from a clean checkout to their filled GDS, the chip's with its
seal ring, and runs `signoff` on each and the project's own checks, which `signoff` does not
make. The partition's sign-off runs while the top is built, and the own checks beside the chip's
sign-off, each with its log in the build folder. The release 2.2 clean run took 1 hour 54
minutes on 12 threads, with the same commit's working build, a CI run and the record's reports
beside it: 27 minutes for the partition, 29 more for the chip to its sealed GDS (four ECO rounds),
and 58 more for the chip's sign-off, most of it the DRC decks ([release 2.2 clean
run](runs/release-2.2.rst)). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` after a change that moves the figures.
Each level's routing ends in an ECO stage
on extracted parasitics (`eco-hist_partition`, `eco-banister_hist`) that routes only the nets it
changed. The chip's works in rounds, each with its antenna repair, the leveling of the clock trunk at the
five regional gates, a new balance of the readout region's clock and repeaters on the scan
outputs' long wires, until a round makes no edit or eight rounds have run. `fill-hist_partition` and `seal-banister_hist` add
the fill and the seal ring after the final stage. The project's own checks:

| Check | Script |
|---|---|
| Flat timing across the hierarchy at both corners, both modes | `scripts/flat_timing.sh` |
| Per-region clock report: insertion, skew, trunk latency, rx trees, gated share | `scripts/clock_report.sh` |
| Scan shift simulation through every chain, both levels, on the final netlists | `tests/run_scan_shift.sh` |
| Four-state reset simulation in Icarus, no control output unknown after reset | `tests/run_reset_x.sh` |
| No signal or clock wire of the chip above TopMetal1 | `scripts/check_top_layer.tcl` |
| Chip testbench on the flat routed netlists, with the output phase and scan output checks | `tests/run_flat_bench.sh` |
| Channels between the partitions at most 50 um on the chip's floorplan (also in CI) | `scripts/check_chip_floorplan.tcl` |

Each was seen to fail on a bad input (a missing or cut SPEF, a partition left as a black box, a
chain cut or a reset bypass removed in a netlist copy, a reset removed, a layer limit of Metal5,
release 2.1's floorplan with channels of 50.40 and 52.92 um).
The top-layer check stands in for sign-off's routing `top_layer` item, which is open with a reason that
starts with 'tool:' in `tb/pending`: sign-off counts the kit's bond pads, drawn on
TopMetal2, as signal routing of the 106 chip ports, while no wire of the chip runs above
TopMetal1. Other targets:
`make gds-hist_partition`, `make abstract-hist_partition`, `make fill-hist_partition`,
`make gds-banister_hist`, `make seal-banister_hist`, `make bench`, `make unit`,
`make early`, `make check-floorplan`, `make check-floorplan-banister_hist`, `make own-checks`, and `make layout-pictures`, which draws
both levels' final GDS into `build/pictures` for the run records. `NUM_CORES` (8) sets the threads of every
run, and a stage is redone only when the content of its inputs changes.

`make views` collects the hand-off views of both levels (GDS, LEF, Liberty, netlists with their
scan chains, SPEF, SDC by mode and corner, the clock report and the pinout) from their final
stages into `build/views`, with a manifest. It builds no stage and stops when a final stage is
not built for the checkout, or when the routed chip's pinout differs from the one in the
integration notes. `make pinout` writes that pinout again after an intended change of the pads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `partition/` and `top/` units |
| `tb/` | chip testbench and reference model, which the lock holds unchanged, and the list of open sign-off items (`tb/pending`) |
| `tests/` | unit benches of the crossbar and banks and of the status counters, the counter banks' gating proof, four-state reset check, scan shift simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, shared scripts in `common/` |
| `scripts/` | floorplan checks of both levels, flat timing, clock report, parasitics extraction, layout picture, pinout, hand-off views |
| `signoff/` | limits and sign-off configurations |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and records |
