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

# PENDING ROWS
# A miss that signoff/pending lists does not stop the flow. Keys are NAME:CHECK[:ITEM].
set pending_keys {}
if {[file exists signoff/pending]} {
    foreach line [split [read_text signoff/pending] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend pending_keys [lindex [split $line] 0]
    }
}
# A miss of the flow's own timing may also stand under flow_gate_setup or flow_gate_hold with its
# figure in ns, which the slack may not fall below.
proc listed_figure {key} {
    if {![file exists signoff/pending]} {
        return ""
    }
    foreach line [split [read_text signoff/pending] "\n"] {
        if {[lindex [split [string trim $line]] 0] eq $key && [regexp {(-[0-9.]+) ns} $line -> figure]} {
            return $figure
        }
    }
    return ""
}
proc listed_miss {key slack} {
    set figure [listed_figure $key]
    return [expr {$figure ne "" && $slack >= $figure - 0.0005}]
}
proc pending {check item} {
    foreach key $::pending_keys {
        set parts [split $key :]
        if {[lindex $parts 0] ni {baize_sgw *} || [lindex $parts 1] ne $check} {
            continue
        }
        if {[llength $parts] < 3 || [string match [lindex $parts 2] $item]} {
            return 1
        }
    }
    return 0
}

# The bad inputs of the spare cells run the spare part alone.
set parts all
if {[info exists ::env(GATE_PARTS)] && $::env(GATE_PARTS) ne ""} {
    set parts $::env(GATE_PARTS)
}
if {$parts ni {all spares}} {
    puts "FAIL  unknown GATE_PARTS $parts"
    exit 1
}

# LAYOUT
set final_def [setting FINAL_DEF]
set placed_def [setting PLACED_DEF]
if {$parts eq "all"} {
    set spef [setting FINAL_SPEF]
    set drc_report [setting ROUTE_DRC_REPORT]
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $final_def
set block [ord::get_db_block]

# SPARE AND REVISION CELLS
# Every cell named eco_* keeps its master, place and orientation from placement to the final
# layout, read from both DEF texts. A cell that is moved or flipped breaks the base layers that a
# metal-only change must leave as they are.
proc eco_components {path} {
    set found [dict create]
    set text [read_text $path]
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        puts "FAIL  no COMPONENTS section in $path"
        exit 1
    }
    set section [string range $text $start $end]
    foreach {- name master x y orient} [regexp -all -line -inline \
            {^\s*-\s+(eco_\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;?\s*$} $section] {
        dict set found $name [list $master $x $y $orient]
    }
    return $found
}
set placed_eco [eco_components $placed_def]
set final_eco [eco_components $final_def]
set spare_count 0
set revision_count 0
set changed {}
dict for {name place} $placed_eco {
    if {[string match eco_spare_* $name]} {
        incr spare_count
    } elseif {[string match eco_revision* $name]} {
        incr revision_count
    }
    if {![dict exists $final_eco $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $final_eco $name] ne $place} {
        lappend changed "$name [lindex $place 0] ([lrange $place 1 3]) is [lindex [dict get $final_eco $name] 0] ([lrange [dict get $final_eco $name] 1 3])"
    }
}
dict for {name place} $final_eco {
    if {![dict exists $placed_eco $name]} {
        lappend changed "$name added"
    }
}
check "spare and revision cells at placement" [expr {$spare_count > 0 && $revision_count > 0}] \
    "$spare_count spare cells, $revision_count revision cells in $placed_def"
check "spare and revision cells unchanged since placement" [expr {[llength $changed] == 0}] \
    "[llength $changed] changed [lrange $changed 0 4]"

# Loads of a net: its input pins and output ports.
proc net_loads {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}
proc driver_master {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port
        }
    }
    if {[set driver [$net getFirstOutput]] eq "NULL"} {
        return ""
    }
    return [[[$driver getInst] getMaster] getName]
}
# Loads of a net through the buffers, inverters and delay cells that repairs put on a scan path,
# each with the count of inverters before it, modulo 2.
proc scan_loads {net {parity 0}} {
    set loads {}
    foreach load [net_loads $net] {
        set master [expr {[string match *dbBTerm* $load] ? "" : [[[$load getInst] getMaster] getName]}]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lappend loads {*}[scan_loads [output_net [$load getInst]] [expr {$parity ^ [string match sg13g2_inv* $master]}]]
        } else {
            lappend loads [list $load $parity]
        }
    }
    return $loads
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Each revision bit has both ties side by side, and the loads of exactly one of them.
set bits [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^eco_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit value]} {
        dict set bits $bit $value [llength [net_loads [output_net $inst]]]
        dict set places $bit $value [$inst getLocation]
    }
}
set bad_bits {}
set pair_distance [expr {5 * [$block getDefUnits]}]
dict for {bit ties} $bits {
    if {[dict size $ties] != 2 || ([dict get $ties high] > 0) == ([dict get $ties low] > 0)} {
        lappend bad_bits "bit $bit ($ties)"
        continue
    }
    lassign [dict get $places $bit high] hx hy
    lassign [dict get $places $bit low] lx ly
    if {abs($hx - $lx) + abs($hy - $ly) > $pair_distance} {
        lappend bad_bits "bit $bit ties [expr {abs($hx - $lx) + abs($hy - $ly)}] apart"
    }
}
check "revision bits each with both ties within 5 um, one of them loaded" \
    [expr {[dict size $bits] > 0 && [llength $bad_bits] == 0}] "[dict size $bits] bits [lrange $bad_bits 0 4]"

