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
proc read_text {path} {
    if {[catch {open $path} channel]} {
        fail "can't read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

set step [setting VIEWS_STEP]
set mode [setting VIEWS_MODE]
set corner [setting VIEWS_CORNER]
set sdc [setting VIEWS_SDC]
set figures_path [setting VIEWS_FIGURES]
set design baize_sgw
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {
    slow_1p08V_125C {sram slow_1p08V_125C role slow}
    typ_1p20V_25C {sram typ_1p20V_25C role typical}
    fast_1p32V_m40C {sram fast_1p32V_m55C role fast}
}
if {![dict exists $corners $corner]} {
    fail "unknown corner $corner"
}
set role [dict get $corners $corner role]

# The view and the block are timed alike: clocks at the ports with their trees propagated, no
# uncertainty, no driver, the SDC's load and false paths, and port delays of 0 against each
# port's own clock. A view's setup, hold and clock to output then read as the block's slacks and
# arrivals. The views carry the derates in scaled copies of Liberty and extraction, which slows
# the slews as well and leaves them pessimistic by about 1% of a path. A figure may therefore be
# more pessimistic than the block's by 2% of its size or 0.060 ns, whichever is more, and more
# optimistic by no more than 0.010 ns.
set pessimistic_share 0.02
set pessimistic_ns 0.060
set optimistic_ns 0.010
# Every output's clock to output must be at least this share below that of each slower corner.
# Views written with several corners loaded all carry the slow corner's.
set least_gain 0.05

# CONDITIONS
# The mode's clocks, case analysis, loads and false paths are taken from its hand-off SDC, each
# port's clock from its port delays, and the corner's derates from the branch of its role. Clock
# ports and ports held by case analysis are not timed.
set conditions {}
set port_clocks [dict create]
set untimed {}
foreach line [split [regsub -all {\\\n\s*} [read_text $sdc] { }] \n] {
    if {[regexp {^(create_clock|set_case_analysis|set_load|set_false_path) } $line]} {
        lappend conditions $line
    }
    if {[regexp {^(?:create_clock|set_case_analysis) .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> names]} {
        lappend untimed {*}$names
    }
    if {[regexp {^\s*set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$} $line -> clock port]} {
        dict set port_clocks $port $clock
    }
}
if {[llength [lsearch -all $conditions create_clock*]] == 0 || [dict size $port_clocks] == 0} {
    fail "$sdc has no clocks or no port delays"
}
set reader [interp create -safe]
interp eval $reader [list set ::SIGNOFF_ROLE $role]
interp eval $reader {
    set derates {}
    proc unknown {args} {}
    proc set_timing_derate {args} {
        global derates
        lappend derates $args
    }
}
interp eval $reader [read_text $sdc]
set derates [interp eval $reader {set derates}]
interp delete $reader
if {$step eq "block" && [llength $derates] == 0} {
    fail "$sdc sets no derate for $role"
}

# PORTS
# Every port but the clocks and the constants, by name. A port without a port delay (core_rst_n
# in func, which the SDC bounds instead) is timed against each clock.
proc timed_ports {} {
    global untimed
    set ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
    return [lsort -dictionary [lmap port $ports {
        if {$port in $untimed} continue
        set port
    }]]
}

proc apply_conditions {ports} {
    global conditions port_clocks
    foreach line $conditions {
        eval $line
    }
    set_propagated_clock [all_clocks]
    foreach port $ports {
        set object [get_ports $port]
        set command [expr {[get_property $object direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        if {[dict exists $port_clocks $port]} {
            $command 0 -clock [get_clocks [dict get $port_clocks $port]] $object
        } else {
            foreach clock [all_clocks] {
                $command 0 -clock $clock -add_delay $object
            }
        }
    }
}

# The worst of each kind at each port: setup and hold slack from an input, latest and earliest
# arrival at an output.
proc port_figures {ports} {
    set figures [dict create]
    foreach port $ports {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            set kinds {setup max -from slack hold min -from slack}
        } else {
            set kinds {late max -to arrival early min -to arrival}
        }
        foreach {kind delay side property} $kinds {
            set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                dict set figures $port $kind none
                continue
            }
            dict set figures $port $kind [format %.4f [get_property [lindex $ends 0] $property]]
        }
    }
    return $figures
}

switch -- $step {
    block {
        # BLOCK
        # The routed netlist with sign-off's extraction and the kit's Liberty of the corner.
        set netlist [setting VIEWS_NETLIST]
        set spef [setting VIEWS_SPEF]
        read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
        read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $corners $corner sram].lib
        if {[catch {read_verilog $netlist} message]} {
            fail "can't read $netlist: $message"
        }
        if {![link_design $design]} {
            fail "can't link $design from $netlist"
        }
        if {[catch {read_spef $spef} message]} {
            fail "can't read $spef: $message"
        }
        set ports [timed_ports]
        apply_conditions $ports
        foreach derate $derates {
            set_timing_derate {*}$derate
        }
        set figures [port_figures $ports]

        # CLOCK TREE
        # Register latency is midway between early and late arrival, as sign-off takes it, over
        # the registers of each clock's rising edge. Macros and clock gates are left out. The SRAMs
        # are ahead of the registers by the mean register latency less their own.
        set clocks [dict create]
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set latencies {}
            set macro_latencies {}
            foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
                if {[get_property $cell ref_name] eq $sram} {
                    lappend macro_latencies $latency
                    continue
                }
                set gate 0
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    if {[get_property $output is_clock]} {
                        set gate 1
                    }
                }
                if {!$gate} {
                    lappend latencies $latency
                }
            }
            if {[llength $latencies] == 0} {
                fail "no register of $clock has a clock arrival"
            }
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set entry [list registers [llength $latencies] mean [format %.4f $mean] \
                shortest [format %.4f [tcl::mathfunc::min {*}$latencies]] \
                longest [format %.4f [tcl::mathfunc::max {*}$latencies]] macros [llength $macro_latencies]]
            if {[llength $macro_latencies] > 0} {
                lappend entry ahead_least [format %.4f [expr {$mean - [tcl::mathfunc::max {*}$macro_latencies]}]] \
                    ahead_most [format %.4f [expr {$mean - [tcl::mathfunc::min {*}$macro_latencies]}]]
            }
            dict set clocks $clock $entry
            puts "clock tree: $clock at $corner, $entry"
        }

        set channel [open $figures_path w]
        puts $channel [list $mode $corner $figures $clocks]
        close $channel
        set inputs [dict size [dict filter $figures script {port kinds} {dict exists $kinds setup}]]
        puts "pass  block figures of $mode at $corner for [dict size $figures] ports ($inputs inputs, [expr {[dict size $figures] - $inputs}] outputs) written to $figures_path"
    }

    view {
        set lef_path [setting VIEWS_LEF]
        set lib_path [setting VIEWS_LIB]
        set block_path [setting VIEWS_BLOCK]
        set slower_paths [setting VIEWS_SLOWER none]
        if {$slower_paths eq "none"} {
            set slower_paths {}
        }
        set work [setting VIEWS_WORK]
        foreach path [list $lef_path $lib_path $block_path {*}$slower_paths] {
            if {![file readable $path]} {
                fail "can't read $path"
            }
        }
        set library ${design}_${mode}_$corner

        # ABSTRACT
        set lef_pins [dict create]
        set supply_layers {}
        set in_macro 0
        set pin ""
        foreach line [split [read_text $lef_path] \n] {
            if {[string trimright $line] eq "MACRO $design"} {
                set in_macro 1
            } elseif {!$in_macro} {
                continue
            } elseif {[string trimright $line] eq "END $design"} {
                break
            } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
                set direction ""
                set use ""
                set layers {}
            } elseif {$pin ne "" && [string trimright $line] eq "  END $pin"} {
                if {$direction eq "" || $use eq ""} {
                    fail "$lef_path: pin $pin has no direction or use"
                }
                if {$use in {POWER GROUND}} {
                    lappend supply_layers {*}$layers
                } else {
                    dict set lef_pins $pin [string tolower $direction]
                }
                set pin ""
            } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
                if {$layer eq "TopMetal2"} {
                    fail "$lef_path draws on TopMetal2, which is the chip's"
                }
                lappend layers $layer
            } else {
                regexp {^\s+DIRECTION (\w+) ;} $line -> direction
                regexp {^\s+USE (\w+) ;} $line -> use
            }
        }
        if {!$in_macro} {
            fail "no MACRO $design in $lef_path"
        }
        if {[dict size $lef_pins] == 0} {
            fail "$lef_path has no signal pins"
        }
        set supply_layers [lsort -unique $supply_layers]
        if {$supply_layers ne "TopMetal1"} {
            fail "$lef_path: supply pins on [join $supply_layers ", "], not on TopMetal1 alone"
        }

        # WRAPPER
        # The view is read back as one instance under a top of its own, whose ports follow the
        # abstract's pins, bus by bus.
        set buses [dict create]
        dict for {name direction} $lef_pins {
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                dict lappend buses $bus $bit
                dict set directions $bus $direction
            } else {
                dict set buses $name {}
                dict set directions $name $direction
            }
        }
        set declarations {}
        set connections {}
        dict for {name bits} $buses {
            set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
            lappend declarations "  [dict get $directions $name] $range$name;"
            lappend connections "    .$name\($name\)"
        }
        file mkdir $work
        set wrapper [file join $work ${library}_top.v]
        set channel [open $wrapper w]
        puts $channel "module views_top ([join [dict keys $buses] {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
        puts $channel "endmodule"
        close $channel

        # LIBERTY
        if {[catch {read_liberty $lib_path} message]} {
            fail "can't read $lib_path: $message"
        }
        if {[get_libs -quiet $library] eq ""} {
            fail "$lib_path holds no library $library"
        }
        if {[catch {read_verilog $wrapper} message]} {
            fail "can't read $wrapper: $message"
        }
        if {[catch {link_design -no_black_boxes views_top} message] || $message ne "1"} {
            fail "can't link $design from $lib_path: $message"
        }
        set block [get_cells u_block]
        if {[get_property $block ref_name] ne $design || [get_lib_cells -quiet $library/$design] eq ""} {
            fail "u_block is not the cell $design of $lib_path"
        }

        # PINS
        set view_pins [dict create]
        foreach pin [get_pins -of_objects $block] {
            dict set view_pins [get_property [get_property $pin liberty_port] name] [get_property $pin direction]
        }
        set missing {}
        set turned {}
        dict for {name direction} $lef_pins {
            if {![dict exists $view_pins $name]} {
                lappend missing $name
            } elseif {[dict get $view_pins $name] ne $direction} {
                lappend turned $name
            }
        }
        set extra [lmap name [dict keys $view_pins] {
            if {[dict exists $lef_pins $name]} continue
            set name
        }]
        if {[llength $missing] > 0} {
            fail "$lib_path lacks [llength $missing] of the abstract's pins, first [lindex $missing 0]"
        }
        if {[llength $extra] > 0} {
            fail "$lib_path has [llength $extra] pins that the abstract lacks, first [lindex $extra 0]"
        }
        if {[llength $turned] > 0} {
            fail "$lib_path turns [llength $turned] pins the other way, first [lindex $turned 0]"
        }
        puts "pins: [dict size $view_pins] in the view and the abstract, [dict size $buses] ports"

        # TRANSITION LIMITS
        # Every input carries the grade's limit, the clock limit on clock pins.
        set sdc_text [read_text $sdc]
        if {![regexp {\nset_max_transition ([0-9.]+) \[current_design\]} $sdc_text -> data_limit]
                || ![regexp {\nset_max_transition -clock_path ([0-9.]+) } $sdc_text -> clock_limit]} {
            fail "$sdc sets no transition limits"
        }
        set limits [dict create]
        set clock_pins {}
        set current ""
        foreach line [split [read_text $lib_path] \n] {
            if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> current]} {
                continue
            }
            if {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
                lappend clock_pins $current
            }
            if {$current ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
                dict set limits $current $value
            }
        }
        set loose {}
        dict for {name direction} $lef_pins {
            if {$direction ne "input"} {
                continue
            }
            set wanted [expr {$name in $clock_pins ? $clock_limit : $data_limit}]
            if {![dict exists $limits $name] || [dict get $limits $name] > $wanted + 1e-6} {
                lappend loose "$name [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}] (at most $wanted)"
            }
        }
        if {[llength $clock_pins] == 0} {
            fail "$lib_path marks no pin as a clock"
        }
        if {[llength $loose] > 0} {
            fail "$lib_path gives [llength $loose] inputs a transition limit over the grade's, first [lindex $loose 0]"
        }
        puts [format "limits: every input at most %g ns, the clock pins %s at most %g ns" $data_limit [join $clock_pins {, }] $clock_limit]

        # AGAINST THE BLOCK
        # Both sides must time the same ports, and every figure of each port must agree.
        set ports [timed_ports]
        apply_conditions $ports
        set figures [port_figures $ports]
        lassign [read_text $block_path] block_mode block_corner block_figures
        if {$block_mode ne $mode || $block_corner ne $corner} {
            fail "$block_path holds $block_mode at $block_corner, not $mode at $corner"
        }
        set only_block [lmap port [dict keys $block_figures] {
            if {$port in $ports} continue
            set port
        }]
        set only_view [lmap port $ports {
            if {[dict exists $block_figures $port]} continue
            set port
        }]
        if {[llength $only_block] > 0 || [llength $only_view] > 0} {
            fail "$lib_path and $block_path time other ports: [llength $only_block] only in the block (first [lindex $only_block 0]), [llength $only_view] only in the view (first [lindex $only_view 0])"
        }
        set failed {}
        set missed_ports {}
        set compared 0
        set compared_ports {}
        set without_arcs {}
        set worst_pessimistic 0.0
        set worst_optimistic 0.0
        dict for {port kinds} $block_figures {
            dict for {kind was} $kinds {
                set now [expr {[dict exists $figures $port $kind] ? [dict get $figures $port $kind] : "missing"}]
                if {$was eq "none" || $now eq "none" || $now eq "missing"} {
                    if {$was ne $now} {
                        lappend failed "$port $kind: view $now, block $was"
                        lappend missed_ports $port
                    }
                    continue
                }
                incr compared
                lappend compared_ports $port

                # Less slack, a later late arrival or an earlier early one is pessimistic.
                set gap [expr {$now - $was}]
                set pessimism [expr {$kind in {setup hold early} ? -$gap : $gap}]
                set worst_pessimistic [expr {max($worst_pessimistic, $pessimism)}]
                set worst_optimistic [expr {max($worst_optimistic, -$pessimism)}]
                puts [format "    %-16s %-6s view %8.4f block %8.4f" $port $kind $now $was]
                set allowed [expr {max($pessimistic_ns, $pessimistic_share * abs($was))}]
                if {$pessimism > $allowed || -$pessimism > $optimistic_ns} {
                    lappend failed [format "%s %s: view %.4f, block %.4f" $port $kind $now $was]
                    lappend missed_ports $port
                }
            }
            if {[lsort -unique [dict values $kinds]] eq "none" && $port ni $missed_ports} {
                lappend without_arcs $port
            }
        }
        set compared_ports [lsort -unique $compared_ports]
        set missed_ports [lsort -unique $missed_ports]
        if {$compared == 0} {
            fail "no figure of $lib_path could be compared with $block_path"
        }
        if {[llength $without_arcs] > 0} {
            puts "no arcs: [llength $without_arcs] ports have no path in the block and no arc in the view, [join $without_arcs {, }]"
        }
        if {[llength $failed] > 0} {
            foreach line [lrange $failed 0 9] {
                puts "differs: $line"
            }
            if {[llength $failed] > 10} {
                puts "differs: and [expr {[llength $failed] - 10}] more"
            }
            fail "$lib_path differs from the block at $corner in [llength $failed] of its port figures, at [llength $missed_ports] of [llength $ports] ports, beyond [expr {100 * $pessimistic_share}]% or $pessimistic_ns ns pessimistic or $optimistic_ns ns optimistic"
        }
        puts [format "views: %s against the block at %s, %d ports compared and %d figures, at most %.4f ns pessimistic and %.4f ns optimistic" \
            $library $corner [llength $compared_ports] $compared $worst_pessimistic $worst_optimistic]

        # CLOCK TO OUTPUT
        # The worst arrival at any output from each clock's rising edge, with the SDC's load.
        set arrivals [dict create]
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            set worst ""
            foreach end [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -unconstrained \
                    -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
                set arrival [get_property $end arrival]
                if {$worst eq "" || $arrival > $worst} {
                    set worst $arrival
                    set worst_port [get_full_name [get_property $end endpoint]]
                }
            }
            if {$worst eq ""} {
                fail "$lib_path has no path from $clock to an output"
            }
            dict set arrivals $clock $worst
            puts [format "clock to output: %s %.3f ns at %s (%s)" $clock $worst $corner $worst_port]
        }

        # Each output's latest and earliest arrival must fall by the least gain from every slower
        # corner's view of the mode, port by port.
        set outputs [dict filter $figures script {port kinds} {dict exists $kinds late}]
        foreach slower_path $slower_paths {
            lassign [read_text $slower_path] slower_corner - - - - - slower_outputs
            set slow {}
            set least ""
            dict for {port kinds} $outputs {
                dict for {kind now} $kinds {
                    if {$now eq "none"} {
                        continue
                    }
                    if {![dict exists $slower_outputs $port $kind] || [dict get $slower_outputs $port $kind] eq "none"} {
                        fail "$slower_path has no $kind arrival at $port"
                    }
                    set slower [dict get $slower_outputs $port $kind]
                    set gain [expr {1.0 - $now / $slower}]
                    if {$least eq "" || $gain < [lindex $least 0]} {
                        set least [list $gain $port $kind $now $slower]
                    }
                    if {$gain < $least_gain} {
                        lappend slow [format "%s %s %.4f ns against %.4f ns" $port $kind $now $slower]
                    }
                }
            }
            if {[llength $slow] > 0} {
                foreach line [lrange $slow 0 9] {
                    puts "not faster: $line at $slower_corner"
                }
                fail [format "%s gives %d output arrivals less than %.0f%% below those at %s" \
                    $lib_path [llength $slow] [expr {100 * $least_gain}] $slower_corner]
            }
            lassign $least gain port kind now slower
            puts [format "clock to output: every output at least %.0f%% below %s, least at %s (%s %.4f ns against %.4f ns)" \
                [expr {100 * $gain}] $slower_corner $port $kind $now $slower]
        }

        # The figures are kept only for a view that passed, so a failed check runs again.
        set channel [open $figures_path w]
        puts $channel [list $corner $arrivals $worst_pessimistic $worst_optimistic $compared [llength $compared_ports] $outputs]
        close $channel
        set faster [lmap path $slower_paths {lindex [read_text $path] 0}]
        puts "pass  $lib_path reads back with the abstract's pins and the block's timing at [llength $compared_ports] ports[expr {[llength $faster] ? ", and is faster than [join $faster { and }] at every output" : ""}]"
    }

    default {
        fail "unknown step $step"
    }
}
