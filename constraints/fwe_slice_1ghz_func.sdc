# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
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
# The slice has no transport register on its op, credit and wake paths, so a budget is the longest channel path of
# its port among the four copies plus the 30 ps of clock offset between the top's registers and the slice's flops
# that the clock report allows, rounded up to 10 ps, and never less than the budget that the port had before. An
# input's channel runs from the top register's clock pin to the first cell in the slice, an output's from the last
# cell in the slice to the top register, its setup included. The channels are the grade's own, measured in flat timing
# at SS on release 1.4's top (revision A and revision B in metal alone, the worst of the two), which raised op_kind,
# op_offset, op_cond, wk_waiter, wk_reason, wk_seq and rst_n. The other ports keep the budgets derived from the
# 850 MHz top, which leave more room. op_mask has 500 ps, which leaves the spare decode behind the pins about 145 ps.
# Each minimum is the port's shortest channel at FF on the grade's top as placed again with its decode set (1c14203)
# less the 30 ps offset, rounded down to 10 ps, with an output's sign kept as the timer requires (-40 for a channel of
# -2 ps). On the mended top (7084c80) wk_valid rose to 380 ps, and the minimums of op_offset, wk_reason, wk_seq and
# st_flags fell by 10 ps. doc/integration.rst derives every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Synthesis and the layout flow set SDC_FLOW_BUDGETS and keep the budgets that release 1.2's layouts were closed
# with (the last argument where one is given, op_mask with op_data at 680 ps, no minimum), so that those layouts are
# built again byte for byte.
proc set_port_budget {reference patterns delay {minimum 0} {closed_with {}}} {
    if {[info exists ::env(SDC_FLOW_BUDGETS)]} {
        set minimum 0
        if {$closed_with ne ""} { set delay $closed_with }
    }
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
set_port_budget $core {op_valid} 440 20
set_port_budget $core {op_kind[*]} 420 20 330
set_port_budget $core {op_set[*]} 530 20
set_port_budget $core {op_tag[*]} 600 10
set_port_budget $core {op_offset[*]} 570 20 550
if {[info exists ::env(SDC_FLOW_BUDGETS)]} {
    set_port_budget $core {op_data[*] op_mask[*]} 680
} else {
    set_port_budget $core {op_data[*]} 680 10
    set_port_budget $core {op_mask[*]} 500 10
}
set_port_budget $core {op_cond[*]} 280 10 260
set_port_budget $core {op_waiter[*]} 280 10
set_port_budget $core {op_credit} 690 0

# wakes
set_port_budget $core {wk_valid} 380 -20 360
set_port_budget $core {wk_waiter[*]} 440 -40 430
set_port_budget $core {wk_reason[*]} 400 -40 380
set_port_budget $core {wk_seq[*]} 420 -40 390
set_port_budget $core {wk_credit} 460 20

# status and reset
set_port_budget $core {st_flags[*]} 610 -30
set_port_budget $core {st_clear[*]} 620 10
set_port_budget $core {rst_n} 210 20 190

# scan
# In this mode the chain ends keep the top's 30% of the period at its scan ports, plus the channel to the far slices
# and the clock offset. scan_en keeps 30% alone, since sign-off holds it low here and times it in shift.
set_port_budget $core {scan_en} 300
set_port_budget $core {scan_in[*] scan_out[*]} 520
