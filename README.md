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

Release 1.1 is release 1.0's chip with each `scan_out` pad gated by `test_mode`, so that the
scan outputs are 0 in functional use and the functional constraints carry no exception on them.
It is made as an ECO on release 1.0's routed database (`eco/`, section "Release 1.1 ECO" below).
Release 1.1 is commit `1f02e79` (tag `v1.1`). `make signoff`, run in a clean clone of it with an empty build folder
([sixth clean run](runs/sixth-clean-run.rst)), rebuilt release 1.0 and then the ECO, and gave:

- `hist_partition`: `SIGNOFF PASS` (28 passed).
- `banister_hist`, release 1.0: `SIGNOFF OPEN` (28 passed; open: routing), as in the fifth
  clean run.
- `banister_hist_eco`, release 1.1: `SIGNOFF OPEN` (29 passed; open: routing), with its frozen
  check (ports, pins, pin order, outline, clock tree and placement of release 1.0 unchanged) and
  its goals passing: 4 cells added, none moved, 10 nets rerouted, setup +0.130 ns and hold
  +0.108 ns against release 1.0's +0.128 and +0.108 ns.
- The project's own checks on both chips, all passing: flat timing (`FLAT PASS`), the per-region
  clock report (`CLOCK PASS`), the scan shift simulation (7 and 8 passed, 0 failed), the
  four-state reset simulation (211 and 212 passed, 0 failed), the top-layer check
  (`TOPLAYER PASS`), and on release 1.1 the testbench on the flat routed netlists (2 passed).

