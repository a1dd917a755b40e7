# Placement figures for one mode: slack, cells and utilization

set input_db $::env(LEVEL_DIR)/placed.odb
source [file dirname [info script]]/common.tcl
set mode $::env(REPORT_MODE)
read_sdc $::env(SDC_[string toupper $mode])
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $out_dir/reports/place_$mode.txt

# cell counts and utilization
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap] || [$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set die [$block getDieArea]

set out [open $report_file w]
puts $out "mode $mode, corner [lindex $corners 0], placed database"
puts $out [format "die                  %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $out [format "placed cells         %d" $cells]
puts $out [format "flops                %d" $flops]
puts $out [format "cell area            %.1f um2" $cell_area]
puts $out [format "macro area           %.1f um2" $macro_area]
puts $out [format "utilization          %.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $out [format "setup WNS            %.1f ps" [sta::worst_slack -max]]
puts $out [format "setup TNS            %.1f ps" [sta::total_negative_slack -max]]
puts $out [format "hold WNS             %.1f ps" [sta::worst_slack -min]]
close $out

report_checks -path_delay max -group_path_count 5 -fields {fanout} -format full_clock_expanded > $out_dir/reports/place_${mode}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/place_${mode}_electrical.txt
report_tns
report_wns
