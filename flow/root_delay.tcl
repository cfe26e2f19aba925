# ROOT DELAY
# The chip balances its tree on each clock's mean latency at the slow, typical and fast corners
# (CLOCK_LATENCY). Once the tree, its trunk rule and the clock rail step stand, each clock takes a
# removable delay between its port and its tree: delay cells for the coarse steps, and a wire out
# to a strong last stage and back for the fine ones. Cells slow down about twice from the fast to
# the slow corner and the wire far less, so the two are set together for the three corners from
# steps measured on this tree. Each corner is aimed at its figure less what sign-off read over this
# session's estimate there (CLOCK_ROOT_SIGNOFF_OFFSET), and the stage fails when a corner ends
# more than CLOCK_ROOT_TOLERANCE from its aim.
# The flow sources its hooks inside a procedure, so what the procedures below share is global.
global root_corners root_aims root_steps
set root_corners {slow typical fast}

proc library_names {paths} {
    lmap path $paths {file rootname [file tail $path]}
}

proc clock_means {clock} {
    upvar #0 root_corners root_corners
    estimate_parasitics -placement
    set means [dict create]
    foreach corner $root_corners {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    return $means
}

# TYPICAL CORNER
# The flow loads the slow and fast corners only. The typical libraries are read into the slow
# corner, which then takes their delays, so the slow scene is defined again from its own libraries
# and checked against its figure before.
estimate_parasitics -placement
set slow_before [mean_clock_arrival core_clk slow]
foreach path $::env(LIB_FILES) {
    read_liberty -corner slow $path
}
define_scene slow -liberty [library_names $::env(SLOW_LIB_FILES)]
define_scene typical -liberty [library_names $::env(LIB_FILES)]
estimate_parasitics -placement
if {abs([mean_clock_arrival core_clk slow] - $slow_before) > 0.0005} {
    utl::error FLW 930 [format "The slow corner moved from %.4f to %.4f ns when the typical one was added." \
        $slow_before [mean_clock_arrival core_clk slow]]
}

proc take_out {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[output_of $inst] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc remove_root_delay {clock} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match clock_root_delay_${clock}_* [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[info exists found]} {
        foreach inst $found {
            take_out $inst
        }
    }
}

# The last stage stands detour um east of the port along the north edge, where both clock ports
# lie, so that the wire from the delay cells to it and on to the tree runs that far and back.
proc set_root_delay {clock cells detour} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    remove_root_delay $clock
    if {$cells < 0} {
        return
    }
    set last [$db findMaster $::env(CLOCK_ROOT_DELAY_LAST)]
    root_buffer $clock $last clock_root_delay_${clock}_last
    set inst [$block findInst clock_root_delay_${clock}_last]
    lassign [$inst getLocation] x y
    set core [$block getCoreArea]
    set x [expr {min($x + round($detour * [$block getDefUnits]), [$core xMax] - [$last getWidth])}]
    $inst setLocation $x $y
    set coarse [$db findMaster $::env(CLOCK_ROOT_DELAY_CELL)]
    for {set index 0} {$index < $cells} {incr index} {
        root_buffer $clock $coarse clock_root_delay_${clock}_$index
    }

    # Each net of the delay drives a cell of the tree, so it is a trunk and takes the trunk rule
    foreach inst [$block getInsts] {
        if {[string match clock_root_delay_${clock}_* [$inst getName]]} {
            assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
            assign_ndr -ndr clock_trunk -net [[[output_of $inst] getNet] getName]
        }
    }
    if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
        source $::env(TRUNK_ROUTING_TCL)
    }
}

# The delay's cells are legalized before each reading, because on release 1.5's placement the
# legalizer later moved them up to 330 um off the places given here. hclk's join its region first.
proc means_with {clock cells detour} {
    set_root_delay $clock $cells $detour
    join_hclk_region
    detailed_placement
    clock_means $clock
}

proc worst_miss {clock means} {
    upvar #0 root_aims root_aims
    tcl::mathfunc::max {*}[lmap {corner time} $means {
        expr {abs($time - [dict get $root_aims $clock $corner])}
    }]
}

