# REGISTERS OF ONE ENABLE
# Global placement puts each register beside its logic, so the registers behind gates on one enable
# lie about 140 um apart and the tree stage could give a gate only three of them within its span.
# The registers of each pool of gates on one enable are split by place into groups of
# GATE_GROUP_SIZE, a group wider than GATE_GROUP_SPAN (half perimeter) is drawn towards its centre
# until it fits, and each group takes one of the pool's gates, or a copy, before legalization.
# Registers in a region keep their places.
set block [ord::get_db_block]
set group_span [expr {$::env(GATE_GROUP_SPAN) * [$block getDefUnits]}]

# A group with registers on both sides of an SRAM has its centre on the macro, where drawing it
# in would stack registers that legalization then throws to either side. Such a group keeps its
# places, and the tree stage splits it by place.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc on_macro {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set pools [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        dict lappend pools [lmap pin {GATE SCE CLK} {[[$inst findITerm $pin] getNet] getName}] $inst
    }
}

set moved 0
set straddling 0
set groups_made 0
set gates_before 0
set copies 0
set removed 0
dict for {key gates} $pools {
    set items {}
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend items [list {*}[[$iterm getInst] getLocation] $iterm]
            }
        }
    }
    set groups {}
    foreach group [even_split $items $::env(GATE_GROUP_SIZE)] {
        set xs [lmap item $group {lindex $item 0}]
        set ys [lmap item $group {lindex $item 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lassign [centre_of $group] cx cy
        if {$extent > $group_span && [on_macro $cx $cy $macro_boxes]} {
            incr straddling
        } elseif {$extent > $group_span} {
            set scale [expr {double($group_span) / $extent}]
            set drawn {}
            foreach item $group {
                lassign $item x y iterm
                set inst [$iterm getInst]
                if {[$inst getGroup] eq "NULL" && ![$inst isFixed]} {
                    set x [expr {round($cx + ($x - $cx) * $scale)}]
                    set y [expr {round($cy + ($y - $cy) * $scale)}]
                    $inst setLocation $x $y
                    incr moved
                }
                lappend drawn [list $x $y $iterm]
            }
            set group $drawn
        }
        lappend groups $group
    }
    incr gates_before [llength $gates]
    lassign [share_out_gates $gates $groups] made added dropped
    incr groups_made $made
    incr copies $added
    incr removed $dropped
}
utl::info FLW 836 "Registers behind one enable: $gates_before gates shared out over $groups_made groups within $::env(GATE_GROUP_SPAN) um ($copies copies, $removed removed), $moved registers moved, $straddling groups across a macro left as placed."
