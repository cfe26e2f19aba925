mut-03-survivors: better tests and proofs for the mutants that survived mut-02
==============================================================================

The frozen RTL left six survivors in the default draw, four in the second and
three in the third. The default draw passed its "all" bar at 26 of 30 with
nothing to spare. We answered each survivor with a test, a proof, or the
reason why neither can see it. No RTL, draw or sign-off setting changed.

Cause
-----

The runs did not reach the conditions that these faults need:

* No check bounded the time a request waits for its image bank. The flood
  phase of the banks run only held AHB reads to the general wait limit of 400
  hclk cycles, so a round-robin pointer that starves AHB or a lane passed
  (seed 2, 5, ``arbiter[1].above[4]`` inverted).
* No check looked at the spacing of receive descriptor reads (default, 98,
  ``rx_paced`` never true on lane 3). Every receive list of the cases met its
  bank, which paces the reads anyway.
* The sweep run asserts ``ahb_hresetn`` 0.3 ns after an hclk edge. A new bus
  address then reaches ``u_cdc.held_addr`` at least 19.7 ns after the reset,
  after the core has taken the request (seed 2, 92, load condition inverted).
  The port budgets let the reset fall up to 5.5 ns after an hclk edge. Just
  after the core_clk edge that first samples the request, the second hclk edge
  after the reset comes before the core takes the address, so the fault is
  observable at the specified periods.
* ``test_mode`` was never 1 (seed 3, 14).

Fix
---

The interface now states the grant bound in the section on the signal image:
a request from a lane or from AHB waits at most 10 core_clk cycles for its
bank at LANES = 4, also with every requester on one bank (9 at LANES = 3, 5 at
LANES = 2). We worked the bound out from the crossbar's round robin and the
bank's start rule by searching every request pattern from reset. It also
states the receive pacing in the section on descriptor lists, and the core
reset in test mode. The testbench checks all three at the ports:

* banks run, flood phase: each AHB read of the flooded bank may take at most
  the grant bound, as hclk cycles rounded up (8), longer than the slowest
  idle read, and each frame of a lane must leave within its 27 image accesses'
  waits and grants, plus 64 cycles, of the one before it. The flood's
  transmit lists now hold a header and one to three inserts, so a whole list
  can wait in the descriptor queue behind its updates.
* banks run, new last phase: every lane walks receive lists of 63 descriptors
  that fit no frame, and AHB reads descriptors of its bank. Each read may
  take at most one hclk cycle, for the one core_clk cycle of the pacing,
  longer than the slowest idle read.
* sweep run: twelve AHB resets of high-half writes fall just after the core's
  first sample of the request, with the bus showing another word, which must
  keep its value.
* resets run: a core reset with ``test_mode`` at 1 must take ``ing_ready`` low
  before the next core_clk edge.

Where a survivor is equivalent, a proof in ``tb/proofs`` shows it, and ``make
proofs`` runs each proof on the RTL and on a copy broken by a sed script in
``tests/cases/proofs``, where it must fail. ``ci-function`` runs it first::

    pass  proof bank_reset on the RTL: PASS as it should
    pass  proof bank_reset on tests/cases/proofs/bank_reset/sgw_image_bank.sed: FAIL as it should
    pass  proof extract_window on the RTL: PASS as it should
    pass  proof extract_window on tests/cases/proofs/extract_window/sgw_extract.sed: FAIL as it should

With five jobs the target takes about two minutes, most of it in ``extract_window``.

Results
-------

