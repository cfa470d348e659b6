set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_reach 25.0

proc spare_anchors {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    if {![llength $found]} {
        error "spares: no instance matches $patterns"
    }
    return $found
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fixed cells, and macros grown by their halo, within reach of a point, as boxes in database units.
proc fixed_boxes {x y} {
    global macro_halo spare_reach
    set halo [ord::microns_to_dbu $macro_halo]
    set reach [ord::microns_to_dbu [expr {$spare_reach + 2 * $macro_halo}]]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set x0 [expr {[$box xMin] - $grow}]
        set y0 [expr {[$box yMin] - $grow}]
        set x1 [expr {[$box xMax] + $grow}]
        set y1 [expr {[$box yMax] + $grow}]
        if {$x1 < $x - $reach || $x0 > $x + $reach || $y1 < $y - $reach || $y0 > $y + $reach} continue
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}

proc spot_is_free {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# The free site nearest a point, by the sum of its distances in x and y, for a cell of the given width. Returns
# {x y orientation}, with x on the row's site grid.
proc free_spot {x y width boxes} {
    global spare_reach
    set reach [ord::microns_to_dbu $spare_reach]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
        if {$dy <= $reach} {
            lappend rows [list $dy $row]
        }
    }
    set best {}
    set best_distance [expr {2 * $reach}]
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row
        if {$dy >= $best_distance} break
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set first [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site + $dy < $best_distance} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$first + $sign * $step * $site}]
                if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                if {[spot_is_free $left [$box yMin] [expr {$left + $width}] [$box yMax] $boxes]} {
                    set best [list $left [$box yMin] [$row getOrient]]
                    set best_distance [expr {$step * $site + $dy}]
                    break
                }
            }
            if {[llength $best] && [lindex $best 1] == [$box yMin]} break
        }
    }
    if {![llength $best]} {
        error "spares: no free site within $spare_reach um of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return $best
}

# Puts cells side by side at the free spot nearest a point, fixed, and returns the box that they now take.
proc place_row_group {insts x y boxes} {
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [free_spot $x $y $width $boxes] left bottom orientation
    set x0 $left
    foreach inst $insts {
        $inst setOrient $orientation
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
    }
    return [list $x0 $bottom $left [expr {$bottom + [[[lindex $insts 0] getMaster] getHeight]}]]
}

proc clock_net_nearest {anchors x y} {
    set best NULL
    set best_distance {}
    foreach inst $anchors {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        lassign [box_centre [$inst getBBox]] ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best [$clock getNet]
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "spares: no anchor register gives a clock net"
    }
    return $best
}

# Each set is NAME ANCHORS CELLS: instance patterns of the logic that a later change is expected to touch, and
# master and count pairs. The cells are named spare_NAME_N and fixed around the centre of the anchors, each beside a
# tie cell of its own (spare_NAME_N_tie) that holds every data input low, with outputs open. A spare flop takes the
# clock net of the nearest anchor register and scan_en, and the stitch puts it on a chain.
proc place_spares {sets} {
    global spare_tie_master
    set block_db [ord::get_db_block]
    set tie_master [[ord::get_db] findMaster $spare_tie_master]
    set scan_enable [[$block_db findBTerm scan_en] getNet]

    foreach {name patterns cells} $sets {
        set anchors [spare_anchors $patterns]
        set sum_x 0
        set sum_y 0
        foreach inst $anchors {
            lassign [box_centre [$inst getBBox]] ax ay
            incr sum_x $ax
            incr sum_y $ay
        }
        set x [expr {$sum_x / [llength $anchors]}]
        set y [expr {$sum_y / [llength $anchors]}]
        set boxes [fixed_boxes $x $y]
        set serial 0

        foreach {master_name count} $cells {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            for {set i 0} {$i < $count} {incr i} {
                set cell_name spare_${name}_[incr serial]
                set inst [odb::dbInst_create $block_db $master $cell_name]
                set tie [odb::dbInst_create $block_db $tie_master ${cell_name}_tie]
                set low [odb::dbNet_create $block_db ${cell_name}_low]
                [$tie findITerm L] connect $low

                if {[$master isSequential]} {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect [clock_net_nearest $anchors $x $y]
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $low
                        }
                    }
                    $inst setDoNotTouch 1
                }
                $tie setDoNotTouch 1
                lappend boxes [place_row_group [list $tie $inst] $x $y $boxes]
            }
        }
        puts [format "spares: set %s, %d cells at (%.2f, %.2f) um, by %d anchors" $name $serial \
            [microns $x] [microns $y] [llength $anchors]]
    }
}

# The tree builder cannot move a dont_touch flop onto a leaf, so spare flops are held only once the tree stands.
proc hold_spare_flops {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
}

# Spare cells, their ties and the rest of the standard cells, with every spare's place and hold.
proc report_spares {stage} {
    global build
    set spares 0
    set ties 0
    set flops 0
    set logic 0
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set name [$inst getName]
        if {![string match spare_* $name]} {
            incr logic
            continue
        }
        if {[string match *_tie $name]} {
            incr ties
        } else {
            incr spares
            if {[$master isSequential]} {
                incr flops
            }
        }
        lassign [$inst getLocation] x y
        lappend lines [format "%-24s %-24s %9.3f %9.3f %-6s %s" $name [$master getName] [microns $x] [microns $y] \
            [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}]]
    }
    set out [open $build/reports/$stage.spares w]
    puts $out [join [lsort -dictionary $lines] \n]
    close $out
    puts "SPARES stage $stage spare_cells $spares spare_flops $flops spare_ties $ties logic_cells $logic"
}
