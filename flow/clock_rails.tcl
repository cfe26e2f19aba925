# STRONG CLOCK CELLS ON WEAK RAILS
# Nearly all of a cell's static drop sits in the nearest via stack on each side of it on its rails,
# so strong clock cells are kept off the stacks that the clock tree already loads.
# The flow sources its hooks inside a procedure, so what the procedures below share is global.
global rail_spans taken_sites row_boxes site_pad rail_reach region_boxes cell_power stack_loads stack_budget
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rail_reach [expr {round($::env(CLOCK_RAIL_REACH) * $dbu)}]
set stack_budget [expr {$::env(CLOCK_RAIL_STACK_LOAD) * 1e-6}]
set strong_power [expr {$::env(CLOCK_RAIL_POWER) * 1e-6}]
set padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]

# RAIL SPANS
# Followpin pieces that touch form one span. A span's stacks are the Via1 cuts of its own net.
set pieces [dict create]
set cuts [dict create]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                if {[[$via getBottomLayer] getName] eq "Metal1"} {
                    lassign [$box getViaXY] x y
                    dict lappend cuts $y $x
                }
            } elseif {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "Metal1"} {
                dict lappend pieces [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {[dict size $pieces] == 0 || [dict size $cuts] == 0} {
    utl::error FLW 980 "No Metal1 rails or no Via1 stacks in the power grid."
}

set rail_spans [dict create]
dict for {y list} $pieces {
    set spans {}
    foreach piece [lsort -integer -index 0 $list] {
        lassign $piece x0 x1
        if {[llength $spans] > 0 && $x0 <= [lindex $spans end 1]} {
            lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
        } else {
            lappend spans [list $x0 $x1]
        }
    }
    set stacks [expr {[dict exists $cuts $y] ? [lsort -integer -unique [dict get $cuts $y]] : {}}]
    dict set rail_spans $y [lmap span $spans {
        lassign $span x0 x1
        list $x0 $x1 [lmap x $stacks {if {$x < $x0 || $x > $x1} continue; set x}]
    }]
}

# The stacks that feed a point of a rail, each with its share of a current there: the nearest
# stack on each side by the inverse of its distance, or the one stack of a side alone.
proc rail_shares {y x} {
    upvar #0 rail_spans rail_spans
    if {![dict exists $rail_spans $y]} {
        return {}
    }
    foreach span [dict get $rail_spans $y] {
        lassign $span x0 x1 stacks
        if {$x < $x0 || $x > $x1} {
            continue
        }
        set west {}
        set east {}
        foreach stack $stacks {
            if {$stack <= $x} {
                set west $stack
            } elseif {$east eq ""} {
                set east $stack
            }
        }
        if {$west ne "" && $east ne "" && $east > $west} {
            set part [expr {double($east - $x) / ($east - $west)}]
            return [list "$y $west" $part "$y $east" [expr {1.0 - $part}]]
        }
        if {$west ne ""} {
            return [list "$y $west" 1.0]
        }
        if {$east ne ""} {
            return [list "$y $east" 1.0]
        }
        return {}
    }
    return {}
}

# Both rails of a cell's footprint, or an empty list where either rail has no stack on its span.
proc cell_shares {x0 y0 x1 y1} {
    set x [expr {($x0 + $x1) / 2}]
    set bottom [rail_shares $y0 $x]
    set top [rail_shares $y1 $x]
    if {[llength $bottom] == 0 || [llength $top] == 0} {
        return {}
    }
    concat $bottom $top
}

proc two_sided {shares} {
    expr {[llength $shares] == 8}
}

proc add_load {shares current} {
    upvar #0 stack_loads stack_loads
    foreach {stack part} $shares {
        set load [expr {[dict exists $stack_loads $stack] ? [dict get $stack_loads $stack] : 0.0}]
        dict set stack_loads $stack [expr {$load + $part * $current}]
    }
}

proc fits {shares current} {
    upvar #0 stack_loads stack_loads stack_budget stack_budget
    foreach {stack part} $shares {
        set load [expr {[dict exists $stack_loads $stack] ? [dict get $stack_loads $stack] : 0.0}]
        if {$load + $part * $current > $stack_budget} {
            return 0
        }
    }
    return 1
}

proc inst_shares {inst} {
    set box [$inst getBBox]
    cell_shares [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# CLOCK TREE CELLS
# Every buffer, inverter and gate from each clock's port down to the registers, with its clock. Where
# the flow sets ::rail_clocks, the step takes the cells of those clocks, and the fixed cells of the
# others as loads on the stacks.
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set front [list [[$block findBTerm [get_name $source]] getNet]]
            while {[llength $front] > 0} {
                set next {}
                foreach net $front {
                    foreach iterm [$net getITerms] {
                        set inst [$iterm getInst]
                        if {![$iterm isInputSignal] || [dict exists $found $inst]
                            || ![regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]} {
                            continue
                        }
                        dict set found $inst [get_name $clock]
                        set output [output_of $inst]
                        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
                set front $next
            }
        }
    }
    return $found
}

proc clock_means {} {
    estimate_parasitics -placement
    set means [dict create]
    foreach clock {core_clk hclk} {
        foreach corner {slow fast} {
            dict set means $clock $corner [mean_clock_arrival $clock $corner]
        }
    }
    return $means
}

proc format_means {means} {
    join [lmap clock {core_clk hclk} {
        format "%s %.4f/%.4f" $clock [dict get $means $clock slow] [dict get $means $clock fast]
    }] ", "
}

# The root and SRAM branch buffers still stand where they were put, over other cells. The figures
# before the moves are read on a legal placement, so that legalizing them is not counted against
# the moves.
detailed_placement
set tree [clock_tree_cells]
if {[info exists ::rail_clocks]} {
    set tree [dict filter $tree script {inst clock} {expr {$clock in $::rail_clocks || [$inst isFixed]}}]
}
set before [clock_means]

# Power at the slow corner, with the clocks' own activity, stands for each cell's window current.
set report [file join $::env(REPORTS_DIR) 4_clock_rails_power.json]
set names [lmap inst [dict keys $tree] {$inst getName}]
report_power -instances [get_cells $names] -scene slow -format json > $report
set channel [open $report]
set text [read $channel]
close $channel
set cell_power [dict create]
foreach {- name total} [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*?"total": ([-0-9.eE+]+)} $text] {
    dict set cell_power [string map {\\\\ \\} $name] $total
}
if {[dict size $cell_power] != [llength $names]} {
    utl::error FLW 991 "The power report $report gives [dict size $cell_power] of [llength $names] clock tree cells."
}

set strong {}
dict for {inst clock} $tree {
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || ![dict exists $cell_power [$inst getName]]} {
        continue
    }
    if {$master in $::env(CLOCK_RAIL_MASTERS) || [dict get $cell_power [$inst getName]] >= $strong_power} {
        lappend strong $inst
    }
}

# Every clock tree cell's power loads its stacks. At the slow corner 1 uW of a clock cell came to
# about 1.04 uA in sign-off's window, so the budget is read in uW there.
set stack_loads [dict create]
dict for {inst clock} $tree {
    if {[dict exists $cell_power [$inst getName]]} {
        add_load [inst_shares $inst] [dict get $cell_power [$inst getName]]
    }
}
set overloaded [llength [lmap {stack load} $stack_loads {if {$load <= $stack_budget} continue; set stack}]]

proc weak {inst} {
    upvar #0 stack_loads stack_loads stack_budget stack_budget
    set shares [inst_shares $inst]
    if {![two_sided $shares]} {
        return 1
    }
    foreach {stack part} $shares {
        if {[dict get $stack_loads $stack] > $stack_budget} {
            return 1
        }
    }
    return 0
}

set weak_count [llength [lmap inst $strong {if {![weak $inst]} continue; set inst}]]
utl::info FLW 981 [format "%d clock tree cells, %d strong, %d of them on a rail fed from one side or on a stack over %.0f uW; %d stacks over." \
    [dict size $tree] [llength $strong] $weak_count [expr {$stack_budget * 1e6}] $overloaded]

# FREE SITES
# Each row's taken intervals, with the hard blockages counted as taken. Cells keep to their own
# region, and cells of no region keep out of every region.
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set site_width [lindex $row_boxes 0 4]
set site_pad [expr {$padding * $site_width}]

set taken_sites [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken_sites [$box yMin] [list [expr {[$box xMin] - $site_pad}] [expr {[$box xMax] + $site_pad}] $inst]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    foreach row $row_boxes {
        lassign $row x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            dict lappend taken_sites $y0 [list [$box xMin] [$box xMax] NULL]
        }
    }
}

