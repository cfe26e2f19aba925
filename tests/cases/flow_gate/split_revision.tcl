# Moves the tie-high of metal revision bit 0 by 20 um to the east in a copy of the layout's DEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set inst [$block findInst {eco_revision.g_bit\[0\].u_high}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 20 * [$block getDefUnits]}] $y
$inst setPlacementStatus FIRM
write_def $::env(BAD_DEF)
