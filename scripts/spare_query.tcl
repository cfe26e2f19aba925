proc fail {message} {
    puts "FAIL  $message"
    exit 1
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set layout_def [setting SPARE_DEF]
set point_text [setting SPARE_AT]
set near_name [setting SPARE_NEAR]
set count [setting SPARE_COUNT 3]
set tie_fanout 8
set scan_pins {SCD}
set scan_ports {scan_out*}

# QUERY
if {$layout_def eq ""} {
    fail "no layout given (SPARE_DEF)"
}
if {$point_text eq "" && $near_name eq ""} {
    fail "no point or instance to search from"
}
if {$point_text ne "" && $near_name ne ""} {
    fail "both a point ($point_text) and an instance ($near_name) are given, where one is needed"
}
if {![string is integer -strict $count] || $count < 1} {
    fail "the number of groups must be a whole number above 0, not '$count'"
}
if {$point_text ne ""} {
    set point [split [string trim [regsub -all {[\s,]+} $point_text " "]] " "]
    if {[llength $point] != 2 || ![string is double -strict [lindex $point 0]] \
            || ![string is double -strict [lindex $point 1]]} {
        fail "the point must be two numbers in um (x y), not '$point_text'"
    }
}
if {![file readable $layout_def]} {
    fail "can't read $layout_def"
}

# KIT
# The technology LEF is the flow's own, because routed layouts use its via rules viagen56 and
# viagen67, which the kit's copy names viaTop1Array and viaTop2Array. The cell and SRAM LEFs are
# the kit's.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[catch {read_def $layout_def} message]} {
    fail "can't read $layout_def: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}
proc counted {count word} {
    return "$count $word[expr {$count == 1 ? "" : "s"}]"
}
proc centre_of {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc merge_box {box inst} {
    lassign $box x0 y0 x1 y1
    lassign [box_of $inst] bx0 by0 bx1 by1
    list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]
}

# ORIGIN
# The die may be an L, so a point is tested against the outline and not its bounding box. A point
# on the outline counts as inside.
proc inside_outline {x y outline} {
    set inside 0
    set count [llength $outline]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $outline $index] x0 y0
        lassign [lindex $outline [expr {($index + 1) % $count}]] x1 y1
        if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
                && ($x1 - $x0) * ($y - $y0) == ($y1 - $y0) * ($x - $x0)} {
            return 1
        }
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($x1 - $x0) * ($y - $y0) / double($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

if {$point_text ne ""} {
    lassign $point x_um y_um
    set origin_x [expr {round($x_um * $dbu)}]
    set origin_y [expr {round($y_um * $dbu)}]
    set origin_text "([um $origin_x], [um $origin_y]) um"
    if {![inside_outline $origin_x $origin_y [[$block getDieAreaPolygon] getPoints]]} {
        set die [$block getDieArea]
        fail "$origin_text is outside the die outline of $layout_def, whose bounding box is\
            ([um [$die xMin]], [um [$die yMin]]) to ([um [$die xMax]], [um [$die yMax]]) um"
    }
} else {
    set near [$block findInst $near_name]
    if {$near eq "NULL"} {
        set near [$block findInst [string map {[ \\[ ] \\]} $near_name]]
    }
    if {$near eq "NULL"} {
        fail "no instance $near_name in $layout_def"
    }
    if {![$near isPlaced]} {
        fail "$near_name is not placed in $layout_def"
    }
    lassign [centre_of [box_of $near]] origin_x origin_y
    set origin_text "$near_name at ([um $origin_x], [um $origin_y]) um"
}

# SPARE GROUPS
set groups [dict create]
set revision_cells 0
set other_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco_* $name]} {
        continue
    }
    if {[regexp {^eco_spare_([0-9]{3})_(tie_high|tie_low)$} $name -> group role]
            || [regexp {^eco_spare_([0-9]{3})_(nand2|nor2|a21oi|xor2|mux2|inv|buf|flop)_[0-9]+$} $name -> group role]} {
        dict lappend groups $group [list $role $inst]
    } elseif {[string match eco_spare_* $name]} {
        fail "can't parse the spare cell name $name in $layout_def"
    } elseif {[string match eco_revision* $name]} {
        incr revision_cells
    } else {
        incr other_cells
    }
}
if {[dict size $groups] == 0} {
    fail "no spare group in $layout_def (no cell named eco_spare_NNN_...)"
}

