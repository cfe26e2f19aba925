set passed 0
set failed 0
proc check {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass  $name $detail"
    } else {
        incr failed
        puts "FAIL  $name $detail"
    }
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  setting $name is not given"
        exit 1
    }
    return $::env($name)
}
proc read_text {path} {
    if {[catch {open $path} channel]} {
        puts "FAIL  can't read $path"
        exit 1
    }
    set text [read $channel]
    close $channel
    return $text
}

set placed_def [setting PLACED_DEF]
set netlist [setting SYNTH_NETLIST]
set config [read_text [file join [file dirname [info script]] .. flow config.mk]]
foreach {name setting} {
    utilization_wanted CORE_UTILIZATION
    halo MACRO_PLACE_HALO
    channel COLUMN_CHANNEL
    chains_wanted SCAN_CHAINS
    async_inputs ASYNC_INPUTS
    tie_fanout TIE_FANOUT
    outline_width OUTLINE_WIDTH
    outline_height OUTLINE_HEIGHT
    min_layer MIN_ROUTING_LAYER
    max_layer MAX_ROUTING_LAYER
    density_limit PLACE_DENSITY
} {
    if {![regexp -line "^export $setting = (.+)\$" $config -> value]} {
        puts "FAIL  flow/config.mk gives no $setting"
        exit 1
    }
    set $name [string trim $value]
}
set halo [lindex $halo 0]

# The utilization check runs the outline, utilization and notch parts alone.
set parts all
if {[info exists ::env(FLOORPLAN_PARTS)] && $::env(FLOORPLAN_PARTS) ne ""} {
    set parts $::env(FLOORPLAN_PARTS)
}
if {$parts ni {all utilization}} {
    puts "FAIL  unknown FLOORPLAN_PARTS $parts"
    exit 1
}
set summary [expr {$parts eq "all" ? "floorplan" : $parts}]

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# OUTLINE
# The die is read from the DEF text, which gives every corner of the L.
set placed_text [read_text $placed_def]
if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $placed_text -> corners]} {
    puts "FAIL  no DIEAREA in $placed_def"
    exit 1
}
set points [regexp -all -inline {\-?\d+} $corners]
set xs {}
set ys {}
foreach {x y} $points {
    lappend xs $x
    lappend ys $y
}
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set half_w [expr {$width / 2}]
set half_h [expr {$height / 2}]
set l_shape [list 0 0 $width 0 $width $half_h $half_w $half_h $half_w $height 0 $height]
set outline_ok [expr {[llength $points] == 12}]
foreach {x y} $l_shape {
    if {[lsearch -exact [lmap {a b} $points {list $a $b}] [list $x $y]] < 0} {
        set outline_ok 0
    }
}
check "outline is an L with the northeast quarter notched" $outline_ok "corners $points"
check "bounding box is 3:2" [expr {abs(2.0 * $width / $height / 3.0 - 1.0) < 0.01}] \
    [format "%.1f x %.1f um" [um $width] [um $height]]
check "die is the outline of flow/config.mk, $outline_width x $outline_height um" \
    [expr {$width == round($outline_width * $dbu) && $height == round($outline_height * $dbu)}] \
    [format "%.2f x %.2f um" [um $width] [um $height]]

set core_x0 $width
set core_y0 $height
set core_x1 0
set core_y1 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set inner_x [expr {$half_w - $core_x0}]
set inner_y [expr {$half_h - $core_y0}]
set core_l [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]] \
    - [um [expr {$core_x1 - $inner_x}]] * [um [expr {$core_y1 - $inner_y}]]}]

