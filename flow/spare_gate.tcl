# Every register must have a spare group of its own clock within SPARE_REACH, and every hclk
# register must stand in the hclk region, before the chains and the clock tree are built on this
# placement. Distances are Manhattan, between cell centres.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

proc gate_clock {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc gate_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# HCLK REGION
set region [$block findRegion hclk_registers]
if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    utl::error FLW 976 "No hclk register region with one box."
}
set zone [lindex [$region getBoundaries] 0]

# REGISTERS AND GROUPS
set groups [dict create core_clk {} hclk {}]
set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [gate_clock [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk hclk}} {
        utl::error FLW 977 "Register [$inst getName] has no clock port behind it."
    }
    if {[string match eco_spare_*_flop_* [$inst getName]]} {
        dict lappend groups $clock [gate_centre $inst]
    } else {
        lappend registers [list $inst $clock]
    }
}

# REACH
set worst [dict create core_clk {0 ""} hclk {0 ""}]
set outside {}
foreach item $registers {
    lassign $item inst clock
    lassign [gate_centre $inst] x y
    set nearest inf
    foreach place [dict get $groups $clock] {
        set nearest [expr {min($nearest, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
    }
    if {$nearest > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $nearest [format "%s (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    }
    if {$clock eq "hclk" && ($x < [$zone xMin] || $x > [$zone xMax] || $y < [$zone yMin] || $y > [$zone yMax])} {
        lappend outside [$inst getName]
    }
}
set faults {}
foreach clock {core_clk hclk} {
    lassign [dict get $worst $clock] distance name
    utl::info FLW 978 [format "%s: %d spare groups, farthest register %.1f um from one, %s." $clock \
        [llength [dict get $groups $clock]] [expr {$distance / double($dbu)}] $name]
    if {$distance > $reach} {
        lappend faults [format "%s register %s is %.1f um from a %s spare group" $clock $name [expr {$distance / double($dbu)}] $clock]
    }
}
if {[llength $outside] > 0} {
    lappend faults "[llength $outside] hclk registers outside the hclk region ([lrange $outside 0 2])"
}
if {[llength $faults] > 0} {
    utl::error FLW 979 "Spare gate at $::env(SPARE_REACH) um: [join $faults {; }]."
}
