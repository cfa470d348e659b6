source [file join [file dirname [info script]] setup.tcl]
source $flow_root/flow/lib/objects.tcl
source $flow_root/flow/$block/setup.tcl
source $flow_root/flow/$block/eco.tcl

# A functional change on the frozen layout: every placed cell and the clock trees stay, the patch adds cells and
# joins, and only what it touches is placed and routed again.
load_stage 6_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block_db [ord::get_db_block]
remove_fillers

# FREEZE
set frozen {}
foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        dict set frozen [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# PATCH
# The patch file calls the procs below: eco_cell, eco_connect, eco_disconnect and eco_remove for logic, eco_flop
# for a new register, which takes the clock leaf and the scan chain of a named register of the same clock.
set touched {}
set shared {}
set removed {}
set new_cells {}

source $flow_root/flow/lib/eco_edits.tcl

proc eco_cell {name master near} {
    set block_db [ord::get_db_block]
    set inst [odb::dbInst_create $block_db [[ord::get_db] findMaster $master] [eco_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot add $name of $master"
    }
    $inst setLocation {*}[[eco_inst $near] getLocation]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc eco_remove {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
    lappend ::removed $name
    odb::dbInst_destroy $inst
}

proc eco_flop {name master near output} {
    set flop [eco_cell $name $master $near]
    set neighbour [eco_inst $near]
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        dict set ::touched [$net getName] 1
        dict set ::shared [$net getName] 1
    }

    # Into the chain right ahead of the neighbour: the hop into the neighbour keeps its hold buffers and now ends at
    # the new flop, and the new flop's own hop to the neighbour stays on one clock leaf.
    set scan_input [$neighbour findITerm SI]
    set chain_net [$scan_input getNet]
    if {$chain_net eq "NULL"} {
        error "eco: $near is on no scan chain"
    }
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm QN] connect [eco_net $output]
    $scan_input disconnect
    $scan_input connect [eco_net $output]
    dict set ::touched [$chain_net getName] 1
}

source $::env(FLOW_ECO_PATCH)

# SPARES
# A new gate goes onto a free spare of the same function where the spare lies within reach of the box of the pins
# that the gate joins. Where no spare matches, an AND2, OR2, XOR2 or XNOR2 is built from spare NAND2, NOR2, INV and
# AOI22 gates if every one of them is within reach. A spare keeps its name and place, so it is rewired, neither added
# nor moved, and it is held at its size. Spare flops are left alone, because a new register keeps the name that the
# proofs pair it by.
proc cell_function {master} {
    if {[regexp {^(.+?)x(p?[0-9]+)} $master -> function]} {
        return $function
    }
    return $master
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# Box of the other pins on the nets of a cell, from the centres of their cells and ports.
proc joined_box {inst} {
    set xs {}
    set ys {}
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set box [[$other getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
}

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    return [expr {$dx + $dy}]
}

# The free spare of a function nearest a box, but those already taken, as {spare distance}.
proc nearest_spare {function box taken} {
    set best {}
    foreach spare $::free_spares {
        if {$spare in $taken || [cell_function [[$spare getMaster] getName]] ne $function} continue
        set spare_box [$spare getBBox]
        set distance [box_distance $box [expr {([$spare_box xMin] + [$spare_box xMax]) / 2}] \
            [expr {([$spare_box yMin] + [$spare_box yMax]) / 2}]]
        if {![llength $best] || $distance < [lindex $best 1]} {
            set best [list $spare $distance]
        }
    }
    return $best
}

proc rewire_spare {spare pins} {
    $spare setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$spare findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            dict set ::touched [[$iterm getNet] getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set ::touched [$net getName] 1
    }
    $spare setDoNotTouch 1
    set ::free_spares [lsearch -all -inline -not -exact $::free_spares $spare]
    lappend ::rewired_spares [$spare getName]
}

# Each step of a form is a spare's function, the signals on its inputs in the order of spare_inputs, and the signal
# on its output Y. A, B and Y are the gate's own pins; other names are nets between the steps.
set spare_inputs {NAND2 {A B} NOR2 {A B} INV {A} AOI22 {A1 A2 B1 B2}}
set spare_forms {
    AND2  {{NAND2 {A B} inner1} {INV {inner1} Y}}
    OR2   {{NOR2 {A B} inner1} {INV {inner1} Y}}
    XOR2  {{INV {A} inner1} {INV {B} inner2} {AOI22 {A B inner1 inner2} Y}}
    XNOR2 {{INV {A} inner1} {INV {B} inner2} {AOI22 {A inner2 inner1 B} Y}}
}

set free_spares {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_tie $name] && ![[$inst getMaster] isSequential]} {
        lappend free_spares $inst
    }
}
set reach [ord::microns_to_dbu $eco_spare_reach]
set rewired_spares {}
set inner_serial 0
foreach inst $new_cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set function [cell_function $master]
    set box [joined_box $inst]
    set connections {}
    foreach iterm [signal_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![llength $box]} continue

    # Same function
    set best [nearest_spare $function $box {}]
    if {[llength $best] && [lindex $best 1] <= $reach} {
        lassign $best spare distance
        odb::dbInst_destroy $inst
        rewire_spare $spare $connections
        puts [format "eco: %s (%s) is spare %s, %.1f um from its pins" $name $master [$spare getName] \
            [ord::dbu_to_microns $distance]]
        continue
    }

    # Built from spares
    set steps {}
    if {[dict exists $spare_forms $function]} {
        set taken {}
        foreach step [dict get $spare_forms $function] {
            set found [nearest_spare [lindex $step 0] $box $taken]
            if {![llength $found] || [lindex $found 1] > $reach} {
                set steps {}
                break
            }
            lappend taken [lindex $found 0]
            lappend steps [concat $step $found]
        }
    }
    if {[llength $steps] && [dict size $connections] == 3} {
        odb::dbInst_destroy $inst
        set nets $connections
        set used {}
        foreach step $steps {
            lassign $step step_function inputs output spare distance
            set pins {}
            foreach pin [dict get $spare_inputs $step_function] signal $inputs {
                if {![dict exists $nets $signal]} {
                    dict set nets $signal [eco_net eco_spare_net_[incr inner_serial]]
                }
                lappend pins $pin [dict get $nets $signal]
            }
            if {![dict exists $nets $output]} {
                dict set nets $output [eco_net eco_spare_net_[incr inner_serial]]
            }
            lappend pins Y [dict get $nets $output]
            rewire_spare $spare $pins
            lappend used [format "%s %.1f um" [$spare getName] [ord::dbu_to_microns $distance]]
        }
        puts "eco: $name ($master) is built from spares [join $used {, }]"
        continue
    }

    if {[llength $best]} {
        puts [format "eco: %s (%s) is a new cell, the nearest spare of its function %s lies %.1f um from its pins" \
            $name $master [[lindex $best 0] getName] [ord::dbu_to_microns [lindex $best 1]]]
    } else {
        puts "eco: $name ($master) is a new cell, no spare of its function in reach"
    }
}
puts "eco: [llength $rewired_spares] spare cells rewired, [llength $free_spares] left"

