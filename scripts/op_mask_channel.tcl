# Make runs this script twice: the channel step on the flat design, then the report step on the slice alone, whose
# SDC gives each op_mask bit its budget.
set step $::env(OP_MASK_STEP)
set folder $::env(OP_MASK_DIR)
file mkdir $folder

proc fail {message} {
    puts "OPMASK FAIL: $message"
    exit 1
}

# Every line of a reported path must be one that this reader knows, so a new kind of line stops the step instead of
# being dropped. Returns the start point, the points {time edge name} of the data arrival, the input external delay
# and the slack.
proc read_path {text} {
    set number {-?[0-9]+\.[0-9]+}
    set labels [join {{clock network delay \((propagated|ideal)\)} {clock uncertainty} {clock reconvergence pessimism}
        {library setup time}} |]
    set start ""
    set points {}
    set external ""
    set slack ""
    set arrival 1
    foreach line [split $text \n] {
        if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]
            || [regexp {^(Endpoint|Path Group|Path Type): } $line] || [regexp {^\s+\(.*\)$} $line]} {
            continue
        } elseif {[regexp {^Startpoint: (\S+)} $line -> start]} {
        } elseif {[regexp "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)$" $line]
            || [regexp "^\\s*$number\\s+$number\\s+($labels)$" $line]
            || [regexp "^\\s*$number\\s+data required time$" $line]} {
        } elseif {[regexp "^\\s*$number\\s+data arrival time$" $line]} {
            set arrival 0
        } elseif {[regexp "^\\s*($number)\\s+$number\\s+\[\\^v\]\\s+input external delay$" $line -> external]} {
        } elseif {[regexp "^\\s*$number\\s+($number)\\s+(\[\\^v\])\\s+(\\S+) \\(\\S+\\)$" $line -> time edge name]} {
            if {$arrival} { lappend points [list $time $edge $name] }
        } elseif {[regexp "^\\s*$number\\s+\[\\^v\]\\s+\\S+ \\(\\S+\\)$" $line]} {
        } elseif {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
        } else {
            fail "unparsed line in a path report: '$line'"
        }
    }
    if {$start eq "" || ![llength $points] || $slack eq ""} {
        fail "a path report without start point, points or slack"
    }
    return [list $start $points $external $slack]
}

proc report_path {arguments} {
    global paths
    tee -variable text -quiet [concat report_checks $arguments -path_delay max -fields {input_pins} -digits 1]
    set handle [open $paths a]
    puts $handle $text
    close $handle
    if {[regexp {No paths found} $text]} { return "" }
    return [read_path $text]
}

# CHANNEL STEP
if {$step eq "channel"} {
    set flat_load_only 1
    source [file join [file dirname [info script]] flat_timing.tcl]

    set paths $folder/channel_paths.rpt
    file delete $paths
    set out [open $folder/channels.txt w]
    foreach instance $instances {
        set pins [get_pins -quiet $instance/op_mask*]
        if {[llength $pins] != 8} {
            fail "$instance has [llength $pins] op_mask pins, not 8"
        }
        foreach pair [lsort -dictionary -index 0 [lmap pin $pins {list [get_full_name $pin] $pin}]] {
            lassign $pair name pin
            set path [report_path [list -through $pin]]
            if {$path eq ""} {
                fail "no timed path through $name"
            }
            lassign $path start points external slack
            if {$external ne ""} {
                fail "the worst path through $name starts at the port $start, not at a top register"
            }
            lassign [lindex $points 0] start_time start_edge start_name
            if {[string first $start/ $start_name] != 0} {
                fail "the worst path through $name does not begin at its start point's clock pin ($start_name)"
            }
            set inside [lsearch -all -regexp [lmap point $points {lindex $point 2}] "^$instance/"]
            if {![llength $inside] || [lindex $inside end] != [llength $points] - 1} {
                fail "the worst path through $name does not end inside $instance"
            }
            lassign [lindex $points [lindex $inside 0]] first_time first_edge first_name
            lassign [lindex $points end] end_time
            puts $out [format "%s %s %.1f %.1f %.1f %s" $instance [regsub {^.*/} $name ""] \
                [expr {$first_time - $start_time}] [expr {$end_time - $first_time}] $slack $first_name]
        }
    }
    close $out
    puts "OPMASK channels of [llength $instances] slice copies written to $folder/channels.txt"
    exit 0
}

