# Trace partition, functional mode (ps, fF)
set period 833
set boundary_delay 583
set retire_delay 542
set async_inside 250

# Functional mode holds the scan muxes and the divider bypass off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with test_mode low.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hpp_part.common.sdc]