# Nets that the patch left without pins go.
foreach name [dict keys $touched] {
    set net [$block_db findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# PLACE THE CHANGE
detailed_placement
global_route -end_incremental

# REPAIR OF THE CHANGE
# Only paths through the patch are repaired. A repair of the whole block would also pad scan hops and resize paths
# far from the change, whose slack belongs to the frozen layout, so every other endpoint is cut from the check that
# is being repaired for that step.
proc nets_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc endpoints {} {
    set pins [all_registers -data_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return [concat $pins [all_outputs]]
}

proc other_endpoints {patch_pins} {
    set others {}
    foreach pin [endpoints] {
        if {$pin ni $patch_pins} {
            lappend others $pin
        }
    }
    return $others
}

# Setup: endpoints behind the patch's cells. Hold: data inputs of registers and blocks on the nets it touched.
set new_outputs {}
foreach inst [$block_db getInsts] {
    if {[dict exists $frozen [$inst getName]] && [$inst getName] ni $rewired_spares} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend new_outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
set setup_pins [get_fanout -from $new_outputs -endpoints_only]
set hold_pins {}
foreach name [dict keys $touched] {
    set net [$block_db findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] in {CLK SE}} continue
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            lappend hold_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
puts "eco: [llength $setup_pins] endpoints behind the patch, [llength $hold_pins] on its nets"

# Nets that the patch did not touch are held as they are during the repair, and so are the clock leaves and the
# scan enable that new flops joined: their trees belong to the frozen layout.
set held_nets {}
foreach net [$block_db getNets] {
    set name [$net getName]
    if {(![dict exists $touched $name] || [dict exists $shared $name]) && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

estimate_parasitics -global_routing

# Nets that break a slew or load limit are repaired as well, such as those into a block whose new view loads a pin
# that was open before.
tee -variable limits {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $limits \n] {
    set pin [lindex $line 0]
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} continue
    set inst [$block_db findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 0
        dict set touched [[$iterm getNet] getName] 1
    }
}

report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $build/reports/7_eco.patched.setup.rpt
set before_repair [nets_pins]
global_route -start_incremental
repair_design {*}[router_options repair_design]
set others [other_endpoints $setup_pins]
set_false_path -setup -to $others
repair_timing -setup -setup_margin $setup_margin
unset_path_exceptions -setup -to $others
set others [other_endpoints $hold_pins]
set_false_path -hold -to $others
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $others
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
global_route -end_incremental
dict for {name pins} [nets_pins] {
    if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $pins} {
        dict set touched $name 1
    }
}

# Cells that the repair added take the patch's prefix, so that the frozen layout's checks can tell them apart.
set repair_serial 0
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name] && ![string match eco_* $name] && ![[$inst getMaster] isSequential]} {
        $inst rename eco_repair_[incr repair_serial]
    }
}

# COUNT THE CHANGE
set added 0
set moved 0
set resized 0
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
        lassign [dict get $frozen $name] location status master
        if {[$inst getLocation] ne $location} {
            incr moved
        }
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
        }
        $inst setPlacementStatus $status
    } else {
        incr added
    }
}
puts "eco: $added cells added, $moved moved, $resized resized, [llength $removed] removed,\
    [llength $rewired_spares] spares rewired in place, [dict size $touched] nets touched"
if {$added + $moved > $eco_cell_limit} {
    check_failed "eco: $added cells added and $moved moved, above the limit of $eco_cell_limit"
}

# ROUTE THE CHANGE
foreach name [dict keys $touched] {
    set net [$block_db findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_connect
file delete -force $build/reports/7_eco.drc.rpt
guard_macro_pins
detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/7_eco.drc.rpt
global_connect
release_macro_pins
detailed_route -check_only -output_drc $build/reports/7_eco.drc.rpt
set ::route_violations [detailed_route_num_drvs]
check_antennas -report_file $build/reports/7_eco.antenna.rpt

# FILL AND EXTRACT
filler_placement $filler_masters
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
report_stage 7_eco
save_stage 7_eco
