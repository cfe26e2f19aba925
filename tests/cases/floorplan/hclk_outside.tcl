# Takes one scan_en or hclk buffer of the hclk registers out of their region's group and puts it
# on the row under the region, in a copy of the placed layout's DEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set region [$block findRegion hclk_registers]
if {$region eq "NULL" || [llength [$region getGroups]] != 1} {
    puts "FAIL  no hclk_registers region with one group in $::env(GOOD_DEF)"
    exit 1
}
set group [lindex [$region getGroups] 0]
set fence [lindex [$region getBoundaries] 0]

# BUFFER
# The first member buffer by name that is fed from the scan_en or hclk port through buffers and
# inverters, and whose every load is a member register or clock gate.
proc port_upstream {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}
set buffer ""
foreach name [lsort [lmap inst [$group getInsts] {$inst getName}]] {
    set inst [$block findInst $name]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [port_upstream [[$inst findITerm A] getNet]] ni {scan_en hclk}} {
        continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [llength [$out getBTerms]] > 0} {
        continue
    }
    set leaf 1
    set loads 0
    foreach load [$out getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        incr loads
        set load_inst [$load getInst]
        if {[$load_inst getGroup] ne $group ||
            ![regexp {^sg13g2_(s?df|slgcp)} [[$load_inst getMaster] getName]]} {
            set leaf 0
        }
    }
    if {$leaf && $loads > 0} {
        set buffer $inst
        break
    }
}
if {$buffer eq ""} {
    puts "FAIL  no scan_en or hclk buffer of the hclk registers in $::env(GOOD_DEF)"
    exit 1
}

# ROW UNDER THE REGION
# The piece of row just under the lower edge that is nearest to the buffer, on its site grid.
set x [lindex [$buffer getLocation] 0]
set width [[$buffer getMaster] getWidth]
set target ""
set best ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != [$fence yMin] || [$box xMin] >= [$fence xMax] || [$box xMax] <= [$fence xMin]} {
        continue
    }
    set site [[$row getSite] getWidth]
    set left [$box xMin]
    set right [expr {[$box xMax] - $width}]
    set spot [expr {min(max($x, $left), $right)}]
    set spot [expr {$left + ($spot - $left) / $site * $site}]
    if {$best eq "" || abs($spot - $x) < $best} {
        set best [expr {abs($spot - $x)}]
        set target [list $spot [$box yMin] [$row getOrient]]
    }
}
if {$target eq ""} {
    puts "FAIL  no row under the hclk region in $::env(GOOD_DEF)"
    exit 1
}

$group removeInst $buffer
lassign $target x y orient
$buffer setOrient $orient
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts [format "moved buffer: %s (%s) to (%.2f, %.2f) um, out of the group" [$buffer getName] \
    [[$buffer getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

file mkdir [file dirname $::env(BAD_DEF)]
write_def $::env(BAD_DEF)
