# Top, scan shift (ps, fF)
set period 5000
set divider_mode {-combinational}
set retire_delay 3250
set axil_delay 2100
set export_delay 2250
set scan_delay 2000
set async_outside 3500

# Scan shift opens every clock gate and selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]
# Scan shift takes clk_cfg from the divider's bypass, so the clk_cfg chain shifts on clk_prof.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hpp_top.common.sdc]
