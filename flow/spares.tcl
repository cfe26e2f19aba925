set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}
proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# GROUP CONTENTS
# SPARE_CELLS lists role:master:count. The cells are packed, largest first, into SPARE_ROWS rows
# of the least width that takes them, so a group is a small block of whole rows.
set members {}
foreach item $::env(SPARE_CELLS) {
    lassign [split $item :] role master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ![string is integer -strict $count]} {
        utl::error FLW 991 "SPARE_CELLS item $item names no cell of the kit."
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${role}_$index $master]
    }
}
lappend members [list tie_high [$db findMaster sg13g2_tiehi]] [list tie_low [$db findMaster sg13g2_tielo]]
set members [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members]

set layout {}
set total_width [tcl::mathop::+ {*}[lmap member $members {[lindex $member 1] getWidth}]]
set widest [tcl::mathfunc::max {*}[lmap member $members {[lindex $member 1] getWidth}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::group_width [expr {max($widest, round(ceil(double($total_width) / $::env(SPARE_ROWS) / $site_width)) * $site_width)}]
while {1} {
    set layout {}
    set slots {}
    foreach member $members {
        set width [[lindex $member 1] getWidth]
        set placed 0
        for {set row 0} {$row < [llength $slots]} {incr row} {
            if {[lindex $slots $row] + $width <= $::group_width} {
                lappend layout [list {*}$member $row [lindex $slots $row]]
                lset slots $row [expr {[lindex $slots $row] + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend layout [list {*}$member [llength $slots] 0]
            lappend slots $width
        }
    }
    if {[llength $slots] <= $::env(SPARE_ROWS)} {
        break
    }
    incr ::group_width $site_width
}
set ::group_rows [llength $slots]

# ROWS
# Rows by their lower edge, each with its pieces along x, so that a group's rows are found by
# looking up the rows above its first one.
set site [[lindex [$block getRows] 0] getSite]
set ::row_height [$site getHeight]
set ::site_width [$site getWidth]
set ::rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_piece {y x0 x1} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach piece [dict get $::rows $y] {
        lassign $piece px0 px1 orient
        if {$x0 >= $px0 && $x1 <= $px1} {
            return $piece
        }
    }
    return {}
}

# KEEP-OUTS
# Groups stay out of the column mouths, which are kept for wires. The partly blocked gap between
# ingress buffer 1 and the routing table takes groups, because placement puts registers there that
# no group outside it reaches.
set ::keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend ::keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 1
        }
    }
    return 0
}

# The lower left corner of the free place for a block of cells nearest to a point, within reach.
# Places are tried half a block apart, nearest first.
set ::groups {}
proc free_place {x y reach {width ""} {block_rows ""}} {
    set width [expr {$width eq "" ? $::group_width : $width}]
    set block_rows [expr {$block_rows eq "" ? $::group_rows : $block_rows}]
    set x_origin [lindex [lindex [dict values $::rows] 0 0] 0]
    set step [expr {round(ceil($width / 2.0 / $::site_width)) * $::site_width}]
    set height [expr {$block_rows * $::row_height}]
    set candidates {}
    foreach y0 [dict keys $::rows] {
        set dy [expr {abs($y0 + $height / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        set from [expr {$x - $reach - $width / 2}]
        set from [expr {$x_origin + round(ceil(double($from - $x_origin) / $::site_width)) * $::site_width}]
        for {set x0 $from} {$x0 + $width / 2 <= $x + $reach} {incr x0 $step} {
            lappend candidates [list [expr {abs($x0 + $width / 2 - $x) + $dy}] $x0 $y0]
        }
    }
    set near_groups {}
    foreach group $::groups {
        lassign [lindex $group 1] gx gy
        if {abs($gx - $x) + abs($gy - $y) < 4 * $reach} {
            lappend near_groups [lindex $group 0]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x0 y0
        set fits 1
        for {set row 0} {$row < $block_rows} {incr row} {
            if {[row_piece [expr {$y0 + $row * $::row_height}] $x0 [expr {$x0 + $width}]] eq ""} {
                set fits 0
                break
            }
        }
        set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
        if {$fits && ![overlaps $box $::keep_outs] && ![overlaps $box $near_groups]} {
            return $box
        }
    }
    return {}
}

# SRAM PLACES
proc sram {role} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])u_${role}(\[./_\]|\$)" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 992 "No SRAM for $role."
}
set die [$block getDieArea]
set core [$block getCoreArea]
set half_w [expr {([$die xMin] + [$die xMax]) / 2}]
set half_h [expr {([$die yMin] + [$die yMax]) / 2}]
set column_top 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] <= $half_w && [$box yMin] > $half_h / 2} {
        set column_top [expr {max($column_top, [$box yMax])}]
    }
}

