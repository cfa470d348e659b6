lassign $argv level out_dir sdc threads
set sources [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
# LVT is named first so that it gives the flops. SLVT is left out to keep its share at zero.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib*]
    }
}
foreach macro [dict get {
    fwe_slice {fakeregfile_128x64 fakeram_256x128}
    fwe_top {fakeregfile_128x64 fakeram_256x64}
} $level] {
    read_liberty $lib_dir/$macro.lib
}

# Flops with no scan twin (DFFHQx4, DFFLQx4 with Q, DFFASRHQNx1 with an asynchronous reset) would block the scan
# swap after the floorplan. RVT flops are barred so that every register is LVT.
set_dont_use {*DFFHQx4_* *DFFLQx4_* *DFFASRHQNx1_* *DFFHQNx*_ASAP7_75t_R *DFFLQNx*_ASAP7_75t_R *SDF*_ASAP7_75t_R}

# DESIGN
# SYNTH_PARAMETERS (NAME=VALUE words) sets top parameters for trial builds, such as the ingress depth before it is
# chosen. The top reads the slice as a black box, since the slice is hardened on its own.
set options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend options -parameter $parameter
    }
}
if {$level eq "fwe_top"} {
    lappend options -blackbox fwe_slice
}
read_rtl -top $level {*}$options {*}$sources

# Registers keep their RTL names and polarity, so sign-off can pair them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $level
# Synthesis keeps the port budgets that the released layouts were closed with, as the layout flow does.
set ::env(SDC_FLOW_BUDGETS) 1
read_sdc -read_dir /opt/signoff $sdc

# The instantiated clock gates stay, also one whose enable synthesis could prove constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/synth.v

report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_memories > $out_dir/memories.rpt
