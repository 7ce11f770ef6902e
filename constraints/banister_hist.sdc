# Chip top constraints for the flow

# Core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]

# Input port clocks
foreach port {0 1 2 3} {
  create_clock -name rx${port}_clk -period 10.0 [get_ports rx${port}_clk]
  set_clock_uncertainty -setup 0.300 [get_clocks rx${port}_clk]
}

# Output clock
# out_clk is forwarded, so it is defined on the port and the output budgets count from its pin. The
# output registers are core_clk registers; no other clock is divided from core_clk.
create_generated_clock -name out_clk -source [get_ports core_clk] -master_clock core_clk \
  -edges {1 3 5} [get_ports out_clk]
set_clock_uncertainty -setup 0.522 [get_clocks out_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Input ports, against each forwarded clock at its pin
foreach port {0 1 2 3} {
  set link [get_ports [list rx${port}_data[*] rx${port}_frame]]
  set_input_delay -clock rx${port}_clk -max 4.5 $link
  set_input_delay -clock rx${port}_clk -min 1.0 $link
}

# Output port, against out_clk at its pin
set output_port [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -max 7.0 $output_port
set_output_delay -clock out_clk -min -1.5 $output_port
# The output registers take only the core edges at which out_clk falls (out_serializer, enable
# out_phase), so their data leave with out_clk's falling edge and the board's rising out_clk edge one
# core period later captures them: the timer's setup check, from every core edge to the next out_clk
# rise, is that path. Its default hold check compares a launch on the core edge at which out_clk
# rises with that same out_clk edge, and no such launch exists: on that edge out_phase is 0 and the
# registers hold. The real hold check is against the out_clk rise one core period before the launch,
# so the hold check moves back one core period (-start counts in the launching clock's periods).
# Proof: the testbench's phase assertion at the output pins (tb/out_monitor.sv), in every bench run
# on the RTL and on the routed netlists, fails on any change of out_data or out_valid that does not
# come with out_clk's falling edge.
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $output_port

# Crossings between the core clock and the port clocks
# The partitions' abstracts check their rx synchronizers' inputs against rx_clk and, through the rx tree's
# test clock mux, their port registers against core_clk. Bound both directions to one core period.
foreach port {0 1 2 3} {
  set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx${port}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx${port}_clk]
  set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx${port}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rx${port}_clk] -to [get_clocks core_clk]
}

# Scan ports
# In functional use the scan ports carry no data. The inputs get a short share of the core period.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock core_clk -max 2.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set_output_delay 0.0 -clock core_clk $scan_outputs
# test_mode gates each scan output at its pad, so the functional mode's case analysis holds the pins
# at 0 and the output delay above times nothing there. banister_hist.shift.sdc times them while shifting.

# Asynchronous and static pins
set async_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
set_input_delay 0.0 -clock core_clk $async_inputs
set_output_delay 0.0 -clock core_clk [get_ports spi_miso]
# These pins reach synchronizers, reset networks or static selects, so they get one core period and no hold check
set_max_delay 8.695 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
# spi_miso is read by the SPI master, which is not on core_clk
set_max_delay 8.695 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]
