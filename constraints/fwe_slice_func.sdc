# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The layout flow sets SDC_SCAN_ENABLE_FREE and times scan_en as well, so that its port is buffered and the hold of
# the scan enable and chain paths is repaired with the rest. Sign-off holds it low in this mode and times it in shift.
if {[info exists ::env(SDC_SCAN_ENABLE_FREE)]} {
    # scan_en changes only between shift and capture, under the 10 ns shift clock, where sign-off's shift mode
    # times it. The flow therefore gives its paths eight core cycles for setup and keeps hold at the launch edge.
    set_multicycle_path -setup 8 -from [get_ports scan_en]
    set_multicycle_path -hold 7 -from [get_ports scan_en]
} else {
    # scan enable held low, so every scan flop captures its functional input
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs ship a typical view only, so their arcs carry 10% either way in place of a slow and fast view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT DRIVE AND LOAD
# The slice's timing views are written with SDC_NO_PORT_DRIVERS set, because a view counts the port driver into
# every arc and the top would then see it twice.
if {![info exists ::env(SDC_NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Each port's budget is its longest channel among the four copies in flat timing at SS, plus 30 ps of clock offset
# between the top's registers and the slice's flops, rounded up to 10 ps. Its minimum is its shortest channel at FF
# less the 30 ps, rounded down to 10 ps, so that the slice's own hold check holds the offset. An input's channel runs
# from the top register's clock pin to the first cell in the slice, an output's from the last cell in the slice to the
# top register, its setup or hold time included. The timer requires an output to arrive no earlier than minus its
# -min delay, so an output's minimum is the channel less the offset with its sign kept (-40 for a wake channel of
# -2 ps). The budgets come from the channels of release 1.3's revisions A, B and B in metal alone, raised and the
# minimums lowered, never the other way, where the channels of 1238964's top need it (op_valid, op_data, op_waiter,
# op_credit, op_cond, op_set, wk_valid, wk_reason, wk_credit, st_flags, st_clear and rst_n); doc/integration.rst
# derives every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Synthesis and the layout flow set SDC_FLOW_BUDGETS and keep the budgets that release 1.3's layouts were closed
# with (300 ps in, 250 ps out, no minimum), so that those layouts are built again byte for byte.
if {[info exists ::env(SDC_FLOW_BUDGETS)]} {
    set inputs [get_ports -filter "direction == input" {rst_n op_* wk_* st_*}]
    set outputs [get_ports -filter "direction == output" {op_* wk_* st_*}]
    set_input_delay {*}$core -max 300 $inputs
    set_input_delay {*}$core -min 0 $inputs
    set_output_delay {*}$core -max 250 $outputs
    set_output_delay {*}$core -min 0 $outputs
} else {
    proc set_port_budget {reference patterns delay minimum} {
        set inputs [get_ports -filter "direction == input" $patterns]
        set outputs [get_ports -filter "direction == output" $patterns]
        if {[llength $inputs]} {
            set_input_delay {*}$reference -max $delay $inputs
            set_input_delay {*}$reference -min $minimum $inputs
        }
        if {[llength $outputs]} {
            set_output_delay {*}$reference -max $delay $outputs
            set_output_delay {*}$reference -min $minimum $outputs
        }
    }

    # ops
    set_port_budget $core {op_valid} 400 30
    set_port_budget $core {op_kind[*]} 310 20
    set_port_budget $core {op_set[*]} 570 10
    set_port_budget $core {op_tag[*]} 620 20
    set_port_budget $core {op_offset[*]} 580 20
    set_port_budget $core {op_data[*]} 740 10
    set_port_budget $core {op_mask[*]} 570 10
    set_port_budget $core {op_cond[*]} 280 10
    set_port_budget $core {op_waiter[*]} 280 10
    set_port_budget $core {op_credit} 690 0

    # wakes
    set_port_budget $core {wk_valid} 440 -20
    set_port_budget $core {wk_waiter[*]} 430 -40
    set_port_budget $core {wk_reason[*]} 390 -40
    set_port_budget $core {wk_seq[*]} 380 -40
    set_port_budget $core {wk_credit} 460 20

    # status and reset
    set_port_budget $core {st_flags[*]} 620 0
    set_port_budget $core {st_clear[*]} 630 10
    set_port_budget $core {rst_n} 210 10
}

# scan
# Scan ports keep 30% of the period in this mode as in shift, so the chain ends are timed, not left unconstrained.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 353 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 353 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
