# Global and detailed placement at the slow corner, with scan stitching and repair

set input_db $::env(LEVEL_DIR)/floorplan.odb
source [file dirname [info script]]/common.tcl
read_sdc $::env(SDC_FUNC)
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M2-$::env(TOP_ROUTING_LAYER)

# first global placement
# A quick wirelength-driven pass gives the locations for scan stitching.
set density $::env(PLACE_DENSITY)
global_placement -density $density
source [file dirname [info script]]/scan_stitch.tcl

# timing-driven placement
global_placement -density $density -timing_driven -routability_driven -incremental

# repair
# The divider's toggle output and its output buffer carry the divided clock.
# Repair leaves both alone, and the clock tree drives the buffer's net later.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *clk_div*toggle* [$inst getName]]} {
    [[$inst findITerm QN] getNet] setDoNotTouch 1
  }
  if {[string match *clk_div*u_clk_out [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
