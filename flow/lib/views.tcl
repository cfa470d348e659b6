source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

# One corner a session: with several loaded, a view can take another corner's clock-to-output.
set stage $::env(FLOW_STAGE)
set corner [lindex $corners 0]
load_stage $stage

if {[regexp {^[45]_} $stage]} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}
# The functional SDC holds scan_en low, which would leave the scan ports without arcs; the parent times them in
# its own functional mode, so the view keeps them.
unset_case_analysis [get_ports scan_en]

if {[regexp {^5_} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${block}_$corner -cell_name $block $build/${block}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$block.lef
}