set region_boxes [dict create]
foreach region [$block getRegions] {
    dict set region_boxes [$region getName] [lmap box [$region getBoundaries] {
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

proc inside {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
            return 1
        }
    }
    return 0
}

proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# The region a cell must keep to: its group's, the hclk region for every hclk tree cell, or none.
proc home_region {inst clock} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
        return [[$group getRegion] getName]
    }
    if {$clock eq "hclk"} {
        return hclk_registers
    }
    return ""
}

proc region_allows {region x0 y0 x1 y1} {
    upvar #0 region_boxes region_boxes
    if {$region ne ""} {
        return [inside [dict get $region_boxes $region] $x0 $y0 $x1 $y1]
    }
    dict for {name boxes} $region_boxes {
        if {[overlaps $boxes $x0 $y0 $x1 $y1]} {
            return 0
        }
    }
    return 1
}

# The free places of a row segment that take a cell of the given width, the point of each gap
# nearest to x, nearest first.
proc free_spots {row width x} {
    upvar #0 taken_sites taken_sites site_pad site_pad
    lassign $row x0 y0 x1 y1 step
    set busy [expr {[dict exists $taken_sites $y0] ? [lsort -integer -index 0 [dict get $taken_sites $y0]] : {}}]
    set spots {}
    set start $x0
    foreach interval [concat $busy [list [list $x1 $x1 NULL]]] {
        lassign $interval b0 b1
        set end [expr {min($b0, $x1)}]
        set low [expr {$x0 + max(0, ($start + $site_pad - $x0 + $step - 1) / $step) * $step}]
        set high [expr {$x0 + (($end - $site_pad - $width - $x0) / $step) * $step}]
        if {$high >= $low} {
            lappend spots [expr {min(max($x0 + (($x - $x0) / $step) * $step, $low), $high)}]
        }
        set start [expr {max($start, $b1)}]
    }
    lsort -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] $spots
}

