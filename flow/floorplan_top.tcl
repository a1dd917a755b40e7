# Top floorplan: partitions in two rows, the spine between them, bank-pair macro columns, pins by edge

source [file dirname [info script]]/common.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Locations snap to the site grid (0.054 um) in x and to rows (0.27 um) in y.
proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

set part_master  [$db findMaster hpp_part]
set macro_master [$db findMaster fakeregfile_128x64]
set part_width   [microns [$part_master getWidth]]
set part_height  [microns [$part_master getHeight]]
set macro_width  [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

# area of the top's own cells after scan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set layout_growth 1.24
set target_utilization 0.66
set needed_area [expr {$cell_area * $layout_growth / $target_utilization}]

# rows, strips and spine
# Channels between partitions and the port strips at the long edges are kept
# under 12 um. The spine is as high as a bank's two macros stacked, with a
# halo and a routing channel above and below them.
set channel 10.8
set strip 10.8
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
# The two macros of a stack leave a channel between them. A stack fills most
# of the spine's height, and with the macros abutting only M6 crossed it east
# to west, where the crossbar's heads overflowed global routing (run T11).
set macro_gap 8.64
set spine_channel 4.32
set stack_height [expr {2 * $macro_height + $macro_gap}]
set spine_height [snap [expr {$stack_height + 2 * ($halo + $spine_channel)}] 1.08]
set die_height [expr {2 * $strip + 2 * $part_height + $spine_height}]
set columns_width [expr {4 * $part_width + 3 * $channel}]

# west region
# It takes the clock root, the configuration port, the tracker and the export
# link. It is made wide enough for the top's cells that the columns can't hold.
set macro_area [expr {16 * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set column_free [expr {$columns_width * $die_height - 8 * $part_width * $part_height - $macro_area}]
set west_min 32.4
set west_width [expr {max($west_min, ($needed_area - $column_free) / $die_height)}]
set west_width [snap [expr {$west_width + 0.54}] 1.08]
set core_margin 1.08
# The east end keeps only the core margin, so the last column stays inside the core.
set die_width [expr {$west_width + $columns_width + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# Partitions 0 to 3 face north (R0) and 4 to 7 are mirrored (MX) to face south,
# so every retire edge is on the die's long edge and every spine edge faces the spine.
set part_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hpp_part"} {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> core
  set column [expr {$core % 4}]
  set x [expr {$west_width + $column * ($part_width + $channel)}]
  if {$core < 4} {
    set y [expr {$die_height - $strip - $part_height}]
    set orient R0
  } else {
    set y $strip
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  dict set part_x $core $x
}

# bank macros
# Every macro pin is on the macro's west edge. The eight arbiters gather the
# heads of all eight ingress buffers, so the placer puts them at the middle
# of the columns, and every bank's logic is drawn towards them. Each stack
# therefore faces the middle of the columns: R0 faces west, mirrored (MY)
# faces east. In a column, the bank farther from the middle has its stack at
# the column's outer edge, with its halo ending there, and the nearer bank
# has its stack at the column's centre. Each bank's logic lies on the inner
# side of its own stack. The low word macro of each bank sits below the high
# word macro.
set spine_bottom [expr {$strip + $part_height}]
set stack_bottom [expr {$spine_bottom + ($spine_height - $stack_height) / 2}]
set columns_middle [expr {$west_width + $columns_width / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {g_bank\\?\[([0-9]+)\\?\].*u_sram_(low|high)} [$inst getName] -> bank half]} {
    error "floorplan: macro [$inst getName] belongs to no bank"
  }
  set column_x [expr {$west_width + ($bank / 2) * ($part_width + $channel)}]
  set centre_x [expr {$column_x + ($part_width - $macro_width) / 2}]
  if {$column_x + $part_width / 2 < $columns_middle} {
    set orient MY
    set outer_x [expr {$column_x + $halo}]
    set outer_bank [expr {$bank % 2 == 0}]
  } else {
    set orient R0
    set outer_x [expr {$column_x + $part_width - $halo - $macro_width}]
    set outer_bank [expr {$bank % 2 == 1}]
  }
  set x [snap [expr {$outer_bank ? $outer_x : $centre_x}] 0.054]
  set y $stack_bottom
  if {$half eq "high"} {
    set y [expr {$y + $macro_height + $macro_gap}]
  }
  place_macro -macro_name [$inst getName] -location [list $x [snap $y 0.27]] -orientation $orient
  $inst setPlacementStatus LOCKED
}

set sizing [open $out_dir/reports/floorplan_sizing.txt w]
puts $sizing [format "top cell area after scan  %.1f um2" $cell_area]
puts $sizing [format "needed at 66%% after growth %.1f um2" $needed_area]
puts $sizing [format "partition                 %.2f x %.2f um" $part_width $part_height]
puts $sizing [format "channel, strip            %.2f, %.2f um" $channel $strip]
puts $sizing [format "spine height              %.2f um" $spine_height]
puts $sizing [format "west region width         %.2f um" $west_width]
puts $sizing [format "die                       %.2f x %.2f um" $die_width $die_height]
close $sizing

# pins
# Core K's retire port and clock sit on the long edge over partition K's
# retire pins. The profiler clock, AXI4-Lite, export, resets and scan enter
# on the west edge.
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(rt|clk_trc|rst_trc)([0-9])} $name -> kind core]} {
    dict lappend core_pins $core $name
  } else {
    lappend west_pins $name
  }
}
dict for {core names} $core_pins {
  set x0 [dict get $part_x $core]
  set x1 [expr {$x0 + $part_width}]
  set edge [expr {$core < 4 ? "top" : "bottom"}]
  set_io_pin_constraint -region $edge:$x0-$x1 -pin_names $names
}
set_io_pin_constraint -region left:* -pin_names $west_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Synthesis buffers are dropped, since placement rebuilds them by place. The
# divider's output buffer stays, because clk_cfg is defined on its pin.
set_dont_touch [get_cells {u_clk_div.u_clk_out}]
remove_buffers

source [file dirname [info script]]/pdn_top.tcl
source [file dirname [info script]]/scan_swap.tcl

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
