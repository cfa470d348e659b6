source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# TREE
# Clock wires are estimated on the layer that they are routed on; the kit's default is close to M2's.
set_wire_rc -clock -layer $clock_estimate_layer
source $flow_root/flow/$block/clock.tcl
detailed_placement

# Port budgets count from the mean clock arrival, which the SDC takes once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design {*}[router_options repair_design]
repair_setup
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -corner slow > $build/reports/4_cts.skew.rpt
report_stage 4_cts
save_stage 4_cts
