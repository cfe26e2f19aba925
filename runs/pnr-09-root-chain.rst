pnr-09-root-chain: the root chain of core_clk at fixed sizes
=============================================================

Without clock gates beyond the lanes, the main line's flow (release 1.3's flow
with the hclk region joins of review row H5 and the new ID) built core_clk
174 ps late by the placement's estimate: 2.246 ns at the slow corner against
release 1.2's 2.072 ns, where the chip allows 50 ps (runs/pnr-08-clock-gating.rst,
section Tree latency). This record finds where the time went and what holds it.

Where the time went
-------------------

The tree was followed level by level from the port, on the tree stage's
database of each layout (a scratch script of the open timer, placement
estimate, slow corner; not committed). Both trees begin with the same chain of
cells that have one load each, from the port on the west edge to the first
branch point near the middle of the core, about 2.5 mm of wire:

=====  ===================================  ===================================
Level  Release 1.3 (4_cts of ``9d1cfb7``)   Main line (4_cts of ``21ff86f``)
=====  ===================================  ===================================
0      inv_8                                inv_8
1      inv_16                               inv_8
2      inv_16                               inv_8
3      inv_16                               inv_4
4      buf_16, out at 0.775 ns              buf_16, out at 0.901 ns
=====  ===================================  ===================================

Below the chain the two trees are alike: eight to nine more levels, fanout of
8 at the leaves, register arrivals within 2.00 to 2.22 ns on the main line
(no branch late against the others). The builder sizes the chain from the
placement, and the weaker chain alone put the main line 126 ps behind release
1.3 at the first branch point.

The change
----------

``CLOCK_STRONG_CHAIN = core_clk`` (flow/config.mk) swaps each cell of the root
chain to the strongest cell of its family after the tree is built, ahead of
the root trim, so that the chain no longer follows the placement
(flow/post_cts.tcl, section ROOT CHAIN, message FLW 953). Swapping the first
5, 7 and 9 levels to the strongest sizes on the same tree gave 2.114, 2.116
and 2.114 ns: below the chain the builder's sizes already serve, so only the
chain is swapped.

Result
------

Main line with the change (flow to the final layout on 8 threads, then
``signoff run --only slack,clocks,electrical``, no ECO stage):

==========================  ==========  =========  ========  ==============
Figure                      slow        typical    fast      Source
==========================  ==========  =========  ========  ==============
core_clk mean, flow         2.114                            FLW 966
core_clk mean, sign-off     2.102       1.372      0.969     clocks
release 1.2, allowed ±50    2.072       1.346      0.950
difference                  +30 ps      +26 ps     +19 ps
hclk mean, sign-off         0.872       0.541      0.361     clocks
release 1.2, allowed ±50    0.856       0.557      0.394
difference                  +16 ps      -16 ps     -33 ps
==========================  ==========  =========  ========  ==============

Sign-off's slack passed (setup +0.125 ns, hold +0.0007 ns before the ECO
stage) and its clocks passed (16 of 16). Electrical failed on 3 pins of one
scan path into ``u_descriptor_bank_0.capture[10]`` at up to 0.939 ns of slew
against 0.9 ns, which the ECO stage repairs on sign-off's extraction in
``make signoff`` (as in release 1.1). The root chain costs three stronger
inverters on a single net, a share of the tree's power too small to show in
the breakdown.

What is not settled here: the builder's levels below the chain still follow
the placement (the main line lies 66 ps behind release 1.3 below the first
branch point), and this layout keeps 20 ps of the 50 at the slow corner.
