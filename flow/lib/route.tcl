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
file delete -force $build/reports/5_2_route.drc.rpt
guard_macro_pins
global_route -guide_file $build/5_1_groute.guide
detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/5_2_route.drc.rpt

# REPAIR ON EXTRACTED WIRES
repair_routed_design
global_connect
release_macro_pins
detailed_route -check_only -output_drc $build/reports/5_2_route.drc.rpt
set ::route_violations [detailed_route_num_drvs]
check_antennas -report_file $build/reports/5_2_route.antenna.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef $build/5_2_route.spef
report_stage 5_2_route
save_stage 5_2_route
