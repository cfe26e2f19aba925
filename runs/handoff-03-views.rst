handoff-03: the timing views at every port and the standalone SDC in the open timer
===================================================================================

``make handoff`` built the hand-off set again from the release 1.0 layout (DEF
sha256 ``3714a885``) and its whole sign-off run, release-1.0, with three
changes: each view's session must hold its own corner alone, each view is held
to the block at every port, and each standalone SDC is timed in the open timer
against the repository's SDC. The set and its work went into a build folder of
their own, and the release's synthesis stages served the equivalence proof::

    make -k -j2 handoff LAYOUT_DIR=/var/cache/baize/release-build/baize_sgw \
        HANDOFF_SIGNOFF=/var/cache/baize/release-build/signoff/baize_sgw \
        HANDOFF_DIR=build/handoff-h/run2/set HANDOFF_WORK=build/handoff-h/run2/work \
        SYNTH_DIR=/var/cache/baize/release-build/baize_sgw/synth \
        -o build/grade/grade.sdc -o build/grade/clock_trunk_ndr.tcl

with the equivalence proof's folder (a variable of the make include in ``tools/``) also set to
``build/handoff-h/run2``.

The two ``-o`` keep make from writing ``build/grade`` again, whose outputs are
equal to the release's. The same command at ``eb8a8e9``, before the changes and
into a folder of its own, gave the figures of the first column below.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``eb8a8e9``)
     - handoff-03
   * - ports of each view held to the block
     - 24, six of each interface
     - 259 in func, 257 in shift
   * - figures compared for each view
     - 46
     - 517 in func, 514 in shift
   * - most pessimistic (slow, typical, fast)
     - 0.0575, 0.0178, 0.0173 ns
     - 0.0709, 0.0186, 0.0175 ns
   * - most optimistic (slow, typical, fast)
     - 0
     - 0.0001, 0.0004, 0.0008 ns
   * - clock to output against the slower views
     - worst output of each clock, 5% below the next slower view
     - every output, 5% below each slower view
   * - worst ``core_clk`` clock to output, slow func
     - 5.687 ns (``scan_out[3]``)
     - 6.298 ns (``scan_out[8]``)
   * - standalone SDC compared with the repository's
     - in the router's timer
     - in the open timer
   * - wall time at ``-j2``
     - 8 min 42 s
     - 21 min 30 s

One corner in each session
--------------------------

The view step already ran one session for each mode and corner, and each
session read the early and late copies of its own corner's cell and SRAM
Liberty and nothing else (four ``read`` lines in every ``view_*.log``). The
writer now lists the libraries of the session before it writes and refuses a
view when any other is there. A session that had read the slow corner's cells
before the writer of the fast view stops with::

    FAIL  the session for the fast_1p32V_m40C view holds the libraries ..., sg13g2_stdcell_slow_1p08V_125C,
          not only RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C_early, ...

The failure seen with several corners was not reproduced in this version of
the router. Without the refusal, the same session wrote a fast view equal byte
for byte to the one from a session of its own.

The read-back shows that the fast view carries the fast corner's clock to
output. Every output's latest and earliest arrival agrees with the block timed
with the fast corner's Liberty and extraction, and lies at least 57% below the
slow view's and 31% below the typical view's at the same port::

    clock to output: every output at least 57% below slow_1p08V_125C, least at ahb_hrdata[18]
        (early 0.6873 ns against 1.6009 ns)
    clock to output: every output at least 31% below typ_1p20V_25C, least at ahb_hrdata[18]
        (late 0.8607 ns against 1.2492 ns)

.. list-table:: Latest arrival at ``scan_out[8]`` from ``core_clk``, func (ns)
   :header-rows: 1

   * - Corner
     - View
     - Block
   * - slow
     - 6.2982
     - 6.2273
   * - typical
     - 3.6698
     - 3.6523
   * - fast
     - 2.4122
     - 2.4015

Every port
----------

The check now times every port but the clocks and the ports held by case
analysis: 267 in func (149 inputs, 118 outputs) and 265 in shift. A port
without a port delay, ``core_rst_n`` in func, is timed against each clock,
and the SDC's false paths are applied on both sides, so it has a setup figure
and no hold figure. The eight AHB inputs that the block does not read
(``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]``) have no path in the block
and no arc in the view, and are listed apart::

    views: baize_sgw_func_slow_1p08V_125C against the block at slow_1p08V_125C, 259 ports compared
           and 517 figures, at most 0.0709 ns pessimistic and 0.0001 ns optimistic

The most pessimistic figure is the slow view's latest arrival at
``scan_out[8]``, 0.071 ns over the block's 6.227 ns, within the 2% that the
check allows. The old check found its worst clock to output among the sampled
ports, which alone had output delays, so the figure of 5.687 ns at
``scan_out[3]`` in the integration notes is 0.611 ns short at the slow corner.
The worst ``core_clk`` output is ``scan_out[8]`` at every corner (6.298,
3.670 and 2.412 ns), and the worst ``hclk`` output is ``ahb_hrdata[3]`` at
2.480 and 1.454 ns and ``ahb_hrdata[10]`` at 0.942 ns.

