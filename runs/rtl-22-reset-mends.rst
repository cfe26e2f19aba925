rtl-22-reset-mends: core_in_reset through an AHB reset, and image bank SRAM inputs under a core reset
=====================================================================================================

Two faults of release 1.6's RTL, both about what a reset of one side does in
the first cycles after it.

core_in_reset after an AHB reset
--------------------------------

``u_cdc.u_core_reset_sync`` carried the core reset to the hclk side on two
flops that ``ahb_hresetn`` preset to "running". For two hclk edges after an
AHB reset the hclk side therefore saw the core as running, whatever
``core_rst_n`` did. An AHB_STATUS read in the first hclk cycle returned 0, and
a low-half table write there ended with OKAY, although the core was in reset.
The staging register was emptied once the bit reached hclk, so no word was
lost, but the status was wrong and the next access ended with ERROR.

Both clocks run during either reset (Baize-SGW integration notes, section
Clocks and resets), so the two flops now take no reset and follow the core
reset at all times. Their outputs are unknown for the first two hclk edges at
power-up only, while ``ahb_hresetn`` is still low. The four-state reset
simulation of the RTL still finds no control output unknown after both resets
(200 core_clk and 154 hclk samples).

The new testbench run ``core_status`` (16 rounds, 0.6 s) presents AHB_STATUS
reads and a low-half image word write in the first hclk cycle after an AHB
reset of minimum length inside a core reset, and after both resets with
``ahb_hresetn`` released first, in both orders. On release 1.6's RTL
(a copy of ``rtl/`` at ``25cb57e`` under the bench of this change) it
fails at the first read::

    FAIL  test=core_status: BENCH FAIL round 1, power-up with ahb_hresetn released first, AHB_STATUS read first, transfer 1 in hclk cycle 1 after the AHB reset: AHB_STATUS reads 00000000 with core_rst_n low, expected 00000001 (core_in_reset 1) (at 171 ns) (exit 0)

Every other run of that bench passes on release 1.6's RTL but for the ID
checks of ``ahb`` and ``resets`` (base revision 0x06 against 0x07), so only
``core_status`` sees the fault. On the mended RTL all eleven runs pass, also
``core_status`` with seeds 2 to 7 and at core_clk periods of 5, 10, 12 and 20
ns.

Image bank SRAM inputs under a core reset
-----------------------------------------

Since release 1.5 an image bank leaves out the SRAM read of an access that
takes a forwarded merge (rtl-21-bank-reads), so ``sram_enable`` and
``sram_read`` depend on ``request_forward``, which compares rows under the
valid flags of the read and capture stages. Those two flags were cleared
asynchronously. When the synchronized core reset fell on an edge while the
request stage held a forwarded access, the reset tree cleared the flags in
mid-cycle and raised ``A_MEN`` and ``A_REN`` at a time set only by the tree's
delay, ahead of the SRAM's early clock edge. Static timing does not check
that arc: the timer leaves clear and preset arcs out, and only recovery is
checked at the flops.

The read and capture stages' valid and write flags now take the synchronous
reset of the block above them, and so do the forward flags that travel with
them (below). The bank has no asynchronous reset left.

* ``tb/proofs/bank_edges`` steps the solver faster than core_clk, lets the
  reset fall at any step, takes grants from flops of the same clock and
  asserts that ``sram_enable``, ``sram_write``, ``sram_read``, ``sram_addr``
  and ``sram_wdata`` change only on a rising clock edge. It passes on the RTL
  and fails on release 1.6's bank at ``sram_enable`` and ``sram_read`` (step
  6), and on the broken copy that clears the read stage asynchronously again.
* ``make sram-inputs`` traces every input of the 13 macros (``A_MEN``,
  ``A_WEN``, ``A_REN``, ``A_ADDR``, ``A_DIN``) back to the flops behind it in
  the elaborated RTL. On release 1.6's RTL it fails at the four image banks
  (read and capture stages behind ``A_MEN`` and ``A_REN``). On the RTL every
  macro passes, and ``make sram-inputs-bad`` sees it fail on the broken copy.
  No other SRAM input of the design depends on a flop with an asynchronous
  clear.

``bank_hold`` compares the bank with release 1.4's, whose stages clear at
once. It now compares the state and the outputs that show the read and capture
flags only out of reset, and the merge register only while it holds an
update, since a capture in the reset cycle may still load it. ``bank_reset``
proves that the forward flags' own reset is redundant. With synchronous stage
flags this holds for resets that span two edges or more, which the core reset
does (at least 16), so the proof assumes that. Its broken copy, a read stage
that keeps its valid flag through a reset, then passes the proof, because
under such a reset the flag clears through the request stage; that copy is
replaced by one that drops the request's valid flag from the forward decision,
which fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.6's RTL
     - Mended RTL
   * - testbench run core_status
     - FAIL, AHB_STATUS 0 with the core in reset
     - pass, 16 rounds
   * - proof bank_edges
     - FAIL, ``sram_enable``, ``sram_read`` between edges
     - PASS
   * - SRAM input check
     - FAIL, image banks 0 to 3
     - pass, 13 macros
   * - proofs bank_hold, bank_reset
     - PASS (as before)
     - PASS, with the reset rules above

Function checks and the forward flags
-------------------------------------

``make ci-function`` on the first form of the mend, which left the forward
flags under their asynchronous clear, on a machine loaded with four layout
runs: every proof and broken copy as it should, and lock, design, bench (15
items) and coverage passing, but mutants failing::

    FAIL  mutants      1 of 2 items passed, 552 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: survivor 1 (all): rtl/sgw_image_bank.v:105: image_banks[3].u_image_pipeline.forward_merge is never reset

Mutant 1, bank 3's ``forward_merge`` without its clear, was proved equivalent
on release 1.6's RTL and was now undecided within the proof's 20 s processor
limit (its log is empty). The same run with ``patience = 10`` in a scratch
clone gave the same verdict, since the limit does not scale. Both runs shared
the machine with layout and sign-off jobs, and a later sign-off under such a
load left another mutant undecided that other runs prove equivalent
(signoff-05-candidate-1.7), so the verdict may owe something to the load; the
first form was not run again on a quiet machine. Following the mutant showed a
fault of that first form all the same. In the cycle in which the
synchronized reset falls, the capture stage is still valid, because it clears
on the edge, while the forward flags are already clear. The stage then takes
the SRAM's word also for an access whose read was left out, answers the
crossbar with that stale word as a valid response and loads it into the merge
register. The lanes and registers that take the response are in reset on the
same edge, so no port showed it, but the bank broke its own rule that the
capture stage uses the decision that left its read out.

The forward flags now clear on the same edge as the stages that carry them.
``bank_hold`` gained the property that a capture stage that takes the SRAM's
word follows an issued read, checked in every cycle, reset included. It fails
on a copy with the forward flags under an asynchronous clear (``FAIL as it
should``, at that assertion) and passes on the RTL.

``signoff run --only mutants`` on the RTL with that change, in a scratch clone
with the configuration of the repository::

    PASS  mutants      2 of 2 items passed, 579 s

The draw changed with it: the forward flags have no asynchronous clear to
lose, so the lost-reset mutant of ``forward_merge`` is no longer drawn, and
every later number of the default draw moves down by one. The survivors are
the earlier ones, 9, 12, 25 (the former 26) and 29 (the former 30) of the
default draw and 94 of the control draw, so the default draw passes at 26 of
30, with no margin as before.
