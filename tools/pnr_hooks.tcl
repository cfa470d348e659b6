# Options of laypnr's own for the flow's steps. scan_en is held by case analysis in the functional SDC, and
# repair_design leaves such a port's net unbuffered unless it gets -case_ports.
proc router_options {step} {
    switch $step {
        repair_design {
            return {-case_ports}
        }
        clock_tree {
            return [list -max_skew $::clock_max_skew]
        }
        repair_hold {
            # With hold_padding 0, hold repair buffers only the ends under the margin and pads none that meet it.
            if {[info exists ::hold_padding] && !$::hold_padding} {
                return {-hold_missed_only}
            }
        }
    }
    return {}
}

# Repair of setup, hold and limits on extracted wires, with routing and extraction after each round.
proc repair_routed_design {} {
    global platform build setup_margin hold_margin route_iterations
    set hold_args [router_options repair_hold]
    if {[llength $hold_args]} {
        set hold_args [list -hold_args $hold_args]
    }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_args \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -droute_end_iter $route_iterations -output_drc $build/reports/5_2_route.drc.rpt]
}