proc release {inst} {
    upvar #0 taken_sites taken_sites
    set y [[$inst getBBox] yMin]
    if {![dict exists $taken_sites $y]} {
        return
    }
    dict set taken_sites $y [lmap interval [dict get $taken_sites $y] {
        if {[lindex $interval 2] eq $inst} continue
        set interval
    }]
}

proc occupy {inst} {
    upvar #0 taken_sites taken_sites site_pad site_pad
    set box [$inst getBBox]
    dict lappend taken_sites [$box yMin] [list [expr {[$box xMin] - $site_pad}] [expr {[$box xMax] + $site_pad}] $inst]
}

proc place_at {inst row x} {
    lassign $row - y0 - - - orient
    release $inst
    $inst setOrient $orient
    $inst setLocation $x $y0
    occupy $inst
}

# The nearest free site within reach, by the distance moved, whose stacks have room for the
# cell's current. With sides 2 both rails must have a stack on each side of it.
proc nearest_site {inst region current sides} {
    upvar #0 row_boxes row_boxes rail_reach rail_reach
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $row_boxes {
        lassign $row rx0 ry0 rx1 ry1
        set dy [expr {abs($ry0 - $y)}]
        if {$dy > $rail_reach || $rx1 < $x - $rail_reach || $rx0 > $x + $rail_reach} {
            continue
        }
        foreach at [free_spots $row $width $x] {
            set distance [expr {abs($at - $x) + $dy}]
            if {$distance > $rail_reach || ($best ne "" && $distance >= [lindex $best 0])} {
                break
            }
            set shares [cell_shares $at $ry0 [expr {$at + $width}] $ry1]
            if {[llength $shares] == 0 || ($sides == 2 && ![two_sided $shares]) || ![fits $shares $current]
                || ![region_allows $region $at $ry0 [expr {$at + $width}] $ry1]} {
                continue
            }
            set best [list $distance $row $at]
            break
        }
    }
    return $best
}

