source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl
source $flow_root/flow/$block/eco.tcl

# The patched layout with the changed nets' wiring spliced in, checked, extracted and saved as the stage.
read_libraries
read_physical
read_def $build/7_metal_spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

file delete -force $build/reports/7_metal.check.rpt
detailed_route -check_only -output_drc $build/reports/7_metal.check.rpt
set ::route_violations [detailed_route_num_drvs]
check_antennas -report_file $build/reports/7_metal.antenna.rpt
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_metal.spef
read_spef $build/7_metal.spef
report_stage 7_metal

# Paths through the changed nets, at both corners
set changed {}
set plan [open $build/7_metal.nets]
foreach line [split [read $plan] \n] {
    if {[llength $line]} {
        lappend changed [get_nets [string map {[ \\[ ] \\]} [lindex $line 1]]]
    }
}
close $plan
report_checks -corner slow -path_delay max -through $changed -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $build/reports/7_metal.change.setup.rpt
report_checks -corner fast -path_delay min -through $changed -group_path_count 10 -digits 1 \
    > $build/reports/7_metal.change.hold.rpt
foreach {kind corner} {max slow min fast} {
    set worst {}
    foreach path [find_timing_paths -corner $corner -path_delay $kind -through $changed -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    puts [format "eco: worst %s slack through the change at %s %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] \
        $corner $worst]
}

# Slew and load limits
tee -variable limits {report_check_types -max_slew -max_capacitance -violators}
set handle [open $build/reports/7_metal.limits.rpt w]
puts $handle $limits
close $handle
puts "eco: [llength [regexp -all -inline {VIOLATED} $limits]] pins over a slew or load limit"

# The op_mask decode, the longest new path, from the slice's pins at its input budget
if {[llength [get_ports -quiet op_mask*]]} {
    set worst [get_property [lindex [find_timing_paths -corner slow -path_delay max -from [get_ports op_mask*]] 0] slack]
    puts [format "eco: worst setup slack from op_mask at slow %.1f ps" $worst]
}
save_stage 7_metal
