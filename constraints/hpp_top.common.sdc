# Top constraints for every mode; the mode file sets the figures and case analysis first

# clk_prof and the core clocks
create_clock -name clk_prof -period $period [get_ports clk_prof]
foreach core {0 1 2 3 4 5 6 7} {
  create_clock -name clk_trc$core -period $period [get_ports clk_trc$core]
}

# divider output
# clk_cfg is created on the kit buffer that closes the divider, because a generated clock on the toggle
# register's own output stops the clock tree builder. The buffer is kept by name through synthesis and layout.
set divider_output [get_pins -quiet {u_clk_div.u_clk_out/Y}]
if {[llength $divider_output] != 1} {
  error "clk_cfg: no output pin Y on the divider buffer u_clk_div.u_clk_out"
}
create_generated_clock -name clk_cfg -source [get_ports clk_prof] {*}$divider_mode $divider_output

# Synthesis builds the bypass mux ahead of the buffer with a consensus term of clk_prof and the toggle, so the
# timer infers a clock gating check between them. The selected input alone sets the mux output in each mode,
# so that check is disabled on the mux.
set bypass_net [get_nets -of_objects [get_pins {u_clk_div.u_clk_out/A}]]
set bypass_mux [get_cells -of_objects [get_pins -of_objects $bypass_net -filter "direction == output"]]
set_disable_inferred_clock_gating $bypass_mux

# In func the mux output follows the toggle alone, so its inputs that the toggle does not drive are cut from
# it. Otherwise the timer also follows clk_prof through the consensus term, an early clk_cfg path that never
# carries the divided edge, and every clk_cfg hold check loses about 100 ps to it at FF.
if {[lindex $divider_mode 0] eq "-divide_by"} {
  set toggle_output [get_nets -of_objects [get_pins -of_objects [get_cells {u_clk_div.toggle*}] -filter "direction == output"]]
  set toggle_nets [list [get_full_name $toggle_output]]
  foreach load [get_pins -of_objects $toggle_output -filter "direction == input"] {
    foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      lappend toggle_nets [get_full_name [get_nets -of_objects $output]]
    }
  }
  set mux_inputs [get_pins -of_objects $bypass_mux -filter "direction == input"]
  set direct_inputs {}
  foreach pin $mux_inputs {
    if {[get_full_name [get_nets -of_objects $pin]] ni $toggle_nets} {
      lappend direct_inputs $pin
    }
  }
  if {[llength $direct_inputs] == 0 || [llength $direct_inputs] == [llength $mux_inputs]} {
    error "clk_cfg: the bypass mux has [llength $direct_inputs] of [llength $mux_inputs] inputs that the toggle does not drive"
  }
  set_disable_timing $direct_inputs
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so its cells take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
# A timing view is written with no driving cell, because the view would count the clock port's driver into every
# arc. The session that writes the views sets writing_views first.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# retire interface of core K, clk_trcK
foreach core {0 1 2 3 4 5 6 7} {
  set outside [at_mean_arrival clk_trc$core]
  set retire_inputs [get_ports "rt${core}_valid[*] rt${core}_pc[*] rt${core}_taken[*] rt${core}_backward[*]"]
  set_input_delay {*}$outside -max $retire_delay $retire_inputs
  set_input_delay {*}$outside -min 0 $retire_inputs
  set_output_delay {*}$outside -max $retire_delay [get_ports rt${core}_drop]
  set_output_delay {*}$outside -min 0 [get_ports rt${core}_drop]
}

# AXI4-Lite, clk_cfg
set outside [at_mean_arrival clk_cfg]
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay {*}$outside -max $axil_delay $axil_inputs
set_input_delay {*}$outside -min 0 $axil_inputs
set_output_delay {*}$outside -max $axil_delay $axil_outputs
set_output_delay {*}$outside -min 0 $axil_outputs

# export link and clock phase, clk_prof
set outside [at_mean_arrival clk_prof]
set_input_delay {*}$outside -max $export_delay [get_ports exp_ready]
set_input_delay {*}$outside -min 0 [get_ports exp_ready]
set export_outputs [get_ports {exp_valid exp_data[*] exp_last cfg_phase}]
set_output_delay {*}$outside -max $export_delay $export_outputs
set_output_delay {*}$outside -min 0 $export_outputs

# scan ports, on the clock of their chain
set chain_clocks {}
foreach core {0 1 2 3 4 5 6 7} {
  dict set chain_clocks [expr {2 * $core}] clk_trc$core
  dict set chain_clocks [expr {2 * $core + 1}] clk_prof
  dict set chain_clocks [expr {16 + $core}] clk_trc$core
}
dict set chain_clocks 24 clk_cfg
foreach chain {25 26 27 28 29 30 31} {
  dict set chain_clocks $chain clk_prof
}
dict for {chain clock} $chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in[$chain]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}

# reset inputs
# Every reset port is asserted asynchronously and enters a reset synchronizer, so it is bounded by one period of
# the fastest clock and has no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_prof_n rst_cfg_n rst_trc*_n}]
# No hold check on the raw reset ports.
set_false_path -hold -from [get_ports {rst_prof_n rst_cfg_n rst_trc*_n}]

# rst_trcK_n also runs raw to partition K, whose own synchronizer holds the other 30% of the period.
set_max_delay -ignore_clock_latency $async_outside -from [get_ports rst_trc*_n] -to [get_pins u_part*/rst_trc_n]

# core clocks to clk_prof
# ev_wptr_gray and ev_flush leave each partition on clk_trcK and enter two-flop synchronizers on the ungated
# clk_prof trunk. The bound is one period of the faster clock.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_trc*] -to [get_clocks clk_prof]
# No hold check from the core clocks to clk_prof, which are asynchronous.
set_false_path -hold -from [get_clocks clk_trc*] -to [get_clocks clk_prof]

# core clocks to clk_cfg
# st_drained and st_drops_req enter synchronizers on clk_cfg, and st_drops is held stable while st_drops_req is
# high, so it is sampled only after the synchronized request. The bound is one period of the faster clock.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_trc*] -to [get_clocks clk_cfg]
# No hold check from the core clocks to clk_cfg, which are asynchronous.
set_false_path -hold -from [get_clocks clk_trc*] -to [get_clocks clk_cfg]

# clk_cfg to the partitions
# cfg_enable and st_drops_ack run from clk_cfg registers to synchronizers on clk_trc inside each partition. The top
# holds 70% of one clk_trc period and the partition the rest.
set_max_delay -ignore_clock_latency $async_outside -from [get_clocks clk_cfg] -to [get_pins {u_part*/cfg_enable u_part*/st_drops_ack}]
# No hold check into the partitions' synchronizers.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_pins {u_part*/cfg_enable u_part*/st_drops_ack}]

# The partitions' hash seed is static. The slave loads it from HASH_SEED only while no partition enable is up, owed
# or asked for and every partition's drained flag is high. An enable rises only while its partition's flag is high
# and stays up until the flag falls. No reset or flush lowers the flag, and the partitions' enable synchronizers take
# no reset, so no partition then holds an enable in its synchronizer or a lane not yet hashed, and the seed never
# moves while a hash register can use it. It keeps the top's share of an asynchronous input to
# bound its wires.
set_max_delay -ignore_clock_latency $async_outside -from [get_clocks clk_cfg] -to [get_pins {u_part*/cfg_hash_seed[*]}]
# No hold check on the static hash seed.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_pins {u_part*/cfg_hash_seed[*]}]
