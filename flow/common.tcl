# Libraries, corners and wire models shared by every layout stage

set platform $::env(FLOW_PLATFORM)
set level    $::env(LEVEL)
set out_dir  $::env(LEVEL_DIR)
file mkdir $out_dir/reports

set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef]
if {[info exists ::env(PART_LEF)]} {
  lappend cell_lefs $::env(PART_LEF)
}

# corners
# Each corner's Liberty list comes from the make include. The register file
# has a typical view only, so every corner reads that one.
set corners [split [string trim $::env(FLOW_CORNERS)]]
define_corners {*}$corners
foreach corner $corners {
  set corner_name [string toupper $corner]
  foreach lib $::env(LIBS_$corner_name) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  if {[info exists ::env(PART_VIEWS)]} {
    read_liberty -corner $corner $::env(PART_VIEWS)/hpp_part_$corner.lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# design
# A stage that goes on from a saved database names it in input_db first.
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
}

# price of speed in repair
# At the default price, every repair of both levels stopped with area to
# spare (RSZ-9933: the partition had room for half its cells again, the top
# for nearly twice its own), and the partition kept -5.4 ps on clk_trc after
# its ECO (run P4). Both levels have that room: the partition's cells filled
# 66% of its core after routing, and the top's outline is set by its macros and
# partitions, not by its cells.
set_opt_config -area_per_period 20

# The partition's outline is sized from its routed cells, so its repairs give
# back the slack beyond their aim as area (run P6: 5,680 against 5,811 um2 in
# run P5). The top's outline is set by its macros and partitions.
if {$level eq "hpp_part"} {
  set_opt_config -spend_slack 1
}

# wire models
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
# Clock nets are estimated on M5, where the tree is built, not at the kit's 51 ohm/um.
set_wire_rc -clock -layer M5

