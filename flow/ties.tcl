set db [ord::get_db]
set block [ord::get_db_block]
set fanout $::env(TIE_FANOUT)
set masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
set ports [dict create 1 L_HI 0 L_LO]

# LOADS BY VALUE
# Synthesis leaves one tie cell of each value for the whole block, and placement has buffered them
# for fanout. Behind an odd count of inverters a load takes the other value.
# The metal revision field and the spare groups have ties of their own, which stay as they are.
set ties {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] in [dict values $masters] && ![string match eco_* [$inst getName]]} {
        lappend ties $inst
    }
}
set loads [dict create 0 {} 1 {}]
foreach inst $ties {
    set master [$inst getMaster]
    set value [expr {$master eq [dict get $masters 1]}]
    set net [[$inst findITerm [dict get $ports $value]] getNet]
    if {$net ne "NULL"} {
        foreach load [unbuffer $net] {
            lassign $load pin parity
            dict lappend loads [expr {$value ^ $parity}] [list {*}[pin_place $pin] $pin]
        }
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
}

# SHARED TIE CELLS
# Each group of nearby loads gets a tie cell of its own at the group's centre. The cells and nets
# are kept from later repairs, which would give every flop its own tie cell again.
foreach value {1 0} {
    set name [expr {$value ? "tie_high" : "tie_low"}]
    set index 0
    foreach group [split_by_place [dict get $loads $value] $fanout] {
        incr index
        set cell [odb::dbInst_create $block [dict get $masters $value] "${name}_$index"]
        set net [odb::dbNet_create $block "${name}_net_$index"]
        lassign [centre_of $group] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm [dict get $ports $value]] connect $net
        foreach load $group {
            [lindex $load 2] connect $net
        }
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
    }
    utl::info FLW 931 "[string map {_ " "} $name]: $index cells for [llength [dict get $loads $value]] loads."
}
