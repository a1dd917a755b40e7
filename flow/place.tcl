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
# Every net from the divider's toggle through its inverter and the bypass mux
# to the output buffer carries the divided clock. Repair leaves them alone:
# its buffers there added 230 ps to clk_cfg, and one between the mux and the
# output buffer hid the mux from the constraints. The clock tree drives the
# output buffer's net later.
set block [ord::get_db_block]
set toggle [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] *clk_div*toggle*]
set clk_out [$block findInst u_clk_div.u_clk_out]
if {$toggle ne "" && $clk_out ne "NULL"} {
  $clk_out setDoNotTouch 1
  set nets [list [list [[[$block findInst $toggle] findITerm QN] getNet] 0]]
  set kept {}
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net depth
    if {[$net getName] in $kept || $depth > 3} {
      continue
    }
    $net setDoNotTouch 1
    lappend kept [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $clk_out || [string match *clk_div*toggle* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  puts "divider: [llength $kept] nets kept from repair"
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
