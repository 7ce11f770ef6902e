# Chip top constraints for the flow

# Core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]

# Input port clocks
foreach port {0 1 2 3} {
  create_clock -name rx${port}_clk -period 10.0 [get_ports rx${port}_clk]
  set_clock_uncertainty -setup 0.300 [get_clocks rx${port}_clk]
}

# Output clocks
# out_div_clk is taken at the mux behind the falling-edge divider, so it rises on the falling core edges
create_generated_clock -name out_div_clk -source [get_ports core_clk] -master_clock core_clk \
  -edges {2 4 6} [get_pins u_clock_controller.u_out_div_clk_mux.u_cell/X]
# out_clk is forwarded, so it is defined on the port and the output budgets count from its pin
create_generated_clock -name out_clk -source [get_ports core_clk] -master_clock core_clk \
  -edges {1 3 5} [get_ports out_clk]
set_clock_uncertainty -setup 0.522 [get_clocks {out_div_clk out_clk}]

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
set_output_delay -clock out_clk -max 7.0 [get_ports {out_data[*] out_valid}]
set_output_delay -clock out_clk -min -1.5 [get_ports {out_data[*] out_valid}]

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
# No one reads scan_out in functional mode: the tester reads it only while shifting, and
# banister_hist.shift.sdc times it then against the tester's budget at 25 MHz. Its functional path
# from a partition's last chain register through the output pad into the board's 10 pF has no
# requirement, so it is false in this mode. A bound of one core period, as on spi_miso, did not
# measure that path either: with the partitions' timing views the clock-to-output arc holds the
# partition's own clock insertion, about 2.2 ns, which -ignore_clock_latency cannot take out, and
# scan_out[1] read 8.782 ns against 8.695 ns there and 6.628 ns from its launching register in flat
# timing (specification, scan section). No proof or assertion stands behind this exception: it
# rests on the use of the pins that the requirements give (scan shift at 25 MHz).
set_false_path -to $scan_outputs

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
