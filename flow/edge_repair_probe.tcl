# Repair on the global routes of the top, on one estimate, without saving

# The route stage's repair buffers some 14,000 nets over the partitions. This
# session repeats its first steps on the clock-tree database with the
# estimate named in PROBE_ESTIMATE, to show which estimate the count follows.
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
repair_design
