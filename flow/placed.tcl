source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def

# POWER GRID
# With every cell on its row, each supply net must reach every cell and SRAM pin.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# PLACED TIMING
# Slow corner, ideal clocks, with the grade's derates and the uncertainty from the constraints.
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 30 -sort_by_slack -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# GATE ENABLES AND GROUPS
# A gate's clock arrives a gate delay before its registers', which ideal clocks leave out, so every
# gate enable is meant to keep GATE_ENABLE_SLACK of setup slack here at the slow corner.
set block [ord::get_db_block]
set enables 0
set short {}
set worst {}
set sizes [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    incr enables
    set slack [get_property [get_pins [$inst getName]/GATE] slack_max]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [$inst getName]]
    }
    if {$slack < $::env(GATE_ENABLE_SLACK)} {
        lappend short [list $slack [$inst getName]]
    }
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    dict incr sizes $loads
}
set lines [list [format "%d clock gates, worst enable setup slack %.3f ns at %s, %d under %.2f ns." \
    $enables {*}$worst [llength $short] $::env(GATE_ENABLE_SLACK)]]
lappend lines "Gates by registers driven: [join [lmap size [lsort -integer [dict keys $sizes]] {format %d=%d $size [dict get $sizes $size]}] {, }]."
foreach item [lrange [lsort -real -index 0 $short] 0 19] {
    lappend lines [format "  %.3f ns  %s" {*}$item]
}
set channel [open $report a]
puts $channel [join $lines \n]
close $channel

puts [exec cat $report]
