# Setup budgets of the ports from the slow corner's mean clock arrival
#
# The constraints count each port budget from the register whose clock arrival
# is nearest the mean (at_mean_arrival), and the timer then removes the
# pessimism of the clock path that the port's register shares with that
# register. Which register is nearest depends on what the session loads: our
# sessions load both corners and the top alone, sign-off one corner, and flat
# timing one corner with the partitions' registers as well. The removed
# pessimism then differs by up to 58 ps. In run T27 exp_data[35] met by 55 ps
# against a register in its own gate's branch, and missed by 3.3 ps in flat
# timing against one in a bank column.
#
# For its setup repair the ECO therefore reads the constraints again with the
# reference pin taken out of every maximum budget, which is moved by the slow
# corner's mean arrival instead: early (derated by 0.95, as the constraints
# derate) where the register captures an output, late (1.05) where it launches
# an input. No pessimism is removed on a port's setup path, so a layout that
# meets these budgets meets them against any register near the mean. A first
# trial moved the budgets by the mean without derating and passed exp_data[19]
# by 14 ps, which flat timing missed by 15.7 ps. The minimum budgets keep their
# reference pins: without that credit the fast corner's clock pessimism alone
# failed hold at 1,534 ports and port registers in a trial.

proc slow_mean_arrival {clock} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found ss]} {
    error "no clock arrivals of $clock at the slow corner"
  }
  return [::clock_arrival::mean [dict get $found ss]]
}

proc setup_budget {direction arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return $arguments
  }
  if {"-min" in $arguments} {
    return [linsert $arguments 0 -add_delay]
  }
  set side [lsearch -exact $arguments -max]
  if {$side < 0} {
    error "port budget with a reference pin and neither -max nor -min: $arguments"
  }
  set clock [get_name [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]]]
  if {![dict exists $::port_means $clock]} {
    dict set ::port_means $clock [slow_mean_arrival $clock]
  }
  set mean [dict get $::port_means $clock]
  set value [lindex $arguments [expr {$side + 1}]]
  lset arguments [expr {$side + 1}] [expr {$direction eq "input" ? $value + 1.05 * $mean : $value - 0.95 * $mean}]
  return [lreplace $arguments $at [expr {$at + 1}]]
}

proc read_sdc_for_setup {sdc} {
  set ::port_means {}
  rename ::set_input_delay ::port_set_input_delay
  rename ::set_output_delay ::port_set_output_delay
  proc ::set_input_delay {args} { ::port_set_input_delay {*}[setup_budget input $args] }
  proc ::set_output_delay {args} { ::port_set_output_delay {*}[setup_budget output $args] }
  set status [catch {read_sdc $sdc} message]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::port_set_input_delay ::set_input_delay
  rename ::port_set_output_delay ::set_output_delay
  if {$status} {
    error $message
  }
  set_propagated_clock [all_clocks]
  dict for {clock mean} $::port_means {
    puts [format "setup budgets of %s: from its mean arrival at the slow corner, %.1f ps" $clock $mean]
  }
}
