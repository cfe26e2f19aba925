set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# SYNTHESIZED AREA
# Every flop is counted at the size of the scan flop that replaces it after this step, and each tie
# cell as the shared tie cells that placement makes of it.
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu) / $dbu}]
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [sta::sta_to_db_inst $cell] 1
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[dict exists $flops $inst]} {
        set cell_area [expr {$cell_area + $scan_flop_area}]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                set loads [llength [$net getBTerms]]
                foreach load [$net getITerms] {
                    incr loads [$load isInputSignal]
                }
            }
        }
        set ties [expr {($loads + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
        set cell_area [expr {$cell_area + $ties * $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 13} {
    utl::error FLW 901 "Expected 13 SRAMs, found [llength $macros]."
}

# L OUTLINE
# The die is held at the outline of the first release, which the chip's floorplan holds, rather
# than sized again from this netlist. The bounding box is W by H, the notch takes its northeast
# quarter, and the margin m is kept all round, so the core of the L is (W - 2 mx)(H - 2 my) - W H / 4.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set half_w [expr {$width / 2}]
set half_h [expr {$height / 2}]
set core_l [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $half_w * $half_h}]
utl::info FLW 902 [format "Cells %.0f um2 (flops as scan flops, ties shared), SRAMs %.0f um2, L %.3f x %.3f mm, core %.0f um2, utilization %.1f%%." \
    $cell_area $macro_area [expr {$width / 1000}] [expr {$height / 1000}] $core_l [expr {100 * ($cell_area + $macro_area) / $core_l}]]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$width - $margin_x}]
set core_y1 [expr {$height - $margin_y}]
set inner_x [expr {$half_w - $margin_x}]
set inner_y [expr {$half_h - $margin_y}]
set die [list 0 0 $width 0 $width $half_h $half_w $half_h $half_w $height 0 $height]
set core [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $inner_y $inner_x $inner_y $inner_x $core_y1 $core_x0 $core_y1]
initialize_floorplan -die_area [lmap value $die {format %.3f $value}] \
    -core_area [lmap value $core {format %.3f $value}] -site [$site getName]
source $::env(MAKE_TRACKS)

# NOTCH
# The notch belongs to the security module, so no wire of this block may enter it on any layer.
set notch [lmap value [list $half_w $half_h $width $height] {expr {round($value * $dbu)}}]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# The router keeps the layers' spacing from a blockage, so a band of NOTCH_BAND along the notch's
# two inner edges holds every signal wire NOTCH_BAND + 0.21 um from the notch. The band lies in the
# die margin, outside the core, and the final stage deletes it with the other obstructions.
set band [expr {round($::env(NOTCH_BAND) * $dbu)}]
if {$band <= 0 || $band > round(min($margin_x, $margin_y) * $dbu)} {
    utl::error FLW 910 "NOTCH_BAND of $::env(NOTCH_BAND) um does not fit the die margin."
}
lassign $notch notch_x notch_y die_x die_y
set bands [list [list [expr {$notch_x - $band}] [expr {$notch_y - $band}] $notch_x $die_y] \
               [list $notch_x [expr {$notch_y - $band}] $die_x $notch_y]]
set tech [$db getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set banded {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        continue
    }
    foreach box $bands {
        odb::dbObstruction_create $block $layer {*}$box
    }
    lappend banded [$layer getName]
}
utl::info FLW 915 [format "Routing band of %.3f um along the notch edges on %s." [expr {$band / double($dbu)}] [join $banded {, }]]

# SRAM ROLES
set roles {
    ingress_buffer_0 ingress_buffer_1 route_table
    descriptor_bank_0 descriptor_bank_1 descriptor_bank_2 descriptor_bank_3
    image_bank_0 image_bank_1 image_bank_2 image_bank_3
    egress_buffer_0 egress_buffer_1
}
set sram [dict create]
foreach inst $macros {
    set matched {}
    foreach role $roles {
        if {[regexp "(^|\[./\])u_${role}(\[./_\]|\$)" [$inst getName]]} {
            lappend matched $role
        }
    }
    if {[llength $matched] != 1 || [dict exists $sram [lindex $matched 0]]} {
        utl::error FLW 903 "SRAM [$inst getName] matches roles {$matched}."
    }
    dict set sram [lindex $matched 0] $inst
}

# SRAM PLACES
# Positions are given for a 3500 x 2330 um box and scale with the outline.
# Columns stand in pairs, R90 west of R270, with their pins facing across one channel.
set master [[dict get $sram route_table] getMaster]
set row_w [expr {[$master getWidth] / double($dbu)}]
set row_h [expr {[$master getHeight] / double($dbu)}]
set column_w $row_h
set column_h $row_w
set channel $::env(COLUMN_CHANNEL)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set scale_x [expr {$width / 3500.0}]
set scale_y [expr {$height / 2330.0}]

proc on_sites {x} {
    upvar site_width site_width core_x0 core_x0
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}
proc on_rows {y} {
    upvar row_height row_height core_y0 core_y0
    return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

set places [dict create]

# west leg, with the ingress pair, the routing table and image banks 3 and 2 against the notch. The
# image pair's channel is wider, because both banks' read and write data leave it through its
# south end.
set column_top [on_rows [expr {2030 * $scale_y}]]
set column_y [expr {$column_top - $column_h}]
set x [on_sites [expr {250 * $scale_x}]]
dict set places ingress_buffer_0 [list $x $column_y R90]
dict set places ingress_buffer_1 [list [expr {$x + $column_w + $channel}] $column_y R270]
dict set places route_table [list [on_sites [expr {825 * $scale_x}]] $column_y R90]
dict set places image_bank_2 [list [expr {$inner_x - $column_w}] $column_y R270]
dict set places image_bank_3 [list [expr {$inner_x - 2 * $column_w - $::env(IMAGE_CHANNEL)}] $column_y R90]

# image banks 0 and 1 under the notch, pins south
set x [on_sites [expr {1700 * $scale_x}]]
set y [expr {$inner_y - $row_h}]
dict set places image_bank_0 [list $x $y R0]
dict set places image_bank_1 [list [expr {$x + $row_w + 2 * $halo_x}] $y R0]

# descriptor banks along the south edge, pins north, the last one flush with the east edge
set first [on_sites [expr {220 * $scale_x}]]
set gap [expr {($core_x1 - $first - 4 * $row_w) / 3}]
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$bank < 3 ? [on_sites [expr {$first + $bank * ($row_w + $gap)}]] : $core_x1 - $row_w}]
    dict set places descriptor_bank_$bank [list $x $core_y0 MX]
}

