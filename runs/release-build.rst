.. ============================================================================
.. release-build.rst       Clean build of the closure flow and its sign-off
.. ============================================================================

Clean build of the closure flow
===============================

1. Build
--------

``make signoff THREADS=10 SIGNOFF_CORES=8`` ran in a fresh clone of commit
bef78b5 with an empty build folder (runs.csv run 40). The ECO stage had
not started when the clone was advanced to commit 999e9d3, whose only
change to a stage input was the far-sink step of ``flow/eco.tcl``, so every
stage before the ECO ran on the inputs of both commits. The stage times:

==================  ==========  =============================================
Stage               Time        Result
==================  ==========  =============================================
Synthesis           67 s        34,667 cells
Floorplan, grid     200 s
Placement           326 s       setup -4.2 ps, hold -14.9 ps before repair
Clock tree          475 s       setup -9.9 ps, clk_pix 262.4 to 376.6 ps
Global route        412 s       no overflow, setup -26.2 ps after repair
Detailed route      3 h 9 min   0 violations, setup -12.0 ps, hold +4.8 ps
ECO                 1 h 40 min  stopped with DRT-1231 in the third pass
==================  ==========  =============================================

The global route's repair left one failing stage-gate enable
(``_55249_/ENA``, -26.3 ps), which was not closed before the detailed
route. The detailed route is compared with the first full route in
runs/route-runtime.rst.

2. ECO
------

The ECO first buffered 20 groups of far clock sinks, which left a single
failing endpoint in its own timer::

    eco: 20 clock buffers beside far sinks
    final |  0 |  0 |  0 |  0 |  0 | +0.0% |  -1.392 | ... | _55249_/ENA
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 86 cells new or changed, 240 nets to reroute

Sizing could not mend the last 1.4 ps. The incremental reroute then took
the whole die through each pass (pin access 5 min 47 s, pass 0 38 min 51 s
with 1,617 violations, pass 1 43 min 7 s with 1,211) and stopped in pass 2::

    [ERROR DRT-1231] Pin u_prev_fifo.entries\[26\]\[6\]$_DFF_P_/SI does not have access point

That pin belongs to a net that kept its wire, beside a changed cell. The
ECO now reroutes the nets of every cell within 1 um of a changed cell as
well (commit fe2c09d, ``flow/eco.tcl``); that version has not been run
through a whole ECO. The reroute of an ECO costs about as much as the
first passes of a full route, so the finding that asked for an
incremental reroute of what changed is not met.

3. Sign-off on the routed database
----------------------------------

Because the ECO did not finish, the finish stage was run on the routed
database of the build (``5_route.odb`` standing in for ``6_eco.odb``, in a
copy of the build at commit f201830), and the whole ``signoff run`` judged
that GDS in both modes (run 41, five cores, 63 minutes). The verdict and
the failing items:

::

    SIGNOFF FAIL blanding_tnr (not signed off): 21 passed; failed: crossings,
    ir, drc, slack, clocks, electrical, record
    fail setup/func/SS: -0.012009 ns, u_raw_lines.phase_q[2]$_DFF_P_/QN to
         column_pixels[57]$_DFF_P_/D; 2 of 20753 endpoints miss
    fail slew/func/TT: 163.46 ps (at most 60), u_raw_lines.word_q[7]$_DFF_P_/CLK;
         26 of 9465 pins over
    fail port_skew/func/SS/clk_pix: 0.052409 ns (at most 0.046295); 12 of 85
         port registers over
    fail slew/func/SS: 3 pins over; worst place2376/A 0.3306 ns (at most 0.32)
    fail unlisted/func: rst_reg (clk_reg) to u_reg_reset_sync.capture (clk_pix)

The ir and drc checks failed only on their stale pending rows (nothing
failed under them), and record on figures that moved with the design since
run 20 (cell area 7,388.5 against 6,930.3 um2, power 36.49 against 38.07
mW, 3,040 against 3,036 excepted endpoints). The two setup endpoints
launch from raw-line flops whose clock pins end the 110 um leaf wire that
the ECO's far-sink buffers shorten (142 ps of slew at SS).

The grid of the closure pass met the 2% drop on both rails (VDD 1.14%,
7.96 mV worst; VSS 0.97%, 6.80 mV), and hold passed in every mode at
both corners, so those pending rows were removed. The crossing that the
run found unlisted is the register-reset resynchronizer that the fix of
DR-22 added; it is listed now (commit 4e2202b) and was not judged again.

