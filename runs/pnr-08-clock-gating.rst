pnr-08-clock-gating: clock gating beyond the lanes
==================================================

Release 1.4 was to take a fifth off the power of the sustained traffic by
gating the clock of registers that hold. We tried three layouts of the gates.
Each was judged on sign-off's power in the window of the workload run
(107768.766 to 139144.434 ns) and on the mean clock latency, which the chip's
tree rests on and which must stay within 50 ps of release 1.2's 2.072, 1.346
and 0.950 ns (core_clk, slow, typical and fast). None met both, and the tree's
latency without gates did not hold either, so release 1.4 is not built yet
(section Where it stands).

Release 1.3 in the window
-------------------------

Release 1.3's layout (DEF ``8f3d2d10``), measured again by sign-off in the
window (``signoff run --only power,ir``), and split by cell kind from its
``power/instances.tsv``:

==========================  =========
Kind                        mW
==========================  =========
registers                   90.93
clock tree cells            22.75
combinational cells         21.42
SRAMs                       49.21
clock gates (lanes, 296)    0.66
all                         184.98
==========================  =========

The static IR drop at that power is 0.513% (VDD). The goal on ``power_mw`` is
80% of 184.98 mW, 147.98 mW. The SRAMs' 49.21 mW follow their reads and
writes, and no SRAM is enabled in a cycle without one (runs/gating_report.rst),
so the rest, 135.8 mW, would have had to fall by 27%.

Synthesis
---------

Synthesis gated nothing on core_clk at first: 33 gates for 253 bits, all on
hclk. Its gating leaves out an enable that an untimed input or a path
exception reaches, and the reset port's exception and the scan and test ports,
constant in operation, reach nearly every core_clk enable through the reset
bypass. Timed as core_clk inputs at 0 ns for synthesis alone, they gave
750 gates for 5,370 bits (8 registers at most behind a gate), and with the
hold conditions of rtl-13-hold-conditions 1,104 gates for 8,090 bits. Leaving
the AHB slave ungated (174 bits) took it to 1,081 gates. The routed netlist of
attempt 3, gates copied by the layout included, was proved equal to the RTL by
the equivalence check with the synthesis hints.

Attempt 1: gates at the leaf level
----------------------------------

A gate drove its registers itself, in place of a leaf buffer. The gate cell of
the kit has a single drive strength, about that of ``sg13g2_buf_1``, so a gate
drives at most 8 registers within 60 um before the clock pins' slew passes
150 ps at the typical corner. Synthesis groups a gate's registers by bit and
placement spreads them (up to 1.8 mm), so the gates were pooled by enable and
shared out again over leaf clusters at the registers: 4,276 gates from 1,046.
The tree was built with the gates taken as registers, then each gate was
raised past its leaf driver, and every tree net that then drove more than 7
loads was shared out over copies of its driver (commit ``ebec8ce``).

==============================================  ========  =========  ==========
Variant                                          Gates     Copies     Window mW
==============================================  ========  =========  ==========
copies like their driver (``sg13g2_buf_16``)     4,302     1,034      197.92
leaf-sized copies, 1.3 RTL                       4,276     1,002      187.33
leaf-sized copies, hold conditions               4,764     1,181      180.85
==============================================  ========  =========  ==========

The registers fell from 90.93 to 63.70 mW, but the gates took 15 to 18 mW and
the tree 30 to 40 mW, against 0.66 and 22.75. Each gate's clock pin switches
on every edge, and the copies that give the raised gates room are large cells
on long nets. With the hold conditions, sign-off read a mean core_clk latency
of 3.004 ns at the slow corner, 152 clock pins at up to 167 ps at the typical
corner, and setup at -0.174 ns.

Attempt 2: gates with a tree of their own
-----------------------------------------

Each gate drove a tree of its own (up to 64 registers within 250 um), and the
tree builder balanced the gated branches against the rest, as it does for the
lanes' gates in release 1.3. The power in the window fell to 167.04 mW
(1,384 gates, 1.3 RTL), and to 161.13 mW with the hold conditions and 2,315
gates (32 within 150 um). The builder balances a gated branch by delaying the
others, so the mean latency rose by 165 to 376 ps at the slow corner by the
placement's estimate, far outside the 50 ps:

==============================================  ========  =============
Variant                                          Gates     core_clk, slow
==============================================  ========  =============
64 within 250 um, 1.3 RTL                        1,384     2.237 ns
32 within 150 um, hold conditions                2,315     2.448 ns
gated sets of 32 bits and more                   1,626     2.317 ns
as above, the lanes' gates left as they are      1,017     2.300 ns
==============================================  ========  =============

Attempt 3: leaf gates on a tree with spare fanout
-------------------------------------------------

