mut-02-lane: the lane's mutants judged, and the field cases
===========================================================

On branch lane-timing the lane writes its descriptor queue through decoded slot
enables, and the ``[[mutants.keep]]`` entry for ``sgw_lane`` is gone (4be760b). The
mutant stage then simulates the flattened lane, so the lane, extract and insert
mutants are drawn and judged for the first time. Their first judgement missed the bar
of the "all" draw::

    fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

Cause
-----

The random cases never made these datapath faults visible:

* Half of their signals are 16 bits or shorter, and an extract's image field is often
  narrower than its signal. Bit 51 of a lane 3 extract (number 17, sign fill in place
  of the signal bit) needs a signal of 52 bits or more whose whole value reaches a
  destination frame.
* Their inserts overlap, so a bit written past the end of a signal is mostly written
  again by the next insert. Number 3 (lane 0's length mask reaching bit 63 for a
  60-bit signal) needs an insert from offset 0 whose top byte is otherwise left clear.
* Few destination bytes of a given lane are shared by two inserts. Number 7 (lane 3,
  bit 4 of byte 7 cleared by a write to the rest of the byte) needs a signal that
  ends inside a byte and a neighbour that writes the rest of it later.

The second draw (``--seed 2``) left three more insert mutants. Numbers 1 and 21 are
bits of the high half of the write mask, which show only where a later insert
crosses a group boundary and clears a bit that an earlier one set. Number 23 is a bit
of the destination range check, which shows only at a destination length of 96.

Fix
---

We added a field case to each random run (``fields1`` to ``fields3``, written by
``model/gen_cases.py``). After the random case the testbench applies both resets,
loads the field case and runs it with the same stream settings. Each lane gets 25
entries:

* four that extract signals of every length from 33 to 64 bits, signed and
  unsigned, Intel and Motorola, half of them rescaled, into whole image words,
  and read each word back with a 64-bit insert,
* ten that insert every length from 1 to 64 twice, without overlap and in random
  order, half of them with the rest of their bytes left clear and half sharing a
  byte with a neighbour,
* four that lay 24 inserts over each other, many of them long and crossing into the
  next group,
* seven whose destination lengths are 64 plus one bit, and 127, so every insert
  counts in ``TX_RANGE``.

The testbench holds up to 128 entries a case (64 before). No existing case or check
changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - all (bar 85%)
     - control (bar 70%)
     - Mutant stage
   * - before (4be760b)
     - default
     - 23 of 30, 2 equivalent
     - 18 of 20, 2 equivalent
     - 364 s
   * - before (4be760b)
     - seed 2
     - 25 of 30, 2 equivalent
     - 18 of 20
     - 469 s
   * - field cases (79f6fe2)
     - default
     - 26 of 30
     - 18 of 20
     - 364 s
   * - field cases (79f6fe2)
     - seed 2
     - 25 of 30
     - 18 of 20
     - 385 s
   * - overlaid and over-long inserts (220ff6c)
     - default
     - 26 of 30, 2 equivalent
     - 18 of 20, 2 equivalent
     - 338 s
   * - overlaid and over-long inserts (220ff6c)
     - seed 2
     - 28 of 30, 2 equivalent
     - 18 of 20
     - 327 s
   * - overlaid and over-long inserts (220ff6c)
     - seed 3
     - 27 of 30
     - 19 of 20, 1 set aside
     - 311 s
   * - rescaled extracts (3edb09c)
     - default
     - 26 of 30, 2 equivalent
     - 18 of 20, 2 equivalent
     - 363 s
   * - rescaled extracts (3edb09c)
     - seed 2
     - 28 of 30, 2 equivalent
     - 18 of 20
     - 354 s
   * - rescaled extracts (3edb09c)
     - seed 3
     - 28 of 30
     - 19 of 20, 1 set aside
     - 294 s

The third draw left number 0 (lane 3's ``signal_fill`` stuck at 1), which shows only
in the bits that a rescale shifts in above a value. Half of the long extracts of the
field cases are now rescaled, with amounts from a random stream of their own, so the
rest of each case stayed as it was. The runs at 3edb09c report::

    default  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
             control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    seed 2   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
             control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    seed 3   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
             control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Each targeted mutant also ran in the stage's own flattened bench, built with the
final testbench, on the three random runs. Numbers 3, 7 and 17 of the default draw,
1, 21 and 23 of the second and 0 of the third each fail at least two of them.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Change
     - Why no run sees it
   * - default, 12 and 94
     - a destination byte's clock gate enable stuck at 1 (lane 3, byte 27), and
       ``block_bytes[15]`` stuck at 1 in lane 1's write enable
     - equivalent. Where a byte's enable is low, the insert drives zero data and a
       zero mask into it, so a byte clocked anyway keeps its value.
       ``tb/proofs/insert_enable.sby`` proves this on ``sgw_insert`` alone from reset,
       for all 64 bytes. The stage's own proof of 12, with the gate cell cut out, found
       a difference in its first frame, and that of 94 reached its frame limit.
   * - default, 9
     - ``u_dispatch.beat_in`` also true for the header read
     - no effect at the ports. The header word reaches the lane in the cycle that the
       lane accepts the frame, masked by the previous frame's length, and goes into
       beats that the accept would have cleared. A frame of one byte or more
       overwrites beat 0 with its own first beat, and no signal that fits a frame
       reads a beat above its length.
   * - default, 2
     - ``image_banks[3].forward_merge`` not reset
     - equivalent with a legal core reset. It takes ``read_valid & capture_valid``,
       both reset, on the first edge of a reset that lasts at least 16 cycles.
   * - default, 28 and seed 2, 5
     - a bit of an image crossbar arbiter's round-robin pointer stuck or inverted
     - order only. The specification leaves the grant order between lanes and AHB
       free, and the flood phase of the banks run still ends every read in time.
   * - seed 2, 20
     - a descriptor bank read also on an AHB write
     - equivalent, as in mut-01 (2, 14). The word lands in the capture flop in a
       cycle that no read uses.
   * - default, 98
     - ``rx_paced`` never true on lane 3, so receive reads are not spaced
     - rate only. The bank takes one update in two cycles, which already paces the
       extracts. The workload takes 4079 cycles with and without it.
   * - seed 2, 92 and 104
     - ``u_cdc.held_addr`` load condition inverted, lane 1's ``build_read_done``
       inverted
     - not answered here. Number 92 is of the kind that mut-01 found unobservable at
       the specified clock periods.
   * - seed 3, 14
     - ``test_mode`` stuck at 0 at the core reset synchronizer's bypass
     - scan only. ``test_mode`` is 0 in operation.
   * - seed 3, 18 and 107
     - a constant bit of ``u_regs.land_count``'s compare, and bit 2 of the slot select
       of lane 0's ``queue_tx``
     - not answered here.

Coverage and bench
------------------

Coverage is the same before the field cases and at 3edb09c, 99.82% of lines (1121 of 1123)
and 99.20% of branches (497 of 501). The points left are the four listed in mut-01.

The bench has the same nine runs, with 11.4 s of simulation in all in the last
default run (12.2 s before, on a busier machine). Each random run takes about 2 s
where it took 0.7 s. ``lane_ops_pct`` is still 94.1.

Open
----

* The field cases have not been run on the synthesized or final netlist, since the
  gate simulation was not part of these runs.
* Sign-off does not run the proof behind numbers 12 and 94, and still counts them
  as survivors.
