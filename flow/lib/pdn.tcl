source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

load_stage 1_floorplan

# GRID
source $flow_root/flow/$block/pdn.tcl
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 2_pdn
