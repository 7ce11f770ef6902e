# Histogram partition, scan shift mode

# Select the core clock for the rx tree and hold every register in shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Shift clock from the core clock pin, every register
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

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

# Every pin but the clocks and resets, half of the shift period outside
set inputs [get_ports {rx_data[*] rx_frame core_rst_n cfg_* ro_req_valid ro_req_bank[*] ro_req_word[*] scan_in}]
set outputs [get_ports {ro_req_ready ro_rsp_valid ro_rsp_data[*] sts_* scan_out}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Chip reset pin: asynchronous, held high while shifting, and the test-mode bypasses
# take it straight to every reset network; bound it to one core period, no hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
