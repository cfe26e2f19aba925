Clock gating of the synthesized netlist
=======================================

``make gating-report`` writes this page with ``scripts/gating_report.py`` from
the synthesized netlist with sha256 4c639a037778 and the workload run's power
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
``u_ingress``                           323        0                 89                      13     5.3%                1.1%
``u_route``                             754        0                 591                     75     1.0%                0.5%
``u_route_table``                       64         0                 0                       0      –                   –
``u_dispatch``                          1,161      0                 1,086                   151    2.9%                0.6%
``u_ingress_buffer_0,1``                128        0                 0                       0      –                   –
``lanes[0..3].u_lane``                  10,212     7,180             1,332                   476    36.1%               33.8%
``u_descriptor_bank_0..3``              256        0                 0                       0      –                   –
``u_image_xbar``                        345        0                 320                     40     25.1%               5.2%
``image_banks[0..3].u_image_pipeline``  2,268      0                 852                     112    56.0%               11.7%
``u_image_bank_0..3``                   256        0                 0                       0      –                   –
``u_egress``                            864        0                 767                     135    12.9%               9.4%
``u_egress_buffer_0,1``                 128        0                 0                       0      –                   –
``u_regs``                              302        0                 159                     21     0.4%                0.8%
``u_cdc``                               236        0                 0                       0      –                   –
``u_ahb``                               181        0                 174                     23     11.5%               8.9%
all                                     17,480     7,180             5,370                   1,046  30.2%               24.7%
======================================  =========  ================  ======================  =====  ==================  =================

Gates
-----

=============================  ========  =====  =========  ==================  ==================  =================  ===========
Origin                         Clock     Gates  Registers  Registers per gate  Duty in the window  Duty over the run  Test enable
=============================  ========  =====  =========  ==================  ==================  =================  ===========
RTL, ``u_egress_gate.u_gate``  core_clk  4      256        64                  8.8%                1.8%               scan_en
RTL, ``u_gate.u_gate``         core_clk  288    4,096      8 to 64             2.0%                0.4%               scan_en
RTL, ``u_pipe_gate.u_gate``    core_clk  4      2,828      707                 99.0%               99.8%              scan_en
synthesis                      core_clk  727    5,196      3 to 8              16.8%               4.5%               tied low
synthesis                      hclk      23     174        6 to 8              11.5%               8.9%               tied low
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

===================================================  ======  ==========================================================================
Register                                             Bits    Reason
===================================================  ======  ==========================================================================
``u_ingress.beat_data``                              64      no load condition in the RTL (loads on every edge)
``u_ingress.busy_0``                                 32      a load condition of its own for each bit, none shared
``u_ingress.busy_1``                                 32      a load condition of its own for each bit, none shared
``u_ingress.write_data_q``                           64      no load condition in the RTL (loads on every edge)
``u_route.tag_key_1``                                34      no load condition in the RTL (loads on every edge)
``u_route.tag_key_2``                                34      no load condition in the RTL (loads on every edge)
``u_route.tag_key_3``                                34      no load condition in the RTL (loads on every edge)
``u_route_table.capture``                            64      SRAM capture register
``u_ingress_buffer_0,1.capture``                     2 x 64  SRAM capture register
``lanes[0..3].u_lane.u_insert.field_value``          4 x 64  no load condition in the RTL (loads on every edge)
``lanes[0..3].u_lane.u_insert.flight_placement``     4 x 88  no load condition in the RTL (loads on every edge)
``lanes[0..3].u_lane.u_insert.place_data``           4 x 72  no load condition in the RTL (loads on every edge)
``lanes[0..3].u_lane.u_insert.place_mask``           4 x 72  no load condition in the RTL (loads on every edge)
``u_descriptor_bank_0..3.capture``                   4 x 64  SRAM capture register
``image_banks[0..3].u_image_pipeline.capture_data``  4 x 64  no load condition in the RTL (loads on every edge)
``image_banks[0..3].u_image_pipeline.capture_mask``  4 x 64  no load condition in the RTL (loads on every edge)
``image_banks[0..3].u_image_pipeline.prior_data``    4 x 64  no load condition in the RTL (loads on every edge)
``image_banks[0..3].u_image_pipeline.read_data``     4 x 64  no load condition in the RTL (loads on every edge)
``image_banks[0..3].u_image_pipeline.read_mask``     4 x 64  no load condition in the RTL (loads on every edge)
``u_image_bank_0..3.capture``                        4 x 64  SRAM capture register
``u_egress.write_data``                              64      no load condition in the RTL (loads on every edge)
``u_egress_buffer_0,1.capture``                      2 x 64  SRAM capture register
``u_regs.count_high[0]``                             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_high[4]``                             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_high[5]``                             16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[0]``                              16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[3]``                              16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[4]``                              16      no load condition in the RTL (can invert its own value, as a counter does)
``u_regs.count_low[5]``                              16      no load condition in the RTL (can invert its own value, as a counter does)
``u_cdc.held_wdata``                                 64      crossing unit
``u_cdc.result``                                     64      crossing unit
``u_cdc.taken_wdata``                                64      crossing unit
===================================================  ======  ==========================================================================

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
``u_image_bank_0..3``, each       3,840                  2,560  1,280   0                     3,894                 0
``u_ingress_buffer_0,1``, each    1,440                  720    720     0                     1,440                 0
``u_route_table``                 320                    320    0       0                     832                   0
================================  =====================  =====  ======  ====================  ====================  =========================
