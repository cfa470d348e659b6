lassign $argv top out_dir threads
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_*.lib*]
}

# DESIGN
# Registers keep their names and polarity, so that the proof pairs them one to one with the reference.
read_rtl -top $top -undefined fixed {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

# SYNTHESIS
# The words file is the design as read, with its flip-flops under their netlist names: the reference of a paired proof.
synthesize -effort low -stages $out_dir/stages -words $out_dir/words.v
write_netlist $out_dir/netlist.v
