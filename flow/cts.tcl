# Clock trees, then setup and hold repair against the built trees

set input_db $::env(LEVEL_DIR)/placed.odb
source [file dirname [info script]]/common.tcl
read_sdc $::env(SDC_FUNC)
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Clock pins may see at most 60 ps of slew at the typical corner. The tree is
# built at SS, where edges are slower, so the aim there keeps that margin.
set_max_transition 60 -clock_path [all_clocks]
estimate_parasitics -placement

# port buffers
# Sign-off wants a buffer between each switching input and its logic.
# Placement buffers only the inputs that it repairs, so the rest get one here.
buffer_ports -inputs
detailed_placement

# clk_prof trunk of the top
# The trunk runs east along the middle of the spine, with a repeater and a tap
# buffer at each of the five taps. The divider stays on the root net, ahead of
# the taps.
set tree_nets {}
if {$level eq "hpp_top"} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]

  # spine between the partition rows
  set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set spine_bottom 0
  set spine_top [[$block getDieArea] yMax]
  set columns_left [[$block getDieArea] xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hpp_part"} {
      continue
    }
    set box [$inst getBBox]
    set columns_left [expr {min($columns_left, [$box xMin])}]
    if {[$box yMin] > $die_middle} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
  set spine_y [expr {($spine_bottom + $spine_top) / 2}]

  # tap places
  # The west tap sits in the middle of the west region. A column's tap sits
  # just west of its macro stack, since the stack fills the column's middle.
  set tap_offset [expr {round(4.32 * $dbu)}]
  set tap_x [dict create 0 [expr {$columns_left / 2}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
    set tap [expr {$bank / 2 + 1}]
    set x [expr {[[$inst getBBox] xMin] - $tap_offset}]
    if {![dict exists $tap_x $tap] || $x < [dict get $tap_x $tap]} {
      dict set tap_x $tap $x
    }
  }

  proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_clock]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    return $output_net
  }

  # root at the clk_prof port
  # A strong buffer at the port takes the trunk and the divider, and the
  # divider's cells move next to it.
  set port_net [$block findNet clk_prof]
  set root_sinks {}
  foreach iterm [$port_net getITerms] {
    lappend root_sinks $iterm
    $iterm disconnect
  }
  set port_box [[$block findBTerm clk_prof] getBBox]
  set root_x [expr {[[$block getCoreArea] xMin] + $tap_offset}]
  set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set root_net [clock_buffer trunk_root $trunk_master $root_x $root_y $port_net]
  foreach inst [$block getInsts] {
    if {[string match u_clk_div* [$inst getName]]} {
      $inst setLocation $root_x $root_y
    }
  }
  # The divider's toggle and its bypass mux, the only sinks that are neither
  # registers nor trunk gates, stay on the root.
  proc on_root {inst} {
    set master [[$inst getMaster] getName]
    if {[string match u_clk_div* [$inst getName]]} {
      return 1
    }
    return [expr {![string match SDF* $master] && ![string match DFF* $master] && ![string match ICG* $master]}]
  }
  foreach iterm $root_sinks {
    if {[on_root [$iterm getInst]]} {
      $iterm connect $root_net
    }
  }

  # repeaters and tap buffers
  set trunk_net $root_net
  set trunk_nets [list $root_net]
  set tap_nets {}
  foreach tap {0 1 2 3 4} {
    set x [dict get $tap_x $tap]
    set trunk_net [clock_buffer trunk_repeater_$tap $trunk_master $x $spine_y $trunk_net]
    lappend trunk_nets $trunk_net
    lappend tap_nets [clock_buffer trunk_pad_${tap}_0 $trunk_master $x $spine_y $trunk_net]
  }

  # tap balance
  # The repeaters drive long wires, so a nearer tap is padded by measurement
  # rather than by count: one more buffer at a time until it is within half a
  # buffer's delay of the latest tap at the slow corner. The sinks are still
  # off the trunk here, as their load would swamp the measurement.
  proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_prof \^\) r [0-9.]+:([0-9.]+)} $text -> late]} {
      error "no clk_prof arrival at $pin"
    }
    return $late
  }
  proc tap_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set_propagated_clock [get_clocks clk_prof]
  set pads [dict create 0 0 1 0 2 0 3 0 4 0]
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap net $tap_nets {late_arrival [tap_driver $net] [lindex $corners 0]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set padded 0
    foreach tap {0 1 2 3 4} {
      if {$latest - [lindex $arrivals $tap] > 10} {
        dict incr pads $tap
        set name trunk_pad_${tap}_[dict get $pads $tap]
        lset tap_nets $tap [clock_buffer $name $trunk_master [dict get $tap_x $tap] $spine_y [lindex $tap_nets $tap]]
        set padded 1
      }
    }
    if {!$padded} {
      break
    }
  }
  puts "tap arrivals at [lindex $corners 0]: $arrivals"

  # sinks to their taps
  # Each trunk gate moves to the tap of its region, a partition's gate to the
  # side of the spine that faces the partition. Other ungated registers go to
  # the nearest tap.
  set gate_shift [expr {round(2.16 * $dbu)}]
  foreach iterm $root_sinks {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[on_root $inst]} {
      continue
    }
    if {[regexp {g_part_gate\\?\[([0-9])\\?\]} $name -> core]} {
      set tap [expr {$core % 4 + 1}]
      set y [expr {$core < 4 ? $spine_y + $gate_shift : $spine_y - $gate_shift}]
      $inst setLocation [dict get $tap_x $tap] $y
    } elseif {[regexp {g_pair_gate\\?\[([0-9])\\?\]} $name -> column]} {
      set tap [expr {$column + 1}]
      $inst setLocation [dict get $tap_x $tap] $spine_y
    } elseif {[string match u_gate_topk* $name]} {
      set tap 0
      $inst setLocation [dict get $tap_x $tap] [expr {$spine_y + $gate_shift}]
    } else {
      set x [lindex [$inst getLocation] 0]
      set tap 0
      dict for {index place} $tap_x {
        if {abs($x - $place) < abs($x - [dict get $tap_x $tap])} {
          set tap $index
        }
      }
    }
    $iterm connect [lindex $tap_nets $tap]
  }
  detailed_placement

  # The trunk gets double width and spacing, and the later steps leave its cells alone.
  create_ndr -name clock_trunk -width {M4:M6 *2} -spacing {M4:M6 *2}
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  foreach net $trunk_nets {
    set_dont_touch [$net getName]
  }

  # nets that get a tree
  # With an own trunk, every net below it that needs a tree must be named.
  # The gated branches, clk_cfg and the core clocks are built first. The taps
  # follow in a second pass, which then sees each branch's latency behind its
  # gate and balances the ungated registers against it.
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  lappend tree_nets [[[[$block findInst u_clk_div.u_clk_out] findITerm Y] getNet] getName]
  foreach core {0 1 2 3 4 5 6 7} {
    lappend tree_nets [[[$block findBTerm clk_trc$core] getNet] getName]
  }
  set tap_tree_nets [lmap net $tap_nets {$net getName}]
}

# trees
# The skew bound also stops the builder from spending skew on data paths.
set clock_buffers [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set tree_options [list -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew 55 -max_sink_slew 60]
if {[llength $tree_nets]} {
  clock_tree_synthesis {*}$tree_options -clk_nets $tree_nets
  clock_tree_synthesis {*}$tree_options -clk_nets $tap_tree_nets
} else {
  clock_tree_synthesis {*}$tree_options
}
report_cts -out_file $out_dir/reports/cts_tree.txt

# constraints against the built tree
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
# Hold is padded past zero because flat timing across the levels read 4 to 6 ps
# worse inside a block than the block alone.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# stage figures
estimate_parasitics -placement
report_clock_latency -corner ss
report_clock_latency -corner ff
report_clock_skew -corner ss
report_clock_skew -corner ff
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_checks -path_delay min -corner ff -format end -group_path_count 5
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "instances [llength [get_cells *]]"