# REPORT STEP
# LIBRARIES
set platform $::env(FLAT_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
        if {[string match *_250407.* $file]} continue
        read_liberty $file
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}

# SLICE AND ITS SDC
set slice_run $::env(OP_MASK_SLICE_RUN)
set sdc $::env(OP_MASK_SDC)
foreach file [list $slice_run/layout/final.v $sdc] {
    if {![file isfile $file]} { fail "no file $file" }
}
read_verilog $slice_run/layout/final.v
link_design fwe_slice
read_sdc $sdc

# The slice's SDC sets a budget on every op_mask bit, so each bit must have a timed path from its port.
set budgets {}
set paths $folder/budget_paths.rpt
file delete $paths
foreach port [get_ports op_mask*] {
    set name [get_full_name $port]
    set path [report_path [list -from $port]]
    if {$path eq ""} {
        fail "no timed path from the slice's port $name under $sdc"
    }
    set external [lindex $path 2]
    if {$external eq ""} {
        fail "the path from $name carries no input external delay under $sdc"
    }
    dict set budgets $name $external
}
if {[dict size $budgets] != 8} {
    fail "the slice has [dict size $budgets] op_mask ports, not 8"
}

# REPORT
if {![file isfile $folder/channels.txt]} { fail "no file $folder/channels.txt from the channel step" }
set handle [open $folder/channels.txt]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[llength $lines] != 32} {
    fail "$folder/channels.txt holds [llength $lines] lines, not 32 (four copies of eight bits)"
}

# The slice's budget holds the clock offset between the top's registers and the slice's flops, so every channel must
# leave at least that much of it.
set offset 30.0
set out [open $folder/report.txt w]
puts $out "op_mask channel at SS in func: top [file normalize $::env(OP_MASK_TOP_RUN)],"
puts $out "slice [file normalize $slice_run], budget from $sdc"
puts $out ""
puts $out [format "%-9s %-11s %9s %9s %7s %9s %9s  %s" copy pin channel budget room inside slack \
    "first cell in the slice"]
set channels {}
set slacks {}
set short {}
foreach line $lines {
    if {[scan $line "%s %s %f %f %f %s" instance pin channel inside slack first] != 6} {
        fail "unparsed line in $folder/channels.txt: '$line'"
    }
    if {![dict exists $budgets $pin]} {
        fail "$instance/$pin in $folder/channels.txt is no op_mask port of the slice"
    }
    set budget [dict get $budgets $pin]
    set room [expr {$budget - $channel}]
    puts $out [format "%-9s %-11s %9.1f %9.1f %7.1f %9.1f %9.1f  %s%s" $instance $pin $channel $budget \
        $room $inside $slack $first [expr {$room < $offset ? "  (room under the offset)" : ""}]]
    dict lappend channels $instance $channel
    lappend slacks [list $slack "$instance/$pin"]
    if {$room < $offset} { lappend short [list $room "$instance/$pin"] }
}
puts $out ""
puts $out "all figures in ps: channel from the top register's clock pin to the first cell in the slice,"
puts $out "budget the slice SDC's input delay, room = budget - channel (at least $offset), inside from that cell to"
puts $out "the slice register, slack of the worst flat path through the pin"
puts $out ""

set all {}
dict for {instance values} $channels {
    set values [lsort -real $values]
    lappend all {*}$values
    set line [format "OPMASK %s channel %.1f to %.1f ps (spread %.1f ps), budget %s ps" $instance \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
        [lsort -unique [dict values $budgets]]]
    puts $out $line
    puts $line
}
set all [lsort -real $all]
set worst [lindex [lsort -real -index 0 $slacks] 0]
set line [format "OPMASK all copies: channel %.1f to %.1f ps (spread %.1f ps), worst path slack %.1f ps (%s)" \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] {*}$worst]
puts $out $line
puts $line
if {[llength $short]} {
    set least [lindex [lsort -real -index 0 $short] 0]
    set line [format "OPMASK FAIL: %d of %d bits leave less than %.0f ps of the budget over the channel, least %.1f ps (%s)" \
        [llength $short] [llength $lines] $offset {*}$least]
} else {
    set line [format "OPMASK PASS: every channel leaves at least %.0f ps of the budget" $offset]
}
puts $out $line
puts $line
close $out
puts "OPMASK report written to $folder/report.txt"
exit [expr {[llength $short] ? 1 : 0}]
