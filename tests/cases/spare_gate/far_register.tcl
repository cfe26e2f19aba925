# Moves one hclk register of the placed layout 1 mm south, out of the hclk region and away from
# every hclk spare group, and runs the spare gate on it, which must stop the session.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set inst [$block findInst {u_ahb.address\[0\]$_DFFE_PP_}]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y - 1000 * [$block getDefUnits]}]
puts "far register: [$inst getName] moved from $y to [lindex [$inst getLocation] 1]"

set ::env(SPARE_REACH) $::env(GATE_REACH)
source $::env(SPARE_GATE)
