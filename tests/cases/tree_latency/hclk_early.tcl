# Writes a copy of the tree stage's database without hclk's root delay, which leaves hclk under its
# window at every corner.
foreach name {TREE_ODB EARLY_ODB} {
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
set removed 0
foreach inst [$block getInsts] {
    if {![string match clock_root_delay_hclk_* [$inst getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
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
if {$removed == 0} {
    puts "FAIL  no hclk root delay cell in $::env(TREE_ODB)"
    exit 1
}
write_db $::env(EARLY_ODB)
puts "$removed hclk root delay cells taken out, written to $::env(EARLY_ODB)"