# UTILIZATION AT THE FLOORPLAN
# Counted as the outline was sized, from the synthesized cells with every flop as a scan flop, the
# tie cells that placement shares out and the SRAMs, over the core of the L.
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set cell_area 0.0
set ties 0
set tie_loads 0
set crowded_ties {}
set netlist_sram_area 0.0
# The ties of the metal revision field and of the spare groups are not shared out, and one tie of
# each revision bit has no load by design, so the rule leaves them out.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]] && ![string match eco_* [$inst getName]]} {
        incr ties
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
            }
        }
        incr tie_loads $loads
        if {$loads < 1 || $loads > $tie_fanout} {
            lappend crowded_ties "[$inst getName] ($loads)"
        }
    }
}
foreach {- master_name} [regexp -all -line -inline {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} [read_text $netlist]] {
    if {[string match sg13g2_tie* $master_name]} {
        continue
    }
    set master [expr {[regexp {^sg13g2_s?df} $master_name] ? $scan_flop : [$db findMaster $master_name]}]
    if {$master eq "NULL"} {
        puts "FAIL  netlist names an unknown cell $master_name"
        exit 1
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        set netlist_sram_area [expr {$netlist_sram_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / $core_l}]
puts [format "%s: at the floorplan %.1f%%, cells of %.3f mm2 and SRAMs of %.3f mm2 from %s" \
    $summary $utilization [expr {($cell_area - $netlist_sram_area) / 1e6}] [expr {$netlist_sram_area / 1e6}] $netlist]
check "utilization over the L at the floorplan is ${utilization_wanted}% +-2" \
    [expr {$cell_area > 0 && abs($utilization - $utilization_wanted) <= 2.0}] [format "%.1f%%, %d tie cells" $utilization $ties]

check "tie cells shared, each with 1 to $tie_fanout loads" \
    [expr {$ties > 0 && [llength $crowded_ties] == 0 && $ties <= ($tie_loads + $tie_fanout - 1) / $tie_fanout + 2}] \
    "$ties cells for $tie_loads loads [lrange $crowded_ties 0 9]"

# UTILIZATION AS PLACED
# Every standard cell of the layout but fill, decap and tap cells, and the SRAMs, over the same L.
# The spare groups are counted apart from the logic.
set placed_cells 0
set placed_area 0.0
set spare_cells 0
set spare_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[string match eco_spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $area}]
    } else {
        incr placed_cells
        set placed_area [expr {$placed_area + $area}]
    }
}
set placed_utilization [expr {100.0 * ($placed_area + $spare_area + $sram_area) / $core_l}]
puts [format "%s: as placed %.1f%% over the L of %.3f mm2, %d logic cells of %.3f mm2 (%.1f%%), %d spare cells of %.4f mm2 (%.2f%%) and SRAMs of %.3f mm2" \
    $summary $placed_utilization [expr {$core_l / 1e6}] $placed_cells [expr {$placed_area / 1e6}] \
    [expr {100.0 * $placed_area / $core_l}] $spare_cells [expr {$spare_area / 1e6}] [expr {100.0 * $spare_area / $core_l}] \
    [expr {$sram_area / 1e6}]]
check "standard cells placed in the L" [expr {$placed_cells > 0}] "$placed_cells cells"

# NOTCH AND KEEP-OUTS
proc in_notch {box} {
    global half_w half_h
    return [expr {[$box xMax] > $half_w && [$box yMax] > $half_h}]
}
set in_notch {}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        lappend in_notch [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        lappend in_notch [$row getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} {
                lappend in_notch "[$net getName] supply wire"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMax] >= $half_w && [$box yMax] >= $half_h} {
                lappend in_notch "pin [$bterm getName]"
            }
        }
    }
}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            if {[in_notch [odb::dbWirePathShape_shape_get $path_shape]]} {
                lappend in_notch "[$net getName] wire"
                break
            }
        }
    }
}
check "nothing in the notch or on its edges" [expr {[llength $in_notch] == 0}] [lrange $in_notch 0 9]

if {$parts eq "utilization"} {
    puts "$summary: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo_dbu [expr {round($halo * $dbu) - 1}]
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
            [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            lappend crowded [$inst getName]
        }
    }
}
check "no cell within $halo um of an SRAM" [expr {[llength $crowded] == 0}] [lrange $crowded 0 9]

# PINS
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match VDD* $name] || [string match VSS* $name]} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend misplaced "$name ([llength $pins] pins)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    if {[string match ing_* $name]} {
        set ok [expr {[$box xMin] == 0 && $y > [um $half_h] && $y < [um $height]}]
    } elseif {[string match egr_* $name]} {
        set ok [expr {[$box yMin] == 0 && $x >= 0 && $x <= 200}]
    } else {
        set ok [expr {[$box yMax] == $height && $x >= 50 && $x <= 650}]
    }
    if {!$ok || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend misplaced "$name at [format %.2f $x] [format %.2f $y] on $layer"
    }
}
check "pins on their edges, in their windows, on Metal2 to Metal5" [expr {[llength $misplaced] == 0}] \
    [lrange $misplaced 0 9]

