pnr-17-gate-trial: leaf gates under the builder's tree, the latency trial
========================================================================

Release 1.6's first step is a trial of its clock structure before any other
change: release 1.5's RTL synthesized with every load condition gated as one
group, on release 1.5's floorplan and flow, with a gate at each leaf and the
builder's tree from the ports down to the leaf cells, under release 1.5's root
delay. It was run at ``3ce95c7`` with ``CLOCK_ROOT_TOLERANCE=9`` on the make
command line, so that the tree stage went on whatever the trim reached, and
signed off for slack, clocks and power.

Stage by stage
--------------

=========================================  ===================================
Stage                                      Figure
=========================================  ===================================
synthesis                                  1,919 gates for 10,991 bits beside
                                           the RTL's 292; 570 enables over
                                           15,343 registers
placement                                  2,211 gates shared out over 2,453
                                           groups of up to 8 within 30 um
tree stage, leaf cells                     3,229 gates (703 enables split
                                           again), 757 ``sg13g2_buf_1`` for
                                           1,878 free-running registers
builder                                    726 cells for core_clk, 12 levels
root delay                                 none of the delay cells, the last
                                           stage 300 um out
=========================================  ===================================

Of the 3,229 gates 1,371 drive 6 registers and 1,129 drive 4; 6 drive 8. An
enable of 8 bits drawn within 30 um rarely stays within 40 um after
legalization, so it ends as two gates of 4.

Latency
-------

.. list-table:: core_clk mean latency (ns)
   :header-rows: 1

   * - Reading
     - Slow
     - Typical
     - Fast
   * - release 1.5's figures
     - 2.260
     - 1.469
     - 1.037
   * - tree stage, untrimmed, estimate
     - 1.831
     - 1.217
     - 0.853
   * - tree stage, trimmed, estimate
     - 1.980
     - 1.312
     - 0.917
   * - sign-off, routed
     - 2.385
     - 1.553
     - 1.088
   * - sign-off less the root delay at release 1.5's scale
     - 2.199
     - 1.443
     - 1.017
   * - room under release 1.5's figures
     - 0.061
     - 0.026
     - 0.020

Sign-off reads 0.368, 0.226 and 0.164 ns over the untrimmed estimate once the
root delay is counted at 1.25, 1.16 and 1.11 times its estimate, where release
1.5's tree read 0.283, 0.162 and 0.114 ns over. The fast/slow ratio is 0.456
trimmed and about 0.462 untrimmed. hclk read 0.733, 0.463 and 0.316 ns against
release 1.2's 0.856, 0.557 and 0.394 ns, 73 to 123 ps early: the root delay
reached the end of its 600 um detour.

Sign-off
--------

* Slack: setup -0.516 ns on 256 endpoints, every one a capture register of
  descriptor banks 0, 2 and 3 and image bank 3. Their SRAM clock branches
  hung on leaf nets and reached the SRAMs 0.03 to 0.16 ns after the registers
  instead of 0.8 ns before. The builder drives the leaf cells through
  inverters, so every net of the clock's own polarity at the lead's level
  already had 8 loads, and the branch pick fell back on the leaves. Hold
  +0.035 ns.
* Clocks: all 16 items pass; the worst clock pin slew at the typical corner
  is 144.47 ps (lane 0's payload beat 4).
* Power in the window: 135.83 mW against the goal's 147.98 mW (release 1.5:
  168.75 mW). Registers 57.64, clock network 30.12 (gates 13.82, builder's
  tree 13.31, leaf buffers 2.61, SRAM branches and root delay 0.39), logic
  17.77, SRAMs 29.09, spare cells and fill 1.20 mW.
* ``design``, ``equiv`` and ``rtl`` pass on the synthesized and routed
  netlists of the trial.

Decision
--------

The untrimmed tree lies 0.061, 0.026 and 0.020 ns under release 1.5's
figures, short of the 0.10 to 0.15 ns that the plan asks for, so core_clk is
rebalanced a last time to 2.380, 1.547 and 1.092 ns (plan, section Release
1.6 change). The SRAM branches may now start on a net of the other polarity
with an inverter in front of their buffer. hclk's tree is built on its own
and its root delay takes ``sg13g2_buf_1`` cells and a longer detour.

Not run: the ECO stage, the static drop, electrical and DRC checks. The trial
ran before the four-cut stacks of ir-04-stacks.

Repeating it
------------

.. code-block:: text

   git checkout 3ce95c7
   make final CLOCK_ROOT_TOLERANCE=9
   signoff run signoff/baize_sgw.toml --only clocks,slack,power -j 8 --out build/so-trial1
   signoff run signoff/baize_sgw.toml --only design,rtl,equiv -j 4 --out build/so-design
