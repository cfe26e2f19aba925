route-02-clock-tree: register tree, early SRAM clock and trunk rule
===================================================================

The tree was built on the placement of route-01 with leaves of at most 8 sinks, a skew bound of
0.15 ns and 0.2 ns of slew at the register pins at the slow corner (about 0.13 ns at the typical
one). The SRAM clock pins wait on a net of their own while the tree is built.

Tree depth
----------

With a distance between buffers the tree builder made a trunk of single buffers from the port
and then joined distant branches in twos, down to 32 levels. Every bound tried made the tree
deeper than none.

.. list-table::
   :header-rows: 1

   * - Distance between buffers
     - levels
     - latency (ns)
     - skew (ns)
     - registers apart by the timer, derates included (ns)
   * - 100 um (taken as 151 um)
     - 26 to 32
     - 4.44 to 4.63
     - 0.197
     - 1.043
   * - 300 um
     - 28 to 34
     - 3.20 to 3.40
     - 0.193
     - 0.798
   * - 600 um
     - 15 to 18
     - 2.44 to 2.61
     - 0.172
     - 0.624
   * - none
     - 11 to 14
     - 1.99 to 2.13
     - 0.134
     - 0.492

Larger buffers in the list did not change the depth (4.43 to 4.66 ns at 100 um). The flow
gives no distance. A shorter tree loses less to the derates on the branches that two
registers do not share.

Early SRAM clock
----------------

The SRAM paths were timed on the placement (ideal clocks, slow corner) to set the lead.

.. list-table::
   :header-rows: 1

   * - Path
     - worst slack (ns)
     - moves with the lead
   * - ``A_DOUT`` to the capture flop, setup
     - -0.24
     - gains it
   * - into ``A_WEN``, setup (the tightest input)
     - +1.84
     - loses it
   * - into ``A_DIN``, hold
     - -0.68
     - gains it (about half at the fast corner)
   * - into ``A_ADDR``, hold
     - -0.38
     - gains it

A lead of 0.8 ns leaves the read path about 0.4 ns after 0.13 ns of branch variation, keeps
1.0 ns on the SRAM inputs and covers the ``A_DIN`` hold at the slow corner without buffers,
so that is the aim.

Each SRAM clock pin gets a buffer on a tree net near it, picked so that the pin arrives the
lead ahead of the mean register leaf. Only nets of the clock's own polarity and outside the
clock gates qualify. With a reach of 300 um only deep nets were near enough, and the leads came
out at 0.19 to 0.99 ns. With 1,000 um and the pick made again on the measured buffer delay they
came out at 0.67 to 0.98 ns, most near 0.75. The first try let four SRAM buffers share one tree
net, which then drove 14 loads against the limit of 8; a net with no load to spare is now
passed over.

Trunks
------

The clock network is followed from each port through buffers, inverters and clock gates. The
812 nets that drive any of these take the grade's ``clock_trunk`` rule (0.40 um on Metal4 and
Metal5) and keep to those layers in global routing. The tree is built with no rule of its own.

.. list-table::
   :header-rows: 1

   * - After the tree
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - leads 0.19 to 0.99 ns
     - -0.197
     - -13.4
     - +0.033
   * - leads 0.67 to 0.98 ns
     - +0.289
     - 0
     - +0.037

The repair after the tree reads the constraints again with the tree built, repairs setup, then
hold with 0.03 ns of margin and 0.1 ns at the SRAM inputs (a clock uncertainty on their clock
pins for the repair alone). It added 295 hold buffers.
