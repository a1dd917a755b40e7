# Clock latency and skew by clock and region, and the gated and SLVT shares, one corner a session

set flat_load_only 1
source [file dirname [info script]]/flat_timing.tcl

# targets in ps and percent
set targets {
  prof_insertion 650
  prof_skew      120
  region_skew    60
  cfg_insertion  450
  cfg_skew       60
  trc_insertion  380
  trc_skew       60
  gated_share    85
  slvt_share     25
}
foreach setting [split [string trim $::env(CLOCK_TARGETS)]] {
  lassign [split $setting =] name value
  if {![dict exists $targets $name] || ![string is double -strict $value]} {
    error "CLOCK_TARGETS: $setting is not NAME=NUMBER with one of [dict keys $targets]"
  }
  dict set targets $name $value
}

# region of a clock net
# We walk from the net to its driver and back through buffers and inverters,
# until a trunk gate or the clock's own source. Each net is walked once.
proc net_region {net} {
  global region_of
  set name [get_full_name $net]
  if {[info exists region_of($name)]} {
    return $region_of($name)
  }
  set driver [lindex [sta::net_driver_pins $net] 0]
  if {$driver eq ""} {
    set region "undriven"
  } elseif {[sta::is_clock_src $driver]} {
    set region ungated
  } else {
    set instance [$driver instance]
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[get_property $instance is_clock_gate]} {
      set region [regsub {\.u_gate\.u_icg$|\.u_icg$} [get_full_name $instance] ""]
    } elseif {[llength $inputs] == 1} {
      set region [net_region [get_nets -of_objects $inputs]]
    } else {
      set region "through [get_property $instance ref_name]"
    }
  }
  set region_of($name) $region
  return $region
}

# mid of the early and late arrival of the rising clock edge
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# sinks
# Macros, clock gates and the registers that divide a clock are no sinks of
# the tree and are left out, as in the port budgets.
set dividers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach instance [get_fanin -to [get_property $clock sources] -only_cells -startpoints_only] {
      if {[get_full_name $instance] ne ""} {
        lappend dividers [get_full_name $instance]
      }
    }
  }
}

set pins_file [open $out_dir/clock_${corner}_pins.txt w]
puts $pins_file "pin\tclock\tregion\tearly\tlate\tlatency"
set left_out {}
array set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  set name [get_full_name $instance]
  if {[get_property $instance is_macro] || $name in $dividers} {
    lappend left_out [list $name [format %.1f [latency $pin]]]
    continue
  }
  set region [net_region [get_nets -of_objects $pin]]
  set time [latency $pin]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    lappend flops($clock_name,$region) $time
    lappend flops($clock_name,block) $time
    puts $pins_file [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" [get_full_name $pin] $clock_name $region \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $time]
  }
}
close $pins_file

# tap latency of each trunk gate
array set tap {}
foreach instance [get_cells -hierarchical -filter "is_clock_gate == true" *] {
  set gate [regsub {\.u_gate\.u_icg$|\.u_icg$} [get_full_name $instance] ""]
  set tap($gate) [latency [get_pins -of_objects $instance -filter "direction == input && is_clock == true"]]
}

set report_file $out_dir/clock_${corner}.txt
set report [open $report_file w]
puts $report "Clock latency and skew, corner $corner, mode $mode, across both levels"
puts $report "top       $top_dir/final.v"
puts $report "partition $part_dir/final.v, copies [join [lsort [lmap partition $partitions {get_full_name $partition}]] {, }]"
puts $report "Latency is the mid of the early and late arrival of the rising edge, in ps.\n"

set misses {}
set row_format "%-9s %-16s %6s %7s %7s %7s %7s %7s %9s  %s"
puts $report [format $row_format clock region flops tap min max mean skew target result]

proc judge {clock region times insertion skew} {
  global report row_format misses tap
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set result pass
  if {$high > $insertion} {
    set result "insertion over"
    lappend misses "$clock $region: insertion [format %.1f $high] ps over $insertion ps"
  }
  if {$high - $low > $skew} {
    set result [expr {$result eq "pass" ? "skew over" : "insertion and skew over"}]
    lappend misses "$clock $region: skew [format %.1f [expr {$high - $low}]] ps over $skew ps"
  }
  set tap_time [expr {[info exists tap($region)] ? [format %.1f $tap($region)] : "-"}]
  puts $report [format $row_format $clock $region [llength $times] $tap_time [format %.1f $low] [format %.1f $high] \
    [format %.1f $mean] [format %.1f [expr {$high - $low}]] "$insertion/$skew" $result]
}

