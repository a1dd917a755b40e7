# Partition floorplan: square outline from the synthesized area, pins by edge, taps, grid and scan cells

source [file dirname [info script]]/common.tcl

read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# area after scan
# Every DFFHQNx* becomes the SDFH cell of the same drive, so the outline is sized
# for the scan cells before the swap happens.
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}

# outline
# The growth and the target come from the settings file, which holds their
# derivation. The rows are sized for them and the core margin is added outside.
set settings [open [file dirname [info script]]/$level.mk]
foreach line [split [read $settings] \n] {
  if {[regexp {^(LAYOUT_GROWTH|TARGET_UTILIZATION)\s*=\s*(\S+)} $line -> name value]} {
    set setting($name) $value
  }
}
close $settings
set layout_growth $setting(LAYOUT_GROWTH)
set target_utilization $setting(TARGET_UTILIZATION)
set scan_area [expr {$cell_area + $scan_growth}]
set core_raw [expr {sqrt($scan_area * $layout_growth / $target_utilization)}]
# The side is a whole number of 1.08 um steps, four rows and twenty sites.
set step 1.08
set core_margin 1.08
set side [expr {$step * ceil(($core_raw + 2 * $core_margin) / $step)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin [expr {$side - $core_margin}] [expr {$side - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set sizing [open $out_dir/reports/floorplan_sizing.txt w]
puts $sizing [format "synthesized cells      %d" [llength [$block getInsts]]]
puts $sizing [format "flops                  %d" $flop_count]
puts $sizing [format "cell area              %.1f um2" $cell_area]
puts $sizing [format "cell area after scan   %.1f um2" $scan_area]
puts $sizing [format "layout growth          %.2f" $layout_growth]
puts $sizing [format "target utilization     %.2f" $target_utilization]
puts $sizing [format "outline                %.2f x %.2f um" $side $side]
close $sizing

# Synthesis buffers are dropped, since placement rebuilds them by place.
remove_buffers

# pins
# Retire inputs and the trace clock face the core on the north edge. The spine
# side (eviction, status, configuration, profiler clock, scan) is the south edge.
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match rt_* $name] || $name in {clk_trc rst_trc_n}} {
    lappend north_pins $name
  } else {
    lappend south_pins $name
  }
}
set_io_pin_constraint -region top:* -pin_names $north_pins
set_io_pin_constraint -region bottom:* -pin_names $south_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

source [file dirname [info script]]/pdn_part.tcl
source [file dirname [info script]]/scan_swap.tcl

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
