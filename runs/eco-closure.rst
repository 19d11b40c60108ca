.. ============================================================================
.. eco-closure.rst         The ECO that closes the release build's last misses
.. ============================================================================

ECO of the release build
========================

1. What the sign-off of the routed database left
------------------------------------------------

Run 44 judged the routed database of the release build (runs.csv run 40)
SIGNOFF OPEN with four classes on pending rows (runs/release-build.rst):

* setup -12.0 ps at two endpoints launched by raw-line flops at the end of
  a 110 um clock leaf, and behind it the stage gate ``_55249_`` (the white
  line buffer's gather address), whose enable comes from ``span_first``
  late in the cycle: -1.4 ps once the far-sink buffers were in;
* clock-pin slew at TT on 26 pins (163.5 ps against 60 ps);
* port-register skew of ``clk_pix`` at SS, 52.4 ps against 46.3 ps, at
  the raw input registers (``u_seq.raw_data_q``, ``raw_last_q``,
  ``raw_user_q``);
* three input pins at 330.6 ps of slew against 320 ps behind the OR3x1
  ``_45260_``, which drives a 78 um net.

2. Reading the database
-----------------------

A session on the routed database with its SPEF at both corners (the
ECO's own setting) gave these causes:

* The 16 raw input registers hang on two leaves (``clknet_1_0__leaf__30115_``
  and ``clknet_1_1__leaf__30115_``) behind their stage gate ``_55304_``,
  from -52.4 to -45.6 ps from the mean arrival. Paths from them have 133 ps
  of setup slack and paths into them 21.6 ps of hold slack, so their clock
  can come later by about 20 ps.
* The gate ``_55249_`` is clocked at 199.8 ps, while the flop that
  launches its enable (``span_first``) is clocked at 320.7 ps, behind the
  eight delay buffers that pad the free branch to the depth of the gated
  side. The enable path is 739 ps of logic with three long wires. Paths
  from the nine registers behind the gate (eight ``gather_address_q`` bits
  and ``gather_write_q``) have 585 ps of setup slack, and the enable's hold
  slack is 137 ps, so the gate's clock can come later.
* The slew pins are the only slew or capacitance violators.

3. Fix
------

``flow/eco.tcl`` (commits aa2a3c9 and c31eba5) adds three steps to the
far-sink buffers of the earlier ECO, each written as a rule rather than
by instance name (doc/specification.rst, hold repair):

* a leaf whose port registers arrive more than 30 ps before the mean, and
  none of whose sinks arrives after it, gets a ``BUFx2`` ahead of its leaf
  buffer, up to three, until its earliest sink is within 25 ps;
* ``repair_design`` for slew and capacitance;
* after setup sizing, a clock gate whose enable still misses 5 ps of
  margin gets a ``BUFx2`` ahead of its clock pin, up to three, while the
  paths from its registers keep 40 ps of setup slack and its enable and
  registers 10 ps of hold slack (the hold repair mends the rest).

The detailed route now starts again after DRT-1231 with the named cell's
nets unrouted, up to three attempts.

4. Trials before the reroute
----------------------------

Both trials ran the ECO's steps up to the reroute on run 40's routed
database at four threads, with the stage's own timer (runs.csv runs 45
and 46):

=================================  ==========  ==========  ==========
Figure (stage's timer, SS)         Route       Run 45      Run 46
=================================  ==========  ==========  ==========
Worst setup (ps)                   -12.0       +8.8        -4.8
Worst hold (ps)                    +4.8        +5.7        +6.7
clk_pix earliest, latest (ps)      .           247.2,      247.8,
                                               345.1       345.1
clk_pix spread (ps)                .           97.9        97.3
Clock buffers added                .           22          136
=================================  ==========  ==========  ==========

Run 45 had a unit error in the gate step's guards, which let it buffer
``_55249_`` (its enable went from -1.4 to +17.2 ps); the committed step
(aa2a3c9) compared the hold slack correctly and then skipped the gate at
18.9 ps of hold against its 40 ps guard. The guard was lowered to 10 ps
(c31eba5), because the hold repair that follows mends what the buffer
takes.

Run 46 added a step that buffered every clock leaf whose earliest sink lay
more than 70 ps before the latest (runs/eco-balance-trial.tcl): 114
buffers in three rounds moved the spread by 0.6 ps, because the leaves
that held the earliest sinks afterwards (configuration registers
``applied`` on two leaves of one gate) were not buffered, held by its setup
or hold guard (which of the two was not logged), and it cost 13.6 ps of
setup. It was set aside and is not in the flow; it
counts as a fourth attempt at the pixel tree's 80 ps skew.

5. The ECO of the release build
-------------------------------

``make signoff THREADS=10`` ran in the release build's folder (run 40's
clone), whose stages up to the route had unchanged inputs, so only the ECO
ran. The first attempt (aa2a3c9, run 47) skipped the gate on its 40 ps
hold guard and was stopped by hand 12 minutes in. The second (c31eba5,
run 48) made these changes before its reroute::

    eco: 20 clock buffers beside far sinks
    eco: leaf clknet_1_0__leaf__30115_ earliest now -23.4 ps from the mean
    eco: leaf clknet_1_1__leaf__30115_ earliest now -20.9 ps from the mean
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco: gate _55249_ enable -1.4 ps, 585.5 ps of setup from its registers,
         18.9 ps of hold: a buffer ahead of its clock pin
    eco: gate _55249_ enable now 17.2 ps
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 95 cells new or changed, 2279 nets to reroute (2027 beside them)

The detailed route computed pin access for 5,002 pins (324 unique
instance patterns, as many as the full route had), then ran its passes
over the whole die at ten threads: pass 0 in about 51 minutes (a CI run
shared the machine for its first 14) to 4,817 violations, pass 1 in about
46 minutes to 1,358. Early in pass 2 it stopped, 1 h 56 min after the
route began::

    [ERROR DRT-1231] Pin u_prev_fifo.entries\[26\]\[6\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_white_lines.u_white_line1.word\[49\]$_DFF_P_/SE does not have access point

The first pin is the one that stopped run 40's ECO, so the 1 um neighbour
reroute did not reach its cause (the cell stands about 10 um from the
nearest change, a far-sink buffer at (185.7, 73.3) um), and it tripled
the first pass's violations (4,817 against 1,617 in run 40). The stage's
retry unrouted that cell's five nets and called ``detailed_route`` again
in the same session; the router computed pin access for the same 5,002
pins, so the unrouted pin could not have gained an access point, and the
retry was stopped by hand in its first pass.

``flow/eco.tcl`` and the Makefile (commit 63db1af) now list the cells
that a DRT-1231 stop names in ``6_eco_access.txt``, with the routed
database's stamp, and run the stage again in a fresh session in which
those cells' nets lose their wires from the start; the neighbour reroute
is gone. For run 49 the list was written from run 48's log with the same
pattern that the stage uses, since run 48's code retried in its own
session instead.

Run 49 (commit 63db1af, ``make eco THREADS=10`` in the same folder) made
the same changes before its reroute and unrouted the ten nets of the two
listed cells::

    eco: 2 cells listed by earlier DRT-1231 stops
    eco: 95 cells new or changed, 262 nets to reroute (10 on listed cells)

Its pass 0 ended with 1,688 violations about an hour in, and pass 1 stood
at 80% with 1,307 when the machine was replaced; the build folder went with
it, so run 49 has no result.

6. A second clean build (run 50)
--------------------------------

The machine that held run 40's build was replaced, so ``make signoff
THREADS=14 SIGNOFF_CORES=14`` ran in a fresh clone of commit 2e3f2a3 with
an empty build folder (runs.csv run 50). The clone was advanced to commit
90f3886 during the detailed route; that commit changed no stage input
before the ECO, only the ECO's list of cells (below). Every stage up to
the route gave run 40's figures at fourteen threads:

==================  ==========  =============================================
Stage               Time        Result
==================  ==========  =============================================
Synthesis           50 s
Floorplan           27 s
Grid                110 s
Placement           310 s
Clock tree          363 s       setup -9.9 ps, clk_pix 262.4 to 376.6 ps
Global route        327 s       setup -26.2 ps after repair
Detailed route      10,060 s    0 violations, setup -12.0 ps, hold +4.8 ps
==================  ==========  =============================================

Because the routed database repeated run 40's, commit 90f3886 listed the
two cells of runs 40 and 48 in ``flow/eco.tcl`` from the start. The ECO
made run 49's changes and unrouted the listed cells' nets::

    eco: 2 cells listed by earlier DRT-1231 stops
    eco: 95 cells new or changed, 262 nets to reroute (10 on listed cells)

Pin access took 4 min 52 s; pass 0 took 43 min to 1,688 violations and
pass 1 37 min to 1,208. Early in pass 2, 6,255 s after the route began,
it stopped on two other cells::

    [ERROR DRT-1231] Pin histogram\[356\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_spatial.operand_q\[16\]\[7\]$_DFF_P_/D does not have access point

The stage listed them and began its second attempt with four cells
listed; that attempt was still in its pass 0 at this commit and was
stopped unfinished, so it has no result. Both stops of each attempt fall in pass 2, on untouched scan
flops (``SDFHx1``) whose nets keep their wires, and the listed cells'
nets routed through passes 0 and 1 each time.

A probe (runs/pin-access-probe.tcl, run 51) read the four pins' preferred
access points from the routed database as the route saved them, ran a
fresh ``pin_access`` on the same database and read them again: the points
are the same, and of 168,715 signal pins 3,138 have none, as many as the
six macros have signal pins (the 20 printed were macro pins). So the
stops are not a pin without an access point in pin access; they come
from the router's later passes, which rip up nets that kept their wires.
Where in the router that happens was not found. ``flow/eco.tcl`` now
lists all four cells from the start; the next stop, if any, is not known.

The reroute of this ECO again ran over the whole die in each pass (43 and
37 min at fourteen threads, against 2 h 41 min for the whole detailed
route), so the incremental reroute that the closure asked for is still
not met.

7. The cause of the DRT-1231 stops
----------------------------------

The router raises DRT-1231 when a worker finds a pin of one of its nets
and none of that pin's access points lies inside the worker's box. In
the passes after the first, a worker finds a net's pins from the ends of
the net's own wires inside its box that touch a pin shape; its box is a
block of gcells. So a wire vertex inside a pin, on a gcell line, with
every access point of the pin across that line, stops the pass whose
worker ends at that line, if that worker has anything to repair.

``runs/gcell-contact-probe.py`` (run 52) read run 50's routed database.
Of 165,576 signal pins of standard cells, 31,683 have a vertex of their
own net's wire inside the pin's box across a gcell line from the pin's
preferred access point, and 161 pins (157 nets) have such a vertex on a
gcell line itself. All four stop pins are among the 161::

    on-line u_spatial.operand_q\[16\]\[7\]$_DFF_P_/D _12138_ (100890, 54423)
    on-line u_white_lines.u_white_line1.word\[49\]$_DFF_P_/SE scan_en_tree_0_975_net (216600, 92925)
    on-line histogram\[356\]$_DFF_P_/SI net7743 (80940, 14157)
    on-line u_prev_fifo.entries\[26\]\[6\]$_DFF_P_/SI net11002 (196650, 72783)

(database units of 1 nm; the gcells are 570 nm wide, so 100890, 216600,
80940 and 196650 are gcell lines). In each case an M2 wire of the net
ends on the pin's M2 stub at the line, and the preferred access point
lies 27 to 993 nm away on the other side. The other 31,522 separated pins
did not stop any pass; the probe reads only the preferred access point,
and their vertices are likely at other access points of the pin, which
the router may use. This is a reading of the router's code and of the
database, not a test inside the router.

``flow/eco.tcl`` now finds these pins in the ECO's own session
(``boundary_contacts``, the same 161 pins in 7 s) and reroutes their nets
from the start, with the four listed cells kept as the record.

8. The ECO's first finished reroute (run 54)
--------------------------------------------

``make signoff THREADS=14 SIGNOFF_CORES=14`` ran again in run 50's build
folder at commit 33d4b99; every stage up to the route was unchanged, and
the attempt with only the four listed cells (run 53) was stopped by hand
23 minutes into its pass 0 to restart with the new rule. The ECO made the
same changes as in runs 48 to 50 and rerouted 423 nets::

    eco: 4 cells listed by earlier DRT-1231 stops
    eco: 151 nets rerouted for pins touched at a gcell line away from their access points
    eco: 95 cells new or changed, 423 nets to reroute (20 on listed cells, 151 at gcell-line contacts)

No pass stopped:

=====  ==========  ==========
Pass   Violations  Time
=====  ==========  ==========
0      1,891       38 min
1      1,158       37 min
2      1,149       20 min
3      11
4      4
5      3
6      0
=====  ==========  ==========

The detailed route took 7,425 s (2 h 04 min, pin access included) and the
stage 7,664 s. Its own timer on the extracted database read setup +7.6 ps
(from -12.0 ps) and hold -11.1 ps. The reroute again ran over the whole
die in passes 0 to 2, so it costs about 70% of the route's own detailed
route (2 h 48 min); the incremental reroute of the closure's finding 3 is
not met.

The finish stage, the views (VIEWS PASS, Liberty within 2.7 ps of flat
timing at WC) and the whole sign-off run in both modes followed. Against
run 41 the sign-off run gave:

===========================  ===================  =====================
Item                         Run 41               Run 54
===========================  ===================  =====================
Setup, SS                    -12.0 ps             +7.6 ps, met
Clock-pin slew, TT           163.5 ps on 26 pins  met
Port-register skew, clk_pix  52.4 ps              met
Slew, electrical             330.6 ps at 3 pins   met
Hold, both modes             met                  -12.5 ps at FF, missed
===========================  ===================  =====================

So the ECO's clock, slew and setup steps reached their targets on the
rerouted database, and the four pending rows for them were removed. The
verdict was SIGNOFF FAIL with 24 checks passed: the hold miss, those four
stale rows and the record of the moved figures. With the rows renewed
and ``--record`` (run 55) the run ends SIGNOFF OPEN on hold alone.

9. Hold after the reroute
-------------------------

Hold fails at one or two of 20,743 endpoints in both modes at every
corner, worst -12.5 ps at FF, from ``s_raw_tlast`` to
``u_seq.raw_last_q`` (and from ``s_raw_tuser`` to ``u_seq.raw_user_q``
at FF). The capture clock of the raw input registers passes three of the
ECO's new buffers: the far-sink buffer ``clkbuf_split16235`` ahead of
their stage gate ``_55304_``, the buffer ``clkbuf_skew16255`` ahead of
their leaf and the far-sink buffer ``clkbuf_split16239``. At FF it
arrives at 213.3 ps on the rerouted database and at 195.5 ps in a copy of
the ECO's timer before the reroute; those three stages take 57.9 ps on
the rerouted database and 41.7 ps in that timer, 16.2 ps of the 17.8 ps.
The ECO's timer had the routed database's SPEF, which holds no
parasitics for the nets that the ECO creates or for their new pins, and
its log warns three times (EST-0027) that it used wire-load models,
which give those nets no wire; so the hold repair, with its 5 ps margin,
saw +6.8 ps where the rerouted database reads -10.1 ps in the flow's own
fast corner (sign-off: -12.5 ps at FF).

Two ways were tried in the ECO's timer before the reroute (a copy of the
ECO's steps, not committed): estimating every net from placement and
then reading the SPEF again, which the estimator refused (EST-0104,
inconsistent parasitics state) when estimated before the incremental
global route, and which, estimated after it, changed the ECO's decisions
(no buffer ahead of the raw registers' leaves, three gate buffers instead
of one) and asked for 231 hold buffers against a worst of -21.9 ps. Both
rest on estimates of the clock nets that no routed figure has checked.

The third, run 56 (``runs/eco-hold-trial.tcl`` of commit 533841a),
repairs hold on the rerouted database with its own extracted SPEF and
reroutes what that changes, writing outside the build folder: 7 hold buffers (13 cells) took the worst hold from -10.1 to
+6.3 ps in its timer, with setup at +7.6 ps, and 131 nets went to the
router (110 of them at gcell-line contacts, found again on the rerouted
wires). Its pin access and passes 0 to 2 (963, 826 and 807 violations,
each about as long as the ECO's) ran without a stop; pass 3 stood at 40%
with 608 violations after 10 min when the run was stopped with the rest of
the work, so it has no routed figure. A change of 13 cells thus costs about as much routing time as the
ECO's 95, because each of the first three passes covers the whole die.

10. Reroute with held wires
---------------------------

Every reroute so far ran ``detailed_route`` on the whole routed database,
whose first passes rip up and reroute untouched nets across the die
whatever the size of the change: 38, 37 and 20 minutes for the ECO's 423
nets (run 54) and about as long for the hold repair's 131 (run 56), and
the DRT-1231 stops of sections 5 to 7 all lay on nets that the ECO had
not touched. The stages now route the changed nets alone
(``flow/reroute.py``, ``flow/reroute.tcl``, commit c08ec00):

* the stage's edits end by saving the edited database without fillers and
  the list of nets that lost their wires;
* ``reroute.py convert`` turns every other routed signal net into a
  special net whose wire becomes fixed special shapes (segments and vias
  from the wire's path iterator, the router's patch rectangles from the
  wire's raw entries, which the Python decoder cannot return) and writes
  that as DEF;
* ``reroute.tcl`` reads the DEF in a scratch session, with the functional
  constraints so that clock nets keep the clock layers, and runs global
  and detailed routing, which now route only the listed nets; it stops
  unless the router's last pass reports zero violations;
* ``reroute.py splice`` copies each listed net's new wire into the edited
  database, and stops unless the copy has the same shapes as the routed
  wire;
* ``flow/eco_close.tcl`` fills, connects the supplies, checks the
  placement, saves the stage's database and extracts it.

The held nets keep their own wires in the database; the special shapes
exist only in the scratch session. For runs 58 to 62 the ECO's DRT-1231
retry, its list of stop cells and the gcell-line rule of section 7 were
removed, since held wires are never ripped up; they are back with the
ECO's whole-database reroute (end of this section).

Run 57 tried it on run 54's ECO database with 130 nets' wires taken off
(120 signal and 10 clock nets drawn with a fixed seed,
``runs/held-reroute-trial.py``), at four threads beside a fourteen-thread
run: pin access 10.5 min, passes 0 to 3 with 118, 3, 2 and 0 violations,
45 min of detailed routing in all; all 130 wires were copied back, and
``eco_close.tcl`` on the result read setup +7.6 ps and hold -10.1 ps, as
before the wires were taken off. The first ECO run with the new stages
(run 58, c08ec00) stopped after its global route on a quoting error in
the router's command (fixed in f72e71b).

Run 59 (``make signoff THREADS=14 SIGNOFF_CORES=14`` at f72e71b in run
50's build folder, stages through the route unchanged):

=========================  ====================  =====================
Figure                     Run 54 (whole die)    Run 59 (held wires)
=========================  ====================  =====================
ECO: cells changed         95                    95
ECO: nets rerouted         423                   252
ECO: violations by pass    1,891 / 1,158 /       568 / 34 / 20 / 6 /
                           1,149 / 11 / 4 / 3 /  6 / 0
                           0
ECO: detailed route        7,425 s               1,058 s (pin access
                                                 167 s included)
ECO: stage                 7,664 s               1,572 s
ECO: setup / hold (flow)   +7.6 / -11.1 ps       +7.8 / -11.9 ps
Hold stage: buffers        (run 56: 7)           10 (19 cells)
Hold stage: nets rerouted  (run 56: 131)         30
Hold stage: violations     (run 56: stopped in   10 / 0
                           pass 3)
Hold stage: detailed route                       177 s
Hold stage: stage                                628 s
Hold stage: setup / hold                         +7.8 / +5.9 ps
=========================  ====================  =====================

The ECO's passes 0 and 1 took 5 min 39 s and 6 min 48 s at fourteen
threads (about 66 and 80 CPU-minutes, against 6.6 and 9.9 CPU-hours for
the first route's passes), the hold stage's 39 and 41 s; how much of the
ECO's time is the fixed cost of the router's windows over the die and how
much its long clock nets was not measured. So a reroute now costs minutes
where it cost hours, and the two ECO stages together took 37 min where
the single ECO took 2 h 08 min.

The finish stage and the whole sign-off run in both modes followed. Hold
was met at every corner in both modes, and the pending hold row was read
as stale. But ``routing`` and ``drc`` failed: 44 corner-spacing markers
(8 on M2, 36 on M3, the 20 nm corner-to-corner rule) in sign-off's
routing check and 29 in the deck (M2.S.6 and M3.S.6), each between a new
wire of the ECO or hold stage and a held wire. The router had reported
0 violations in its scratch sessions. ``drt::check_drc`` on the spliced
database in a 4 x 3 um box around one of them, ``_04440_`` against
``net6377`` at (212.969, 162.207) um, reported the corner-spacing marker;
the same box of the scratch database, where ``net6377`` is special
wiring with the same shapes, reported none. So the router does not check
corner spacing against special wiring, and the scratch route cannot see
those markers. Own checks on run 59's database: scan flush, four-state
check, power (idle 4.6%, half rate 52.9%, static 9.6% of the 22.75 mW
full load, all estimates) and SLVT pass; clk_pix insertion 391.6 ps and
skew 140.4 ps (latest sink ``u_white_lines.line_access_q`` behind the
far-sink buffer ``clkbuf_split16244``, 92.2 ps from its leaf's output),
worse than run 54's 372.4 and 121.0 ps; the ECO's 48 rerouted clock nets
are 5% longer than their pins' half-perimeters, so no detour explains it,
and the cause was not found.

Each reroute now runs in rounds (``flow/reroute.sh``, commit 09ec9c5):
after the splice, ``drt::check_drc`` runs on the spliced database on each
64 um tile of the die that the round's new wires reach, and the nets of
every marker that names one of them lose their wires and are routed in
the next round, with everything else held; the stage fails if a marker
remains after four rounds. Markers that name none of the round's nets
(the checker reports about 200 of them on the untouched route in four
tiles, none of which sign-off reports) are left to sign-off. On run 59's
hold-stage database the check found the four corner-spacing markers of
that stage's nets that sign-off had reported, and a second round of their
8 nets left none (run 63, 188 s for three tiles).

Run 62 (``make signoff`` at 7b7d268 in the same build folder) ran the
ECO in rounds. The check found exactly the 44 markers that sign-off had
reported on run 59 (the same edits give the same first round), but the
rounds did not converge:

=====  ======  ===============  ==================  =================
Round  Nets    Detailed route   Check (tiles)       Markers on round
=====  ======  ===============  ==================  =================
1      252     1,247 s          381 s (12)          44
2      66      1,007 s          358 s (12)          22
3      30      929 s            431 s (11)          32
4      35      851 s            382 s (9)           54
=====  ======  ===============  ==================  =================

Each round's reroute of a few nets spread over the die made new
corner-spacing markers with other held wires, often on the same few
nets (``net2580``, ``net2583`` and ``net2592`` of the raw line buffers'
dense rows in rounds 2 to 4), and the stage failed after round 4 as it
must. A round also costs about as much for 30 nets as for 252, since the
router's first two passes visit every window that a listed net's guide
touches. A whole-database ``detailed_route`` on round 3's spliced
database, where no wire is special (run 64, eight threads at lower
priority beside run 62), spent its pass 0 visiting the whole die (10% in
4 min 37 s, 20% in about 15 min) and was stopped there without a result.

So the ECO goes back to the whole-database reroute of run 54 (its
``flow/eco.tcl`` and Makefile recipe as at commit b3a2c1f, with the
gcell-line rule and the DRT-1231 retry), which routed clean in 2 h 04
min, and only the hold stage, whose few nets lie together, keeps the
held-wire reroute with rounds. No build has run that combination to the
end: run 65 started it in the same build folder and was still in its
ECO stage at the commit that records it.

11. Near nets kept as regular wiring (runs 68 to 71)
---------------------------------------------------

Since the router checks corner spacing only against regular wiring, commit
a88ba32 kept the held nets beside the changed nets as regular wiring in the
scratch session: each round first global-routed the changed nets with every
other net special (``flow/reroute_guides.tcl``), and a second conversion
left as regular wiring every held net with a shape within 0.5 um of one of
those guides on any layer, except nets whose wire touches a pin at a gcell
line away from its access points (section 7; the Python rule found the same
157 nets in run 50's routed database as the Tcl one). The router's first
passes then route only the nets without wires and see the near nets' wires
as they see any routed net; the near nets that it moves were copied back
too. The ECO went back to the scratch reroute in that commit.

The near set is large, because a guide covers whole gcells of dense logic:

======  ================  ==========  ======================================
Run     Nets to route     Near nets   Outcome
======  ================  ==========  ======================================
68      252 (1.0 um)      22,771      stopped at 10% of pass 0 (4 threads),
                                      15 GB and rising
69      66 (0.5 um)       15,265      pin access 14 min at 4 threads; pass
                                      0 at 10% after 5 min; stopped for
                                      memory
71      252 (0.5 um)      18,961      pin access 6 min 50 s; pass 0 at 80%
                                      after 31 min 41 s with 2,373
                                      violations, 22.5 GB; stopped for
                                      memory
======  ================  ==========  ======================================

An offline count on run 69's database gave 8,249 near nets even at 0.05 um
on the guide's own layer. Run 71 was the whole ECO stage in a copy of run
50's build folder at lower priority beside run 67: its pass 0 ran about as
slowly as the whole-database pass 0 (1,891 violations in about 50 minutes
in run 67) and left more violations, so the near nets cost what the
whole-database reroute costs, and the memory of a second full router
beside another run stopped it. The near-net reroute was taken out again,
and the flow keeps the whole-database ECO with the held-wire hold stage.
The router's time goes with the regular wiring in its windows, not with
the nets that it routes; runs/route-runtime.rst, section 6, follows that.

12. The committed flow to the end (runs 67 and 73)
--------------------------------------------------

Run 67 (``make signoff THREADS=14 SIGNOFF_CORES=14`` at commit e9b471a in
run 50's build folder, stages through the route unchanged) ran the ECO's
whole-database reroute and then the hold stage:

=========================  ==================================================
Step                       Run 67
=========================  ==================================================
ECO: changes               as in run 54 (95 cells; 252 changed nets and 151
                           gcell-line nets rerouted)
ECO: violations by pass    1,891 / 1,158 / 1,149 / ... / 0, as in run 54
ECO: stage                 10,260 s (7,664 s in run 54; runs 68 to 72
                           shared the machine)
Hold stage: repair         -10.1 ps before, 7 hold buffers, 13 cells
                           changed, 21 nets
Hold stage: round 1        detailed route 336 s, 0 violations; the check of
                           3 tiles flagged 2 nets
Hold stage: round 2        2 nets, 48 s; no marker left on them
Hold stage: stage          1,468 s; setup +7.6 ps, hold +6.3 ps (flow timer)
=========================  ==================================================

The whole sign-off run met hold at every corner in both modes (+4.5 ps at
FF in both modes, +21.6 ps at SS), setup (+7.6 ps), routing, drc, lvs, IR
and every other check; its verdict was SIGNOFF FAIL only because the
pending hold row had nothing left to cover. The row was removed, and the
record run on the same database (run 73, commit 693fc95) gave
SIGNOFF PASS. The project's own checks passed on it except the
pixel tree's insertion and skew, which stay at 372.4 and 121.0 ps.

13. What stayed open after run 73
---------------------------------

* A clean build from an empty folder has not been run to the end at
  these commits (run 60 was stopped in its route's pass 1); runs 67 and
  73 reused run 50's stages through the route. It takes about 7 hours.
* The ECO's reroute still covers the whole die. The held-wire reroute
  cannot see corner spacing against fixed wiring (runs 59 and 66), its
  rounds did not converge on the ECO's nets (run 62), and near nets kept
  as regular wiring cost as much as the whole-database reroute (section
  11). Repairing the spliced database with single router steps limited to
  the markers' windows is not yet tried.
* The pixel tree: insertion 372.4 ps and skew 121.0 ps by
  scripts/physical.tcl on runs 54's and 67's databases (357.2 and 116.1 ps
  before the ECO), 391.6 and 140.4 ps on run 59's; the far-sink buffers
  that met the clock-pin slew add a stage at the latest sinks. The skew
  stays a miss after four attempts.

14. The ECO's clock steps ahead of the detailed route (runs 76 to 78)
--------------------------------------------------------------------

The ECO's whole-database reroute cost 2 h 8 min to 2 h 51 min (runs 54 and
67), and the held-wire rounds did not converge on its 252 nets (run 62),
of which its 23 clock buffers and their leaf nets were most. Its clock steps
do not need a routed database: the far-sink split is geometric (sinks
against their driver), and the early port registers and late-enabled gates
are found by the timer. Commit 1e8575f therefore takes them in the
global-route stage (``flow/grt.tcl``), after the global route and before the
setup and hold repair, with the same parameters; the routed database's ECO
(``flow/eco.tcl``) repeats the same steps, sizes for setup and repairs
hold on the extracted parasitics, and routes what it changed with every
other wire held, in the rounds that the hold stage uses. The global route
now offers M2 0.6 and M3 0.45 of their capacity (runs 70 and 75,
route-runtime.rst, section 6).

Run 76 ran the new global-route stage on run 50's clock-tree database:

===============================  ==========  ==========
Figure (stage's timer, SS)       Run 50      Run 76
===============================  ==========  ==========
Overflow                         0           0
Far-sink buffers                 (ECO: 20)   20, the same nets
Buffers ahead of port leaves     (ECO: 2)    0
Buffers ahead of gate clocks     (ECO: 1)    9
Hold buffers                     731         1,320
Setup after repair (ps)          -26.2       +0.1
Hold after repair (ps)           +25.0       +25.0
Cells                            .           51,671
===============================  ==========  ==========

On global-route parasitics no port register arrived 30 ps before the
clock's mean, so the two buffers that the ECO put ahead of the raw input
registers' leaves are left to the ECO on the routed database. Nine gates
took a buffer ahead of their clock pin, against one on the routed
database: the global route's estimate is slower than extraction (run 50:
-26.2 ps there, -12.0 ps routed). Three gates kept +1.5 to +4.8 ps, their
registers' own slack. The extra clock buffers and the tree's new stages
cost 589 more hold buffers. Two first attempts stopped on a floating-point
exception in the detailed placer (pointOffMacro, inside insert_buffer ahead
of a single load), because the placer's grid did not exist yet in the
session; a detailed placement of the legal placement first builds it.

Run 78 ran the new ECO's edit on run 50's routed database, which has none
of these changes: it made the same 95 changes as runs 48, 54 and 67 and
wrote the 252 nets for the held-wire reroute, which was not run. It shows
only that the stage's edit runs.

Run 77 (``make signoff THREADS=14 SIGNOFF_CORES=14`` in a fresh clone of
1e8575f with an empty build folder) repeated run 50's stages to the tree and
run 76's global route. The detailed route stage took 7,796 s (run 50:
10,060 s); the router left 9,861, 1,010, 446, 10 and 0 violations after
passes 0 to 4 (2 h 3 min 36 s; peak 25.9 GB), and the routed database read
setup +17.5 ps and hold -3.0 ps (run 50: -12.0 and +4.8 ps). The ECO on it
still found 9 far-sink groups (the buffers placed at global route moved in
legalization), 2 early raw-input leaves (-31.9 and -31.5 ps to -14.3 and
-13.3 ps from the mean), no late gate, 1 slew and 1 hold repair: 27 cells
and 39 nets against run 67's 95 cells and 403 nets. The held-wire round 1
routed them clean in 481 s; its check flagged 21 nets (20 corner-spacing
markers between new and held wires). Round 2 left 4 violations between
net2582, freed after round 1, and net3172, still held, which the router
cannot move, and the stage stopped on them as written, so run 77 has no
ECO database. Commit c8276a5 flags the nets that the router's report names
for the next round instead, so that the held one is freed too; it has not
run. Since ``flow/eco_procs.tcl`` is an input of the global-route stage,
that commit also invalidates run 77's global route and route (run 79 was
stopped when the global route began again).


15. Why the held-wire rounds do not converge (run 80)
-----------------------------------------------------

Commit d7767ce moved the clock procedures to ``flow/clock_procs.tcl``, so
that the reroute procedures are no longer an input of the global-route
stage, and commit 21460cf moved the parsing of the router's marker report
into ``router_named_nets``, which ``make reroute-check`` now feeds a report
naming two nets and one naming none. Run 80 (``make signoff THREADS=14
SIGNOFF_CORES=14`` in a fresh clone of 21460cf with an empty build folder,
on a host about 2.7 times as fast as that of run 77) repeated run 77's
stages exactly: the same global route (51,671 cells), the same router
violations after each pass (route-runtime.rst, section 7), setup +17.5 ps
and hold -3.0 ps on the routed database, and the same 27 ECO cells and 39
nets. The held-wire rounds then went:

=====  ==========  ===================================================
Round  Nets        Result
=====  ==========  ===================================================
1      39          routed clean; the check flagged 21 nets (20
                   corner-spacing markers)
2      21          the scratch router left violations between net2582
                   and net3172, both flagged (c8276a5); the check
                   flagged 16 nets
3      17          routed clean; the check flagged 37 nets (30
                   corner-spacing markers)
4      37          routed clean; its check was killed for lack of
                   memory (17.7 GB resident), because the two probe
                   sessions below ran beside it, and the stage failed
                   there, so round 4's markers are not known
=====  ==========  ===================================================

Each round frees the round's net and the held net of each marker, and the
freed held nets make new markers against the nets still held, so the list
grew from round 2 to round 4 instead of shrinking; whether round 4 would
have ended clean is not known, since its check did not finish. The cause is in the scratch session itself. The
probe runs/corner-spacing-probe.tcl ran the router's checker
(``drt::check_drc``) on the six tiles of round 3, once on the scratch
database, where every held net is special wiring, and once on the spliced
database, where the same wires belong to ordinary nets: the scratch
database gave 7 markers on the round's nets, all end-of-line rules on two
nets, and none of corner spacing; the spliced database gave 37, 30 of them
corner spacing, at the same places. The router checks its work with that
checker, which measures the corner-spacing rule between the shapes of
ordinary nets only (special wiring enters its spacing checks separately),
so a scratch route cannot see a corner-spacing miss against a held net,
and no number of rounds removes that blind spot.

Commit 70abeba therefore has the ECO route the whole die again after its
edit (``flow/reroute_whole.tcl``): every signal wire is removed, and the
global and detailed routes run with the route stages' layers and
adjustments; the detailed route must end with no violation. On this host
that costs about one route stage (2,856 s in run 80). The ECO's hold
margin rose from 5 to 15 ps, since a new route moves every net's
parasitics; the hold stage keeps the held-wire rounds for its few nets and
falls back to the same whole-die route if markers remain after round 4.
Run 81 continued run 80's build folder at commit 70abeba: the stamps of
every stage through the route matched, since no input of those stages
changed, and the ECO and the later stages ran.

16. The whole-die ECO reroute and series split buffers (runs 81 and 82)
-----------------------------------------------------------------------

Run 81 continued run 80's build folder at commit 70abeba (the stamps of
every stage through the route matched). The ECO made the same edit with a
15 ps hold margin (41 cells, 61 nets), removed every signal wire and routed
the die again: global route 10 s, detailed route 3,478 s with 9,734, 979,
514, 9, 1, 1 and 0 violations after passes 0 to 6 (peak 26.2 GB), and
setup +13.9 ps and hold -6.1 ps on its extraction. The hold stage added 2
hold buffers and routed their 6 nets with the rest held in one round
(hold +5.3 ps). The whole sign-off run on that database failed on one item
only::

    FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/clk_pix: 0.055611 ns (at most 0.046295),
        s_prev_tready$_DFF_P_/CLK at 0.3486, mean 0.293; 1 of 85 port registers over

The register's clock path ended in two split buffers in series,
``clkbuf_split16838`` and ``clkbuf_split15479``, each with a single load
at the same spot. The global-route stage had split that far group, and the
buffer then moved in legalization, so that the ECO's far-sink step on the
routed database took the buffer's input for a far sink and put a second
buffer ahead of it. All nine of the ECO's far-sink buffers were of that
kind. Commit fc80db3 merges such pairs in the hold stage
(``collapse_split_chains`` in ``flow/eco_hold.tcl``): the first buffer
takes the second one's loads, and the second buffer and its net are
removed. Only the clock net that gains the loads is rerouted. On run 81's
ECO database the step removed nine buffers, and the hold repair that
follows then needed no buffer. A cleaner fix would keep the far-sink step
from taking a split buffer's input for a sink, but that step is an input
of the global-route stage, so the change would cost a new route. It is
listed as open.

Run 82 continued the same build folder at fc80db3, and only the hold stage
and later stages ran. The hold stage removed the nine series buffers and
routed their 9 clock nets with the rest held in three rounds (9, 4 and 2
nets; 524 s), to setup +13.8 ps and hold +7.2 ps.

17. The hold stage's whole-die fallback (run 93)
-----------------------------------------------

The hold stage falls back to a whole-die route when markers remain after
its four held-wire rounds (``flow/reroute.sh``). Run 93 forced that branch
on a scratch copy of run 86's hold-stage edit, with its two listed nets
(``_08962_`` and ``net4640``). ``runs/fallback-plant.tcl`` added an M1
segment to each of four held nets over an output pin stub of the next net,
as a chain, because a round frees both nets of a marker and a single plant
would be gone after one round. The stage's own script then ran unchanged at
eight threads:

====  =====  =====  ==============================  ==================
Round Nets   Tiles  Markers on the round's nets     Short
====  =====  =====  ==============================  ==================
1     2      2      1 of 36                         net4640, net6902
2     2      2      1 of 35                         net6902, net15641
3     2      1      1 of 34                         net15641, net15642
4     2      1      1 of 33                         net7058, net15642
====  =====  =====  ==============================  ==================

After round 4 the script logged ``markers remain on 2 nets after 4
rounds; the whole die is routed again``. The whole-die route removed the
wires of 53,258 nets and ended with no violation after seven passes
(9,698, 896, 466, 7, 5, 5 and 0) in 5,229 s, with a peak of 24.6 GB, on a
host shared with two clock-tree trials. The closing step placed the fillers
and wrote the database, its SPEF and report, and make exited 0.

The stage passed with hold at -3.7 ps in its own report (run 86: +7.2 ps)
and setup at +10.7 ps. Its hold repair works on the parasitics of the
wiring that it then throws away, and nothing after the fallback repairs or
checks hold, so any run that falls back can end so. The planted shorts
were not looked for on the saved database, though the route removed every
signal wire. The fix (a hold check and repair after the whole-die route)
changes an input of the ECO and hold stages and was not made for release
1.1; it is listed as open.
