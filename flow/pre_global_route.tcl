# LAYERS
# Metal2 and Metal3 keep a reserve for the pins, smaller than the 0.65 and 0.5 that serve on other
# blocks. With those, global routing overflowed where the west leg's wires enter the strip and
# where the crossbar meets the pin edge of image banks 0 and 1, while detailed routing closed in a
# few passes. Clock trunks keep to the layers of the trunk rule.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}

# HCLK REGION MEMBERS
# Cells that each repair of this stage puts on nets of the hclk registers join their region before
# the legalization that follows the repair.
source [file join [file dirname [info script]] hclk_group.tcl]
foreach repair {repair_design_helper repair_timing_helper} {
    if {[info commands ::${repair}_flow] eq ""} {
        rename ::$repair ::${repair}_flow
        proc ::$repair {args} [format {
            %s_flow {*}$args
            utl::info FLW 959 "[join_hclk_region] repair cells of the hclk registers join their region."
        } $repair]
    }
}
