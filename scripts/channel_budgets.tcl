# Loads the flat design as the flat timing check does, then measures each slice copy's channel paths at the corner:
# for an input pin, from the launching top register's clock pin to the first cell inside the slice, and for an output
# pin, from the last cell inside the slice to the capturing top register's data pin, its setup time included.
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc path_points {pin} {
    tee -variable text -quiet [list report_checks -through $pin -path_delay max -fields {input_pins} -digits 1]
    set points {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s} $line -> delay time name]} {
            lappend points [list $time $name]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $line -> setup]} {
            lappend points [list setup $setup]
        }
    }
    return $points
}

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
            set setup [lindex [lsearch -inline -index 0 $points setup] 1]
            set last [lindex $inside end]
            set end_time [lindex $points end-1 0]
            set channel [expr {$end_time - [lindex $points $last 0] - $setup}]
        }
        puts $out [format "%s %s %s %.1f" $instance [regsub {^.*/} $name ""] $direction $channel]
    }
}
close $out
puts "CHANNEL report written to $::env(CHANNEL_REPORT)"
