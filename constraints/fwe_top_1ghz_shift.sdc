# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc set_port_budget {reference patterns delay} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
}

set core [at_mean_arrival clk]
set register [at_mean_arrival csr_clk]

# every port at 30% of the shift period
set_port_budget $core {sn_* wr_* fs_* wk0_* wk1_*} 3000
set_port_budget $register {csr_req csr_write csr_addr[*] csr_wdata[*] csr_ack csr_rdata[*]} 3000

# scan
# Chain 19 is the register port's own chain and runs on csr_clk.
set core_chains {scan_en}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core $core_chains 3000
set_port_budget $register {scan_in[19] scan_out[19]} 3000

# RESETS
# rst_n and csr_rst_n are asynchronous and feed only their synchronizers in both domains. They keep the functional
# bound of one core period, since the wiring is the same in both modes. Hold is left to the synchronizers. The input
# delays of 0 only give the timer a start point for the bound.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports csr_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# CLOCK CROSSINGS
# clk and csr_clk stay asynchronous in shift, and no chain mixes them. The functional paths between the domains keep
# their bound of one core period without clock latency. Hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]

# scan_en is budgeted against clk and also reaches the register port's chain on csr_clk. The tester changes it at
# most once a shift cycle, so that crossing is bounded by one shift period, port budget included.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks csr_clk]
