set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set limit $::env(CLOCK_LIMIT_PS)
set slice_master fwe_slice
file mkdir [file dirname $report]

proc fail {message} {
    puts "CLOCK $::corner FAIL: $message"
    exit 1
}

# DESIGN
# Flat: the top and its slice copies with their own parasitics, as the flat timing check links them. Otherwise a
# stage of the top's layout flow, with the slices as their Liberty views.
if {[info exists ::env(FLAT_NETLIST)]} {
    set flat 1
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_REPORT) $report
    set flat_load_only 1
    source [file join [file dirname [info script]] flat_timing.tcl]
} else {
    set flat 0
    set ::env(FLOW_CORNERS) $corner
    source [file join [file dirname [info script]] .. flow lib setup.tcl]
    source $flow_root/flow/lib/objects.tcl
    source $flow_root/flow/$::env(FLOW_BLOCK)/setup.tcl
    set stage $::env(CLOCK_STAGE)
    load_stage $stage
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    if {[regexp {^(5_2|6)_} $stage]} {
        read_spef $build/5_2_route.spef
    } elseif {[regexp {^5_1_} $stage]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

set slices [lsort [lmap cell [get_cells -filter "ref_name =~ ${slice_master}*" *] { get_full_name $cell }]]
if {![llength $slices]} {
    fail "no instance of $slice_master"
}

# SLICE LATENCY FROM ITS VIEW
# The view gives the slice's own tree as min and max clock_tree_path tables over the slew at its clock pin.
proc view_table {file type} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set clock_pin [string first {pin("clk")} $text]
    set at [string first "timing_type : $type;" $text $clock_pin]
    if {$clock_pin < 0 || $at < 0} {
        fail "$file has no $type on its clock pin"
    }
    regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values
    set pattern "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)"
    regexp $pattern $text -> index
    return [list [split $index ,] [split $values ,]]
}

proc lookup {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index $i+1]} {incr i} {}
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

if {!$flat} {
    set view [lindex [lsearch -all -inline $::env(FLOW_BLOCK_VIEWS) *_$corner.lib] 0]
    if {$view eq ""} {
        set view "[file rootname [lindex $::env(FLOW_BLOCK_VIEWS) 0]]_$corner.lib"
    }
    if {![file isfile $view]} {
        fail "no $corner view of $slice_master ($view)"
    }
    set early_tree [view_table $view min_clock_tree_path]
    set late_tree [view_table $view max_clock_tree_path]
}

# ARRIVALS
# Each sink's latency is midway between its early and late rising arrival, as the port budgets take it.
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_of {pin} {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    return [lindex [lsort $names] 0]
}

proc stats {values} {
    set count [llength $values]
    if {!$count} {
        return {0 0 0 0}
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

# Register clock pins by clock and group: the top's flops, and each slice's flops (flat) or clock pin. Clock gates
# are left out, as the port budgets leave them out.
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set clock [clock_of $pin]
    if {$clock eq ""} continue
    set slice [lsearch -inline $slices [lindex [split $name /] 0]]
    if {[get_property $cell is_macro]} {
        if {$slice eq "" || $flat} continue
        set group $slice/clk
    } elseif {[llength [lmap out [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $out]} { set out } else continue }]]} {
        continue
    } elseif {$slice ne ""} {
        set group $slice/flops
    } else {
        set group top
    }
    dict set pins $clock $group $name [latency $pin]
}
if {![dict exists $pins clk top]} {
    fail "no register on clk"
}

# Level mode: a slice's flops are its pin arrival plus the tree inside it, at the pin's slew.
if {!$flat} {
    foreach slice $slices {
        set pin [get_pins $slice/clk]
        set slew [get_property $pin slew_max_rise]
        set inside [expr {([lookup $early_tree $slew] + [lookup $late_tree $slew]) / 2.0}]
        dict set inside_latency $slice $inside
        dict set pins clk $slice/flops $slice/clk [expr {[latency $pin] + $inside}]
    }
}

# STRIP REGISTERS THAT TALK TO EACH SLICE
# Top flops that launch into a slice's inputs or capture its outputs on clk.
foreach slice $slices {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $slice/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port in {clk scan_en}} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set talking {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        dict set talking [get_full_name $pin] 1
    }
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        dict set talking [get_full_name $pin] 1
    }
    set times {}
    dict for {name time} [dict get $pins clk top] {
        set cell [file dirname $name]
        if {[dict exists $talking $cell/D] || [dict exists $talking $cell/SI] || [dict exists $talking $cell/CLK]
            || [dict exists $talking $cell/QN] || [dict exists $talking $cell/Q]} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        fail "no top register talks to $slice"
    }
    dict set strip $slice $times
}

# REPORT
set out [open $report.clock.rpt w]
puts $out [format "%-8s %-22s %6s %8s %8s %8s" clock group sinks min mean max]
dict for {clock by_group} $pins {
    foreach group [lsort [dict keys $by_group]] {
        lassign [stats [dict values [dict get $by_group $group]]] count low mean high
        puts $out [format "%-8s %-22s %6d %8.1f %8.1f %8.1f" $clock $group $count $low $mean $high]
        dict set means $clock $group $mean
    }
}
if {!$flat} {
    puts $out ""
    dict for {slice inside} $inside_latency {
        puts $out [format "%s tree inside the slice (view, at the pin's slew): %.1f ps" $slice $inside]
    }
}

puts $out ""
puts $out [format "%-10s %6s %8s %8s %8s %10s %10s" slice strip min mean max "slice mean" offset]
set worst 0.0
set causes {}
foreach slice $slices {
    lassign [stats [dict get $strip $slice]] count low mean high
    set slice_mean [dict get $means clk $slice/flops]
    set offset [expr {$slice_mean - $mean}]
    set spread [expr {max($slice_mean - $low, $high - $slice_mean)}]
    puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %10.1f %+10.1f" $slice $count $low $mean $high $slice_mean $offset]
    puts [format "CLOCK %s %s: strip registers %.1f ps (%d, %.1f to %.1f), slice flops %.1f ps, offset %+.1f ps,\
        widest %.1f ps" $corner $slice $mean $count $low $high $slice_mean $offset $spread]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $limit} {
        lappend causes [format "%s offset %+.1f ps" $slice $offset]
    }
}
close $out

dict for {clock by_group} $pins {
    lassign [stats [dict values [dict get $by_group top]]] count low mean high
    puts [format "CLOCK %s %s top flops: %d, insertion %.1f / %.1f / %.1f ps, skew %.1f ps" \
        $corner $clock $count $low $mean $high [expr {$high - $low}]]
}
set status [expr {[llength $causes] ? "FAIL" : "PASS"}]
puts [format "CLOCK %s %s: worst offset between strip and slice flops %.1f ps against %s ps%s" $corner $status \
    $worst $limit [expr {[llength $causes] ? " ([join $causes {, }])" : ""}]]
exit [expr {$status eq "PASS" ? 0 : 1}]
