run,id,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
1,place-first-synthesis,4e1bb94,3_place,-27.8,-99.0,-14.4,,,5797.7,first synthesis of the full RTL; repair buffers off the supply nets and macro row 18 nm above the core (place-first-synthesis.rst)
2,place-supplies-fixed,e7c1c8d+,3_place,-22.3,-228.6,-15.3,,,5825.9,global_connect after repair; macro row rounded down to the M4 pitch; outline frozen
3,cts-stock-tree,e7c1c8d+,5_1_global_route,-104.6,-1846.4,10.0,0,,6744.5,stock tree: pixel-clock insertion 555 to 688 ps and 204 delay buffers; stopped in check_antennas before detailed routing (cts-root-gate.rst)
4,cts-root-gate-free-buffer,996cd28+,4_cts,-28.4,-93.6,7.2,,,6949.3,free sinks behind one buffer beside the root gate; 5882 hold buffers; database not saved (cts-root-gate.rst)
5,cts-chains-by-clock-net,5bf6fb7+,4_cts,,,,,,,chains take one clock net at a time: 2881 hold buffers; insertion 443.6 to 579.3 ps; legalization failed on tree buffers over the macros
6,cts-balance-levels,5bf6fb7+,4_cts,,,,,,,-balance_levels gave the same insertion (443.6 to 579.3 ps); legalization failed again until its reach was set to 80 um
7,ci-dry-run,7d33898+,3_place,-1.7,-6.4,-15.4,,,6072.2,.ci/run in a fresh copy with an empty HOME: 24 checks passed in 1041 s
8,cts-legalized-after-tree,7d33898+,4_cts,-97.9,-489.6,9.9,,,6711.9,tree legalized at once with an 80 um reach; insertion 415.7 to 579.5 ps; worst setup at four clock-gate enables (cts-root-gate.rst)
9,ci-dry-run-checks,02eece4,3_place,-1.7,-6.4,-15.4,,,6072.2,.ci/run in a fresh copy with an empty HOME after coverage mutants and the four-state check joined CI: 28 checks passed in 1404 s; runs/layout_place.png drawn from its placed database
10,route-first-pass,c06d9bd+,5_route,,,,0,13098,6745.8,"detailed route pass 0 on the main build's tree: 13098 violations after 85 min,  mostly M2/M3; ended with the session (route-first-pass.rst)"
11,place-density-040,525df31+,5_1_global_route,-234.6,-2979.5,10.0,0,,6836.4,placement density 0.40 (four threads): logic spread west to east and every CI check passes at placement (-13.5 ps); after the tree -157.2 ps and at global route -234.6 ps (pixel insertion 474.6 to 624.7 ps); detailed route pass 0 at 60% had 4373 violations against 4546 at 0.62 so density is not their cause; density left at 0.62
12,route-windows,a320854+,5_route,,,,0,1570,,detailed route of two windows of this session's placement alone: logic 40 x 40 um 1570 violations after pass 0 then 204 and 114; macro channel 1049 to 1 in five passes; DRT-0120 named the 9732-pin scan enable net (route-scan-enable.rst)
13,cts-trials,a320854+,4_cts,,,,,,,seven tree trials on the same placement: sized SLVT gates and SLVT tree with the pin net unbuffered gave 278.8 to 405.0 ps (trial 6) against 415.7 to 579.5 ps stock (cts-slvt-gates.rst)
14,cts-slvt-flow,a320854+,4_cts,-27.3,-27.3,9.8,,,6992.9,make cts with sized SLVT gates on a placement with scan_en freed but chained: insertion 322.3 to 414.2 ps (spread 91.9); 3800 hold buffers
15,route-scan-enable-chains,a320854+,5_route,-30.0,-52.7,10.0,0,,7012.1,global route of run 14 then detailed route: pass 0 reached 30% in 6 min 26 s (2808 violations) at eight threads; stopped to rebuild the scan enable as a tree
16,cts-root-buffer-trial,a320854+,4_cts,-10.1,-17.5,9.6,,,,BUFx16f beside the root gate (not in the flow): insertion 331.3 to 440.3 ps (spread 108.9) as the builder padded the other branches (cts-slvt-gates.rst)
17,full-pass,4b6152c,7_finish,-26.8,-26.8,-10.9,0,0,6930.3,make finish from a clean build: placement -6.5 ps (scan-enable tree of 1092 BUFx4f); tree 318.7 to 436.8 ps (spread 118.1) with 379 hold buffers and -15.8 ps after repair; global route -5.6 ps without overflow; detailed route 0 violations after five passes in 2 h 17 min (route-full-pass.rst); metal-free ECO -26.8 ps setup and -10.9 ps hold on extracted parasitics; GDS and views written; cell area without fillers as at global route
18,ci-dry-run-tree,4b6152c,3_place,-6.5,-20.4,-15.4,,,6200.6,.ci/run in a fresh copy with an empty HOME at THREADS=4 SIGNOFF_CORES=3 (a route ran beside it): 28 passed in 1408 s; placement equal to the eight-thread build
19,signoff-run-1,2f0c213,signoff,-26.8,,-43.4,,70,6930.3,"whole signoff run on run 17's GDS, both modes: SIGNOFF FAIL with 19 checks passed; four nets open from the ECO's flavour swaps, constant outputs and unread inputs not yet listed, an unmatched shift-mode crossing entry, slack, clocks, ir and drc (signoff-first-runs.rst)"
20,signoff-run-2,d281bb9,signoff,-26.9,,-43.4,,70,6930.3,"whole signoff run after the ECO keeps the wires and the allow lists: routing, lvs, parasitics, structure and crossings pass; slack (setup -26.9 ps at one gate enable, hold -7.5 ps func and -43.4 ps shift), clocks (slew 142.2 ps at TT), ir (6.75%) and drc (70 M6.W.2) fail and are pending"
21,signoff-pending-check,36ea778,signoff,-26.9,,-43.4,,,,"signoff run --only slack,clocks with the new pending rows: both checks OPEN, so the rows match what run 20 failed"
22,ci-dry-run-signoff,d281bb9,3_place,-6.5,-20.4,-15.4,,,6200.6,.ci/run in a fresh copy with an empty HOME at THREADS=4 SIGNOFF_CORES=3 (with the new allow lists and crossing entries): 28 passed in 1345 s
23,bench-after-resync-fix,5ed4eda,signoff,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on the RTL with the parked-start fix: 5 passed; 11 bench runs, branch coverage 511 of 514, mutants 30 of 30 and 20 of 20 in control (no survivor); +test=resync failed on the frozen RTL before the fix"
24,ir-layer-analysis,285d24f,signoff,,,,,,,"sign-off's IR script of run 20 run again with one layer group at near zero resistance, VDD: worst 47.3 mV; without the mesh 30.1, M5 20.8, rails 33.0, V1-V4 35.6, M6 34.9, V5-V7 45.9, V8 46.9 mV (power-grid.rst)"
25,ir-grid-m7-wide,285d24f,signoff,,,,,,,"grid with 0.544 um M7 and M8/M9 at 5.4 um laid by pdngen on run 17's final database: VDD 1.10% at the old feed points, 1.05% (VSS 0.88%) at the bump grid; V6.M7.AUX.2 on every V6 cut (power-grid.rst)"
26,ir-grid-m7-narrow,285d24f,signoff,,,,,,,"adopted grid with 0.288 um M7 and bar cuts: VDD 1.09% at the bump grid; KLayout deck on the supply nets: no M6.W.2, no V6.M7.AUX.2, no class beyond the old grid's (power-grid.rst)"
27,cts-trial-control,285d24f,4_cts,,,,,,,"tree stage of the run 17 flow on run 17's placement: clk_pix insertion 318.7 to 436.8 ps, mean 357.3, spread 118.1 (cts-closure.rst)"
28,cts-trial-root-x5,285d24f,4_cts,,,,,,,"ICGx5 root gate, gates centred on their sinks, 20 um leaf clusters: 284.7 to 406.4 ps, mean 324.8, spread 121.6"
29,cts-trial-balance-levels,285d24f,4_cts,,,,,,,"run 28 with -balance_levels: unchanged, 284.7 to 406.4 ps"
30,cts-trial-clk-nets,285d24f,4_cts,,,,,,,"run 28 with trees only on root nets and gates of more than 24 flops: 132.3 to 363.2 ps, spread 231.0 (gated branches not balanced)"
31,cts-trial-unbuffer-small,285d24f,4_cts,,,,,,,"run 28, trees under gates of up to 24 flops removed after the tree: 259.7 to 406.4 ps, spread 146.6"
32,cts-trial-clone-unbuffer,285d24f,4_cts,,,,,,,"run 28 with gates over 32 flops cloned (216 clones) and trees under gates of up to 32 flops removed: 267.5 to 406.0 ps, spread 138.5"
33,cts-trial-clone,285d24f,4_cts,,,,,,,"run 28 with gates over 32 flops cloned: 291.0 to 406.0 ps, mean 346.6, spread 115.0"
34,cts-trial-wire-repair,285d24f,4_cts,,,,,,,"run 28 with repair_clock_nets at 30 um (145 buffers): 311.0 to 604.2 ps, spread 293.2"
35,cts-trial-no-dummy-loads,285d24f,4_cts,,,,,,,"run 28 with -dont_use_dummy_load (374 clkload buffers fewer): 277.7 to 387.7 ps, mean 321.7, spread 110.0"
36,cts-trial-control-counts,285d24f,4_cts,,,,,,,"run 28 again with tree-cell counts: 284.7 to 406.4 ps, 1109 clkbuf, 374 clkload, 121 delay buffers"
37,cts-trial-committed,59dbe65,4_cts,,,,,,,"the committed tree stage (run 35 and a free site beside each tree cell) on run 17's placement: 277.7 to 387.9 ps, mean 321.8, spread 110.2; legalization moved cells at most 34.7 um"
38,eco-trial,59dbe65,6_eco,-10.9,,5.0,,,,"ECO stage on run 17's routed database, four threads: setup -26.9 to -10.9 ps by 6 resizes, hold -54.3 to +5.0 ps with 112 buffers, 248 cells changed and 386 nets rerouted; pin access 15 min 41 s, then pass 0 over the whole die (612 violations at 30%); stopped with the machine, routed result not read (eco-trial.rst)"
39,route-runtime-analysis,59dbe65,5_route,,,,,,,"run 17's route read for the cost of each pin: clock-buffer pins about 25 times an ordinary pin, 2,071 clustered clock buffers a third of the sampled time, cost flat with density up to 75% (route-runtime.rst)"
40,release-build,bef78b5,6_eco,-12.0,-13.4,4.8,0,0,7388.5,"make signoff THREADS=10 in a fresh clone with an empty build folder, advanced to 999e9d3 before the ECO: route 2 h 58 min with 0 violations; the ECO buffered 20 far clock-sink groups (its timer -1.4 ps at _55249_/ENA) and stopped in its third routing pass with DRT-1231 after 1 h 40 min (release-build.rst)"
41,signoff-routed-release,f201830,signoff,-12.0,-13.4,0.9,,0,7388.5,"whole signoff run on run 40's routed database (finish on 5_route), both modes, -j 5: SIGNOFF FAIL, 21 passed; IR 1.14% VDD and 0.97% VSS, DRC and hold pass; open setup -12.0 ps, clock slew 163.5 ps at TT, port skew 52.4 ps, three slew pins, the unlisted reset resynchronizer and stale rows (release-build.rst)"
42,checks-routed-release,f201830,checks,,,,,,,"make checks and checks-bad on the same database and SPEF: scan flush and four-state pass; clk_pix 357.2 ps insertion and 116.1 ps skew (fail), clk_reg 200.4 and 23.5 ps, SLVT 3.4%, root enable +274.7 ps; power 22.60 mW, idle 4.5%, half rate 52.9%, static 9.6%, gated 99.5% (first power run timed out building its model under load, passed when run again); every bad input rejected"
43,views-routed-release,f201830,views,,,,,,,"make views, views-bad and picture on the same database: VIEWS PASS (48 items), Liberty against flat timing at most 2.7 ps (WC), 2.0 (TC), 1.6 (BC); the truncated LEF rejected; runs/layout_final.png"
44,signoff-routed-release-record,588b4a9,signoff,-12.0,-13.4,0.9,,0,7388.5,"whole signoff run with --record on run 41's GDS after the crossing entry and pending rows: SIGNOFF OPEN, 24 passed; open slack, clocks, electrical, each on a pending row; figures written to runs/signoff.csv (release-build.rst)"
45,eco-trial-skew,aa2a3c9,6_eco,8.8,0.0,5.7,,,7392.3,"the ECO's steps up to the reroute on run 40's routed database, four threads, with a unit error in the late-enable gate step's guards that let it buffer _55249_ (fixed in aa2a3c9): 20 far-sink buffers, one buffer ahead of the raw input registers' leaf (-41.0 to -23.4 ps from the mean), repair_design mended the one slew net, the gate buffer took _55249_/ENA from -1.4 to +17.2 ps, 2 hold buffers; clk_pix 247.2 to 345.1 ps, spread 97.9 (eco-closure.rst)"
46,eco-trial-balance,aa2a3c9,6_eco,-4.8,,6.7,,,,"as run 45 with the correct guards plus a leaf-balancing step (runs/eco-balance-trial.tcl): 114 buffers ahead of early leaves in three rounds moved the clk_pix spread only from 97.9 to 97.3 ps (98.0 without derates, 251.8 to 349.8) and cost setup (-4.8 ps at consume); the step was set aside (eco-closure.rst)"
47,release-eco-first,aa2a3c9,6_eco,-1.4,,,,,,"ECO stage of make signoff THREADS=10 on run 40's build: its hold guard of 40 ps skipped the gate _55249_ (18.9 ps of hold), leaving -1.4 ps; 95 cells changed and 2,252 nets to reroute (2,002 beside them); stopped by hand in its detailed route after 12 minutes to take the corrected guard (eco-closure.rst)"
48,release-eco-second,c31eba5,6_eco,,,,,,,"ECO stage of make signoff THREADS=10 on run 40's build: 20 far-sink buffers, 2 buffers ahead of the raw input registers' leaves (-41.0 and -39.1 to -23.4 and -20.9 ps from the mean), 1 slew buffer, 1 buffer ahead of _55249_ (enable -1.4 to +17.2 ps), 3 hold buffers; 95 cells changed, 2,279 nets rerouted with the 1 um neighbours; passes 0 and 1 ended at 4,817 and 1,358 violations, pass 2 stopped on DRT-1231 at u_prev_fifo.entries[26][6]/SI and u_white_line1.word[49]/SE after 1 h 56 min; the same-session retry recomputed the same pin access and was stopped by hand (eco-closure.rst)"
49,release-eco-third,63db1af,6_eco,,,,,,,"ECO stage (make eco THREADS=10) on run 40's build with the two cells of run 48's DRT-1231 stops listed: the same clock, slew and hold changes as run 48, 95 cells changed and 262 nets rerouted (10 on the listed cells); pass 0 ended with 1,688 violations about an hour in and pass 1 stood at 80% with 1,307, so the listed cells' nets routed in both passes; the machine was replaced before pass 2 and the build folder went with it, so no result (eco-closure.rst)"
50,release-build-second,2e3f2a3,6_eco,-12.0,,4.8,0,0,,"make signoff THREADS=14 SIGNOFF_CORES=14 in a fresh clone with an empty build folder on a new machine, advanced to 90f3886 during the route (only the ECO's list of DRT-1231 cells changed): synthesis 50 s, floorplan 27 s, grid 110 s, placement 310 s, tree 363 s (setup -9.9 ps, clk_pix 262.4 to 376.6 ps), global route 327 s (-26.2 ps), detailed route 10,060 s with 0 violations (setup -12.0 ps, hold +4.8 ps), all as run 40; the ECO made run 49's changes (95 cells, 262 nets with the 2 listed cells), passes 0 and 1 ended at 1,688 and 1,208 violations (43 and 37 min), pass 2 stopped on DRT-1231 at histogram[356]/SI and u_spatial.operand_q[16][7]/D after 6,255 s; the second attempt with four cells listed was still in its first pass at commit 5197184 and was stopped unfinished, so no ECO result and no sign-off of this build (eco-closure.rst)"
51,pin-access-probe,90f3886,5_route,,,,,,,"runs/pin-access-probe.tcl on run 50's routed database, two threads: the four DRT-1231 pins have the same preferred access points in the saved database and after a fresh pin_access (1,725 s); 3,138 of 168,715 signal pins have none, as many as the six macros have signal pins (the 20 printed were macro pins); so the stops are not a missing access point (eco-closure.rst)"
52,gcell-contact-probe,dc149f3,5_route,,,,,,,"runs/gcell-contact-probe.py on run 50's routed database: of 165,576 signal pins of standard cells, 31,683 have a vertex of their own net's wire inside the pin's box across a gcell line from the preferred access point, and 161 (157 nets) have such a vertex on a gcell line itself; all four pins at which the ECO stopped on DRT-1231 are among the 161; the same rule in Tcl (boundary_contacts in flow/eco.tcl) finds the same 161 pins in 7 s (eco-closure.rst)"
53,release-eco-fourth,dc149f3,6_eco,,,,,,,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 50's build folder (stages through the route unchanged): the ECO with the four listed cells (95 cells changed, 272 nets) was stopped by hand in pass 0 (70% with 1,008 violations after 23 min) to restart it with the gcell-line rule of run 52; no result"
54,release-eco-fifth,33d4b99,signoff,7.6,0.0,-12.5,0,0,7392.5,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 50's build folder (stages through the route unchanged), restarted with the gcell-line rule: the ECO made run 48's clock, slew, setup and hold changes (95 cells) and rerouted 423 nets (20 on the four listed cells, 151 at gcell-line contacts); pin access, passes 0 to 2 (1,891, 1,158 and 1,149 violations after 38, 37 and 20 min) and passes 3 to 6 (11, 4, 3, 0) ran without a DRT-1231 stop, 7,425 s in all; the stage took 7,664 s and read setup +7.6 ps and hold -11.1 ps; finish, views (VIEWS PASS) and the whole sign-off run in both modes: SIGNOFF FAIL, 24 passed, with setup, clock-pin slew, port-register skew and electrical met and four pending rows stale, hold -10.2 ps at SS and -12.5 ps at FF at s_raw_tlast to u_seq.raw_last_q, and the record moved; own checks: scan flush, four-state and power PASS, clk_pix insertion 372.4 ps and skew 121.0 ps missed (eco-closure.rst)"
55,signoff-record-eco,33d4b99,signoff,7.6,,-12.5,0,0,7392.5,"signoff run --record on run 54's GDS with the pending rows renewed (hold row added; setup, clock-pin slew, port-register skew and electrical rows removed), both modes, -j 14"
56,eco-hold-trial,533841a,6_eco,,,,,,,"runs/eco-hold-trial.tcl (commit 533841a; flow/eco_hold.tcl makes the same steps as a stage) on run 54's rerouted database with its SPEF, fourteen threads, output outside the build folder: hold -10.1 ps before repair, 7 hold buffers (13 cells changed) to +6.3 ps in the timer with setup +7.6 ps; 131 nets to reroute (110 at gcell-line contacts); pin access and passes 0 to 2 (963, 826 and 807 violations, about 38, 37 and 20 min) ran without a stop; pass 3 stood at 40% with 608 violations after 10 min when the run was stopped with the work, so no routed result"
57,held-reroute-trial,c08ec00,6_eco,7.6,,-10.1,,0,,"held-wire reroute trial on run 54's ECO database with the wires of 130 nets taken off (120 signal and 10 clock nets, seed 1, runs/held-reroute-trial.py): flow/reroute.py convert held 52,539 nets as special wiring (908,438 shapes) in 30 s; flow/reroute.tcl at four threads beside a fourteen-thread run: global route 3 s, pin access 10.5 min, passes 0 to 3 with 118, 3, 2 and 0 violations, 2,733 s of detailed routing (the session ended on a Tcl error after write_db, because its script was edited while it ran); splice copied all 130 wires with the same shapes; flow/eco_close.tcl on the result: setup +7.6 ps, hold -10.1 ps, as before the wires were taken off"
58,release-eco-held-first,c08ec00,6_eco,,,,,,,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 50's build folder (stages through the route unchanged) with the held-wire reroute: the ECO's edits as before (95 cells, 252 nets), then the scratch session stopped after its global route on STA-0564 (the router's command was passed to tee in braces, so its path was not substituted); fixed in f72e71b. Before this run an accidental make from another checkout with an absolute BUILD path reran synthesis to placement in that folder (the stamps hash the inputs' path names), and the four stamps were restored to their relative-path hashes, which the tree stage's stamp then matched"
59,release-eco-held,f72e71b,signoff,7.8,0.0,5.9,0,73,23675.6,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 50's build folder: ECO 95 cells, 252 nets rerouted with the rest held, passes 0 to 5 with 568, 34, 20, 6, 6 and 0 violations, detailed route 1,058 s, stage 1,572 s (run 54: 7,664 s), setup +7.8 ps, hold -11.9 ps; hold stage 10 buffers (19 cells), 30 nets, passes 10 and 0, detailed route 177 s, stage 628 s, setup +7.8 ps, hold +5.9 ps; finish; whole sign-off run in both modes: SIGNOFF FAIL, 25 passed, hold met at every corner (pending row stale), routing 44 corner-spacing markers (M2 8, M3 36) and drc 29 (M2.S.6 3, M3.S.6 26), each between a new and a held wire, which the router does not check against special wiring; own checks: scan flush, four-state, power (idle 4.6%, half rate 52.9%, static 9.6%, full 22.75 mW, estimates) and SLVT 3.5% pass, clk_pix insertion 391.6 ps and skew 140.4 ps missed, clk_reg 200.4/23.5 ps; bad-input runs all reject (eco-closure.rst, section 10)"
60,release-build-third,c08ec00,5_route,-26.2,-110.9,25.0,0,,,"make signoff THREADS=14 SIGNOFF_CORES=14 at nice 19 in a fresh clone with an empty build folder (advanced to f72e71b and 09ec9c5 during its route; only the ECO stages' inputs changed), beside runs 59 and 61: synthesis 54 s, floorplan 31 s, grid 135 s, placement 377 s, tree 645 s (setup -9.9 ps, hold -32.8 ps), global route 452 s (setup -26.2 ps), all as runs 40 and 50; the detailed route's pass 0 ended with 12,535 violations as in run 40; in pass 1 its make was stopped by a pkill whose pattern matched both build folders' make commands, and the orphaned route was then stopped too, so no routed result"
61,release-eco-rounds-first,09ec9c5,6_eco,,,,,,,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 50's build folder with the rounds: ECO 95 cells, round 1 routed 252 nets (passes 0 to 5, 0 violations, 1,127 s), the check read 12 tiles in 303 s: 582 markers, 52 naming a net of the round, among them single-net end-of-line and spacing markers on new clock nets that the router had cleared in its scratch session; 68 nets went to round 2, which was stopped to keep only markers between a round's net and a held net (7b7d268)"
62,release-eco-rounds,7b7d268,6_eco,,,,,,,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 50's build folder with rounds that keep only markers between a round's net and a held net: ECO 95 cells; round 1 252 nets (detailed route 1,247 s, check of 12 tiles 381 s, 44 corner-spacing markers, the same 44 that sign-off reported on run 59), round 2 66 nets (1,007 s, 358 s, 22), round 3 30 nets (929 s, 431 s, 32), round 4 35 nets (851 s, 382 s, 54); the stage failed after round 4 as written, so no database; the ECO went back to its whole-database reroute (eco-closure.rst, section 10)"
63,hold-round-trial,09ec9c5,6_eco_hold,,,,,0,,"flow/reroute.py tiles, flow/reroute_drc.tcl and one more round of flow/reroute.sh on a copy of run 59's hold-stage database (spliced, before its close), eight threads beside runs 59 and 61: the check of 4 tiles (160 s) found 205 markers, 4 of them corner-spacing markers between the stage's nets and held nets, the four that sign-off had reported; round 2 routed their 8 nets (detailed route 113 s, 0 violations) and its check of 3 tiles (188 s) found no marker on them; run before run 61"
64,whole-db-repair-trial,7b7d268,6_eco,,,,,,,"detailed_route on round 3's spliced ECO database of run 62, where no wire is special, eight threads at lower priority beside run 62: pin access 8 min 45 s, then pass 0 visited the whole die (10% after 4 min 37 s, 20% after about 15 min, 0 violations so far); stopped there to free the machine for run 65, so no result"
65,release-eco-whole-again,b8eb260,6_eco,,,,,,,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 50's build folder with the committed flow: the ECO's whole-database reroute as in run 54, then the held-wire hold stage with rounds, finish and sign-off; the machine stopped it about 25 minutes into the ECO's detailed route (pass 0 at 60%, 1,151 violations), so it has no result; run 67 repeated it"
66,obstruction-probe,7826d5e,6_eco_hold,,,,,,,"runs/obstruction-probe.tcl, one thread, on run 59's hold-stage scratch database: drt::check_drc in the 4 x 3 um box around the _04440_ and net6377 corner-spacing marker reported nothing, as before; after six routing obstructions were created with net6377's M2 and M3 special shapes in that box, it still reported nothing, while the spliced database, where net6377 is regular wiring, shows the marker (eco-closure.rst, section 11)"
67,release-eco-whole-3,e9b471a,7_final,7.6,,4.5,0,0,7393.0,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 50's build folder, as run 65 (stages through the route unchanged): the ECO made run 54's changes (95 cells; 252 changed nets and 151 gcell-line nets) and its whole-database reroute repeated run 54's passes (1,891, 1,158 and 1,149 violations after passes 0 to 2, 0 at the end) in 10,260 s, longer than run 54's 7,664 s since runs 68 to 72 shared the machine; hold stage 1,468 s (round 1: 21 nets, detailed route 336 s, markers on its nets in the check; round 2: 2 nets, none left); sign-off: hold met at every corner in both modes (+4.5 ps), setup +7.6 ps, routing, drc, lvs, ir and the other 27 checks passed, and the verdict was SIGNOFF FAIL only because the pending hold row had become stale; own checks: scan flush, four-state, SLVT 3.5%, clk_reg 201.0/24.0 ps and the four power targets pass (idle 4.6%, half rate 52.9%, static 9.6% of 22.744 mW, gated flops 99.5%, estimates), clk_pix 372.4 ps insertion and 121.0 ps skew miss as in run 54; every bad-input run failed as it must"
68,near-reroute-trial,a88ba32,6_eco,,,,,,,"flow/reroute.sh with near nets (runs/near-reroute-trial.py: run 62's round-4 spliced ECO database with the wires of round 1's 252 nets taken off; held nets within 1.0 um of those nets' global-route guides on any layer kept as regular wiring), four threads beside run 67: 2,834 guides, 22,771 near nets and 29,646 held; stopped at 10% of the detailed route's pass 0 (5 min 39 s) by hand, since its memory (15 GB and rising) threatened run 67's 26 GB route"
69,near-reroute-trial-2,a88ba32,6_eco,,,,,,,"as run 68 with round 2's 66 nets and a reach of 0.5 um: 1,080 guides, 15,265 near nets; pin access 14 min 8 s at four threads (55 CPU-minutes), pass 0 at 10% after 4 min 57 s with 7.9 GB; stopped by a memory watchdog when less than 5 GB were left beside run 67; an offline count on the same database gave 8,249 near nets even at 0.05 um on the guide's own layer, because guides cover whole gcells of dense logic"
70,grt-layer-trial,e9b471a,5_1_grt,0.1,0.0,25.0,0,,7386.9,"flow/grt.tcl of e9b471a with two lines added after its layer adjustment (set_global_routing_layer_adjustment M2 0.6, and M3 0.45; M4 to M7 keep 0.25), on run 50's 4_cts.odb, two threads: no overflow; demand on M2 90,272 (run 50: 141,483), M3 157,730 (183,649), M4 135,269 (92,486), M5 68,751 (45,961); wirelength 371,968 um (368,921); setup repair from -38.0 ps to +0.1 ps, total 0 (run 50: -26.2 and -110.9 ps after repair), 728 hold buffers (731)"
71,near-eco-flow,a88ba32,6_eco,,,,,,,"make signoff THREADS=14 SIGNOFF_CORES=14 at lower priority in a copy of run 50's build folder (stages through the route unchanged) with the near-net ECO reroute: same 95 cells and 252 nets as run 67; round 1 kept 18,961 near nets as regular wiring (80 more held for a gcell-line contact); pin access 6 min 50 s; pass 0 reached 80% after 31 min 41 s with 2,373 violations at 22.5 GB, about as slow as the whole-database pass 0 and with more violations; stopped at about 85% by the memory watchdog when run 67's sign-off started; no result"
72,grt-layer-route,e9b471a,5_route,,,,,,,"flow/route.tcl on run 70's global route, fourteen threads at lower priority beside runs 73 and 74: pin access 9 min 22 s; pass 0 left 1,906 violations at 30%, 3,749 at 60% and 4,972 at 80% (run 50: 2,567, 4,890 and 6,581), about a quarter fewer; stopped by the memory watchdog at about 85% of pass 0 (less than 3 GB left beside the sign-off and views sessions), so no full count and no routed database (route-runtime.rst, section 6)"
73,release-record,693fc95,7_final,7.6,,4.5,0,0,7393.0,"signoff run --record -j 14 on run 67's final database with the stale hold row removed from signoff/pending: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt, levels, faults and record not applicable; no locked limits beside the build folder), setup +7.6 ps, hold +4.5 ps, IR 1.14% and 0.97%, drc 0 on 94 of 468 windows; its last check ended 1,760 s in, beside runs 72 and 74; runs/signoff.csv renewed"
74,release-views,693fc95,7_final,,,,,,,"make views picture THREADS=14 in run 67's build folder: VIEWS PASS (GDS, LEF, Liberty at WC, TC and BC, netlists of both modes, SPEF, SDC of both modes and the model read back in fresh sessions); Liberty against flat timing at most 2.7 ps (WC), 2.0 ps (TC), 1.6 ps (BC), each at m_white_tdata[2]; layout picture of the final database (runs/layout_final.png)"
75,grt-layer-route-2,e9b471a,5_route,,,,,,,"run 72 again (flow/route.tcl on run 70's global route, fourteen threads at lower priority), beside CI for its first 20 minutes and alone after: pin access 5 min 10 s; pass 0 in 39 min 42 s (7.0 CPU-hours; run 50: 33 min, 6.6 CPU-hours) to 10,073 violations (run 50: 12,535): 5,504 on M2 (7,360), 2,548 on M3 (3,314), 1,347 on M4 (1,279); progress reports the same as run 72's; pass 1 alone on the machine in 46 min 17 s (8.5 CPU-hours; run 50: 52 min 31 s, 9.9 CPU-hours) to 1,042 violations (1,326); pass 2 and later running at this commit, and stopped with the session, so no routed database"
76,grt-eco-steps-trial,1e8575f,5_1_grt,0.1,0.0,25.0,0,,7434.2,"flow/grt.tcl of 1e8575f on run 50's 4_cts.odb, fourteen threads, output outside the build folder: global route with M2 0.6 and M3 0.45 (no overflow, as run 70), setup -38.0 ps and hold -49.9 ps before repair; the ECO's clock steps ahead of the detailed route added the same 20 far-sink buffers as runs 48 and 54, no buffer ahead of early port registers (on global-route parasitics none arrived 30 ps before the mean) and, after the setup repair, buffers ahead of 9 late-enabled gates (3 gates left with +1.5 to +4.8 ps, their registers' own slack); 1,320 hold buffers (run 50: 731) to setup +0.1 ps and hold +25.0 ps (the margin); 51,671 cells; two earlier attempts stopped on a floating-point exception in the detailed placer's pointOffMacro inside insert_buffer, mended by a detailed placement first"
77,release-build-fourth,1e8575f,6_eco,17.5,0.0,-3.0,0,,23675.6,"make signoff THREADS=14 SIGNOFF_CORES=14 in a fresh clone of 1e8575f with an empty build folder: synthesis to clock tree as run 50 (same figures), global route 629 s as run 76 (setup +0.1 ps, hold +25.0 ps), detailed route stage 7,796 s (run 50: 10,060 s), router 2 h 3 min 36 s with 9,861, 1,010, 446, 10 and 0 violations after passes 0 to 4 (pass 0 32 min, pass 1 54 min, pass 2 23 min, pass 3 12 min), peak 25.9 GB; routed setup +17.5 ps and hold -3.0 ps (run 50: -12.0 and +4.8); the ECO on the routed database added 9 far-sink buffers, 2 buffers ahead of the raw input registers' leaves (-31.9 and -31.5 ps to -14.3 and -13.3 ps from the mean), no gate buffer, 1 slew repair and 1 hold buffer (27 cells, 39 nets); held-wire round 1 routed clean in 481 s and its check flagged 21 nets (20 corner-spacing markers); round 2 left 4 violations between net2582 and the held net3172 after 1,329 s, and the stage stopped on them as written, so no ECO database and no sign-off (commit c8276a5 flags such nets for the next round instead)"
78,eco-edit-trial,1e8575f,6_eco,-12.0,,4.8,,,,"flow/eco.tcl of 1e8575f (edits only, no reroute) on run 50's routed database with its SPEF, one thread, output outside the build folder: the same changes as runs 48, 54 and 67 (20 far-sink buffers, 2 buffers ahead of the raw input registers' leaves, 1 ahead of _55249_, 3 hold buffers; 95 cells, 252 nets listed for the held-wire reroute); a check that the new stage's edit runs and writes its database and list, not a result for the flow, since run 50's route has none of the clock steps that flow/grt.tcl now takes"
79,release-build-fourth-resume,c8276a5,5_1_grt,,,,,,,"make signoff THREADS=14 SIGNOFF_CORES=14 in run 77's build folder after pulling c8276a5, to rerun the ECO with the new rounds; the global-route stage ran again, since flow/eco_procs.tcl, which c8276a5 changed, is among its inputs, and it was stopped by hand after 3 minutes; no result"
80,release-build-fifth,21460cf,6_eco,17.5,0.0,-3.0,0,,23675.6,"make signoff THREADS=14 SIGNOFF_CORES=14 in a fresh clone of 21460cf with an empty build folder, on a host about 2.7 times as fast as run 77's: synthesis to global route as run 77 (51,671 cells, 9 gate and 1,320 hold buffers) in 657 s; route stage 2,856 s, router 44 min 36 s (7.2 CPU-hours, peak 25.3 GB) with 9,861, 1,010, 446, 10 and 0 violations after passes 0 to 4 (passes 11 min 11 s, 16 min 29 s, 9 min 34 s, 5 min 47 s, 1 min 26 s), 286,866 um of wire, setup +17.5 ps and hold -3.0 ps as run 77; the ECO made run 77's 27 cells and 39 nets; held-wire rounds of 39, 21, 17 and 37 nets: round 1 routed clean and its check flagged 21 nets, round 2 left scratch-router violations on net2582 and net3172 (both flagged, c8276a5) and 16 flagged, round 3 routed clean and 37 flagged (30 corner-spacing markers), round 4 routed clean and its check was killed for lack of memory because two probe sessions (runs/corner-spacing-probe.tcl) ran beside it, so the stage failed; the probe found no corner-spacing marker on round 3's scratch database where the spliced database had 30 (eco-closure.rst, section 15)"
81,release-build-fifth-eco,70abeba,7_finish,13.9,0.0,5.3,0,0,,"make signoff THREADS=14 SIGNOFF_CORES=14 continuing run 80's build folder after pulling 70abeba: stamps through the route unchanged (no input of those stages changed since 21460cf), ECO stage 3,737 s: the same edit as run 80 with a 15 ps hold margin (41 cells, 61 nets), then the whole die routed again (flow/reroute_whole.tcl: global route 10 s, detailed route 3,478 s, 9,734, 979, 514, 9, 1, 1 and 0 violations after passes 0 to 6, peak 26.2 GB), setup +13.9 ps and hold -6.1 ps on its extraction; hold stage 255 s: 2 hold buffers, 6 nets routed with the rest held in one round, hold +5.3 ps; finish 263 s; the sign-off run ended SIGNOFF FAIL on clocks alone (port_skew/func/SS/clk_pix 55.6 ps against 46.3 ps at s_prev_tready, which sat behind two split buffers in series), 27 checks passed, record within 2%; own checks: scan flush of all eight chains passed, SLVT 3.4%, root gate enable +280.6 ps, clk_pix insertion 381.4 ps and skew 129.6 ps (pending), clk_reg 199.4 and 22.1 ps; the power check was stopped by hand when commit fc80db3 made the database stale"
82,release-build-fifth-hold,fc80db3,7_finish,14.2,0.0,6.4,0,0,7435.1,"make signoff THREADS=14 SIGNOFF_CORES=14 continuing the same build folder after pulling fc80db3: stamps through the ECO unchanged; hold stage 524 s: 9 split clock buffers in series removed (each ECO far-sink buffer sat ahead of a global-route split buffer at the same spot), no hold buffer, the 9 clock nets routed with the rest held in three rounds (9, 4, 2 nets), setup +13.8 ps and hold +7.2 ps in the flow's timer; finish 263 s; the whole sign-off run SIGNOFF PASS (28 passed; lock, frozen, antenna, rebuilt, levels, faults not applicable): setup +14.2 ps (func SS), hold +6.5 ps (func FF) and +6.4 ps (shift FF), clock-pin slew 50.2 ps at TT, clk_pix port skew 36.0 ps at SS, IR 1.13% VDD and 0.95% VSS, 0 drc, 0 router violations, LVS pass, 51,683 cells, 287,399 um of wire, record within 2%; own checks: scan flush of all eight chains, four-state check, SLVT 3.4%, root gate enable +280.6 ps, clk_reg 199.4 and 22.1 ps, power 22.74 mW full load, idle 4.7%, half rate 52.9%, static spatial 9.6%, gated 99.5% (estimates but the gated share), and the four bad-input runs rejected as they must; clk_pix insertion 364.9 ps and skew 113.1 ps missed (pending), so make exited 2"
83,release-run-first,fca0631,signoff,14.2,,6.4,,0,,"signoff run signoff/blanding_tnr.toml --release -j 8 from the main checkout on run 82's build: SIGNOFF PASS, release bars applied, 29 checks passed (lock compared), frozen, antenna, rebuilt, levels and faults not applicable, 16 min 36 s; while it ran, a make views THREADS=4 in the build's clone re-ran synthesis (the stamps include the thread count; its netlist had the same sha256 as the sign-off input) and began the floorplan stage before it was stopped, and a pkill of yosys processes was issued beside the run, so the release run was repeated as run 85; the stamps were restored with make floorplan THREADS=14 (synthesis and floorplan again, every later stage unchanged)"
84,release-views,fc80db3,views,,,,,,,"make views, views-bad and picture THREADS=14 on run 82's database: VIEWS PASS with 49 items in fresh sessions (LEF, Liberty at WC, TC and BC, netlist and SDC of both modes, SPEF, GDS in KLayout with 145,075 placements equal to the DEF's components, the model's cases); the block's Liberty differs from flat timing by at most 2.9 ps at WC, 2.1 at TC and 1.7 at BC, all on m_white_tdata[2] clock to output; the truncated LEF was rejected (FAIL lef_read with ODB-0292); runs/layout_final.png redrawn"
85,release-run,fca0631,signoff,14.2,,6.4,,0,,"signoff run signoff/blanding_tnr.toml --release -j 6 from the main checkout on run 82's build, undisturbed, beside a local .ci/run with an empty HOME in a fresh clone (passed in 9 min 45 s): SIGNOFF PASS under the release bars, 29 checks passed (lock compared against the locked limits), frozen, antenna, rebuilt, levels and faults not applicable, 22 min 4 s; the same figures as run 82"
86,release-build-clean,e3fb394,7_finish,14.2,0.0,6.4,0,0,7435.1,"make signoff THREADS=14 SIGNOFF_CORES=14 in a fresh clone of e3fb394 (flow and design of fc80db3) with an empty build folder, one uninterrupted invocation, 10,240 s wall (2 h 50 min 40 s, peak 26.7 GB) on a host about a fifth slower than run 80's: synthesis 24 s, floorplan 14 s, grid 71 s, placement 152 s, clock tree 210 s, global route 260 s (51,671 cells, no overflow), route stage 3,464 s (router 54 min 14 s, 9,861, 1,010, 446, 10 and 0 violations after passes 0 to 4, peak 25.3 GB), ECO 3,658 s (61 nets changed, whole-die reroute 54 min 40 s to 0 violations, peak 26.1 GB), hold stage 590 s (9 nets in three rounds of 9, 4 and 2; setup +13.8 ps, hold +7.2 ps in the flow's timer), finish 317 s; the netlist and the databases of the clock tree, global route, route, ECO and finish stages are byte-identical to run 80 to 82's, the SPEF differs only in its date line and the GDS only in the time stamps of 149 library and structure records, and the Liberty, LEF, netlist and SDC views of the finish stage are byte-identical; the whole sign-off run SIGNOFF PASS (28 passed; lock, frozen, antenna, rebuilt, levels, faults not applicable) with every figure of report.json but the RTL simulation time equal to run 82's (setup +14.2 ps func SS, hold +6.5 ps func FF and +6.4 ps shift FF, clock-pin slew 50.2 ps, clk_pix port skew 36.0 ps, IR 1.13% and 0.95%, 0 drc, LVS pass, record within 2%) and only the check times longer; own checks as run 82: scan flush of all eight chains, four-state check, SLVT 3.4%, root gate enable +280.6 ps, clk_reg 199.4 and 22.1 ps, power 22.74 mW, idle 4.7%, half rate 52.9%, static spatial 9.6%, gated 99.5%, the four bad-input runs rejected; clk_pix insertion 364.9 ps and skew 113.1 ps missed (pending), so make exited 2"
87,release-run-clean,e3fb394,signoff,14.2,,6.4,,0,,"signoff run signoff/blanding_tnr.toml --release --out build/signoff/release from the main checkout (build linked to run 86's folder), undisturbed: SIGNOFF PASS under the release bars, 29 checks passed (lock compared against the locked limits), frozen, antenna, rebuilt, levels and faults not applicable, 772 s; every item of report.json equal to run 85's but the check times, the RTL simulation time, the build path in two texts and the GDS's sha256 (time stamps only, run 86)"
88,release-views-clean,e3fb394,views,,,,,,,"make views, views-bad and picture THREADS=14 in run 86's clone on its database (every stage's stamp unchanged), 377 s in all: VIEWS PASS with 48 items passed in fresh sessions (11 views present; LEF, Liberty at WC, TC and BC, netlist and SDC of both modes, SPEF, GDS in KLayout with 145,075 placements equal to the DEF's components, the model's cases, 388 Liberty arcs timed flat at each corner); the block's Liberty differs from flat timing by at most 2.9 ps at WC, 2.1 at TC and 1.7 at BC, all on m_white_tdata[2] clock to output, as run 84; views-bad rejected the truncated LEF (FAIL lef_read with ODB-0292, FAIL lef_macro); make picture redrew runs/layout_final.png byte for byte; run 84's record gave 49 items, where its log has 48 PASS lines as this run's"
89,clock-diagnosis,3b12400,diagnosis,,,,,,,"scripts/clock_diagnosis.tcl on run 86's clock-tree (placement parasitics), global-route (a new global route with the flow's layers) and final (SPEF) databases, SS views only, derates cleared: clk_pix least, mean and greatest 266.2, 319.8 and 380.0 ps after the tree, 273.0, 332.7 and 395.8 ps at global route, 251.7, 297.9 and 364.9 ps final (spread 113.9, 122.7 and 113.1 ps); 7 to 15 cells from the pin to a sink; earliest u_regs.errors_pending[2] behind four delay buffers, the free tree and a gate with a tree of its own, latest u_raw_lines.gather_access_q behind seven delay buffers in a row and a far-sink buffer of the global-route stage (runs/clock-structure.rst, runs/clock-diagnosis.txt)"
90,clock-attempt-1,3b12400,5_1_grt,-0.3,-0.3,20.0,0,,7539.2,"clock-tree and global-route stages at four threads on run 86's placed database with 3b12400's flow less steps 4 to 6 of clock-structure.rst section 3 and the limit on late-enable buffers (gates cloned to groups of 16 flops within 20 um, matched stages, the builder on the three root nets, three root stages on the free clock); after the tree 210.9 to 305.1 ps (spread 94.2), 1,522 hold buffers; global route 217.8 to 320.2 ps (spread 102.5), 53,389 cells, no overflow"
91,clock-attempt-2,3b12400,5_1_grt,0.6,0.0,23.3,0,,7460.4,"as run 90 with leaf buffers for lone sinks (5), the macro gates a stage up, four root stages, the 35 ps limit on late-enable buffers and hold repair allowed 40% buffers (two earlier runs stopped in the tree stage's hold repair at the default limit, 8,429 buffers, white line macro write data -38.9 ps at FF); after the tree 234.2 to 303.6 ps (spread 69.4); global route 239.6 to 317.0 ps (spread 77.4), 52,307 cells, no overflow"
92,clock-attempt-3,3b12400,5_1_grt,0.4,0.0,25.0,0,,7457.1,"3b12400's flow: run 91 with the seven leaf buffers slower than 50 ps resized to BUFx12; after the tree 234.2 to 297.9 ps (spread 63.7); global route 241.1 to 310.4 ps (spread 69.3), 52,255 cells, no overflow; scripts/physical.tcl in global-route mode: clk_pix 310.4 and 69.3 ps, clk_reg 143.3 and 26.1 ps, SLVT 2.4%, root gate enable +297.5 ps; clock-pin slew at TT 39.4 ps at worst; port registers -26.1 to +18.1 ps from the mean; taken to the release build"
93,hold-fallback,3b12400,6_eco_hold,10.7,0.0,-3.7,,0,23675.6,"the hold stage's reroute (flow/reroute.sh 6_eco_hold, unchanged, THREADS=8) on a scratch copy of run 86's hold-stage edit with four shorts planted by runs/fallback-plant.tcl: one short on the round's nets in each of rounds 1 to 4, then the whole-die fallback (53,258 nets unrouted; 9,698, 896, 466, 7, 5, 5 and 0 violations after seven passes, 5,229 s, peak 24.6 GB) and the closing step; make exited 0 with hold at -3.7 ps in the stage's report, because the stage's hold repair used the old wiring's parasitics and nothing checks hold after the fallback (eco-closure.rst, section 17)"
94,release-build-1.1-first,3b12400,7_finish,15.7,0.0,11.1,0,0,7458.7,"make signoff THREADS=14 SIGNOFF_CORES=14 in a fresh clone of 3b12400 with an empty build folder, 6,507 s with the route stage paused 764 s while run 93's route held 24 GB: synthesis 25 s, floorplan 16 s, grid 76 s, placement 267 s, clock tree 234 s (figures as run 92), global route 255 s, route stage 2,112 s (10,025, 1,029, 419, 9, 1, 1 and 0 violations; setup +14.7 ps, hold +9.3 ps; clk_pix 282.1 ps and 77.3 ps on its SPEF), ECO 1,729 s (no clock buffer, 44 cells, whole-die reroute to 0 violations; clk_pix 277.3 and 68.0 ps), hold stage 178 s (nothing to repair), finish 282 s; sign-off run SIGNOFF FAIL with 26 passed: electrical (7 enable pins of _55270_ and its clones at 321.9 ps against 320 ps at SS) and record (power 34.195 mW against 36.625 recorded, timed endpoints 42,982 against 41,650); own checks all pass: clk_pix 277.3 ps insertion and 68.0 ps skew, clk_reg 136.3 and 29.3 ps, SLVT 2.4%, root gate +368.1 ps, scan flush of all eight chains, four-state check, power 20.20 mW full load, idle 5.4%, half rate 53.6%, static spatial 12.4%, gated 99.5%, bad-input runs rejected; make exited 2; the slew margin of b85b348 answers the electrical miss, and signoff run --only power,constrained,placement,routing,slack --record on this build renewed runs/signoff.csv"
95,release-build-1.1,b85b348,7_finish,17.0,0.0,10.7,0,0,7461.1,"make signoff THREADS=14 SIGNOFF_CORES=14 in a fresh clone of b85b348 with an empty build folder, one uninterrupted invocation, 5,178 s (1 h 26 min 18 s); the clone was fast-forwarded to bc04b3e while its global-route and route stages ran, which changed only runs/runs.csv, runs/signoff.csv and signoff/pending, none of them a stage input: synthesis 25 s, floorplan 14 s, grid 70 s, placement 241 s, clock tree 249 s (934 gates from 268, 40 matched stages, 5 leaf buffers, 7 leaves resized, 6 macro gates a stage up, 4 root stages), global route 284 s (slew repair to 10% below the limit on 23 nets with 57 buffers, 1 far-sink buffer, 52,254 cells, no overflow), route stage 1,129 s (9,417, 1,040, 392, 6, 1, 1 and 0 violations; setup +16.7 ps, hold +9.0 ps, peak 24.1 GB), ECO 1,353 s (no clock buffer, 38 cells, 65 nets, whole-die reroute 1,109 s to 0 violations, peak 24.7 GB), hold stage 174 s (nothing to repair), finish 268 s; the whole sign-off run SIGNOFF PASS (28 passed; lock, frozen, antenna, rebuilt, levels, faults not applicable; setup +17.0 ps func SS, +615.0 ps shift SS, hold +10.7 ps func and shift FF, clock-pin slew 37.9 ps at TT, clk_pix port skew 23.4 ps at SS, IR 1.14% and 0.90%, worst slew 307.8 ps, 0 drc, LVS pass, record within 2%); own checks: clk_pix 277.6 ps insertion and 70.0 ps skew, clk_reg 133.1 and 26.0 ps, SLVT 2.4%, root gate +377.2 ps, scan flush of all eight chains, four-state check, power 20.20 mW full load, idle 5.4% (1.09 mW), half rate 53.6% (10.83 mW), static spatial 12.4% (0.39 of 3.14 mW), gated 99.5%, the four bad-input runs rejected; make exited 0"
97,release-views-1.1,b85b348,views,,,,,,,"make views, views-bad and picture THREADS=14 in run 95's clone on its database (every stage's stamp unchanged), 367 s in all, beside run 96: VIEWS PASS with 48 items passed in fresh sessions; the block's Liberty differs from flat timing by at most 3.6 ps at WC, 2.6 at TC and 2.0 at BC, all on m_white_tdata[2] clock to output; views-bad rejected the truncated LEF (FAIL lef_read with ODB-0292, FAIL lef_macro); make picture drew runs/layout_final.png (52,273 cells, 973 tree cells, clk_pix tree of 11 levels)"
96,release-run-1.1,bc04b3e,signoff,17.0,,10.7,,0,,"signoff run signoff/blanding_tnr.toml --release -j 8 --out build/signoff/release from the main checkout (build linked to run 95's folder), beside run 97: SIGNOFF PASS under the release bars, 29 checks passed (lock compared: 0 of 2 locked files changed, 0 pending rows off the locked list), frozen, antenna, rebuilt, levels and faults not applicable, 1,443 s; setup +17.0 ps, hold +10.7 ps, clock-pin slew 37.9 ps, power 34.19 mW, as run 95"
98,overlap-on-release-1.1,1d4eb13,signoff,,,,,,,"signoff run --only design,bench on the new +test=overlap with release 1.1's RTL (b85b348): bench FAIL, 8 of 12 runs pass; overlap fails in each of its four cases (frame 9 discarded after a resize in the blanking; m_bayer_tvalid, m_white_tvalid, s_prev_tready and reg_ack high at E+3 of a reset; frame 5 with history after a tlast on its start beat; no prev_underrun for frame 0 after two pixel resets), and resets, parked and resync fail on the outputs now judged from E+3 (runs/functional-repairs.rst)"
99,repairs-bench,cb3ff22,signoff,,,,,,,"signoff run --only design,bench,coverage,mutants on the repaired RTL with the twelve runs: 4 passed (bench 16 of 16 items, coverage 3 of 3, mutants 30 and 20 drawn with no survivor); signoff run --only gatesim with the build's synthesized netlist: all 12 runs pass on it, the final netlist not yet built; make xcheck and xcheck-bad pass"
100,build-2d29a41-stopped,2d29a41,5_route,-4.0,-9.3,25.0,0,,7498.4,"make finish THREADS=14 in a fresh clone of the repaired RTL, stopped by hand as the route started because a comment in rtl/tnr_prev_fifo.sv changed the synthesis stamp's input; figures at global route (52,464 cells); the build of the next commit repeated the same stages to the same figures"
101,build-00ebbe7,00ebbe7,7_finish,-8.4,-8.4,8.5,0,0,7498.4,"make finish check-floorplan THREADS=14 in a fresh clone of 00ebbe7 with an empty build folder, 4,178 s; global route -4.0 ps, detailed route -18.7 ps, the ECO's sizing reached +1.1 ps on current_centre[11] to u_noise.rise_q[15] (a 62-load buffered net into the noise model's adder) and the whole-die reroute left -8.4 ps, which sign-off's slack check read too (setup/func/SS -0.008415 ns, 1 of 21,512 endpoints); floorplan checks pass"
102,eco-margin-00ebbe7,1bb18fe,signoff,16.2,0.0,4.9,0,0,7500,"run 101's build folder, clone moved to 1bb18fe (ECO setup repair with 15 ps to spare), make signoff THREADS=14 SIGNOFF_CORES=14: stages to the route unchanged, ECO to +18.0 ps before and +16.2 ps after its reroute, hold stage +4.9 ps; sign-off FAIL with 27 passed and gatesim failed only on the final netlist from random start 3 (m_bayer_tvalid high at E+3 of the power-up reset, every run); power 34.22 mW, record pass; own checks and bad-input runs pass (clk_pix 286.7 ps and 70.4 ps, SLVT 2.5%, idle 5.8%, half rate 53.8%, static 12.0%, gated 99.5%)"
103,build-1bb18fe-stopped,1bb18fe,6_eco,,,,,,,"make grt then make finish THREADS=14 in a fresh clone of 1bb18fe, stopped by hand in the ECO when run 102 showed the Bayer output fault; its clock-tree and global-route databases had the same md5 as run 101's"