After the crossing entry and the pending rows were committed, the whole run
was repeated on the same GDS with ``--record`` (run 44, commit 588b4a9,
fourteen cores, 30 minutes)::

    SIGNOFF OPEN blanding_tnr (not signed off): 24 passed; open: slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

Its figures equal run 41's, and they are now runs/signoff.csv.

4. Project checks
------------------

``make checks`` and ``make checks-bad`` ran on the same database with its
SPEF (run 42). Scan flush passed through all eight chains (1,138, 1,189
and 1,190 flops), and the four-state check passed. The physical report:

===================================  =========  ===================  ======
Figure                               Measured   Specification        Result
===================================  =========  ===================  ======
clk_pix insertion delay              357.2 ps   at most 350 ps       FAIL
clk_pix skew                         116.1 ps   within 80 ps         FAIL
clk_reg insertion delay              200.4 ps   at most 350 ps       PASS
clk_reg skew                         23.5 ps    within 80 ps         PASS
SLVT share of cells                  3.4%       under 32%            PASS
Root gate enable, gating slack       +274.7 ps  not negative         PASS
Utilization                          57.5%      54% planned          INFO
===================================  =========  ===================  ======

The power report (standard cells at TT on the same netlist and SPEF):

======================  ==========  ================  ======
Target                  Measured    Limit             Result
======================  ==========  ================  ======
Full load (workload)    22.60 mW    recorded          .
Idle over full load     4.5%        at most 15%       PASS
Half rate over full     52.9%       at most 60%       PASS
Static spatial          9.6%        at most 20%       PASS
Gated flops             99.5%       at least 95%      PASS
======================  ==========  ================  ======

Every power figure but the gated share rests on the abstract SRAM model
and is an estimate. The first ``make power`` ran out of its 480 s limit to
build the replay model while the ECO's router held ten cores; it passed
when run again on a quieter machine. Every bad-input run failed as it
should: a cut chain 3, no pixel reset, a damaged database (root gate
enable and SLVT share) and activity under the wrong scope.

5. Views
--------

``make views``, ``views-bad`` and ``picture`` ran on the same database
(run 43): VIEWS PASS with 48 items in
fresh sessions (LEF into OpenROAD, each Liberty, the netlist timed with
each mode's SDC, the SPEF, the GDS in KLayout with 144,677 placements equal
to the DEF's components, and the model's cases). The block's Liberty
differs from flat timing of the same paths by at most 2.7 ps at WC, 2.0 ps
at TC and 1.6 ps at BC, all on ``m_white_tdata[2]`` clock to output. The
truncated LEF was rejected (``FAIL lef_read``), and the picture is
runs/layout_final.png.

6. What stays open
------------------

