# Partition abstract and the timing view of one corner

# The make rule runs one session per corner. With several corners loaded, the
# fast view would carry the slow clock-to-output and hide hold at the top.
set input_db $::env(LEVEL_DIR)/placed.odb
source [file dirname [info script]]/common.tcl
set corner [lindex $corners 0]
read_sdc $::env(SDC_VIEWS)
estimate_parasitics -placement

set views $out_dir/views
file mkdir $views
write_timing_model -corner $corner -library_name hpp_part_$corner $views/hpp_part_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/hpp_part.lef
}
