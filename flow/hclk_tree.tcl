# HCLK TREE
# hclk's tree is built in a run of its own, taken through the clock rail step and fixed in place
# before core_clk's tree is built, so that core_clk's cells and their legalization cannot move it.
# Its window is checked after each step.
set flow_dir [file dirname [info script]]
source $flow_dir/clusters.tcl
source $flow_dir/clock_window.tcl
source $flow_dir/hclk_group.tcl
set block [ord::get_db_block]

set arguments $::env(CTS_ARGS)
set index [lsearch -exact $arguments -clk_nets]
if {$index < 0} {
    utl::error FLW 843 "CTS_ARGS names no -clk_nets, so the flow's builder run would build hclk again."
}
clock_tree_synthesis {*}[lreplace $arguments [expr {$index + 1}] [expr {$index + 1}] hclk]
set joined [join_hclk_region]
detailed_placement
utl::info FLW 844 "$joined cells of the hclk tree joined the hclk region."

# Latency is read with propagated clocks, which the constraints set once a tree is built, and
# core_clk's tree is built with ideal clocks again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $flow_dir/corners.tcl
check_clock_window hclk "its tree" upper

# TRUNK RULE
# The rail step splits a trunk cell's net with its rule, so hclk's trunks take it first.
proc hclk_tree_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set trunks {}
    set front [list [[$block findBTerm hclk] getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            set trunk 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]} {
                    continue
                }
                set trunk 1
                lappend cells $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
            if {$trunk} {
                lappend trunks $net
            }
        }
        set front $next
    }
    return [list $cells $trunks]
}

source $::env(CLOCK_TRUNK_RULE)
lassign [hclk_tree_cells] cells trunks
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_routing_layers -signal Metal2-Metal5 -clock [join $clock_trunk_layers -]
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}

# RAIL STEP
# Legalizing the region's members puts the leaf inverters that the builder placed outside it on
# the region's edge row, where 13 of them met on one rail and set both drop peaks of the first
# gated layout, so hclk's cells count as strong from HCLK_RAIL_POWER (uW) up.
set ::rail_clocks hclk
set saved_rail_power $::env(CLOCK_RAIL_POWER)
set ::env(CLOCK_RAIL_POWER) $::env(HCLK_RAIL_POWER)
source $flow_dir/clock_rails.tcl
set ::env(CLOCK_RAIL_POWER) $saved_rail_power
check_clock_window hclk "the clock rail step" upper

# FIXED
# Cells that the rail step made serve hclk registers alone join the region before they are fixed.
set joined [join_hclk_region]
detailed_placement
lassign [hclk_tree_cells] cells trunks
foreach inst $cells {
    $inst setPlacementStatus FIRM
}
utl::info FLW 845 "[llength $cells] hclk tree cells fixed in place ($joined more joined the hclk region), [llength $trunks] trunk nets."

set ::clock_tree_built 0
unset_propagated_clock [all_clocks]
source $::env(FLOW_SDC)
