# Chains are stitched by location once the cells have places. Each chain keeps to one clock, starts at its
# scan_in port and ends through an AND with scan_en at its scan_out port, so the output rests low outside shift.
set block_db [ord::get_db_block]
set scan_enable [[$block_db findBTerm scan_en] getNet]

proc port_net {name} {
    set block_db [ord::get_db_block]
    set bterm [$block_db findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block_db [string map {[ _ ] {}} $name]]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The RTL ties scan_out low, through a tie cell and maybe a port buffer. Those cells go; anything else driving
# the port stops the run.
proc clear_constant_driver {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        $driver disconnect
    } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [[$inst findITerm A] getNet]
        set source [driver_of $input]
        if {$source eq "NULL" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
            error "[$net getName] is driven by [$inst getName], not by a constant"
        }
        odb::dbInst_destroy $inst
    } else {
        error "[$net getName] is driven by [$inst getName], not by a constant"
    }
}

# Scan flops behind each clock port, found through clock gates and buffers.
proc clock_domain {port} {
    set flops {}
    set nets [list [port_net $port]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend nets [output_net $inst GCLK]
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
                lappend nets [output_net $inst Y]
            }
        }
    }
    return $flops
}

# Serpentine order through a band of flops: strips of rows, walked west to east and back.
proc serpentine {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set all_scan 0
foreach inst [$block_db getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr all_scan
    }
}

set stitched 0
foreach {clock chains} $scan_chains {
    set flops [clock_domain $clock]
    set by_height [lsort -integer -index 0 [lmap inst $flops {list [lindex [$inst getLocation] 1] $inst}]]
    set count [llength $chains]
    set size [expr {([llength $by_height] + $count - 1) / $count}]
    foreach chain $chains {
        set band [lmap entry [lrange $by_height 0 [expr {$size - 1}]] {lindex $entry 1}]
        set by_height [lrange $by_height $size end]
        set in_port "scan_in\[$chain\]"
        set previous [port_net $in_port]
        foreach inst [serpentine $band $scan_strip] {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        set out_port "scan_out\[$chain\]"
        set out [port_net $out_port]
        clear_constant_driver $out
        set gate [odb::dbInst_create $block_db $and_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        set gated [odb::dbNet_create $block_db "scan_out_gated_$chain"]
        [$gate findITerm Y] connect $gated

        # The port gets a buffer of its own here: the functional SDC holds the gate's output constant, so the
        # placement stage's port buffering passes it by.
        set buffer [odb::dbInst_create $block_db $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $out

        set pin_box [[lindex [[$block_db findBTerm $out_port] getBPins] 0] getBBox]
        lassign [core_box] core_x0 core_y0
        foreach inst [list $gate $buffer] {
            $inst setLocation [expr {max([$pin_box xMin], [ord::microns_to_dbu $core_x0])}] [$pin_box yMin]
            $inst setPlacementStatus PLACED
        }
        puts "scan: chain $chain on $clock, [llength $band] flops"
        incr stitched [llength $band]
    }
}
if {$stitched != $all_scan} {
    error "scan: $stitched of $all_scan scan flops are on a chain"
}
