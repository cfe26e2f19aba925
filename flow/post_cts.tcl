source [file join [file dirname [info script]] clusters.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SPARE REGISTERS
foreach inst [$block getInsts] {
    if {[string match eco_spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the register leaves.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Midway between early and late arrival of the clock's rising edge at a pin, in ns, as a rising
# transition there, or as a falling one behind an odd count of inverters.
proc rise_arrival {pin clock corner {transition r}} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        utl::error FLW 961 "No $clock arrival at [get_full_name $pin]."
    }
    set early [expr {$transition eq "r" ? $rise_early : $fall_early}]
    set late [expr {$transition eq "r" ? $rise_late : $fall_late}]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        utl::error FLW 961 "No $clock arrival of transition $transition at [get_full_name $pin]."
    }
    return [expr {($early + $late) / 2}]
}

# HCLK REGION
# Tree cells that serve the hclk registers alone join their region, so that placement keeps them
# beside the registers rather than at the region's edge.
source [file join [file dirname [info script]] hclk_group.tcl]
set joined [join_hclk_region]
detailed_placement
estimate_parasitics -placement
utl::info FLW 954 "$joined cells of the hclk tree joined the hclk region."

# ROOT DELAY
# The chip balances its own tree against the block's mean clock latency, which must stay within
# 50 ps of release 1.2's at every corner. Each clock named in CLOCK_ROOT_BUFFERS gets those
# buffers between its port and the tree, beside the port, where they also take the long wire
# to the tree's root off the port's own driver.
proc root_buffer {port master name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
            default { $iterm connect [expr {[$iterm isInputSignal] ? $net : $output}] }
        }
    }
}

foreach item $::env(CLOCK_ROOT_BUFFERS) {
    lassign [split $item :] clock master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 967 "CLOCK_ROOT_BUFFERS names $master_name, which is no cell of the kit."
    }
    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_root_${clock}_*]]
    root_buffer $clock $master clock_root_${clock}_$count
}

# The tree's first cell after the port and its root buffers is resized as CLOCK_ROOT_CELLS names.
foreach item $::env(CLOCK_ROOT_CELLS) {
    lassign [split $item :] clock master_name
    set net [[$block findBTerm $clock] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; $iterm getInst}]
        if {[llength $loads] != 1} {
            utl::error FLW 968 "The $clock root net [$net getName] has [llength $loads] loads, not one."
        }
        set root [lindex $loads 0]
        if {![string match clock_root_* [$root getName]]} {
            break
        }
        set net [[output_of $root] getNet]
    }
    set master [$db findMaster $master_name]
    set old_name [[$root getMaster] getName]
    if {$master eq "NULL"} {
        utl::error FLW 969 "CLOCK_ROOT_CELLS names $master_name, which is no cell of the kit."
    }
    if {[regsub {_\d+$} $old_name ""] ne [regsub {_\d+$} $master_name ""]} {
        utl::warn FLW 960 "CLOCK_ROOT_CELLS names $master_name for [$root getName], a $old_name; left as it is."
        continue
    }
    $root swapMaster $master
    utl::info FLW 970 "[$root getName] resized from $old_name to $master_name."
}
estimate_parasitics -placement

# ROOT CHAIN
# The builder joins the port to the tree's first branch point by a chain of cells with one load
# each, which every register of the clock waits on, and it sizes them from the placement: the
# same flow gave inv_16 on release 1.3's placement and inv_8 and inv_4 on release 1.4's, 126 ps
# later at the chain's end. Each clock named in CLOCK_STRONG_CHAIN gets the strongest cell of
# each chain cell's family, so that the chain no longer follows the placement.
foreach clock $::env(CLOCK_STRONG_CHAIN) {
    set net [[$block findBTerm $clock] getNet]
    set swapped 0
    while {1} {
        set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $name -> family]} {
            break
        }
        if {![string match clock_root_* [$inst getName]] && $name ne "sg13g2_${family}_16"} {
            $inst swapMaster [$db findMaster sg13g2_${family}_16]
            incr swapped
        }
        set net [[output_of $inst] getNet]
    }
    estimate_parasitics -placement
    utl::info FLW 953 [format "%s: %d cells of the root chain swapped to the strongest size; mean latency %.3f ns at the slow corner by the placement's estimate." \
        $clock $swapped [mean_clock_arrival $clock slow]]
}

source $::env(FLOW_SDC)

