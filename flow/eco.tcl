# DESIGN
# The session is loaded by hand rather than by the flow's loader, which would make a timing corner
# for each Liberty set under the flow's own constraints, with the derates of no single corner.
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $file
    }
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}

# SCENES
# The layout is timed as sign-off times it. Each mode has its own constraints at each corner, with
# that corner's own derates from the grade, and the slow and fast corners read the sign-off
# extraction of this same routed layout. The flow's own extraction read 0.35 ns of hold misses
# where sign-off found 0.03 ns, so it is no stand-in.
foreach corner {slow fast} {
    set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
    if {[llength $files] != 1} {
        utl::error FLW 971 "No single $corner SPEF in $::env(ECO_PARASITICS)."
    }
    read_spef -name $corner [lindex $files 0]
}
set ::clock_tree_built 1
set scenes {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        set_mode $scene
        set ::SIGNOFF_ROLE $corner
        source $::env(PROJECT_DIR)/constraints/$mode.sdc
        define_scene $scene -mode $scene -liberty $::env([string toupper $corner]_LIB_FILES) -spef $corner
        lappend scenes $scene
    }
}
unset ::SIGNOFF_ROLE

proc report_scenes {when} {
    upvar scenes scenes
    foreach scene $scenes {
        utl::info FLW 974 [format "%s, %-11s setup %7.3f ns, hold %7.3f ns" $when $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
report_scenes before

# REPAIR
# Cells that stand are locked, so that only the new and resized ones move when they are legalized.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
# Only a check that misses is repaired, so that a layout that meets timing stays as it is.
# Sign-off's extraction can put a slew over its limit where the flow's estimate did not (0.925 ns
# on a scan path into a capture flop), so slew, capacitance and fanout come first.
# Sign-off's electrical check also reads the nets of scan_en and test_mode, which case analysis
# holds constant in both modes, so the design rules are repaired with that case analysis lifted,
# as in the flow's own constraints. On release 1.7's second candidate an sg13g2_inv_1 of the
# scan_en tree drove a buffer that had joined the hclk region 1 mm away (1.043 ns).
foreach scene $scenes {
    set_mode $scene
    unset_case_analysis [get_ports {scan_en test_mode}]
}
with_output_to_variable design_rules {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string match *VIOLATED* $design_rules]} {
    repair_design -verbose
}
foreach scene $scenes {
    set_mode $scene
    set_case_analysis [expr {[string match shift_* $scene] ? 1 : 0}] [get_ports {scan_en test_mode}]
}

# ENDPOINTS THAT MISS
proc worst_at {pin delay scenes} {
    set worst {}
    foreach scene $scenes {
        set path [find_timing_paths -path_delay $delay -to $pin -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path] == 0} {
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $scene]
        }
    }
    return $worst
}

proc missed_ends {delay margin scenes} {
    set ends [dict create]
    foreach scene $scenes {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach path $paths {
            set slack [get_property $path slack]
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {$slack < $margin && (![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 1])} {
                dict set ends $name [list $pin $slack $scene]
            }
        }
    }
    return $ends
}

set repairs {}

# SETUP
# The repair works on the ends under the margin alone, so its cells are counted on their paths.
set setup_misses [missed_ends max $::env(ECO_SETUP_MARGIN) $scenes]
utl::info FLW 980 "ECO: endpoints that miss setup: [dict size $setup_misses]."
if {[dict size $setup_misses] > 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}

# Cells on each repaired path
dict for {name miss} $setup_misses {
    lassign $miss pin slack scene
    lassign [worst_at $pin max $scenes] after after_scene
    set path [find_timing_paths -path_delay max -to $pin -scenes $after_scene -group_path_count 1 -endpoint_path_count 1]
    set cells [dict create]
    foreach point [get_property [lindex $path 0] points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
        set inst_name [$inst getName]
        if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [[$inst getMaster] getName]} {
            dict set cells $inst_name 1
        }
    }
    if {$after < $::env(ECO_SETUP_MARGIN)} {
        utl::warn FLW 986 [format "Setup at %s still misses by %.4f ns." $name [expr {$::env(ECO_SETUP_MARGIN) - $after}]]
    }
    lappend repairs [list $name $scene setup $slack $after [dict size $cells]]
}

