proc fail {message} {
    puts "FAIL  $message"
    exit 1
}
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setting $name is not given"
    }
    return $::env($name)
}

# A copy of a SPEF file with one of its units scaled, such as *C_UNIT 1 PF.
proc scaled_spef {path copy unit factor} {
    lassign $unit key name
    set in [open $path]
    set out [open $copy.new w]
    set found 0
    while {[gets $in line] >= 0} {
        if {$line eq "*$key 1 $name"} {
            puts $out "*$key $factor $name"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        fail "no *$key 1 $name in $path"
    }
    fcopy $in $out
    close $in
    close $out
    file rename -force $copy.new $copy
}

# A copy of a Liberty file with every cell delay table scaled, under a library name of its own.
proc scaled_liberty {path copy factor suffix} {
    set in [open $path]
    set out [open $copy w]
    set delay 0
    set table 0
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set line "library (${name}_$suffix) \{"
        }
        if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
            set delay 1
        }
        if {$delay && [regexp {^\s*values\s*\(} $line]} {
            set table 1
        }
        if {$table} {
            set line [subst -nobackslashes -novariables [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} \
                $line "\[format %.6g \[expr {& * $factor}\]\]"]]
            if {[string first ")" $line] >= 0} {
                set table 0
                set delay 0
                incr scaled
            }
        }
        puts $out $line
    }
    close $in
    close $out
    if {$scaled == 0} {
        fail "no cell delay table in $path"
    }
}

set step [setting HANDOFF_STEP]
set layout_def [setting HANDOFF_DEF]
set design baize_sgw
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

# CORNERS
# Names as sign-off gives them, with the SRAM view that goes with each and the grade's role.
set corners {
    slow_1p08V_125C {sram slow_1p08V_125C role slow}
    typ_1p20V_25C {sram typ_1p20V_25C role typical}
    fast_1p32V_m40C {sram fast_1p32V_m55C role fast}
}

# DERATES
# write_timing_model takes set_timing_derate into the view's checks but not into its delays.
# The grade's derates for the corner are therefore put into copies of the Liberty, on cell
# delays, and of the extraction, on resistance, which scales each wire's delay. The early copies
# time min paths and the late ones max paths. The derates are read by running the mode's SDC
# with every other command left out.
if {$step eq "view"} {
    set mode [setting HANDOFF_MODE]
    set corner [setting HANDOFF_CORNER]
    set sdc [setting HANDOFF_SDC]
    set spef [setting HANDOFF_SPEF]
    set work [file join [setting HANDOFF_WORK] ${mode}_$corner]
    if {![dict exists $corners $corner]} {
        fail "unknown corner $corner"
    }
    set role [dict get $corners $corner role]

    set channel [open $sdc]
    set constraints [read $channel]
    close $channel
    set reader [interp create -safe]
    interp eval $reader [list set ::SIGNOFF_ROLE $role]
    interp eval $reader {
        set derates {}
        proc unknown {args} {}
        proc set_timing_derate {args} {
            global derates
            set edge [expr {"-early" in $args ? "early" : "late"}]
            set kinds {}
            foreach kind {cell net} {
                if {"-${kind}_delay" in $args} {
                    lappend kinds $kind
                }
            }
            foreach kind [expr {[llength $kinds] ? $kinds : {cell net}}] {
                dict set derates $edge $kind [lindex $args end]
            }
        }
    }
    interp eval $reader $constraints
    set derates [interp eval $reader {set derates}]
    interp delete $reader
    foreach edge {early late} {
        foreach kind {cell net} {
            if {![dict exists $derates $edge $kind] || ![string is double -strict [dict get $derates $edge $kind]]} {
                fail "$sdc sets no $edge $kind derate for $role"
            }
        }
    }

    # The kit's SRAM views give the read data's capacitance limit in pF, as the unit says.
    file mkdir $work
    foreach edge {early late} {
        foreach path [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
                $kit/sg13g2_sram/lib/${sram}_[dict get $corners $corner sram].lib] {
            set copy [file join $work [file rootname [file tail $path]]_$edge.lib]
            scaled_liberty $path $copy [dict get $derates $edge cell] $edge
            read_liberty -[expr {$edge eq "early" ? "min" : "max"}] $copy
        }
        scaled_spef $spef [file join $work ${design}_$edge.spef] {R_UNIT OHM} [dict get $derates $edge net]
    }
}

# LAYOUT
# The DEF is read with the technology LEF, which gives the via resistances. The layout flow's
# own database holds other values.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {[catch {read_def $layout_def} message]} {
    fail "can't read $layout_def: $message"
}
set block [ord::get_db_block]

