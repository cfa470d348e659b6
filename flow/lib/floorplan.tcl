source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

read_libraries
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $block
read_constraints

# DIE, MACROS AND PINS
source $flow_root/flow/$block/floorplan.tcl

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SCAN FLOPS
source $flow_root/flow/scan_swap.tcl

save_stage 1_floorplan