# The site within reach whose most loaded stack, with the cell's current added, is the least
# loaded, nearest first among equals, with that load.
proc least_loaded_site {inst region current} {
    upvar #0 row_boxes row_boxes rail_reach rail_reach stack_loads stack_loads
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $row_boxes {
        lassign $row rx0 ry0 rx1 ry1
        set dy [expr {abs($ry0 - $y)}]
        if {$dy > $rail_reach || $rx1 < $x - $rail_reach || $rx0 > $x + $rail_reach} {
            continue
        }
        foreach at [free_spots $row $width $x] {
            set distance [expr {abs($at - $x) + $dy}]
            if {$distance > $rail_reach} {
                break
            }
            set shares [cell_shares $at $ry0 [expr {$at + $width}] $ry1]
            if {[llength $shares] == 0 || ![region_allows $region $at $ry0 [expr {$at + $width}] $ry1]} {
                continue
            }
            set worst [stack_peak $shares $current]
            if {$best eq "" || $worst < [lindex $best 3] || ($worst == [lindex $best 3] && $distance < [lindex $best 0])} {
                set best [list $distance $row $at $worst]
            }
        }
    }
    return $best
}

proc stack_peak {shares current} {
    upvar #0 stack_loads stack_loads
    set worst 0.0
    foreach {stack part} $shares {
        set load [expr {[dict exists $stack_loads $stack] ? [dict get $stack_loads $stack] : 0.0}]
        set worst [expr {max($worst, $load + $part * $current)}]
    }
    return $worst
}

# MOVES
# The strongest cells choose first. Moving an hclk cell must not make hclk later at the fast
# corner (to the picosecond), so each hclk move is timed and taken back where it does. The hclk
# cells taken back try once more after the others, which may have made hclk earlier.
proc hclk_fast {} {
    estimate_parasitics -placement
    mean_clock_arrival hclk fast
}

set hclk_limit [expr {[dict get $before hclk fast] + 0.0005}]
set hclk_group [lindex [[$block findRegion hclk_registers] getGroups] 0]
set moves {}
set homeless {}
set undone 0
set order [lsort -command {apply {{a b} {
    upvar #0 cell_power cell_power
    expr {[dict get $cell_power [$b getName]] > [dict get $cell_power [$a getName]] ? 1 : -1}
}}} $strong]
set retry {}
foreach pass {first second} {
    foreach inst [expr {$pass eq "first" ? $order : $retry}] {
        if {![weak $inst]} {
            continue
        }
        set clock [dict get $tree $inst]
        set current [dict get $cell_power [$inst getName]]
        set region [home_region $inst $clock]
        set old_shares [inst_shares $inst]
        add_load $old_shares [expr {-$current}]
        set site [nearest_site $inst $region $current 2]
        if {$site eq ""} {
            add_load $old_shares $current
            lappend homeless $inst
            continue
        }
        lassign $site distance row at
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set joined [expr {$region eq "hclk_registers" && [$inst getGroup] eq "NULL"}]
        place_at $inst $row $at
        if {$joined} {
            $hclk_group addInst $inst
        }
        if {$clock eq "hclk" && [hclk_fast] > $hclk_limit} {
            if {$joined} {
                $hclk_group removeInst $inst
            }
            release $inst
            $inst setOrient $orient
            $inst setLocation $x $y
            occupy $inst
            add_load $old_shares $current
            if {$pass eq "first"} {
                lappend retry $inst
            } else {
                lappend homeless $inst
                incr undone
            }
            continue
        }
        add_load [inst_shares $inst] $current
        lappend moves [list $inst $distance $x $y $orient $joined]
        utl::info FLW 992 [format "%-36s %-14s %6.1f uW moved %.1f um to (%.2f, %.2f)." [$inst getName] \
            [[$inst getMaster] getName] [expr {$current * 1e6}] [expr {$distance / double($dbu)}] \
            [expr {$at / double($dbu)}] [expr {[lindex $row 1] / double($dbu)}]]
    }
}
utl::info FLW 982 [format "%d cells moved to rails with a stack on each side, %.1f um at most; %d hclk moves taken back; %d found no site within %.1f um." \
    [llength $moves] [expr {[tcl::mathfunc::max 0 {*}[lmap move $moves {lindex $move 1}]] / double($dbu)}] \
    $undone [expr {[llength $homeless] - $undone}] [expr {$rail_reach / double($dbu)}]]

