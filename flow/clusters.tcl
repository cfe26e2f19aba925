# Splits {x y object} items into groups of at most size by cutting across the longer side of their
# box. Each cut keeps whole groups on its first side, so the count is exactly ceil(items / size).
proc split_by_place {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {(($groups + 1) / 2) * $size}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [split_by_place [lrange $sorted $first end] $size]]
}

proc centre_of {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Place of a pin of an instance or of the block, in database units.
proc pin_place {pin} {
    if {[string match *dbBTerm* $pin]} {
        set box [[lindex [$pin getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        lassign [[$pin getInst] getLocation] x y
    }
    return [list $x $y]
}

# Takes out the buffers and inverters behind a net and returns its loads, each with the count of
# inverters that stood before it, modulo 2. Placement buffers tie and reset nets for fanout, with
# inverter pairs too, before this flow shares them out. The loads are left unconnected.
proc unbuffer {net} {
    set loads {}
    set cells {}
    set front [list $net 0]
    while {[llength $front] > 0} {
        set next {}
        foreach {current parity} $front {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
                if {[regexp {^sg13g2_(buf|inv)_} $master] && [$output getNet] ne "NULL"} {
                    lappend cells $inst
                    lappend next [$output getNet] [expr {$parity ^ [string match sg13g2_inv_* $master]}]
                } else {
                    lappend loads [list $iterm $parity]
                }
            }
            foreach bterm [$current getBTerms] {
                lappend loads [list $bterm $parity]
            }
        }
        set front $next
    }
    foreach load $loads {
        [lindex $load 0] disconnect
    }
    foreach inst $cells {
        set inner [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $inner
    }
    return $loads
}

# Drives loads ({x y pin} each) from a net through a tree of the given cell: the loads are split by
# place into groups of at most fanout, each driven by a cell at its centre, and the cells are
# grouped the same way, level by level, until the net can take the rest. Returns the cells added.
proc build_tree {root loads fanout master prefix} {
    set block [ord::get_db_block]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}] [$mterm getName]
        }
    }
    set level 0
    set added 0
    while {[llength $loads] > $fanout} {
        incr level
        set drivers {}
        set index 0
        foreach group [split_by_place $loads $fanout] {
            incr index
            set cell [odb::dbInst_create $block $master "${prefix}_${level}_$index"]
            set net [odb::dbNet_create $block "${prefix}_${level}_net_$index"]
            lassign [centre_of $group] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm $output] connect $net
            foreach load $group {
                [lindex $load 2] connect $net
            }
            lappend drivers [list $x $y [$cell findITerm $input]]
            incr added
        }
        set loads $drivers
    }
    foreach load $loads {
        [lindex $load 2] connect $root
    }
    return $added
}

# Splits {x y object} items into the fewest groups of at most size, as even as the count allows,
# by cutting across the longer side of their box, so that a pool of 8 with a size of 7 gives 4 and
# 4 rather than 7 and 1.
proc even_split {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
    return [concat [even_split [lrange $sorted 0 [expr {$first - 1}]] $size] \
        [even_split [lrange $sorted $first end] $size]]
}

# Shares the registers behind gates on one enable out over groups of {x y pin} items: each group
# takes one of the gates, or a copy of the first, at its centre, and a gate left over goes.
# Returns the counts of groups, copies and gates removed.
proc share_out_gates {gates groups} {
    set block [ord::get_db_block]
    set first [lindex $gates 0]
    set copies 0
    set index 0
    foreach group $groups {
        if {$index < [llength $gates]} {
            set gate [lindex $gates $index]
            set net [[$gate findITerm GCLK] getNet]
        } else {
            set suffix $index
            while {[$block findInst "[$first getName]_leaf$suffix"] ne "NULL"} {
                incr suffix
            }
            set gate [odb::dbInst_create $block [$first getMaster] "[$first getName]_leaf$suffix"]
            set net [odb::dbNet_create $block "[$first getName]_leaf${suffix}_clock"]
            foreach iterm [$gate getITerms] {
                switch [[$iterm getMTerm] getSigType] {
                    POWER { $iterm connect [$block findNet VDD] }
                    GROUND { $iterm connect [$block findNet VSS] }
                }
            }
            foreach pin {GATE SCE CLK} {
                [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $net
            incr copies
        }
        foreach item $group {
            set iterm [lindex $item 2]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [centre_of $group] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr index
    }
    set removed 0
    foreach gate [lrange $gates $index end] {
        set net [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        incr removed
    }
    return [list [llength $groups] $copies $removed]
}
