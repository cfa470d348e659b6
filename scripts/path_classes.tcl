# Loads the flat design as the flat timing check does and prints the worst setup slack of each class of path, so
# that a run's limiting paths can be read by class.
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# The worst path of the class, among up to 200, whose startpoint matches the pattern.
proc class_slack {name pattern args} {
    if {[catch {find_timing_paths {*}$args -path_delay max -group_path_count 200 -sort_by_slack} paths]} {
        set paths {}
    }
    set paths [lsearch -all -inline -glob -index 0 [lmap path $paths {
        list [get_full_name [[$path startpoint] pin]] $path}] $pattern]
    if {![llength $paths]} {
        puts "CLASS $name: no path"
        return
    }
    set path [lindex $paths 0 1]
    puts [format "CLASS %-28s %8.1f ps  %s -> %s" $name [expr {[$path slack] * 1e12}] \
        [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
}

set loop_registers [get_pins -quiet {u_slice*/u_match.lp_*/D}]
set bank_pins [get_pins -quiet {u_slice*/u_waiter_bank*.u_macro/*_in*}]
set bank_clocks [get_pins -quiet {u_slice*/u_waiter_bank*.u_macro/clk}]
set way_clocks [get_pins -quiet {u_slice*/u_watch_way*.u_macro/rclk}]

class_slack "all" *
class_slack "match loop register" * -to $loop_registers
class_slack "watch ways to anywhere" * -from $way_clocks
class_slack "walk queue to waiter banks" {u_slice*/u_walk_queue.*} -to $bank_pins
class_slack "waiter banks to anywhere" * -from $bank_clocks
foreach {interface ports} {
    "store notify in" {sn_*}
    "registration in" {wr_*}
    "flag store out" {fs_*}
    "wake lanes out" {wk0_* wk1_*}
} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} { class_slack "$interface, inputs" * -from $inputs }
    if {[llength $outputs]} { class_slack "$interface, outputs" * -to $outputs }
}