The build is not signed off. The ECO must run to its end with the
neighbour reroute, and its result must be judged; the stage-gate enable
(-1.4 ps in the ECO's timer), the port-register skew, three slew pins
and the pixel tree's skew stay open in signoff/pending with their causes.

First build of the release flow (runs 80 to 85)
===============================================

7. Build
--------

The build of release 1.0 ran in one build folder that started empty, a
fresh clone of commit 21460cf on a host about 2.7 times as fast as that of
the earlier runs, all at fourteen threads (``make signoff THREADS=14
SIGNOFF_CORES=14``). It took three invocations; the second and third
followed commits that changed only inputs of the ECO and hold stages, so
the stamps of the earlier stages matched and only the later stages ran
(runs/eco-closure.rst, sections 15 and 16):

============================  =========  ======  ===========================================
Stage                         Time       Run     Result
============================  =========  ======  ===========================================
Synthesis to global route     657 s      80      51,671 cells, no overflow, as run 77
Detailed route                2,856 s    80      0 violations after pass 4, setup +17.5 ps,
                                                 hold -3.0 ps
ECO, held-wire rounds         stopped    80      rounds of 39, 21, 17 and 37 nets; round 4's
                                                 check killed for lack of memory
ECO, whole-die reroute        3,737 s    81      0 violations after pass 6, setup +13.9 ps,
                                                 hold -6.1 ps
Hold stage                    524 s      82      9 series split buffers merged, 9 nets in
                                                 three rounds, setup +13.8 ps, hold +7.2 ps
Finish                        263 s      82      GDS, views, SPEF
============================  =========  ======  ===========================================

8. Sign-off and release runs
----------------------------

The whole sign-off run inside run 82's ``make signoff`` ended::

    SIGNOFF PASS blanding_tnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable there because the build's clone has no locked
limits beside it. The release run from the main checkout on the same
build folder (``signoff run signoff/blanding_tnr.toml --release``), where
``lock`` compares the locked limits, ran twice. The first (run 83) passed,
but while it ran a ``make views THREADS=4`` in the build's clone re-ran
synthesis, because the stage stamps include the thread count, and began
the floorplan stage before it was stopped. The netlist that it wrote had
the same sha256 as the one that sign-off had read, and the later stages
were untouched. The stamps were restored with ``make floorplan
THREADS=14``, after which every later stage read as unchanged, and the
release run was repeated undisturbed as run 85::

    SIGNOFF PASS blanding_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main figures (report.json of run 82): setup +14.2 ps (func, SS) and
+615.5 ps (shift, SS); hold +6.5 ps (func, FF), +6.4 ps (shift, FF) and
+34.6 ps (SS); clock-pin slew at most 50.2 ps at TT; clk_pix port-register
skew 36.0 ps at SS against 46.3 ps; static IR drop 1.13% on VDD and 0.95%
on VSS; 0 router violations, 0 opens, LVS pass, 0 drc errors on 258 rules;
51,683 cells, 287,399 um of wire and 455,535 vias; 36.62 mW at TT with the
macros' model (an estimate). The record check passed, so runs/signoff.csv
was not rewritten.

9. The project's checks and views
---------------------------------

The checks of ``make signoff`` on the final database with its SPEF (run
82): scan flush through all eight chains (1,138 to 1,190 flops), the
four-state check, the SLVT share (3.4%), the root gate's enable slack
(+280.6 ps), clk_reg (199.4 ps insertion, 22.1 ps skew) and the four power
targets (idle 4.7%, half rate 52.9%, static spatial 9.6%, gated flops
99.5%; all but the last estimates on the abstract SRAM model) passed, and
each bad-input run failed as it must. ``clk_pix`` missed its insertion
(364.9 ps against 350) and skew (113.1 ps against 80) targets, which stand
in signoff/pending, so ``make signoff`` exited with an error.

``make views`` (run 84) read every view back in fresh sessions: VIEWS
PASS with 49 items (48, section 13); the block's Liberty differs from
flat timing by at most 2.9 ps at WC, 2.1 ps at TC and 1.7 ps at BC, all on
``m_white_tdata[2]`` clock to output. ``make views-bad`` rejected the
truncated LEF, and ``make picture`` redrew runs/layout_final.png.

10. What stays open
-------------------

The ``clk_pix`` insertion and skew targets (signoff/pending). The build
took three invocations on one folder rather than one uninterrupted run.
The hold stage's fallback to a whole-die route has not been exercised.

Release 1.0: one uninterrupted clean build (runs 86 to 88)
==========================================================

11. Build
---------

``make signoff THREADS=14 SIGNOFF_CORES=14`` ran once, start to end, in a
fresh clone of commit e3fb394 with an empty build folder (runs.csv run
86). The design, constraints and flow of that commit are those of commit
fc80db3, the last that runs 80 to 82 built. The host was about a fifth
slower than run 80's (the router took 54 min 14 s for run 80's 44 min
36 s). The whole invocation took 10,240 s (2 h 50 min 40 s) with a peak of
26.7 GB:

============================  =========  =============================================
Stage                         Time       Result
============================  =========  =============================================
Synthesis                     24 s       34,661 cells (sign-off's count)
Floorplan, grid               85 s
Placement                     152 s
Clock tree                    210 s
Global route                  260 s      51,671 cells, no overflow
Detailed route                3,464 s    9,861, 1,010, 446, 10 and 0 violations after
                                         passes 0 to 4
ECO                           3,658 s    61 nets changed, whole-die reroute to 0
                                         violations in 54 min 40 s
Hold stage                    590 s      9 nets in three rounds (9, 4, 2), setup
                                         +13.8 ps, hold +7.2 ps in the flow's timer
Finish                        317 s      GDS, views, SPEF
Sign-off and own checks       1,480 s    see sections 12 and 13
============================  =========  =============================================

The stages repeated the earlier build exactly. The synthesized netlist
and the databases of the clock tree, global route, detailed route, ECO,
hold and finish stages have the same sha256 as those of runs 80 to 82;
the final SPEF differs only in its ``*DATE`` line, and the GDS only in the
time stamps of its 149 library and structure records (a record-by-record
comparison; no geometry record differs). The Liberty, LEF, netlist and SDC
views that the finish stage writes are byte-identical to run 82's.

12. Sign-off and release runs
-----------------------------

The whole sign-off run inside run 86's ``make signoff`` ended::

    SIGNOFF PASS blanding_tnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure and item text of its report.json equals run 82's; only the
check times, the RTL simulation's time, the build folder's path in two
texts and the GDS's sha256 (its time stamps, section 11) differ. The release run from the main
checkout with the build folder linked to run 86's (``signoff run
signoff/blanding_tnr.toml --release --out build/signoff/release``, run 87,
772 s, nothing else running beside it) ended::

    SIGNOFF PASS blanding_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` comparing the locked limits, and its report equals run 85's
in the same way. The main figures are those of section 8: setup +14.2 ps
(func, SS) and +615.5 ps (shift, SS); hold +6.5 ps (func, FF) and +6.4 ps
(shift, FF); clock-pin slew at most 50.2 ps at TT; clk_pix port-register
skew 36.0 ps at SS against 46.3 ps; static IR drop 1.13% on VDD and 0.95%
on VSS; 0 router violations, 0 of 53,313 nets open, LVS pass, 0 drc
errors on 258 rules; 51,683 cells, 287,399 um of wire and 455,535 vias.

13. The project's checks and views
----------------------------------

The checks of run 86 on its final database with its SPEF gave run 82's
figures: scan flush through all eight chains (1,138 to 1,190 flops), the
four-state check, the SLVT share (3.4%), the root gate's enable slack
(+280.6 ps), clk_reg (199.4 ps insertion, 22.1 ps skew) and the four power
targets (full load 22.74 mW; idle 4.7%, half rate 52.9%, static spatial
9.6%, gated flops 99.5%; all but the gated share estimates on the abstract
SRAM model) passed, and the bad-input runs of the scan flush, the
four-state check, the physical report and the power check each failed as
they must. ``clk_pix`` missed its insertion (364.9 ps against 350) and
skew (113.1 ps against 80) targets, which stand in signoff/pending, so
``make signoff`` exited with status 2.

``make views THREADS=14`` in run 86's clone (run 88) found every stage's
stamp unchanged and read every view back in fresh sessions: VIEWS PASS
with 48 items passed (section 9 gave 49 for run 84, whose log has the same
48 PASS lines). The block's Liberty differs from flat timing by at most
2.9 ps at WC, 2.1 ps at TC and 1.7 ps at BC, all on ``m_white_tdata[2]``
clock to output, as in run 84. The views are written one corner a session
and without the SDC's port drivers and loads (flow/liberty.tcl), and the
fast view's clock-to-output (301.0 ps at BC against 475.4 ps at WC) shows
that it carries the fast corner's delays. ``make views-bad`` rejected the
truncated LEF (``lef_read`` failed with ODB-0292), and ``make picture``
redrew runs/layout_final.png byte for byte.

14. What stays open
-------------------

The ``clk_pix`` insertion and skew targets (signoff/pending), after four
attempts. The hold stage's fallback to a whole-die route has not been
exercised: in run 86, as in run 82, its third round left no marker. The
ECO's far-sink step still takes a split buffer's input for a far sink,
which the hold stage mends by merging the pair.

15. Release 1.1 build
---------------------

Release 1.1 changes the pixel clock's structure (runs/clock-structure.rst)
and keeps the RTL, constraints and floorplan. Its first clean build (runs.csv
run 94, commit 3b12400) met the ``clk_pix`` targets with 277.3 ps and
68.0 ps, but sign-off failed on seven enable pins of one cloned gate at
321.9 ps against the 320 ps slew limit and on the record of main figures,
which the new tree had moved (power 34.2 mW against 36.6 mW). Commit
b85b348 gives the global-route stage's slew repair a 10% margin, and
``signoff run --record`` on run 94's build renewed runs/signoff.csv.

``make signoff THREADS=14 SIGNOFF_CORES=14`` then ran once, start to end,
in a fresh clone of commit b85b348 with an empty build folder (run 95). The
clone was fast-forwarded to bc04b3e while its global-route and route stages
ran. That changed runs/runs.csv, runs/signoff.csv and signoff/pending, none
of which is a stage input. The invocation took 5,178 s (1 h 26 min 18 s):

============================  =========  =============================================
Stage                         Time       Result
============================  =========  =============================================
Synthesis                     25 s       34,661 cells (sign-off's count)
Floorplan, grid               84 s
Placement                     241 s
Clock tree                    249 s      934 gates from 268, 40 matched stages, four
                                         root stages
Global route                  284 s      52,254 cells, no overflow, 23 nets repaired
                                         for slew
Detailed route                1,129 s    9,417, 1,040, 392, 6, 1, 1 and 0 violations
                                         after passes 0 to 6
ECO                           1,353 s    no clock buffer, 65 nets changed,
                                         whole-die reroute to 0 violations in 1,109 s
Hold stage                    174 s      nothing to repair, setup +17.0 ps, hold
                                         +10.7 ps in the flow's timer
Finish                        268 s      GDS, views, SPEF
Sign-off and own checks       about      see sections 16 and 17
                              1,370 s
============================  =========  =============================================

The route stage and the ECO took about a third and two fifths of release
1.0's times (run 86: 3,464 s and 3,658 s).

16. Release 1.1 sign-off and release runs
-----------------------------------------

The whole sign-off run inside run 95's ``make signoff`` ended::

    SIGNOFF PASS blanding_tnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The main figures are setup +17.0 ps (func, SS) and +615.0 ps (shift, SS);
hold +10.7 ps at FF in both modes, at the white line macros' write data;
clock-pin slew at most 37.9 ps at TT; clk_pix port-register skew 23.4 ps
at SS against 46.3 ps; static IR drop 1.14% on VDD and 0.90% on VSS; worst
slew 307.8 ps against 320 ps; 0 router violations, 0 of 53,903 nets open,
LVS pass, 0 drc errors on 258 rules; 52,273 cells, 288,473 um of wire and
461,073 vias; 34.19 mW in sign-off's power at TT, of which 5.15 mW is
clock power (release 1.0: 36.62 mW and 7.45 mW). The record check compared
the main figures with the runs/signoff.csv that run 94's build had renewed,
all within 2%.

The release run from the main checkout with the build folder linked to run
95's (``signoff run signoff/blanding_tnr.toml --release -j 8 --out
build/signoff/release``, run 96, 1,443 s beside run 97's views) ended::

    SIGNOFF PASS blanding_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` comparing the two locked files and the empty pending list,
