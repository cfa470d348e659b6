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
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
    -offset $m5_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.5 -extend_to_core_ring

# M7 PAIRS
# Sign-off draws a block's current from the middle of each of its supply pins, so a pair of M7 straps runs over the
# middle of every column of slices and RAMs, and the regular pairs keep as far clear of them as the pitch allows.
# The first strap of a pair (VSS) is centred on its offset.
lassign [core_box] core_x0 core_y0 core_x1
set m7_width 0.544
set m7_spacing 0.192
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [format %.3f [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]]
    }
}
set starts [lmap column [lsort -unique -real $columns] {expr {$column - ($m7_width + $m7_spacing) / 2 - $core_x0}}]
foreach start $starts {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {$core_x1 - $core_x0}] \
        -offset $start -number_of_straps 1 -extend_to_core_ring
}

set m7_offset 0.0
set m7_gap -1e9
for {set offset 0.0} {$offset < $m7_strap_pitch} {set offset [expr {$offset + 0.048}]} {
    set gap 1e9
    foreach start $starts {
        set phase [expr {fmod($start - $offset, $m7_strap_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $m7_strap_pitch}]
        }
        set gap [expr {min($gap, $phase - $m7_pair, $m7_strap_pitch - $phase - $m7_pair)}]
    }
    if {$gap > $m7_gap} {
        set m7_gap $gap
        set m7_offset $offset
    }
}
puts [format "pdn: %d M7 pairs over blocks, regular pairs at offset %.3f um, %.3f um clear of them" \
    [llength $starts] $m7_offset $m7_gap]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_strap_pitch -offset $m7_offset \
    -extend_to_core_ring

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
ram_grids {fakeregfile_128x64 fakeram_256x64} $m5_strap_width $m5_strap_spacing $ram_strap_pitch $macro_halo
