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
with_output_to_variable design_rules {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string match *VIOLATED* $design_rules]} {
    repair_design -verbose
}
if {[worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
}
if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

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

# The wires of every net on a new or resized cell are taken out and routed again.
set touched [dict create]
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