# SPLITS
# A cell that found no site is replaced by CLOCK_RAIL_SPLIT cells, or fewer where it has fewer
# loads or fewer free rows lie within reach, each on rails of its own, with its loads shared out by
# height. The parts take rows whose stacks have room for them where there are enough such rows,
# and the nearest rows otherwise, because a third of the current on each of three stacks still
# beats all of it on one. Each part takes the smallest size of its family whose drive, times the
# count, still reaches the old cell's. A split stays only where no load's slew passes
# CTS_MAX_SLEW at the slow corner (or its old slew, if higher), the splits together make the
# cell's clock no later than CLOCK_RAIL_SPLIT_LATENCY at either corner, and hclk is no later at
# the fast corner than before the step.
proc max_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    return $worst
}

proc part_master {master parts} {
    set db [ord::get_db]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [$master getName] -> family drive]} {
        return NULL
    }
    foreach size {1 2 4 8 16} {
        if {$size * $parts >= $drive && [$db findMaster ${family}_$size] ne "NULL"} {
            return [$db findMaster ${family}_$size]
        }
    }
    return $master
}

# Rows for the parts, nearest first: its own row and rows two or more away, no two of them next
# to each other, so that no two parts share a rail.
proc part_rows {inst region width count current room} {
    upvar #0 row_boxes row_boxes rail_reach rail_reach
    lassign [$inst getLocation] x y
    set height [expr {[lindex $row_boxes 0 3] - [lindex $row_boxes 0 1]}]
    set offsets {}
    set used {}
    for {set step 0} {$step * $height <= $rail_reach && [llength $used] < $count} {incr step} {
        foreach offset [lsort -unique [list $step [expr {-$step}]]] {
            if {[llength $used] >= $count} {
                continue
            }
            if {[llength [lmap other $used {if {abs($other - $offset) > 1} continue; set other}]] > 0} {
                continue
            }
            foreach row $row_boxes {
                lassign $row rx0 ry0 rx1 ry1
                if {round(($ry0 - $y) / double($height)) != $offset} {
                    continue
                }
                set found 0
                foreach at [free_spots $row $width $x] {
                    if {abs($at - $x) + abs($ry0 - $y) > $rail_reach} {
                        break
                    }
                    set shares [cell_shares $at $ry0 [expr {$at + $width}] $ry1]
                    if {[llength $shares] > 0 && (!$room || [fits $shares $current])
                        && [region_allows $region $at $ry0 [expr {$at + $width}] $ry1]} {
                        lappend offsets [list $row $at]
                        lappend used $offset
                        set found 1
                        break
                    }
                }
                if {$found} {
                    break
                }
            }
        }
    }
    return $offsets
}

# A register or SRAM branch buffer under dont_touch keeps it, but may change the net of its clock
# pin for a part of the cell that drove it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

