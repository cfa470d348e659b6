add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The strip and the channels get rails and M5 and M6 straps like the slice. M7 runs over the whole die, slices
# included, and carries the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $strap_pitch \
    -offset $m5_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.5 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_strap_pitch -offset 2.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias from M6 up keep a cut pitch of 0.078, because the default arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SLICES
# Each slice brings its supply on M6 straps; the M7 straps above join them.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fwe_slice -orient {R0 MX} \
    -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# RAMS
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
    -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}
