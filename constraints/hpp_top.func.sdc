# Top, functional mode (ps, fF)
set period 833
set divider_mode {-divide_by 2}
set retire_delay 542
set axil_delay 700
set export_delay 375
set scan_delay 333
set async_outside 583

# Functional mode holds every clock gate's test enable and the scan muxes off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes clk_cfg from the divider, not from its bypass.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hpp_top.common.sdc]
