# CLOCK WINDOW
# A clock named in CLOCK_WINDOW (clock:half width:margin, ns) must stay within the half width of its
# CLOCK_LATENCY figure at every corner by sign-off's measure, taken as the estimate plus
# CLOCK_ROOT_SIGNOFF_OFFSET, and within the margin inside that, since the offset is itself an
# estimate. Before the root delay only the upper bound binds, because the root delay only adds.
# After it, the root delay's figures come as sign-off reads them (means, by corner).
proc check_clock_window {clock stage bounds {means {}}} {
    set item [lsearch -inline -glob $::env(CLOCK_WINDOW) $clock:*]
    set figures [lrange [split [lsearch -inline -glob $::env(CLOCK_LATENCY) $clock:*] :] 1 end]
    set offsets [lrange [split [lsearch -inline -glob $::env(CLOCK_ROOT_SIGNOFF_OFFSET) $clock:*] :] 1 end]
    if {$item eq "" || [llength $figures] != 3 || [llength $offsets] != 3} {
        utl::error FLW 840 "CLOCK_WINDOW, CLOCK_LATENCY or CLOCK_ROOT_SIGNOFF_OFFSET lacks $clock."
    }
    lassign [lrange [split $item :] 1 end] half margin
    if {[dict size $means] == 0} {
        estimate_parasitics -placement
        foreach corner {slow typical fast} {
            dict set means $corner [mean_clock_arrival $clock $corner]
        }
    }
    set report {}
    set out {}
    foreach corner {slow typical fast} figure $figures offset $offsets {
        set time [expr {[dict get $means $corner] + $offset}]
        set low [expr {$figure - $half + $margin}]
        set high [expr {$figure + $half - $margin}]
        lappend report [format "%s %.3f (%.3f to %.3f)" $corner $time $low $high]
        if {$time > $high || ($bounds eq "both" && $time < $low)} {
            lappend out $corner
        }
    }
    utl::info FLW 841 "$clock after $stage by sign-off's measure: [join $report {, }] ns."
    if {[llength $out] > 0} {
        utl::error FLW 842 "$clock leaves its window after $stage at the [join $out { and }] corner."
    }
}
