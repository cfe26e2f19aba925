# Writes a copy of the tree stage's database with an sg13g2_dlygate4sd3_1 in front of core_clk's
# first tree cell after the root delay, which makes every register later and is no part of the
# root delay.
foreach name {TREE_ODB LATE_ODB} {
    if {![info exists ::env($name)] || ![file readable [file dirname $::env($name)]]} {
        puts "FAIL  setting $name is not given"
        exit 1
    }
}
if {![file readable $::env(TREE_ODB)]} {
    puts "FAIL  can't read $::env(TREE_ODB)"
    exit 1
}
read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm core_clk] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; $iterm getInst}]
    if {[llength $loads] != 1} {
        puts "FAIL  the core_clk root net [$net getName] has [llength $loads] loads, not one"
        exit 1
    }
    set root [lindex $loads 0]
    if {![string match clock_root_delay_* [$root getName]]} {
        break
    }
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
}
set input [$root findITerm A]
set net [$input getNet]
$net setDoNotTouch 0
set late [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_root_delay]
set output [odb::dbNet_create $block late_root_delay_net]
$late setLocation {*}[$root getLocation]
$late setPlacementStatus PLACED
foreach iterm [$late getITerms] {
    switch [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect [$block findNet VDD] }
        GROUND { $iterm connect [$block findNet VSS] }
        default { $iterm connect [expr {[$iterm isInputSignal] ? $net : $output}] }
    }
}
$root setDoNotTouch 0
$input disconnect
$input connect $output
write_db $::env(LATE_ODB)
puts "late_root_delay between [$net getName] and [$root getName], written to $::env(LATE_ODB)"
