source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl
source $flow_root/flow/lib/spares.tcl

load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
source $flow_root/flow/$block/route.tcl

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/5_1_groute.congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
repair_design {*}[router_options repair_design]
repair_setup
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
detailed_placement
global_connect
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 5_1_groute
report_spares 5_1_groute
save_stage 5_1_groute