# The setting with the smallest worst miss at any corner by the measured steps, with no delay at
# all (cells -1) among them. The steps are not quite linear, so the pick is made once more with
# the first pick's error at each corner added, and the better of the two is kept.
proc best_root_delay {clock untrimmed base offset} {
    upvar #0 root_steps root_steps
    set best [list [worst_miss $clock $untrimmed] -1 0 $untrimmed]
    set cell_step [dict get $root_steps $clock cell]
    set wire_step [dict get $root_steps $clock wire]
    for {set cells 0} {$cells <= $::env(CLOCK_ROOT_DELAY_MOST)} {incr cells} {
        for {set detour 0} {$detour <= $::env(CLOCK_ROOT_DETOUR_MOST)} {incr detour $::env(CLOCK_ROOT_DETOUR_STEP)} {
            set guess [dict map {corner time} $base {
                expr {$time + [dict get $offset $corner] + $cells * [dict get $cell_step $corner] \
                    + $detour * [dict get $wire_step $corner]}
            }]
            set miss [worst_miss $clock $guess]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $cells $detour $guess]
            }
        }
    }
    return $best
}

proc figures {means} {
    join [lmap {corner time} $means {format "%.3f ns %s" $time $corner}] ", "
}

set root_aims [dict create]
set root_steps [dict create]
foreach item $::env(CLOCK_LATENCY) {
    lassign [split $item :] clock slow typical fast
    set offsets [lrange [split [lsearch -inline -glob $::env(CLOCK_ROOT_SIGNOFF_OFFSET) $clock:*] :] 1 end]
    if {[llength $offsets] != 3} {
        utl::error FLW 939 "CLOCK_ROOT_SIGNOFF_OFFSET gives no slow, typical and fast offset for $clock."
    }
    foreach corner $root_corners figure [list $slow $typical $fast] offset $offsets {
        dict set root_aims $clock $corner [expr {$figure - $offset}]
    }

    # Steps measured on this tree: the last stage alone, one delay cell more, and a reference detour
    set untrimmed [clock_means $clock]
    set reference $::env(CLOCK_ROOT_DETOUR_REFERENCE)
    set base [means_with $clock 0 0]
    set with_cell [means_with $clock 1 0]
    set with_wire [means_with $clock 0 $reference]
    dict set root_steps $clock cell [dict map {corner time} $with_cell {expr {$time - [dict get $base $corner]}}]
    dict set root_steps $clock wire [dict map {corner time} $with_wire {expr {($time - [dict get $base $corner]) / $reference}}]

    set no_offset [dict map {corner time} $base {expr 0.0}]
    lassign [best_root_delay $clock $untrimmed $base $no_offset] - cells detour guess
    set trimmed [means_with $clock $cells $detour]
    if {$cells >= 0} {
        set offset [dict map {corner time} $trimmed {expr {$time - [dict get $guess $corner]}}]
        lassign [best_root_delay $clock $untrimmed $base $offset] - again_cells again_detour
        if {$again_cells != $cells || $again_detour != $detour} {
            set second [means_with $clock $again_cells $again_detour]
            if {[worst_miss $clock $second] < [worst_miss $clock $trimmed]} {
                set cells $again_cells
                set detour $again_detour
                set trimmed $second
            } else {
                set trimmed [means_with $clock $cells $detour]
            }
        }
    }

    utl::info FLW 935 "$clock untrimmed: [figures $untrimmed]; aimed at [figures [dict get $root_aims $clock]]."
    utl::info FLW 936 [format "%s root delay: %s; steps of %.3f ns a cell and %.4f ns an um at the slow corner." $clock \
        [expr {$cells < 0 ? "none" : "$cells $::env(CLOCK_ROOT_DELAY_CELL), $::env(CLOCK_ROOT_DELAY_LAST) $detour um out"}] \
        [dict get $root_steps $clock cell slow] [dict get $root_steps $clock wire slow]]
    utl::info FLW 937 "$clock trimmed: [figures $trimmed]."
    if {[worst_miss $clock $trimmed] > $::env(CLOCK_ROOT_TOLERANCE)} {
        utl::error FLW 938 [format "%s ends %.3f ns from its aim at a corner, over %.3f ns." \
            $clock [worst_miss $clock $trimmed] $::env(CLOCK_ROOT_TOLERANCE)]
    }
}
