rtl-06-lean-align: fewer window registers (not kept)
====================================================

rtl-01 gave each lane's window stage a 64-bit length mask and a 72-bit one-hot sign
select. Because the align stage had more than 1 ns of slack at all three seeds, a leaner
stage was tried on top of 1848953:

* The length mask became the 6-bit length and a compare in the align stage.
* The sign select became a 9-bit one-hot byte and an 8-bit one-hot bit, so the sign
  was picked in two steps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - registers
     - worst lane endpoint, seeds 1, 2, 3 (ns)
   * - 1848953
     - -1.394
     - -57.1
     - -0.589
     - 85,951
     - 17,589
     - +0.73, +0.52, +0.40
   * - 1848953 and the trial
     - -1.493
     - -82.5
     - -0.570
     - 84,688
     - 17,137
     - -0.47, -0.99, +0.55

The trial took out 452 registers and 1,263 cells, but two lane paths failed::

    seed 1   lanes[3].u_lane.u_extract.signal_value[19]   -0.47
    seed 2   lanes[3].u_lane.u_extract.data[51]           -0.99

At seed 1 the two-step sign select put an ``sg13g2_a22oi_1`` on a 0.11 pF wire (1.38 ns)
ahead of the fill's fan-out to 64 bits. At seed 2 the rescale stage, which the trial did
not change, lost 3.5 ns between its amount register and the first mux of the shift. So
that stage depends on where the placer puts the single amount register.

We kept the one-hot sign select. rtl-07 takes the length compare from this trial and
gives the rescale amount a copy for each half of the data. The trial's RTL was not
committed. All eight testbench runs passed on it.