# CLOCK NETWORK
# Each clock is followed from its port through buffers, inverters and clock gates. A net is a
# trunk when it drives any of these, and a leaf when it drives registers and SRAMs alone.
set trunks {}
set upright {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
        set front [list [[$block findBTerm [get_name $source]] getNet] 0 0]
        while {[llength $front] > 0} {
            set next {}
            foreach {net inverted gated} $front {
                set trunk 0
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
                        continue
                    }
                    set trunk 1
                    set output [output_of $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}] \
                            [expr {$gated || [string match sg13g2_slgcp_* $master]}]
                    }
                }
                if {$trunk} {
                    lappend trunks $net
                }
                if {$clock_name eq $::env(SRAM_CLOCK) && !$gated} {
                    lappend upright $net $inverted
                }
            }
            set front $next
        }
    }
}

# SRAM CLOCK BRANCHES
# Each SRAM clock pin gets a buffer of its own on a tree net near it, at the level that makes it
# arrive the lead ahead of the mean register leaf at the slow corner. Only nets outside the clock
# gates qualify. The builder's last level drives the leaf cells through inverters, so the nets of
# the clock's own polarity at the lead's level are full, and a branch on an inverted net starts
# with an inverter. The branch's delay is first taken as a guess, then as measured, and the pick
# is made again among nets of the same polarity.
set corner slow
set lead $::env(SRAM_CLOCK_LEAD)
set leaves [mean_clock_arrival $::env(SRAM_CLOCK) $corner]
set target [expr {$leaves - $lead}]
set buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set inverter [$db findMaster $::env(SRAM_CLOCK_INVERTER)]
set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]

# A net whose driver has no arrival of the clock's rising edge is no candidate.
set candidates {}
set unread 0
foreach {net inverted} $upright {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
    } else {
        set pin [get_pins [$driver getName]]
    }
    if {[catch {rise_arrival $pin $::env(SRAM_CLOCK) $corner [expr {$inverted ? "f" : "r"}]} time]} {
        utl::info FLW 846 "No rising $::env(SRAM_CLOCK) arrival at [get_full_name $pin] ($time); its net is no SRAM branch candidate."
        incr unread
        continue
    }
    set places [lmap iterm [$net getITerms] {pin_place $iterm}]
    foreach bterm [$net getBTerms] {
        lappend places [pin_place $bterm]
    }
    lappend candidates [list $net $time $places $inverted]
}

proc nearest {places x y} {
    set best {}
    foreach place $places {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return $best
}

# Picks the tree net whose arrival plus the branch's own delay comes nearest the target, among
# those within reach of the pin that have a load to spare and, unless polarity is any, that
# polarity, and returns the net, its nearest place and its polarity.
proc pick_tree_net {x y delay polarity} {
    upvar candidates candidates target target reach reach
    set best {}
    foreach candidate $candidates {
        lassign $candidate net time places inverted
        if {$polarity ne "any" && $inverted != $polarity} {
            continue
        }
        lassign [nearest $places $x $y] distance px py
        if {$distance > $reach || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
            continue
        }
        set miss [expr {abs($time + $delay * (1 + $inverted * 0.5) - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $net $px $py $inverted]
        }
    }
    if {$best eq ""} {
        utl::error FLW 962 "No clock tree net within reach of [expr {$x / 1000.0}] [expr {$y / 1000.0}]."
    }
    return [lrange $best 1 end]
}

set waiting [$block findNet sram_clock_waiting]
set branches {}
foreach iterm [$waiting getITerms] {
    set inst [$iterm getInst]
    lassign [pin_place $iterm] x y
    lassign [pick_tree_net $x $y $::env(SRAM_CLOCK_GUESS) any] net px py inverted
    set cell [odb::dbInst_create $block $buffer "sram_clock_[$inst getName]"]
    set branch [odb::dbNet_create $block "sram_clock_[$inst getName]_net"]
    $cell setLocation $px $py
    $cell setPlacementStatus PLACED
    set first $cell
    if {$inverted} {
        set first [odb::dbInst_create $block $inverter "sram_clock_[$inst getName]_invert"]
        set turned [odb::dbNet_create $block "sram_clock_[$inst getName]_invert_net"]
        $first setLocation $px $py
        $first setPlacementStatus PLACED
        [$first findITerm Y] connect $turned
        [$cell findITerm A] connect $turned
        lappend trunks $turned
    } else {
        [$cell findITerm A] connect $net
    }
    [$cell findITerm X] connect $branch
    [$first findITerm A] connect $net
    $iterm disconnect
    $iterm connect $branch
    lappend branches [list $iterm $cell $first $x $y $inverted]
}
odb::dbNet_destroy $waiting
estimate_parasitics -placement

set time_of [dict create]
foreach candidate $candidates {
    dict set time_of [lindex $candidate 0] [lindex $candidate 1]
}
for {set round 0} {$round < $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
    set moved 0
    foreach branch $branches {
        lassign $branch iterm cell first x y inverted
        set net [[$first findITerm A] getNet]
        set pin [get_pins [$iterm getName]]
        set delay [expr {[rise_arrival $pin $::env(SRAM_CLOCK) $corner] - [dict get $time_of $net]}]
        [$first findITerm A] disconnect
        lassign [pick_tree_net $x $y [expr {$delay / (1 + $inverted * 0.5)}] $inverted] better px py
        [$first findITerm A] connect $better
        if {$better ne $net} {
            $cell setLocation $px $py
            $first setLocation $px $py
            incr moved
        }
    }
    estimate_parasitics -placement
    if {$moved == 0} {
        break
    }
}
foreach branch $branches {
    [lindex $branch 1] setDoNotTouch 1
    [lindex $branch 2] setDoNotTouch 1
}

utl::info FLW 963 [format "SRAM clock lead aimed at %.3f ns, register leaves at %.3f ns (%s corner)." \
    $lead $leaves $corner]
foreach branch $branches {
    set iterm [lindex $branch 0]
    set time [rise_arrival [get_pins [$iterm getName]] $::env(SRAM_CLOCK) $corner]
    utl::info FLW 964 [format "%-40s arrives %.3f ns, %.3f ns ahead." [[$iterm getInst] getName] $time [expr {$leaves - $time}]]
}

# TRUNK RULE
# Trunks take the grade's non-default rule and keep to its layers, which global routing reads.
# hclk's tree stage made the rule already, and a rule can't be made twice.
set rule_file [open $::env(CLOCK_TRUNK_RULE)]
regexp -line {^set clock_trunk_layers \{(.*)\}$} [read $rule_file] -> clock_trunk_layers
close $rule_file
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    source $::env(CLOCK_TRUNK_RULE)
}
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 965 "[llength $trunks] clock trunk nets on $clock_trunk_layers at the clock_trunk rule."
# The flow clears the routing layer settings before this stage, so they are given here.
set_routing_layers -signal Metal2-Metal5 -clock [join $clock_trunk_layers -]
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}

