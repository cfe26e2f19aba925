proc fail {message} {
    puts "FAIL  $message"
    exit 1
}
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "setting $name is not given"
    }
    return $default
}
proc sum_at {table args} {
    if {[dict exists $table {*}$args]} {
        return [dict get $table {*}$args]
    }
    return 0
}

set layout_def [setting GRADE_DEF]
set report_path [setting GRADE_REPORT]
set clock_ports [setting CLOCK_PORTS "core_clk hclk"]
set trunk_layers {Metal4 Metal5}
# A piece no longer than a cell row is pin access when it lies within a cell row of a pin of its
# net, as the landings of a via stack from a Metal1 pin do, or the router marked it as a taper of
# the net's rule. Longer pieces are judged like any other.
set pin_access_um 4.0
set bin_edges {4 8 16 32}

if {![file readable $layout_def]} {
    fail "can't read $layout_def"
}

# DESIGN
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $tech_lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {[catch {read_def $layout_def} message]} {
    fail "can't read $layout_def: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# MINIMUM WIDTHS
set minimum [dict create]
set needed [dict create]
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getWidth] <= 0} {
        fail "no width for $name in $tech_lef"
    }
    dict set minimum $name [$layer getWidth]
    dict set needed $name [expr {2 * [$layer getWidth]}]
}

# CLOCK NETWORK
# Each clock is traced from its port through every cell whose output carries the clock. A net
# that feeds such a cell is a trunk, and a net that feeds only register and macro clock pins is a leaf.
foreach port $clock_ports {
    if {[get_ports -quiet $port] eq ""} {
        fail "no port $port in $layout_def"
    }
    create_clock -name $port -period 10 [get_ports $port]
}
sta::find_delays

set trunks [dict create]
set leaves [dict create]
foreach port $clock_ports {
    set front [list [sta::find_pin $port]]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach driver $front {
            set pins [sta::Pin_connected_pin_iterator $driver]
            set loads {}
            set net ""
            while {[$pins has_next]} {
                set pin [$pins next]
                if {$pin eq $driver || [$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
                    continue
                }
                lappend loads $pin
                set net [get_nets -of_objects $pin]
            }
            $pins finish
            if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
                continue
            }
            dict set seen [get_full_name $net] 1

            set passes 0
            foreach pin $loads {
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        set passes 1
                        lappend next $output
                    }
                }
            }
            if {[$driver is_top_level_port]} {
                set driver_cell "port"
            } else {
                set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
            }
            set entry [list $port [sta::sta_to_db_net $net] $driver_cell]
            if {$passes} {
                dict set trunks [get_full_name $net] $entry
            } else {
                dict set leaves [get_full_name $net] $entry
            }
        }
        set front $next
    }
}
if {[dict size $trunks] == 0} {
    fail "no clock trunk found from $clock_ports"
}

# WIRES
# Lengths are centre lines, so a segment's length is its long side less its width. Segments off
# the trunk layers, or narrower than the rule on them, are joined into pieces where they touch on
# one layer, so that a run split into short segments is judged by its whole length.
proc boxes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax1 >= $bx0 && $ax0 <= $bx1 && $ay1 >= $by0 && $ay0 <= $by1}
}
proc box_within {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}
}
proc piece_touches {piece segment} {
    foreach member $piece {
        if {[dict get $member layer] eq [dict get $segment layer] \
                && [boxes_touch [dict get $member box] [dict get $segment box]]} {
            return 1
        }
    }
    return 0
}

