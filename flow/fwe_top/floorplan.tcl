set slices [find_macros fwe_slice {^u_slice(\d)$}]
lassign [master_size fwe_slice] slice_width slice_height
lassign [master_size fakeregfile_128x64] queue_width queue_height
lassign [master_size fakeram_256x64] bank_width bank_height
set row 0.27
set site 0.054
set pin_grid 0.048

# DIE
# The slices set the height; the 3:2 outline gives the width, and what the slice block leaves on the west is the
# strip for the top's own logic.
set block_width [expr {2 * $slice_width + $slice_channel}]
set block_height [expr {2 * $slice_height + $slice_channel}]
set die_height [expr {ceil(($block_height + 2 * ($core_margin + $slice_margin)) / $row) * $row}]
set die_width [expr {ceil($aspect_ratio * $die_height / $site) * $site}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# SLICES
# A 2 x 2 block on the east. The southern slices are mirrored, so every slice's ports face the horizontal channel.
set west [snap [expr {$core_x1 - $slice_margin - $block_width}] $site]
set east [expr {$west + $slice_width + $slice_channel}]
set south [snap [expr {$core_y0 + $slice_margin}] $pin_grid]
set north [snap [expr {$south + $slice_height + $slice_channel}] $pin_grid]
foreach {index x y orientation} [list 0 $west $north R0 1 $west $south MX 2 $east $north R0 3 $east $south MX] {
    place_fixed [dict get $slices $index] $x $y $orientation
}
set mouth_y [expr {$south + $slice_height + $slice_channel / 2}]
set strip_x1 [expr {$west - $slice_halo}]

# WAKE QUEUES
# Both face east into the wake merger at the channel's mouth, one above and one below it.
set queues [find_macros fakeregfile_128x64 {u_wake_queue(\d)[/.]u_macro$}]
set x [snap [expr {$strip_x1 - $merger_width - $queue_width}] $site]
place_fixed [dict get $queues 0] [pin_column_x $x $queue_width MY] [snap [expr {$mouth_y + $queue_gap / 2}] $pin_grid] MY
place_fixed [dict get $queues 1] [pin_column_x $x $queue_width MY] [snap [expr {$mouth_y - $queue_gap / 2 - $queue_height}] $pin_grid] MY

# BARRIER BANKS
# A facing pair above the queues with the barrier unit between them, below the input registers at the north end.
set banks [find_macros fakeram_256x64 {u_barrier_bank(\d)[/.]u_macro$}]
set pair_width [expr {2 * $bank_width + $barrier_channel}]
set x [snap [expr {($core_x0 + $strip_x1 - $pair_width) / 2}] $site]
set y [snap [expr {$mouth_y + $queue_gap / 2 + $queue_height + $barrier_rise}] $pin_grid]
place_fixed [dict get $banks 0] [pin_column_x $x $bank_width MY] $y MY
place_fixed [dict get $banks 1] [pin_column_x [expr {$x + $bank_width + $barrier_channel}] $bank_width R0] $y R0

# BUS PINS
# The north edge of the strip carries every bus in the hub's order, each LSB first. Pins step past the M5 straps,
# whose tracks end at the core edge under them.
set bus_ports {}
foreach name {sn_valid sn_ready sn_addr sn_data sn_mask sn_opcode
              wr_valid wr_ready wr_addr wr_value wr_cond wr_waiter
              fs_valid fs_ready fs_addr fs_data fs_mask
              wk0_valid wk0_ready wk0_waiter wk0_reason wk0_seq
              wk1_valid wk1_ready wk1_waiter wk1_reason wk1_seq} {
    lappend bus_ports {*}[port_bits $name]
}

set track_offset 0.012
set track_pitch 0.048
set strap_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
proc on_strap {x} {
    global core_x0 m5_strap_offset strap_pitch strap_pair track_pitch
    set phase [expr {fmod($x - $core_x0 - $m5_strap_offset, $strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $strap_pitch}]
    }
    return [expr {$phase > $strap_pitch - $track_pitch || $phase < $strap_pair + $track_pitch}]
}

set first [expr {$core_x0 + 1.0}]
set last [expr {$strip_x1 - 1.0}]
set free_tracks {}
for {set x [expr {ceil(($first - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]} {$x <= $last} \
    {set x [expr {$x + $track_pitch}]} {
    if {![on_strap $x]} {
        lappend free_tracks $x
    }
}
set step [expr {double([llength $free_tracks]) / [llength $bus_ports]}]
if {$step < 1.0} {
    error "[llength $bus_ports] bus pins do not fit [llength $free_tracks] free tracks"
}
set index 0
foreach port $bus_ports {
    set x [lindex $free_tracks [expr {int($index * $step)}]]
    place_pin -pin_name $port -layer $bus_pin_layer -location [list $x $die_height] -force_to_die_boundary
    incr index
}

# SIDE PINS
# West edge: scan to the south, the register port to the north, and the clocks and resets at mid-height.
set groups [list \
    [list scan_en scan_in scan_out] [expr {$core_y0 + 4.0}] [expr {$mouth_y - 30.0}] \
    [list clk rst_n csr_clk csr_rst_n] [expr {$mouth_y - 2.0}] [expr {$mouth_y + 2.0}] \
    [list csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata] [expr {$mouth_y + 30.0}] [expr {$core_y1 - 4.0}]]
set side_ports {}
foreach {names first last} $groups {
    set ports {}
    foreach name $names {
        lappend ports {*}[port_bits $name]
    }
    set pitch [snap [expr {($last - $first) / max(1, [llength $ports] - 1)}] $track_pitch]
    set y [expr {[snap $first $track_pitch] + $track_offset}]
    foreach port $ports {
        place_pin -pin_name $port -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    lappend side_ports {*}$ports
}

set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in [concat $bus_ports $side_ports]} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}