The builder kept to a fanout of 5, so that its nets had loads to spare, and
the gates stayed registers to it. Raised where a net had room, only 393 of
4,741 gates left their leaf driver; the rest hung below it with the ungated
registers' leaves. Sign-off read 167.93 mW and a mean latency of 2.099,
1.380 and 0.982 ns (+27, +34 and +32 ps). But 4,348 gates below the leaf
drivers make every such leaf net a clock trunk on Metal4 and Metal5, and
global routing ended 54 tracks over on 53 edges (release 1.3: 3 on 3); the
SRAM clock branches lost their lead (setup -0.433 ns at descriptor bank 2),
and 72 clock pins passed 150 ps at the typical corner. Raising every gate with
copies where a net was full (commit ``6881a31``) gave 177.43 mW and 2.063,
1.407 and 1.035 ns (+61 and +85 ps at typical and fast), with 55 tracks over.

Without gates
-------------

The hold conditions of rtl-13-hold-conditions load the stage registers of the
image banks and the insert units only with an update. Without gates they are
multiplexers and save no clock power, and the layout they gave the lanes made
the pipeline gate's branch 1.1 ns long, so the builder held every core_clk
register back:

==============================================  ===============  ==========
Layout                                           core_clk, slow   Window mW
==============================================  ===============  ==========
hold conditions, release 1.3's tree              2.345 ns         183.91
as above, lanes' gates shared out over 64        2.034 ns         186.30
registers within 250 um, two root buffers
==============================================  ===============  ==========

The second row met the latency by the placement's estimate, but its 410 gate
copies and root buffers cost more than the hold conditions saved, and the
SRAM clock branches lost their lead there too (setup -0.147 ns at descriptor
bank 2). The hold conditions were taken out again (``9ab504c``).

What limits it
--------------

Under the latency held to release 1.2's figures, a gate must take the place
of a leaf driver. The kit's one gate cell drives about 8 registers within
60 um, the fanout limit of 8 holds on clock nets too, and the registers behind
one enable are spread by their logic, so a gate drives three registers on
average and every gate needs a load on the net above the leaves. The gates'
clock pins and the cells that give them room then cost more than the gated
registers save. Gates with trees of their own save power but add the gate
and a level to every gated branch, which the builder can only balance by
delaying the rest. The best figure that held the latency was attempt 3's
167.93 mW (90.8% of release 1.3's), which broke the routing (54 tracks over)
and put gates below the leaf drivers; the best figure at all was attempt 2's
161.13 mW (87.1%), 376 ps late.

Tree latency
------------

Without gates the tree builder's own balancing decides the latency, and it
moved by up to 0.3 ns between placements that differ in little. Release 1.3
came out 10 ps early; the same flow on the RTL with only the new ID constant,
and the variants tried on it, came out (core_clk at the slow corner, by the
placement's estimate):

==============================================  ===============
Layout                                           core_clk, slow
==============================================  ===============
release 1.3's flow, new ID                       2.219 ns
as above, hclk helpers joined at placement       2.246 ns
lanes' gates shared out, 64 within 250 um        2.422 ns
tree nets held to a fanout of 6 in the builder   2.445 ns
tree nets held to a fanout of 5 in the builder   2.678 ns
==============================================  ===============

The builder holds the whole tree back to the latest gated branch (the lanes'
gates reach their registers 0.7 to 1.1 ns after their own clock pin), and
which branch that is follows the placement. Built without that balancing on
the main line's placement, the ungated registers still came out at 2.209 ns
on average and the lanes' gated ones at 3.043 ns, so this placement's tree is
late before any balancing. Neither the strongest first inverter on core_clk
(2.251 ns) nor a builder slew aim of 0.15 ns (2.244 ns) moved it, and release
1.3's own flow, which repeats byte for byte, gave 2.048 ns on release 1.3's
placement: the latency follows the placement, which the new ID constant alone
changed. A layout that comes out early
takes trim buffers beside the port (``CLOCK_ROOT_TRIM``), but none of these
came out early, and the one that did with the hold conditions (2.034 ns after
two root buffers, 2.099, 1.371 and 0.977 ns by sign-off) left descriptor bank
2's SRAM clock 0.2 ns ahead of the registers, for -0.147 ns of setup.

Where it stands
---------------

Release 1.4 is not built. The main line keeps release 1.3's RTL (with the new
ID), synthesis and tree, the hclk region fix and the ECO stage's repair, and
the root trim. A tree whose latency stays within the chip's 50 ps on every
placement, without a gated branch holding it back, is the open item before
the power goal can be met or a release built: for example a trunk of our own
from the port to fixed taps, with the builder left to build below the taps,
and the lanes' gates hung where their branches end with the rest.
