# FLOORPLAN
set utilization_target 0.54
set cell_growth 1.39                        ;# synthesis to global route, first slice run
set core_margin 1.08
set macro_halo 2.0
set macro_orientations {fakeregfile_128x64 {R0 MY} fakeram_256x128 {R0 MY}}
set port_strip 18.0
set loop_width 24.0
set escape_gap 5.0
set walker_channel 20.0
set back_gap 0.5
set pin_layer M4

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# POWER GRID
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set ram_strap_pitch 1.08

# SCAN
set scan_chains {clk {0 1 2 3}}
set scan_strip 4.0

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}   ;# no SLVT from repair
set place_density 0.62
set place_seed 1
set setup_margin 40                         ;# ps, one spare gate and its detour

# SPARE CELLS
# Around the match loop's registers behind the hit term, and around the sticky status flops.
set spare_cells {
    NAND2xp5_ASAP7_75t_L 4 NOR2xp33_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 4 AOI22xp5_ASAP7_75t_L 2
    OAI22xp5_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 3
}
set spare_sets [list \
    loop {u_match.lp_way_q* u_match.lp_write_q* u_match.lp_walk_*} $spare_cells \
    status {u_wake_output.sticky_q* u_wake_output.clear_q*} $spare_cells]

# PORT BUFFERS
set unread_inputs {op_mask}                 ;# read from revision B on
set unread_input_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
set clock_estimate_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_max_skew 40
set hold_margin 10                          ;# ps, flat timing's gap and the ECO's reroutes

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set low_layer_adjustment 0.5
set high_layer_adjustment 0.25
set route_iterations 64

# FINAL
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SPEED GRADE
# A grade's own settings file overrides the values above where the grade differs.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source [file join [file dirname [info script]] $::env(FLOW_GRADE).tcl]
}
