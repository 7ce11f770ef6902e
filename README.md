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

The design is not signed off. Both levels are routed to GDS by the flow in this repository. A
whole `signoff` run of the partition gives `SIGNOFF FAIL` on one check only: a hold miss of 0.4 ps
on one SRAM write-data pin at the fast corner. A whole run of the chip top was started on the
routed top; every check but DRC had reported when its DRC step was stopped after 45 minutes, so
the top has no verdict. Its misses are listed in `signoff/pending` and in
[the top's run record](runs/top-route.rst). The GDS has no seal ring or chip fill yet, beyond the
flow's own metal fill.

The RTL was frozen at commit `6b2455e`. Later RTL changes need a reason from a report, a review or a
failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Histogrammed hits per 1000 core cycles, lowest port, dense stream | at least 2000 | 2099 (link ceiling 2099) | testbench `workload` |
| Crossbar and bank updates per core cycle, hits spread over the banks | 4 | 4.000 | `tests/run_crossbar_bank.sh` |
| Partition setup and hold slack after routing, sign-off, slow and fast corners | 0 ns | setup +0.111 ns, hold -0.0004 ns (one pin) | [partition sign-off](runs/partition-signoff.rst) |
| Partition static IR drop | at most 1.0% | 0.054% | [partition sign-off](runs/partition-signoff.rst) |
| Partition cells | 16,000 planned | 19,082 logic cells, 27,243 placed | [partition sign-off](runs/partition-signoff.rst) |
| Top cells of its own | 11,000 planned | 3,358 at first synthesis | [first synthesis](runs/first-synthesis.rst) |
| Coverage of the RTL by the testbench | 90% lines and branches | 100% and 99.6% | `make ci` |
| core_clk insertion delay | at most 5.9 ns | 5.819 ns slow, 2.541 ns fast | [top route](runs/top-route.rst) |
| Trunk latency across the five regional gates | within 0.3 ns | 0.137 ns slow, 0.094 ns fast | [top route](runs/top-route.rst) |
| core_clk skew, within a region and across the domain | 0.5 ns and 0.8 ns | regions 0.274 to 0.482 ns; domain 1.160 ns slow (missed), 0.472 ns fast | [top route](runs/top-route.rst) |
| rx_clk insertion delay and skew | 3.5 ns and 0.5 ns | at most 2.411 ns and 0.047 ns | [top route](runs/top-route.rst) |
| core_clk registers behind a regional gate | at least 90% | 95.0% | [top route](runs/top-route.rst) |
| Static IR drop, top | at most 2.0% | sign-off ir check passed; figure not recorded, the run did not finish | [top route](runs/top-route.rst) |
| Sign-off | SIGNOFF PASS | partition FAIL (one hold pin); top without a verdict, 19 checks passed and 7 failed before DRC and mutants finished | [partition](runs/partition-signoff.rst), [top](runs/top-route.rst) |

What is open stands in `signoff/pending`, one row for each miss, with its figure. The clock figures
come from the project's own clock report on the flat chip with extracted parasitics.

## Tools

The project needs these installed tools and reads the kit from `$PDK_ROOT`:

- `signoff` (1.6d), the project's sign-off command, configured in `signoff/`
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD and Yosys (with `read_slang`)
- Verilator 5 and Icarus Verilog 13
- KLayout, for the layout pictures
- the IHP SG13G2 kit (`ihp-sg13g2` under `$PDK_ROOT`), including its SRAM and I/O libraries

## Test command

```
make ci
```

This runs the testbench, its mutants and coverage at both levels through `signoff`, places the
partition (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), holds the placed partition to its floorplan and scan targets, and
runs `signoff --early` on the placed partition and on the top's synthesized netlist. `.ci/run`
installs what it needs and calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS (about two and a half hours on
four threads), runs `signoff` on each level and then the project's own checks, which `signoff`
does not make:

| Check | Script |
|---|---|
| Flat timing across the hierarchy at both corners, both modes | `scripts/flat_timing.sh` |
| Per-region clock report: insertion, skew, trunk latency, rx trees, gated share | `scripts/clock_report.sh` |
| Scan shift simulation through every chain, both levels, on the final netlists | `tests/run_scan_shift.sh` |
| Four-state reset simulation in Icarus, no control output unknown after reset | `tests/run_reset_x.sh` |

Each was seen to fail on a bad input (a missing or cut SPEF, a partition left as a black box, a
chain cut or a reset bypass removed in a netlist copy, a reset removed). Other targets:
`make gds-hist_partition`, `make abstract-hist_partition`, `make gds-banister_hist`, `make bench`,
`make early`, `make check-floorplan`, `make own-checks`. `NUM_CORES` (4) sets the threads of every
run, and a stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `partition/` and `top/` units |
| `tb/` | chip testbench and reference model |
| `tests/` | unit bench of the crossbar and banks, four-state reset check, scan shift simulation |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, shared scripts in `common/` |
| `scripts/` | floorplan check, flat timing, clock report, parasitics extraction, layout picture |
| `signoff/` | limits, sign-off configurations, pending list |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and records |
