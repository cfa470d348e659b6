set level $::env(FLAT_LEVEL)
set block $::env(FLAT_BLOCK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLAT_PLATFORM)
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]

foreach name {FLAT_NETLIST FLAT_SPEF FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_SDC} {
    if {![file isfile $::env($name)]} {
        puts "FLAT $mode $corner FAIL: no file $::env($name) ($name)"
        exit 1
    }
}

# LIBRARIES
set process [dict get {slow SS fast FF} $corner]
set macros {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*]] {
        # A later copy of the fast SIMPLE library repeats cells of the first.
        if {[string match *_250407.* $file]} continue

        # The clock gates' falling output arc has a condition on ENA and SE, and with SE held at 1 in shift the
        # timer passes no edge through the gate, which leaves the registers behind it untimed. A run-time copy
        # drops the condition.
        if {[string match *_SEQ_* $file]} {
            set handle [open $file]
            set text [read $handle]
            close $handle
            set file [file dirname $report]/[file tail $file]
            set handle [open $file w]
            puts -nonewline $handle [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text ""]
            close $handle
        }
        read_liberty $file
    }
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_NETLIST)
link_design -hier $level

# Linking keeps the hierarchy and gives every copy after the first a module of its own (fwe_slice_u_slice1).
set instances {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string first / $name] < 0 && [regexp "^${block}(_$name)?\$" [get_property $cell ref_name]]} {
        lappend instances $name
    }
}
if {![llength $instances]} {
    puts "FLAT $mode $corner FAIL: $level holds no instance of $block"
    exit 1
}
read_spef $::env(FLAT_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The level's SDC derates only the SRAMs that it holds itself, so the block's waiter banks get theirs here.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# The clock report links the same design and stops here.
if {[info exists flat_load_only]} {
    return
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
file delete $report.boundary.rpt

# Paths through each copy's data ports, which only the flat design times on both sides.
foreach instance $instances {
    set ports {}
    foreach pin [get_pins $instance/*] {
        if {![string match */clk [get_full_name $pin]]} { lappend ports $pin }
    }
    set setup_path [lindex [find_timing_paths -through $ports -path_delay max] 0]
    set hold_path [lindex [find_timing_paths -through $ports -path_delay min] 0]
    puts [format "FLAT %s %s boundary %s: setup %.3f ns, hold %.3f ns" $mode $corner $instance \
        [expr {[$setup_path slack] * 1e9}] [expr {[$hold_path slack] * 1e9}]]
    report_checks -through $ports -path_delay max -digits 1 >> $report.boundary.rpt
}

set setup_wns [expr {[worst_slack -max] / 1000.0}]
set setup_tns [expr {[total_negative_slack -max] / 1000.0}]
set hold_wns [expr {[worst_slack -min] / 1000.0}]
set hold_tns [expr {[total_negative_slack -min] / 1000.0}]

# PARASITICS
# A driver whose net reaches no load needs no parasitics (unread macro outputs and inputs, a spare carry).
proc has_loads {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { return 1 }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} { return 0 }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs] > 0}]
}

tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set handle [open $report.annotation.rpt w]
puts $handle $annotation
close $handle

# Each count of drivers comes before its list of pins. A count that its list does not match is taken whole.
set groups {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        lappend groups [list $count [expr {$partial ne ""}] {}]
    } elseif {[regexp {^ (\S+)$} $line -> name] && [llength $groups]} {
        lset groups end 2 [concat [lindex $groups end 2] [list $name]]
    }
}
set unannotated 0
foreach group $groups {
    lassign $group count partial names
    if {[llength $names] != $count} {
        incr unannotated $count
        continue
    }
    foreach name $names {
        if {$partial || [has_loads $name]} { incr unannotated }
    }
}
if {[llength $groups] != 2} {
    puts "FLAT $mode $corner FAIL: the parasitic annotation report could not be read ($report.annotation.rpt)"
    exit 1
}

set status PASS
set causes {}
if {$setup_wns < 0} { lappend causes "setup" }
if {$hold_wns < 0} { lappend causes "hold" }
if {$unannotated} { lappend causes "$unannotated drivers without parasitics" }
if {[llength $causes]} { set status FAIL }
puts [format "FLAT %s %s %s: setup WNS %.4f ns TNS %.3f ns, hold WNS %.4f ns TNS %.3f ns, %d instances of %s%s" \
    $mode $corner $status $setup_wns $setup_tns $hold_wns $hold_tns [llength $instances] $block \
    [expr {[llength $causes] ? " ([join $causes {, }])" : ""}]]
exit [expr {$status eq "PASS" ? 0 : 1}]
