# PORT BUFFERS
# Sign-off wants a buffer at every port that meets logic. Placement gives each port one, but
# timing-driven placement and setup repair take out those that buy no slack, so each port that
# meets logic here gets one back at the port, and all of them are kept out of the repairs' reach.
# Their output nets may still be buffered.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}

set kept 0
set added {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set buffers {}
    set logic 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } elseif {![regexp {^sg13g2_antenna} [[$inst getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
            -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name port_buffer_$name -net_name port_net_$name
        set buffers {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
                lappend buffers [$iterm getInst]
            }
        }
        lappend added [$bterm getName]
    }
    foreach inst $buffers {
        $inst setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 905 "[llength $added] ports buffered again ($added), $kept port buffers kept through repair."
