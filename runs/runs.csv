run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
pnr-01-grid,2026-12-25,0a75f7d,floorplan,,,,,,57082,3465488,scratch netlist of the SRAMs and ports; column straps must belong to the core grid
pnr-02-first-netlist,2026-12-25,0a75f7d,place,-1.129,-87.204,-0.608,,,,3889161,first synthesized netlist; SRAM capture paths among the worst
pnr-03-none,2026-12-25,0a75f7d+trial,place,-2.076,-145.993,-0.598,,,103031,3890914,fixed netlist; no fences
pnr-03-capture,2026-12-25,0a75f7d+trial,place,-1.795,-104.370,-0.604,865,,103961,3898819,fixed netlist; capture flops fenced at the SRAM pins
pnr-03-lanes,2026-12-25,0a75f7d+trial,place,-12.696,-1250.779,-0.630,,,104950,3911667,fixed netlist; capture and lane fences; lane fences dropped
pnr-03-timing-driven,2026-12-25,0a75f7d+trial,place,-0.766,-132.558,-0.641,,,105142,3896283,fixed netlist; capture fences with timing-driven placement
pnr-04-ties,2026-12-25,0a75f7d+trial,place,-0.750,-58.246,-0.605,,,103972,3903461,fixed netlist; outline sized with a tie cell a pin; not kept
pnr-05-mouths,2026-12-25,0a75f7d+trial,place,-1.970,-117.637,-0.577,1042,,104154,3899975,fixed netlist; soft blockages at the channel mouths
pnr-05-egress-raised,2026-12-25,0a75f7d+trial,place,-2.180,-124.650,-0.630,845,,104045,3899529,fixed netlist; mouths and the egress pair raised by a channel
pnr-06-placed,2026-12-25,5ed3b4c,place,-1.735,-99.866,-0.530,734,,103854,3897947,current netlist; flow as committed
synth-01-first,2026-12-25,814b608+rtl,synth,-1.048,-21.332,,,,85211,3418655,first synthesis at LANES=4 from the RTL before its first commit; slack by the synthesis estimate
synth-01-lanes2,2026-12-25,4798d75,synth,-0.112,-0.329,,,,52768,2895370,LANES=2 trial
synth-01-lanes3,2026-12-25,4798d75,synth,-2.086,-131.730,,,,70002,3163722,LANES=3 trial
synth-01-lanes4,2026-12-25,4798d75,synth,-1.403,-36.513,,,,85832,3421340,LANES=4 trial; nearest 105000 cells and kept
synth-02-equivalence,2026-12-25,d5261af,synth,-0.862,-13.799,,,,85771,3420548,netlist proved equal to the RTL with both resets named
synth-03-reset-bypass,2026-12-25,4798d75+trial,synth,,,,,,85887,3421673,crossing check on the netlist; the reset bypass as a kit mux passes where the ?: form fails
rtl-01-before,2026-12-25,bce5362,place,-1.889,-84.045,-0.584,,,85832,3894008,lane RTL before the rework; wirelength-driven placement; cells as synthesized
rtl-01-decode,2026-12-25,7881051,place,-0.894,-61.590,-0.522,,,86248,3934280,decode forms only the window selects; one rescale shift; worst lane path +0.29; cells as synthesized
rtl-02-range-egress,2026-12-25,9b37c32,place,-0.681,-64.919,-0.525,,,85667,3930314,range check a stage later; egress beat behind a clock gate; image_ready paths at -0.62; cells as synthesized
rtl-03-grant,2026-12-25,549f14d,place,-1.028,-65.656,-0.675,,,86057,3931812,request flag copies; grant picks the read side; lane +0.45 at seed 1 and -0.68 at seed 2; cells as synthesized
rtl-04-credit,2026-12-25,7c6bd72,place,-1.334,-60.385,-0.510,,,85897,3933583,credit and pipeline gate off image_ready and reset; lane 0.00 or better at three seeds; cells as synthesized
rtl-05-insert-end,2026-12-25,1848953,place,-1.394,-57.081,-0.589,,,85951,3935258,insert end bit registered; lane +0.40 or better at three seeds; cells as synthesized
rtl-06-lean-align,2026-12-25,1848953+trial,place,-1.493,-82.522,-0.570,,,84688,3900752,leaner window registers; lane -0.47 and -0.99; not kept; cells as synthesized
rtl-07-rescale-copies,2026-12-25,06ac26f,place,-0.887,-49.762,-0.553,,,85616,3920503,length compare in the align stage; two rescale amounts; range check -0.22 at seed 2; cells as synthesized
rtl-08-range-registers,2026-12-25,f59ca3e,place,-1.580,-57.415,-0.580,,,85730,3919870,range checks registered in the datapaths; read decision -0.55 at seed 3; cells as synthesized
rtl-09-walk,2026-12-25,2005f48,place,-1.043,-61.491,-0.635,,,85801,3927102,zero tests beside the walk start; credit from the read on the port; insert mask -0.43 at seed 1; cells as synthesized
rtl-10-insert-mask,2026-12-25,1c8ee20,place,-0.263,-45.773,-0.611,,,85953,3931065,insert end bit decoded; lane +0.03 or better at three seeds; WNS is a reset recovery; cells as synthesized
rtl-11-read-copy,2026-12-25,feb542e,place,-0.499,-44.348,-0.626,,,85991,3931776,lane copy of read_active; lane -0.16 at seed 2 on a crossbar path from u_cdc; cells as synthesized
rtl-12-main,2026-12-25,d7d7e0d,place,-0.263,-127.823,-0.629,,,102462,3875230,timing-driven placement with the old lane; lane +0.79 or better at three seeds; WNS at SRAM capture flops
rtl-12-merged,2026-12-25,4fc406c,place,-0.264,-128.476,-0.632,,,102754,3911498,timing-driven placement with the reworked lane; lane +0.91 or better at three seeds; WNS at SRAM capture flops
route-01-placement,2026-12-25,bce5362+trial,place,-0.242,-123.304,-0.683,,,,3891919,10:02 netlist; timed placement with 2343 shared tie cells and the reset tree; worst at SRAM capture flops
route-02-clock-tree,2026-12-25,bce5362+trial,cts,0.289,0.000,0.037,,,,,tree without a distance bound (2.1 ns for 4.6); SRAM leads 0.67 to 0.98 ns; 812 trunk nets on the trunk rule
route-03-first-route,2026-12-25,bce5362+trial,final,0.392,0.000,-0.026,218,0,,,10:52 netlist; sign-off timing: 8 hold misses at the fast corner and two scan outputs without a port buffer
route-04-overflow,2026-12-25,f8ae3db+trial,grt,,,,1,,,,image channel 112 um; mouths 30 um deep at every column gap; reserve 0.3 on Metal2 and Metal3
route-05-signoff-1120,2026-12-25,f8ae3db+trial,final,0.238,0.000,0.047,1,0,,,11:20 netlist; sign-off slack and electrical and clocks pass as routed; ECO changes nothing
route-05-signoff-1159,2026-12-25,d3a8f8e,final,0.482,0.000,0.015,4,0,105948,3956129,11:59 netlist; sign-off slack and clocks pass; 11 AHB inputs without a port buffer
route-05-eco,2026-12-25,d3a8f8e,eco,0.481,0.000,0.067,4,0,106510,3960242,ECO on the sign-off extraction: 11 port buffers back and 551 hold buffers; sign-off slack and electrical and clocks pass
signoff-01,2026-12-25,e48fd80,signoff,0.481,0.000,0.067,4,0,106497,2008911,whole sign-off of the route-05 layout after the ECO: every check passed but record (no row yet)
signoff-02,2026-12-25,6b0f340,signoff,0.481,0.000,0.067,4,,106497,2008911,whole sign-off of the frozen RTL (same DEF as signoff-01) with the lane's mutants drawn: every finished check passed; stopped in the kit's extra DRC rules
route-07-a,2026-12-25,11e1e7f+trial,route,,,,2,,,,image channel 136 um and mouths 15 um past the channel edges; first global route 0 and 2 after the repairs
route-07-b,2026-12-25,11e1e7f+trial,route,,,,4,,,,a and the pinless gap filled to at most 50%
route-07-c,2026-12-25,11e1e7f+trial,route,,,,10,0,,,a and the trunk nets held to Metal4 and Metal5; no trunk piece over 4 um off those layers
route-07-d,2026-12-25,11e1e7f+trial,final,,,,5,0,,,c with the routing table 25 um east and a full global route after the repairs; same DEF at 4 and 8 threads
route-07-f,2026-12-25,11e1e7f+trial,final,0.32,0.000,,1,0,,,d and the pinless gap filled to at most 60%; kept
route-07-g,2026-12-25,11e1e7f+trial,final,,,,4,0,,,f with the routing table in its old place
route-07-h,2026-12-25,11e1e7f+trial,final,0.11,0.000,,4,0,,,f and every SRAM's west edge on the 7.2 um gcell grid
route-07-i,2026-12-25,11e1e7f+trial,final,,,,9,0,,,h with placement seed 2
route-07-j,2026-12-25,11e1e7f+trial,final,,,,18,0,,,f with placement seed 2
route-07-final,2026-12-25,3e5b019,final,0.25,0.000,,1,0,,,committed flow; one track over at image bank 0's west corner
route-07-seed2,2026-12-25,3e5b019,route,,,,15,0,,,committed flow with placement seed 2; 15 edges at the inside corner under image bank 0
route-06-final,2026-12-25,3e5b019,final,,,,1,0,,,grade report: 903 trunk nets; 0.49 mm off Metal4 and Metal5 in 1317 pieces of pin access; 0 exceptions (14 under the touching rule)
route-08-eco,2026-12-25,3e5b019,eco,0.265,0.000,0.020,1,0,,,ECO in four scenes equals sign-off's slacks (eco-timing) and adds 0 cells; electrical passes before the ECO with every port buffered
mut-03-default,2026-12-25,8a33a3b,mutants,,,,,,,,default draw: all 26 of 30 (2 equivalent) and control 19 of 20 (2 equivalent); 98 caught; 2 9 12 94 proved by make proofs; 28 order only; coverage 99.82% lines and 99.20% branches; lane_ops_pct 94.1
mut-03-seed2,2026-12-25,8a33a3b,mutants,,,,,,,,seed 2: all 29 of 30 (2 equivalent) and control 19 of 20; 5 and 92 caught; 20 proved; 104 timing only
mut-03-seed3,2026-12-25,8a33a3b,mutants,,,,,,,,seed 3: all 29 of 30 and control 19 of 20 (1 set aside); 14 caught; 18 proved; 107 timing only
handoff-01,2026-12-25,bd7769a,handoff,0.482,0.000,0.015,,,,,hand-off set of a copy of the pre-ECO layout (DEF 96aff61f): standalone SDC equal to the repository's at every corner; 6 views within tolerance of the block; every bad input refused; GDS rule, IR figures and grade report fail on this copy
signoff-03,2026-12-25,cee69f0,signoff,0.265,0.000,0.020,1,0,,,whole run with --record on the final layout: 28 checks passed through ir, DRC main rules 0 markers; the run was killed for memory in LVS beside the extra-rule DRC, so nothing was recorded
record-04,2026-12-25,cee69f0,signoff,0.265,0.000,0.020,1,0,106449,2009321,size placement bench slack exceptions power routing goals with --record on the final layout; 14 figures written to runs/signoff.csv
drc-extra,2026-12-25,3e5b019,drc,,,,,0,,,the kit's main and extra DRC rules (862 rules) on the final GDS in 4094 s: 0 markers
release-1.0,2026-12-25,1a65f11,signoff,0.265,0.000,0.020,1,0,106449,2009321,make signoff from a clean checkout: SIGNOFF PASS with every own check passing in 1789 s; then --release SIGNOFF PASS in 1222 s
handoff-02-release,2026-12-25,1a65f11,handoff,0.265,0.000,0.020,,,,,make handoff on the release layout: 26 files; GDS equal to sign-off's; grade report with no exception; SDC exact; six views within tolerance; every bad input refused
ci-dry,2026-12-25,1a65f11,ci,,,,,,,,.ci/run on a clean clone with an empty HOME: exit 0 in 628 s
route-07-k1,2026-12-25,7e5e985+trial,route,,,,1,,,,placement density 0.58 and seed 2: 1 edge at the final global route
route-07-k2,2026-12-25,7e5e985+trial,route,,,,1,,,,placement density 0.52 and seed 2: 1 edge
route-07-k3,2026-12-25,7e5e985+trial,route,,,,6,,,,placement density 0.58 and seed 1: 6 edges; density left at 0.68
route-07-m1,2026-12-25,92d4e0b+trial,route,,,,1,,,,full global route allowed 100 iterations: stopped at 19 with 1 edge (seed 1)
route-07-m2,2026-12-25,92d4e0b+trial,route,,,,15,,,,full global route allowed 100 iterations: stopped at 26 with 15 edges (seed 2)
handoff-03,2026-12-25,46b21f1,handoff,0.265,0.000,0.020,,,,,make handoff on the release 1.0 layout with the views held to the block at every port (259 func and 257 shift) and the standalone SDC exact in the open timer; the equivalence check of the 1.0 netlist against the RTL with the metal revision field fails as it must
eco-01-place,2026-12-25,ee73cbf,place,-0.313,-126.959,-0.600,,,104262,2008000,first placement with 207 spare groups (1863 cells; 0.030 mm2) and the revision ties; logic cells 102399 of 1.978 mm2
eco-01-route,2026-12-25,ee73cbf,final,0.42,0.000,0.059,3,0,,,make final with spare groups before its ECO: overflow 3 tracks on 3 edges; 7.78 m; every register within 167 um of a group
screen-11,2026-12-25,37f2b26,signoff,,,,2,0,,,equiv rtl structure gatesim crossings constrained electrical on the first routed layout with spare cells: all 7 passed; no finding about spare or revision cells
closure-11,2026-12-25,ee73cbf,signoff,0.456,0.000,0.059,3,0,107568,2033204,whole sign-off with --record: 28 passed and antenna failed on one net (200.03 against 200); own checks passed; its figures were not kept
trial-ant,2026-12-25,a7690fd,final,,,,3,0,,,antenna repair with a 10% margin before and after detailed routing: 0 antenna nets in the open tool's check; 39 diodes
record-05,2026-12-25,7f4b4eb,signoff,0.456,0.000,0.059,3,0,,2033220,antenna size placement bench slack exceptions power routing goals with --record on the layout with the antenna margin (all 9 passed; 13 figures) and constrained with --record (timed_endpoints)
record-06,2026-12-25,f17e96c,signoff,0.277,0.000,0.044,3,0,,2033500,antenna size placement bench slack exceptions power routing goals with --record on the layout with the spare clocks chosen after placement: all 9 passed; 13 figures written; ECO added 0 cells
release-try,2026-12-25,9b88ddf,signoff,0.277,0.000,0.044,3,0,,,make signoff from a clean checkout: the ECO timing run and the whole run failed electrical (3 pins at up to 0.925 ns on a scan path into u_descriptor_bank_0.capture[5]); stopped in drc; the ECO now repairs design rules on sign-off's extraction
record-07,2026-12-25,9b88ddf+eco,signoff,0.277,0.000,0.044,3,0,,2033500,ECO with design-rule repair (1 slew miss: 2 buffers and 1 resize; 5 nets routed again); antenna size placement bench slack electrical exceptions power routing goals with --record: all 10 passed
release-1.1,2026-12-25,b578a6e,signoff,0.277,0.000,0.044,3,0,108345,2033478,make signoff from a clean checkout: SIGNOFF PASS with every own check passing in 1631 s (the ECO repaired one slew miss: 2 buffers and 1 resize); then --release SIGNOFF PASS in 1227 s; DEF 7587122a and GDS 45e3252a equal to the main build's
handoff-04-release,2026-12-25,b578a6e,handoff,0.277,0.000,0.044,,,,,make handoff on the release 1.1 layout: 26 files; GDS and DEF equal to sign-off's; views held to the block at 259 and 257 ports (0.068 ns most pessimistic); SDC exact in the open timer; every bad input refused; 161 of 273 pins moved within their windows against 1.0
ci-dry-11,2026-12-25,48f1a5e,ci,,,,3,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 594 s; the equivalence-final rule had been dropped and ran nothing (restored in dc295c0)
drc-extra-1.1,2026-12-25,b578a6e,drc,,,,,0,,,signoff drc with extra_rules = true on the release 1.1 GDS 45e3252a: 862 rules; 0 markers; 3741 s
ci-dry-12,2026-12-25,dc295c0,ci,,,,3,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 598 s with the equivalence of the routed netlist (EQUIVALENT)
eco-02-egress-idle,2026-12-26,593dc34,eco,0.277,0.000,0.044,3,0,108345,2033478,release 1.2 ECO on the 1.1 layout: 53 spare cells and 119 nets; first layout failed electrical (1.427 ns on 5 long OR-tree nets) then BUF4 on each; screening 8 of 8 and whole ECO sign-off SIGNOFF PASS (30 checks) with --record on the main build in 1361 s; 0 cells added removed moved or resized
release-1.2,2026-12-26,4a01562,signoff,0.277,0.000,0.044,3,0,108345,2033478,make signoff from a clean checkout: 1.1 rebuilt to DEF 7587122a and GDS 45e3252a and SIGNOFF PASS; ECO start held to those by checksum; 1.2 SIGNOFF PASS (31 checks) with every own check passing on both layouts in 2953 s; then --release of 1.2 SIGNOFF PASS in 1246 s; ECO DEF f8874f82 GDS b0e38324 equal to the main build's
handoff-05-release,2026-12-26,b111325,handoff,0.277,0.000,0.044,,,,,make handoff-eco on the release 1.2 layout: 26 files; GDS and DEF equal to sign-off's; views held to the block at 259 and 257 ports; SDC exact in the open timer; every bad input refused; pins identical to 1.1
ci-dry-13,2026-12-26,35ade2f,ci,,,,3,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 932 s, with the function checks of the base and the patched design, the ECO on CI's own layout, its netlist EQUIVALENT to the patched RTL and eco-checks-bad
drc-extra-1.2,2026-12-26,4a01562,drc,,,,,0,,,signoff drc with extra_rules = true on the release 1.2 GDS b0e38324: 862 rules; 0 markers; 3739 s
synth-04-release-1.2-proof,2026-12-26,f457821,equivalence,,,,,,86015,,make equivalence-1.2: synthesized netlist of rtl/ EQUIVALENT to release 1.2's patched RTL with base revision 0x03 and metal revision 0x00 in 10 s; make equivalence-1.2-bad NOT-EQUIVALENT in 258 s on one gate swapped
pnr-07-respin,2026-12-26,9d1cfb7,signoff,0.053,0.000,0.060,3,0,108851,2041915,release 1.3 layout on the main build: pins from release 1.2's table; hclk region; 215 spare groups (9 in the gap); spare gate 197.4/150.7 um after global placement (first run stopped at 315.8 um in the gap); hclk buf_8 beside the port and inv_16 first for latency within 50 ps of 1.2; ECO stage 311 hold buffers; whole sign-off with --record SIGNOFF PASS (29 checks); IR 0.519%/0.471%
handoff-06-release,2026-12-26,9d1cfb7,handoff,0.053,0.000,0.060,,,,,make handoff on the release 1.3 layout: 26 files; GDS DEF and netlist equal to sign-off's; views held to the block at 259 and 257 ports; SDC exact in the open timer; every bad input refused; drop-in against 1.2 PASS once 927 antenna figures of 215 pins and the IR drop of both rails are stated in the integration notes; pins outline supply pins SDC latency (hclk +42.8 ps at most) and port budgets pass unaided; handoff-dropin-bad stops at the gate area case's own accepted table
release-1.3,2026-12-26,9d1cfb7,signoff,0.053,0.000,0.060,3,0,108851,2041915,make signoff from a clean checkout: SIGNOFF PASS (30 checks with record 16/16) and every own check in 1730 s; DEF 8f3d2d10 GDS 8749026a netlist 511d382c equal to the main build's; then --release SIGNOFF PASS in 1345 s
ci-dry-14,2026-12-26,c4cb843,ci,,,,3,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 647 s with the function checks, the egress unit bench and its broken copies, the flow, the floorplan check with the pin table and its moved-pin case, the flow gate with the listed hold miss and EQUIVALENT; the run at b2087b6 had stopped at the flow gate on hold -0.001 ns
drc-extra-1.3,2026-12-26,9d1cfb7,drc,,,,,0,,,signoff drc with extra_rules = true on the release 1.3 GDS 8749026a: 862 rules; 0 markers; 3769 s
pnr-08-window-1.3,2026-12-26,092587b,signoff,,,,,,,,release 1.3 layout (DEF 8f3d2d10) measured again in the power window 107768.766-139144.434 ns: 184.98 mW (registers 90.93 tree 22.75 logic 21.42 SRAMs 49.21 lane gates 0.66); IR 0.513%; goal 147.98 mW
pnr-08-leaf-gates,2026-12-26,ebec8ce,signoff,-0.174,,-0.027,,,,,synthesis gates on load conditions plus hold conditions; gates pooled by enable and shared out over leaf clusters of 8 within 60 um (4764 gates); raised past their leaf drivers with 1181 copies; 180.85 mW; core_clk mean 3.004 ns at slow by sign-off; 152 clock pins over 150 ps at typical
pnr-08-gate-trees,2026-12-26,ebec8ce+trial,cts,,,,,,,,gates with trees of their own (32 within 150 um) balanced by the builder; 2315 gates; 161.13 mW; core_clk 2.448 ns at slow by the placement's estimate
pnr-08-fanout-5,2026-12-26,6881a31+trial,signoff,-0.433,,0.046,54,,,,leaf gates on a tree built at fanout 5; 393 of 4741 gates raised; 167.93 mW; latency 2.099/1.380/0.982 ns core_clk and 0.865/0.534/0.354 ns hclk by sign-off; 54 tracks over on 53 edges; SRAM clock lead lost
pnr-08-fanout-5-raised,2026-12-26,6881a31,signoff,-0.240,,-0.067,55,,,,every gate raised with 1211 leaf-sized copies; 177.43 mW; latency 2.063/1.407/1.035 ns core_clk (typical +61 ps fast +85 ps); 55 tracks over
pnr-08-no-gates,2026-12-26,7c54fd3,cts,,,,,,,,release 1.3 RTL with the new ID on release 1.3's flow: core_clk 2.219 ns at slow by the placement's estimate; with the hclk region joins 2.246 ns; lanes' gates shared out 2.422 ns; builder fanout 6 2.445 ns; fanout 5 2.678 ns
ci-dry-15,2026-12-26,b7e075b,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 772 s; function checks with the power window and its bad windows; flow; floorplan check with the hclk region item and its bad cases; early sign-off; flow gate 28 passed; routed netlist EQUIVALENT
ci-dry-16,2026-12-26,53289f8,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME after the goal rows joined signoff/pending: exit 0 in 766 s
pnr-09-root-chain,2026-12-26,21ff86f+chain,signoff,0.125,0.000,0.001,,,,,core_clk root chain at the strongest sizes (4 cells swapped): 2.114 ns by the placement's estimate (2.246 without); sign-off latency 2.102/1.372/0.969 ns core_clk and 0.872/0.541/0.361 ns hclk; slack and clocks pass; electrical 3 pins at up to 0.939 ns on one scan path before the ECO stage
record-14,2026-12-26,82f8200,signoff,0.125,0.000,0.001,7,0,,2052150,make final with the ECO stage on sign-off's extraction (20 buffers and 11 resizes for one slew miss) and the whole sign-off with --record on the main build: 28 passed and goals failed (power_mw 187.12 against 147.98; ir_drop_pct 0.239 against 0.132); own checks passed; latency 2.102/1.372/0.969 core_clk 0.871/0.540/0.361 hclk
route-09-none,2026-12-26,b0a5a52,grt,,,,7,,,,global routing of the release 1.4 layout: 4 tracks on 4 edges at the first route and 7 on 7 at the full route (release 1.3: 3 on 3 and 2 on 2)
route-09-iterations,2026-12-26,b0a5a52+trial,grt,,,,7,,,,full route with 100 iterations for 30: the router stopped of its own accord after 26 with the same 7 on 7
route-09-spots,2026-12-26,924c918+trial,grt,,,,2,,,,placement density capped in two boxes at the spots from the floorplan: 4 on 4 and 2 on 2; core_clk 2.171 ns by the estimate (a level deeper); latency out of the chip's 50 ps
route-09-padding,2026-12-26,924c918+trial,grt,,,,5,,,,cells in the two boxes padded by one site before the tree stage's last legalization: 7 on 7 and 5 on 5; core_clk 2.114 ns
ci-dry-17,2026-12-26,0414562,ci,0.125,,0.028,,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 648 s; function checks, power window and its bad windows, flow, floorplan check, early sign-off, flow gate 28 passed (hold +0.028 ns by the flow's extraction on the layout without the ECO stage), routed netlist EQUIVALENT
ir-whole-14,2026-12-26,0414562,signoff,,,,,,,,static IR drop of the release 1.4 layout over the whole workload run (configuration without the power window, --only ir): 0.2245% on VDD at clkbuf_leaf_36_hclk (1235.0, 2056.7) and 0.2147% on VSS; in the window 0.239% and 0.212%
power-whole-14,2026-12-26,0414562,signoff,,,,,,,,power of the release 1.4 layout over the whole workload run (make power-whole): 105.44 mW; in the window 187.12 mW
release-1.4,2026-12-26,0414562,signoff,0.125,0.000,0.001,7,0,,2052150,make signoff from a clean checkout: SIGNOFF OPEN (29 checks passed with record 16/16; goals open: power_mw 187.12 against 147.98 and ir_drop_pct 0.239 against 0.132) and every own check in 1805 s; DEF 42fed3f0 GDS 13fe146e netlist 3219136b equal to the main build's; then --release SIGNOFF FAIL on the goals alone in 1253 s
handoff-07-release,2026-12-26,0414562,handoff,,,,,,,,make handoff in the clean checkout of release 1.4: 27 files; handoff-dropin against release 1.3's set with the latency against release 1.2's failed on 712 antenna figures of 217 pins alone; stated by handoff-dropin-state; then drop-in: PASS (latency within 33.8 ps; 1194 port figures; drop below 1.3's); handoff-dropin-bad: every bad input fails its own item
ir-01-caps,2026-12-26,924c918+trial,signoff,,,,,,,,placement density at most 45% in the image channel between image banks 3 and 2 and at the top of the channel between the routing table and image bank 3: VDD 0.372% at the cap's edge and VSS 0.215% in the window; core_clk 2.173 ns at sign-off (slow); not in the release
ir-01-padding,2026-12-26,924c918+trial,signoff,,,,,,,,cells in the same two boxes padded by two sites before the tree stage's last legalization: VDD 0.239% (same cell) and VSS 0.204% in the window; core_clk 2.120 ns at sign-off (slow); not in the release
drc-extra-1.4,2026-12-26,0414562,drc,,,,,0,,,signoff drc with extra_rules = true on the release 1.4 GDS 13fe146e: 862 rules; 0 markers; 3816 s
ci-dry-18,2026-12-26,4fa1644,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME after the release 1.4 records: exit 0 in 666 s; flow gate 28 passed; routed netlist EQUIVALENT
ci-dry-19,2026-12-26,c187d86,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME at the landing of release 1.4: exit 0 in 610 s; flow gate 28 passed; routed netlist EQUIVALENT
budget-01-power-1.5,2026-12-26,0414562,power,,,,,,,,release 1.4's sign-off power in the window split by unit kind and clock tree level with the workload's load duties: 141.42 mW by sign-off's count (152.29 mW by the kit's tables) after the plan's means; clock pins weigh 57.37 of the registers' 90.21 mW in sign-off's figure; 1920 of each image bank's 2560 reads replaced by a forwarded merge (14.27 mW)
ir-02-trace-1.4,2026-12-26,3c24026,signoff,,,,,,,,static drop of release 1.4 traced per peak: the 42 ohm two-column via stack carries 89 to 99% (67.7 uA VDD image channel; 60.2 uA VSS and 55.9 uA VDD at the hclk channel top); four cut columns close the three peaks in sign-off (0.120% 0.111% 0.128%) but the block stays at 0.213% VDD and 0.202% VSS (37 VDD and 38 VSS stacks over 37.7 uA)
rtl-14-bank-insert-hold,2026-12-26,a5239bd,rtl,,,,,,,,hold conditions of the image bank and insert unit back in with proofs bank_hold and insert_hold; bench 10 of 10; mutants 26 of 30 and control 19 of 20; lines 99.825% branches 99.234%
rtl-15-lane-hold,2026-12-26,1ed71e4,rtl,,,,,,,,lane extract and insert stages byte selects and the lane's stage registers behind the pipeline gate load behind a valid item (706 bits a lane from 99.0% to 58.8% of the window's edges); proofs extract_hold insert_stages lane_hold crossbar_idle; mutants 26 of 30 and 19 of 20
rtl-16-dispatch-hold,2026-12-26,402bd0d,rtl,,,,,,,,dispatch fetch stages load behind their read (18 bits at 35.3%); proof dispatch_hold; mutants 26 of 30 and 19 of 20
rtl-17-route-hold,2026-12-26,009205d,rtl,,,,,,,,route key stages load only with a lookup (102 bits at 7.8%); proof route_hold; mutants 26 of 30 and 19 of 20
rtl-18-egress-hold,2026-12-26,74a4005,rtl,,,,,,,,egress write register and fetch stages load behind their item (80 bits at 35.3%); proof egress_hold; mutants 26 of 30 and 19 of 20
rtl-19-ingress-hold,2026-12-26,22e3032,rtl,,,,,,,,ingress beat and write data load behind a beat (128 bits at 35.3%); proof ingress_hold; 73 data bits still load on every edge with their reasons; mutants 26 of 30 and 19 of 20
pnr-10-trunk,2026-12-26,5c3bc64+trial,grt,0.415,,0.058,6,,,,designed core_clk trunk to 13 unit taps and 9 SRAM taps on release 1.4's RTL and placement: untrimmed 2.184 1.457 1.034 ns against 2.072 1.346 0.950 so the tree stage stops; trimmed to the fallback for the routing figures: overflow 4 on 4 first route and 6 on 6 full route; core_clk trunk 1063 nets 466.4 mm; slack by the global route estimate
route-10-notch-gap,2026-12-26,5c1e038,final,0.075,0,0.052,13,0,,,notch band of 7.3 um on Metal2 to Metal5 with GAP_DENSITY 0.6 on the main line's netlist with load conditions: first route 10 tracks over full route 13 (no band: 14 and 13; band and gap at 60: 31 and 25); nearest Metal2 to Metal5 shape 8.50 um from the notch (release 1.4: 0.335 um); GAP_DENSITY read as a percentage
rtl-20-pipe-fold,2026-12-26,45b23ff,rtl,,,,,,,,lanes' pipeline gate folded into the stage load conditions (no gate below a gate); proofs extract_hold insert_stages lane_hold with two new broken copies; bench 10 of 10; beats on release 1.3's cycles; mutants 26 of 30 and 19 of 20
rtl-21-bank-reads,2026-12-26,a4b5653,rtl,,,,,,,,image bank reads left out where the capture stage takes a forwarded word: enabled cycles 3840 to 1920 a bank in the window (reads 2560 to 640); proof bank_hold against release 1.4's bank with three broken copies; mutants 26 of 30 and 19 of 20
ci-dry-20,2026-12-26,59ff07d,ci,0.276,,0.022,1,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 1165 s; proofs four at a time; beats pass; flow gate 28 passed; routed netlist EQUIVALENT; core_clk 2.081 ns at slow by the placement's estimate on release 1.4's tree; overflow 2 on 2 first route and 1 on 1 full route
pnr-11-estimate,2026-12-26,4f8d4e7,signoff,0.142,,-0.266,3,0,,,the trunk trial of pnr-10 routed and timed by sign-off: core_clk 2.755 1.817 1.292 ns against 2.356 1.564 1.103 by the tree stage's estimate (+0.399 +0.253 +0.189); via resistance (2 ohm a cut in the kit's table against 20 in sign-off) and the slow corner's RC; taps 0.657 ns apart by sign-off's extraction; no ECO stage
pnr-12-leaf-gates,2026-12-26,8ea7d0f+trial,signoff,,,,5,0,,,first release 1.5 RTL with inferred gates and one leaf cell below each tap: 4814 gates at 3.2 registers each; overflow 3 on 3 and 5 on 5; core_clk trunk 696.5 mm; sign-off core_clk 2.490 1.673 1.210 ns; 187.00 mW in the window
pnr-13-gate-groups,2026-12-26,b1e1f00+trial,signoff,,,,,0,,,registers of one enable drawn into groups within 30 um at placement and gates split evenly: sign-off core_clk 2.331 1.557 ns; 172.77 mW in the window
pnr-14-folded-gate,2026-12-26,9c0c5b0+trial,signoff,,,,3,0,,,second release 1.5 RTL (pipeline gate folded): 3545 gates at 4.35 registers; overflow 5 on 5 and 3 on 3; core_clk trunk 545.1 mm; sign-off core_clk 2.400 1.603 1.151 ns; 163.58 mW in the window
pnr-15-lane-taps,2026-12-26,2cb4044+trial,signoff,0.087,,-0.043,6,0,,,two taps a lane and gates back at their registers' centre: untrimmed 2.008 1.336 0.942 ns by the estimate; sign-off core_clk 2.241 1.495 1.075 ns (169 149 125 ps over release 1.2's) and hclk 0.926 ns at slow (70 ps over); overflow 4 on 4 and 6 on 6; core_clk trunk 1180 nets 563.2 mm; 164.66 mW in the window; no ECO stage
ci-dry-21,2026-12-26,ffaafcc,ci,0.299,,0.028,3,0,,,.ci/run on a clean clone with an empty HOME after the clock rail step: exit 0 in 1206 s; proofs four at a time; beats pass; flow gate 28 passed; routed netlist EQUIVALENT; overflow 1 on 1 first route and 3 on 3 full route
power-01-main-1.5,2026-12-26,ffaafcc,signoff,,,,3,,,,sign-off power and ir in the window on the CI dry run layouts: 59ff07d 167.89 mW VDD 0.31% VSS 0.30%; ffaafcc (clock rail step) 169.13 mW VDD 0.23% VSS 0.15%; release 1.4 187.12 mW 0.239% 0.212%; the trace stops at the new VDD peak's rail piece with no via stack
ci-dry-22,2026-12-26,23f3a79,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME at the landing of the release 1.5 work: exit 0 in 1257 s; proofs four at a time; beats pass; flow gate 28 passed; routed netlist EQUIVALENT
ci-dry-23,2026-12-26,7ad775c,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME after ID 0x5347_0500: exit 0 in 1072 s; proofs four at a time; beats pass; flow gate 28 passed; routed netlist EQUIVALENT
release-1.5-candidate,2026-12-27,f772192,signoff,0.398,,0.048,3,0,,2166400,first make signoff of the main line in a clean clone: SIGNOFF FAIL on electrical (a clock rail split left clkbuf_4_0_0_core_clk with 10 loads and clkbuf_5_3_0_core_clk with 9) and record (release 1.4's figures); clock slew own check failed on 5 split parts without loads; core_clk 2.163 1.413 0.997 ns and hclk 0.811 0.502 0.340 ns by sign-off; DRC and LVS passed; 168.3 mW
pnr-16-root-delay,2026-12-27,136e45a,signoff,0.305,,0.059,2,0,,2149019,root delay at each clock's port set at three corners after the clock rail step with every setting legalized and measured and the delay scaled to sign-off's reading; core_clk rebalanced to 2.260 1.469 1.037 ns; sign-off reads core_clk 2.241 1.440 0.999 and hclk 0.863 0.540 0.365 ns; earlier trials read core_clk 2.207 (trim before the rail step) and 2.349 (unscaled)
record-15,2026-12-27,136e45a,signoff,0.305,0.000,0.059,2,0,,2149019,make final with the ECO stage on sign-off's extraction (1 buffer) and the whole sign-off with --record on the main build: SIGNOFF OPEN with 28 passed and goals open (power_mw 168.75 against 147.98; ir_drop_pct 0.225 against 0.132); own checks pass
release-1.5,2026-12-27,5c0ecf2,signoff,0.305,0.000,0.059,2,0,99141,2149019,make signoff from a clean checkout: SIGNOFF OPEN (29 checks passed with record 16/16; goals open: power_mw 168.75 against 147.98 and ir_drop_pct 0.225 against 0.132) and every own check in 2612 s; DEF 441a8779 GDS fc69c86a netlist f5e283b3 equal to the main build's
power-whole-15,2026-12-27,5c0ecf2,signoff,,,,,,,,power of the release 1.5 layout over the whole workload run (make power-whole on the main build of the same bytes): 102.94 mW; in the window 168.75 mW
handoff-08-release,2026-12-27,5c0ecf2,handoff,,,,,,,,make handoff in the clean checkout of release 1.5: 27 files in 1845 s; handoff-dropin against release 1.4's set with hclk's latency against release 1.2's and core_clk's against the rebalanced figures failed on 805 antenna figures of 230 pins alone (main build's set); stated by handoff-dropin-state; then drop-in: PASS in the clean checkout at b63ac27 (largest latency change 38.6 ps); handoff-dropin-bad exit 0 with the hclk copy from release 1.3's set
ci-dry-24,2026-12-27,81bef23,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME after the release 1.5 records: exit 0 in 1598 s beside the extra-rule DRC run; proofs four at a time; beats pass; tree-latency passes by 0.151 0.096 0.075 ns and its late-root copy fails; flow gate 28 passed; routed netlist EQUIVALENT
ci-dry-25,2026-12-27,6edda1d,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME after the release 1.5 documents: exit 0 in 1315 s beside the extra-rule DRC run; tree-latency passes and its late-root copy fails; flow gate 28 passed; routed netlist EQUIVALENT
drc-extra-1.5,2026-12-27,5c0ecf2,drc,,,,,0,,,signoff drc with extra_rules = true on the release 1.5 GDS fc69c86a: 862 rules; 0 markers; 3780 s (a first attempt beside --release and the hand-off was stopped by memory after 939 s)
ci-dry-26,2026-12-27,ea50706,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME after the extra-rule DRC record: exit 0 in 1428 s; tree-latency passes and its late-root copy fails; flow gate 28 passed; routed netlist EQUIVALENT; later commits change documents and records only
pnr-17-gate-trial,2026-12-27,3ce95c7,final,-0.516,,0.035,,,,,leaf gates under the builder's tree on release 1.5's RTL (CLOCK_ROOT_TOLERANCE=9): 3229 gates and 757 buf_1 leaves; signoff clocks slack power: 135.83 mW; core_clk 2.385 1.553 1.088 ns (about 0.061 0.026 0.020 ns of room under 2.260 1.469 1.037 untrimmed) so core_clk is rebalanced to 2.380 1.547 1.092; setup -0.516 on 256 SRAM capture endpoints whose branches hung on leaf nets
pnr-18-gated,2026-12-27,add68eb,final,0.353,,0.013,12,0,,2028500,first release 1.6 layout through make signoff: 27 checks pass; 135.48 mW; drop 0.139% VDD 0.173% VSS at hclk's leaf row (goal open); overflow 9 on 9 and 12 on 12 at the foot of image bank 2; core_clk 2.402 1.578 1.110 ns; hclk 0.878 0.539 0.354 ns
ci-dry-27,2026-12-27,f29c4fb,ci,,,,,0,,,.ci/run on a clean clone with an empty HOME: exit 2 in 1852 s; function checks pass (lock mutants bench coverage); tree-latency passes and its three bad copies fail; flow gate fails on setup -0.041 ns at descriptor bank 3's capture registers (SRAM branch 0.63 ns ahead against the 0.8 ns aim)
pnr-19-drop-2,2026-12-27,033f76b,signoff,-0.011,,,3,0,,,attempt 2 of release 1.6: hclk's rail step from 4 uW and the density cap at the foot of image bank 2; 134.52 mW; drop 0.134% VDD 0.136% VSS; core_clk -32 0 +8 ps and hclk +22 -2 -15 ps from the figures; overflow 2 on 2 and 3 on 3; setup before the ECO stage
pnr-19-drop-3,2026-12-27,a0f033d,signoff,0.055,,0.026,3,0,77233,2034031,attempt 3 (flow of 6f8baa8) built again: SIGNOFF FAIL on the drop (0.194% VDD at clkbuf_5_0_0_core_clk on a one-stack rail piece; 0.115% VSS) and the record; 134.25 mW; clock slew check 0.454 ns at the east end of clknet_4_0_0_core_clk; core_clk -145 -78 -54 ps and hclk -4 -32 -47 ps from the figures
ci-dry-29,2026-12-27,a0f033d,ci,,,,3,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 1358 s; tree-latency and its three bad copies; flow gate 28 passed; routed netlist EQUIVALENT
pnr-20-latency-4,2026-12-27,4d00ad0,signoff,,,,,,,,offsets measured again on attempt 3: sign-off's clocks read core_clk +8 +3 -8 ps and hclk -15 -40 -49 ps from the figures with one delay cell on each; whole sign-off stopped (attempt 3's tree)
pnr-20-latency-5,2026-12-27,f0036a9,signoff,-0.013,,0.032,,0,77233,2023535,no SRAM branch on tree nets over 0.20 ns of slew by the estimate: clock slew 0.409 ns and drop 0.156% VDD 0.145% VSS but setup -0.013 ns at descriptor bank 0's capture and 7 data pins over 0.9 ns behind ECO buffers; 134.39 mW
pnr-20-latency-6,2026-12-27,cd946ac,signoff,,,,,,,,hclk's root delay a wire alone (960 um): sign-off's clocks read hclk +13 -19 -34 ps and core_clk -2 0 -8 ps from the figures; tree stage of attempt 5
pnr-20-latency-8,2026-12-27,49fd104,signoff,0.114,,0.029,1,0,77233,2021033,offsets of attempt 4 and hclk's wire on attempt 3's SRAM branches: SIGNOFF FAIL on the drop (0.198% VDD 0.160% VSS) and the record; own checks pass with clock slew 0.425 ns; core_clk +10 +12 +1 ps and hclk +29 -10 -28 ps from the figures; 134.17 mW
ci-dry-30,2026-12-27,49fd104,ci,,,,1,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 1623 s; tree-latency by 0.284 0.158 0.105 ns with hclk +20 -17 -36 ps; flow gate 28 passed; overflow 2 on 2 and 1 on 1; routed netlist EQUIVALENT
power-whole-16,2026-12-27,5f06c4d,signoff,,,,,,,,power of the release 1.6 candidate layout over the whole workload run (make power-whole on the candidate build): 51.01 mW; in the window 134.17 mW
release-1.6,2026-12-27,81c815e,signoff,0.114,,0.029,1,0,77233,2021033,make signoff from a clean checkout: SIGNOFF PASS (29 checks; power 134.17 mW and drop 0.126% within the goals; record 16 of 16) and every own check in about 42 minutes; DEF b7356074 GDS 2440f77d netlist f02e8d7d equal to the candidate build's; signoff run --release on the same build: SIGNOFF PASS
rebuild-1.5,2026-12-27,5c0ecf2,signoff,0.305,,0.059,2,0,99141,2149019,make signoff and make handoff of release 1.5 in a clean checkout on this machine: DEF 441a8779 GDS fc69c86a netlist f5e283b3 as released; SIGNOFF OPEN with the two goals open as released; 27 files
handoff-09-release,2026-12-27,81c815e,handoff,,,,,,,,make handoff in the clean checkout of release 1.6: 27 files; drop-in against release 1.5's set with release 1.5's set also as the latency base (release 1.2's set not on this machine): PASS after 745 antenna figures of 222 pins were stated; largest latency change 19.3 ps; not the release's comparison
ci-dry-31,2026-12-27,5f06c4d,ci,,,,1,0,,,.ci/run on a clean clone with an empty HOME with the ECO stacks and the stack procedure in flow/stacks.tcl: exit 0 in 1479 s; tree-latency by 0.284 0.158 0.105 ns; flow gate 28 passed; routed netlist EQUIVALENT
ci-dry-32,2026-12-27,75de36a,ci,,,,1,0,,,.ci/run on a clean clone with an empty HOME at the release 1.6 documents: exit 0 in 1611 s beside the extra-rule DRC run; tree-latency and its three bad copies; flow gate 28 passed; routed netlist EQUIVALENT; later commits change documents and records only
drc-extra-1.6,2026-12-27,81c815e,drc,,,,,0,,,signoff drc with extra_rules = true on the release 1.6 GDS 2440f77d: 862 rules; 0 markers; 3549 s
ci-dry-33,2026-12-27,aa85f67,ci,,,,1,0,,,.ci/run on a clean clone with an empty HOME at the landing of the release 1.6 work: exit 0 in 1569 s; tree-latency and its three bad copies; flow gate 28 passed; routed netlist EQUIVALENT; the later commit adds this row only
rtl-22-reset-mends,2026-12-28,1eb96a8,function,,,,,,,,core_in_reset pair without reset and image bank stages on the synchronous reset: core_status fails on release 1.6's RTL and passes; bank_edges and the SRAM input check fail on release 1.6's banks and pass; mutants 25 of 30 on the first form (forward flags left asynchronous) and 26 of 30 with the forward flags on the edge (scratch clone)
pnr-22-leaf-a,2026-12-28,61dfb75,place,,,,,,77245,,global placement stopped at the spare gate: image bank 3's merge register drawn onto the macro 236.5 um from a spare group; groups across a macro now keep their places
pnr-22-leaf-b,2026-12-28,f1e69b9,route,0.146,,0.015,8,0,77245,,routed with no router violation; sign-off timing run: slack and electrical pass; clocks fail at 173.87 ps at the typical corner on one gate's 6 registers (capture_row[3] of image bank 2 thrown 127 um by the tree stage's legalization)
pnr-22-leaf,2026-12-28,3446985,final,0.167,,0.010,10,0,77245,2032090,the tree stage moves the register back beside its gate before routing; sign-off timing run passes slack, electrical and clocks; overflow 7 on 7 at the first route and 10 on 10 at the full route
signoff-05-candidate-1.7,2026-12-28,3446985,signoff,0.167,,0.010,10,0,77245,2032090,make signoff's steps in a clean clone with --record: SIGNOFF FAIL on the drop goal alone (0.164% VDD 0.159% VSS against 0.132%; one stack in the image channel at 92.35 uA); 27 checks and every own check pass; power 135.54 mW; hclk +62 ps at the slow corner against release 1.2's latency
ci-dry-35,2026-12-28,0a0bab6,ci,,,,10,0,,,.ci/run on a clean clone with an empty HOME at the release 1.7 candidate's flow and RTL: exit 0 in 3091 s on a machine that ran two hand-off builds beside it; proofs, SRAM input check and its bad copy, function checks with both mutant bars, the flow to the routed layout, flow gate and the routed netlist EQUIVALENT; later commits change documents, records and signoff/pending only
handoff-10-sets,2026-12-28,3446985,handoff,,,,,,,,sets of releases 1.2 (handoff-eco at b111325) 1.3 (make -k handoff at 9d1cfb7) 1.6 (81c815e) and the 1.7 candidate built again to their released layouts; release 1.6 against release 1.2's latency base: PASS, largest change 29.9 ps (hclk fast); the 1.7 candidate against release 1.6: FAIL on hclk latency (+62 ps slow) the drop and 672 antenna figures not yet stated
pnr-23-drop-latency-b,2026-12-28,4ca3f76,signoff,0.168,,0.037,10,0,77245,2031170,wider stacks in the ECO stage on the rails over 1.5 mV and hclk's offsets read again: drop 0.124% VDD 0.122% VSS (goal 0.132%); hclk root detour 120 um; SIGNOFF FAIL on electrical (a scan_en net at 1.043 ns that the ECO's timer read under case analysis) and on the drop goal's pending row
pnr-23-drop-latency,2026-12-28,4c111d4,signoff,0.165,,0.037,10,0,77245,2031170,the ECO stage repairs design rules with scan_en and test_mode free: SIGNOFF PASS with --record (28 checks and every own check); overflow 12 on 11 at the first route and 10 on 10 at the full route; run on the build of 4ca3f76 with the pending row removed (a70eb75)
ci-dry-36,2026-12-28,4ca3f76,ci,,,,10,0,,,.ci/run on a clean clone with an empty HOME: exit 0 in 4807 s of which about 31 min held stopped while a sign-off ran its mutants; later commits change the ECO stage (not run in CI) and the Makefile's sign-off arguments
ci-dry-37,2026-12-28,7ab177b,ci,,,,10,0,,,.ci/run on a clean clone with an empty HOME at release 1.7's documents: exit 0 in 3958 s beside the kit's extra DRC rules; proofs, SRAM input check and its bad copy, function checks with both mutant bars, the flow to the routed layout, flow gate and the routed netlist EQUIVALENT
ci-stop-37,2026-12-28,cce92d9,ci,,,,,,,,the project's CI at the landing of cce92d9: exit 2 after 1560 s; proof lane_hold on its stall copy stopped at its 1200 s limit (TIMEOUT) because sby took make's job slots and the base case waited behind the PDR engines; the other proofs and copies passed
proofs-38,2026-12-28,638f731,proofs,,,,,,,,make -j 4 proofs with each proof on two slots of its own and lane_hold's base case on Yices: 38 of 38 as they should in 12.5 min; longest lane_hold on the RTL 366 s and its stall copy 257 s (was 897 s in ci-dry-37)
power-1.7,2026-12-28,b30cfcc,power,,,,,,,,make power-breakdown on release-1.7's sign-off folder: 135.548 mW; clock network 29.31 registers 57.45 logic 18.48 SRAMs 29.09 other 1.21
trunk-1.7,2026-12-28,b30cfcc,grt,,,,,,,,make trunk-wire-grt on release-1.7's global route database: core_clk 754 trunk nets 456.8 mm; hclk 31 trunk nets 10.03 mm against the plan's 9 mm
ci-dry-38,2026-12-28,638f731,ci,,,,10,0,,,.ci/run on a clean clone with an empty HOME after the proofs' mend: exit 0 in 2471 s; 38 proofs and copies as they should with the longest 403 s (lane_hold on the RTL) and the stall copy 247 s; function checks with both mutant bars, the flow to the routed layout, flow gate 28 passed and the routed netlist EQUIVALENT; later commits change records, the README and the pending row's text