set split_count $::env(CLOCK_RAIL_SPLIT)
set moved_means [clock_means]
set split 0
set unsplit {}
foreach inst $homeless {
    set name [$inst getName]
    set clock [dict get $tree $inst]
    set output [output_of $inst]
    set sinks [lmap iterm [[$output getNet] getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    if {[$inst isDoNotTouch] || [part_master [$inst getMaster] 2] eq "NULL" || [llength $sinks] < 2} {
        lappend unsplit $inst
        continue
    }

    # Every part joins the net that drove the cell, so the parts must leave that driver within the
    # fanout limit.
    set driver_loads [llength [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]]
    set most [expr {min($split_count, [llength $sinks], $::env(CLOCK_RAIL_MAX_FANOUT) - $driver_loads + 1)}]
    if {$most < 2} {
        lappend unsplit $inst
        utl::info FLW 998 "$name left whole: its driver has $driver_loads loads."
        continue
    }
    set region [home_region $inst $clock]
    set current [dict get $cell_power $name]
    set old_shares [inst_shares $inst]
    add_load $old_shares [expr {-$current}]
    release $inst
    set places {}
    for {set count $most} {$count >= 2} {incr count -1} {
        set master [part_master [$inst getMaster] $count]
        foreach room {1 0} {
            set places [part_rows $inst $region [$master getWidth] $count [expr {$current / $count}] $room]
            if {[llength $places] == $count} {
                break
            }
        }
        if {[llength $places] == $count} {
            break
        }
    }
    if {$count < 2} {
        occupy $inst
        add_load $old_shares $current
        lappend unsplit $inst
        utl::info FLW 986 "$name left whole: no two free rows within reach."
        continue
    }

    set slew_before [max_slew $sinks]
    set input [[$inst findITerm A] getNet]
    set old_net [$output getNet]
    set old_master [$inst getMaster]
    lassign [$inst getLocation] old_x old_y
    set old_orient [$inst getOrient]

    set sinks [lsort -command {apply {{a b} {
        expr {[lindex [pin_place $a] 1] - [lindex [pin_place $b] 1]}
    }}} $sinks]
    set places [lsort -command {apply {{a b} {
        expr {[lindex $a 0 1] - [lindex $b 0 1]}
    }}} $places]
    set joined [expr {$region eq "hclk_registers" && [$inst getGroup] eq "NULL"}]
    if {$joined} {
        $hclk_group addInst $inst
    }
    set parts {}
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $places $index] row at
        if {$index == 0} {
            set part $inst
            $inst swapMaster $master
            set net $old_net
        } else {
            set part [odb::dbInst_create $block $master ${name}_part$index]
            set net [odb::dbNet_create $block ${name}_part${index}_net]
            $net setSigType CLOCK
            foreach iterm [$part getITerms] {
                switch [[$iterm getMTerm] getSigType] {
                    POWER { $iterm connect [$block findNet VDD] }
                    GROUND { $iterm connect [$block findNet VSS] }
                    default { $iterm connect [expr {[$iterm isInputSignal] ? $input : $net}] }
                }
            }
            $part setPlacementStatus PLACED
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] addInst $part
            }
            lappend nets $net
        }
        place_at $part $row $at
        # Sinks shared out evenly, so that no part is left without a load
        set first_sink [expr {$index * [llength $sinks] / $count}]
        set last_sink [expr {($index + 1) * [llength $sinks] / $count - 1}]
        foreach iterm [lrange $sinks $first_sink $last_sink] {
            if {$net ne $old_net} {
                reconnect $iterm $net
            }
        }
        lappend parts $part
    }

    set means_after [clock_means]
    set slew_after [max_slew $sinks]
    set grown [expr {max([dict get $means_after $clock slow] - [dict get $moved_means $clock slow],
                         [dict get $means_after $clock fast] - [dict get $moved_means $clock fast])}]
    if {$slew_after <= max($::env(CTS_MAX_SLEW), $slew_before) && $grown <= $::env(CLOCK_RAIL_SPLIT_LATENCY)
        && [dict get $means_after hclk fast] <= $hclk_limit} {
        foreach part $parts {
            add_load [inst_shares $part] [expr {$current / $count}]
            dict set cell_power [$part getName] [expr {$current / $count}]
            dict set tree $part $clock
        }
        set rule [$old_net getNonDefaultRule]
        foreach net $nets {
            if {$rule ne "NULL"} {
                assign_ndr -ndr [$rule getName] -net [$net getName]
            }
        }
        incr split
        utl::info FLW 985 [format "%s split in %d %s: slew %.3f ns, was %.3f; the splits add %+.3f ns to its clock at most." \
            $name $count [$master getName] $slew_after $slew_before $grown]
        continue
    }

    foreach part [lrange $parts 1 end] net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                reconnect $iterm $old_net
            }
        }
        release $part
        odb::dbInst_destroy $part
        odb::dbNet_destroy $net
    }
    if {$joined} {
        $hclk_group removeInst $inst
    }
    release $inst
    $inst swapMaster $old_master
    $inst setOrient $old_orient
    $inst setLocation $old_x $old_y
    occupy $inst
    add_load $old_shares $current
    lappend unsplit $inst
    utl::info FLW 986 [format "%s left whole: split gave slew %.3f ns (%.3f before), and the splits would add %+.3f ns to its clock." \
        $name $slew_after $slew_before $grown]
}
utl::info FLW 987 "$split cells split, [llength $unsplit] not."
if {$split > 0 && [info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}

# ONE-SIDED RAILS
# A cell that could neither move nor split still leaves an overloaded stack for the nearest site
# whose stacks have room, with a stack on one side only if need be, or else for the site whose
# most loaded stack ends lowest, where that is lower than its own.
set kept {}
set spread 0
foreach inst $unsplit {
    if {![weak $inst]} {
        continue
    }
    set clock [dict get $tree $inst]
    set current [dict get $cell_power [$inst getName]]
    set region [home_region $inst $clock]
    set old_shares [inst_shares $inst]
    add_load $old_shares [expr {-$current}]
    set site [nearest_site $inst $region $current 1]
    if {$site eq ""} {
        set site [least_loaded_site $inst $region $current]
        if {$site ne "" && [lindex $site 3] >= [stack_peak $old_shares $current]} {
            set site {}
        }
    }
    if {$site eq "" || [fits $old_shares $current]} {
        add_load $old_shares $current
        lappend kept $inst
        continue
    }
    lassign $site distance row at
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set joined [expr {$region eq "hclk_registers" && [$inst getGroup] eq "NULL"}]
    place_at $inst $row $at
    if {$joined} {
        $hclk_group addInst $inst
    }
    if {$clock eq "hclk" && [hclk_fast] > $hclk_limit} {
        if {$joined} {
            $hclk_group removeInst $inst
        }
        release $inst
        $inst setOrient $orient
        $inst setLocation $x $y
        occupy $inst
        add_load $old_shares $current
        lappend kept $inst
        continue
    }
    add_load [inst_shares $inst] $current
    incr spread
    utl::info FLW 995 [format "%-36s %-14s %6.1f uW moved %.1f um to (%.2f, %.2f), on stacks of %.1f uW at most." \
        [$inst getName] [[$inst getMaster] getName] [expr {$current * 1e6}] [expr {$distance / double($dbu)}] \
        [expr {$at / double($dbu)}] [expr {[lindex $row 1] / double($dbu)}] [expr {[stack_peak [inst_shares $inst] 0] * 1e6}]]
}
utl::info FLW 996 "$spread cells moved to rails with more room on their stacks, [llength $kept] left where they were."
foreach inst $kept {
    utl::info FLW 988 [format "%-36s %-14s %6.1f uW left at (%.2f, %.2f)." [$inst getName] \
        [[$inst getMaster] getName] [expr {[dict get $cell_power [$inst getName]] * 1e6}] \
        [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}

# LEGALIZE
# Legalizing shifts cells by a site or a row, and can make hclk a fraction of a picosecond later.
# The hclk moves are then taken back, the last first, until it is not.
detailed_placement
set after [clock_means]
set hclk_moves [lreverse [lmap move $moves {if {[dict get $tree [lindex $move 0]] ne "hclk"} continue; set move}]]
set put_back 0
while {[dict get $after hclk fast] > $hclk_limit && $put_back < [llength $hclk_moves]} {
    lassign [lindex $hclk_moves $put_back] inst - x y orient joined
    if {$joined} {
        $hclk_group removeInst $inst
    }
    release $inst
    $inst setOrient $orient
    $inst setLocation $x $y
    occupy $inst
    incr put_back
    detailed_placement
    set after [clock_means]
}
set moves [lmap move $moves {if {[lsearch -exact [lrange $hclk_moves 0 [expr {$put_back - 1}]] $move] >= 0} continue; set move}]
if {$put_back > 0} {
    utl::info FLW 993 "$put_back hclk moves taken back after legalizing."
}
if {[dict get $after hclk fast] > $hclk_limit} {
    utl::warn FLW 994 [format "hclk is %.4f ns at the fast corner after the step, %.4f ns before." \
        [dict get $after hclk fast] [dict get $before hclk fast]]
}
set stack_loads [dict create]
dict for {inst clock} $tree {
    if {[dict exists $cell_power [$inst getName]]} {
        add_load [inst_shares $inst] [dict get $cell_power [$inst getName]]
    }
}
set still [llength [lmap move $moves {if {[two_sided [inst_shares [lindex $move 0]]]} continue; set move}]]
set overloaded [llength [lmap {stack load} $stack_loads {if {$load <= $stack_budget} continue; set stack}]]
utl::info FLW 989 "Mean latency slow/fast before the moves: [format_means $before] ns."
utl::info FLW 990 "Mean latency slow/fast after legalizing: [format_means $after] ns; $still moved cells legalized off their rails; $overloaded stacks over the budget."
