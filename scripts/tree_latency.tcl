# The untrimmed figure is the mean latency with the root delay taken out. It must lie under the
# target at every corner, because the root delay can only add. hclk must lie in its window with the
# root delay, which sign-off reads TREE_SCALE times the estimate.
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

set database [setting TREE_ODB]
set targets [split [setting TREE_TARGET] :]
set offsets [split [setting TREE_OFFSET] :]
set hclk_targets [split [setting TREE_HCLK_TARGET] :]
set hclk_offsets [split [setting TREE_HCLK_OFFSET] :]
set scales [split [setting TREE_SCALE] :]
lassign [split [setting TREE_WINDOW] :] half margin
set trunk_rule [setting CLOCK_TRUNK_RULE]
set clock core_clk
set corners {slow typical fast}
foreach name {TREE_TARGET TREE_OFFSET TREE_HCLK_TARGET TREE_HCLK_OFFSET TREE_SCALE} \
        values [list $targets $offsets $hclk_targets $hclk_offsets $scales] {
    if {[llength $values] != 3} {
        fail "$name is not slow:typical:fast"
    }
    foreach value $values {
        if {![string is double -strict $value]} {
            fail "$name holds $value, which is no figure"
        }
    }
}
foreach path [list $database $trunk_rule] {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}

# CORNERS
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
define_corners {*}$corners
foreach corner $corners cells {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} macro {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
    read_liberty -corner $corner $lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $lib/${sram}_$macro.lib
}

# DESIGN
if {[catch {read_db $database} message]} {
    fail "can't read $database: $message"
}
set ::clock_tree_built 1
source flow/flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rule_file [open $trunk_rule]
set rule_text [read $rule_file]
close $rule_file
if {![regexp -line {^set clock_trunk_layers \{(.*)\}$} $rule_text -> trunk_layers]
    || ![regexp -line {^create_ndr -name clock_trunk (.*)$} $rule_text -> rule_widths]} {
    fail "no trunk layers or rule in $trunk_rule"
}
set_routing_layers -signal Metal2-Metal5 -clock [join $trunk_layers -]
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}

# The estimate takes a rule's widths only from a rule made in the same session, so the trunks take
# a copy of the trunk rule made here, as they did in the flow's own session.
create_ndr -name clock_trunk_estimate {*}$rule_widths
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        $net setDoNotTouch 0
        assign_ndr -ndr clock_trunk_estimate -net [$net getName]
        incr ruled
    }
}
if {$ruled == 0} {
    fail "no net of $database has the trunk rule"
}

proc means {clock} {
    upvar corners corners
    estimate_parasitics -placement
    lmap corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        if {$mean <= 0} {
            fail "no latency of $clock at the $corner corner"
        }
        set mean
    }
}

proc figures {values} {
    upvar corners corners
    join [lmap corner $corners value $values {format "%s %.3f" $corner $value}] ", "
}

# TRIMMED
# By the placement's estimate, with the trunks held to their layers as in routing.
set block [ord::get_db_block]
set trimmed [means $clock]
set hclk [means hclk]

# TAPS
# The register clock pins below each tap cell, followed through buffers, delay cells and gates, with
# their mean latency and the arrival at the tap cell's input at each corner.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
# {corner {pin ns}} of the clock's register pins, from the procedures of sign-off's SDC in either tool.
proc clock_sinks {clock} {
    if {[info commands ::clock_arrival::sinks] ne ""} {
        return [::clock_arrival::sinks $clock]
    }
    lassign [::clock_arrival::measure $clock] - pins -
    set found {}
    dict for {pin times} $pins {
        dict for {corner time} $times {
            dict set found $corner $pin [sta::time_sta_ui $time]
        }
    }
    return $found
}

