# Clock trees, then setup and hold repair against the built trees

set input_db $::env(LEVEL_DIR)/placed.odb
source [file dirname [info script]]/common.tcl
read_sdc $::env(SDC_FUNC)
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Clock pins may see at most 60 ps of slew at the typical corner. The tree is
# built at SS, where edges are slower, so the aim there keeps that margin.
set_max_transition 60 -clock_path [all_clocks]
estimate_parasitics -placement

# port buffers
# Sign-off wants a buffer between each switching input and its logic.
# Placement buffers only the inputs that it repairs, so the rest get one here.
buffer_ports -inputs
# buffer_ports leaves out the inputs that the constraints hold by case
# analysis, and no repair buffers a port's own net: test_mode, which runs to
# all eight partitions and the divider, reached 0.85 ns of slew at SS in run
# T14. Each such input gets its buffer by hand; the repairs below then see to
# the buffer's net.
set block [ord::get_db_block]
foreach name {test_mode scan_en} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]} {
    continue
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $name]] \
    -location $location -buffer_name ${name}_input -net_name ${name}_buffered
  puts "port buffer: $name, which had [llength $loads] loads"
}
detailed_placement

# clk_prof trunk of the top
set tree_nets {}
if {$level eq "hpp_top"} {
  source [file dirname [info script]]/cts_trunk.tcl
}

# trees
# The skew bound also stops the builder from spending skew on data paths.
set clock_buffers [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew 55 -max_sink_slew 60]
if {[llength $tree_nets]} {
  clock_tree_synthesis {*}$tree_options -clk_nets $tree_nets
  clock_tree_synthesis {*}$tree_options -clk_nets $tap_tree_nets
} else {
  clock_tree_synthesis {*}$tree_options
}

# branch balance and scan order of the top
if {$level eq "hpp_top"} {
  source [file dirname [info script]]/cts_balance.tcl
}
report_cts -out_file $out_dir/reports/cts_tree.txt

# constraints against the built tree
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
# Hold is padded past zero because flat timing across the levels read 4 to 6 ps
# worse inside a block than the block alone.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# stage figures
estimate_parasitics -placement
report_clock_latency -corner ss
report_clock_latency -corner ff
report_clock_skew -corner ss
report_clock_skew -corner ff
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_checks -path_delay min -corner ff -format end -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "instances [llength [get_cells *]]"
