# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name csr_clk -period 5000 [get_ports csr_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan enable held low, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# store notify
set_port_budget $core {sn_*} 470

# registration
set_port_budget $core {wr_*} 530

# flag store
set_port_budget $core {fs_*} 470

# wake lanes
set_port_budget $core {wk0_* wk1_*} 590

# register port
set_port_budget $register {csr_req csr_write csr_addr[*] csr_wdata[*] csr_ack csr_rdata[*]} 2000

# scan
# Scan ports keep 30% of their clock's period in this mode as in shift, so the chain ends are timed, not left
# unconstrained. Chain 19 is the register port's own chain and runs on csr_clk.
set core_chains {scan_en}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core $core_chains 353
set_port_budget $register {scan_in[19] scan_out[19]} 1500

# RESETS
# rst_n and csr_rst_n are asynchronous and feed only their synchronizers in both domains. Each is bounded to one core
# period, so an edge reaches every first stage within a cycle and the 15 ns minimum reset covers both synchronizers.
# Hold is left to the synchronizers. The input delays of 0 only give the timer a start point for the bound.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports csr_rst_n]
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# CLOCK CROSSINGS
# clk and csr_clk are asynchronous and meet only in the register port's four-phase handshake and its resets. Request
# fields load only when a request is taken, never at a reset, and stay until the clk half has acknowledged it or
# been reset. The response stays until the next request. Each is read only behind the other side's level, two
# synchronizer stages on. Paths between the domains are bounded to one core period without clock latency, which
# keeps every held bit ahead of the level that qualifies it. Hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks csr_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks csr_clk]
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
