# SLICE TRUNK
# The four slice clock pins hang on a trunk of placed buffers: a feed at the channel's mouth, a head in the horizontal
# channel midway between the near and far pins, and a leaf by each pair of pins, so that every slice sees the same
# cells and wires. The slices' own tree (about 270 ps at SS) makes theirs the longest branch of the clock, and the
# registers' tree is made to meet it. With the builder alone, the far slices hung on one long wire whose offset
# against the registers moved by 7 to 16 ps between the tree's estimate and global routing.
proc slice_edges {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
lassign [slice_edges u_slice0] near_x0 channel_y1 near_x1
lassign [slice_edges u_slice1] - - - channel_y0
lassign [slice_edges u_slice2] far_x0
set mouth_y [expr {($channel_y0 + $channel_y1) / 2}]
set near_x [expr {$near_x0 - $slice_halo - $trunk_leaf_gap}]
set far_x [expr {($near_x1 + $far_x0) / 2}]

set near [insert_buffer -buffer_cell $trunk_buffer -load_pins {u_slice0/clk u_slice1/clk} \
    -location [list $near_x $mouth_y] -buffer_name clk_trunk_near -net_name clk_trunk_near]
set far [insert_buffer -buffer_cell $trunk_buffer -load_pins {u_slice2/clk u_slice3/clk} \
    -location [list $far_x $mouth_y] -buffer_name clk_trunk_far -net_name clk_trunk_far]
set leaf_inputs [get_pins -of_objects [get_cells [list [get_full_name $near] [get_full_name $far]]] \
    -filter "direction == input"]
set head [insert_buffer -buffer_cell $trunk_buffer -load_pins $leaf_inputs \
    -location [list [expr {($near_x + $far_x) / 2}] $mouth_y] -buffer_name clk_trunk_head -net_name clk_trunk_head]
set feed_x [expr {$near_x - $trunk_leaf_gap}]
set feed [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins -of_objects $head -filter "direction == input"] \
    -location [list $feed_x [expr {$mouth_y + 0.54}]] -buffer_name clk_trunk_feed -net_name clk_trunk_feed]

# Legal sites first, then fixed, so that the tree does not move them. They are held once trimmed.
detailed_placement
set trunk [get_cells clk_trunk_*]
foreach cell $trunk {
    [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus FIRM
}
puts "clock: [llength $trunk] trunk buffers to the slices"

# REGISTER TREE
# The slices' own tree makes their branch the longest, so the builder delays the registers to meet it, but only to
# about one stage of its own tree. The trim below closes the rest.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    {*}[router_options clock_tree]

# TRUNK TRIM
# Arrivals at the slow corner, midway between early and late as the port budgets take them: the registers' mean,
# and the slice pins plus the slice's own tree from its view at a pin slew of 20 ps. Slices that come late take the
# feed up the tree, one level at a time, while that brings them closer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend register_pins $pin
    }
}
set view [open [lindex [lsearch -all -inline $::env(FLOW_BLOCK_VIEWS) *_slow.lib] 0]]
set text [read $view]
close $view
set slice_tree 0.0
foreach type {min max} {
    regexp "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(\\w+\\) \\x7b\\s*values\\(\"(\[^\"\]+)" $text -> values
    set slice_tree [expr {$slice_tree + [lindex [split $values ,] 3] / 2}]
}

proc slow_latency {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "clock: no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc trunk_offset {} {
    global register_pins slice_tree
    set sum 0.0
    foreach pin $register_pins {
        set sum [expr {$sum + [slow_latency $pin]}]
    }
    set slices 0.0
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        set slices [expr {$slices + [slow_latency [get_pins $slice/clk]] / 4}]
    }
    return [expr {$slices + $slice_tree - $sum / [llength $register_pins]}]
}

set feed_input [[[ord::get_db_block] findInst [get_full_name $feed]] findITerm A]
set offset [trunk_offset]
puts [format "clock: slice flops %+.1f ps from the registers after the tree" $offset]
while {$offset > 0} {
    set driver [[[$feed_input getNet] getFirstOutput] getInst]
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getBTerms]]} break
    set below [$feed_input getNet]
    $feed_input disconnect
    $feed_input connect $parent
    set higher [trunk_offset]
    if {abs($higher) >= abs($offset)} {
        $feed_input disconnect
        $feed_input connect $below
        break
    }
    set offset $higher
    puts [format "clock: feed taken up to %s, slice flops %+.1f ps" [$parent getName] $offset]
}

proc drop_buffer {name} {
    set inst [[ord::get_db_block] findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads [lsearch -all -inline -not -exact [$output_net getITerms] [$inst findITerm Y]]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
}

proc trim_buffer {master} {
    global feed feed_x mouth_y
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [get_full_name $feed]/A] \
        -location [list $feed_x [expr {$mouth_y + 0.54}]] -buffer_name clk_trunk_trim -net_name clk_trunk_trim]
    return [get_full_name $buffer]
}

# Slices still late with the feed on the root buffer: the registers go one stage behind the root. Each size of that
# stage, with and without each delay cell ahead of the feed, is tried, and the pair that comes closest to the aim
# stays.
set choices [list [list {} {} $offset]]
if {$offset > 0} {
    set root [$feed_input getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $feed_input} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set root_box [[[$root getFirstOutput] getInst] getBBox]
    set stage_masters $trunk_stage_buffers
} else {
    set stage_masters {{}}
}
foreach stage_master $stage_masters {
    if {$stage_master ne {}} {
        set stage [get_full_name [insert_buffer -buffer_cell $stage_master -load_pins $loads \
            -buffer_name clk_register_root -net_name clk_register_root \
            -location [list [microns [$root_box xMax]] [microns [$root_box yMin]]]]]
        lappend choices [list $stage_master {} [trunk_offset]]
    }
    foreach trim_master $trunk_trim_buffers {
        set trim [trim_buffer $trim_master]
        lappend choices [list $stage_master $trim_master [trunk_offset]]
        drop_buffer $trim
    }
    if {$stage_master ne {}} {
        drop_buffer $stage
    }
}
lassign [lindex [lsort -real -index 0 [lmap choice $choices {list [expr {abs([lindex $choice 2] - $trunk_aim)}] {*}$choice}]] 0] \
    - stage_master trim_master offset
if {$stage_master ne {}} {
    insert_buffer -buffer_cell $stage_master -load_pins $loads -buffer_name clk_register_root \
        -net_name clk_register_root -location [list [microns [$root_box xMax]] [microns [$root_box yMin]]]
}
if {$trim_master ne {}} {
    trim_buffer $trim_master
}
puts [format "clock: register stage %s, trim %s, slice flops %+.1f ps from the registers" \
    [expr {$stage_master eq {} ? "none" : $stage_master}] [expr {$trim_master eq {} ? "none" : $trim_master}] $offset]

set trunk [get_cells clk_trunk_*]
set_dont_touch $trunk
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk -filter "direction == output"]]

# SPARE FLOPS
source $flow_root/flow/lib/spares.tcl
hold_spare_flops
