include = "signoff/banister_hist.limits.toml"
design = "design.json"
patience = 4

[[goal]]
# the chip's power over the workload at the typical corner, pads into the board's 10 pF included: release 2.0 gave 67.07 mW, with four partitions at 10.5 mW and the top's clock network at 3.06 mW (specification, section Clock structure)
figure = "power_mw"
max = 52.0

[files]
synth = "build/banister_hist/results/1_2_yosys.v"
odb = "build/banister_hist/results/6_final.odb"
gds = "build/banister_hist/results/banister_hist.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/banister_hist.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/banister_hist.shift.sdc"]

[[macro]]
name = "hist_partition"
lef = "build/hist_partition/results/hist_partition.lef"
gds = "build/hist_partition/results/hist_partition.gds"
lib = { slow = "build/hist_partition/results/hist_partition_slow.lib", typical = "build/hist_partition/results/hist_partition_typ.lib", fast = "build/hist_partition/results/hist_partition_fast.lib" }

# scan ports, timed against core_clk: half of the 40 ns shift period outside
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# functional mode: the scan inputs carry no data, and get 2 ns of the core period outside
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.macro_pin]]
name = ["u_pad_ring.u_pad_south_out_*.u_cell/pad", "u_pad_ring.u_pad_west_spi_miso.u_cell/pad", "u_pad_ring.u_pad_west_scan_out*.u_cell/pad"]
reason = "the output pads drive the specification's 10 pF board load, above their Liberty limits of 0.7 to 2.6 pF and 1.2 ns but inside their delay tables"

[[inserted]]
hold = { scan_en = 0, "u_partition*/scan_in" = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the flow swaps the top's registers for scan flops at the floorplan and chains them after placement, from each scan_in pad through a quarter of the top's flops and a lockup latch into its partition; the RTL wires each scan_in port to its partition's scan_in pin, which reaches only the first flop's scan data input inside the partition and so carries nothing while scan_en is 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where each chip chain passes from the top's clock tree into a partition's"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_partition*.scan_in"]
reason = "scan chain link into a partition; it carries data only while shifting, when every register of the chain takes the core clock, and the partition's chain starts on its rx tree"

[[crossing]]
scheme = "other"
from = ["u_reg_file.port_reset"]
to = ["u_partition*.cfg_port_reset"]
reason = "port soft reset bit; inside the partition it asserts the rx reset and releases it through the rx reset synchronizer, a crossing that the partition's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["u_reg_file.port_enable"]
to = ["u_partition*.cfg_port_enable"]
reason = "port enable level; the partition takes it into its rx domain through a two-register synchronizer, which the partition's own sign-off checks"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_partition*.rst_n"]
modes = ["func"]
reason = "chip reset pin into each partition, which releases it into its rx domain through its own reset synchronizer, checked by the partition's sign-off"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins from an unrelated master, sampled by core_clk through two-register synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "held high while shifting; the test-mode bypass takes it straight to every reset network"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "scan controls, held for a whole test or for functional use"

[power]
# feed points where the supply pads join the core ring: the ring's straps into the pad row beside each Vdd and Vss pad
sources.VDD = [["TopMetal2", 4083.000, 501.995], ["TopMetal2", 282.000, 2437.495], ["TopMetal2", 4083.000, 3903.995], ["TopMetal2", 2144.500, 4081.500], ["TopMetal2", 282.000, 906.995], ["TopMetal2", 4083.000, 2283.995], ["TopMetal2", 3926.500, 4081.500], ["TopMetal2", 362.500, 4081.500]]
sources.VSS = [["TopMetal2", 4063.000, 2148.655], ["TopMetal2", 302.000, 2310.655], ["TopMetal1", 3980.000, 4063.000], ["TopMetal1", 452.960, 4063.000], ["TopMetal2", 4063.000, 431.000], ["TopMetal2", 302.000, 771.655], ["TopMetal2", 4063.000, 3930.655], ["TopMetal1", 2198.000, 4063.000]]
