# clk_prof trunk of the top, its taps and the trunk gates

source [file dirname [info script]]/clock_branches.tcl

# The trunk runs east along the middle of the spine, with a repeater and a tap
# buffer at each of the five taps. The divider stays on the root net, ahead of
# the taps.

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

# bypass leg of the divider
# In functional mode clk_cfg leaves the root through the toggle's clock-to-Q
# and its inverter, which the bypass skips. Scan shift therefore clocked every
# clk_cfg register about 50 ps (FF) to 120 ps (SS) ahead of its functional
# place, and clk_cfg to clk_prof paths missed hold at FF in shift mode (run
# T14). Four HB1xp67 delay cells on the bypass inputs of the mux take the
# shift latency of clk_cfg to within 5 ps (FF) and 15 ps (SS) of the
# functional one, as measured on the layout of run T14. Functional timing
# does not pass through them: the constraints cut the mux's direct inputs
# in that mode.
set divider_out [$block findInst u_clk_div.u_clk_out]
set bypass_mux [[[$divider_out findITerm A] getNet] getFirstOutput]
if {$bypass_mux eq "NULL"} {
  error "cts trunk: the divider's output buffer has no driver"
}
set bypass_mux [$bypass_mux getInst]

# Synthesis renames the inverter and mux between the toggle and the output
# buffer, so the move above misses them. Left where placement put them, they
# added 30 ps to clk_cfg in run T19 (3.8 fF on the mux output against 1.1 fF).
set toggle_name [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] *clk_div*toggle*]
set divider_nets [list [[[$block findInst $toggle_name] findITerm QN] getNet]]
for {set depth 0} {$depth < 3} {incr depth} {
  set next_nets {}
  foreach net $divider_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst eq $divider_out || [$inst getName] eq $toggle_name} {
        continue
      }
      $inst setLocation $root_x $root_y
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next_nets [$output getNet]
        }
      }
    }
  }
  set divider_nets $next_nets
}

# The bypass mux and the output buffer carry clk_cfg in both modes, and repair
# leaves them as synthesis chose them, in RVT. The LVT cells of the same size
# take about 20 ps off clk_cfg at SS and keep the shift leg matched.
foreach inst [list $bypass_mux $divider_out] {
  set master [[$inst getMaster] getName]
  if {[regsub {_R$} $master _L faster] && [$db findMaster $faster] ne "NULL"} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $faster]
    $inst setDoNotTouch $kept
    puts "cts trunk: [$inst getName] from $master to $faster"
  }
}
set bypass_pins {}
foreach iterm [$bypass_mux getITerms] {
  if {[$iterm getNet] eq $root_net} {
    lappend bypass_pins $iterm
  }
}
if {[llength $bypass_pins] == 0} {
  error "cts trunk: the bypass mux [$bypass_mux getName] has no input on the root net"
}
set delay_master [$db findMaster HB1xp67_ASAP7_75t_R]
set bypass_net $root_net
foreach stage {0 1 2 3} {
  set bypass_net [clock_buffer bypass_delay_$stage $delay_master {*}[$bypass_mux getLocation] $bypass_net]
  set_dont_touch bypass_delay_$stage
}
foreach iterm $bypass_pins {
  $iterm disconnect
  $iterm connect $bypass_net
}
foreach stage {0 1 2 3} {
  set_dont_touch bypass_delay_${stage}_clock
}
puts "cts trunk: [llength $bypass_pins] bypass inputs of [$bypass_mux getName] behind four delay cells"

# repeaters and tap buffers
# Links split each stretch of trunk into pieces of at most 60 um. Longer
# pieces are mostly wire, whose delay does not scale with the corner, so
# taps padded to balance at SS came 95 ps apart at FF, and hold repair at
# FF then cost 200 ps of setup at SS on every path between columns.
set link_length [expr {60 * $dbu}]
set trunk_net $root_net
set trunk_nets [list $root_net]
set tap_nets {}
set last_x $root_x
foreach tap {0 1 2 3 4} {
  set x [dict get $tap_x $tap]
  set links [expr {int(ceil(double($x - $last_x) / $link_length)) - 1}]
  for {set link 1} {$link <= $links} {incr link} {
    set link_x [expr {$last_x + ($x - $last_x) * $link / ($links + 1)}]
    set trunk_net [clock_buffer trunk_link_${tap}_$link $trunk_master $link_x $spine_y $trunk_net]
    lappend trunk_nets $trunk_net
  }
  set trunk_net [clock_buffer trunk_repeater_$tap $trunk_master $x $spine_y $trunk_net]
  lappend trunk_nets $trunk_net
  lappend tap_nets [clock_buffer trunk_pad_${tap}_0 $trunk_master $x $spine_y $trunk_net]
  set last_x $x
}

# tap balance
# A nearer tap is padded by measurement rather than by count: one more
# buffer at a time until it is within half a buffer's delay of the latest
# tap at the slow corner. The sinks are still off the trunk here, as their
# load would swamp the measurement.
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
# The aim stays the latest tap as first measured. Aiming at each round's
# latest let a pad's overshoot raise the aim again, and in run T13 every tap,
# the farthest too, ended some 130 ps later than it needed to.
set pads [dict create 0 0 1 0 2 0 3 0 4 0]
set latest ""
for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -placement
  set arrivals [lmap net $tap_nets {late_arrival [tap_driver $net] [lindex $corners 0]}]
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts "tap arrivals at [lindex $corners 0] before padding: $arrivals"
  }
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
set free_nets {}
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
    # ungated registers hang on a branch of their own at the tap
    if {![dict exists $free_nets $tap]} {
      dict set free_nets $tap [clock_buffer trunk_free_$tap $trunk_master [dict get $tap_x $tap] $spine_y [lindex $tap_nets $tap]]
    }
    $iterm connect [dict get $free_nets $tap]
    continue
  }
  $iterm connect [lindex $tap_nets $tap]
}
detailed_placement

# The trunk gets double width and spacing, and the later steps leave its cells alone.
create_ndr -name clock_trunk -width {M4:M6 *2} -spacing {M4:M6 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
# The ungated branches' root buffers stay free, since balancing pads their inputs.
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]] && ![string match trunk_free_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}

# nets that get a tree
# With an own trunk, every net below it that needs a tree must be named.
# The gated and ungated branches, clk_cfg and the core clocks are built
# first, and the taps, which then hold only a few branch inputs each, in a
# second pass.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[[$block findInst u_clk_div.u_clk_out] findITerm Y] getNet] getName]
dict for {tap net} $free_nets {
  lappend tree_nets [$net getName]
}
foreach core {0 1 2 3 4 5 6 7} {
  lappend tree_nets [[[$block findBTerm clk_trc$core] getNet] getName]
}
set tap_tree_nets [lmap net $tap_nets {$net getName}]
