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

![Routed chip: pad ring, four partitions along the north and east edges, readout FIFO SRAMs at the south](runs/img/banister_hist-route.png)

## Status

The partition is signed off: a whole `signoff` run on its routed, filled GDS gives `SIGNOFF PASS`
([partition ECO and sign-off](runs/partition-eco.rst)). The chip top is not signed off. Both
levels are routed to GDS by the flow in this repository, the chip's GDS with the kit's seal ring
and fill. A whole `signoff` run of the chip ([the top's sign-off record](runs/top-signoff.rst))
gives `SIGNOFF OPEN`: 27 checks pass, drc and lvs among them, setup and hold are met in both modes
at every corner, and routing, antenna and electrical fail only on rows of `signoff/pending`. Its
misses, and those of the project's own checks, stand in `signoff/pending` with their figures: the slew and load of five rx2 pad nets that
run 2 mm along a channel without rows, one antenna ratio, flat timing inside two partitions
(-0.099 ns setup, -0.008 ns hold) and the readout region's clock skew at the slow corner
(0.532 ns against 0.5 ns).

The RTL was frozen at commit `6b2455e`. Later RTL changes need a reason from a report, a review or a
failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Histogrammed hits per 1000 core cycles, lowest port, dense stream | at least 2000 | 2099 (link ceiling 2099) | testbench `workload` |
| Crossbar and bank updates per core cycle, hits spread over the banks | 4 | 4.000 | `tests/run_crossbar_bank.sh` |
| Partition setup and hold slack after routing, sign-off, slow and fast corners | 0 ns | setup +0.111 ns, hold +0.023 ns | [partition ECO and sign-off](runs/partition-eco.rst) |
| Partition static IR drop | at most 1.0% | 0.054% | [partition ECO and sign-off](runs/partition-eco.rst) |
| Partition cells | 16,000 planned | 19,082 logic cells, 27,245 placed | [partition ECO and sign-off](runs/partition-eco.rst) |
| Top cells of its own | 11,000 planned | 3,358 at first synthesis | [first synthesis](runs/first-synthesis.rst) |
| Coverage of the RTL by the testbench | 90% lines and branches | 100% and 99.6% | `make ci` |
| Chip setup and hold slack, sign-off, both modes, slow and fast corners | 0 ns | setup +0.063 ns (functional, slow), hold +0.030 ns (fast) | [top sign-off](runs/top-signoff.rst) |
| core_clk insertion delay | at most 5.9 ns | 5.157 ns slow, 2.266 ns fast | [top sign-off](runs/top-signoff.rst) |
| Trunk latency across the five regional gates | within 0.3 ns | 0.128 ns slow, 0.092 ns fast | [top sign-off](runs/top-signoff.rst) |
| core_clk skew, within a region and across the domain | 0.5 ns and 0.8 ns | partitions 0.274 ns, readout region 0.532 ns slow (missed) and 0.247 ns fast; domain 0.532 ns slow, 0.247 ns fast | [top sign-off](runs/top-signoff.rst) |
| rx_clk insertion delay and skew | 3.5 ns and 0.5 ns | at most 2.460 ns and 0.046 ns | [top sign-off](runs/top-signoff.rst) |
| core_clk registers behind a regional gate | at least 90% | 95.0% | [top sign-off](runs/top-signoff.rst) |
| Static IR drop, top | at most 2.0% | 0.22% (VSS), 0.18% (VDD) | [top sign-off](runs/top-signoff.rst) |
| Sign-off | SIGNOFF PASS | partition PASS; top OPEN (27 checks pass; routing, antenna and electrical open on pending rows) | [partition](runs/partition-eco.rst), [top](runs/top-signoff.rst) |

What is open stands in `signoff/pending`, one row for each miss, with its figure. The clock figures
come from the project's own clock report on the flat chip with extracted parasitics.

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
seal ring (about three and a half hours on four threads), runs `signoff` on each level and then
the project's own checks, which `signoff` does not make. Each level's routing ends in an ECO stage
on extracted parasitics (`eco-hist_partition`, `eco-banister_hist`) that routes only the nets it
changed. The chip's works in rounds, each with its antenna repair and a new balance of the readout
region's clock, until a round makes no edit. `fill-hist_partition` and `seal-banister_hist` add
the fill and the seal ring after the final stage. The project's own checks:

| Check | Script |
|---|---|
| Flat timing across the hierarchy at both corners, both modes | `scripts/flat_timing.sh` |
| Per-region clock report: insertion, skew, trunk latency, rx trees, gated share | `scripts/clock_report.sh` |
| Scan shift simulation through every chain, both levels, on the final netlists | `tests/run_scan_shift.sh` |
| Four-state reset simulation in Icarus, no control output unknown after reset | `tests/run_reset_x.sh` |
| No signal or clock wire of the chip above TopMetal1 | `scripts/check_top_layer.tcl` |

Each was seen to fail on a bad input (a missing or cut SPEF, a partition left as a black box, a
chain cut or a reset bypass removed in a netlist copy, a reset removed, a layer limit of Metal5).
The last stands in for sign-off's routing `top_layer` item, which is open with a reason that
starts with 'tool:' in `signoff/pending`: sign-off counts the kit's bond pads, drawn on
TopMetal2, as signal routing of the 106 chip ports, while no wire of the chip runs above
TopMetal1. Other targets:
`make gds-hist_partition`, `make abstract-hist_partition`, `make fill-hist_partition`,
`make gds-banister_hist`, `make seal-banister_hist`, `make bench`, `make unit`,
`make early`, `make check-floorplan`, `make own-checks`. `NUM_CORES` (8) sets the threads of every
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
| `tb/` | chip testbench and reference model |
| `tests/` | unit benches of the crossbar and banks and of the status counters, four-state reset check, scan shift simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, shared scripts in `common/` |
| `scripts/` | floorplan check, flat timing, clock report, parasitics extraction, layout picture, pinout, hand-off views |
| `signoff/` | limits, sign-off configurations, pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and records |
