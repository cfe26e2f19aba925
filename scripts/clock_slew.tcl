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

set layout_def [setting SLEW_DEF]
set mode [setting SLEW_MODE]
set role [setting SLEW_CORNER]
set sdc_dir [setting SLEW_SDC_DIR constraints]
set spef_dir [setting SLEW_SPEF_DIR none]
set work [setting SLEW_WORK]
set limit 0.45

# CORNER
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
# Names as sign-off gives them, and the RC spread that it puts on the extraction at each corner.
switch -- $role {
    slow {
        set corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
        set rc_scale 1.12
    }
    typical {
        set corner typ_1p20V_25C
        set sram_corner typ_1p20V_25C
        set rc_scale 1.0
    }
    fast {
        set corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
        set rc_scale 0.88
    }
    default {
        fail "unknown corner $role"
    }
}
set sdc [file join $sdc_dir $mode.sdc]
foreach path [list $layout_def $sdc] {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}

# DESIGN
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
if {[catch {read_def $layout_def} message]} {
    fail "can't read $layout_def: $message"
}

# CONSTRAINTS
# The SDCs pick their derates by the role, as in sign-off, and propagate the clocks once the tree
# is built.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "can't read $sdc: $message"
}
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's own extraction is used where it exists, names the layout's design and is newer than
# the layout. Without it a routed layout is extracted here with the same rules and spread, and a
# placed one is estimated from placement, which is weaker.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [file join $spef_dir $corner.spef]
set spef_design ""
if {$spef_dir ne "none" && [file readable $spef]} {
    set channel [open $spef]
    regexp {\*DESIGN\s+"?([^"\s]+)} [read $channel 4096] -> spef_design
    close $channel
}
source $platform/setRC.tcl
if {$spef_design eq [[ord::get_db_block] getName] && [file mtime $spef] >= [file mtime $layout_def]} {
    if {[catch {read_spef $spef} message]} {
        fail "can't read $spef: $message"
    }
    set parasitics "from sign-off, $spef"
} elseif {$routed} {
    file mkdir $work
    set raw [file join $work $mode-$role.raw.spef]
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $raw
    set channel [open $raw]
    set text [read $channel]
    close $channel
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $rc_scale PF" text]} {
        fail "no *C_UNIT 1 PF in $raw"
    }
    set scaled [file join $work $mode-$role.spef]
    set channel [open $scaled w]
    puts -nonewline $channel $text
    close $channel
    read_spef $scaled
    set parasitics "extracted here from the routed layout, capacitance times $rc_scale"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routing in the layout"
}
sta::find_delays

# CLOCK TREE PINS
# Every pin on a net of the clock network, from the port through buffers, gates and muxes to
# register and macro clock pins.
set tree_pins [dict create]
foreach clock [all_clocks] {
    set front [get_property $clock sources]
    set seen [dict create]
    while {[llength $front] > 0} {
        set next {}
        foreach driver $front {
            if {[dict exists $seen [get_full_name $driver]]} {
                continue
            }
            dict set seen [get_full_name $driver] 1
            dict set tree_pins [get_full_name $driver] [list $driver [get_name $clock]]
            set pins [sta::Pin_connected_pin_iterator $driver]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {$pin eq $driver || [$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
                    continue
                }
                dict set tree_pins [get_full_name $pin] [list $pin [get_name $clock]]
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        lappend next $output
                    }
                }
            }
            $pins finish
        }
        set front $next
    }
}
if {[dict size $tree_pins] == 0} {
    fail "no clock tree pins in $mode at $corner"
}

# A clock net that the parasitics miss would be timed as a bare pin.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $unannotated \n] {
    set name [string map {\\ ""} [string trim $line]]
    if {[dict exists $tree_pins $name]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    fail "no parasitics on [llength $missing] clock nets, first at [lindex $missing 0]"
}

# SLEW
set over {}
set unread {}
set worst 0.0
set worst_pin ""
set kinds [dict create]
dict for {name entry} $tree_pins {
    lassign $entry pin clock
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend unread $name
        continue
    }
    if {[$pin is_top_level_port]} {
        set kind port
    } else {
        set kind [get_property [get_cells -of_objects $pin] ref_name]
    }
    dict incr kinds $kind
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        lappend over [list $slew $name $clock]
    }
}

# CLOCK GATES
# The clock and gated clock pins of every clock gate must be among the pins measured, and its
# enable, which is data, never.
set gates 0
set gate_pins 0
set gate_worst 0.0
set gate_worst_pin ""
set unmeasured {}
set clocked_enables {}
foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*" *] {
    incr gates
    set missing {}
    foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        set measured [dict exists $tree_pins [get_full_name $pin]]
        if {$port in {CLK GCLK}} {
            if {$measured} {
                incr gate_pins
                set slew [get_property $pin slew_max]
                if {[string is double -strict $slew] && $slew > $gate_worst} {
                    set gate_worst $slew
                    set gate_worst_pin [get_full_name $pin]
                }
            } else {
                lappend missing $port
            }
        } elseif {$port eq "GATE" && $measured} {
            lappend clocked_enables [get_full_name $pin]
        }
    }
    if {[llength $missing] > 0} {
        lappend unmeasured "[get_full_name $cell] ([join $missing " and "])"
    }
}

puts "clock slew $mode $role: [dict size $tree_pins] pins, parasitics $parasitics"
set masters [lsort -dictionary [dict keys $kinds]]
puts "clock slew $mode $role: [join [lmap kind $masters {format "%s %d" $kind [dict get $kinds $kind]}] ", "]"
puts [format "clock slew %s %s: worst %.3f ns at %s" $mode $role $worst $worst_pin]
puts -nonewline "clock slew $mode $role: $gates clock gates, $gate_pins of their CLK and GCLK pins measured"
puts [expr {$gate_pins > 0 ? [format ", worst %.3f ns at %s" $gate_worst $gate_worst_pin] : ""}]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew name clock
    puts [format "FAIL  %.3f ns at %s (%s)" $slew $name $clock]
}
if {[llength $over] > 10} {
    puts "FAIL  [expr {[llength $over] - 10}] more clock pins over $limit ns"
}
if {[llength $unread] > 0} {
    puts "FAIL  no slew at [llength $unread] clock pins, first [lindex $unread 0]"
}
if {[llength $unmeasured] > 0} {
    puts "FAIL  CLK or GCLK not measured at [llength $unmeasured] of $gates clock gates, first [lindex $unmeasured 0]"
}
if {[llength $clocked_enables] > 0} {
    puts "FAIL  GATE on the clock network at [llength $clocked_enables] of $gates clock gates, first [lindex $clocked_enables 0]"
}
if {[llength $over] > 0 || [llength $unread] > 0 || [llength $unmeasured] > 0 || [llength $clocked_enables] > 0} {
    exit 1
}
puts "pass  clock slew in $mode at the $role corner is within $limit ns"
