source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

set stage $::env(FLOW_STAGE)
set corner [lindex $corners 0]
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

# LIBRARIES AND LAYOUT
# Blocks below this level are read from their own hand-off views of the same mode and corner.
read_libraries
foreach hardened $::env(HANDOFF_BLOCKS) {
    foreach each $corners {
        read_liberty -corner $each $out/${hardened}_${mode}_$each.lib
    }
}
read_db $build/$stage.odb

# The constraints' session reads each corner's extracted wires ahead of the SDC, whose port budgets then take the
# register nearest the mean clock arrival at every corner as their reference, as sign-off takes it.
if {"sdc" in $views} {
    foreach each $corners {
        read_spef -corner $each $out/${block}_$each.spef
    }
}

# CONSTRAINTS
# A timing model counts the driving cell of the clock port into every arc, so the Liberty sessions read a copy of
# the mode's SDC without set_driving_cell. The SDC that is handed off keeps the drivers.
set grade [expr {$::env(FLOW_GRADE) eq "" ? "" : "_$::env(FLOW_GRADE)"}]
set sdc $flow_root/constraints/${block}${grade}_$mode.sdc
if {"lib" in $views} {
    set handle [open $sdc]
    set lines [split [read $handle] \n]
    close $handle
    set sdc $work/${block}_${mode}_no_drivers.sdc
    set handle [open $sdc w]
    puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $handle
}
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# The functional SDC holds scan_en low, which would leave the scan ports without arcs. The parent times them in its
# own functional mode, so the functional view keeps them, as the layout's views do.
if {"lib" in $views && $mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

# PARASITICS
# The functional session of each corner takes the sign-off run's extraction of this layout, and the shift session
# reads it from there, so both modes and the chip see the wires that sign-off timed.
set spef $out/${block}_$corner.spef
if {"spef" in $views} {
    # The copy keeps the source's date, which would leave the views that make builds from it looking up to date.
    file copy -force $::env(HANDOFF_PARASITICS) $spef
    file mtime $spef [clock seconds]
}
if {"lib" in $views} {
    read_spef $spef
}

# VIEWS
if {"lib" in $views} {
    write_timing_model -corner $corner -library_name ${block}_${mode}_$corner -cell_name $block \
        $out/${block}_${mode}_$corner.lib
}
# With every corner loaded, write_sdc names the slow library in each set_driving_cell, which no other corner's
# session can read, so the written SDC drops that option and names the cell alone, as the source SDC does.
if {"sdc" in $views} {
    write_sdc -digits 6 $work/${block}_$mode.sdc
    set handle [open $work/${block}_$mode.sdc]
    set text [read $handle]
    close $handle
    set handle [open $out/${block}_$mode.sdc w]
    puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
    close $handle
}
if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $out/$block.lef
}
# Fillers and taps have no signal pins and no timing view, so the netlist leaves them out. The GDS holds them.
if {"verilog" in $views} {
    write_verilog -remove_cells [concat $filler_masters $tap_master] $out/$block.v
}
puts "HANDOFF $block $mode $corner: [join $views {, }]"
