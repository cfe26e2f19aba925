set flow_dir [file dirname [info script]]
source $flow_dir/clusters.tcl

# The spare registers are loads of the clock, reset and scan enable nets, which the scripts below
# choose and rebuild, so they are open to changes here alone.
set spare_flops [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] eco_spare_*_flop_*]
foreach name $spare_flops {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

source $flow_dir/gate_groups.tcl
source $flow_dir/spare_domains.tcl
source $flow_dir/spare_gate.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/ties.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/port_buffers.tcl
source $flow_dir/port_trees.tcl
source $flow_dir/hclk_group.tcl
utl::info FLW 956 "[join_hclk_region] buffers of the hclk registers join their region."

foreach name $spare_flops {
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
