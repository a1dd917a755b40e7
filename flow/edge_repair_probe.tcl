# Repair on the global routes of the top, on one estimate, without saving

# The route stage's repair buffers some 14,000 nets over the partitions. This
# session repeats its first steps on the clock-tree database with the
# estimate named in PROBE_ESTIMATE, to show which estimate the count follows.
# PROBE_STEPS, if set, names steps that run between the start of the
# incremental session and the repair, in order, to find which step of the
# global-route balance of runs T18 and T19 held the count at a few nets:
#   estimate  estimate_parasitics again, inside the incremental session
#   timing    worst setup slack at each corner (a timing update)
#   balance   the clock branch balance on the global routes, as in T18
#   dpl       a detailed placement, with which the balance ends
set input_db $::env(LEVEL_DIR)/cts.odb
source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTE_ADJUSTMENT)
global_route

estimate_parasitics -$::env(PROBE_ESTIMATE)
global_route -start_incremental
set probe_steps [expr {[info exists ::env(PROBE_STEPS)] ? $::env(PROBE_STEPS) : ""}]
foreach step $probe_steps {
  puts "probe step $step"
  switch -- $step {
    estimate {
      estimate_parasitics -$::env(PROBE_ESTIMATE)
    }
    timing {
      report_worst_slack -max
      report_worst_slack -min
    }
    balance {
      source [file dirname [info script]]/clock_branches.tcl
      set ::branch_pads 0
      balance_branches [lindex $corners 0] [lrange $corners 1 end] -$::env(PROBE_ESTIMATE) route_pad
    }
    dpl {
      detailed_placement
    }
    default {
      error "edge repair probe: unknown step $step"
    }
  }
}
repair_design
