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

set folder [file normalize [setting DROPIN_SET]]
set corner [setting DROPIN_CORNER]
set figures_path [setting DROPIN_FIGURES]
set design baize_sgw
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corners {
    slow_1p08V_125C {sram slow_1p08V_125C role slow}
    typ_1p20V_25C {sram typ_1p20V_25C role typical}
    fast_1p32V_m40C {sram fast_1p32V_m55C role fast}
}
if {![dict exists $corners $corner]} {
    fail "unknown corner $corner"
}

# SESSION
# Only this corner's Liberty, the set's netlist and extraction, and the set's own func SDC.
foreach path [list $libraries/sg13g2_stdcell_$corner.lib $libraries/${sram}_[dict get $corners $corner sram].lib] {
    if {[catch {read_liberty $path} message]} {
        fail "can't read $path: $message"
    }
}
set netlist $folder/$design.v
set spef $folder/${design}_$corner.spef
set sdc $folder/constraints/func.sdc
foreach path [list $netlist $spef $sdc] {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}
if {[catch {read_verilog $netlist} message]} {
    fail "can't read $netlist: $message"
}
if {[catch {link_design -no_black_boxes $design} message] || $message ne "1"} {
    fail "can't link $design from $netlist: $message"
}
if {[catch {read_spef $spef} message]} {
    fail "can't read $spef: $message"
}

# The figure wanted is sign-off's, with the SDC's driving cell on each clock port, so a file
# without one would give another figure under the same name.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach clock {core_clk hclk} {
    if {![regexp "\nset_driving_cell \[^\n\]*\\\[get_ports \\{$clock\\}\\\]" $text]} {
        fail "$sdc sets no driving cell on $clock"
    }
}
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $corners $corner role]] {
    set ::$name $value
    set ::env($name) $value
}
if {[catch {read_sdc $sdc} message]} {
    fail "can't read $sdc: $message"
}

# CLOCK ARRIVAL
# Each register's latency is midway between its early and late arrival at its active edge, less
# that edge's time in the waveform. Clock gates and the SRAMs are no registers of the tree. The
# SRAM clock pins are kept apart, since their lead on the registers is set on purpose.
set lines [list "set $folder" "corner $corner"]
foreach clock {core_clk hclk} {
    set object [get_clocks -quiet $clock]
    if {$object eq ""} {
        fail "$sdc defines no clock $clock"
    }
    if {![get_property $object is_propagated]} {
        fail "$clock is not propagated in $sdc"
    }
    lassign [lmap time [$object waveform] {sta::time_sta_ui $time}] rise_time fall_time
    set latencies {}
    set macros {}
    foreach edge {rise fall} edge_time [list $rise_time $fall_time] {
        foreach pin [all_registers -${edge}_clock $object -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set latency [expr {([get_property $pin arrival_max_$edge] + [get_property $pin arrival_min_$edge]) / 2.0 - $edge_time}]
            if {[get_property $cell ref_name] eq $sram} {
                lappend macros [get_full_name $pin] $latency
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
    }
    if {[llength $latencies] == 0} {
        fail "no register of $clock has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "clock %s registers %d mean %.6f shortest %.6f longest %.6f" $clock [llength $latencies] \
        $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    foreach {pin latency} $macros {
        lappend lines [format "sram %s %s %.6f" $clock $pin $latency]
    }
    puts [format "latency: %s at %s, mean %.4f ns over %d registers, %d SRAM clock pins" $clock $corner $mean \
        [llength $latencies] [expr {[llength $macros] / 2}]]
}

set channel [open $figures_path.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $figures_path.new $figures_path
puts "pass  clock arrival of $folder at $corner written to $figures_path"