# Each group has one tie of each value with fanout to spare, its gate inputs on those ties and
# its outputs open. Its register has D on the tie-low, clock, reset and scan enable from cells,
# and Q into scan inputs alone.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^eco_spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
        dict set groups $group $role $inst
    }
}
set bad_groups {}
set tie_fanout 8
dict for {group cells} $groups {
    set problems {}
    set tie_nets [dict create]
    foreach value {high low} {
        if {![dict exists $cells tie_$value]} {
            lappend problems "no tie_$value"
            continue
        }
        set tie [dict get $cells tie_$value]
        set net [output_net $tie]
        dict set tie_nets $value $net
        set loads [llength [net_loads $net]]
        if {$loads < 1 || $loads >= $tie_fanout} {
            lappend problems "tie_$value with $loads loads"
        }
    }
    dict for {role inst} $cells {
        if {[string match tie_* $role]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[string match flop_* $role]} {
                switch $pin {
                    D {
                        if {$net ne [dict get $tie_nets low]} {
                            lappend problems "$role D off the tie-low"
                        }
                    }
                    CLK - RESET_B - SCE - SCD {
                        if {[driver_master $net] in {"" sg13g2_tiehi sg13g2_tielo}} {
                            lappend problems "$role $pin not driven by a cell"
                        }
                    }
                    Q {
                        foreach load [scan_loads $net] {
                            lassign $load pin inverted
                            if {$inverted || (![string match *dbBTerm* $pin] && [[$pin getMTerm] getName] ne "SCD")} {
                                lappend problems "$role Q drives [expr {[string match *dbBTerm* $pin] ? [$pin getName] : [[$pin getInst] getName]}]"
                            }
                        }
                    }
                }
            } elseif {[$iterm isInputSignal] && $net ni [dict values $tie_nets]} {
                lappend problems "$role $pin off the group's ties"
            } elseif {[$iterm isOutputSignal] && [llength [net_loads $net]] > 0} {
                lappend problems "$role output loaded"
            }
        }
    }
    if {[llength $problems] > 0} {
        lappend bad_groups "$group: [join $problems {, }]"
    }
}
check "spare groups tied, open and scanned" [expr {[dict size $groups] > 0 && [llength $bad_groups] == 0}] \
    "[dict size $groups] groups [lrange $bad_groups 0 4]"

