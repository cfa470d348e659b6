source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl
source $flow_root/flow/lib/spares.tcl

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Fillers only: decap cells placed beside finished wires can break spacing.
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supply_pins

read_spef $build/5_2_route.spef
report_stage 6_final
report_spares 6_final
save_stage 6_final
