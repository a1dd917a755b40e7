# Global route, repair on the routes, detailed route and antenna check

set input_db $::env(LEVEL_DIR)/cts.odb
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# global route
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTE_ADJUSTMENT)
global_route -verbose -congestion_report_file $out_dir/reports/congestion.rpt

# repair on the global routes
# Repairs run inside an incremental session, so only the touched nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental

repair_design
# The partition's outline is sized from its routed cells. Its misses on the
# global routes are a few ps on the combining cache's entry registers, which
# sizing mends: with buffering, the repair of run P7's first layout added
# 2,558 buffers and 4.6% of area, and routed at 67.9% of the rows.
if {$level eq "hpp_part"} {
  repair_timing -setup -setup_margin 5 -skip_buffering
} else {
  repair_timing -setup -setup_margin 5
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_repair.rpt
check_placement -verbose

write_db $out_dir/groute.odb
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# detailed route
detailed_route -output_drc $out_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas
# The kit's technology LEF has no antenna rules and no diode cell, so this only
# confirms that no net is reported.
set antenna_count [check_antennas -report_file $out_dir/reports/antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after detailed routing"
}

write_db $out_dir/routed.odb
write_def $out_dir/routed.def

# stage figures
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_checks -path_delay min -corner ff -format end -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
puts "instances [llength [get_cells *]]"
