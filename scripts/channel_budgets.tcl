# Loads the flat design as the flat timing check does, then measures each slice copy's channel paths at the corner:
# for an input pin, from the launching top register's clock pin to the first cell inside the slice, and for an output
# pin, from the last cell inside the slice to the capturing top register's data pin, its setup or hold time included.
# The slow corner takes the longest path through each pin (setup side), the fast corner the shortest (hold side).
# CHANNEL_STEP=summary reads both corners' lists and writes the longest and shortest channel of each port.
set step [expr {[info exists ::env(CHANNEL_STEP)] ? $::env(CHANNEL_STEP) : "channel"}]

proc fail {message} {
    puts "CHANNEL FAIL: $message"
    exit 1
}

# SUMMARY
if {$step eq "summary"} {
    set ports {}
    foreach {corner file} [list slow $::env(CHANNEL_SLOW) fast $::env(CHANNEL_FAST)] {
        if {![file isfile $file]} { fail "no file $file" }
        set handle [open $file]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        if {![llength $lines]} { fail "$file holds no channel" }
        foreach line $lines {
            if {[scan $line "%s %s %s %f" instance pin direction channel] != 4} {
                fail "unparsed line in $file: '$line'"
            }
            set port [regsub {\[[0-9]+\]$} $pin ""]
            set key [list $port $direction $corner]
            set entry [list $channel $instance $pin]
            if {![dict exists $ports $key]} {
                dict set ports $key $entry
            } elseif {$corner eq "slow" && $channel > [lindex [dict get $ports $key] 0]} {
                dict set ports $key $entry
            } elseif {$corner eq "fast" && $channel < [lindex [dict get $ports $key] 0]} {
                dict set ports $key $entry
            }
        }
    }
    set out [open $::env(CHANNEL_REPORT) w]
    puts $out [format "%-10s %-6s %10s %-20s %10s %-20s" port dir "SS max" "longest in" "FF min" "shortest in"]
    foreach port [lsort -unique [lmap key [dict keys $ports] {lrange $key 0 1}]] {
        lassign $port name direction
        foreach corner {slow fast} {
            if {![dict exists $ports [list $name $direction $corner]]} {
                fail "$name has a channel at one corner only"
            }
        }
        lassign [dict get $ports [list $name $direction slow]] longest long_instance long_pin
        lassign [dict get $ports [list $name $direction fast]] shortest short_instance short_pin
        puts $out [format "%-10s %-6s %10.1f %-20s %10.1f %-20s" $name $direction $longest \
            $long_instance/$long_pin $shortest $short_instance/$short_pin]
    }
    close $out
    exit 0
}

# CHANNEL STEP
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]

proc path_points {pin} {
    global delay check
    tee -variable text -quiet [list report_checks -through $pin -path_delay $delay -fields {input_pins} -digits 1]
    set points {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> step time name]} {
            lappend points [list $time $name]
        } elseif {[regexp "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+library $check time" $line -> margin]} {
            lappend points [list $check $margin]
        }
    }
    return $points
}

# The report gives a setup time as a negative step of the required time and a hold time as a positive one, so the
# output channel is the arrival at the data pin less the step in either case.
set out [open $::env(CHANNEL_REPORT) w]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        if {[string match */clk $name] || [string match */scan_* $name]} continue
        set direction [expr {[llength [get_pins -quiet $name -filter "direction == input"]] ? "input" : "output"}]
        if {[catch {path_points $pin} points]} {
            puts "CHANNEL $name: $points"
            continue
        }
        if {![llength $points]} continue
        set inside [lsearch -all -regexp [lmap point $points {lindex $point 1}] "^$instance/"]
        if {![llength $inside]} continue
        lassign [lindex $points 0] start_time
        if {$direction eq "input"} {
            set channel [expr {[lindex $points [lindex $inside 0] 0] - $start_time}]
        } else {
            set margin [lsearch -inline -index 0 $points $check]
            if {$margin eq ""} { fail "the path through $name has no library $check time" }
            set last [lindex $inside end]
            set end_time [lindex $points end-1 0]
            set channel [expr {$end_time - [lindex $points $last 0] - [lindex $margin 1]}]
        }
        puts $out [format "%s %s %s %.1f" $instance [regsub {^.*/} $name ""] $direction $channel]
    }
}
close $out
puts "CHANNEL $corner report written to $::env(CHANNEL_REPORT)"
