# Clock branches of the top: their registers, mean arrival and padding

# The builder balances the branches on a tap only coarsely: on the first top
# the ungated registers sat 170 ps ahead of the gated ones at the same tap.
# Each branch's input is padded until the mean arrival at its registers is
# within half a pad of the latest branch at SS. clk_cfg is synchronous to
# clk_prof, so it is padded towards the same arrival, but only up to 420 ps,
# which keeps its 450 ps insertion limit.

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

proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks "[$inst getName]/CLK"
      }
    }
  }
  return $sinks
}
proc mean_arrival {sinks corner clock} {
  set step [expr {max(1, [llength $sinks] / 32)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set pin [lindex $sinks $index]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r \[0-9.\]+:(\[0-9.\]+)" $text -> late]} {
      error "no $clock arrival at $pin"
    }
    set total [expr {$total + $late}]
    incr count
  }
  return [expr {$total / $count}]
}
proc pad_input {iterm count name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set pad_name ${name}_[incr ::branch_pads]
    set net [clock_buffer $pad_name $master $x $y $net]
  }
  $iterm connect $net
}

proc balance_branches {corner other_corners estimate prefix} {
  set block [ord::get_db_block]

  # branches: each trunk gate, each tap's ungated registers, and clk_cfg
  set branches {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set branches [$inst getName] [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet] clk_prof]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match trunk_free_* [$inst getName]]} {
      dict set branches [$inst getName] [list [$inst findITerm A] [[$inst findITerm Y] getNet] clk_prof]
    }
  }
  set cfg_net [[[$block findInst u_clk_div.u_clk_out] findITerm Y] getNet]
  set cfg_loads {}
  foreach iterm [$cfg_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend cfg_loads $iterm
    }
  }
  if {[llength $cfg_loads] != 1} {
    error "branch balance: the divider output drives [llength $cfg_loads] cells, not one tree root"
  }
  dict set branches clk_cfg [list [lindex $cfg_loads 0] $cfg_net clk_cfg]
  set sinks {}
  dict for {name branch} $branches {
    dict set sinks $name [branch_sinks [lindex $branch 1]]
    if {![llength [dict get $sinks $name]]} {
      dict unset branches $name
    }
  }

  # The aim is the latest branch as first built. A first pad on every early
  # branch measures what one pad adds there, and the rest follow by that step.
  # On extracted wires the new pads have no parasitics to measure, so all of a
  # branch's pads go in at once, at the 25 ps that one pad with its short wire
  # adds at SS (run T19, route pads). These arrivals are the routed ones, so a
  # branch gets only the pads that keep it at or below the latest: one more
  # would raise the insertion delay and buy no skew that the targets ask for.
  set extracted [expr {$estimate eq "-extracted"}]
  if {!$extracted} {
    estimate_parasitics $estimate
  }
  set before {}
  dict for {name branch} $branches {
    dict set before $name [mean_arrival [dict get $sinks $name] $corner [lindex $branch 2]]
  }
  set latest [tcl::mathfunc::max {*}[dict values [dict filter $before script {name time} {expr {$name ne "clk_cfg"}}]]]
  set arrivals $before
  set steps {}
  set padded_by {}
  for {set round 0} {$round < 6} {incr round} {
    set padded 0
    dict for {name branch} $branches {
      set aim [expr {$name eq "clk_cfg" ? min($latest, 420.0) : $latest}]
      set gap [expr {$aim - [dict get $arrivals $name]}]
      set step [expr {$extracted ? 25.0 : [dict exists $steps $name] ? [dict get $steps $name] : 20.0}]
      if {$gap < ($extracted ? $step : $step / 2)} {
        continue
      }
      set count [expr {$extracted ? int($gap / $step) : $round == 0 ? 1 : max(1, int(round($gap / $step)))}]
      pad_input [lindex $branch 0] $count $prefix
      dict set padded_by $name $count
      set padded 1
    }
    if {!$padded} {
      break
    }
    if {$extracted} {
      dict for {name count} $padded_by {
        dict set arrivals $name [expr {[dict get $arrivals $name] + 25.0 * $count}]
      }
      incr round
      break
    }
    estimate_parasitics $estimate
    dict for {name count} $padded_by {
      set branch [dict get $branches $name]
      set now [mean_arrival [dict get $sinks $name] $corner [lindex $branch 2]]
      if {$round == 0} {
        dict set steps $name [expr {max(5.0, $now - [dict get $arrivals $name])}]
      }
      dict set arrivals $name $now
    }
    set padded_by {}
  }
  puts "branch balance ($estimate) at $corner after $round rounds, $::branch_pads pads[expr {$extracted ? ", arrivals after padding as foreseen" : ""}]:"
  dict for {name time} $arrivals {
    puts [format "  %-28s %5d registers  %7.1f ps -> %7.1f ps" $name [llength [dict get $sinks $name]] [dict get $before $name] $time]
  }
  foreach other [expr {$extracted ? {} : $other_corners}] {
    puts "at $other:"
    dict for {name branch} $branches {
      puts [format "  %-28s %7.1f ps" $name [mean_arrival [dict get $sinks $name] $other [lindex $branch 2]]]
    }
  }
  detailed_placement
}