# egress pair at the west edge, a channel's width above the descriptor row, because the
# egress logic in the corner below reaches the rest of the block only through that gap
set y [on_rows [expr {$core_y0 + $row_h + $channel}]]
dict set places egress_buffer_0 [list $core_x0 $y R90]
dict set places egress_buffer_1 [list [expr {$core_x0 + $column_w + $channel}] $y R270]

dict for {role place} $places {
    lassign $place x y orientation
    set inst [dict get $sram $role]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# REGIONS
proc fence {name boxes insts} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# Every SRAM output is captured by a flop with no logic between, and the read path leaves no
# room for wire, so the capture flops are held in a strip along the pin edge. Between the
# columns of a pair the two strips share the channel.
set capture_depth 30.0
dict for {role inst} $sram {
    set capture {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [dict exists $flops [$load getInst]]} {
                lappend capture [$load getInst]
            }
        }
    }
    lassign [dict get $places $role] x y orientation
    set near [expr {$halo_x + $capture_depth}]
    switch $orientation {
        R0 { set box [list $x [expr {$y - $halo_y - $capture_depth}] [expr {$x + $row_w}] [expr {$y - $halo_y}]] }
        MX { set box [list $x [expr {$y + $row_h + $halo_y}] [expr {$x + $row_w}] [expr {$y + $row_h + $halo_y + $capture_depth}]] }
        R90 { set box [list [expr {$x + $column_w + $halo_x}] $y [expr {$x + $column_w + $near}] [expr {$y + $column_h}]] }
        R270 { set box [list [expr {$x - $near}] $y [expr {$x - $halo_x}] [expr {$y + $column_h}]] }
    }
    fence capture_$role [list $box] $capture
}

