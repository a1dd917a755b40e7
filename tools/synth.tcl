# Synthesis of one level at the slow corner (gatesyn)

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# libraries
# Macro and partition views come last because the first Liberty file sets the units.
set dont_use $env(SYNTH_DONT_USE)
foreach lib $env(SYNTH_LIBS) {
  read_liberty -dont_use $dont_use $lib
}
foreach lib $env(SYNTH_BOX_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_LEFS)

# registers
# Constant and equal registers stay so that every RTL register keeps its own
# flop for scan, equivalence and the sign-off register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# design
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# clock gates
# The trunk gates are kept even where their enable folds to a constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# divider output buffer
# clk_cfg is defined on its output pin, so it keeps its cell and name.
set divider_buffer [get_cells -hierarchical -quiet *u_clk_div*u_clk_out]
if {[llength $divider_buffer] > 0} {
  set_dont_touch $divider_buffer
}

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 10 > $out_dir/reports/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
