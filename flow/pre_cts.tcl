set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAM clock pins leave the register tree before it is built and wait on a net of their own,
# with no driver, until they are hung from a higher level of the tree afterwards.
set waiting [odb::dbNet_create $block sram_clock_waiting]
set count 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_name $source]] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $waiting
                incr count
            }
        }
    }
}
utl::info FLW 951 "$count SRAM clock pins taken off the register tree."

# SPARE REGISTERS
# The tree builder connects the spare registers' clock pins, so they are open to changes until the
# tree is built.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match eco_spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 0
        incr spare_flops
    }
}
utl::info FLW 952 "$spare_flops spare registers open to the tree builder."

# HCLK TREE AND CORE_CLK LEAF CELLS
source [file join [file dirname [info script]] hclk_tree.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
