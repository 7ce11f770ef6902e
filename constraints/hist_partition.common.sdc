# Histogram partition, functional constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Forwarded port clock
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
set_clock_uncertainty -setup 0.300 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# An output pin of P1 to P3 sits 0.8 mm down a channel without rows, so its driver here sees that
# wire and the top's buffer at the channel's mouth
set_load 0.300 [all_outputs]

# Input port, against rx_clk at the partition pin so that every copy pads its own hold
set rx_inputs [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# Core-domain pins, against the mean clock arrival: the top keeps 5.0 ns of each
# input's period and 6.0 ns of each output's for its routes through the channels
set core_inputs [get_ports {core_rst_n cfg_* ro_req_valid ro_req_bank[*] ro_req_word[*] scan_in}]
set core_outputs [get_ports {ro_req_ready ro_rsp_valid ro_rsp_data[*] sts_* scan_out}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 6.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Chip reset pin: asynchronous, it feeds the rx reset synchronizer and the test-mode
# reset bypasses; bound its arrival to one core period and drop its hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings from the port clock: FIFO write pointers (Gray) and the drop flag into their
# synchronizers, FIFO words read once the pointers have crossed; bound to one core period
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# Crossings into the port clock: read pointers (Gray), core ready, port enable and the
# port reset into their synchronizers; bound to one core period
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
