# Flat timing of the top with every partition copy linked in, one corner and one mode a session

set platform $::env(FLOW_PLATFORM)
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set top_dir  $::env(FLAT_TOP_DIR)
set part_dir $::env(FLAT_PART_DIR)
set out_dir  $::env(FLAT_DIR)
file mkdir $out_dir

# libraries of one corner
# Several corners in one session mix the latencies of the generated clock, so
# each corner has a session of its own.
set corner_name [string toupper $corner]
foreach lib [concat $::env(LIBS_$corner_name) $::env(FLAT_SLVT_LIBS_$corner_name)] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# both netlists
# hpp_part comes from the partition's routed netlist, not from its timing view.
# The hierarchy is kept so that each copy can take its SPEF by path.
read_verilog $part_dir/final.v
read_verilog $top_dir/final.v
link_design -hier hpp_top

# Linking with the hierarchy names each further copy's module hpp_part_u_partK.
set partitions [get_cells -filter "is_hierarchical == true && ref_name =~ hpp_part*" *]
if {![llength $partitions]} {
  error "no instance of hpp_part in $top_dir/final.v"
}

# parasitics
read_spef $top_dir/parasitics/$corner.spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $part_dir/parasitics/$corner.spef
}

# constraints of the mode
# The log keeps every warning of the constraints, which are checked below.
set sdc_log $out_dir/${corner}_${mode}_sdc.log
set ::clock_tree_built 1
log_begin $sdc_log
read_sdc $::env(FLAT_SDC_DIR)/hpp_top.$mode.sdc
log_end
set_propagated_clock [all_clocks]

# partition boundary exceptions
# The top's constraints end some crossings at partition pins. Linked in, those
# pins are hierarchical, no path ends there, and the timer drops the exceptions
# with STA-3440. The crossings from clk_cfg are given again through the pins,
# with the whole crossing held to one period, which is the top's share plus the
# partition's. rst_trc_n keeps the top's bound of one period from its port.
set period [get_property [get_clocks clk_prof] period]
set config_pins [get_pins -of_objects $partitions -filter "name == cfg_enable || name == st_drops_ack || name =~ cfg_hash_seed*"]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_cfg] -through $config_pins
# No hold check from clk_cfg into the partitions' synchronizers and hash registers.
set_false_path -hold -from [get_clocks clk_cfg] -through $config_pins

# Only the partition's own constraints bound its read pointer and r_flush,
# which run from clk_prof into synchronizers on clk_trc. The bound is one period.
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_prof] -to [get_clocks clk_trc*]
# No hold check from clk_prof to the core clocks, which are asynchronous.
set_false_path -hold -from [get_clocks clk_prof] -to [get_clocks clk_trc*]

# The clock report goes on from here with the design loaded.
if {[info exists flat_load_only] && $flat_load_only} {
  return
}

set report_file $out_dir/${corner}_${mode}.txt
set report [open $report_file w]
puts $report "Flat timing, corner $corner, mode $mode"
puts $report "top       $top_dir/final.v, $top_dir/parasitics/$corner.spef"
puts $report "partition $part_dir/final.v, $part_dir/parasitics/$corner.spef"
puts $report "copies    [join [lsort [lmap partition $partitions {get_full_name $partition}]] {, }]"
puts $report "instances [llength [get_cells -hierarchical -filter {is_hierarchical == false} *]]"

# constraints check
# A warning from a line of the constraints means that the line no longer
# applies. Only the exceptions at partition pins may drop out, since they are
# given again above.
set lost {}
set dropped {}
set log [open $sdc_log]
foreach line [split [read $log] \n] {
  if {![regexp {^\[WARNING .*\.sdc line [0-9]+} $line]} {
    continue
  }
  if {[regexp {STA-3440\] .*no path can end at '(u_part[0-9]+)/(cfg_enable|st_drops_ack|cfg_hash_seed\[[0-9]+\]|rst_trc_n)'} $line]} {
    lappend dropped $line
  } else {
    lappend lost $line
  }
}
close $log

puts $report "\n== boundary constraints"
puts $report "dropped at partition pins: [llength $dropped] lines"
foreach line $dropped {
  puts $report "  $line"
}
foreach {label pins} [list cfg_enable [get_pins -of_objects $partitions -filter "name == cfg_enable"] \
    st_drops_ack [get_pins -of_objects $partitions -filter "name == st_drops_ack"] \
    cfg_hash_seed [get_pins -of_objects $partitions -filter "name =~ cfg_hash_seed*"] \
    rst_trc_n [get_pins -of_objects $partitions -filter "name == rst_trc_n"]] {
  set ends [find_timing_paths -through $pins -path_delay max]
  if {![llength $ends]} {
    lappend lost "no path through the partition pins $label"
    continue
  }
  set worst [lindex $ends 0]
  if {![$worst is_path_delay]} {
    lappend lost "the worst path through $label is timed as a clock path, not by its max delay"
  }
  puts $report [format "%-14s max delay %-3s slack %8.1f ps at %s" $label \
    [expr {[$worst is_path_delay] ? "yes" : "no"}] [get_property $worst slack] [get_full_name [$worst pin]]]
}
foreach line $lost {
  puts $report "LOST $line"
}

# parasitics check
puts $report "\n== parasitics"
with_output_to_variable text { report_parasitic_annotation }
puts $report [string trim $text]

# slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]

puts $report "\n== summary"
puts $report [format "%-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" violating]
puts $report [format "%-6s %10.1f %12.1f %10d" setup $setup_wns $setup_tns $setup_count]
puts $report [format "%-6s %10.1f %12.1f %10d" hold $hold_wns $hold_tns $hold_count]

# pending list
# A negative slack passes only under a key of signoff/pending, such as
# flat-ss-func-setup. The key may hold * for any corner or mode.
set listed {}
set pending [open $::env(FLAT_PENDING)]
foreach line [split [read $pending] \n] {
  if {[regexp {^(flat-\S+)} $line -> key]} {
    lappend listed $key
  }
}
close $pending

set misses {}
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns >= 0} {
    continue
  }
  set key flat-$corner-$mode-$check
  set covered 0
  foreach pattern $listed {
    if {[string match $pattern $key]} {
      set covered 1
    }
  }
  lappend misses [list $key [format %.1f $wns] [expr {$covered ? "listed" : "not listed"}]]
}

puts $report "\n== endpoints by group"
with_output_to_variable text {
  report_checks -path_delay max -format end -group_path_count 5
  report_checks -path_delay min -format end -group_path_count 5
}
puts $report [string trim $text]

puts $report "\n== worst paths"
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
}
puts $report [string trim $text]

# verdict
set failed [expr {[llength $lost] > 0}]
puts $report "\n== verdict"
foreach miss $misses {
  lassign $miss key wns state
  puts $report "$key $wns ps, $state"
  if {$state eq "not listed"} {
    set failed 1
  }
}
foreach line $lost {
  puts $report "constraint lost: $line"
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $report "row $corner $mode [format {%.1f %.1f %d %.1f %.1f %d} $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count] $verdict"
close $report
puts "flat timing $corner $mode: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps, $verdict"

if {$failed} {
  exit 1
}
