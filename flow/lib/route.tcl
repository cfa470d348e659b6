source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

load_stage 5_1_groute
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_root/flow/$block/route.tcl

# DETAILED ROUTE
global_route -guide_file $build/5_1_groute.guide
detailed_route -output_drc $build/reports/5_2_route.drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $build/reports/5_2_route.antenna.rpt

report_stage 5_2_route
save_stage 5_2_route
