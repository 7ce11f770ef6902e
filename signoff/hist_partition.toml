include = "signoff/hist_partition.limits.toml"
design = "designs/hist_partition.json"

[[goal]]
# the partition's power over the workload at the typical corner, with a clock tree sized for its load: release 2.0 gave 10.506 mW, 5.81 mW of it the clock network (specification, section Clock structure)
figure = "power_mw"
max = 7.0

[files]
synth = "build/hist_partition/results/1_2_yosys.v"
odb = "build/hist_partition/results/6_final.odb"
gds = "build/hist_partition/results/hist_partition.gds"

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

# functional mode: test mode and shift held off
[[mode]]
name = "func"
sdc = ["constraints/hist_partition.func.sdc"]

# scan shift: every register on the core clock pin at 25 MHz
[[mode]]
name = "shift"
sdc = ["constraints/hist_partition.shift.sdc"]

# input port: data and frame change 1.0 to 4.5 ns after rx_clk at the partition pin
[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# core-domain pins: the top keeps 5.0 ns of an input's period and 6.0 ns of an output's
[[timing.port]]
name = ["core_rst_n", "cfg_*", "ro_req_valid", "ro_req_bank*", "ro_req_word*", "scan_in"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ro_req_ready", "ro_rsp_*", "sts_*", "scan_out"]
modes = ["func"]
output_ns = [0.0, 6.0]

# shift: half of the 40 ns period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# every pin: a mid-size driver in the top, and as load the top's wire along a channel with its buffer
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 300

# one scan chain and the clock gates' test enables, added in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops, the chain and the clock gates' test enables are joined after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from the rx tree to the core tree"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_port.u_even.g_write_pointer_sync[*].u_sync.d", "u_rx_port.u_odd.g_write_pointer_sync[*].u_sync.d", "u_rx_port.u_even.g_read_pointer_sync[*].u_sync.d", "u_rx_port.u_odd.g_read_pointer_sync[*].u_sync.d", "u_rx_port.g_drop_sync[*].u_sync.d"]
reason = "FIFO pointers and the count of dropped events are Gray coded, move one bit per edge, and cross through two-register synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["sts_ready", "cfg_port_enable"]
reason = "core ready and the port enable are levels that cross through two-register synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_port.u_even.entries[*]", "u_rx_port.u_odd.entries[*]"]
reason = "a FIFO word is read only after the write pointer that covers it has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_port_reset"]
to = ["u_rx_port.u_rx_reset_sync.*", "u_rx_port.u_rx_count_reset_sync.*"]
modes = ["func"]
reason = "the chip reset pin and the port soft reset assert the rx reset at once and release it through the rx reset synchronizer; the chip reset pin alone asserts the reset of the link word and the event's word count and releases it through a second synchronizer on rx_clk"

[[crossing]]
scheme = "other"
from = ["cfg_port_reset"]
to = ["port_reset_q"]
modes = ["func"]
reason = "the port soft reset is a core-domain register bit of the top, registered here on the core clock and timed by its input delay"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset network takes the rst_n pin, which is held high while shifting"
