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
# The far slices sit about 300 um of channel from the top's op and wake registers. Repeated every 100 um on M4 and
# M5, that route takes about 180 ps at SS (three stages of 41 ps buffer and 19 ps wire). Inputs: the top register's
# clock-to-output of 69 ps (SDFHx1 LVT) plus the route, 5% late derate and 30 ps of clock spread between the two
# levels' port registers come to 291 ps, set as 300. Outputs: the route plus the top register's setup of 27 ps, with
# the same derate and spread, come to 247 ps, set as 250. Every slice input is registered in its first stage and every
# output comes from a register, so the slice itself needs little of what is left.
# Release 1.1's own top does not keep to this estimate. Measured in flat timing at SS (make channel-budgets), its
# channels reach 645 ps in (op_data) and 660 ps out (op_credit). On 13 of the 17 ports the channel is longer than the
# budget set here, and op_kind keeps 4 ps of the 30 ps spread, so on those 14 ports the slice's own sign-off does not
# cover its channel. Flat timing of the top with its slices holds them. doc/integration.rst lists every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ops, wakes, credits and status
set inputs [get_ports -filter "direction == input" {rst_n op_* wk_* st_*}]
set outputs [get_ports -filter "direction == output" {op_* wk_* st_*}]
set_input_delay {*}$core -max 300 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 250 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan
# Scan ports keep 30% of the period in this mode as in shift, so the chain ends are timed, not left unconstrained.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 353 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 353 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
