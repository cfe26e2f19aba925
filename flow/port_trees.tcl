set block [ord::get_db_block]
set fanout $::env(RESET_TREE_FANOUT)
set buffer [[ord::get_db] findMaster $::env(RESET_TREE_BUFFER)]

# AHB RESET AND SCAN ENABLE
# The spare registers on these nets are kept from the repairs, which would then leave the whole
# net unbuffered, so each gets a tree like the core reset's behind its port buffer.
foreach port {ahb_hresetn scan_en} {
    set net [[$block findBTerm $port] getNet]
    set port_buffers {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER)} {
            lappend port_buffers [$iterm getInst]
        }
    }
    if {[llength $port_buffers] != 1 || [llength [$net getITerms]] != 1} {
        utl::error FLW 943 "$port drives more than its port buffer."
    }
    set root [[[lindex $port_buffers 0] findITerm X] getNet]
    set loads {}
    foreach load [unbuffer $root] {
        lassign $load pin parity
        if {$parity} {
            utl::error FLW 944 "A load of $port stands behind an odd count of inverters."
        }
        lappend loads [list {*}[pin_place $pin] $pin]
    }
    set added [build_tree $root $loads $fanout $buffer ${port}_tree]
    utl::info FLW 945 "Tree on $port: [llength $loads] loads, $added cells."
}
