# banister_hist: the chip with its pad ring, four hist_partition copies, readout, SPI and clock control
kind = "block"
kit = "ihp-sg13g2"

# planned 11,000 cells of its own; the bar is twice that, since synthesis settings alone move the count by half
cells = 22000


# corners of the specification: slow 1.08 V 125 C with maximum RC, typical, fast with minimum RC
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# the 3% static drop is shared with the partitions, which take 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
# filled chip
density = true

[timing]
# longest bound on a crossing or an asynchronous input: one core period
max_delay_ns = 8.695

# functional mode: 115 MHz core, 100 MHz port clocks, 57.5 MHz output clock; setup uncertainty 3% of each period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["rx*_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.300]

[[timing.clock]]
name = ["out*clk"]
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

# scan shift: 25 MHz from the core clock pad, every register
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# input ports: data and frame change 1.0 to 4.5 ns after their forwarded clock rises at the pins
[[timing.port]]
name = ["rx*_data*", "rx*_frame"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# output port: 7.0 ns max and -1.5 ns min against out_clk at the pins, into 10 pF board loads
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func"]
output_ns = [-1.5, 7.0]
against = "pin"
load_ff = 10000

# every port: board driver and 10 pF board load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
# lowest port's histogrammed hits per 1000 core cycles, dense full quarter cores at line rate
figure = "bench_hits_per_kcycle"
min = 2000

[[goal]]
# outline at RTL freeze: the pad-limited square die, 4365 um a side
figure = "die_area_um2"
max = 19054000
