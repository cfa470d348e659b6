source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl
source $flow_root/flow/$block/eco.tcl

# A functional change in metal and vias alone: every cell of revision A keeps its place and master, and the patch
# only rewires spares, the cells that revision B leaves without loads, and loads.
load_stage 6_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block_db [ord::get_db_block]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach port [$net getBTerms] {
        lappend pins "PIN/[$port getName]"
    }
    return [lsort $pins]
}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

set places {}
set pins_before {}
foreach inst [$block_db getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach net [$block_db getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# PATCH
set touched {}
set kept {}
source $flow_root/flow/lib/eco_edits.tcl
proc eco_keep {name} {
    eco_inst $name
    lappend ::kept $name
}

# A branched net starts from the pin that the patch names, where the nearest pin has no access for the router.
set anchors {}
proc eco_anchor {net pin} {
    dict set ::anchors $net $pin
}

# Spares and their ties are held by dont_touch, which also bars rewiring, so the hold is lifted for the patch.
set held_cells {}
foreach inst [$block_db getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_cells $inst
    }
}
source $::env(FLOW_ECO_PATCH)
foreach inst $held_cells {
    $inst setDoNotTouch 1
}

foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        check_failed "eco: $name is a new cell"
    } elseif {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        check_failed "eco: $name moved or changed master"
    }
}
if {[llength [$block_db getInsts]] != [dict size $places]} {
    check_failed "eco: cells were removed"
}

# NETS TO ROUTE
# A changed net with no wires on the held layers is routed again in full below them. One with such wires keeps
# them all and gains a branch from its pin nearest the new loads, so it may gain pins but never lose one.
set plan [open $build/7_metal.nets w]
set routed 0
set branched 0
foreach name [lsort [dict keys $touched]] {
    set net [$block_db findNet $name]
    if {$net eq "NULL"} continue
    set after [net_pins $net]
    set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    set held {}
    foreach layer [wire_layers $net] {
        if {$layer in $eco_held_layers} {
            lappend held $layer
        }
    }
    if {![llength $held]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength $after] > 1} {
            puts $plan "route $name"
            incr routed
        }
        continue
    }
    set lost {}
    set gained {}
    foreach pin $before {
        if {$pin ni $after} {
            lappend lost $pin
        }
    }
    foreach pin $after {
        if {$pin ni $before} {
            lappend gained $pin
        }
    }
    if {[llength $lost]} {
        check_failed "eco: $name has wires on [join [lsort $held] {, }] and loses $lost"
        continue
    }

    # Anchor: the old pin nearest the new ones
    set xs 0
    set ys 0
    foreach pin $gained {
        lassign [split $pin /] inst_name
        set box [[$block_db findInst $inst_name] getBBox]
        incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
        incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set gx [expr {$xs / [llength $gained]}]
    set gy [expr {$ys / [llength $gained]}]
    set anchor {}
    set best {}
    foreach pin $before {
        lassign [split $pin /] inst_name
        if {$inst_name eq "PIN"} continue
        set box [[$block_db findInst $inst_name] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gx) + abs(([$box yMin] + [$box yMax]) / 2 - $gy)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
            set anchor $pin
        }
    }
    if {[dict exists $anchors $name]} {
        set anchor [dict get $anchors $name]
        if {$anchor ni $before} {
            check_failed "eco: $name has no pin $anchor to branch from"
            continue
        }
        lassign [split $anchor /] inst_name
        set box [[$block_db findInst $inst_name] getBBox]
        set best [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gx) + abs(([$box yMin] + [$box yMax]) / 2 - $gy)}]
    }
    puts $plan "branch $name $anchor $gained"
    puts [format "eco: %s keeps its wires on %s and branches from %s, %.1f um from its new pins" $name \
        [join [lsort $held] {, }] $anchor [ord::dbu_to_microns $best]]
    incr branched
}
close $plan
puts "eco: [dict size $touched] nets touched, $routed routed again below the held layers, $branched branched,\
    [llength $kept] cells kept without loads: [join $kept { }]"

write_def $build/7_metal_patched.def
