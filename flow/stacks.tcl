# WIDER STACKS
# A rail with one two-cut stack (42 ohm) keeps within the drop goal up to 37.7 uA only. pdngen sets
# the cut count for a whole grid, so the vias of chosen stacks are replaced once the flow's pdngen
# returns. Each stack is found by its net, its x and a y window.
proc widen_stacks {net column_xs y0 y1 columns} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set stacks [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            lassign [$box getViaXY] x y
            if {$x in $column_xs && $y > $y0 && $y < $y1} {
                dict lappend stacks [list $x $y] [list $swire $box]
            }
        }
    }
    if {[dict size $stacks] == 0} {
        utl::error FLW 925 "Wider stacks: no $net stack at x [lmap x $column_xs {expr {$x / double($dbu)}}] um between y [expr {$y0 / double($dbu)}] and [expr {$y1 / double($dbu)}] um."
    }
    # A place without a Via1 is a strap's own via, not a rail's stack, and stays.
    dict for {place vias} $stacks {
        set cuts [lmap pair $vias {[[[[lindex $pair 1] getBlockVia] getViaParams] getCutLayer] getName}]
        if {"Via1" ni $cuts} {
            dict unset stacks $place
            continue
        }
        if {[lsort $cuts] ne {TopVia1 Via1 Via2 Via3 Via4}} {
            utl::error FLW 925 [format "Wider stacks: the %s stack at (%.3f, %.3f) um has the cuts {%s}." \
                $net {*}[lmap value $place {expr {$value / double($dbu)}}] $cuts]
        }
    }

    if {[dict size $stacks] == 0} {
        utl::error FLW 925 "Wider stacks: no $net rail stack at x [lmap x $column_xs {expr {$x / double($dbu)}}] um between y [expr {$y0 / double($dbu)}] and [expr {$y1 / double($dbu)}] um."
    }

    # wider vias
    # The TopVia1 array keeps the strap's width on TopMetal1, so its enclosure there shrinks. It
    # takes only as many columns as keep that enclosure at the one pdngen gave across the strap
    # (four in a 4 um strap), and a stack asked for more keeps its TopVia1 array as it is.
    set wide [dict create]
    set count 0
    dict for {place vias} $stacks {
        lassign $place x y
        foreach pair $vias {
            lassign $pair swire box
            set via [$box getBlockVia]
            if {![dict exists $wide [$via getName]]} {
                set params [$via getViaParams]
                set old [$params getNumCutCols]
                set size [$params getXCutSize]
                set space [$params getXCutSpacing]
                if {[$params getNumCutRows] != 1 || $old >= $columns} {
                    utl::error FLW 925 "Wider stacks: [$via getName] has [$params getNumCutRows] by $old cuts."
                }
                set fit $columns
                if {[[$params getCutLayer] getName] eq "TopVia1"} {
                    set pad [expr {$old * $size + ($old - 1) * $space + 2 * [$params getXTopEnclosure]}]
                    set fit [expr {min($columns, ($pad - 2 * [$params getYTopEnclosure] + $space) / ($size + $space))}]
                }
                if {$fit <= $old} {
                    dict set wide [$via getName] NULL
                } else {
                    set name [regsub {_1_\d+(_\d+_\d+)$} [$via getName] "_1_${fit}\\1"]
                    if {$name eq [$via getName]} {
                        utl::error FLW 925 "Wider stacks: [$via getName] has no cut count in its name."
                    }
                    if {[[$params getCutLayer] getName] eq "TopVia1"} {
                        $params setXTopEnclosure [expr {($pad - $fit * $size - ($fit - 1) * $space) / 2}]
                    }
                    $params setNumCutCols $fit
                    set copy [$block findVia $name]
                    if {$copy eq "NULL"} {
                        set copy [odb::dbVia_create $block $name]
                        $copy setViaGenerateRule [$via getViaGenerateRule]
                        $copy setViaParams $params
                    }
                    dict set wide [$via getName] $copy
                }
            }
            if {[dict get $wide [$via getName]] eq "NULL"} {
                continue
            }
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire [dict get $wide [$via getName]] $x $y $shape
            incr count
        }
    }
    return [list [dict size $stacks] $count]
}


# ROUTED LAYOUT
# On a routed layout the wider vias can meet the wires of signal and clock nets on Metal1 to
# Metal5. Each entry of places is net:x,x,...:y:cut columns, in um, one rail's stacks. The nets
# with a wire shape within clearance (um) of a wider via's shapes are returned, to be routed again.
proc widen_routed_stacks {places clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set margin [expr {round($clearance * $dbu)}]
    set rects {}
    foreach entry $places {
        lassign [split $entry :] net xs y columns
        set column_xs [lmap x [split $xs ,] {expr {round($x * $dbu)}}]
        set y [expr {round($y * $dbu)}]
        lassign [widen_stacks $net $column_xs [expr {$y - 1}] [expr {$y + 1}] $columns] stacks count
        utl::info FLW 928 [format "%d %s stacks at x %s um, y %.3f um widened to %d cut columns (%d vias)." \
            $stacks $net $xs [expr {$y / double($dbu)}] $columns $count]
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                lassign [$box getViaXY] x via_y
                if {$x ni $column_xs || $via_y != $y} {
                    continue
                }
                foreach shape [[$box getBlockVia] getBoxes] {
                    lappend rects [list [[$shape getTechLayer] getName] \
                        [expr {$x + [$shape xMin] - $margin}] [expr {$y + [$shape yMin] - $margin}] \
                        [expr {$x + [$shape xMax] + $margin}] [expr {$y + [$shape yMax] + $margin}]]
                }
            }
        }
    }

    # nets whose wires come within the margin
    set found {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set area [[$net getWire] getBBox]
        set near {}
        foreach rect $rects {
            lassign $rect layer x0 y0 x1 y1
            if {[$area xMin] <= $x1 && [$area xMax] >= $x0 && [$area yMin] <= $y1 && [$area yMax] >= $y0} {
                lappend near $rect
            }
        }
        if {[llength $near] == 0} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        set meets 0
        while {!$meets && [$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach rect $near {
                lassign $rect layer x0 y0 x1 y1
                if {$layer in $layers && [$shape xMin] <= $x1 && [$shape xMax] >= $x0
                        && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
                    set meets 1
                    break
                }
            }
        }
        if {$meets} {
            lappend found $net
        }
    }
    return $found
}
