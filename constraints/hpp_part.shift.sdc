# Trace partition, scan shift (ps, fF)
set period 5000
set boundary_delay 3500
set retire_delay 3250
set async_inside 1500

# Scan shift selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Scan shift runs with test_mode high.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hpp_part.common.sdc]
