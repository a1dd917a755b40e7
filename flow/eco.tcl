# Timing ECO on the routed database, against extracted parasitics

set input_db $::env(LEVEL_DIR)/routed.odb
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $out_dir/eco_parasitics
foreach corner $corners {
  write_spef $out_dir/eco_parasitics/$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco_parasitics/$corner.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# clock branches on the extracted wires
# Global-route estimates read the top's branches 80 to 125 ps later than their
# routed latency, and not by the same amount each, so balancing on them padded
# most branches by up to 80 ps and left the region means 57 ps apart against
# 27 ps without those pads (run T19). The branches are balanced here instead.
if {$level eq "hpp_top"} {
  source [file dirname [info script]]/clock_branches.tcl
  set ::branch_pads 0
  balance_branches [lindex $corners 0] {} -extracted eco_pad
}

# repair
# The setup margin covers the cells that repair adds, whose wires it can only
# estimate. Hold keeps the 5 ps that flat timing may lose inside a block.
global_route -start_incremental

# slew and load limits on the routed wires
# Placement estimates missed long static nets: the top's test_mode net, 111 fF
# of wire from one port buffer to all eight partitions, came out of routing
# with 1.1 ns of slew (run T17). Such nets are buffered here, on extraction.
# Sign-off also judges the slew on scan_en and test_mode, which the
# constraints hold by case analysis, and the timer propagates no slew on a
# constant net. In run T24 that left u_retire3's scan enables at 330 ps of
# 320, so at the top the case analysis is lifted for this repair. The
# partition's release runs found no such miss, and it keeps its layout.
if {$level eq "hpp_top"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical_misses slew and load misses before repair"
if {$electrical_misses > 0} {
  repair_design
}
if {$level eq "hpp_top"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# At the top, setup is repaired against port budgets that take no credit for
# a shared clock path, and hold against the constraints as written
# (port_reference.tcl).
if {$level eq "hpp_top"} {
  source [file dirname [info script]]/port_reference.tcl
  read_sdc_for_setup $::env(SDC_FUNC)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
if {$level eq "hpp_top"} {
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# wires of every net whose cells changed or moved
# Detailed routing then routes only those nets again, from the new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_eco.rpt

detailed_route -output_drc $out_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $out_dir/reports/eco_antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after the ECO route"
}

write_db $out_dir/eco.odb
write_def $out_dir/eco.def

# stage figures
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $out_dir/eco_parasitics/${corner}_after.spef
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco_parasitics/${corner}_after.spef
}
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_checks -path_delay min -corner ff -format end -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
puts "instances [llength [get_cells *]]"
