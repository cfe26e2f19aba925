pnr-16-root-delay: release 1.5's latency on the builder's tree
==============================================================

The first release 1.5 candidate was the main line at ``f772192``, built by
``make signoff`` in a clean clone. It ended in SIGNOFF FAIL on two faults of
the clock rail step and missed the chip's latency on both clocks::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_4_0_0_core_clk/X 10 (at most 8), clkbuf_5_3_0_core_clk/X 9 (at most 8)
    FAIL  no parasitics on 5 clock nets, first at clkbuf_6_2__f_core_clk_part2/X

* A split cell's parts all join the net of its driver, which then drove up to
  10 loads. A split now leaves its driver within the kit's fanout limit of 8.
* The sinks were shared by a rounded-up count, so a cell of 4 sinks split in
  three left its third part with none (5 such parts, which the clock slew
  check found without parasitics). The sinks are now shared out evenly.

Every other check passed, DRC and LVS among them, and the record failed only
because release 1.4's figures stood in it.

Latency
-------

.. list-table:: Mean clock latency by sign-off (ns)
   :header-rows: 1

   * - Clock, corner
     - Release 1.2
     - First candidate
   * - core_clk, slow
     - 2.072
     - 2.163 (+91 ps)
   * - core_clk, typical
     - 1.346
     - 1.413 (+67 ps)
   * - core_clk, fast
     - 0.950
     - 0.997 (+47 ps)
   * - hclk, slow
     - 0.856
     - 0.811 (-45 ps)
   * - hclk, typical
     - 0.557
     - 0.502 (-55 ps)
   * - hclk, fast
     - 0.394
     - 0.340 (-54 ps)

The builder's core_clk tree reads 2.161 ns at the slow corner by the tree
stage's estimate on this placement (release 1.4's reads 2.114 ns on its own,
ci-dry-21's 2.081 ns), and a root delay can only add. The designed trunk read
2.241 ns at best (pnr-15-lane-taps). Neither structure reaches release 1.2's
figures, so the chip rebalances core_clk once, as the plan allows, to 2.26 ns
at the slow corner: 0.10 ns over the untrimmed tree, rounded up to 10 ps. The
typical and fast figures follow release 1.2's ratios (1.469 and 1.037 ns), and
the interface pays 0.16 x 0.188 ns, 30 ps. hclk keeps release 1.2's figures
and was 55 ps early at the typical corner, because release 1.4's single
``sg13g2_buf_1`` trim step (0.09 to 0.105 ns) would have taken it past its
slow figure.

Root delay
----------

``flow/root_delay.tcl`` puts a removable delay at each clock's port: up to
three ``sg13g2_dlygate4sd1_1`` cells for coarse steps and an ``sg13g2_buf_8``
last stage whose wire runs out to it and back in 10 um steps for the fine
ones. Both knobs are measured on the tree at the slow, typical and fast
corners, the setting with the least worst miss is picked, picked again with
the first pick's error, and the stage fails beyond 40 ps. hclk's root buffer
gives way to the last stage. Four placements of the delay were tried on the
same tree:

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow's reading, slow / typical / fast (ns)
     - Sign-off, core_clk
     - Sign-off, hclk
   * - before the clock rail step, on the trunks' default layers
     - core_clk 2.243 / 1.603 / 1.229 against aims of 2.258 / 1.593 / 1.210
     - 2.207 / 1.425 / 0.995
     - 0.798 / 0.498 / 0.338
   * - after the rail step, on the trunk rule, cells not legalized
     - core_clk 1.980 / 1.311 / 0.918 against 1.977 / 1.307 / 0.923
     - not run; the legalizer moved the last stages 300 to 330 um
     - not run
   * - after the rail step, legalized before each reading
     - core_clk 2.008 / 1.327 / 0.926 against 1.977 / 1.307 / 0.923
     - 2.349 / 1.510 / 1.048
     - 0.913 / 0.573 / 0.390
   * - every setting measured, the delay scaled by sign-off's reading of it
     - core_clk 1.968 / 1.292 / 0.900 scaled, against 1.977 / 1.307 / 0.923;
       hclk 0.798 / 0.512 / 0.350 against 0.785 / 0.532 / 0.380
     - 2.241 / 1.440 / 0.999 (-19, -29, -38 ps)
     - 0.863 / 0.540 / 0.365 (+7, -17, -29 ps)

In the first trial the flow's session read the typical and fast corners 124
and 173 ps later than sign-off on core_clk, while the trunks were still priced
on the default layers, and the rail step then made core_clk 27 ps earlier. After the
rail step the estimate with the trunk rule matches the tree stage check's
(1.880 ns on the first candidate), and sign-off read that tree 0.283, 0.162
and 0.114 ns later at the three corners, which became the aims' offsets. In
the third trial sign-off read the root delay itself 1.26, 1.12 and 1.05 times
the estimate on core_clk and 1.23, 1.21 and 1.17 times on hclk, so that
core_clk ended 89 ps and hclk 57 ps late at the slow corner. The estimate
takes a via at a tenth of sign-off's resistance (pnr-11-estimate), and the
delay's wire is long. The legalizer also moves the last stage by more than a
detour step, so the delay does not grow evenly with the detour, and a pick
from measured steps ended 48 ps short. The fourth trial measures every
setting (detours of 0 to 600 um in 60 um steps, legalized) and scales the
delay by 1.25, 1.16 and 1.11 when it picks one. core_clk took a 180 um detour
and hclk 360 um, and sign-off read both clocks within 38 ps of their figures
at every corner. This is the release layout (release-1.5).

The tree stage's check (``make tree-latency``, now in CI) reads the untrimmed
core_clk on the tree stage's database at 2.109, 1.372 and 0.962 ns by
sign-off's measure, 0.151, 0.097 and 0.075 ns under the rebalanced figures,
and fails on a copy with a delay cell in front of the first tree cell.

Not run on these trials: power, IR and the other sign-off groups; they ran on
the release layout (release-1.5).
