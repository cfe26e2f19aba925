set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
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
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# REGISTERS AND GROUPS
set registers [dict create core_clk {} hclk {}]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^eco_spare_(\d+)_flop_} [$inst getName] -> group]} {
        dict set groups $inst [centre $inst]
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk hclk}} {
        utl::error FLW 946 "Register [$inst getName] has no clock port behind it."
    }
    dict lappend registers $clock [centre $inst]
}

# HCLK GROUPS
# A group that is the nearest to some hclk register moves to hclk, those nearest to the most such
# registers first, as long as every core_clk register around it keeps a core_clk group within the
# reach less 20 um, which detailed placement and repair may take up.
set served [dict create]
foreach place [dict get $registers hclk] {
    set nearest ""
    set best inf
    dict for {inst group_place} $groups {
        if {[set gap [distance $place $group_place]] < $best} {
            set best $gap
            set nearest $inst
        }
    }
    dict incr served $nearest
}
set hclk_groups {}
foreach {candidate count} [lsort -stride 2 -index 1 -integer -decreasing $served] {
    set candidate_place [dict get $groups $candidate]
    set keeps 1
    foreach place [dict get $registers core_clk] {
        if {[distance $place $candidate_place] > $reach + 50 * $dbu} {
            continue
        }
        set best inf
        dict for {inst group_place} $groups {
            if {$inst ne $candidate && $inst ni $hclk_groups} {
                set best [expr {min($best, [distance $place $group_place])}]
            }
        }
        if {$best > $reach - 20 * $dbu} {
            set keeps 0
            break
        }
    }
    if {$keeps} {
        lappend hclk_groups $candidate
    }
}

# The spare registers of those groups take hclk and the AHB reset.
set hclk [[$block findBTerm hclk] getNet]
set ahb_reset [[$block findBTerm ahb_hresetn] getNet]
foreach inst $hclk_groups {
    foreach {pin net} [list CLK $hclk RESET_B $ahb_reset] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}
utl::info FLW 947 "[llength $hclk_groups] of [dict size $groups] spare registers moved to hclk, for\
    [llength [dict get $registers hclk]] hclk registers."