set members [dict create]
set tap_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^clock_tap_(.*)$} [$inst getName] -> tap]} {
        continue
    }
    lappend tap_cells $tap
    set front [list [output_net $inst]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$load getMaster] getName]]} {
                    lappend next [output_net $load]
                } else {
                    dict set members [string map {\\ ""} [$load getName]] $tap
                }
            }
        }
        set front $next
    }
}
if {[llength $tap_cells] > 0} {
    set sums [dict create]
    dict for {corner pins} [clock_sinks $clock] {
        dict for {pin time} $pins {
            set inst [string map {\\ ""} [regsub {/[^/]+$} [get_full_name $pin] ""]]
            if {[dict exists $members $inst]} {
                dict lappend sums [dict get $members $inst],$corner $time
            }
        }
    }
    set spread [dict create]
    foreach tap [lsort $tap_cells] {
        set row {}
        foreach corner $corners {
            set times [dict get $sums $tap,$corner]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict lappend spread $corner $mean
            lappend row [format "%.3f" [rise_arrival [get_pins clock_tap_$tap/A] $corner]] [format "%.3f" $mean]
        }
        puts [format "tap %-9s %5d pins, trunk and registers: %s" $tap [llength [dict get $sums $tap,slow]] $row]
    }
    puts "$clock tap spread: [join [lmap corner $corners {
        set values [dict get $spread $corner]
        format "%s %.3f" $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }] {, }] ns"
}

# UNTRIMMED
# The root delay's cells are taken out, each joining its input net to its loads again.
set removed 0
foreach inst [$block getInsts] {
    if {![string match clock_root_delay_* [$inst getName]]} {
        continue
    }
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "root delay cell [$inst getName] is not connected"
    }
    foreach held [list $inst $input $output] {
        $held setDoNotTouch 0
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
set untrimmed [expr {$removed > 0 ? [means $clock] : $trimmed}]
set hclk_untrimmed [expr {$removed > 0 ? [means hclk] : $hclk}]
foreach value [list $half $margin] {
    if {![string is double -strict $value]} {
        fail "TREE_WINDOW is not half width:margin"
    }
}

# By sign-off's measure, the estimate plus the offset measured at each corner.
proc signoff_of {values} {
    upvar offsets offsets
    lmap value $values offset $offsets {expr {$value + $offset}}
}
puts "$clock target: [figures $targets] ns"
puts "$clock offset of sign-off over the estimate: [figures $offsets] ns"
puts "$clock untrimmed: [figures $untrimmed] ns by the estimate, [figures [signoff_of $untrimmed]] ns by sign-off's measure (root delay of $removed cells taken out)"
puts "$clock trimmed: [figures $trimmed] ns by the estimate, [figures [signoff_of $trimmed]] ns by sign-off's measure"
set hclk_signoff [lmap trimmed_value $hclk untrimmed_value $hclk_untrimmed scale $scales offset $hclk_offsets {
    expr {$untrimmed_value + $scale * ($trimmed_value - $untrimmed_value) + $offset}
}]
puts "hclk: [figures $hclk] ns by the estimate, [figures $hclk_untrimmed] ns untrimmed, [figures $hclk_signoff] ns by sign-off's measure"

set outside {}
foreach corner $corners value $hclk_signoff target $hclk_targets {
    set low [expr {$target - $half + $margin}]
    set high [expr {$target + $half - $margin}]
    if {$value < $low || $value > $high} {
        lappend outside [format "%s %.3f ns outside %.3f to %.3f" $corner $value $low $high]
    }
}

set over {}
foreach corner $corners value [signoff_of $untrimmed] target $targets {
    if {$value > $target} {
        lappend over [format "%s %.3f ns over %.3f" $corner $value $target]
    }
}
if {[llength $over] > 0} {
    fail "$clock untrimmed latency is over the target by sign-off's measure: [join $over {, }]"
}
if {[llength $outside] > 0} {
    fail "hclk is outside its window by sign-off's measure: [join $outside {, }]"
}
puts [format "pass  %s untrimmed latency under the target at every corner by sign-off's measure, by %s ns" $clock \
    [join [lmap value [signoff_of $untrimmed] target $targets {format %.3f [expr {$target - $value}]}] ", "]]
puts [format "pass  hclk within its window at every corner by sign-off's measure, %s ns from its figures" \
    [join [lmap value $hclk_signoff target $hclk_targets {format %+.3f [expr {$value - $target}]}] ", "]]