# Every signal pin matches its row of the pin table exactly, layer and rectangle, and every row
# has its pin.
set table_path [file join [file dirname [info script]] .. flow pins.csv]
set rows [dict create]
foreach line [split [read_text $table_path] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 7} {
        puts "FAIL  unparsed line of $table_path: $line"
        exit 1
    }
    dict set rows [lindex $fields 0] [list [lindex $fields 2] {*}[lmap value [lrange $fields 3 6] {expr {round($value * $dbu)}}]]
}
set moved {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $rows $name]} {
        lappend moved "$name has no row"
    } elseif {$shapes ne [list [dict get $rows $name]]} {
        lappend moved "$name {$shapes} for {[dict get $rows $name]}"
    }
    dict unset rows $name
}
foreach name [dict keys $rows] {
    lappend moved "$name has no pin"
}
check "pins as in the pin table" [expr {[llength $moved] == 0}] "[llength $moved] differ [lrange $moved 0 4]"

# SRAMS
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
    set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}
set sides {
    ingress_buffer_0 east ingress_buffer_1 west route_table east image_bank_3 east image_bank_2 west
    image_bank_0 south image_bank_1 south descriptor_bank_0 north descriptor_bank_1 north
    descriptor_bank_2 north descriptor_bank_3 north egress_buffer_0 east egress_buffer_1 west
}
set sram [dict create]
foreach macro $macros {
    dict for {role side} $sides {
        if {[regexp "(^|\[./\])u_${role}(\[./_\]|\$)" [$macro getName]]} {
            dict set sram $role $macro
        }
    }
}
check "13 SRAMs, one for each role" [expr {[llength $macros] == 13 && [dict size $sram] == 13}]
set wrong {}
dict for {role macro} $sram {
    set side [pin_side $macro]
    if {$side ne [dict get $sides $role]} {
        lappend wrong "$role pins $side"
    }
    set box [$macro getBBox]
    if {[$box xMin] % 5 || [$box yMin] % 5 || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "$role off the grid or not fixed"
    }
}
check "SRAM pins face the logic" [expr {[llength $wrong] == 0}] $wrong

proc box_of {role} {
    global sram
    return [[dict get $sram $role] getBBox]
}
# Both SRAMs of a pair put their capture flops in the channel between them.
set channel_least 80.0
check "flow keeps column channels of at least $channel_least um" [expr {$channel >= $channel_least}] "$channel um"
foreach {west east} {ingress_buffer_0 ingress_buffer_1 image_bank_3 image_bank_2 egress_buffer_0 egress_buffer_1} {
    set gap [um [expr {[[box_of $east] xMin] - [[box_of $west] xMax]}]]
    check "channel east of $west is at least $channel_least um" [expr {$gap >= $channel_least}] [format "%.1f um" $gap]
}
set flush [list \
    [expr {[[box_of image_bank_2] xMax] == $inner_x}] \
    [expr {[[box_of image_bank_0] yMax] == $inner_y && [[box_of image_bank_1] yMax] == $inner_y}] \
    [expr {[[box_of descriptor_bank_3] xMax] == $core_x1}] \
    [expr {[[box_of egress_buffer_0] xMin] == $core_x0}]]
foreach bank {0 1 2 3} {
    lappend flush [expr {[[box_of descriptor_bank_$bank] yMin] == $core_y0}]
}
check "SRAMs flush with the core edge they stand against" [expr {[lsearch $flush 0] < 0}] $flush

set leg {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box getDY] > [$box getDX] && [$box yMin] >= $half_h} {
        lappend leg $box
    }
}
set stacked 0
foreach a $leg {
    foreach b $leg {
        if {$a ne $b && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax]} {
            set stacked 1
        }
    }
}
check "no two columns stacked in the west leg" [expr {!$stacked}]