# The hclk registers are held in the north strip over the west leg's columns, beside the AHB pins.
# The spare grid is closer there, so every hclk register keeps an hclk spare group within reach,
# which a free placement of the crossing's registers near the core side did not.
set hclk_registers [lmap cell [all_registers -clock hclk -edge_triggered -cells] {sta::sta_to_db_inst $cell}]
fence hclk_registers [list [list $core_x0 $column_top $inner_x $core_y1]] $hclk_registers
source [file join [file dirname [info script]] hclk_group.tcl]
set joined [join_hclk_region]
utl::info FLW 907 [format "%d hclk registers and %d gates and buffers that serve them alone held north of y %.1f um." \
    [llength $hclk_registers] $joined $column_top]

# KEEP-OUTS
# Rows stop a halo short of every SRAM, and pieces of row too narrow for useful logic go too.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $::env(ROW_MIN_WIDTH)

# Wires leave the column channels through their ends, and the west leg's wires reach the strip
# through every gap between its columns. Placement keeps out of these mouths, and out of the
# columns' corners beside them, so global routing does not overflow there. Repair buffers may
# still go in.
set mouth $::env(MOUTH_DEPTH)
set span $::env(MOUTH_SPAN)
set mouths {}
foreach {west east} {ingress_buffer_0 ingress_buffer_1 ingress_buffer_1 route_table route_table image_bank_3
                     image_bank_3 image_bank_2 egress_buffer_0 egress_buffer_1} {
    set x0 [expr {[lindex [dict get $places $west] 0] + $column_w + $halo_x - $span}]
    set x1 [expr {[lindex [dict get $places $east] 0] - $halo_x + $span}]
    set y0 [lindex [dict get $places $west] 1]
    lappend mouths [list $x0 [expr {$y0 - $mouth}] $x1 $y0]
    lappend mouths [list $x0 [expr {$y0 + $column_h}] $x1 [expr {$y0 + $column_h + $mouth}]]
}
foreach box $mouths {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
    $blockage setSoft
}

# The gap between ingress buffer 1 and the routing table faces no pins. It carries the wires
# between the north strip and the rest of the block, and filled with logic it ran out of vertical
# tracks, so placement fills it only partly.
set x0 [expr {[lindex [dict get $places ingress_buffer_1] 0] + $column_w + $halo_x}]
set x1 [expr {[lindex [dict get $places route_table] 0] - $halo_x}]
set y0 [lindex [dict get $places route_table] 1]
set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 [expr {$y0 + $column_h}]] {expr {round($value * $dbu)}}]]
$blockage setMaxDensity $::env(GAP_DENSITY)

# Spots where the global route of a gated layout ends over the reserve are filled only partly:
# each CONGESTION_SPOTS entry is a box in um and the density that placement may reach in it.
foreach {x0 y0 x1 y1 density} $::env(CONGESTION_SPOTS) {
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    $blockage setMaxDensity $density
    utl::info FLW 916 [format "Placement density at most %.1f%% in (%.1f, %.1f) to (%.1f, %.1f) um." $density $x0 $y0 $x1 $y1]
}

# PINS
# Every signal pin keeps the place, layer and size of the released layout, so that the block drops
# into the chip unchanged. The table is generated from that layout by scripts/pin_table.py.
set table [open $::env(PIN_TABLE)]
set placed {}
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
        continue
    }
    lassign [split $line ,] name direction layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 908 "The pin table names $name, which is no port of the netlist."
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    lappend placed $name
}
close $table
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        utl::error FLW 904 "Port [get_name $port] has no row in the pin table."
    }
}
utl::info FLW 909 "[llength $placed] pins placed from the pin table."