# PINS AND LOADS
set master_pins [dict create]
proc signal_pins {master} {
    global master_pins
    set name [$master getName]
    if {![dict exists $master_pins $name]} {
        set inputs {}
        set outputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            switch [$mterm getIoType] {
                INPUT {lappend inputs [$mterm getName]}
                OUTPUT {lappend outputs [$mterm getName]}
            }
        }
        dict set master_pins $name [list $inputs $outputs]
    }
    return [dict get $master_pins $name]
}
proc output_iterms {inst} {
    lmap pin [lindex [signal_pins [$inst getMaster]] 1] {$inst findITerm $pin}
}
proc load_pins {net} {
    if {$net eq "NULL"} {
        return {}
    }
    lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ni {INPUT INOUT} || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set iterm
    }
}
proc load_ports {net} {
    if {$net eq "NULL"} {
        return {}
    }
    lmap bterm [$net getBTerms] {
        if {[$bterm getIoType] ni {OUTPUT INOUT}} {
            continue
        }
        set bterm
    }
}
proc load_count {net} {
    expr {[llength [load_pins $net]] + [llength [load_ports $net]]}
}
proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lassign [signal_pins [[$iterm getInst] getMaster]] inputs outputs
            if {[llength $inputs] == 0 && [llength $outputs] > 0} {
                return 1
            }
        }
    }
    return 0
}
# Repair puts hold buffers on scan paths and the stitch puts a buffer before each scan_out port, so
# a scan path is followed through any cell of one input and one output.
proc scan_only {net {depth 0}} {
    global scan_pins scan_ports
    if {$depth > 16} {
        return 0
    }
    foreach port [load_ports $net] {
        set matched 0
        foreach pattern $scan_ports {
            set matched [expr {$matched || [string match $pattern [$port getName]]}]
        }
        if {!$matched} {
            return 0
        }
    }
    foreach load [load_pins $net] {
        if {[[$load getMTerm] getName] in $scan_pins} {
            continue
        }
        set inst [$load getInst]
        lassign [signal_pins [$inst getMaster]] inputs outputs
        if {[llength $inputs] != 1 || [llength $outputs] != 1} {
            return 0
        }
        if {![scan_only [[$inst findITerm [lindex $outputs 0]] getNet] [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
}

# FREE CELLS
# A gate is free while no pin takes its output. A flop is free while D is tied and its outputs go
# only to scan inputs. A tie can take loads up to its fanout limit.
set rows {}
set all_cells 0
set all_free 0
dict for {group members} $groups {
    set box {Inf Inf -Inf -Inf}
    set masters [dict create]
    set ties [dict create]
    foreach member [lsort -index 0 $members] {
        lassign $member role inst
        set box [merge_box $box $inst]
        if {$role in {tie_high tie_low}} {
            set load_count 0
            foreach iterm [output_iterms $inst] {
                incr load_count [load_count [$iterm getNet]]
            }
            dict set ties $role [list [[$inst getMaster] getName] $load_count]
            continue
        }
        set free 1
        if {$role eq "flop"} {
            set data [$inst findITerm D]
            if {$data eq "NULL"} {
                fail "[$inst getName] ([[$inst getMaster] getName]) has no D pin"
            }
            set free [is_tie_net [$data getNet]]
            foreach iterm [output_iterms $inst] {
                set free [expr {$free && [scan_only [$iterm getNet]]}]
            }
        } else {
            foreach iterm [output_iterms $inst] {
                set free [expr {$free && [load_count [$iterm getNet]] == 0}]
            }
        }
        dict lappend masters [[$inst getMaster] getName] [list [$inst getName] $free]
        incr all_cells
        incr all_free $free
    }
    lassign [centre_of $box] x y
    set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
    lappend rows [list $group $distance $x $y $masters $ties]
}

# REPORT
set rows [lsort -integer -index 1 [lsort -index 0 $rows]]
puts "spare query: [dict size $groups] groups in $layout_def, $all_free of $all_cells spare cells free,\
    $revision_cells revision cells, $other_cells other eco_ cells"
set listed [expr {min($count, [llength $rows])}]
puts "spare query: the nearest [expr {$listed == 1 ? "group" : "$listed groups"}] to $origin_text"
foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row group distance x y masters ties
    puts "group $group: centre ([um $x], [um $y]) um, [um $distance] um away"
    foreach master [lsort [dict keys $masters]] {
        set cells [dict get $masters $master]
        set used [lmap cell $cells {if {[lindex $cell 1]} continue; lindex $cell 0}]
        set line [format "group %s: %-18s %d of %d free" $group $master \
            [expr {[llength $cells] - [llength $used]}] [llength $cells]]
        if {[llength $used] > 0} {
            append line ", in use: [join $used {, }]"
        }
        puts $line
    }
    foreach role {tie_high tie_low} {
        if {![dict exists $ties $role]} {
            puts "group $group: no [string map {_ " "} $role] cell"
            continue
        }
        lassign [dict get $ties $role] master load_count
        puts [format "group %s: %-18s %d of %d fanout free, eco_spare_%s_%s has %s" $group $master \
            [expr {max(0, $tie_fanout - $load_count)}] $tie_fanout $group $role [counted $load_count load]]
    }
}
puts "pass  $listed of [counted [dict size $groups] {spare group}] listed by distance from $origin_text"
