# Adds a net with one Metal3 wire in the middle of the notch to a copy of the layout's DEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set die [$block getDieArea]
set x0 [expr {[$die xMin] + [$die dx] * 3 / 4}]
set x1 [expr {$x0 + 20000}]
set y [expr {[$die yMin] + [$die dy] * 3 / 4}]
set net [odb::dbNet_create $block notch_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer Metal3] ROUTED
$encoder addPoint $x0 $y
$encoder addPoint $x1 $y
$encoder end
puts "notch wire: Metal3 from ($x0, $y) to ($x1, $y)"

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