The one open item of each chip is the `top_layer` row of `signoff/pending`, whose reason starts
with 'tool:': sign-off counts the kit's bond pads, drawn on TopMetal2, as routing of the 106 chip
ports, while no signal or clock wire of the chip runs above TopMetal1. Neither chip is therefore
signed off. The locked limits of all three configurations match the project's copies
(`signoff run ... --only lock` in the repository's checkout).

The clock report also lists two figures above the 5.9 ns `core_clk` insertion limit, on both
chips, as misses under `clock_report` in `signoff/pending`: the falling-edge divider of
`out_div_clk` at its active edge (5.989 ns at the slow corner), and the 17 output registers on
`out_div_clk` (7.348 ns) if the limit is read as covering every register clocked from the
`core_clk` pad. The report judges `core_clk`'s sinks at their earlier edge and passes; the
specification's section "Clock structure" gives the reading and the figures.

Release 1.0 is commit `c99b6b0` (tag `v1.0`, the fifth clean run). Later commits than `1f02e79` change the
views target of the ECO, documents and run records only. A change to either release goes
through an ECO, as the requirements describe.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core, rx and output clocks | 115, 100 and 57.5 MHz | met at every corner in both levels' sign-off | fifth clean run |
| Histogrammed hits per 1000 core cycles, lowest port, dense stream | at least 2000 | 2099 (link ceiling 2099) | testbench `workload`, [runs/signoff.csv](runs/signoff.csv) |
| Crossbar and bank updates per core cycle, hits spread over the banks | 4 | 4.000 | `tests/run_crossbar_bank.sh` |
| Partition setup and hold slack, sign-off, slow and fast corners | 0 ns | setup +0.311 ns, hold +0.015 ns | fifth clean run, `c99b6b0` |
| Chip setup and hold slack, sign-off (partitions by their timing views), both modes, three corners, release 1.0 | 0 ns | setup +0.128 ns (functional, slow), hold +0.108 ns (fast) | fifth and sixth clean runs |
| The same, release 1.1 | 0 ns, and within 10 ps of release 1.0 | setup +0.130 ns (functional, slow), hold +0.108 ns (fast) | sixth clean run |
| Chip setup and hold slack, flat across the hierarchy, both modes, slow and fast corners, release 1.0 | 0 ns | functional: setup +0.126 ns slow, hold +0.011 ns fast; shift: setup +2.628 ns slow, hold +0.011 ns fast | fifth and sixth clean runs |
| The same, release 1.1 | 0 ns | functional: setup +0.129 ns slow, hold +0.011 ns fast; shift: setup +2.626 ns slow, hold +0.011 ns fast | sixth clean run |
| Setup uncertainty; hold uncertainty | 3% of each period; 50 ps | in the constraints of both modes; held by sign-off's sdc check | `constraints/` |
| core_clk insertion delay | at most 5.9 ns | 5.238 ns slow, 2.245 ns fast at each sink's earlier edge; missed at the falling-edge divider's active edge, 5.989 ns, and at the output registers on `out_div_clk`, 7.348 ns, if the limit covers them (`signoff/pending`) | sixth clean run, both releases |
| Trunk latency across the five regional gates | within 0.3 ns | spread 0.237 ns slow, 0.143 ns fast | fifth clean run, `c99b6b0` |
| core_clk skew within a region | 0.5 ns | partitions 0.377 ns, readout region 0.316 ns slow; 0.175 and 0.150 ns fast | fifth clean run, `c99b6b0` |
| core_clk skew across the domain | 0.8 ns | 0.763 ns slow, 0.282 ns fast | fifth clean run, `c99b6b0` |
| rx_clk insertion delay and skew | 3.5 ns and 0.5 ns | at most 2.342 ns and 0.074 ns slow | fifth clean run, `c99b6b0` |
| core_clk registers behind a regional gate | at least 90% | 94.6% (7,653 of 8,092) | fifth clean run, `c99b6b0` |
| Static IR drop | at most 3% per rail (1.0% partition, 2.0% top) | partition 0.04% (VDD); top 0.23% (VDD, 2.82 mV), VSS 0.17% | [clean run](runs/clean-run.rst); fifth clean run |
| Input port timing, data 1.0 to 4.5 ns after the rx clock | setup and hold met | met at the partition pins, both corners (sign-off slack check) | fifth clean run |
| Output port, 7.0 ns max and -1.5 ns min against out_clk into 10 pF | setup and hold met | met: setup at least +2.628 ns on every output at the slow corner, hold at least +2.635 ns | fifth clean run |
| Input pad load and slew, slow corner | 512 fF and 1.2 ns, with 10% margin | at most 160.7 fF and 0.455 ns (test_mode); rx pads at most 14.6 fF and 0.191 ns | [fourth clean run](runs/fourth-clean-run.rst), whose databases the fifth repeats |
| Partition die area, at 52% from the frozen RTL | at most 1,764,000 um² | 1,763,642 um² (1581.60 x 1115.10 um) | [runs/signoff.csv](runs/signoff.csv) |
| Chip die area, pad-limited square | at most 19,054,000 um² | 19,053,225 um² (4365 um square) | [runs/signoff.csv](runs/signoff.csv) |
| Partition cells | about 16,000 | 19,991 synthesized, 25,432 placed after routing | fifth clean run |
| Top cells of its own | about 11,000 | 3,467 synthesized, 6,740 placed after routing | fifth clean run |
| Chip placed cells, and SRAMs | about 75,000, and 18 | 108,468 (4 x 25,432 + 6,740), and 18 | fifth clean run |
| Coverage of the RTL by the testbench | 90% lines and branches | passes sign-off's coverage check at both levels | fifth clean run |
| Sign-off, release 1.0 | SIGNOFF PASS at both levels | partition PASS; chip OPEN on the 'tool:' routing row alone | fifth and sixth clean runs |
| Sign-off, release 1.1 | SIGNOFF PASS, or OPEN on the 'tool:' routing row alone | OPEN on the 'tool:' routing row alone (29 passed) | sixth clean run |
| ECO of release 1.1: cells added, start cells moved, nets rerouted | at most 8, none, at most 16 | 4 (and 4 antenna diodes, which the check does not count), 0, 10 | sixth clean run |
| Exceptions on `scan_out` in the functional constraints, release 1.1 | none | none (18 exceptions, 19 in release 1.0) | sixth clean run |

"fifth clean run" is [runs/fifth-clean-run.rst](runs/fifth-clean-run.rst) and "sixth clean run" [runs/sixth-clean-run.rst](runs/sixth-clean-run.rst), which repeats every figure of the fifth for release 1.0. The clock figures
come from the project's own clock report on the flat chip with extracted parasitics, at the slow
corner unless the cell says otherwise. The size estimates and the reasons for the differences
are in the specification's section "Sizes as built".

## Tools

The project needs these installed tools and reads the kit from `$PDK_ROOT`:

- `signoff` (1.6d), the project's sign-off command, configured in `signoff/`
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (with `read_slang`)
- Verilator 5 and Icarus Verilog 13
- KLayout, for the layout pictures, the fill and the seal ring
- the IHP SG13G2 kit (`ihp-sg13g2` under `$PDK_ROOT`), including its SRAM and I/O libraries

## Test command

```
make ci
```

This runs the testbench, its mutants and coverage at both levels through `signoff`, the unit
testbenches of the crossbar and banks and of the status counters (`make unit`), places the
partition (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), holds the placed partition to its floorplan and scan targets, and
runs `signoff --early` on the placed partition and on the top's synthesized netlist. `.ci/run`
installs what it needs and calls it.

`make signoff` rebuilds both levels from a clean checkout to their filled GDS, the chip's with its
seal ring, and then release 1.1's ECO chip, and runs `signoff` on each and the project's own
checks, which `signoff` does not make. The partition's sign-off runs while the top is built, and
the own checks and the ECO, with its own checks and sign-off, beside the chip's sign-off, each with
its log in the build folder. In the sixth clean run, on 12 threads, the partition took 21 minutes
from an empty folder to its views, the chip 32 more to its sealed GDS, the ECO 10 more, and the
whole run 120 minutes, most of both chips' sign-off in drc
([sixth clean run](runs/sixth-clean-run.rst)). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` after a change that moves the figures.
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
| Chip testbench on the flat routed netlists, with release 1.1's scan output check (ECO chip) | `tests/run_flat_bench.sh` |

Each was seen to fail on a bad input (a missing or cut SPEF, a partition left as a black box, a
chain cut or a reset bypass removed in a netlist copy, a reset removed, a layer limit of Metal5).
The last stands in for sign-off's routing `top_layer` item, which is open with a reason that
starts with 'tool:' in `signoff/pending`: sign-off counts the kit's bond pads, drawn on
TopMetal2, as signal routing of the 106 chip ports, while no wire of the chip runs above
TopMetal1. Other targets:
`make gds-hist_partition`, `make abstract-hist_partition`, `make fill-hist_partition`,
`make gds-banister_hist`, `make seal-banister_hist`, `make bench`, `make unit`,
`make early`, `make check-floorplan`, `make own-checks`, and `make layout-pictures`, which draws
both levels' final GDS into `build/pictures` for the run records. `NUM_CORES` (8) sets the threads of every
run, and a stage is redone only when the content of its inputs changes.

`make views` collects the hand-off views of both levels (GDS, LEF, Liberty, netlists with their
scan chains, SPEF, SDC by mode and corner, the clock report and the pinout) from their final
stages into `build/views`, with a manifest. It builds no stage and stops when a final stage is
not built for the checkout, or when the routed chip's pinout differs from the one in the
integration notes. `make pinout` writes that pinout again after an intended change of the pads.

## Release 1.1 ECO

Release 1.1 changes the routed chip of release 1.0 by an ECO, and release 1.0's RTL, flow
scripts and constraints stay as they are, so that `make` still rebuilds its database. `eco/`
holds the change: `rtl.patch` (an AND with `test_mode` before each `scan_out` pad), `test.patch`
(the testbench, the four-state reset check and the chip's scan shift simulation check the pins
low in functional mode), `constraints.patch` (the functional constraints without their false path
on `scan_out`) and the ECO scripts. `make eco-seal` applies the patches to a copy in
`build/banister_hist_eco/src`, synthesizes the patched top, and runs `eco/scan_out_gate.tcl` on
release 1.0's final database: it reads the four new gates from the patched synthesis, places
each on the sites of fillers beside its pad with every start cell locked, and rewires the chain
ends, stopping on any object that it cannot match. The release's ECO router then routes only the
nets that changed and holds every other wire, `eco/antenna_diodes.tcl` puts a diode beside any
pin that the new wires leave over the antenna rule, round by round, and the chip is finished,
filled and sealed as release 1.0 was. `signoff/banister_hist_eco.toml` signs it off with the
chip's locked limits, a `[frozen]` table on release 1.0's final database and the ECO's goals.
`make own-checks-eco` runs the own checks on the ECO chip from the patched copy, and the patched
testbench on the flat routed netlists. `make views-eco` collects its views into
`build/views-eco`, and `make layout-pictures-eco` draws it and the west edge where it changed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `partition/` and `top/` units |
| `tb/` | chip testbench and reference model |
| `tests/` | unit benches of the crossbar and banks and of the status counters, four-state reset check, scan shift simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, shared scripts in `common/` |
| `scripts/` | floorplan check, flat timing, clock report, parasitics extraction, layout picture, pinout, hand-off views |
| `signoff/` | limits, sign-off configurations, pending list |
| `eco/` | release 1.1's patches and ECO scripts on release 1.0's routed chip |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and records |
