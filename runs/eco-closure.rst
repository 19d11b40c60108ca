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

7. What stays open
------------------

No rerouted database of the ECO has been judged by sign-off, so the
latest sign-off figures are still run 41's (setup -12.0 ps, clock-pin
slew 163.5 ps at TT, port-register skew 52.4 ps, three slew pins), each on
its pending row with the ECO's figure before the reroute. The pixel tree's
skew (97.9 ps in the ECO's timer against 80 ps) stays a miss after four
attempts.