# ZONES
# The logic that a late fix is most likely to touch gets groups at the closer pitch: the AHB
# slave, crossing and registers in the strip north of the west leg's columns, the ingress
# receiver west of the ingress pair and the egress transmitter in the corner below the egress
# pair. Lane control lies among the lanes' datapath over the whole south strip, which has the
# wider pitch.
set ingress [sram ingress_buffer_0]
set egress [sram egress_buffer_1]
set egress_low [sram egress_buffer_0]
set zones [list \
    [list [$core xMin] $column_top $half_w [$core yMax]] \
    [list [$core xMin] [$ingress yMin] [$ingress xMin] [$ingress yMax]] \
    [list [$core xMin] [$core yMin] [$egress xMax] [$egress_low yMin]]]

# The AHB pins' span, over which the revision ties stand.
set ahb_x0 [$die xMax]
set ahb_x1 0
foreach bterm [$block getBTerms] {
    if {[string match ahb_* [$bterm getName]]} {
        set box [$bterm getBBox]
        set ahb_x0 [expr {min($ahb_x0, [$box xMin])}]
        set ahb_x1 [expr {max($ahb_x1, [$box xMax])}]
    }
}
# METAL REVISION
# The two ties of each revision bit stand side by side in the north strip over the AHB pins, fixed
# before placement, so that the read logic of ID is placed beside them and a metal-only change of a bit
# is a short wire from one tie to the other.
set revision {}
foreach inst [$block getInsts] {
    if {[string match eco_revision* [$inst getName]]} {
        lappend revision [list [$inst getName] $inst]
    }
}
set revision [lmap item [lsort -dictionary -index 0 $revision] {lindex $item 1}]
if {[llength $revision] == 0 || [llength $revision] % 2} {
    utl::error FLW 994 "The metal revision field has [llength $revision] ties, not a pair for each bit."
}
set pairs_per_row [expr {([llength $revision] / 2 + 1) / 2}]
set pair_width 0
foreach inst [lrange $revision 0 1] {
    incr pair_width [[$inst getMaster] getWidth]
}
set box [free_place [expr {($ahb_x0 + $ahb_x1) / 2}] [expr {($column_top + [$core yMax]) / 2}] \
    [dbu $::env(SPARE_PITCH)] [expr {$pairs_per_row * $pair_width}] 2]
