if {[llength $argv] < 1} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR \[LANES\]"
}
set out [lindex $argv 0]
set lanes [lindex $argv 1]
file mkdir $out
set_thread_count 4

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# Scan flops are swapped in by the layout flow, and delay cells are left to hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and value, so that the netlist can be proved against the
# RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set sources {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match //* $line]} continue
    lappend sources $line
}
close $list
if {$lanes eq ""} {
    read_rtl -top baize_sgw $sources
} else {
    read_rtl -top baize_sgw -parameter LANES=$lanes $sources
}
link_design baize_sgw

# Clock gates are instances of the kit cell, which the library itself bars from inference.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] == 0} {
    error "no sg13g2_slgcp_1 instance in the design"
}
set_dont_touch $gates

# Both ties of every metal revision bit are kept with their nets, so that the field reads from
# them and a metal-only change can move a bit from one tie to the other.
set revision [get_cells -hierarchical eco_revision*]
if {[llength $revision] == 0} {
    error "no metal revision cell in the design"
}
set_dont_touch $revision
set_dont_touch [get_nets -of_objects $revision]

# CONSTRAINTS
# An SDC may only open files below its own folder, so the helper's and the grade's folders are named.
read_sdc -read_dir /opt/signoff -read_dir [file normalize build/grade] constraints/func.sdc

# CLOCK GATING
# Every load condition becomes one group of kit gates with no cut at a number of bits, and the
# layout splits each group by place into leaves of at most eight registers. Registers already
# behind a gate of the RTL get none, so no gate sits below another. The crossing, the reset
# synchronizers, the SRAM capture registers and the AHB slave keep a free-running clock.
# gatesyn gates no enable that an exception or an untimed input reaches. The reset exception and
# the scan and test ports, constant in operation, reach nearly every core_clk enable through the
# reset bypass, so for synthesis alone they are timed as core_clk inputs at 0 ns.
unset_path_exceptions -from [get_ports core_rst_n]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n test_mode scan_en}]
set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates -except {
    u_ahb.*
    u_cdc.*
    u_core_reset_sync.*
    u_route_table.capture
    u_ingress_buffer_*.capture
    u_egress_buffer_*.capture
    u_image_bank_*.capture
    u_descriptor_bank_*.capture
}

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 2000 -format end > $out/endpoints.txt
write_netlist $out/baize_sgw.v
