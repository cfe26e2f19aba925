# HCLK REGION MEMBERS
# The placer keeps every cell that is not a member out of a region. Buffers, gates and delay cells
# that serve the hclk registers alone therefore join the region, or they crowd its edge, which is
# where release 1.3's static IR drop peaked. A fixed cell keeps its place and its group.
proc join_hclk_region {} {
    set block [ord::get_db_block]
    set group [[$block findRegion hclk_registers] getGroups]
    if {[llength $group] != 1} {
        utl::error FLW 955 "No single group in the hclk register region."
    }
    set group [lindex $group 0]
    set added 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]
                || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
                continue
            }
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$iterm getNet] getBTerms]] > 0} {
                    set inside 0
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr loads
                        if {[[$load getInst] getGroup] ne $group} {
                            set inside 0
                        }
                    }
                }
            }
            if {$inside && $loads > 0} {
                $group addInst $inst
                incr added
                set again 1
            }
        }
    }
    return $added
}
