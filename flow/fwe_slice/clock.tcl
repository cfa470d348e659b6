clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    {*}[router_options clock_tree]

# SPARE FLOPS
source $flow_root/flow/lib/spares.tcl
hold_spare_flops