and with the same figures as the sign-off run inside run 95.

17. Release 1.1 checks and views
--------------------------------

The checks of run 95 on its final database with its SPEF passed:
``clk_pix`` at 277.6 ps insertion and 70.0 ps skew (earliest
``u_window.valid_q[1]`` at 207.6 ps, latest ``u_prev_fifo.entries[1][14]``
at 277.6 ps), ``clk_reg`` at 133.1 ps and 26.0 ps, the SLVT share (2.4%),
the root gate's enable slack (+377.2 ps), scan flush through all eight
chains (1,138 to 1,190 flops), the four-state check and the four power
targets (full load 20.20 mW; idle 5.4%, half rate 53.6%, static spatial
12.4%, gated flops 99.5%; all but the gated share estimates on the abstract
SRAM model). The bad-input runs of the scan flush, the four-state check,
the physical report and the power check each failed as they must, and
``make signoff`` exited 0.

``make views THREADS=14`` in run 95's clone (run 97) found every stage's
stamp unchanged and read every view back in fresh sessions: VIEWS PASS
with 48 items passed. The block's Liberty differs from flat timing by at
most 3.6 ps at WC, 2.6 ps at TC and 2.0 ps at BC, all on
``m_white_tdata[2]`` clock to output. ``make views-bad`` rejected the
truncated LEF (``lef_read`` failed with ODB-0292), and ``make picture``
drew runs/layout_final.png (52,273 cells, 973 tree cells, 11 levels of the
``clk_pix`` tree against 15 in release 1.0).

18. Release 1.1: what stays open
--------------------------------