set lengths [dict create]
set net_vias [dict create]
set net_access [dict create]
set net_exceptions [dict create]
set exceptions {}
set unrouted {}
set histogram [dict create]
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name entry} $trunks {
    lassign $entry clock net driver_cell
    dict set net_vias $name 0
    dict set net_access $name 0
    dict set net_exceptions $name 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set reach [expr {round($pin_access_um * $dbu)}]
    set near_boxes [lmap box $pin_boxes {
        lassign $box bx0 by0 bx1 by1
        list [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]
    }]

    set net_rule [$net getNonDefaultRule]
    set off_rule {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        set taper [expr {$net_rule ne "NULL" && [odb::dbWirePath_rule_get $path] eq "NULL"}]
        while {[$walker getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                dict incr net_vias $name
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
            dict set lengths $name $layer $width [expr {[sum_at $lengths $name $layer $width] + $length}]
            if {[dict exists $needed $layer] && $width >= [dict get $needed $layer]} {
                continue
            }
            lappend off_rule [dict create layer $layer width $width length $length taper $taper \
                box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }

    set pieces {}
    foreach segment $off_rule {
        set joined [list $segment]
        set apart {}
        foreach piece $pieces {
            if {[piece_touches $piece $segment]} {
                lappend joined {*}$piece
            } else {
                lappend apart $piece
            }
        }
        set pieces [linsert $apart end $joined]
    }

    foreach piece $pieces {
        set layer [dict get [lindex $piece 0] layer]
        set length 0
        set widths {}
        set all_taper 1
        set near_pins $near_boxes
        set x0 Inf
        set y0 Inf
        set x1 -Inf
        set y1 -Inf
        foreach segment $piece {
            set length [expr {$length + [dict get $segment length]}]
            lappend widths [dict get $segment width]
            set all_taper [expr {$all_taper && [dict get $segment taper]}]
            set still {}
            foreach box $near_pins {
                if {[box_within [dict get $segment box] $box]} {
                    lappend still $box
                }
            }
            set near_pins $still
            lassign [dict get $segment box] sx0 sy0 sx1 sy1
            set x0 [expr {min($x0, $sx0)}]
            set y0 [expr {min($y0, $sy0)}]
            set x1 [expr {max($x1, $sx1)}]
            set y1 [expr {max($y1, $sy1)}]
        }
        set at_pin [expr {[llength $near_pins] > 0}]
        set access [expr {($at_pin || $all_taper) && $length <= $pin_access_um * $dbu}]
        if {$layer ni $trunk_layers} {
            set bin 0
            while {$bin < [llength $bin_edges] && $length > [lindex $bin_edges $bin] * $dbu} {
                incr bin
            }
            set kind [expr {$access ? "access" : "exceptions"}]
            dict set histogram $bin count [expr {[sum_at $histogram $bin count] + 1}]
            dict set histogram $bin $kind [expr {[sum_at $histogram $bin $kind] + 1}]
            dict set histogram $bin length [expr {[sum_at $histogram $bin length] + $length}]
        }
        if {$access} {
            dict incr net_access $name
            continue
        }
        dict incr net_exceptions $name
        set rule [expr {$net_rule eq "NULL" ? "default" : [$net_rule getName]}]
        lappend exceptions [list $name $clock $driver_cell $rule $layer [lsort -unique -integer $widths] \
            $length $x0 $y0 $x1 $y1]
    }
}

set exceptions [lsort -index 0 -dictionary $exceptions]

# REPORT
proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}
proc table {channel header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $channel $rule
    puts $channel [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "]]
    puts $channel $rule
    foreach row $rows {
        puts $channel [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
    puts $channel $rule
    puts $channel ""
}
proc counted {count word} {
    return "$count $word[expr {$count == 1 ? "" : "s"}]"
}
proc heading {channel text} {
    puts $channel $text
    puts $channel [string repeat - [string length $text]]
    puts $channel ""
}

set totals [dict create]
set net_rows {}
set count_rows {}
foreach name [lsort -dictionary [dict keys $trunks]] {
    lassign [dict get $trunks $name] clock net driver_cell
    lappend count_rows [list $name $clock $driver_cell [dict get $net_vias $name] \
        [dict get $net_access $name] [dict get $net_exceptions $name]]
    if {![dict exists $lengths $name]} {
        lappend net_rows [list $name $clock - - unrouted]
        continue
    }
    foreach layer [lsort [dict keys [dict get $lengths $name]]] {
        foreach width [lsort -integer [dict keys [dict get $lengths $name $layer]]] {
            set length [dict get $lengths $name $layer $width]
            lappend net_rows [list $name $clock $layer [um $width] [um $length]]
            dict set totals $clock $layer $width [expr {[sum_at $totals $clock $layer $width] + $length}]
        }
    }
}
set total_rows {}
foreach clock [lsort [dict keys $totals]] {
    foreach layer [lsort [dict keys [dict get $totals $clock]]] {
        foreach width [lsort -integer [dict keys [dict get $totals $clock $layer]]] {
            lappend total_rows [list $clock $layer [um $width] [um [dict get $totals $clock $layer $width]]]
        }
    }
}
set clock_rows {}
foreach port $clock_ports {
    set trunk_count [llength [lsearch -all -index 0 [dict values $trunks] $port]]
    set leaf_count [llength [lsearch -all -index 0 [dict values $leaves] $port]]
    set off 0
    set all 0
    if {[dict exists $totals $port]} {
        dict for {layer widths} [dict get $totals $port] {
            dict for {width length} $widths {
                set all [expr {$all + $length}]
                if {$layer ni $trunk_layers} {
                    set off [expr {$off + $length}]
                }
            }
        }
    }
    lappend clock_rows [list $port $trunk_count $leaf_count [um $all] [um $off]]
}
set histogram_rows {}
set lower 0
for {set bin 0} {$bin <= [llength $bin_edges]} {incr bin} {
    set range [expr {$bin < [llength $bin_edges] ? "$lower to [lindex $bin_edges $bin]" : "over $lower"}]
    lappend histogram_rows [list $range [sum_at $histogram $bin count] [sum_at $histogram $bin access] \
        [sum_at $histogram $bin exceptions] [um [sum_at $histogram $bin length]]]
    set lower [lindex $bin_edges $bin]
}
set exception_rows {}
set by_driver [dict create]
foreach entry $exceptions {
    lassign $entry name clock driver_cell rule layer widths length x0 y0 x1 y1
    lappend exception_rows [list $name $driver_cell $rule $layer [join [lmap width $widths {um $width}] /] \
        [um $length] "([um $x0], [um $y0])" "([um $x1], [um $y1])"]
    dict set by_driver $driver_cell nets $name 1
    dict set by_driver $driver_cell count [expr {[sum_at $by_driver $driver_cell count] + 1}]
    dict set by_driver $driver_cell length [expr {[sum_at $by_driver $driver_cell length] + $length}]
}
set driver_rows {}
foreach driver_cell [lsort -dictionary [dict keys $by_driver]] {
    lappend driver_rows [list $driver_cell [dict size [dict get $by_driver $driver_cell nets]] \
        [dict get $by_driver $driver_cell count] [um [dict get $by_driver $driver_cell length]]]
}
set vias [tcl::mathop::+ 0 {*}[dict values $net_vias]]
set pin_access [tcl::mathop::+ 0 {*}[dict values $net_access]]
set failures [expr {[llength $exceptions] + [llength $unrouted]}]
set trunk_text [join $trunk_layers " and "]
set excepted_nets [llength [lsearch -all -inline -not [dict values $net_exceptions] 0]]
set verdict "[counted [llength $exceptions] exception] on [counted $excepted_nets {trunk net}], [counted [llength $unrouted] {trunk net}] without wires"

file mkdir [file dirname $report_path]
set out [open $report_path w]
set title "Clock trunks of [$block getName]"
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "This report was written by scripts/grade_report.tcl from $layout_def."
puts $out "A trunk is a clock net that drives buffers, inverters or clock gates. The grade routes trunks"
puts $out "on $trunk_text at twice the minimum width of the technology LEF, which gives"
puts $out "[join [lmap {layer width} $minimum {format "%s um on %s" [um [expr {2 * $width}]] $layer}] " and "]."
puts $out "Vias are left out, and so is pin access, which is a piece of at most $pin_access_um um that lies"
puts $out "within $pin_access_um um of a pin of its net or that the router marked as a taper of the net's rule."
puts $out "Every other piece off $trunk_text, or narrower than the rule on them, is an exception."
puts $out "Segments that touch on one layer count as one piece. Leaf nets, which drive register and"
puts $out "macro clock pins alone, are not bound."
puts $out ""
heading $out "Clocks"
table $out {Clock {Trunk nets} {Leaf nets} {Trunk wire (um)} {Off the trunk layers (um)}} $clock_rows
heading $out "Trunk wire by layer and width"
table $out {Clock Layer {Width (um)} {Length (um)}} $total_rows
heading $out "Pieces off $trunk_text"
table $out {{Length (um)} Pieces {Pin access} Exceptions {Total (um)}} $histogram_rows
heading $out "Trunk nets"
table $out {Net Clock Driver Vias {Pin access} Exceptions} $count_rows
heading $out "Trunk nets by layer and width"
table $out {Net Clock Layer {Width (um)} {Length (um)}} $net_rows
heading $out "Exceptions"
if {$failures == 0} {
    puts $out "No exception."
} else {
    if {[llength $exceptions] > 0} {
        table $out {Driver Nets Pieces {Length (um)}} $driver_rows
    }
    set rows [lmap name $unrouted {list $name - - - - unrouted - -}]
    lappend rows {*}$exception_rows
    table $out {Net Driver Rule Layer {Width (um)} {Length (um)} {Lower left (um)} {Upper right (um)}} $rows
    puts $out "FAIL  $verdict"
}
close $out

puts "grade report: [dict size $trunks] trunk nets, [dict size $leaves] leaf nets, $vias vias and $pin_access pin accesses left out"
foreach row $total_rows {
    puts "grade report: [lindex $row 0] trunk wire on [lindex $row 1] at [lindex $row 2] um: [lindex $row 3] um"
}
foreach row $clock_rows {
    puts "grade report: [lindex $row 0] trunk wire off $trunk_text: [lindex $row 4] um of [lindex $row 3] um"
}
foreach row $histogram_rows {
    lassign $row range count access excepted total
    puts "grade report: pieces off $trunk_text of $range um: $count ($access pin access, $excepted exceptions), $total um"
}
puts "grade report: wrote $report_path"
foreach name [lrange $unrouted 0 9] {
    puts "FAIL  $name has no wires"
}
foreach entry [lrange $exceptions 0 9] {
    lassign $entry name clock driver_cell rule layer widths length x0 y0
    puts "FAIL  $name: [um $length] um on $layer at [join [lmap width $widths {um $width}] /] um, from ([um $x0], [um $y0])"
}
if {$failures > 0} {
    puts "FAIL  $verdict"
    exit 1
}
puts "pass  every trunk piece is on $trunk_text at twice the minimum width or is pin access"
