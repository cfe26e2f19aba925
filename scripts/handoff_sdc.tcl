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
proc read_text {path} {
    if {[catch {open $path} channel]} {
        fail "can't read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# The grade's derates for a role, read by running its SDC with every other command left out.
proc grade_derates {grade_text role} {
    set reader [interp create -safe]
    if {$role ne ""} {
        interp eval $reader [list set ::SIGNOFF_ROLE $role]
    }
    interp eval $reader {
        set derates {}
        proc unknown {args} {}
        proc set_timing_derate {args} {
            global derates
            set edge [expr {"-early" in $args ? "early" : "late"}]
            set kind [expr {"-net_delay" in $args ? "net_delay" : "cell_delay"}]
            dict set derates $edge $kind [format %.4f [lindex $args end]]
        }
    }
    interp eval $reader $grade_text
    set derates [interp eval $reader {set derates}]
    interp delete $reader
    return $derates
}

# Liberty of one corner, or of all three for "all", and the sign-off variables of that corner.
proc read_corners {which} {
    global corners kit sram
    if {$which eq "all"} {
        define_corners {*}[dict keys $corners]
        dict for {corner entry} $corners {
            read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_[dict get $entry sram].lib
        }
        return
    }
    if {![dict exists $corners $which]} {
        fail "unknown corner $which"
    }
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$which.lib
    read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $corners $which sram].lib
    foreach {name value} [list SIGNOFF_CORNER $which SIGNOFF_ROLE [dict get $corners $which role]] {
        set ::$name $value
        set ::env($name) $value
    }
}

proc read_parasitics {which pattern} {
    global corners
    foreach corner [expr {$which eq "all" ? [dict keys $corners] : [list $which]}] {
        set spef [string map [list %CORNER% $corner] $pattern]
        set options [expr {$which eq "all" ? [list -corner $corner] : {}}]
        if {[catch {read_spef {*}$options $spef} message]} {
            fail "can't read $spef: $message"
        }
    }
}

set step [setting HANDOFF_STEP]
set mode [setting HANDOFF_MODE]
set design baize_sgw
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {
    slow_1p08V_125C {sram slow_1p08V_125C role slow}
    typ_1p20V_25C {sram typ_1p20V_25C role typical}
    fast_1p32V_m40C {sram fast_1p32V_m55C role fast}
}
set branches {slow_1p08V_125C slow typ_1p20V_25C typical fast_1p32V_m40C fast all default}

switch -- $step {
    merge {
        # MERGE
        # The sessions agree on all but the derates and the reference registers of the port
        # budgets, which are the register nearest the mean clock arrival at the session's corners.
        # Those go into one branch for each role, the rest is written once.
        set pattern [setting HANDOFF_WRITTEN_PATTERN]
        set grade_text [read_text [setting HANDOFF_GRADE]]
        set sdc_name [setting HANDOFF_SDC_NAME]
        set out [setting HANDOFF_OUT]

        set written [dict create]
        foreach {corner role} $branches {
            set path [string map [list %CORNER% $corner] $pattern]
            set lines {}
            set derates [dict create]
            set delays 0
            foreach line [split [read_text $path] \n] {
                if {$line eq "" || [string match "#*" $line]} {
                    continue
                }
                if {[string first "_p_Pin" $line] >= 0 || [string first "/opt/" $line] >= 0} {
                    fail "$path holds a name that no other session can read: $line"
                }

                # The writer gives the drivers the library of the first corner loaded.
                if {[string match "set_driving_cell *" $line]} {
                    regsub {\s-library\s+\S+} $line "" line
                }
                if {[regexp {^set_timing_derate\s+(.*)$} $line -> options]} {
                    set flags [lrange $options 0 end-1]
                    set edges [lsearch -all -inline -regexp $flags {^-(early|late)$}]
                    set kinds [lsearch -all -inline -regexp $flags {^-(cell|net)_delay$}]
                    if {![string is double -strict [lindex $options end]] || [llength $edges] != 1
                            || [llength $flags] != [llength $edges] + [llength $kinds]} {
                        fail "a derate in $path is not a plain one on the design: $line"
                    }
                    foreach kind [expr {[llength $kinds] ? $kinds : {-cell_delay -net_delay}}] {
                        dict set derates [string range [lindex $edges 0] 1 end] [string range $kind 1 end] \
                            [format %.4f [lindex $options end]]
                    }
                }
                if {[regexp {^set_(input|output)_delay } $line]} {
                    incr delays
                    if {[string first " -reference_pin " $line] < 0} {
                        fail "a port delay at $corner has no reference register: $line"
                    }
                }
                lappend lines $line
            }
            if {$delays == 0} {
                fail "$path has no port delays"
            }

            # The derates must be the grade's for the role, since no other derate is expected.
            set wanted [grade_derates $grade_text [expr {$role eq "default" ? "" : $role}]]
            foreach edge {early late} {
                foreach kind {cell_delay net_delay} {
                    if {![dict exists $derates $edge $kind] || ![dict exists $wanted $edge $kind]
                            || [dict get $derates $edge $kind] != [dict get $wanted $edge $kind]} {
                        fail "the $edge $kind derate at $corner is not the grade's for $role"
                    }
                }
            }
            dict set written $role $lines
        }

        set common {}
        set first [dict get $written slow]
        foreach line $first {
            set everywhere 1
            dict for {role lines} $written {
                if {$line ni $lines} {
                    set everywhere 0
                }
            }
            if {$everywhere} {
                lappend common $line
            }
        }
        set own [dict create]
        dict for {role lines} $written {
            dict set own $role [lmap line $lines {
                if {$line in $common} continue
                if {![regexp {^set_(input|output)_delay |^set_timing_derate } $line]} {
                    fail "the sessions differ in more than derates and port delays: $line"
                }
                set line
            }]
        }

        set text [list \
            "# Constraints of $design in mode $mode, standing alone: every command of $sdc_name as the" \
            "# timer read it on the routed layout with the clock trees built. Written by" \
            "# scripts/handoff_sdc.tcl; rebuild it with make handoff, don't edit it." \
            "" "# CONSTRAINTS" {*}$common "" \
            "# CORNER" \
            "# The grade's cell derates, and the register nearest the mean clock arrival from which the" \
            "# port budgets count, depend on the corner. A session that times one corner sets" \
            "# ::SIGNOFF_ROLE to slow, typical or fast before reading this file. A session without it" \
            "# takes the slow corner's late and the fast corner's early derate together, and the" \
            "# registers nearest the mean at all three corners." \
            "set handoff_role \"\"" \
            "if {\[info exists ::SIGNOFF_ROLE\]} { set handoff_role \$::SIGNOFF_ROLE }" \
            "switch -- \$handoff_role \{"]
        foreach {corner role} $branches {
            lappend text "    $role \{"
            foreach line [dict get $own $role] {
                lappend text "        $line"
            }
            lappend text "    \}"
        }
        lappend text "\}"
        set channel [open $out.new w]
        puts $channel [join $text \n]
        close $channel
        file rename -force $out.new $out

        set counts [dict create]
        foreach line [dict get $written slow] {
            dict incr counts [lindex [split $line] 0]
        }
        set summary [lmap name {create_clock set_input_delay set_output_delay set_case_analysis set_max_delay set_false_path} {
            expr {[dict exists $counts $name] ? "[dict get $counts $name] $name" : "0 $name"}
        }]
        puts "handoff: wrote $out, [join $summary {, }]; [llength $common] lines common, [llength [dict get $own slow]] by corner"
    }

    time {
        # TIMING SESSION
        # One corner as sign-off times it, or all three without a role, on the routed netlist and
        # its extraction. A standalone SDC is read with the hand-off folder as the working folder and
        # with every file outside it refused. The repository's SDC may also be written out as the
        # timer read it, with the clock trees built, for the merge.
        set corner [setting HANDOFF_CORNER]
        set netlist [setting HANDOFF_NETLIST]
        set spef_pattern [setting HANDOFF_SPEF_PATTERN]
        set sdc [setting HANDOFF_SDC]
        set figures_path [setting HANDOFF_FIGURES]
        set alone [expr {[info exists ::env(HANDOFF_ALONE)] && $::env(HANDOFF_ALONE) eq "1"}]

        if {$alone} {
            set folder [file normalize [pwd]]
            foreach path [list $netlist $spef_pattern $sdc] {
                if {![string match $folder/* [file normalize $path]]} {
                    fail "$path is outside the hand-off folder $folder"
                }
            }
            set text [read_text $sdc]
            foreach word {source /opt/ {info script} clock_tree_built at_mean_arrival mean_clock_arrival} {
                if {[string first $word $text] >= 0} {
                    fail "$sdc still uses '$word'"
                }
            }
            rename ::source ::handoff_source
            proc ::source {args} {
                set path [file normalize [lindex $args end]]
                if {![string match [file normalize [pwd]]/* $path]} {
                    error "the hand-off SDC reads [lindex $args end], outside the hand-off folder"
                }
                uplevel 1 [list ::handoff_source {*}$args]
            }
        }

        read_corners $corner
        if {[catch {read_verilog $netlist} message]} {
            fail "can't read $netlist: $message"
        }
        if {![link_design $design]} {
            fail "can't link $design from $netlist"
        }
        read_parasitics $corner $spef_pattern
        set ::SIGNOFF_MODE $mode
        set ::env(SIGNOFF_MODE) $mode
        if {!$alone} {
            set ::clock_tree_built 1
        }
        if {[catch {read_sdc $sdc} message]} {
            fail "can't read $sdc: $message"
        }
        if {[info exists ::env(HANDOFF_OUT)] && $::env(HANDOFF_OUT) ne ""} {
            file mkdir [file dirname $::env(HANDOFF_OUT)]
            write_sdc -digits 6 $::env(HANDOFF_OUT)
            puts "handoff: wrote $::env(HANDOFF_OUT) from $sdc at $corner"
        }

        # WORST SLACK BY CLOCK GROUP
        # Each pair of launching and capturing clocks, the ports of each clock on their own, since
        # their budgets hang on the reference register, and the recovery and removal checks.
        set figures [dict create]
        set groups {}
        set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
        foreach clock $clock_names {
            foreach capture $clock_names {
                lappend groups "$clock>$capture" [list -from [get_clocks $clock] -to [get_clocks $capture]]
            }
            lappend groups "inputs>$clock" [list -from [all_inputs] -to [get_clocks $clock]] \
                "$clock>outputs" [list -from [get_clocks $clock] -to [all_outputs]]
        }
        lappend groups asynchronous {-path_group asynchronous}

        # Each port on its own as well, so that a budget that moves shows even where it is not the
        # worst of its clock.
        foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
            lappend groups "port:$port" [list -from [get_ports $port]]
        }
        foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
            lappend groups "port:$port" [list -to [get_ports $port]]
        }
        foreach {name options} $groups {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 \
                    -endpoint_path_count 1 -sort_by_slack]
                if {[llength $ends] == 0} {
                    dict set figures $name $check none
                } else {
                    dict set figures $name $check [format %.4f [get_property [lindex $ends 0] slack]]
                }
            }
        }
        set channel [open $figures_path w]
        puts $channel [list $mode $corner $figures]
        close $channel
        dict for {name pair} $figures {
            if {![string match port:* $name]} {
                puts [format "slack: %-28s setup %9s  hold %9s" $name [dict get $pair setup] [dict get $pair hold]]
            }
        }

        # COMPARISON
        # The standalone SDC carries the same commands with six digits, and the figures are kept
        # to four, so the two sessions must agree to the last of them.
        if {[info exists ::env(HANDOFF_AGAINST)] && $::env(HANDOFF_AGAINST) ne ""} {
            set tolerance 0.0005
            lassign [read_text $::env(HANDOFF_AGAINST)] - - original
            set worst 0.0
            set failed {}
            set compared 0
            dict for {name pair} $original {
                foreach check {setup hold} {
                    incr compared
                    set was [dict get $pair $check]
                    set now [expr {[dict exists $figures $name $check] ? [dict get $figures $name $check] : "missing"}]
                    if {$was eq "none" || $now eq "none" || $now eq "missing"} {
                        if {$was ne $now} {
                            lappend failed "$name $check $now against $was"
                        }
                        continue
                    }
                    set gap [expr {abs($now - $was)}]
                    set worst [expr {max($worst, $gap)}]
                    if {$gap > $tolerance} {
                        lappend failed [format "%s %s %.4f against %.4f" $name $check $now $was]
                    }
                }
            }
            dict for {name pair} $figures {
                if {![dict exists $original $name]} {
                    lappend failed "$name only in the standalone SDC"
                }
            }
            set ports [llength [lsearch -all [dict keys $original] port:*]]
            if {[llength $failed] > 0} {
                foreach line [lrange $failed 0 9] {
                    puts "differs: $line"
                }
                if {[llength $failed] > 10} {
                    puts "differs: and [expr {[llength $failed] - 10}] more"
                }
                fail "$sdc at $corner differs from the original in [llength $failed] of $compared worst slacks, by more than $tolerance ns"
            }
            puts [format "pass  %s at %s: %d worst slacks of clock groups and of %d ports agree with the original within %.4f ns (largest gap %.4f ns)" \
                $sdc $corner $compared $ports $tolerance $worst]
        } else {
            puts "pass  worst slacks of $sdc at $corner for [dict size $figures] clock groups and ports written to $figures_path"
        }
    }

    default {
        fail "unknown step $step"
    }
}
