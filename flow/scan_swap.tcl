set db [ord::get_db]
set block [ord::get_db_block]
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# The flow's own scan replacement crashes on this kit once the power grid exists, so every flop is
# rebuilt here as a scan flop before the grid. The scan data pins stay open until the chains are
# stitched after the first global placement.
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master eq [$scan_flop getName]} {
        continue
    }
    if {![regexp {^sg13g2_dfrbpq?_[12]$} $master]} {
        utl::error FLW 911 "No scan flop for [$inst getName] ($master)."
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_flop $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
utl::info FLW 912 "Swapped $swapped flops for [$scan_flop getName]."

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Every gate takes scan_en, so that
# shift opens them all.
set gates 0
set tied {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SCE]
        set net [$enable getNet]
        if {$net ne $scan_enable} {
            if {$net ne "NULL"} {
                lappend tied [$net getName]
            }
            $enable disconnect
            $enable connect $scan_enable
            incr gates
        }
    }
}

# Tie cells and their buffers left without a load go with their nets.
set removed 0
while {[llength $tied]} {
    set next {}
    foreach name [lsort -unique $tied] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach driver $drivers {
            set master [[$driver getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach iterm [$driver getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [[$iterm getNet] getName]
                    }
                }
            } elseif {![string match sg13g2_tie* $master]} {
                utl::error FLW 914 "Gate test enable net $name is driven by [$driver getName] ($master)."
            }
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
    }
    set tied $next
}
utl::info FLW 913 "Test enables of $gates clock gates moved to scan_en, $removed tie cells and buffers removed."