# SCAN CHAINS
# Chains are traced from each scan input through SCD and Q pins, and through any buffer or pair
# of inverters that placement put in between. A load behind an odd count of inverters is not
# counted as reached.
proc source_of {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list cell $inst]
        }
    }
}
proc loads_through_buffers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[loads_through_buffers $out $inverted]
            }
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[loads_through_buffers $out [expr {!$inverted}]]
            }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
            lappend found $bterm
        }
    }
    return $found
}

# A synchronizer's first stage samples another clock's flop, an asynchronous input or a
# constant, through nothing but logic.
proc first_stage {inst clock} {
    global async_inputs
    set front [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $async_inputs} {
                    return 1
                }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_tie* $master]} {
                return 1
            }
            if {[string match sg13g2_*df* $master]} {
                if {[lindex [source_of [[$cell findITerm CLK] getNet]] 1] ne $clock} {
                    return 1
                }
                continue
            }
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set clocks {}
set chain_faults {}
set seen 0
for {set chain 0} {$chain < $chains_wanted} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set chain_clocks {}
    set last ""
    while {1} {
        set loads [lmap load [loads_through_buffers $net] {
            expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD" ? $load : [list]}
        }]
        set loads [lsearch -all -inline -not $loads {}]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        incr length
        lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
        dict set chain_clocks $clock 1
        set last $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            break
        }
    }
    set ends_at_output 0
    if {$net ne "NULL"} {
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} {
                set ends_at_output 1
            }
        }
    }
    if {!$ends_at_output} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [first_stage $last [dict keys $chain_clocks]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    lappend clocks [dict keys $chain_clocks]
    incr seen $length
}
check "$chains_wanted chains from scan_in to scan_out" [expr {[llength $chain_faults] == 0}] $chain_faults
check "every scan flop in a chain" [expr {$seen == $scan_flops}] "$seen of $scan_flops"
set pure 1
foreach clock_set [lrange $clocks 0 end-1] {
    if {$clock_set ne "core_clk"} {
        set pure 0
    }
}
if {[lindex $clocks end] ne "hclk"} {
    set pure 0
}
check "chains 0 to [expr {$chains_wanted - 2}] on core_clk alone, the last on hclk alone" $pure $clocks
set core_lengths [lrange $lengths 0 end-1]
if {[llength $core_lengths] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
    set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / $mean : 1}]
    check "core_clk chains balanced within 5%" [expr {$spread <= 0.05}] "lengths $lengths"
}

set enable_pins [loads_through_buffers [[$block findBTerm scan_en] getNet]]
set widest 0
foreach net [$block getNets] {
    set sce 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr sce
        }
    }
    set widest [expr {max($widest, $sce)}]
}
check "scan_en reaches every scan flop through a buffer tree" \
    [expr {[llength $enable_pins] >= $scan_flops && $widest <= 64}] \
    "[llength $enable_pins] pins, widest net $widest scan enables"

# ROUTING LAYERS
set layer_faults {}
if {$min_layer ne "Metal2" || $max_layer ne "Metal5"} {
    lappend layer_faults "flow routes signals on $min_layer to $max_layer"
}
# Signal wires, once there are any, are read from the NETS section of the DEF text.
set top_level [[[$db getTech] findLayer $max_layer] getRoutingLevel]
set nets_start [string first "\nNETS " $placed_text]
if {$nets_start >= 0} {
    foreach {- layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} [string range $placed_text $nets_start end]] {
        set layer [[$db getTech] findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
            lappend layer_faults "signal wire on $layer_name"
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                lappend layer_faults "[$net getName] on TopMetal2"
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pin_layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    dict set pin_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
    if {[dict keys $pin_layers] ne "TopMetal1"} {
        lappend layer_faults "$net_name pins on {[dict keys $pin_layers]}"
    }
}
check "signals on Metal2 to Metal5, supply pins on TopMetal1, nothing on TopMetal2" \
    [expr {[llength $layer_faults] == 0}] [lrange $layer_faults 0 9]

# HCLK REGION
# Every hclk register, and every buffer, inverter, delay cell or clock gate whose loads are all
# hclk registers or such cells, must be a member of the region's group and stand inside its box.
# Spare registers take hclk where their group stands, outside the region, so they are left out.
set region [$block findRegion hclk_registers]
if {$region eq "NULL" || [llength [$region getBoundaries]] != 1 || [llength [$region getGroups]] != 1} {
    puts "FAIL  no hclk_registers region with one box and one group in $placed_def"
    exit 1
}
set fence [lindex [$region getBoundaries] 0]
set group [lindex [$region getGroups] 0]

# Registers first, then whatever serves them alone, until nothing more joins.
set served [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match eco_spare_* [$inst getName]] &&
        [source_of [[$inst findITerm CLK] getNet]] eq {port hclk}} {
        dict set served $inst register
    }
}
set registers [dict size $served]
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        if {[dict exists $served $inst] ||
            ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName] -> kind]} {
            continue
        }
        set loads 0
        set alone 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[llength [[$iterm getNet] getBTerms]] > 0} {
                set alone 0
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                    if {![dict exists $served [$load getInst]]} {
                        set alone 0
                    }
                }
            }
        }
        if {$alone && $loads > 0} {
            dict set served $inst $kind
            set grown 1
        }
    }
}

