# FLOORPLAN
set aspect_ratio 1.5
set core_margin 1.08
set slice_channel 12.0
set slice_margin 2.0
set slice_halo 1.0
set macro_halo 2.0
set macro_orientations {fakeregfile_128x64 {R0 MY} fakeram_256x64 {R0 MY} fwe_slice {R0 MX}}
set merger_width 30.0
set queue_gap 8.0
set barrier_channel 20.0
set barrier_rise 12.0
set bus_pin_layer M5
set side_pin_layer M4

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# POWER GRID
set strap_pitch 5.4
set m5_strap_pitch 2.7                      ;# rows beside a RAM start 2 um out, far from a 5.4 um pitch
set m5_strap_offset 1.5
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m7_strap_pitch 10.8
set ram_strap_pitch 1.08

# SCAN
set scan_chains {clk {16 17 18} csr_clk {19}}
set scan_strip 4.0

# PLACEMENT
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}   ;# no SLVT from repair
set place_density 0.62
set place_seed 1
set setup_margin 40                         ;# ps, one spare gate and its detour in revision B

# SPARE CELLS
# Around the slices' sticky status registers and around the register port's response register, which the status
# read mux feeds and whose ID bits revision B changes.
set spare_cells {
    NAND2xp5_ASAP7_75t_L 4 NOR2xp33_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 4 AOI22xp5_ASAP7_75t_L 2
    OAI22xp5_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 3
}
# A third set of gates without flops sits by the held request word, whose address decode a metal-only change reads:
# from the read set, 61 um away, a NAND2xp33 of that decode broke the 0.32 ns slew limit at SS.
set decode_spare_cells {
    NAND2xp5_ASAP7_75t_L 4 NOR2xp33_ASAP7_75t_L 4 INVx1_ASAP7_75t_L 4 AOI22xp5_ASAP7_75t_L 2
    OAI22xp5_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2
}
set spare_sets [list \
    status {u_csr.st_flags_q* u_csr.st_clear_q*} $spare_cells \
    read {u_csr.response_q*} $spare_cells \
    decode {u_csr.u_port.held_word* u_csr.u_port.held_write*} $decode_spare_cells]

# CLOCK TREE
set clock_estimate_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_max_skew 40
set trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_leaf_gap 2.0
set trunk_stage_buffers {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R}
set trunk_aim -10                          ;# ps, routed registers come about 11 ps earlier against the slices than estimated here
set trunk_trim_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set hold_margin 20                          ;# ps, the port budgets' flat gap and the change's reroutes

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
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
