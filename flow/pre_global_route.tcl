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