The hold stage repairs hold before its whole-die fallback and does not
check it after, so a run that falls back can pass with a hold miss (run
93, -3.7 ps in the stage's report). Neither release build fell back. The
free clock's four root stages leave its side about 17 ps late on the
routed database (runs/clock-structure.rst, section 6), which the 80 ps
skew target absorbs with 10.0 ps to spare.

19. Release 1.2 build
---------------------

Release 1.2 carries the four functional repairs of runs/functional-repairs.rst
and changes the two ECO stages. The first clean build of the repaired RTL
(runs.csv run 101) ended at -8.4 ps of setup after the ECO's whole-die
reroute, because the ECO had sized its worst path to +1.1 ps only. Commit
1bb18fe gives the ECO's setup repair a 15 ps margin, as its hold repair
has (run 102: +16.2 ps). That build's final netlist then failed the gate
simulation from a random start on the Bayer output, which commit 0113f9c
holds low with a register on the free clock (runs/functional-repairs.rst,
section 4).

``make finish check-floorplan THREADS=14`` in a fresh clone of 0113f9c with
an empty build folder (run 104) took 3,870 s:

============================  =========  =============================================
Stage                         Time       Result
============================  =========  =============================================
Synthesis                     31 s
Floorplan, grid               117 s
Placement                     261 s
Clock tree                    226 s
Global route                  327 s      52,183 cells, no overflow, +0.2 ps
Detailed route                1,168 s    +10.7 ps, hold +7.3 ps
ECO                           1,300 s    sizing to +17.1 ps, whole-die reroute to
                                         0 violations, then -6.6 ps
Hold stage                    158 s      nothing to repair
Finish                        282 s      GDS, views, SPEF
============================  =========  =============================================

The whole-die reroute moves the clock nets too, and three clock gates'
enables (``_55334_``, ``_55333_``, ``_55362_``) lost up to 23.7 ps. The
hold stage reroutes only the nets that it changes, so it now mends setup
as well, by threshold swaps alone, which keep every cell's outline and pin
shapes. Two attempts on run 104's database failed first. Sizing in the
hold stage (commit 17b0497, run 105) sent 41 nets to the held-wire rounds,
which did not converge (41, 18, 17 and 25 nets) and fell back to the
whole-die route, where the run was stopped. Swaps alone (commit 6625fbf,
run 106) reached +22.0 ps, but the router's callbacks in the stage's
session took the wires off the 50 nets of the 19 swapped cells, and
sign-off found them open. Commit 13de64e makes the swaps on a fresh copy of
the ECO's database, which has no callbacks, when swaps are all that the
stage changed.

Run 107 is run 104's build folder with its clone moved to commit 13de64e,
where ``make signoff THREADS=14 SIGNOFF_CORES=14`` found every stage up to
the ECO unchanged by content and ran the hold stage (186 s: 19 swaps, setup
+14.4 ps, hold +9.6 ps, no net rerouted), the finish, the sign-off run and
the project's checks. Sign-off failed on electrical alone: the ECO's hold
buffer ``hold17601`` on the scan input behind
``u_raw_lines.u_raw_line1.word[145]`` left that flop's QN net, 73 um long,
at 355.7 ps against 320 ps at 14 pins, and nothing after the ECO repaired
slew. The project's physical check failed on ``clk_pix`` skew, 81.5 ps
against 80 ps: two ``u_spatial.centre_3q`` flops behind ICGx1 clones
arrived at 206.8 ps, 6 ps ahead of every other sink. Both gate simulations
passed. Commit f793232 repairs slew again after the ECO's hold repair, and
commit 406a9da swaps early clock leaves to RVT in the hold stage (on a
scratch copy of run 107's ECO database: three leaves, skew 74.0 ps).

20. Release 1.2 build, sign-off and views
-----------------------------------------

The release build folder is a copy of run 104's, moved through three
commits (runs 108 and 109). At f793232 the ECO (1,480 s) repaired setup to
+17.1 ps, hold and slew again after the hold buffers (4 buffers on 2 nets),
and its whole-die reroute left +2.2 ps of setup and -0.5 ps of hold. The
hold stage of 406a9da stopped on a net of a swapped cell left without a
wire, and that of f08512c swapped 27 cells with no net rerouted (+11.8 ps,
+5.2 ps, ``clk_pix`` skew 73.8 ps), but sign-off found the QN net of
``u_raw_lines.u_raw_line1.word[145]`` at 370.9 ps against 320 ps, so the
run was stopped. At fbe50d6 the hold stage (292 s) swapped 3 early clock
leaves to RVT, 4 slew drivers to SLVT and 3 setup drivers, upsized
``word[145]`` to SDFHx2, swapped 21 hold drivers to RVT, and rerouted the
upsized flop's 5 nets in one round with every other wire held.

The whole sign-off run of run 109 ended::

    SIGNOFF PASS blanding_tnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table gives the main figures against release 1.1's build.

===============================  ===================  ===================
Figure                           Release 1.1 (run 95) Release 1.2 (run 109)
===============================  ===================  ===================
setup, func, SS                  +17.0 ps             +11.8 ps
hold, FF (func, shift)           +10.7 ps             +5.3 ps, +5.1 ps
worst slew, SS                   307.8 ps             317.3 ps
clock-pin slew, TT               37.9 ps              37.0 ps
clk_pix port-register skew       23.4 ps              27.0 ps
clk_pix insertion, skew          277.6 ps, 70.0 ps    286.3 ps, 73.8 ps
static IR drop, VDD and VSS      1.14%, 0.90%         0.99%, 0.81%
cells placed                     52,273               52,211
sign-off power, TT               34.19 mW             34.25 mW
===============================  ===================  ===================

Gate simulation passed all twelve runs on both netlists from three random
starts and from all ones, ``+test=overlap`` among them. The release run
from the main checkout with the build folder linked to run 109's (run 110)
ended::

    SIGNOFF PASS blanding_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` comparing the locked files. It and the views (run 111: VIEWS PASS, Liberty within 2.9 ps of flat
timing at WC, 2.1 ps at TC and 1.7 ps at BC, all on ``m_white_tvalid``
clock to output; ``make picture``: 52,211 cells, 969 tree cells) ran on
the same build.

21. Release 1.2 clean build
---------------------------

Run 112 is one uninterrupted ``make signoff THREADS=14 SIGNOFF_CORES=14``
in a fresh clone of commit ae12798 with an empty build folder, 5,892 s
(1 h 38 min 12 s), make exit 0, peak resident memory 25.6 GB. The stages
took: synthesis 36 s, floorplan 19 s, grid 86 s, placement 152 s, clock
tree 314 s, global route 325 s, detailed route 1,332 s, ECO with its
whole-die reroute 1,334 s, hold stage 386 s and finish 306 s; the whole
sign-off run, the floorplan check, the project's checks and their
bad-input runs took the remaining 1,602 s. Every database that it saved,
from ``1_synth.v`` to ``7_final.odb``, has the same md5 as the
stepwise build's (runs 104, 108 and 109), and every stage stamp is the
same, and of the 97 figures in sign-off's report only the RTL simulation's
run time differs from run 109's (4.85 s against 5.15 s).
The sign-off run ended::

    SIGNOFF PASS blanding_tnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the project's checks printed ``SCAN PASS``, ``XCHECK PASS``,
``PHYSICAL PASS`` (``clk_pix`` 286.3 ps and 73.8 ps, enable flop at
250.3 ps, ``clk_reg`` 136.7 ps and 31.3 ps, SLVT 2.5%, root gate
+344.3 ps) and ``POWER PASS`` (full load 20.258 mW, idle 1.169 mW or
5.8%, half rate 10.895 mW or 53.8%, static spatial 0.392 of 3.153 mW or
12.4%, 9,447 of 9,494 flops gated), and each bad-input run failed as it
must.

After the build, a ``make views`` call on its folder was first given
THREADS=8. The stage stamps hash the thread count, so it began synthesis
again; it was stopped after 27 s, before it wrote ``1_synth.v`` (its
date and md5 stayed those of run 112), but it had removed the synthesis
stamp and overwritten ``logs/1_synth.log``. The stamp was written again
with the hash that the stage's own recipe computes at THREADS=14
(e54ef1dd648545a9c6b2cc7bdaca348f, also that of run 104's folder), and
``make views views-bad picture THREADS=14`` then found every stage's
inputs unchanged. Run 112's synthesis log is therefore lost; the kept
log of the same inputs is run 104's.

The release run from the main checkout at ae12798, with the build folder
linked to run 112's (run 113, 1,920 s), ended::

    SIGNOFF PASS blanding_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` comparing the locked files. The views on the same build
(run 114, 364 s) read back with VIEWS PASS (48 items), the Liberty within
2.9 ps of flat timing at WC, 2.1 ps at TC and 1.7 ps at BC, and
``make views-bad`` rejected the truncated LEF. ``make picture`` drew
52,211 cells and 969 tree cells, and the PNG is byte-identical to the
committed runs/layout_final.png of run 111, so it was not committed again.

22. Release 1.3 builds
----------------------

Release 1.3 changes only the previous-white port's beat count
(runs/prev-count-repair.rst) and adds twelve frames to the bench run
``+test=dma``. Synthesis gave 34,795 cells against 34,738 for release
1.2, and the flow ran unchanged.

Run 116 is ``make signoff THREADS=14 SIGNOFF_CORES=14`` in a fresh clone
of commit 5b9a581 with an empty build folder, 5,093 s (1 h 24 min 53 s),
make exit 0, peak resident memory 25.8 GB. While its ECO stage ran, the
clone was moved to commit 0d11a77, which adds the bench frames and
documents and changes no stage's input, so its sign-off run judged the new
bench. The stages went as follows.

============================  =========  =============================================
Stage                         Time       Worst setup and hold in the stage's report
============================  =========  =============================================
placement                     159 s      -14.9 ps, -15.0 ps (release 1.2: -7.6, -14.9)
clock tree                    302 s      -0.5 ps, -12.1 ps (release 1.2: -1.3, -8.0)
global route                  318 s      -1.7 ps, +25.0 ps (release 1.2: +0.2, +25.0)
detailed route                1,171 s    +23.1 ps, +1.9 ps (release 1.2: +10.7, +7.3)
ECO with whole-die reroute    1,257 s    -4.9 ps, +6.7 ps
hold stage                    179 s      +19.2 ps, +6.7 ps
finish                        260 s      +19.2 ps, +6.7 ps
============================  =========  =============================================

The ECO's reroute left setup at -4.9 ps (release 1.2: +2.2 ps, with hold
at -0.5 ps, mended by 30 swaps and one resize). The hold stage mended it
with two threshold swaps on a copy of the ECO's database, with no net
rerouted::

    eco_hold: 2 threshold swaps and 0 resized or moved cells made on a copy of the ECO's database, 0 nets to reroute

The sign-off run ended::

    SIGNOFF PASS blanding_tnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with setup at +19.2 ps (``applied[2]`` to ``u_raw_lines.line_address_q[4]``),
hold at +6.75 ps at FF in both modes (a raw line's write-data register to
the next macro's ``wd_in[140]``), +42.5 ps at SS, clock-pin slew 34.7 ps,
port-register skew 32.7 ps, IR 0.91% and 0.82%, drc 0 and LVS pass, and
gate simulation of the twelve runs on both netlists passed. The project's
checks printed ``SCAN PASS``, ``XCHECK PASS``, ``PHYSICAL PASS``
(``clk_pix`` 285.7 ps and 74.0 ps, enable flop at 250.2 ps, ``clk_reg``
134.9 ps and 27.5 ps, SLVT 2.4%, root gate +370.1 ps), ``POWER PASS``
(full load 20.227 mW, idle 1.155 mW or 5.7%, half rate 10.876 mW or
53.8%, static spatial 0.400 of 3.161 mW or 12.7%, 9,459 of 9,506 flops
gated) and ``STAGE SLACK PASS``, and each bad-input run failed as it
must.

Run 117 is the clean build of the release: one uninterrupted ``make
signoff THREADS=14 SIGNOFF_CORES=14`` in a fresh clone of commit 2e84e9d
with an empty build folder, 4,432 s (1 h 13 min 52 s), make exit 0, peak
resident memory 25.5 GB. The stages took: synthesis 26 s, floorplan 13 s,
grid 65 s, placement 140 s, clock tree 205 s, global route 194 s,
detailed route 975 s, ECO 1,089 s, hold stage 150 s and finish 250 s; the
sign-off run, the floorplan check, the project's checks and their
bad-input runs took the remaining 1,325 s. Run 116 ran beside
testbench jobs during its route and ECO. Every
database from ``1_synth.v`` to ``7_final.odb`` and every stage stamp has
the same md5 as run 116's, and ``7_final.gds`` and ``7_final.spef`` differ
only in their date stamps. The sign-off run ended::

    SIGNOFF PASS blanding_tnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and of its 97 figures only the RTL simulation's run time differs from run
116's (5.16 s against 4.97 s). The project's checks and bad-input runs
printed the same lines as in run 116.

The views on run 117's build (run 119, 303 s) read back with VIEWS PASS
(48 items), the Liberty within 3.0 ps of flat timing at WC (on
``m_white_tuser`` clock to output), 2.2 ps at TC and 1.7 ps at BC, and
``make views-bad`` rejected the truncated LEF. ``make picture`` drew
52,017 cells and 986 tree cells, committed as runs/layout_final.png.

The release run from a checkout of commit 2e84e9d, with the build folder
linked to run 117's (run 118, 1,744 s), ended::

    SIGNOFF PASS blanding_tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` comparing the locked files. The commits after 2e84e9d change
only documents, records and the layout picture.
