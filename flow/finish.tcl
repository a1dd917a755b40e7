# Fill, then the final database, DEF, netlist and parasitics of each corner

set input_db $::env(LEVEL_DIR)/eco.odb
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# fill
# Plain fill only: decap cells added after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# parasitics
# The final files are written first, because extraction drops the router's
# patches. Extraction stops on an open or a short, and the final files are then
# removed, so that no later step takes them for a finished layout. The kit has
# one set of extraction rules, so every corner's file holds the same values.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  file delete $out_dir/final.odb $out_dir/final.def $out_dir/final.v
  error $message
}
file mkdir $out_dir/parasitics
foreach corner $corners {
  write_spef $out_dir/parasitics/$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/parasitics/$corner.spef
}

# stage figures
report_clock_latency -corner ss
report_clock_latency -corner tt
report_clock_latency -corner ff
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_checks -path_delay min -corner ff -format end -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "instances [llength [get_cells *]]"
