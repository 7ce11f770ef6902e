# hist_partition: one input port's histogram partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"

# planned 16,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 32000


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
# the 3% static drop is shared with the top, which takes 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a crossing or an asynchronous input: one core period
max_delay_ns = 8.695

# functional mode: 115 MHz core, 100 MHz forwarded port clock; setup uncertainty 3% of each period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.300]

# scan shift: 25 MHz from the core clock pad, every register
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[goal]]
# outline at RTL freeze: the frozen RTL's cells and four SRAMs at 52% of the core, 1581.60 x 1115.10 um
figure = "die_area_um2"
max = 1764000
