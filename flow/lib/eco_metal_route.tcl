source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl
source $flow_root/flow/$block/eco.tcl

# Scratch routing of the changed nets. Every other net becomes special, its wires special shapes, so that the
# router takes them as fixed and leaves them as they are, and the held layers are closed to the router. Only the
# changed nets' wiring is taken from here into the final database.
read_physical
read_def $build/7_metal_patched.def
set block_db [ord::get_db_block]

set routed {}
set branches {}
set plan [open $build/7_metal.nets]
foreach line [split [read $plan] \n] {
    switch [lindex $line 0] {
        route {
            dict set routed [lindex $line 1] 1
        }
        branch {
            dict set branches [lindex $line 1] [lrange $line 2 end]
        }
    }
}
close $plan

proc make_special_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

set frozen 0
foreach net [$block_db getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $routed $name]} continue
    if {[dict exists $branches $name]} {
        # The net keeps its wires as fixed shapes of its own, and only its anchor and new pins are joined here.
        make_special_shapes $net
        set keep [dict get $branches $name]
        foreach iterm [$net getITerms] {
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $keep} {
                $iterm disconnect
            }
        }
        foreach port [$net getBTerms] {
            if {"PIN/[$port getName]" ni $keep} {
                $port disconnect
            }
        }
        continue
    }
    make_special_shapes $net
    $net setSpecial
    incr frozen
}
puts "eco: $frozen nets fixed, [dict size $routed] routed, [dict size $branches] branched"

set_routing_layers -signal $eco_route_layers
global_route -allow_congestion -verbose
file delete -force $build/reports/7_metal.drc.rpt
lassign [split $eco_route_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $route_iterations \
    -output_drc $build/reports/7_metal.drc.rpt
puts "eco: [detailed_route_num_drvs] routing violations"
write_def $build/7_metal_scratch.def
