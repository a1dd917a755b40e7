# Slow timing view of the partition written with clk_trc at another period

# The view's minimum_period of clk_trc comes out 4 ppm under the clock's own
# period whenever the paths meet it. Writing the view at a period below the
# paths' own limit shows the figure that the paths set.
set input_db $::env(LEVEL_DIR)/final.odb
source [file dirname [info script]]/common.tcl
set corner [lindex $corners 0]
set ::writing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $out_dir/parasitics/$corner.spef

set period $::env(VIEW_PERIOD)
create_clock -name clk_trc -period $period [get_ports clk_trc]
set_propagated_clock [all_clocks]
report_clock_min_period

set views $::env(VIEW_PERIOD_DIR)
file mkdir $views
write_timing_model -corner $corner -library_name hpp_part_${corner}_$period $views/hpp_part_${corner}_$period.lib
