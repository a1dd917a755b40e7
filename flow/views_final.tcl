# Abstract and the timing view of one corner, from the finished layout

# The make rule runs one session per corner, so that each view carries its own
# corner's delays. The views are written without the ports' driving cells,
# which would otherwise be counted into every arc.
set input_db $::env(LEVEL_DIR)/final.odb
source [file dirname [info script]]/common.tcl
set corner [lindex $corners 0]
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $out_dir/parasitics/$corner.spef

set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
