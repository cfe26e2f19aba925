# Moves every spare register's clock pin onto the clock net of spare group 000's register, which is
# core_clk, in a copy of the layout's DEF, so that no hclk register has an hclk group.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set core_clock [[[$block findInst eco_spare_000_flop_0] findITerm CLK] getNet]
foreach inst [$block getInsts] {
    if {[string match eco_spare_*_flop_0 [$inst getName]]} {
        set pin [$inst findITerm CLK]
        $pin disconnect
        $pin connect $core_clock
    }
}
write_def $::env(BAD_DEF)
