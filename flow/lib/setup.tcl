set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set block $::env(FLOW_BLOCK)
set build $::env(FLOW_DIR)
set platform $::env(FLOW_PLATFORM)
file mkdir $build/reports

set_thread_count $::env(FLOW_THREADS)

# ROUTER HOOKS
# Options and steps that only the router in use offers come from its hook file, which defines router_options and
# repair_routed_design. Without one, the steps run with OpenROAD's options alone and routed timing is not repaired.
proc router_options {step} {
    return {}
}
proc repair_routed_design {} {
    puts "no repair on extracted wires: the router gives no hook for it"
}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# KIT
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_names {R L SL}
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}

# Corners by the kit's process names. A session reads both working corners; the views of a block are written
# one corner a session.
set corner_process {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]

proc read_libraries {} {
    global platform vt_names macro_masters corners corner_process
    define_corners {*}$corners
    foreach corner $corners {
        set process [dict get $corner_process $corner]
        foreach vt $vt_names {
            foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2*.lib*]] {
                # A later copy of the fast SIMPLE library repeats cells of the first.
                if {[string match *_250407.* $file]} continue
                read_liberty -corner $corner $file
            }
        }

        # The kit ships a typical view only, so every corner reads it; the SDC derates its arcs.
        foreach master $macro_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$master.lib
        }

        foreach view [block_views] {
            read_liberty -corner $corner [dict get $view $corner]
        }
    }
}

proc read_physical {} {
    global platform tech_lef vt_names macro_masters
    read_lef $tech_lef
    foreach vt $vt_names {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    foreach view [block_views] {
        read_lef [dict get $view lef]
    }
}

# Hardened blocks below this level, from FLOW_BLOCK_VIEWS as the LEF beside its Liberty views NAME_CORNER.lib.
proc block_views {} {
    set views {}
    if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
        foreach lef [lsearch -all -inline $::env(FLOW_BLOCK_VIEWS) *.lef] {
            set view [dict create lef $lef]
            foreach corner {slow typical fast} {
                dict set view $corner "[file rootname $lef]_$corner.lib"
            }
            lappend views $view
        }
    }
    return $views
}

# Every SDC line that matches nothing is kept for the checks of the placement stage. The layout keeps the port
# budgets that its released layouts were closed with (SDC_FLOW_BUDGETS), while sign-off and the hand-off views read
# the measured ones.
proc read_constraints {} {
    global platform
    set ::env(SDC_SCAN_ENABLE_FREE) 1
    set ::env(SDC_FLOW_BUDGETS) 1
    tee -variable log [list read_sdc $::env(FLOW_SDC)]
    set ::sdc_faults [lsearch -all -inline -regexp [split $log \n] {not found|does nothing}]
    source $platform/setRC.tcl
}

# SETUP REPAIR
# A grade's settings may have setup repair swap threshold flavours alone first, which costs no area, and recover area
# on paths with slack after it.
proc repair_setup {} {
    global setup_margin
    if {[info exists ::vt_swap_first] && $::vt_swap_first} {
        repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
    }
    repair_timing -setup -setup_margin $setup_margin
    if {[info exists ::area_recovery_pct]} {
        repair_timing -recover_power $::area_recovery_pct -setup_margin $setup_margin
    }
}

# STAGES
proc load_stage {stage} {
    global build
    read_libraries
    read_db $build/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}

# One line of figures a stage, which make and the run records read.
proc report_stage {stage} {
    global build
    set report $build/reports/$stage
    report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 20 -digits 1 > $report.hold.rpt
    report_tns -digits 1 > $report.tns.rpt
    report_design_area > $report.area.rpt

    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set figures [dict create stage $stage \
        wns_ns [format %.3f [expr {[worst_slack -max -corner slow] / 1000.0}]] \
        tns_ns [format %.3f [expr {[total_negative_slack -max -corner slow] / 1000.0}]] \
        hold_ns [format %.3f [expr {[worst_slack -min -corner fast] / 1000.0}]] \
        cells $cells \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        core_area_um2 [format %.1f $core_area] \
        utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]]
    if {[info exists ::route_violations]} {
        dict set figures route_violations $::route_violations
    }
    set out [open $report.figures w]
    dict for {key value} $figures { puts $out "$key $value" }
    close $out
    puts "FIGURES $figures"
}
