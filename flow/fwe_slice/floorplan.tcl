# DIE
# A square core that the netlist's macros and its cells, grown by scan, the tree and repair, fill to the target.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_side [expr {sqrt(($macro_area + $cell_growth * $cell_area) / $utilization_target)}]
# The side is a multiple of 2.16 um, the least that holds whole rows (0.27) and M4 tracks (0.048), so the pins
# stay on tracks when the top mirrors the slice.
set die_side [expr {ceil(($core_side + 2 * $core_margin) / 2.16) * 2.16}]
if {[info exists fixed_die_side]} {
    set die_side $fixed_die_side
}
puts [format "die: %.2f um a side for %.0f um2 of macros and %.0f um2 of cells" $die_side $macro_area $cell_area]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set ways [find_macros fakeregfile_128x64 {u_watch_way(\d)[/.]u_macro$}]
set banks [find_macros fakeram_256x128 {u_waiter_bank(\d)[/.]u_macro$}]
lassign [master_size fakeregfile_128x64] way_width way_height
lassign [master_size fakeram_256x128] bank_width bank_height
set pin_grid 0.048

# WATCH TABLE
# Ways 0 and 1 face east and ways 2 and 3 face west, so all four face the match loop between the pairs. The second
# RAM of each pair reaches the loop over the first on M5 and M6, through an escape gap behind the first.
set x [expr {$core_x0 + $port_strip}]
set y $core_y0
foreach index {0 1} {
    set x [pin_column_x $x $way_width MY]
    place_fixed [dict get $ways $index] $x $y MY
    set x [expr {$x + $way_width + $escape_gap}]
}
set x [expr {$x - $escape_gap + $loop_width}]
foreach index {2 3} {
    set x [pin_column_x $x $way_width R0]
    place_fixed [dict get $ways $index] $x $y R0
    set x [expr {$x + $way_width + $escape_gap}]
}

# WAITER STORE
# Two facing pairs along the north edge, the last flush with the east edge. The walker sits in the two channels
# and in the band below the row. Each origin's y is a multiple of the M4 pitch, which puts the pins on tracks.
set y [snap [expr {$core_y1 - $bank_height}] $pin_grid]
set x [expr {$core_x1 - 4 * $bank_width - 2 * $walker_channel - $back_gap - 4 * $pin_grid}]
foreach {index orientation} {0 MY 1 R0 2 MY 3 R0} {
    set x [pin_column_x $x $bank_width $orientation]
    place_fixed [dict get $banks $index] $x $y $orientation
    set x [expr {$x + $bank_width + ($orientation eq "MY" ? $walker_channel : $back_gap)}]
}

# PINS
# All signal ports on the west edge, in the southern half, from the south: clock and reset, the wake lane with
# its credit, the op bus with its credit, status, scan.
set ports {}
foreach name {clk rst_n wk_credit wk_valid wk_reason wk_seq wk_waiter op_credit op_valid op_kind op_cond
              op_offset op_set op_tag op_mask op_waiter op_data st_flags st_clear scan_en scan_in scan_out} {
    lappend ports {*}[port_bits $name]
}
set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $ports} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

set track 0.048
set first [expr {$core_y0 + 1.0}]
set last [expr {$die_side / 2 - 1.0}]
set pitch [snap [expr {($last - $first) / ([llength $ports] - 1)}] $track]
set y [expr {[snap $first $track] + 0.012}]
foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