# clk_prof by region, then over the block
set prof_regions {}
foreach key [array names flops clk_prof,*] {
  set region [lindex [split $key ,] 1]
  if {$region ne "block"} {
    lappend prof_regions $region
  }
}
foreach region [lsort -dictionary $prof_regions] {
  judge clk_prof $region $flops(clk_prof,$region) [dict get $targets prof_insertion] [dict get $targets region_skew]
  if {![string match g_*_gate* $region] && ![string match u_gate* $region] && $region ne "ungated"} {
    lappend misses "clk_prof $region: the clock path meets neither a trunk gate nor the root"
  }
}
foreach gate [lsort -dictionary [array names tap]] {
  if {$gate ni $prof_regions} {
    lappend misses "clk_prof $gate: the trunk gate clocks no register"
  }
}
judge clk_prof block $flops(clk_prof,block) [dict get $targets prof_insertion] [dict get $targets prof_skew]

# the other clocks, each one region
foreach clock [lsort -dictionary [array names flops *,block]] {
  set clock [lindex [split $clock ,] 0]
  if {$clock eq "clk_prof"} {
    continue
  }
  if {$clock eq "clk_cfg"} {
    judge $clock block $flops($clock,block) [dict get $targets cfg_insertion] [dict get $targets cfg_skew]
  } else {
    judge $clock block $flops($clock,block) [dict get $targets trc_insertion] [dict get $targets trc_skew]
  }
}

puts $report "\nNot counted as sinks:"
foreach item [lsort -index 0 $left_out] {
  puts $report "  [lindex $item 0] at [lindex $item 1] ps"
}

# gated share of clk_prof
set gated 0
foreach region $prof_regions {
  if {$region ne "ungated"} {
    incr gated [llength $flops(clk_prof,$region)]
  }
}
set all [llength $flops(clk_prof,block)]
set share [expr {100.0 * $gated / $all}]
puts $report [format "\nclk_prof flops behind trunk gates: %d of %d, %.1f%% (at least %s%%)" $gated $all $share [dict get $targets gated_share]]
if {$share < [dict get $targets gated_share]} {
  lappend misses [format "gated share %.1f%% under %s%%" $share [dict get $targets gated_share]]
}

# SLVT share
# The kit names its SLVT cells with the suffix _SL. Physical cells (taps,
# fill) and macros are not counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part_prefix "[get_full_name [lindex $partitions 0]]/"
set levels {hpp_top hpp_part flat}
foreach level $levels {
  set cells($level) 0
  set slvt_cells($level) 0
  set cell_area($level) 0.0
  set slvt_area($level) 0.0
}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [$master isEndCap]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set is_slvt [string match *_SL [$master getName]]
  set instance_levels flat
  if {[string first $part_prefix [$instance getName]] == 0} {
    lappend instance_levels hpp_part
  } elseif {![string match u_part*/* [$instance getName]]} {
    lappend instance_levels hpp_top
  }
  foreach level $instance_levels {
    incr cells($level)
    set cell_area($level) [expr {$cell_area($level) + $area}]
    if {$is_slvt} {
      incr slvt_cells($level)
      set slvt_area($level) [expr {$slvt_area($level) + $area}]
    }
  }
}
puts $report "\nSLVT cells (at most [dict get $targets slvt_share]% of cells):"
puts $report [format "  %-20s %8s %8s %7s %12s %12s %7s" level cells SLVT share "area um2" "SLVT um2" share]
set labels {hpp_top "hpp_top, own cells" hpp_part "hpp_part, one copy" flat "flat"}
foreach level $levels {
  set count_share [expr {100.0 * $slvt_cells($level) / $cells($level)}]
  set area_share [expr {100.0 * $slvt_area($level) / $cell_area($level)}]
  puts $report [format "  %-20s %8d %8d %6.1f%% %12.1f %12.1f %6.1f%%" [dict get $labels $level] $cells($level) \
    $slvt_cells($level) $count_share $cell_area($level) $slvt_area($level) $area_share]
  if {$count_share > [dict get $targets slvt_share]} {
    lappend misses [format "%s SLVT share %.1f%% over %s%%" $level $count_share [dict get $targets slvt_share]]
  }
}

puts $report "\nTargets missed: [llength $misses]"
foreach miss $misses {
  puts $report "  $miss"
}
close $report
puts "clock report $corner: [llength $misses] targets missed, see $report_file"

if {[llength $misses]} {
  exit 1
}
