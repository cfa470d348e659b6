source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

# One corner a session: with several loaded, a view can take another corner's clock-to-output.
set stage $::env(FLOW_STAGE)
set corner [lindex $corners 0]
load_stage $stage

if {[regexp {^[4-7]_} $stage]} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}
# The functional SDC holds scan_en low, which would leave the scan ports without arcs; the parent times them in
# its own functional mode, so the view keeps them.
unset_case_analysis [get_ports scan_en]

# PARASITICS
# A routed stage is timed on the router's extraction. The final stage only adds fillers, so it takes the routed one.
set routed_spef {5_2_route 5_2_route 6_final 5_2_route 7_eco 7_eco 7_metal 7_metal}
if {[dict exists $routed_spef $stage]} {
    read_spef $build/[dict get $routed_spef $stage].spef
} elseif {[regexp {^5_} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${block}_$corner -cell_name $block $build/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$block.lef
}