# HOLD
# The hold repair pads every end that meets hold narrowly once one end misses. On the route of
# release 1.3 that was 311 buffers at 230 ends for one end 1.2 ps short, so each end that misses
# gets delay cells on its own input instead. It takes the least delay that mends the end in every
# scene and leaves setup there no worse than the setup margin, or than it was.
proc delay_cell {load cell} {
    set owner [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    set failed [catch {insert_buffer -buffer_cell $cell -load_pins $load -buffer_name eco_hold -net_name eco_hold_net} inst]
    $owner setDoNotTouch $kept
    if {$failed} {
        return {}
    }
    return $inst
}

proc remove_delay_cell {inst load} {
    set owner [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    remove_buffers $inst
    $owner setDoNotTouch $kept
}

set hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_misses [missed_ends min $::env(ECO_HOLD_MARGIN) $scenes]
utl::info FLW 980 "ECO: endpoints that miss hold: [dict size $hold_misses]."
dict for {name miss} $hold_misses {
    lassign $miss pin slack scene

    # An output port keeps its own buffer beside the pin, so the delay goes before that buffer.
    set load $pin
    if {[get_property $pin is_port]} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }

    # Setup floor
    set setup_floor $::env(ECO_SETUP_MARGIN)
    set setup_before [worst_at $pin max $scenes]
    if {$setup_before ne "" && [lindex $setup_before 0] < $setup_floor} {
        set setup_floor [lindex $setup_before 0]
    }

    # The cell grows through the list before a second one is put in series.
    set added 0
    set inst {}
    set step 0
    while {[llength $load] == 1 && [lindex [worst_at $pin min $scenes] 0] < $::env(ECO_HOLD_MARGIN) && $added < 4} {
        if {$inst eq "" || $step == [llength $hold_cells] - 1} {
            set step 0
            set inst [delay_cell $load [lindex $hold_cells 0]]
            if {$inst eq ""} {
                break
            }
            incr added
        } else {
            incr step
            replace_cell $inst [lindex $hold_cells $step]
        }
        set setup [worst_at $pin max $scenes]
        if {$setup ne "" && [lindex $setup 0] < $setup_floor} {
            if {$step > 0} {
                replace_cell $inst [lindex $hold_cells [expr {$step - 1}]]
            } else {
                remove_delay_cell $inst $load
                incr added -1
            }
            break
        }
    }

    set after [lindex [worst_at $pin min $scenes] 0]
    if {$after < $::env(ECO_HOLD_MARGIN)} {
        utl::warn FLW 985 [format "Hold at %s still misses by %.4f ns." $name [expr {$::env(ECO_HOLD_MARGIN) - $after}]]
    }
    lappend repairs [list $name $scene hold $slack $after $added]
}

# REPAIR TABLE
set table [list [format "%-11s %-5s %9s %9s %5s  %s" scene check before after cells endpoint]]
foreach repair $repairs {
    lassign $repair name scene check slack after cells
    lappend table [format "%-11s %-5s %9.4f %9.4f %5d  %s" $scene $check $slack $after $cells $name]
}
if {[llength $repairs] > 0} {
    utl::info FLW 983 [lindex $table 0]
    foreach line [lrange $table 1 end] {
        utl::info FLW 984 $line
    }
}
set report [open $::env(REPORTS_DIR)/5_4_eco_endpoints.rpt w]
puts $report "Endpoints repaired by the ECO (slack in ns, the worst over the scenes; cells new or resized on the path)"
puts $report [join $table \n]
close $report

# Setup repair may take out a port's buffer as one that does not pay. Each port that meets a
# logic cell, antenna diodes aside, gets one back, at the port.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^sg13g2_(buf|inv|dlygate|antenna)} [$master getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
            -location [list [expr {[$box xMin] / double([$block getDefUnits])}] [expr {[$box yMin] / double([$block getDefUnits])}]] \
            -buffer_name port_buffer_$name -net_name port_net_$name
        utl::info FLW 973 "Port [$bterm getName] buffered again."
    }
}

# Nets that the repair touched are timed on the global router's estimate, the rest on sign-off's
# extraction.
report_scenes after
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
utl::info FLW 975 "ECO: $added cells added to the routed layout."
source [file join [file dirname [info script]] hclk_group.tcl]
utl::info FLW 987 "[join_hclk_region] ECO cells of the hclk registers join their region."

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# STACKS
# Stacks that the drop trace found over 37.7 uA with two cut columns take ECO_STACKS' columns
# here, where their Metal2 to Metal4 tracks are known, and the wires that the wider vias meet are
# routed again with the repaired nets.
set stack_nets {}
if {$::env(ECO_STACKS) ne ""} {
    source [file join [file dirname [info script]] stacks.tcl]
    set stack_nets [widen_routed_stacks $::env(ECO_STACKS) $::env(ECO_STACK_CLEARANCE)]
    utl::info FLW 929 "ECO: [llength $stack_nets] nets meet the wider stacks: [lmap net $stack_nets {$net getName}]."
}

# The wires of every net on a new or resized cell are taken out and routed again.
set touched [dict create]
foreach net $stack_nets {
    dict set touched $net 1
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
utl::info FLW 972 "ECO: [llength $changed] new or resized cells, [dict size $touched] nets routed again."

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
