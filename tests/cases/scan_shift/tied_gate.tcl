# Ties the test enable of one clock gate to a new tie-low cell at the gate's origin. Shift then
# leaves the gate to its functional enable, and the scan check must name it before it simulates.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set gate ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
if {$gate eq ""} {
    puts "FAIL  no clock gate in $::env(GOOD_DEF)"
    exit 1
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] tied_gate_tielo]
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block tied_gate_low]
[$tie findITerm L_LO] connect $low
set enable [$gate findITerm SCE]
$enable disconnect
$enable connect $low
puts "tied gate: [$gate getName]"

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