set ::rail_clocks core_clk
source [file join [file dirname [info script]] clock_rails.tcl]
source [file join [file dirname [info script]] root_delay.tcl]

# REPAIR
# Hold at the SRAM inputs is repaired to a wider margin than elsewhere, because the macro's hold
# times are long and the SRAM branches are short trees of their own whose wires routing may stretch.
set sram_clock_pins [get_pins [lmap branch $branches {[lindex $branch 0] getName}]]
set extra [expr {$::env(SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
repair_timing_helper -setup
set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $extra}] $sram_clock_pins
repair_timing_helper -hold
unset_clock_uncertainty -hold $sram_clock_pins
utl::info FLW 957 "[join_hclk_region] repair cells of the hclk registers join their region."
detailed_placement

# CLOCK LEAVES AFTER REPAIR
# Legalization after the repair can throw a register far from its leaf cell where the hold buffers
# fill a channel, and a weak leaf whose registers span more than CLOCK_LEAF_SPAN then misses
# sign-off's 150 ps at the typical corner. Such a register goes back beside the others, and
# legalization gives it the nearest free site, which routing would no longer offer.
set dbu [$block getDefUnits]
set span [expr {round($::env(CLOCK_LEAF_SPAN) * $dbu)}]
set leaf_moved {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(slgcp|buf)_1$} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_sdfrbp_* [[[$iterm getInst] getMaster] getName]]} {
            set loads {}
            break
        }
        lappend loads [$iterm getInst]
    }
    while {[llength $loads] >= 3} {
        set places [lmap inst $loads {$inst getLocation}]
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$extent <= $span} {
            break
        }
        lassign [centre_of $places] cx cy
        set far [lindex [lsort -integer -decreasing -index 0 [lmap inst $loads {
            lassign [$inst getLocation] x y
            list [expr {round(abs($x - $cx) + abs($y - $cy))}] $inst
        }]] 0 1]
        set loads [lsearch -all -inline -not -exact $loads $far]
        lassign [centre_of [lmap inst $loads {$inst getLocation}]] x y
        utl::info FLW 934 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) beside the other registers of %s." \
            [$far getName] {*}[lmap value [$far getLocation] {expr {$value / double($dbu)}}] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName]]
        $far setLocation [expr {round($x)}] [expr {round($y)}]
        lappend leaf_moved $far
    }
}
if {[llength $leaf_moved] > 0} {
    detailed_placement
}
utl::info FLW 940 "[llength $leaf_moved] registers moved back beside their clock leaf."
estimate_parasitics -placement

report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
