source [file join [file dirname [info script]] clusters.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm $::env(CLOCK_LEAF_CLOCK)] getNet]

# LEAF RULE
# A leaf cell drives its registers directly, and its slew at the typical corner keeps under
# sign-off's 150 ps with at most SIZE registers within SPAN um (half perimeter) for each SIZE:SPAN
# of CLOCK_LEAF_RULE. The flow sources its hooks inside a procedure, so the rule is made global
# for the procedures below.
global leaf_rule leaf_most
set leaf_rule {}
foreach item $::env(CLOCK_LEAF_RULE) {
    lassign [split $item :] size span
    lappend leaf_rule $size [expr {round($span * $dbu)}]
}
set leaf_most [tcl::mathfunc::max {*}[dict keys $leaf_rule]]

proc extent_of {group} {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc within_rule {group} {
    upvar #0 leaf_rule leaf_rule
    if {[llength $group] <= 1} {
        return 1
    }
    set extent [extent_of $group]
    dict for {size span} $leaf_rule {
        if {[llength $group] <= $size && $extent <= $span} {
            return 1
        }
    }
    return 0
}

# Groups of {x y pin} items: the fewest even groups whose size lets all but an eighth of them keep
# the rule, and each group that still breaks it split again the same way.
proc leaf_groups {items} {
    upvar #0 leaf_most leaf_most
    if {[within_rule $items] && [llength $items] <= $leaf_most} {
        return [list $items]
    }
    for {set size $leaf_most} {$size > 1} {incr size -1} {
        set parts [even_split $items $size]
        set broken [lmap part $parts {if {[within_rule $part]} continue; set part}]
        if {[llength $broken] * 8 <= [llength $parts]} {
            break
        }
    }
    if {$size == 1} {
        return [lmap item $items {list $item}]
    }
    set groups [lmap part $parts {if {![within_rule $part]} continue; set part}]
    foreach part $broken {
        set groups [concat $groups [leaf_groups $part]]
    }
    return $groups
}

proc place_at_centre {inst group} {
    lassign [centre_of $group] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc is_clock_cell {inst} {
    regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]
}

# GATE LEAVES
# Placement drew the registers behind one enable into groups and shared the gates out over them
# (gate_groups.tcl), but legalization and repair move them after that. A pool of gates on one
# enable in which a gate breaks the leaf rule is split again by place, each group with one of the
# pool's gates or a copy at its centre. The gates of any other pool go back to the centre of their
# own registers.
set pools [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [[$inst findITerm CLK] getNet]
    if {$clock_pin ne $clock_net} {
        set driver [$clock_pin getFirstOutput]
        if {$driver ne "NULL" && [is_clock_cell [$driver getInst]]} {
            utl::error FLW 831 "Clock gate [$inst getName] is clocked through [[$driver getInst] getName]; a gate must be a leaf of its clock's tree."
        }
        continue
    }
    dict lappend pools [lmap pin {GATE SCE CLK} {[[$inst findITerm $pin] getNet] getName}] $inst
}

set gate_count 0
set gate_copies 0
set gate_dropped 0
set gate_registers 0
set split_pools 0
dict for {key gates} $pools {
    set items {}
    set within 1
    set owned {}
    foreach gate $gates {
        set own {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_clock_cell [$iterm getInst]]} {
                utl::error FLW 832 "Clock gate [$gate getName] drives [[$iterm getInst] getName], not a register."
            }
            lappend own [list {*}[pin_place $iterm] $iterm]
        }
        if {![within_rule $own]} {
            set within 0
        }
        set items [concat $items $own]
        lappend owned $gate $own
    }
    incr gate_registers [llength $items]
    if {$within} {
        foreach {gate own} $owned {
            if {[llength $own] > 0} {
                place_at_centre $gate $own
            }
        }
        incr gate_count [llength $gates]
        continue
    }
    lassign [share_out_gates $gates [leaf_groups $items]] groups copies dropped
    incr gate_count $groups
    incr gate_copies $copies
    incr gate_dropped $dropped
    incr split_pools
}

# FREE-RUNNING LEAVES
# Every other register of the clock takes a buffer in a gate's place, so that every register sits
# at the same depth. Groups keep to one instance of the top. The spare registers stay on the
# clock's own net, since they clock nothing until an ECO.
set units [dict create]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_clock_cell $inst] || [string match eco_spare_* [$inst getName]]} {
        continue
    }
    set unit [lindex [split [string map {\\ ""} [$inst getName]] .] 0]
    dict lappend units $unit [list {*}[pin_place $iterm] $iterm]
}

set leaf_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
if {$leaf_master eq "NULL"} {
    utl::error FLW 833 "CLOCK_LEAF_BUFFER names no cell of the kit."
}
set buffer_count 0
set buffer_registers 0
dict for {unit items} $units {
    foreach group [leaf_groups $items] {
        set name clock_leaf_$buffer_count
        set inst [odb::dbInst_create $block $leaf_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER { $iterm connect [$block findNet VDD] }
                GROUND { $iterm connect [$block findNet VSS] }
            }
        }
        [$inst findITerm A] connect $clock_net
        [$inst findITerm X] connect $net
        foreach item $group {
            [lindex $item 2] disconnect
            [lindex $item 2] connect $net
        }
        place_at_centre $inst $group
        incr buffer_count
        incr buffer_registers [llength $group]
    }
}
detailed_placement

# GROUP SIZES
set sizes [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_slgcp_* $master] && ![string match clock_leaf_* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm [expr {[string match sg13g2_slgcp_* $master] ? "GCLK" : "X"}]]
    set loads [llength [lmap iterm [[$output getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]]
    dict incr sizes [string range $master 7 end]:$loads
}
utl::info FLW 834 "$::env(CLOCK_LEAF_CLOCK) leaves: $gate_count gates for $gate_registers registers ($split_pools enables split again, $gate_copies copies, $gate_dropped dropped), $buffer_count [$leaf_master getName] for $buffer_registers registers."
utl::info FLW 835 "Leaf cells by registers driven: [join [lmap key [lsort -dictionary [dict keys $sizes]] {format %s=%d $key [dict get $sizes $key]}] {, }]."
