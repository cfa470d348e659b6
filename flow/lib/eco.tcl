source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl

# A functional change on the frozen layout: every placed cell and the clock trees stay, the patch adds cells and
# joins, and only what it touches is placed and routed again.
load_stage 6_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block_db [ord::get_db_block]
remove_fillers

# FREEZE
set frozen {}
foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set frozen [$inst getName] [$inst getLocation]
    }
}

# PATCH
# The patch file calls the procs below: eco_cell and eco_connect for logic, eco_flop for a new register, which
# takes the clock leaf and the scan chain of the nearest register of the same clock.
set touched {}
proc eco_net {name} {
    set block_db [ord::get_db_block]
    set net [$block_db findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block_db $name]
    }
    dict set ::touched $name 1
    return $net
}

proc eco_cell {name master near} {
    set block_db [ord::get_db_block]
    set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] $name]
    set anchor [$block_db findInst $near]
    if {$anchor eq "NULL"} {
        error "eco: no cell $near to place $name by"
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

proc eco_connect {inst_name pin net_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect [eco_net $net_name]
}

proc eco_flop {name master near data_net} {
    set block_db [ord::get_db_block]
    set flop [eco_cell $name $master $near]
    set neighbour [$block_db findInst $near]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
        dict set ::touched [[[$neighbour findITerm $pin] getNet] getName] 1
    }
    eco_connect $name D $data_net

    # Into the chain right behind the neighbour: its old successor now hangs on the new flop's QN.
    set chain_net [[$neighbour findITerm QN] getNet]
    set successors {}
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend successors $iterm
        }
    }
    [$flop findITerm SI] connect $chain_net
    set out [eco_net "${name}_scan"]
    [$flop findITerm QN] connect $out
    foreach iterm $successors {
        $iterm disconnect
        $iterm connect $out
    }
    dict set ::touched [$chain_net getName] 1
}

source $::env(FLOW_ECO_PATCH)
source $flow_root/flow/$block/eco.tcl

# PLACE AND ROUTE THE CHANGE
global_route -start_incremental
detailed_placement
set added 0
set moved 0
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
        if {[$inst getLocation] ne [dict get $frozen $name]} {
            incr moved
        }
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        incr added
    }
}
puts "eco: $added cells added, $moved moved, [dict size $touched] nets touched"
if {$added + $moved > $eco_cell_limit} {
    check_failed "eco: $added cells added and $moved moved, above the limit of $eco_cell_limit"
}
foreach name [dict keys $touched] {
    set net [$block_db findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
global_route -end_incremental
guard_macro_pins
detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/7_eco.drc.rpt
repair_routed_design
release_macro_pins
detailed_route -check_only -output_drc $build/reports/7_eco.drc.rpt
set ::route_violations [detailed_route_num_drvs]

filler_placement $filler_masters
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
report_stage 7_eco
save_stage 7_eco