# Members that serve other cells too are allowed, but must stand inside as well.
set strays {}
foreach inst [lsort -unique [concat [dict keys $served] [$group getInsts]]] {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getGroup] ne $group} {
        lappend faults "not a member"
    }
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] ||
        [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
        lappend faults "outside the box"
    }
    if {[llength $faults] > 0} {
        lappend strays [format "%s %s (%.2f, %.2f) um: %s" [$inst getName] [[$inst getMaster] getName] \
            [um [$box xMin]] [um [$box yMin]] [join $faults ", "]]
    }
}
set strays [lsort $strays]
foreach stray $strays {
    puts "    $stray"
}
check "hclk registers and the cells that serve them alone are members inside the hclk region" \
    [expr {$registers > 0 && [llength $strays] == 0}] \
    "[dict size $served] cells, $registers registers, [llength $strays] astray [lrange [lmap stray $strays {lindex $stray 0}] 0 9]"

# Members by kind
set kinds [dict create register 0 slgcp 0 buf 0 inv 0 dlygate 0 other 0]
foreach inst [$group getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
        dict incr kinds register
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master -> kind]} {
        dict incr kinds $kind
    } else {
        dict incr kinds other
    }
}
puts [format "%s: hclk region (%.2f, %.2f) to (%.2f, %.2f) um, %d members: %d registers, %d gates, %d buffers and inverters, %d delay cells, %d others" \
    $summary [um [$fence xMin]] [um [$fence yMin]] [um [$fence xMax]] [um [$fence yMax]] [llength [$group getInsts]] \
    [dict get $kinds register] [dict get $kinds slgcp] [expr {[dict get $kinds buf] + [dict get $kinds inv]}] \
    [dict get $kinds dlygate] [dict get $kinds other]]

# Cells and rows are counted by their overlap with the box, members or not.
proc overlap {box} {
    global fence
    set dx [expr {min([$box xMax], [$fence xMax]) - max([$box xMin], [$fence xMin])}]
    set dy [expr {min([$box yMax], [$fence yMax]) - max([$box yMin], [$fence yMin])}]
    return [expr {$dx > 0 && $dy > 0 ? [um $dx] * [um $dy] : 0.0}]
}
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [$row getBBox]]}]
}
set used_area 0.0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        continue
    }
    set used_area [expr {$used_area + [overlap [$inst getBBox]]}]
}
set region_density [expr {$row_area > 0 ? $used_area / $row_area : 1.0}]
puts [format "%s: hclk region density %.3f, cells of %.1f um2 on rows of %.1f um2, %.1f um2 free, %.1f um2 to spare at %s" \
    $summary $region_density $used_area $row_area [expr {$row_area - $used_area}] \
    [expr {$density_limit * $row_area - $used_area}] $density_limit]
check "hclk region density at most $density_limit" [expr {$row_area > 0 && $region_density <= $density_limit}] \
    [format "%.3f" $region_density]

puts "$summary: $passed passed, $failed failed"
exit [expr {$failed > 0}]