The old check passed both of the new one-port cases, and the new one fails
them::

    FAIL  .../bad/one_port.lib differs from the block at slow_1p08V_125C in 2 of its port figures,
          at 1 of 267 ports, beyond 2.0% or 0.060 ns pessimistic or 0.010 ns optimistic
    FAIL  .../bad/lost_arcs.lib differs from the block at slow_1p08V_125C in 2 of its port figures,
          at 1 of 267 ports, beyond 2.0% or 0.060 ns pessimistic or 0.010 ns optimistic

Standalone SDC in the open timer
--------------------------------

The standalone SDC of release 1.0 had been written in the router's timer. Its
cross-check in the open timer, at the slow corner in func mode on the set alone
against the repository's SDC, failed::

    FAIL  constraints/func.sdc at slow_1p08V_125C differs from the original in 338 of 560 worst
          slacks, by more than 0.0005 ns

Every figure of a ``core_clk`` port moved, by 0.0028 to 0.0042 ns, and two
AHB ports by 0.0005 ns. Sign-off's procs pick the register nearest the mean clock arrival,
and the two timers pick different ones among many at the same mean:
``lanes[0].u_lane.g_payload[5].beat[49]`` and ``u_cdc.held_wdata[8]`` in the
router's timer, ``lanes[2].u_lane.g_payload[6].beat[52]`` and
``u_ahb.staging_data[29]`` in the open timer. A standalone SDC can carry only
one of them, so the set now carries the open timer's, which sign-off times
with. The sessions that write it are the same open-timer sessions that time
the repository's SDC, on the set's netlist and extraction and the kit's
Liberty, and the router's timing sessions of the SDC are gone. Each standalone
SDC then agrees exactly, at each corner and without a role::

    pass  constraints/func.sdc at slow_1p08V_125C: 560 worst slacks of clock groups and of 271 ports
          agree with the original within 0.0005 ns (largest gap 0.0000 ns)

That is 2,132 figures for ``func.sdc`` and 2,112 for ``shift.sdc``. The
tolerance is 0.0005 ns, and the six digits of the written delays keep their
rounding far below it. The views written from the new SDC are equal byte for byte
to those from the old one, since the writer does not take port delays into
them. The open timer takes 75 s for a session of one corner and 3.5 min for
all three, which makes up most of the longer wall time.

Sign-off's own session picked other ``core_clk`` registers again at every
corner (for example ``lanes[2].u_lane.g_payload[5].beat[55]`` at the slow corner). It reads
its database, with the 25 antenna diodes that the netlist lacks, and the
platform's copy of the cell Liberty, revision 0.1.3 against the kit's 0.1.4.
Its effective SDC does not time on its own (setup slacks near -97 ns in the
open timer), so that gap was not measured.

Bad inputs
----------

Every bad input was refused::

    FAIL  .../bad/baize_sgw_func_fast_1p32V_m40C.lib differs from the block at fast_1p32V_m40C in 516 of
          its port figures, at 259 of 267 ports, ...
    FAIL  .../bad/baize_sgw_func_slow_1p08V_125C.lib differs from the block at slow_1p08V_125C in 236 of
          its port figures, at 118 of 267 ports, ...
    FAIL  .../bad/one_port.lib differs from the block at slow_1p08V_125C in 2 of its port figures, ...
    FAIL  .../bad/lost_arcs.lib differs from the block at slow_1p08V_125C in 2 of its port figures, ...
    FAIL  .../set/baize_sgw_func_slow_1p08V_125C.lib gives 236 output arrivals less than 5% below those
          at fast_1p32V_m40C
    FAIL  the session for the fast_1p32V_m40C view holds the libraries ...
    FAIL  constraints/original.sdc still uses 'source'
    FAIL  constraints/moved.sdc at slow_1p08V_125C differs from the original in 1 of 560 worst slacks,
          by more than 0.0005 ns
    FAIL  .../set/baize_sgw.gds (sha256 033cd4b2...) is not the build/baize_sgw/final/baize_sgw.gds that
          .../bad/report.json judged (6f7a1aba...)
    FAIL  .../bad/notch_shape.gds draws 1 shapes inside the notch

What failed and what was not checked
------------------------------------

* ``equivalence.txt`` failed, so ``make handoff`` ended with exit 2 and wrote
  no ``SHA256SUMS``. The release netlist is not equal to the RTL of this
  commit, which has read the metal revision field in ID since ``f11d0ea``
  (first difference at ``ahb_hrdata[8]``). Every other file of the set was
  built and passed.
* The failure with several corners in one session was not reproduced, so the
  refusal was seen to fail only on a session with the slow corner's cells read
  first.
* The hand-off SDC's registers are the open timer's on the set, not sign-off's
  own, and no port slack with sign-off's registers was compared.
* The wall time grew from under 9 to 22 min, most of it in the open timer.
