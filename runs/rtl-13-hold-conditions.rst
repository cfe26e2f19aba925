rtl-13-hold-conditions: load conditions on the bank and insert stage registers
===============================================================================

In release 1.3 the data registers of the image bank's read, capture and prior
stages and of the insert unit's flight, field and place stages load on every
edge, beside valid flags that say when the stage holds an update. Synthesis
gates a register's clock only where the RTL gives it a load condition, so
these registers clock in every cycle of the workload whether or not their
stage is in use. They now load only when the stage before them is valid.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Bits per instance
     - Load condition
   * - image bank
     - ``read_row``, ``read_data``, ``read_mask``
     - 137
     - ``request_valid``
   * - image bank
     - ``capture_row``, ``capture_data``, ``capture_mask``
     - 137
     - ``read_valid``
   * - image bank
     - ``prior_data``
     - 64
     - ``merge_valid``
   * - insert
     - ``flight_placement``, stages 0 to 3
     - 4 x 22
     - ``read_moved``, ``flight_valid[0]``, ``[1]``, ``[2]``
   * - insert
     - ``field_value``, ``field_placement``, ``field_end_below``,
       ``field_end_byte``, ``field_end_bits``
     - 100
     - ``image_rvalid``
   * - insert
     - ``place_data``, ``place_mask``, ``data_byte_shift``,
       ``mask_byte_shift``
     - 150
     - ``field_valid``

That is 2,704 bits over the four banks and four lanes, 2,464 of them in the
nine groups that the power breakdown of the 1.3 layout lists.

Why no logic reads a held value:

* Bank. The forwarding compares use the rows only with both valid flags set.
  The merge uses ``capture_data`` and ``capture_mask`` only for a write, and
  ``capture_write`` implies ``capture_valid``. ``prior_data`` is used only
  with ``forward_prior``, which needs ``merge_valid`` on the edge before, the
  edge on which ``prior_data`` now loads.
* Insert. ``write_data``, ``write_mask`` and ``write_enable`` are selected by
  ``data_low``, ``data_high``, ``mask_low`` and ``mask_high``, which are zero
  unless ``field_valid`` was high on the edge that loaded the place stage. The
  field stage is read only by that load, and each flight stage only by the
  next. The field stage takes the last flight stage on ``image_rvalid``, which
  the lane's bank response gives four cycles after the read moved, equal to
  ``flight_valid[3]``. The unit's response timing check asserts this in every
  simulation.

``read_source`` and ``capture_source`` still load on every edge.
``response_source`` is an output that shows ``capture_source`` in every cycle,
valid or not. The crossbar qualifies it with the response, but at the bank's
boundary it is read, so we left both.

Proofs
------

Each proof runs release 1.3's module and the RTL side by side with the same
free inputs and asserts that every output is equal in every cycle.
``make proofs`` takes release 1.3's text from git (``rtl/FILE.v`` at
``9d1cfb7``) into ``build/proofs/reference/``, renames its module to
``FILE_reference``, and runs the proof from a copy of its ``.sby`` there, so
no copy of the old RTL is kept in the repository.

.. list-table::
   :header-rows: 1

   * - Proof
     - Assumptions
     - Engine
     - Time
   * - ``bank_hold``
     - start in reset; equal start state outside the held registers; grants
       and SRAM data free
     - abc pdr
     - 12 s
   * - ``insert_hold``
     - start in reset; equal start state outside the held registers; the
       image word four cycles after its read; pipeline clock on every edge
     - abc pdr
     - 47 s

The held registers start from values of their own in each copy, so a read of
a value from before the first load would also fail. Both miters drop the
units' own slot and response checks, which bank_reset and the simulation
cover. The pipeline clock of the insert unit is tied to the core clock. A stall
only holds the request placement, and a free descriptor on every edge already
gives the insert stages every sequence of placements.

Each proof also asserts that the registers common to both copies agree and
that every held stage equals release 1.3's while its valid flag is set. These
are proved with the outputs. Without them ``insert_hold`` took 7 minutes.
smtbmc with k-induction at depth 10 had not finished its first induction step
after 3 minutes, and we stopped it.

::

    pass  proof bank_hold on the RTL: PASS as it should
    pass  proof insert_hold on the RTL: PASS as it should
    pass  proof bank_hold on tests/cases/proofs/bank_hold/sgw_image_bank.sed: FAIL as it should
    pass  proof insert_hold on tests/cases/proofs/insert_hold/sgw_insert.sed: FAIL as it should

The broken copies:

* ``bank_hold`` holds ``capture_source`` with the capture stage. The proof
  fails at step 1 on ``response_source``.
* ``insert_hold`` drops the byte selects from ``write_data``, so every
  destination byte reads the place stage. The proof fails on ``write_data``.
* By hand only, flight stage 3 loading on ``flight_valid[3]`` in place of
  ``flight_valid[2]`` fails ``insert_hold`` at step 5.
* A reference commit that does not exist stops the proof with
  ``FAIL  proof reference: no rtl/sgw_image_bank.v at 0000000``.

