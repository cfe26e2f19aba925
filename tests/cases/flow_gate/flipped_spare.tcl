# Mirrors one spare NAND2 about its vertical axis, in place, in a copy of the layout's DEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set inst [$block findInst eco_spare_000_nand2_0]
set flipped [dict create R0 MY MY R0 MX R180 R180 MX]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient [dict get $flipped [$inst getOrient]]
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_def $::env(BAD_DEF)
