# TYPICAL CORNER
# The flow loads the slow and fast corners only. The typical libraries are read into the slow
# corner, which then takes their delays, so the slow scene is defined again from its own libraries
# and checked against its figure before. It is done once in a session.
if {[info exists ::typical_scene]} {
    return
}
set ::typical_scene 1

proc library_names {paths} {
    lmap path $paths {file rootname [file tail $path]}
}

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
