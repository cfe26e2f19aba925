set flow_dir [file dirname [info script]]
source $flow_dir/clusters.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/ties.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/port_buffers.tcl