The stage's reports at 11e1e7f and at 8a33a3b, which holds the new tests::

    default  before  all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
                     control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
             after   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
                     control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Draw
     - all, before
     - all, after
     - control, before
     - control, after
     - Mutant stage, after
   * - default
     - 26 of 30, 2 equivalent
     - 26 of 30, 2 equivalent
     - 18 of 20, 2 equivalent
     - 19 of 20, 2 equivalent
     - 510 s
   * - seed 2
     - 28 of 30, 2 equivalent
     - 29 of 30, 2 equivalent
     - 18 of 20
     - 19 of 20
     - 393 s
   * - seed 3
     - 28 of 30
     - 29 of 30
     - 19 of 20, 1 set aside
     - 19 of 20, 1 set aside
     - 334 s

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Change
     - Answer
   * - default, 98
     - ``rx_paced`` never true on lane 3
     - caught by the pacing phase: a descriptor read of bank 3 took 57 hclk
       cycles against a bound of 13
   * - seed 2, 5
     - ``arbiter[1].above[4]`` inverted, so AHB is granted only when no lane
       asks for bank 1
     - caught by the flood: an AHB read of bank 1 took 27 hclk cycles against
       a bound of 21
   * - seed 2, 92
     - ``u_cdc.held_addr`` load condition inverted
     - caught by the late AHB resets: the write landed on the other word
   * - seed 3, 14
     - ``test_mode`` stuck at 0 at the reset synchronizer's bypass
     - caught by the resets run's test-mode reset
   * - default, 12 and 94
     - destination byte gate enable stuck at 1
     - equivalent, ``insert_enable`` (now in CI)
   * - default, 9
     - ``u_dispatch.beat_in`` also true for the header read
     - equivalent. The header lands in beat 0 at the accept, masked by the
       previous frame's length. A frame of one byte or more overwrites beat 0
       with its first beat, so only empty frames keep it, where every byte is
       at or above the length. ``extract_window`` proves that such bytes never
       reach the image.
   * - default, 2
     - ``forward_merge`` of bank 3 not reset
     - equivalent, ``bank_reset``. The internal core reset comes from the
       synchronizer's flops, so it always spans an edge.
   * - seed 2, 20
     - descriptor bank read enable also high on an AHB write
     - equivalent, ``desc_capture``
   * - seed 3, 18
     - the state compare that clears ``u_regs.land_count`` on the grant
     - equivalent, ``land_count``
   * - default, 28
     - ``arbiter[2].above[4]`` stuck at 1, so AHB is always preferred on bank 2
     - order only. AHB asks at most once in a crossing's round trip, so it
       takes at most one grant from a waiting lane, as the round robin would.
       Every bound holds, and the interface leaves the order free.
   * - seed 2, 104
     - lane 1's ``build_read_done`` toggles while no transmit read sets it
     - timing only. The flag is read only with ``tx_in_flight``, which
       covers every transmit descriptor until its insert is done, so the copy
       to egress can only start one cycle late. Applied by hand in a copy of
       the RTL, it made a list of a header and two inserts into a 64-byte
       frame turn around in 28 core_clk cycles in place of 27.
   * - seed 3, 107
     - bit 2 of the queue index stuck at 0 for the third entry behind the
       read pointer in lane 0's ``queue_tx``
     - timing only. The queue holds descriptors in list order, so a
       transmit entry missed in the third place sits behind another transmit
       entry, which is seen, or is a header whose list has no inserts. That
       copy starts early and holds the same words. A later frame's receive
       descriptor in the third place can delay a copy. The same fault on the
       head entry, applied by hand in a copy of the RTL, fails the flood's
       short transmit lists.

A further trial put round-robin faults by hand into bank 2 of a copy of the RTL.
The bit of ``above`` of lane 1, 2 or 3 stuck at 0 fails the frame spacing, for
example 872 cycles against 361. The bits of lanes 0, 1 and 3 stuck at 1 or
inverted, and AHB's bit stuck at 0 or inverted, fail the AHB bound or the wait
limit. Lane 0's bit stuck at 0 and AHB's bit stuck at 1 pass, since neither
starves anyone.

Coverage and bench
------------------

Coverage is unchanged, 99.82% of lines (1121 of 1123) and 99.20% of branches
(497 of 501), with the same four points left. Sign-off's bench passes its nine
runs, with 12.0 s of simulation after and 10.1 s before, both on a busy
machine. On an idle core the banks run takes 1.5 s where it took 1.2 s, and
the sweep 6.4 s.
``lane_ops_pct`` is still 94.1. ``make bench`` passes the nine runs on the
simulator in 11 s and fails the ahb run when ``tests/cases/bench/ahb/egress.sed``
changes one expected beat.

Open
----

* The stage does not run the proofs, so it still counts the proved mutants
  (default 2, 9, 12 and 94, seed 2's 20, seed 3's 18) as survivors. The
  default draw passes its "all" bar at 26 of 30 as before, with nothing to
  spare. Seed 2 gained two and seed 3 one.
* 28, 104 and 107 change order or timing only. A cycle count of the lane's
  transmit turnaround in the specification would let a test catch 104.
* The new checks have not been run on the synthesized or final netlist.
