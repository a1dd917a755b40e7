# Trace partition constraints for every mode; the mode file sets the figures and case analysis first

# clocks
create_clock -name clk_trc -period $period [get_ports clk_trc]
create_clock -name clk_prof -period $period [get_ports clk_prof]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
# A timing view is written with no driving cell, because the view would count the clock port's driver into every
# arc. The session that writes the views sets writing_views first.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# retire interface, clk_trc
set trc_outside [at_mean_arrival clk_trc]
set retire_inputs [get_ports {rt_valid[*] rt_pc[*] rt_taken[*] rt_backward[*]}]
set_input_delay {*}$trc_outside -max $retire_delay $retire_inputs
set_input_delay {*}$trc_outside -min 0 $retire_inputs
set_output_delay {*}$trc_outside -max $retire_delay [get_ports rt_drop]
set_output_delay {*}$trc_outside -min 0 [get_ports rt_drop]

# status and write pointer, clk_trc
set trc_outputs [get_ports {ev_wptr_gray[*] ev_flush st_drained st_drops[*] st_drops_req scan_out[0]}]
set_output_delay {*}$trc_outside -max $boundary_delay $trc_outputs
set_output_delay {*}$trc_outside -min 0 $trc_outputs
set_input_delay {*}$trc_outside -max $boundary_delay [get_ports {scan_in[0]}]
set_input_delay {*}$trc_outside -min 0 [get_ports {scan_in[0]}]

# eviction interface and read pointer, clk_prof
set prof_outside [at_mean_arrival clk_prof]
set prof_inputs [get_ports {ev_credit rst_prof_n scan_in[1]}]
set prof_outputs [get_ports {ev_valid ev_record[*] ev_rptr_gray[*] scan_out[1]}]
set_input_delay {*}$prof_outside -max $boundary_delay $prof_inputs
set_input_delay {*}$prof_outside -min 0 $prof_inputs
set_output_delay {*}$prof_outside -max $boundary_delay $prof_outputs
set_output_delay {*}$prof_outside -min 0 $prof_outputs

# asynchronous inputs
# cfg_enable and st_drops_ack leave clk_cfg registers in the top and enter two-flop synchronizers on clk_trc.
# The partition holds its 30% share of one clk_trc period, and the top holds the rest.
set_max_delay -ignore_clock_latency $async_inside -from [get_ports {cfg_enable st_drops_ack}]
# No hold check on cfg_enable and st_drops_ack, which are synchronized on clk_trc.
set_false_path -hold -from [get_ports {cfg_enable st_drops_ack}]

# rst_trc_n arrives raw from the top's port and enters the clk_trc reset synchronizer.
set_max_delay -ignore_clock_latency $async_inside -from [get_ports rst_trc_n]
# No hold check on the raw trace reset, which is synchronized on clk_trc.
set_false_path -hold -from [get_ports rst_trc_n]

# cfg_hash_seed is static. The top changes it only once every partition has shown, through its drained flag, that it
# saw its last enable fall and has hashed its last lane. Neither that flag nor the enable synchronizer takes a reset,
# and a flush does not lower the flag, so the seed never moves while a hash register can use it, whatever the trace
# clock and the resets. It keeps the share of an asynchronous input to bound its wires.
set_max_delay -ignore_clock_latency $async_inside -from [get_ports {cfg_hash_seed[*]}]
# No hold check on the static hash seed.
set_false_path -hold -from [get_ports {cfg_hash_seed[*]}]

# eviction queue crossings
# clk_trc to clk_prof: the Gray write pointer, w_req and w_ack enter synchronizers, and queue words are read only
# after the synchronized pointer covers them. The bound is one period of the faster clock.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_trc] -to [get_clocks clk_prof]
# No hold check from clk_trc to clk_prof, which are asynchronous.
set_false_path -hold -from [get_clocks clk_trc] -to [get_clocks clk_prof]

# clk_prof to clk_trc: the Gray read pointer and r_flush enter synchronizers. The bound is one period of the faster clock.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_prof] -to [get_clocks clk_trc]
# No hold check from clk_prof to clk_trc, which are asynchronous.
set_false_path -hold -from [get_clocks clk_prof] -to [get_clocks clk_trc]
