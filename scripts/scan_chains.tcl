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

set layout_def [setting SCAN_DEF]
set work [setting SCAN_WORK]
set chains 16

if {![file readable $layout_def]} {
    fail "can't read $layout_def"
}

# DESIGN
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[catch {read_def $layout_def} message]} {
    fail "can't read $layout_def: $message"
}
set block [ord::get_db_block]

# Loads of a net as {iterm-or-bterm inverted}, followed through buffers and inverters.
proc scan_loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate\w*)_\d} $master -> kind]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                }
            }
        } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $iterm $inverted]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list $bterm $inverted]
        }
    }
    return $found
}

# CHAINS
# Each chain is followed from its scan input, one scan flop at a time, until it reaches its scan
# output. A chain may leave a flop from Q or from Q_N.
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $chain has no scan_in or scan_out port"
    }
    set outputs [list [list [$scan_in getNet] 0]]
    set length 0
    set inverted 0
    set seen [dict create]
    while {1} {
        set next {}
        foreach entry $outputs {
            lassign $entry net parity
            foreach load [scan_loads $net $parity] {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            set where [expr {$length == 0 ? "scan_in\[$chain\]" : "flop $length"}]
            fail "chain $chain goes on to [llength $next] scan inputs or outputs after $where"
        }
        lassign [lindex $next 0] term inverted
        if {[string match *dbBTerm* $term]} {
            if {[$term getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends at [$term getName]"
            }
            break
        }
        set inst [$term getInst]
        if {[dict exists $seen [$inst getName]]} {
            fail "chain $chain loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        incr length
        set outputs {}
        foreach {pin flip} {Q 0 Q_N 1} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend outputs [list [$iterm getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    lappend lengths $length
    lappend inversions $inverted
    puts "scan chains: chain $chain, $length flops[expr {$inverted ? ", inverted" : ""}]"
}

# CLOCK GATES
# Every clock gate takes its test enable from scan_en through the buffers of the scan_en tree, so
# that shift holds it open. An inverter pair counts as a buffer.
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
    fail "no scan_en port"
}
set enable_nets [dict create]
set front [list [list [$scan_en getNet] 0]]
while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        if {[dict exists $enable_nets [$net getName]]} {
            continue
        }
        dict set enable_nets [$net getName] $inverted
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]
                || ![regexp {^sg13g2_(buf|inv|dlygate\w*)_\d} [[$inst getMaster] getName] -> kind]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [list [$out getNet] [expr {$inverted ^ ($kind eq "inv")}]]
                }
            }
        }
    }
    set front $next
}

set gates 0
set stray {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} {
        lappend stray [list [$inst getName] "no net"]
        continue
    }
    if {[dict exists $enable_nets [$net getName]] && ![dict get $enable_nets [$net getName]]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend drivers "port [$bterm getName]"
    }
    set where "net [$net getName] from [expr {[llength $drivers] > 0 ? [join $drivers ", "] : "no driver"}]"
    if {[dict exists $enable_nets [$net getName]]} {
        append where ", scan_en inverted"
    }
    lappend stray [list [$inst getName] $where]
}
if {$gates == 0} {
    fail "no clock gate (sg13g2_slgcp_*) in $layout_def"
}
if {[llength $stray] > 0} {
    lassign [lindex $stray 0] name where
    fail "clock gate $name has its test enable on $where, not on scan_en ([llength $stray] of $gates gates)"
}
puts "scan chains: $gates clock gates, every test enable on scan_en"

# OUTPUTS
# The lengths go to the simulation as a SystemVerilog include, with the netlist of this layout.
file mkdir $work
set include [open [file join $work chains.svh] w]
puts $include "// Written by scripts/scan_chains.tcl from $layout_def."
puts $include "localparam int CHAINS = $chains;"
puts $include "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths ", "]};"
puts $include "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inversions ", "]};"
close $include
write_verilog [file join $work baize_sgw.v]
puts "scan chains: wrote [file join $work chains.svh] and [file join $work baize_sgw.v]"
