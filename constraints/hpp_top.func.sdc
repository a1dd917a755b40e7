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

# scan ports
# With scan_en low every scan flop takes its D input, so no scan input reaches a register in functional mode.
# Shift mode times these paths, and their hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
# No tester samples a scan output in functional mode, where the chain ends are functional flops. Shift mode
# times these paths, and their hold checks stay.
set_false_path -setup -to [get_ports {scan_out[*]}]
