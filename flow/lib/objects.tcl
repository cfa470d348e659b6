proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
    set die [[ord::get_db_block] getDieArea]
    return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# Macro instances of one master whose names match a pattern with one index group, as {index instance}.
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    if {![dict size $found]} {
        error "no $master instance matches $pattern"
    }
    return [lsort -integer -stride 2 -index 0 $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Rounds down to a multiple of step.
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# The RAMs' pins sit on the west edge of the master, 0.012 um in. Moved east to lie midway between two M5 tracks
# (offset 0.012, pitch 0.048), each pin gets its own way up; on a track, the stubs of a whole column of pins meet.
proc pin_column_x {x width orientation} {
    set pitch 0.048
    if {$orientation eq "MY"} {
        return [expr {ceil(($x + $width) / $pitch - 1e-6) * $pitch - $width}]
    }
    return [expr {ceil(($x - $pitch / 2) / $pitch - 1e-6) * $pitch + $pitch / 2}]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Expands a bus to its bits in ascending order; a scalar port stays as it is.
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            return [list $port]
        }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> bit]} {
            lappend bits [list $bit $port]
        }
    }
    if {![llength $bits]} {
        error "no port $name"
    }
    return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# CHECKS
# A failed check stops the stage. FLOW_CHECKS=warn lets a trial run go on, with each failure printed.
proc check_failed {message} {
    if {[info exists ::env(FLOW_CHECKS)] && $::env(FLOW_CHECKS) eq "warn"} {
        puts "CHECK FAILED: $message"
    } else {
        error $message
    }
}

proc check_constraints_matched {} {
    if {[llength $::sdc_faults]} {
        check_failed "constraints that match nothing:\n[join $::sdc_faults \n]"
    }
}

proc check_timing_setup {report} {
    tee -variable log {check_setup -verbose}
    set out [open $report w]
    puts $out $log
    close $out
    set faults [lsearch -all -inline -regexp [split $log \n] {^Warning: There (is|are) }]
    if {[llength $faults]} {
        check_failed "timing setup: [join $faults { }] (see $report)"
    }
}

proc check_macros {orientations} {
    # orientations: master name to the orientations allowed for it
    set macros {}
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            check_failed "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
            check_failed "macro $name lies outside the core"
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $orientations $master] || [$inst getOrient] ni [dict get $orientations $master]} {
            check_failed "macro $name is placed [$inst getOrient], which is not allowed for $master"
        }
        foreach other $macros {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                check_failed "macros $name and $other_name overlap"
            }
        }
        lappend macros [list $name $x0 $y0 $x1 $y1]
    }
    puts "macros: [llength $macros] placed legally"
}

proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        check_failed "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
    }
}

# MACRO PIN GUARDS
# A RAM pin column lies midway between two M5 tracks, so the router reaches alternate pins by a via on the inner
# side. Beside one of the RAM's own M4 supply stripes that via's M4 end breaks the stripe's end-of-line spacing,
# and the router cannot mend it. A V4 blockage on the inner side of each such pin sends its via outward. The
# blockages hold only while routing: fill and supply vias of the macro grid would otherwise short them.
proc guard_macro_pins {} {
    set block_db [ord::get_db_block]
    set cut_layer [[ord::get_db_tech] findLayer V4]
    set reach [ord::microns_to_dbu 0.144]
    set clearance [ord::microns_to_dbu 0.048]
    set margin [ord::microns_to_dbu 0.024]
    set guards 0
    foreach inst [$block_db getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set supplies {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                if {[$layer getName] eq "M4"} {
                    lappend supplies [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }

        set west_edge [[$inst getBBox] xMin]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x0 y0 x1 y1
            set inward [expr {$x0 == $west_edge ? 1 : -1}]
            set edge [expr {$inward > 0 ? $x1 : $x0}]
            set beside 0
            foreach supply $supplies {
                lassign $supply sx0 sy0 sx1 sy1
                set gap [expr {max($sy0 - $y1, $y0 - $sy1)}]
                set start [expr {$inward > 0 ? $sx0 - $edge : $edge - $sx1}]
                if {$gap < $clearance && $start < $reach} {
                    set beside 1
                }
            }
            if {!$beside} continue
            set inner [expr {$edge + $inward * $reach}]
            odb::dbObstruction_create $block_db $cut_layer [expr {min($edge, $inner)}] [expr {$y0 - $margin}] \
                [expr {max($edge, $inner)}] [expr {$y1 + $margin}]
            incr guards
        }
    }
    puts "guarded $guards macro pins beside supply stripes"
}

proc release_macro_pins {} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[$obstruction getBBox] getTechLayer] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] eq "V4"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}

# RAM GRIDS
# Each RAM gets M5 straps of its own at a fine pitch, which replace the core's over it and its halo. They keep
# clear of both edges: a supply via of the core's straps next to the pin column broke the M4 spacing to the pins'
# wires (M4.S.2), and sign-off draws the RAM's current from the middle of each M4 supply stripe.
proc ram_grids {masters width spacing pitch halo} {
    set edge 0.6
    foreach master $masters {
        lassign [master_size $master] ram_width
        set sets [expr {int(floor(($ram_width - 2 * $edge - 2 * $width - $spacing) / $pitch)) + 1}]
        define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -orient {R0 MY} \
            -halo [lrepeat 4 $halo]
        add_pdn_stripe -grid $master -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $edge \
            -number_of_straps $sets
        add_pdn_connect -grid $master -layers {M4 M5}
        add_pdn_connect -grid $master -layers {M5 M6}
    }
}
