# Chip top, functional mode

# Hold test mode and scan shift off before the clocks are traced
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Read the shared constraints beside this file, which may stand in a patched copy
source [file join [file dirname [info script]] banister_hist.sdc]
