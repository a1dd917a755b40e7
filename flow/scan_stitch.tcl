# Scan chains by location, after the first global placement

# Chains follow clock domains, so no lockup latch is needed. The partition has
# chain 0 on clk_trc and chain 1 on clk_prof. The top passes each partition's
# two chains to its own port pair (2K and 2K+1) and stitches its own flops into
# 16+K (clk_trcK), 24 (clk_cfg) and 25 to 31 (clk_prof, by column from the west).

set block [ord::get_db_block]

# clock source of a clock pin
# Walks back through buffers, inverters, clock gates and the divider's bypass
# mux. A walk that meets a register output is on the divided clock.
proc clock_source {iterm} {
  set seen {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      return ""
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      return divided
    }
    if {[lsearch $seen [$inst getName]] >= 0} {
      return ""
    }
    lappend seen [$inst getName]
    set next NULL
    foreach pin {CLK A A1 B} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    if {[regexp {^(AO|OA|MUX)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          if {[clock_source $input] eq "divided"} {
            return divided
          }
        }
      }
    }
    set net [$next getNet]
  }
  return ""
}

# chain of each scan flop
proc chain_of {source x} {
  global chain_by_source prof_columns
  if {[dict exists $chain_by_source $source]} {
    return [dict get $chain_by_source $source]
  }
  if {$source eq "clk_prof" && [llength $prof_columns] > 0} {
    set index 0
    foreach edge $prof_columns {
      if {$x < $edge} {
        break
      }
      incr index
    }
    return [expr {25 + $index}]
  }
  error "scan stitch: no chain for a flop on clock '$source'"
}

set chain_by_source {}
set prof_columns {}
if {[$block getName] eq "hpp_part"} {
  dict set chain_by_source clk_trc 0
  dict set chain_by_source clk_prof 1
} else {
  foreach core {0 1 2 3 4 5 6 7} {
    dict set chain_by_source clk_trc$core [expr {16 + $core}]
  }
  dict set chain_by_source divided 24
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source [$inst findITerm CLK]]
    lappend flops [list $inst $source {*}[$inst getLocation]]
  }
}

# The top's seven clk_prof chains split its clk_prof flops into equal shares by x.
if {[$block getName] ne "hpp_part"} {
  set prof_x [lsort -integer [lmap flop $flops {
    if {[lindex $flop 1] ne "clk_prof"} continue
    lindex $flop 2
  }]]
  for {set share 1} {$share < 7} {incr share} {
    lappend prof_columns [lindex $prof_x [expr {$share * [llength $prof_x] / 7}]]
  }
}

set members {}
foreach flop $flops {
  lassign $flop inst source x y
  dict lappend members [chain_of $source $x] [list $inst $x $y]
}

# order by location
# Rows of flops 10 um high are walked in alternate directions.
set band [expr {10 * [$block getDbUnitsPerMicron]}]
proc serpentine {flops band} {
  set ordered {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $key]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap item $ordered {lindex $item 0}]
}

# Once the clock tree is built, a chain visits one leaf's flops after another,
# so that most scan paths start and end on one leaf buffer and need no hold
# padding. The leaves follow each other by the place of their flops' centre.
proc leaf_order {flops band} {
  set leaves {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {leaf members} $leaves {
    set count [llength $members]
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap flop $members {lindex $flop 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap flop $members {lindex $flop 2}]] / double($count))}]
    lappend centres [list $leaf $x $y]
  }
  set order {}
  foreach leaf [serpentine $centres [expr {3 * $band}]] {
    lappend order {*}[serpentine [dict get $leaves $leaf] $band]
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  # an input buffer at the port starts the chain
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# A scan output port is tied low in the RTL. It leaves its tie net, and the
# tie cell goes once it drives nothing else.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm isInputSignal}] 0]
    if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq $name} {
      # A tie net that still feeds constant registers keeps the port's name,
      # which a DEF reader would join to the port again.
      $old rename "[regsub -all {[^A-Za-z0-9]+} $name _]tie"
    }
  }
  $bterm connect $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

set report [open $out_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first .. last"]

dict for {chain chain_flops} [lsort -stride 2 -integer -index 0 $members] {
  if {[info exists ::scan_by_leaf] && $::scan_by_leaf} {
    set order [leaf_order $chain_flops $band]
  } else {
    set order [serpentine $chain_flops $band]
  }

  # A chain never ends on a synchronizer's first stage, whose output is not
  # timed into the next clock domain.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *meta* [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set moved [lrange $order $last+1 end]
    set order [concat [lrange $order 0 $last-1] $moved [list [lindex $order $last]]]
  }
  if {[string match *meta* [[lindex $order end] getName]]} {
    error "scan stitch: chain $chain ends on a synchronizer's first stage"
  }

  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  drive_port $block "scan_out\[$chain\]" $net

  set clock [lindex [lsearch -inline -index 0 [lmap flop $flops {list [lindex $flop 0] [lindex $flop 1]}] [lindex $order 0]] 1]
  puts $report [format "%-6d %-10s %7d  %s .. %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# partition chains at the top
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock] || [[$part getMaster] getName] ne "hpp_part"} {
    continue
  }
  regexp {([0-9]+)$} [$part getName] -> core
  foreach local {0 1} {
    set chain [expr {2 * $core + $local}]
    set pin [$part findITerm "scan_out\[$local\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$part getName]_scan_out_$local"]
      $pin connect $net
    }
    drive_port $block "scan_out\[$chain\]" $net
    puts $report [format "%-6d %-10s %7s  %s" $chain partition - "[$part getName] chain $local"]
  }
}
close $report

# every scan input joined
set open_inputs 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  error "scan stitch: $open_inputs scan inputs left open"
}
