Clock gating of the synthesized netlist
=======================================

``make gating-report`` writes this page with ``scripts/gating_report.py`` from
the synthesized netlist with sha256 960bfa7347a9 and the workload run's power
window, 107768.766 to 139144.434 ns (4,079 core_clk cycles).

A register is gated when its clock pin is driven by a clock gate's output,
through buffers and inverters if any, and ungated when it is driven by a clock
port. RTL gates are those instantiated in the RTL, and synthesis gates those
that synthesis inferred from load conditions. A gate's duty is the share of
its clock's rising edges that it passes, counted in a simulation of this
netlist running the testbench's workload with the kit's cell and SRAM models.
The duty of a unit is the mean over its gated registers, so ungated registers
are left out of it.

Units
-----

======================================  =========  ================  ======================  =====  ==================  =================
Unit                                    Registers  Behind RTL gates  Behind synthesis gates  Gates  Duty in the window  Duty over the run
======================================  =========  ================  ======================  =====  ==================  =================
``u_core_reset_sync``                   2          0                 0                       0      –                   –
``u_ingress``                           323        0                 218                     38     23.1%               4.8%
``u_route``                             754        0                 693                     123    2.0%                0.7%
``u_route_table``                       64         0                 0                       0      –                   –
``u_dispatch``                          1,161      0                 1,104                   194    3.4%                0.7%
``u_ingress_buffer_0,1``                128        0                 0                       0      –                   –
``lanes[0..3].u_lane``                  10,212     4,352             5,520                   1,244  24.1%               5.2%
``u_descriptor_bank_0..3``              256        0                 0                       0      –                   –
``u_image_xbar``                        345        0                 340                     59     27.3%               5.7%
``image_banks[0..3].u_image_pipeline``  2,276      0                 2,204                   376    60.1%               12.6%
``u_image_bank_0..3``                   256        0                 0                       0      –                   –
``u_egress``                            864        0                 833                     163    15.2%               9.3%
``u_egress_buffer_0,1``                 128        0                 0                       0      –                   –
``u_regs``                              302        0                 79                      14     0.0%                1.5%
``u_cdc``                               236        0                 0                       0      –                   –
``u_ahb``                               181        0                 0                       0      –                   –
all                                     17,488     4,352             10,991                  2,211  26.2%               5.9%
======================================  =========  ================  ======================  =====  ==================  =================

Gates
-----

=============================  ========  =====  =========  ==================  ==================  =================  ===========
Origin                         Clock     Gates  Registers  Registers per gate  Duty in the window  Duty over the run  Test enable
=============================  ========  =====  =========  ==================  ==================  =================  ===========
RTL, ``u_egress_gate.u_gate``  core_clk  4      256        64                  8.8%                1.8%               scan_en
RTL, ``u_gate.u_gate``         core_clk  288    4,096      8 to 64             2.0%                0.4%               scan_en
synthesis                      core_clk  1,919  10,991     3 to 6              35.7%               8.1%               tied low
=============================  ========  =====  =========  ==================  ==================  =================  ===========

Ungated registers
-----------------

Every register of 16 bits or more in one instance that keeps a free-running
clock is listed, and instances of a unit that agree share a row. The reasons
are derived from the netlist. A unit with registers on both clock ports is the
crossing unit. Two registers in a row whose first takes a reset port or
another clock's register form a synchronizer, and a register loaded straight
from an SRAM output is that SRAM's capture register. A register whose data
input does not depend on its own output loads on every edge. For the rest a
solver tells a counter from a register that holds its value under a load
condition, shared by its bits or not.

==================================  ======  ==========================================================================
Register                            Bits    Reason
==================================  ======  ==========================================================================
``u_ingress.busy_0``                32      a load condition of its own for each bit, none shared
``u_ingress.busy_1``                32      a load condition of its own for each bit, none shared
``u_route_table.capture``           64      SRAM capture register
``u_ingress_buffer_0,1.capture``    2 x 64  SRAM capture register
``u_descriptor_bank_0..3.capture``  4 x 64  SRAM capture register
``u_image_bank_0..3.capture``       4 x 64  SRAM capture register
``u_egress_buffer_0,1.capture``     2 x 64  SRAM capture register
``u_regs.count_high[0]``            16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_high[1]``            16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_high[2]``            16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_high[3]``            16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_high[4]``            16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_high[5]``            16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[0]``             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[1]``             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[2]``             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[3]``             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[4]``             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[5]``             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_cdc.held_wdata``                64      crossing unit
``u_cdc.result``                    64      crossing unit
``u_cdc.taken_wdata``               64      crossing unit
``u_ahb.address``                   16      load condition left as a multiplexer
``u_ahb.holder_data``               32      load condition left as a multiplexer
``u_ahb.rdata_q``                   32      load condition left as a multiplexer
``u_ahb.staging_data``              32      load condition left as a multiplexer
``u_ahb.write_data``                32      load condition left as a multiplexer
==================================  ======  ==========================================================================

SRAM enables
------------

The specification enables each SRAM only in a cycle with a read or a write.
Cycles are counted at the SRAM's clock edges, with its pins as sampled before
the edge.

================================  =====================  =====  ======  ====================  ====================  =========================
SRAM                              Enabled in the window  Reads  Writes  Enabled with neither  Enabled over the run  With neither over the run
================================  =====================  =====  ======  ====================  ====================  =========================
``u_descriptor_bank_0..3``, each  2,600                  2,600  0       0                     2,665                 0
``u_egress_buffer_0,1``, each     1,440                  720    720     0                     1,440                 0
``u_image_bank_0..3``, each       1,920                  640    1,280   0                     1,974                 0
``u_ingress_buffer_0,1``, each    1,440                  720    720     0                     1,440                 0
``u_route_table``                 320                    320    0       0                     832                   0
================================  =====================  =====  ======  ====================  ====================  =========================