switch -- $step {
    abstract {
        # ABSTRACT
        # The writer blocks every layer over the whole bounding box, TopMetal2 and the notch
        # included, because it fills the area outside the outline. The obstructions are therefore
        # written here, over the outline only and on Metal1 to TopMetal1, so that TopMetal2 and the
        # notch stay free. The OVERLAP layer gives the outline to tools that place by it.
        set lef [setting HANDOFF_LEF]
        set work [setting HANDOFF_WORK]
        file mkdir $work
        set raw [file join $work $design.raw.lef]
        write_abstract_lef -bloat_occupied_layers $raw

        set channel [open $raw]
        set text [read $channel]
        close $channel
        set obstruction [string first "\n  OBS\n" $text]
        set macro_end [string first "\nEND $design\n" $text]
        if {$obstruction < 0 || $macro_end < $obstruction} {
            fail "no obstruction section in $raw"
        }

        # outline rectangles, as bands between its corners' heights, each joined to the band
        # below where their sides match
        set points [[$block getDieAreaPolygon] getPoints]
        set sides {}
        foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
            lassign $from x1 y1
            lassign $to x2 y2
            if {$x1 == $x2 && $y1 != $y2} {
                lappend sides [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
            }
        }
        set heights [lsort -integer -unique [lmap point $points {lindex $point 1}]]
        set rects {}
        foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
            set crossings {}
            foreach side $sides {
                lassign $side x bottom top
                if {$bottom <= $low && $high <= $top} {
                    lappend crossings $x
                }
            }
            foreach {left right} [lsort -integer $crossings] {
                set joined 0
                foreach rect $rects position [lsearch -all $rects *] {
                    lassign $rect x1 y1 x2 y2
                    if {$x1 == $left && $x2 == $right && $y2 == $low} {
                        lset rects $position 3 $high
                        set joined 1
                    }
                }
                if {!$joined} {
                    lappend rects [list $left $low $right $high]
                }
            }
        }

        set dbu [$block getDefUnits]
        set outline [lmap rect $rects {
            format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]
        }]
        set layers {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
        set lines [list "  OBS"]
        foreach layer $layers {
            lappend lines "    LAYER $layer ;" {*}$outline
        }
        lappend lines "  END"

        set channel [open $lef.new w]
        puts -nonewline $channel [string range $text 0 $obstruction]
        puts $channel [join $lines \n]
        puts -nonewline $channel [string range $text $macro_end+1 end]
        close $channel
        file rename -force $lef.new $lef
        puts "handoff: wrote $lef, [llength $outline] outline rectangles on [join $layers {, }]"
    }

    view {
        # CONSTRAINTS
        # The SDC has no set_driving_cell, because the view would count the driver into every
        # arc. Its derates are set back to 1, since the copies carry them and the checks would
        # otherwise take them twice.
        set lib [setting HANDOFF_LIB]
        foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
            set ::$name $value
            set ::env($name) $value
        }
        if {[catch {read_sdc $sdc} message]} {
            fail "can't read $sdc: $message"
        }
        set_propagated_clock [all_clocks]
        foreach edge {-early -late} {
            set_timing_derate $edge -cell_delay 1.0
            set_timing_derate $edge -net_delay 1.0
        }

        # PARASITICS
        foreach edge {early late} {
            set copy [file join $work ${design}_$edge.spef]
            if {[catch {read_spef -[expr {$edge eq "early" ? "min" : "max"}] $copy} message]} {
                fail "can't read $copy: $message"
            }
        }

        # ONE CORNER
        # A fast view written with the slow corner's Liberty in the same session was seen to carry
        # the slow clock to output, so the session may hold this corner's copies and nothing else.
        set wanted {}
        foreach edge {early late} {
            lappend wanted sg13g2_stdcell_${corner}_$edge ${sram}_[dict get $corners $corner sram]_$edge
        }
        set loaded [lsort [lmap library [get_libs *] {get_name $library}]]
        if {$loaded ne [lsort $wanted]} {
            fail "the session for the $corner view holds the libraries [join $loaded {, }], not only [join [lsort $wanted] {, }]"
        }

        # TIMING VIEW
        write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib.new
        foreach edge {early late} {
            file delete [file join $work ${design}_$edge.spef]
        }

        # TRANSITION LIMITS
        # The writer gives each input the limit of what it drives inside, so the clock ports get
        # the data limit of their first buffer. Every pin is held to the grade's limit for its kind
        # where that is tighter.
        if {![regexp {\nset_max_transition ([0-9.]+) \[current_design\]} $constraints -> data_limit]} {
            fail "$sdc sets no transition limit on the design"
        }
        set clock_limits [regexp -all -inline {\nset_max_transition -clock_path ([0-9.]+) } $constraints]
        if {[llength $clock_limits] == 0} {
            fail "$sdc sets no transition limit on clock paths"
        }
        set data_limit [format %g $data_limit]
        set clock_limit [format %g [tcl::mathfunc::min {*}[lmap {- value} $clock_limits {set value}]]]
        set channel [open $lib.new]
        set lines [split [read $channel] \n]
        close $channel
        set clock_pins {}
        foreach line $lines {
            if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
                set current $pin
            } elseif {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
                lappend clock_pins $current
            }
        }
        set tightened 0
        set current ""
        set lines [lmap line $lines {
            if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
                set current $pin
            } elseif {$current ne "" && [regexp {^(\s*max_transition\s*:\s*)([0-9.eE+-]+)\s*;} $line -> head value]} {
                set limit [expr {$current in $clock_pins ? $clock_limit : $data_limit}]
                if {$value > $limit} {
                    set line "$head$limit;"
                    incr tightened
                }
            }
            set line
        }]
        set channel [open $lib.new w]
        puts -nonewline $channel [join $lines \n]
        close $channel
        file rename -force $lib.new $lib
        puts [format "handoff: wrote %s, %s mode, %s derates cells %.2f %.2f, nets %.2f %.2f; %d transition limits tightened to %s ns on %s and %s ns elsewhere" \
            $lib $mode $role [dict get $derates early cell] [dict get $derates late cell] \
            [dict get $derates early net] [dict get $derates late net] $tightened $clock_limit [join $clock_pins {, }] $data_limit]
    }

    default {
        fail "unknown step $step"
    }
}