# Every register lies within SPARE_REACH of flow/config.mk of a group of its own clock, measured
# as the Manhattan distance between the register's centre and the group's.
if {![regexp -line {^export SPARE_REACH = (\S+)} [read_text flow/config.mk] -> reach]} {
    puts "FAIL  flow/config.mk gives no SPARE_REACH"
    exit 1
}
proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
set centres [dict create core_clk {} hclk {}]
dict for {group cells} $groups {
    set xs {}
    set ys {}
    dict for {role inst} $cells {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set clock [expr {[dict exists $cells flop_0] ? [clock_port [[[dict get $cells flop_0] findITerm CLK] getNet]] : ""}]
    if {$clock in {core_clk hclk}} {
        dict lappend centres $clock [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    }
}
set dbu [$block getDefUnits]
set worst [dict create core_clk 0 hclk 0]
set worst_register [dict create core_clk "" hclk ""]
set registers [dict create core_clk 0 hclk 0]
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] || [string match eco_* [$inst getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk hclk}} {
        lappend unclocked [$inst getName]
        continue
    }
    dict incr registers $clock
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest inf
    foreach {gx gy} [dict get $centres $clock] {
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > [dict get $worst $clock]} {
        dict set worst $clock $nearest
        dict set worst_register $clock [$inst getName]
    }
}
foreach clock {core_clk hclk} {
    set detail [format "%d registers, %d groups, farthest %.1f um (%s)" [dict get $registers $clock] \
        [expr {[llength [dict get $centres $clock]] / 2}] [expr {[dict get $worst $clock] / double($dbu)}] \
        [dict get $worst_register $clock]]
    check "every $clock register within $reach um of a $clock spare group" \
        [expr {[dict get $registers $clock] > 0 && [llength $unclocked] == 0 && [dict get $worst $clock] <= $reach * $dbu}] \
        "$detail [lrange $unclocked 0 4]"
}


if {$parts eq "all"} {
    # MACROS AND PLACEMENT
    set macros 0
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
            && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
        check "macro [$inst getName]" [expr {$inside && [$inst isFixed]}] \
            "[$inst getOrient] at [$box xMin] [$box yMin]"
    }
    check "macro count" [expr {$macros == 13}] "$macros"
    set placement_ok [expr {![catch {check_placement -verbose} message]}]
    check "placement legal" $placement_ok

    # SUPPLIES
    foreach net {VDD VSS} {
        set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
        check "supply $net connected" $grid_ok
    }
    set open_supply_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open_supply_pins
            }
        }
    }
    check "supply pins on a net" [expr {$open_supply_pins == 0}] "$open_supply_pins open"

    # ROUTING
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    check "every signal net routed" [expr {[llength $unrouted] == 0}] \
        "[llength $unrouted] unrouted [lrange $unrouted 0 4]"

    # The router writes one marker block per violation, and nothing when there is none.
    if {![file exists $drc_report]} {
        check "router violations" 0 "no report at $drc_report"
    } else {
        set markers [regexp -all -line {^\s*violation type} [read_text $drc_report]]
        check "router violations" [expr {$markers == 0 || [pending routing "*"]}] "$markers"
    }

    # SLACK
    # Setup at the slow corner and hold at the fast one, on the flow's extraction of the routed
    # layout, in the functional mode.
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $platform/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $platform/lib/${sram}_fast_1p32V_m55C.lib
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    read_spef -corner slow $spef
    read_spef -corner fast $spef

    set setup [worst_slack -max]
    set hold [worst_slack -min]
    check "setup slack" [expr {$setup >= 0 || [pending slack "setup/*"] || [listed_miss flow_gate_setup $setup]}] \
        [format "%.3f ns" $setup]
    check "hold slack" [expr {$hold >= 0 || [pending slack "hold/*"] || [listed_miss flow_gate_hold $hold]}] \
        [format "%.3f ns%s" $hold [expr {$hold < 0 ? " (listed in signoff/pending down to [listed_figure flow_gate_hold] ns)" : ""}]]
}

puts "flow gate: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
