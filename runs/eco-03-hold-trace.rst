eco-03-hold-trace: the 311 hold buffers of release 1.3's ECO stage
==================================================================

The ECO stage of release 1.3 timed the routed layout of ``9d1cfb7`` in its four scenes on
sign-off's extraction, found one end short of hold (``egr_data[56]``, func_fast, -1.2 ps) and
put in 311 hold buffers. We traced them on copies of that route (``5_3_fillcell.odb``) and of
the extraction that the stage read, in sessions of our own with the stage's environment at 4
threads. The stage reproduced exactly: the same 311 buffers, 540 nets routed again and the same
log. The work lies in ``build/eco14``.

Where the buffers went
----------------------

The 311 buffers sit at 230 ends, every one of them in the fast scenes: 62 output ports (61 of
the egress stream and ``ing_ready``), 161 scan inputs of registers and 7 data inputs. 157 ends
got one buffer, 65 got two and 8 got three. Only ``egr_data[56]`` missed. The others met hold by
0.2 to 83 ps (54 ps at the median), and before the stage 145 ends of func_fast and 86 of
shift_fast lay under 60 ps. The repair closed the one miss in its first pass and then went on,
lifting the worst end of both fast scenes to +60 ps and that of the slow scenes
from +110 and +158 ps to +210 ps. Once one end misses, the hold repair of the layout tool pads
every end that meets hold narrowly, here up to about 60 ps, although the margin was 0. The
missing end itself took three buffers and came out 117 ps over (func_fast, the ECO's own timing)::

    before
         3    0.0140    0.0354    0.1396    0.9616 v u_egress.out_data[56]$_DFFE_PP_/Q (sg13g2_sdfrbp_1)
         1    0.0786    0.0538    0.0656    1.0272 v output3059/X (sg13g2_buf_4)
                                            1.0530 ^ lanes[2].u_lane.g_destination[43].value[5]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
                                           -0.0012   slack (VIOLATED)
    release 1.3's stage
         1    0.0029    0.0133    0.0474    1.0098 v hold43821/X (sg13g2_buf_2)
         1    0.0030    0.0131    0.0357    1.0455 v hold43972/X (sg13g2_buf_1)
         1    0.0062    0.0193    0.0406    1.0860 v hold44100/X (sg13g2_buf_1)
                                            0.1172   slack (MET)

The other suspects were ruled out with the same sessions:

* The 832 capacitance violations are the 64 data outputs (``A_DOUT``) of each of the 13 SRAMs.
  The SRAM's Liberty gives them a limit of 6.4e-14 in its unit of pF, so any load breaks it.
  The design repair runs on them in every ECO and changed no cell.
* Slew and fanout were met before the stage, and no scene's setup moved (0.053, 2.818, 24.594
  and 27.368 ns before and after), so no scene's repair broke another.
* Legalisation moved no cell (0.0 um in all). The buffers stand beside their loads: the egress
  ports at the lower left of the L, image bank 2 and lanes 2 and 3.
* The router took the 540 nets again with 105 violations in its first pass and none after the
  third.

Trials of the same repair with a margin 0.1 ps below 0 put in 9 buffers, and one pass alone put
in 1. Its own setting that keeps nothing in hand at ends that meet still buffered a second end
(``capture_mask[26]``, +0.2 ps), and it is not among OpenROAD's options, which the flow keeps to.

Why the end missed
------------------

Sign-off reads ``egr_data[56]`` at +0.123 ns on the same extraction (output_hold, func, fast,
in eco-timing), and its worst hold of the layout was +0.0002 ns at
``image_banks[2].u_image_pipeline.capture_mask[26]``. The port budgets count from the register
whose clock arrives nearest the mean, which ``at_mean_arrival`` picks as the SDC is read. The
stage reads each mode's SDC before that mode's scene exists, so the pick is made on other
scenes. The func_fast outputs refer to ``lanes[2].u_lane.g_destination[43].value[5]``, whose
clock arrives at 1.040 ns where the fast corner's mean is 0.935 ns, and every core_clk output
is asked for about 0.1 ns more hold than sign-off asks. In a trial that defined each scene
before reading its SDC the session read func_slow hold at 0.158 ns and func_fast setup at 2.866
ns, as sign-off does, and no end missed. We left that change open, and the stage
still reads its constraints as before.

The new repair
--------------

