.. ============================================================================
.. route-runtime.rst       Where the detailed router spends its time
.. ============================================================================

Detailed routing time
=====================

1. Finding
----------

The first complete route (runs.csv run 17) took 2 h 17 min at eight
threads, and passes 0 to 2 were two hours of it. Every ECO reroute that
reopens the whole die pays for pass 0 again, so the cause was looked for
once, on the routed database of run 17 and its router log.

2. What was read
----------------

Passes 0 to 2 each rerouted all of the design's pins (about 150,000), so
their time is the sum of the cost of each pin's access and its repair. The
cost of a pin and the markers of each pass were sorted by the kind of cell
and the local cell density around it:

=====================================  ==========================
Figure                                 Run 17
=====================================  ==========================
Time per pin, ordinary cell            0.034 s
Time per pin, clock buffer A or Y      0.85 s (about 25 times)
Clustered SLVT clock buffers           2,071 (440 of them dummy loads)
Their share of the sampled time        about one third
Their share of the markers             about one quarter
Time per pin against local density     flat up to 75%
Via stacks' share of the markers       twice their share of pins
=====================================  ==========================

The clock buffers stand in tight clusters beside their sinks, abutting one
another with their wide output pins on M1 and M2, so the router
reworks each one through several iterations. Density, congestion and the
SRAM pins are not the cause: the cost per pin is flat up to 75% density,
the global route had no overflow and the macro channels converged as fast
as the logic (run 12).

3. Fix
------

The committed tree stage builds no dummy loads (``-dont_use_dummy_load``,
374 to 440 cells fewer) and keeps one free site on each side of every tree
cell before the post-tree legalization (runs/cts-closure.rst). Both also
served the tree's own figures.

4. Result
---------

The release build (runs.csv run 40) routed with the fix at ten threads. It
did not route faster:

=================  ==================  ==================
Pass               Run 17, 8 threads   Run 40, 10 threads
=================  ==================  ==================
Pin access         not read            5 min 53 s
0                  40 min 36 s         44 min 47 s, 12,535 violations
1                  50 min 22 s         68 min 27 s, 1,326
2                  28 min 50 s         37 min 6 s, 948
3                  15 min 44 s         19 min 48 s, 24
4 and later        1 min 39 s          8 min, 0
Whole route        2 h 17 min          2 h 58 min
=================  ==================  ==================

Pass 0 left about as many violations as before, so the clustered tree
buffers were not what made the first passes slow, or not alone. The machine
also ran other jobs beside this route (a CI run of four threads and analysis
sessions of two), so the times are not a clean comparison. The cause of the
route time stays open.

5. What went unchecked
----------------------

The scripts that sampled the router's time and sorted the markers, and
their full tables, were lost when the machine that ran them was stopped;
the figures above are what was carried over from them and cannot be
rebuilt from this repository. The fix was not tried on its own before the
full pass.

6. Where the passes spend their time (run 50) and a layer adjustment (runs 70, 72)
--------------------------------------------------------------------------------

The router's log of run 50 (fourteen threads, alone on the machine) gives
each pass's time and the markers that it leaves:

=====  ==========  ==========  ===========================================
Pass   Time        CPU time    Violations left
=====  ==========  ==========  ===========================================
0      33 min      6.6 h       12,535: 7,360 on M2 (3,090 end-of-line
                               keep-out, 2,221 rechecks, 1,210 shorts),
                               3,314 on M3
1      52 min      9.9 h       1,326
2      41 min      5.4 h       948
3      24 min      2.9 h       24
4 to 6 9 min       1.2 h       0
=====  ==========  ==========  ===========================================

Passes 1 to 3, which repair what pass 0 left, take 2 h of the 2 h 41 min,
and 59% of pass 0's markers lie on M2, the layer of every pin's access. The
ECO's reroutes point the same way: with only the changed nets routed and
every other net fixed, the router still spent about as long on each pass of
the whole die (runs 54, 67 and 71, eco-closure.rst, sections 8 and 11), so
its time goes with the wiring in its windows and the markers to repair, not
with the number of nets that it routes.

The global route allowed every layer from M2 to M7 the same 0.25
adjustment, and put 141,483 of its demand on M2. Run 70 gave M2 an
adjustment of 0.6 and M3 0.45 (M4 to M7 kept 0.25) on run 50's clock-tree
database: no overflow, M2 demand 90,272 and M3 157,730 (from 183,649),
with M4 and M5 taking the rest (135,269 and 68,751 from 92,486 and 45,961)
for 0.8% more wirelength, and setup met after the global route's repair
(+0.1 ps, against -26.2 ps in run 50). Run 72 routed that database, at
fourteen threads beside the sign-off run of run 73 and the views of run
74, so its times are not comparable. Pass 0 left fewer violations at each
progress report than run 50's: 1,906 against 2,567 at 30%, 3,749 against
4,890 at 60% and 4,972 against 6,581 at 80%, about a quarter fewer. A
memory watchdog stopped it at about 85% of pass 0, when the sign-off run's
and the views' sessions beside it left less than 3 GB, so it has no full
count, no later pass and no routed database. Run 75 routed it again, beside
a CI run for its first 20 minutes and alone after; its progress reports
repeated run 72's, and pass 0 ended with 10,073 violations against run
50's 12,535:

============  ============  ============
Layer         Run 50        Run 75
============  ============  ============
M2            7,360         5,504
M3            3,314         2,548
M4            1,279         1,347
All           12,535        10,073
============  ============  ============

Pass 0 took 39 min 42 s and 7.0 CPU-hours (run 50: 33 min, 6.6 CPU-hours),
so the first pass costs no less. Pass 1, alone on the machine, took 46 min
17 s and 8.5 CPU-hours to 1,042 violations (run 50: 52 min 31 s, 9.9
CPU-hours, 1,326). Pass 2 and the later ones were still running at the
commit that records pass 1, so the whole route's time is not known. The
adjustment is not yet in the flow: only a whole route can show what it
saves.

7. The whole route with the adjustment (runs 77 and 80)
-------------------------------------------------------

Commit 1e8575f put the M2 0.6 and M3 0.45 adjustments into the flow's
global-route stage, together with the ECO's clock steps (runs.csv run 76).
Run 77, a clean ``make signoff THREADS=14`` of that commit, and run 80, a
clean build of commit 21460cf on a later host, routed the same
global-route database (same cell count, 51,671, and the same buffers) and
left the same violations after every pass. The router's log of each:

=====  ===============  ===============  ===========================
Pass   Run 77           Run 80           Violations left (both runs)
=====  ===============  ===============  ===========================
0      32 min           11 min 11 s      9,861
1      54 min           16 min 29 s      1,010
2      23 min           9 min 34 s       446
3      12 min           5 min 47 s       10
4      under 3 min      1 min 26 s       0
All    2 h 3 min 36 s   44 min 36 s      (run 50: 2 h 41 min)
=====  ===============  ===============  ===========================

Run 80's router used 7.2 CPU-hours at a peak of 25.3 GB, and its route
stage took 2,856 s against run 77's 7,796 s: the later host is about 2.7
times as fast, so only runs 50, 75 and 77, whose first passes took 33, 40
and 32 minutes, compare by time. Among those, the adjustment took the
router from 2 h 41 min (run 50) to 2 h 4 min (run 77, 23% less), with
21% fewer violations after pass 0 (9,861 against 12,535) and none left
after pass 4 rather than pass 6. Both runs read setup +17.5 ps and hold
-3.0 ps on the routed database with its extracted parasitics (run 50:
-12.0 ps and +4.8 ps), with 286,866 um of wire and 453,872 vias in run 80.
