# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan_en is left free, so that the chain paths, the capture paths and scan_en itself, to every scan flop and clock
# gate, are all timed at the shift clock.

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
# every port at 30% of the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set inputs [get_ports -filter "direction == input" {rst_n op_* wk_* st_* scan_en scan_in[*]}]
set outputs [get_ports -filter "direction == output" {op_* wk_* st_* scan_out[*]}]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0 $outputs
