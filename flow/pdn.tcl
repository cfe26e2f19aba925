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
source [file join [file dirname [info script]] stacks.tcl]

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
