source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

load_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SPARE CELLS
# Placed before the chains are stitched and the tree is built, so that spare flops join both.
source $flow_root/flow/lib/spares.tcl
if {[info exists spare_sets]} {
    place_spares $spare_sets
}

# SCAN CHAINS
source $flow_root/flow/scan_stitch.tcl
global_placement -incremental -density $place_density -random_seed $place_seed

# PORT BUFFERS
# Every port that switches gets a buffer of its own, the scan outputs' gates and the reset included.
buffer_ports -inputs -outputs

# Inputs that the logic leaves unread still get a buffer at the pin, so that the block's abstract loads the pin and a
# later revision can take the buffer's output. buffer_ports passes them by, since they have no load.
if {[info exists unread_inputs]} {
    set buffer_master [[ord::get_db] findMaster $unread_input_buffer]
    set block_db [ord::get_db_block]
    foreach port $unread_inputs {
        foreach bit [port_bits $port] {
            set net [[$block_db findBTerm $bit] getNet]
            if {[llength [$net getITerms]]} {
                error "$bit is read, so it takes its buffer from buffer_ports"
            }
            set suffix [string map {[ _ ] {}} $bit]
            set buffer [odb::dbInst_create $block_db $buffer_master ${suffix}_buffer]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect [odb::dbNet_create $block_db ${suffix}_buffered]
            lassign [box_centre [[lindex [$net getBTerms] 0] getBBox]] x y
            place_row_group [list $buffer] $x $y [fixed_boxes $x $y]
            $buffer setDoNotTouch 1
        }
    }
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design {*}[router_options repair_design]
detailed_placement
estimate_parasitics -placement
repair_setup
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
report_spares 3_place
save_stage 3_place
