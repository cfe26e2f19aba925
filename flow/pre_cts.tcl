set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAM clock pins leave the register tree before it is built and wait on a net of their own,
# with no driver, until they are hung from a higher level of the tree afterwards.
set waiting [odb::dbNet_create $block sram_clock_waiting]
set count 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_name $source]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $waiting
                incr count
            }
        }
    }
}
utl::info FLW 951 "$count SRAM clock pins taken off the register tree."

# SPARE REGISTERS
# The tree builder connects the spare registers' clock pins, so they are open to changes until the
# tree is built.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match eco_spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 0
        incr spare_flops
    }
}
utl::info FLW 952 "$spare_flops spare registers open to the tree builder."

# CLOCK GATES AT THE LEAVES
# A gate drives a leaf cluster of registers itself, in place of a leaf buffer, so that it adds no
# level to the tree. Gates on the same enable, test enable and clock are alike, and synthesis
# shares their registers out by bit, while placement puts each bit beside its logic (up to 1.8 mm
# apart). So the registers of alike gates are pooled and split again into clusters of at most
# CTS_CLUSTER_SIZE within GATE_CLUSTER_SPAN, one gate for each cluster, at the cluster. A pool
# with more clusters than gates gets copies, and a gate left without registers goes. The lanes'
# larger gates are shared out the same way.
proc gate_clusters {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] <= $::env(CTS_CLUSTER_SIZE) && $width + $height <= $::gate_span} {
        return [list $points]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_clusters [lrange $sorted 0 $half-1]] [gate_clusters [lrange $sorted $half end]]]
}

proc register_pins {gate} {
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

set dbu [$block getDefUnits]
set ::gate_span [expr {round($::env(GATE_CLUSTER_SPAN) * $dbu)}]
set pools [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set key [lmap pin {GATE SCE CLK} {[[$inst findITerm $pin] getNet] getName}]
    dict lappend pools $key $inst
}
set leaf_gates {}
set copies 0
set dropped 0
dict for {key gates} $pools {
    set points {}
    foreach gate $gates {
        foreach iterm [register_pins $gate] {
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set first [lindex $gates 0]
    set index 0
    foreach cluster [gate_clusters $points] {
        if {$index < [llength $gates]} {
            set gate [lindex $gates $index]
            set net [[$gate findITerm GCLK] getNet]
        } else {
            set gate [odb::dbInst_create $block [$first getMaster] "[$first getName]_leaf$index"]
            set net [odb::dbNet_create $block "[[[$first findITerm GCLK] getNet] getName]_leaf$index"]
            foreach pin {GATE SCE CLK} {
                [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $net
            if {[$first getGroup] ne "NULL"} {
                [$first getGroup] addInst $gate
            }
            incr copies
        }
        foreach point $cluster {
            set iterm [lindex $point 0]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]] / double([llength $cluster]))}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend leaf_gates $gate
        incr index
    }
    foreach gate [lrange $gates $index end] {
        set net [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr dropped
    }
}
detailed_placement

# The tree is built on the clock ports' nets alone, with each gate taken as a register, since the
# gates are raised to the level of the leaf drivers once it is built.
set tree_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend tree_nets [[[$block findBTerm [get_name $source]] getNet] getName]
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -no_insertion_delay [list -clk_nets $tree_nets]]

# Every tree net is built with loads to spare for the gates raised onto it.
set_max_fanout $::env(GATE_TREE_FANOUT) [current_design]
utl::info FLW 953 "Clock gates: [llength $leaf_gates] at leaf clusters, $copies copies, $dropped dropped."
