handoff-10-sets: sets of releases 1.2, 1.3 and 1.6 built again, and two drop-in comparisons
===========================================================================================

The drop-in comparison reads earlier hand-off sets as they stand, and none was on this machine.
Each was built at its own commit in a clean clone (signoff-05-candidate-1.7 gives the layouts
and their sign-off): release 1.2's by ``make handoff-eco`` at ``b111325`` on the ECO layout of
``4a01562``, release 1.3's by ``make -k handoff`` at ``9d1cfb7`` (every file but
``equivalence.txt``), release 1.6's by ``make handoff`` at ``81c815e`` (exit 0, 27 files), and
release 1.7's first candidate's by ``make handoff`` at ``3446985`` (exit 0). Each layout is the
released one byte for byte. The comparisons ran in the candidate's clone with the sets copied
to ``build/handoff-1.2``, ``build/handoff-1.3`` and ``build/handoff-1.6``.

Release 1.6 against release 1.2's latency base
----------------------------------------------

Release 1.6's comparison against release 1.5's set passed with release 1.5's set standing in as
the latency base (handoff-09-release). Its clock insertion delay against release 1.2's set ran
now, as ``make handoff-dropin DROPIN_BASE=build/handoff-1.6 DROPIN_NEW=build/handoff-1.6``, so
every other item compares the set with itself::

    pass  latency base: build/handoff-1.2 reproduces its figures.rst within 5 ps at every corner (largest gap +0.4 ps, hclk at fast_1p32V_m40C)
    pass  clock insertion delay against build/handoff-1.2 and the rebalanced figures: every clock at every corner within 50 ps (largest change 29.9 ps, hclk at fast_1p32V_m40C)
    drop-in: PASS

.. list-table:: Mean clock arrival of release 1.6's set (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Chip's figure
     - Release 1.6
     - Difference
   * - core_clk
     - slow, typical, fast
     - 2.380, 1.547, 1.092 (rebalanced)
     - 2.3896, 1.5586, 1.0930
     - +9.6, +11.6, +1.0 ps
   * - hclk
     - slow, typical, fast
     - 0.8561, 0.5570, 0.3944 (release 1.2's set)
     - 0.8824, 0.5457, 0.3645
     - +26.2, -11.3, -29.9 ps

Release 1.6's drop-in is thus complete in two runs: every item but the latency against release
1.5's set, and the latency against release 1.2's.

Release 1.7's first candidate against release 1.6
-------------------------------------------------

``make handoff-dropin DROPIN_BASE=build/handoff-1.6`` on the candidate's set::

    pass  outline and pins against build/handoff-1.6: DEF DIEAREA, LEF SIZE and OBS, 271 signal pins and the supply pins VDD, VSS identical in the DEF and the LEF
    FAIL  clock insertion delay against build/handoff-1.2 and the rebalanced figures: 1 of 6 beyond 50 ps: hclk at slow_1p08V_125C 0.918 ns against 0.856 ns
    pass  standalone SDC against build/handoff-1.6: func.sdc, shift.sdc equal in content at every corner, reference registers left out
    FAIL  antenna against build/handoff-1.6: 672 figures of 225 pins moved the wrong way and not accepted, first ahb_haddr[0] ANTENNAPARTIALMETALAREA Metal5 25.756000 against 17.710000
    FAIL  static IR drop against build/handoff-1.6: above the base and not accepted: VDD 0.164% against 0.126%; VSS 0.159% against 0.123%
    pass  Liberty port timing against build/handoff-1.6: 1194 port figures of the func views within their budgets in both sets (least margin 0.0501 ns, egr_ready at fast_1p32V_m40C)
    drop-in: FAIL

The drop and hclk's latency are the candidate's open items. The antenna figures of a new layout
are stated for the chip once read (``make handoff-dropin-state``), which waits for a candidate
that meets the goal. ``make handoff-dropin-bad`` was not run.
