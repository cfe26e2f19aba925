# TRUNK LAYERS
# Global routing keeps a clock net to the clock layers only when it reaches no register or macro
# clock pin, so nets into clock gates, and short nets between neighbouring buffers, were routed on
# Metal2 and Metal3. set_net_routing binds every net of the trunk rule to the rule's own layers
# in both routers and in repair, ways into pins aside. Each session of the flow that routes or
# repairs sets it again, rather than trust the database to keep it.
set rule_file [open $::env(CLOCK_TRUNK_RULE)]
regexp -line {^set clock_trunk_layers \{(.*)\}$} [read $rule_file] -> trunk_layers
close $rule_file
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
if {[llength $trunk_nets] > 0} {
    set_net_routing -layers [lindex $trunk_layers 0]-[lindex $trunk_layers end] [get_nets $trunk_nets]
}
utl::info FLW 906 "[llength $trunk_nets] clock trunk nets kept to $trunk_layers in routing."