``flow/eco.tcl`` now lists the ends under ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` in every
scene and repairs only those:

* Setup ends go to the timing repair as before. Their rows count the new and resized cells on
  each end's worst path afterwards.
* Each hold end gets delay cells on its own input, before the port's buffer for an output. A
  ``sg13g2_buf_1`` comes first and is changed in place to ``sg13g2_dlygate4sd1_1``, ``sd2`` and
  ``sd3`` while the end still misses. A second cell goes in series only after the largest, and
  four per end at most. No cell may take the end's setup below the setup margin, or below its
  own slack where that was already less. A cell that would is taken back.
* An end that still misses is a warning (FLW 985 for hold, FLW 986 for setup).
* Every repaired end is a row of the table in the log (FLW 983 and 984) and in
  ``reports/5_4_eco_endpoints.rpt``. FLW 980 gives the number of ends that miss. FLW 981 and
  982 belong to the metal revision cells.

A layout with no end under either margin sees none of this, and the port buffers,
legalisation and rerouting of touched nets are as they were. On the route of release 1.3 the
stage now reads::

    [INFO FLW-0980] ECO: endpoints that miss setup: 0.
    [INFO FLW-0980] ECO: endpoints that miss hold: 1.
    [INFO FLW-0983] scene       check    before     after cells  endpoint
    [INFO FLW-0984] func_fast   hold    -0.0012    0.0393     1  egr_data[56]
    [INFO FLW-0975] ECO: 1 cells added to the routed layout.
    [INFO FLW-0972] ECO: 1 new or resized cells, 2 nets routed again.

and the end's path::

         3    0.0143    0.0360    0.1400    0.9620 v u_egress.out_data[56]$_DFFE_PP_/Q (sg13g2_sdfrbp_1)
         1    0.0055    0.0187    0.0464    1.0084 v eco_hold43821/X (sg13g2_buf_1)
         1    0.0786    0.0532    0.0592    1.0676 v output3059/X (sg13g2_buf_4)
                                            0.0393   slack (MET)

The buffer stands at (523.20, 238.14) um beside ``output3059``, which keeps its dont_touch. The
router routed the 2 nets with no violation. Sign-off's slack group on a DEF of this layout
(``--only slack``) passed 36 of 36 items, with setup +0.053261 ns and hold +0.000196 ns.

Results
-------

Hold and setup are the ECO's own figures after its repair. In the fast scenes func and shift
read alike. The sign-off column is that of the slack group on the layout.

.. list-table::
   :header-rows: 1

   * - Stage on the 1.3 route
     - cells
     - nets routed again
     - router violations, first pass
     - hold, fast
     - hold, func_slow and shift_slow
     - setup, func_slow
     - sign-off hold
   * - none (before the ECO)
     - 0
     - 0
     - none
     - -0.0012 and +0.0002 ns
     - +0.110 and +0.158 ns
     - +0.053 ns
     - +0.0002 ns
   * - release 1.3's stage
     - 311
     - 540
     - 105
     - +0.060 ns
     - +0.210 ns
     - +0.053 ns
     - +0.0605 ns
   * - new stage
     - 1
     - 2
     - 0
     - +0.0002 ns
     - +0.131 and +0.158 ns
     - +0.053 ns
     - +0.0002 ns
   * - new stage, ``ECO_HOLD_MARGIN`` = 0.06
     - 145
     - 289
     - 51
     - +0.060 ns
     - +0.199 ns
     - +0.053 ns
     - not run

With a 60 ps margin the new stage reaches release 1.3's fast-corner hold with one cell at each
of 145 ends, against 311 cells at 230 ends.

We also ran the stage on three other inputs:

* With ``ECO_HOLD_MARGIN`` = -0.002 the route meets timing. The old and the new stage wrote the
  same ``5_4_eco.odb`` and ``5_4_eco.sdc`` byte for byte, and the logs differ by the two FLW 980
  lines.
* With ``ECO_SETUP_MARGIN`` = 0.06, four SRAM capture ends of ``u_descriptor_bank_2`` (0.053 to
  0.059 ns) miss. The timing repair found nothing to change, each gave an FLW 986 warning and a
  row with 0 cells, and the hold end was mended as above.
* A copy of the constraints asks ``egr_data[56]`` for 0.1 ns more hold than its setup can give.
  The buffer was taken out again, FLW 985 reported the miss of 0.1012 ns, and its row kept
  -0.1012 ns with 0 cells.

Not checked
-----------

* Fast-corner hold is now +0.2 ps at ``capture_mask[26]``, an end that never missed, where
  release 1.3's stage left +60 ps. Sign-off's bar is 0. A margin of the stage's own is
  ``ECO_HOLD_MARGIN``, which the configuration keeps at 0.
* The ECO still times output ports about 0.1 ns harder than sign-off (above).
* The stage ran in our sessions on copies, not through make. The final stage, the GDS and every
  sign-off group but slack were not run on the new layout.
* The series of delay cells and the larger delay cells were seen only in the 60 ps trial, which
  used ``sg13g2_dlygate4sd1_1`` at some ends, and no end there needed two cells.
* The typical corner is still not among the ECO's scenes.
