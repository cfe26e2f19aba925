# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [[$block getCoreArea] xMin]
set srams {}
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [[$inst getMaster] getName]
        if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
            lappend columns $inst
        }
    }
}
set srams [lsort -unique $srams]

# CORE GRID
# The block's supply pins are its TopMetal1 straps, which reach the rails through stacked vias.
# Two cut columns a stack keep the vias from closing the vertical tracks under each strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_pitch 75.6
set strap_offset 13.6
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Each SRAM column gets its own TopMetal1 straps at a third of the core pitch, in step with the
# core straps so that the two sets coincide. They run the height of the core like every core
# strap, because a macro grid on TopMetal1 would be cut off from the core straps.
set column_pitch [expr {$strap_pitch / 3}]
foreach inst $columns {
    set box [$inst getBBox]
    set left [expr {([$box xMin] - $core_x0) / double($dbu) + 2.0}]
    set right [expr {([$box xMax] - $core_x0) / double($dbu) - 2.0}]
    set offset [expr {$strap_offset + ceil(($left - $strap_offset) / $column_pitch) * $column_pitch}]
    set count [expr {int(floor(($right - $offset) / $column_pitch)) + 1}]
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $column_pitch \
        -offset [format %.3f $offset] -number_of_straps $count
}

# SRAM ROWS
# Their supply bars run north to south on Metal4, so Metal5 straps cross them, 15 um apart. The
# VDD! bars reach only 38.8 um in from the pin edge, and a VDD strap lands inside that at R0 and MX.
define_pdn_grid -name sram_rows -macro -cells $srams -orient {R0 MX R180 MY} -halo 2.0 \
    -voltage_domains CORE
add_pdn_stripe -grid sram_rows -layer Metal5 -width 5.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

# SRAM COLUMNS
# Turned a quarter, the bars run east to west under the Metal5 straps and never meet them. The
# column's TopMetal1 straps cross them instead, with stacked vias down to Metal4.
define_pdn_grid -name sram_columns -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -halo 2.0 \
    -voltage_domains CORE
add_pdn_connect -grid sram_columns -layers {Metal4 TopMetal1}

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
    # The TopVia1 array keeps the strap's width on TopMetal1, so its enclosure there shrinks.
    set wide [dict create]
    set count 0
    dict for {place vias} $stacks {
        lassign $place x y
        foreach pair $vias {
            lassign $pair swire box
            set via [$box getBlockVia]
            set name [regsub {_1_\d+(_\d+_\d+)$} [$via getName] "_1_${columns}\\1"]
            if {![dict exists $wide [$via getName]]} {
                set params [$via getViaParams]
                set old [$params getNumCutCols]
                set size [$params getXCutSize]
                set space [$params getXCutSpacing]
                if {[$params getNumCutRows] != 1 || $old >= $columns || $name eq [$via getName]} {
                    utl::error FLW 925 "Wider stacks: [$via getName] has [$params getNumCutRows] by $old cuts."
                }
                if {[[$params getCutLayer] getName] eq "TopVia1"} {
                    set pad [expr {$old * $size + ($old - 1) * $space + 2 * [$params getXTopEnclosure]}]
                    $params setXTopEnclosure [expr {($pad - $columns * $size - ($columns - 1) * $space) / 2}]
                }
                $params setNumCutCols $columns
                set copy [$block findVia $name]
                if {$copy eq "NULL"} {
                    set copy [odb::dbVia_create $block $name]
                    $copy setViaGenerateRule [$via getViaGenerateRule]
                    $copy setViaParams $params
                }
                dict set wide [$via getName] $copy
            }
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire [dict get $wide [$via getName]] $x $y $shape
            incr count
        }
    }
    return [list [dict size $stacks] $count]
}

# IMAGE CHANNEL STACKS
# Every VDD rail between image banks 3 and 2 is fed by one stack, in the strap column at
# IMAGE_STACK_X, so those stacks take IMAGE_STACK_COLUMNS cut columns.
proc widen_image_stacks {args} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set column_x [expr {round($::env(IMAGE_STACK_X) * $dbu)}]

    # channel between the banks
    set boxes {}
    foreach role {image_bank_3 image_bank_2} {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])u_${role}(\[./_\]|\$)" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            utl::error FLW 924 "Image channel stacks: [llength $found] SRAMs match $role."
        }
        lappend boxes [[lindex $found 0] getBBox]
    }
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes] west east
    set x0 [$west xMax]
    set x1 [$east xMin]
    set y0 [expr {max([$west yMin], [$east yMin])}]
    set y1 [expr {min([$west yMax], [$east yMax])}]
    if {$column_x <= $x0 || $column_x >= $x1} {
        utl::error FLW 924 "Image channel stacks: x $::env(IMAGE_STACK_X) um lies outside the channel."
    }
    lassign [widen_stacks VDD [list $column_x] $y0 $y1 $::env(IMAGE_STACK_COLUMNS)] stacks count
    utl::info FLW 926 [format "%d VDD stacks at x %.3f um between y %.3f and %.3f um widened to %d cut columns (%d vias)." \
        $stacks $::env(IMAGE_STACK_X) [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        $::env(IMAGE_STACK_COLUMNS) $count]

    # spans that the drop trace found over
    # Each WIDE_STACKS entry is net:x,x,...:y low:y high:cut columns, in um.
    foreach entry $::env(WIDE_STACKS) {
        lassign [split $entry :] net xs low high columns
        set column_xs [lmap x [split $xs ,] {expr {round($x * $dbu)}}]
        lassign [widen_stacks $net $column_xs [expr {round($low * $dbu)}] [expr {round($high * $dbu)}] $columns] stacks count
        utl::info FLW 927 [format "%d %s stacks at x %s um between y %s and %s um widened to %d cut columns (%d vias)." \
            $stacks $net $xs $low $high $columns $count]
    }
}
trace add execution pdngen leave widen_image_stacks