if {$box eq ""} {
    utl::error FLW 995 "No place for the metal revision ties in the AHB zone."
}
lassign $box x0 y0
set index 0
foreach inst $revision {
    set row [expr {$index / (2 * $pairs_per_row)}]
    set x [expr {$x0 + ($index % (2 * $pairs_per_row)) * $pair_width / 2}]
    set y [expr {$y0 + $row * $::row_height}]
    $inst setOrient [lindex [row_piece $y $x [expr {$x + [[$inst getMaster] getWidth]}]] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
}
lappend ::keep_outs $box
utl::info FLW 996 [format "%d metal revision ties fixed at (%.1f, %.1f) um." [llength $revision] [um $x0] [um $y0]]

# GROUP PLACES
# A grid over the core at each pitch, each point moved to the nearest free place within half a
# pitch. A point of the close grid is dropped where a group already stands within its pitch.
proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
foreach {pitch dense} [list [dbu $::env(SPARE_PITCH)] 0 [dbu $::env(SPARE_ZONE_PITCH)] 1] {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            if {$x > $half_w && $y > $half_h} {
                continue
            }
            if {$dense} {
                set zoned 0
                foreach zone $zones {
                    set zoned [expr {$zoned || [in_box $x $y $zone]}]
                }
                set near 0
                foreach group $::groups {
                    lassign [lindex $group 1] gx gy
                    set near [expr {$near || abs($gx - $x) + abs($gy - $y) < $pitch}]
                }
                if {!$zoned || $near} {
                    continue
                }
            }
            set box [free_place $x $y [expr {$pitch / 2}]]
            if {$box ne ""} {
                lassign $box x0 y0 x1 y1
                lappend ::groups [list $box [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
            }
        }
    }
}

# NETS OF THE SPARE REGISTERS
# The core reset is the cell-driven net behind the most reset pins, as the reset tree finds it
# later. Every spare register joins it, core_clk and scan enable now, and those by the hclk
# registers move to hclk and ahb_hresetn once global placement has shown where they are. The
# tree builder, the reset trees and the scan chains then take them in like any other register.
set behind [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" &&
           [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "NULL" && [llength [$net getBTerms]] == 0 &&
        ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        dict incr behind $net
    }
}
set core_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $behind] 0]
set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# GROUPS
# Gate inputs are shared between the group's two ties, so that each keeps free fanout for a fix.
# Outputs stay open, and every cell is fixed where it is made.
set high_inputs $::env(SPARE_HIGH_INPUTS)
set index 0
foreach group $::groups {
    lassign $group box centre
    lassign $box x0 y0
    set prefix [format "eco_spare_%03d" $index]
    incr index
    set tie_nets [dict create \
        high [odb::dbNet_create $block ${prefix}_high] \
        low [odb::dbNet_create $block ${prefix}_low]]

    foreach cell $layout {
        lassign $cell role master row offset
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        set y [expr {$y0 + $row * $::row_height}]
        $inst setOrient [lindex [row_piece $y $x0 [expr {$x0 + $::group_width}]] 2]
        $inst setLocation [expr {$x0 + $offset}] $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND}} {
                continue
            }
            if {$role eq "tie_high" && [$iterm isOutputSignal]} {
                $iterm connect [dict get $tie_nets high]
            } elseif {$role eq "tie_low" && [$iterm isOutputSignal]} {
                $iterm connect [dict get $tie_nets low]
            } elseif {[string match flop_* $role]} {
                switch $pin {
                    CLK { $iterm connect $core_clock }
                    RESET_B { $iterm connect $core_reset }
                    SCE { $iterm connect $scan_enable }
                    D { $iterm connect [dict get $tie_nets low] }
                }
            } elseif {[$iterm isInputSignal]} {
                set value [expr {"[$master getName]/$pin" in $high_inputs ? "high" : "low"}]
                $iterm connect [dict get $tie_nets $value]
            }
        }
        $inst setDoNotTouch 1
    }
    dict for {value net} $tie_nets {
        $net setDoNotTouch 1
    }
}
global_connect

set cell_area 0
foreach cell $layout {
    set master [lindex $cell 1]
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
utl::info FLW 993 [format "%d spare groups of %d cells, %.1f x %.2f um, %.0f um2 of cells in all." \
    [llength $::groups] [llength $layout] \
    [um $::group_width] [um [expr {$::group_rows * $::row_height}]] [expr {[llength $::groups] * [um [um $cell_area]]}]]

# PARTIAL BLOCKAGES
# A fixed cell may not stand under a blockage, even a partial one, so the gap's blockage is cut
# into pieces around the groups in it, each piece with the gap's density.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set outer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set inside {}
    foreach group $::groups {
        if {[overlaps [lindex $group 0] [list $outer]]} {
            lappend inside [lindex $group 0]
        }
    }
    if {[llength $inside] == 0} {
        continue
    }
    set density [$blockage getMaxDensity]
    lassign $outer x0 y0 x1 y1
    set cuts [list $y0 $y1]
    foreach group $inside {
        lappend cuts [expr {max($y0, [lindex $group 1])}] [expr {min($y1, [lindex $group 3])}]
    }
    set cuts [lsort -integer -unique $cuts]
    set pieces {}
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set xs [list $x0]
        foreach group [lsort -integer -index 0 $inside] {
            lassign $group gx0 gy0 gx1 gy1
            if {$gy0 < $high && $gy1 > $low} {
                lappend xs [expr {max($x0, $gx0)}] [expr {min($x1, $gx1)}]
            }
        }
        lappend xs $x1
        foreach {left right} $xs {
            if {$right > $left} {
                lappend pieces [list $left $low $right $high]
            }
        }
    }
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
        set new [odb::dbBlockage_create $block {*}$piece]
        $new setMaxDensity $density
    }
    utl::info FLW 997 [format "Partial blockage at (%.1f, %.1f) cut into %d pieces around %d spare groups." \
        [um $x0] [um $y0] [llength $pieces] [llength $inside]]
}
