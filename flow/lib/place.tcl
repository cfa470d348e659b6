source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

load_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
source $flow_root/flow/scan_stitch.tcl
global_placement -incremental -density $place_density -random_seed $place_seed

# PORT BUFFERS
# Every port that switches gets a buffer of its own, the scan outputs' gates and the reset included.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design {*}[router_options repair_design]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
global_connect
check_placement -verbose

# CHECKS
# Each stops the run: an endpoint without a constraint, a constraint on nothing, an illegal macro, a supply that
# does not reach every cell.
check_timing_setup $build/reports/3_place.check_setup.rpt
check_constraints_matched
check_macros $macro_orientations
check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        check_failed $message
    }
}

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
