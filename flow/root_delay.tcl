# ROOT DELAY
# The chip balances its tree on each clock's mean latency at the slow, typical and fast corners
# (CLOCK_LATENCY). Once the tree, its trunk rule and the clock rail step stand, each clock takes a
# removable delay between its port and its tree: delay cells for the coarse steps, and a wire out
# to a strong last stage and back for the fine ones. Cells slow down about twice from the fast to
# the slow corner and the wire far less, so the two are set together for the three corners. Each
# corner is aimed at its figure less what sign-off read over this session's estimate there
# (CLOCK_ROOT_SIGNOFF_OFFSET), and the stage fails when a corner ends more than
# CLOCK_ROOT_TOLERANCE from its aim.
# The flow sources its hooks inside a procedure, so what the procedures below share is global.
global root_corners root_aims root_untrimmed
set root_corners {slow typical fast}

proc clock_means {clock} {
    upvar #0 root_corners root_corners
    estimate_parasitics -placement
    set means [dict create]
    foreach corner $root_corners {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    return $means
}

source [file join [file dirname [info script]] corners.tcl]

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

# CLOCK_ROOT_DELAY_CELL and CLOCK_ROOT_DELAY_MOST give each clock's value as clock:value.
proc clock_setting {name clock} {
    set item [lsearch -inline -glob $::env($name) $clock:*]
    if {$item eq ""} {
        utl::error FLW 933 "$name gives no value for $clock."
    }
    lindex [split $item :] 1
}

proc delay_cell_of {clock} {
    clock_setting CLOCK_ROOT_DELAY_CELL $clock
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
    set coarse [$db findMaster [delay_cell_of $clock]]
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

# Sign-off reads the root delay's own cells and wire CLOCK_ROOT_SIGNOFF_SCALE times the estimate at
# each corner, more than the tree, so a setting is judged by its delay scaled so.
proc predicted {clock means} {
    upvar #0 root_untrimmed root_untrimmed root_corners root_corners
    set scales [split $::env(CLOCK_ROOT_SIGNOFF_SCALE) :]
    set found [dict create]
    foreach corner $root_corners scale $scales {
        set untrimmed [dict get $root_untrimmed $clock $corner]
        dict set found $corner [expr {$untrimmed + $scale * ([dict get $means $corner] - $untrimmed)}]
    }
    return $found
}

proc worst_miss {clock means} {
    upvar #0 root_aims root_aims
    tcl::mathfunc::max {*}[lmap {corner time} [predicted $clock $means] {
        expr {abs($time - [dict get $root_aims $clock $corner])}
    }]
}

proc figures {means} {
    join [lmap {corner time} $means {format "%.3f ns %s" $time $corner}] ", "
}

set root_aims [dict create]
set root_untrimmed [dict create]
foreach item $::env(CLOCK_LATENCY) {
    lassign [split $item :] clock slow typical fast
    set offsets [lrange [split [lsearch -inline -glob $::env(CLOCK_ROOT_SIGNOFF_OFFSET) $clock:*] :] 1 end]
    if {[llength $offsets] != 3} {
        utl::error FLW 939 "CLOCK_ROOT_SIGNOFF_OFFSET gives no slow, typical and fast offset for $clock."
    }
    foreach corner $root_corners figure [list $slow $typical $fast] offset $offsets {
        dict set root_aims $clock $corner [expr {$figure - $offset}]
    }

    # Every setting is measured, because the legalizer moves the last stage by more than the detour's
    # steps, so the delay does not grow evenly with the detour. A longer detour is tried only while
    # the slow corner is not yet past its aim, and more delay cells only while the last stage
    # beside the port still leaves it short.
    set untrimmed [clock_means $clock]
    dict set root_untrimmed $clock $untrimmed
    set best [list [worst_miss $clock $untrimmed] -1 0 $untrimmed]
    for {set cells 0} {$cells <= [clock_setting CLOCK_ROOT_DELAY_MOST $clock]} {incr cells} {
        for {set detour 0} {$detour <= $::env(CLOCK_ROOT_DETOUR_MOST)} {incr detour $::env(CLOCK_ROOT_DETOUR_STEP)} {
            set means [means_with $clock $cells $detour]
            set miss [worst_miss $clock $means]
            utl::info FLW 932 [format "%s with %d cells and %d um: %s, %.3f ns from its aim." $clock $cells $detour \
                [figures [predicted $clock $means]] $miss]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $cells $detour $means]
            }
            if {[dict get [predicted $clock $means] slow] > [dict get $root_aims $clock slow] + $::env(CLOCK_ROOT_TOLERANCE)} {
                break
            }
        }
        if {$detour == 0} {
            break
        }
    }
    lassign $best - cells detour
    set trimmed [means_with $clock $cells $detour]

    utl::info FLW 935 "$clock untrimmed: [figures $untrimmed]; aimed at [figures [dict get $root_aims $clock]]."
    utl::info FLW 936 "$clock root delay: [expr {$cells < 0 ? "none" : "$cells [delay_cell_of $clock], $::env(CLOCK_ROOT_DELAY_LAST) $detour um out"}]."
    utl::info FLW 937 "$clock trimmed: [figures $trimmed], [figures [predicted $clock $trimmed]] with the delay scaled."
    if {[worst_miss $clock $trimmed] > $::env(CLOCK_ROOT_TOLERANCE)} {
        utl::error FLW 938 [format "%s ends %.3f ns from its aim at a corner, over %.3f ns." \
            $clock [worst_miss $clock $trimmed] $::env(CLOCK_ROOT_TOLERANCE)]
    }
}

# WINDOWS
source [file join [file dirname [info script]] clock_window.tcl]
foreach item $::env(CLOCK_WINDOW) {
    set clock [lindex [split $item :] 0]
    check_clock_window $clock "the root delay" both [predicted $clock [clock_means $clock]]
}
