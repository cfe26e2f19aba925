# Moves ing_valid 4.8 um north along the west edge in a copy of the placed layout's DEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set box [lindex [[lindex [[$block findBTerm ing_valid] getBPins] 0] getBoxes] 0]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 4.8}]
place_pin -pin_name ing_valid -layer [[$box getTechLayer] getName] -location [list $x $y] \
    -pin_size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
puts "moved pin: ing_valid to ($x, $y)"

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