All the other proofs still pass on the new RTL, with their broken copies,
``make -j4 proofs`` in 2 minutes 8 seconds.

Bench, coverage and mutants
---------------------------

``make bench`` passes all ten runs in 12 s, with ``lane_ops_pct`` at 94.1.
The egress unit's testbench passes its three seeds. Sign-off's coverage and
mutant stages ran twice on the new RTL with the same result. The "before"
column is the same stage on the RTL before this change.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - mutants, default draw
     - 26 of 30 (2 proved equivalent)
     - 26 of 30 (3 proved equivalent)
   * - mutants, control
     - 20 of 20 (3 proved equivalent)
     - 19 of 20 (2 proved equivalent)
   * - survivors
     - 2, 9, 12, 28
     - 9, 12, 27, 31 and control 94
   * - lines
     - 99.823 %, 1127 of 1129
     - 99.825 %, 1139 of 1141
   * - branches
     - 99.206 %, 500 of 504
     - 99.234 %, 518 of 522

No hold condition was drawn. The draw moved in three places:

* ``read_data[56]`` stuck at 0, which the bench caught, is no longer drawn,
  because the register now has a load condition. Numbers from 27 on moved
  down by one, so 27 is the former 28.
* Survivor 2 (``forward_merge`` of bank 3 not reset) is now proved equivalent
  by sign-off in 1.2 s, where its proof ran out of time before. Its
  replacement, 31, survives. It is lane 3's ``destination_state[0]`` stuck at
  1 in the compare that clears ``build_read_done`` (``rtl/sgw_lane.v:555``),
  the same flag as seed 2's 104 in mut-03, and its proof ran out of time.
* Control 94 (``block_bytes[15]`` stuck at 1 in lane 1's ``write_enable``) was
  proved equivalent in 16.8 s before and now runs out of time. It only raises
  a byte's enable where the mask byte is zero, which insert_enable shows keeps
  the destination byte.

The default draw therefore still passes at exactly 26 of 30.

Saving estimate
---------------

We counted, in the workload run on the RTL, the core_clk edges from 107768.766
to 139144.434 ns (4,079 edges, as the window's cycle count) on which each load
condition was high, with a throwaway top that wraps the locked testbench and
probes the flags by hierarchical reference. Every bank showed the same counts,
and so did every lane. The valid flags are the same in release 1.3, so the
duty holds for both. The new power of a group is its 1.3 figure times its
duty.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - 1.3 (mW)
     - Load duty
     - Estimate (mW)
     - Saved (mW)
   * - ``u_insert.place_mask``
     - 288
     - 2.88
     - 31.4 %
     - 0.90
     - 1.98
   * - ``u_insert.flight_placement``
     - 352
     - 2.73
     - 31.4 %
     - 0.86
     - 1.87
   * - ``u_image_pipeline.read_mask``
     - 256
     - 2.26
     - 62.8 %
     - 1.42
     - 0.84
   * - ``u_image_pipeline.capture_mask``
     - 256
     - 2.21
     - 62.8 %
     - 1.39
     - 0.82
   * - ``u_insert.place_data``
     - 288
     - 2.09
     - 31.4 %
     - 0.66
     - 1.43
   * - ``u_image_pipeline.read_data``
     - 256
     - 1.78
     - 62.8 %
     - 1.12
     - 0.66
   * - ``u_image_pipeline.capture_data``
     - 256
     - 1.76
     - 62.8 %
     - 1.10
     - 0.66
   * - ``u_insert.field_value``
     - 256
     - 1.64
     - 31.4 %
     - 0.51
     - 1.13
   * - ``u_image_pipeline.prior_data``
     - 256
     - 1.34
     - 62.8 %
     - 0.84
     - 0.50
   * - total
     - 2,464
     - 18.69
     -
     - 8.80
     - 9.89

Each bank's three stages load on 2,560 edges and each insert stage on 1,280.
The estimate is about 9.9 mW off 184.98 mW, near 175.1 mW in the window.

Open
----

* Not synthesized or laid out here. The count of inferred gates, their own
  clock power and the real figure in the window are unmeasured, and the
  estimate leaves out the gates' power and the 240 smaller bits (rows, field
  placement and end bits, byte shifts).
* The synthesized netlist has not been proved equal to this RTL, and the
  bench has not run on it.
* Survivors 31 and control 94 have no answer in the mutant stage. The default
  draw has no margin, as before.
* The duty probe was a scratch top in the build folder and is not kept.
* The proof table in the testbench README does not list the two new proofs
  yet.

Taken out
---------

The hold conditions pay only where synthesis turns them into clock gates, and
no layout of those gates held the chip's clock latency and the routing
(pnr-08-clock-gating). Without gates they are multiplexers, and the layout
they gave the lanes made the pipeline gate's branch of the tree 1.1 ns long,
so the tree builder held every core_clk register back by 0.28 ns. They were
taken out again with their proofs in ``9ab504c``; the RTL is release 1.3's.
