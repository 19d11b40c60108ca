.. ============================================================================
.. clock-structure.rst     Pixel clock structure for release 1.1
.. ============================================================================

Pixel clock structure: insertion and skew
==========================================

1. Finding
----------

Release 1.0 missed two targets of the specification, both on the ``clk_pix`` tree at SS: 364.9 ps of
insertion delay against 350 ps and 113.1 ps of skew against 80 ps (runs.csv run 86). The earlier trials
(runs/cts-closure.rst) changed the tree builder's settings on one tree structure. This record changes
the structure.

2. Diagnosis
------------

``scripts/clock_diagnosis.tcl`` sorts every ``clk_pix`` clock pin into a population by the gates on its
path and by its place (run 89). It reads one corner's views (SS), clears the derates as the project's
physical check does, and gives the arrival and the number of cells between the pin and each sink. The
excerpt in runs/clock-diagnosis.txt is from run 86's final database with its SPEF. The table below
gives the same measure on each stage of that build.

=========================================  ===========  ===========  ===========
Figure (ps)                                Clock tree   Global       Final
                                           (placement)  route        (SPEF)
=========================================  ===========  ===========  ===========
Least arrival                              266.2        273.0        251.7
Mean arrival                               319.8        332.7        297.9
Greatest arrival                           380.0        395.8        364.9
Spread                                     113.9        122.7        113.1
Stages from the pin to a sink              7 to 14      8 to 15      8 to 15
=========================================  ===========  ===========  ===========

The global-route estimate reads 30.9 ps later than the routed database at the latest sink and 9.6 ps
wider in spread. That is the margin that the attempts below were judged with.

On the final database the populations are as follows. Flops behind a gate of the free clock are the
register unit's pixel side, the sequencer and the stream FIFOs' port sides.

=========================================  ======  =======  =======  ========  =========
Population                                 Sinks   Least    Mean     Greatest  Stages
=========================================  ======  =======  =======  ========  =========
Behind a gate below the root gate          4,762   263.8    297.8    355.1     9 to 13
Channel flops behind a gate                2,069   275.4    307.6    350.8     9 to 11
Behind a gate of the free clock            1,407   251.7    283.9    318.7     10 to 13
Free clock, no gate                        30      301.2    303.7    332.1     14 to 15
Root gate, no gate of their own            46      295.1    300.4    351.7     12 to 14
Channel flops on the root gate directly    4       360.4    362.6    364.9     13 to 14
Channel flops of the free clock            9       261.7    276.0    289.1     10 to 12
Macro clock pins                           6       284.2    292.7    313.1     8 to 10
=========================================  ======  =======  =======  ========  =========

The earliest path (``u_regs.errors_pending[2]``, 251.7 ps) passes two delay buffers on the pin's net,
the free root buffer, three free-tree levels, two more delay buffers, its gate and a two-level tree of
its own. The latest (``u_raw_lines.gather_access_q``, 364.9 ps) passes the root gate, seven delay
buffers in a row (140 ps), four levels of a tree, a wire-repair buffer and a far-sink buffer that the
global-route stage added 84 um up the raw channel (52.1 ps for that last stage). So three causes set
the spread:

* Each gate had a tree of its own of one to four levels, so flops at one depth behind the root differed
  by up to two stages, and the builder padded the shallow branches with chains of delay buffers.
* The gates drove flops spread over up to 80 um (a gate in the middle channel also clocked flops in the
  west channel), which set the depth of their trees and left long leaf wires for the wire repair and
  the far-sink step.
* The far-sink step added a stage after the tree had been balanced.

3. Structure
------------

``flow/clock_structure.tcl`` holds the steps and ``flow/settings.tcl`` their figures. The clock tree
stage now builds the trees in this order:

1. Every clock gate below the root gate, the free root buffer or the ``clk_reg`` pin is cloned, so that
   each copy drives one group of at most 16 flops within 20 um (width plus height) and stands at its
   centre. The copies share the gate's enable and test enable. 268 gates became 934.
2. Flops with no gate of their own on those three nets get a ``BUFx4f`` per group (a matched stage),
   so that they sit as many cells from the pin as the gated flops.
3. The tree builder works only on the three root nets (``-clk_nets``). Gates and matched stages are its
   sinks and drive their flops directly, so no gate has a tree of its own.
4. A sink that the builder hangs on a branch buffer instead of a leaf gets a leaf buffer, so that every
   sink of a tree sits below as many buffers.
5. A leaf buffer slower than 50 ps at SS is resized from ``BUFx8`` to ``BUFx12``.
6. Each macro gate is moved to its leaf buffer's input, a stage up, because the macros hold their write
   data 50 ps after the clock at FF.
7. The free clock's root gets buffer stages at the pin until the middles of the free and gated arrival
   ranges are within 13 ps. The free side has 192 sinks against 664, so its tree is a level
   shallower.

The global-route stage and the ECO share two changed steps. The far-sink step no longer counts a
buffer's input as a sink, which was how it put a second split buffer in series ahead of the first
(runs.csv run 81). The step that delays a gate whose enable misses setup now leaves a gate whose flops
would then arrive within 35 ps of the clock's latest sink, because in attempt 1 such a buffer made the
latest sink of the global route.

4. Attempts
-----------

Each attempt ran the clock-tree and global-route stages on release 1.0's placed database at four
threads (runs.csv runs 90 to 92). The clock-tree figures are the diagnosis script's on the stage's
database with placement parasitics; the global-route figures are on a new global route of the stage's
database with the flow's layers.

==========================================  =========  =========  =========  =========
Figure                                      Release    Attempt 1  Attempt 2  Attempt 3
                                            1.0        (run 90)   (run 91)   (run 92)
==========================================  =========  =========  =========  =========
Steps of section 3                          none       1 to 3, 7  1 to 4,    1 to 7
                                                                  6, 7
Clock tree: least (ps)                      266.2      210.9      234.2      234.2
Clock tree: greatest (ps)                   380.0      305.1      303.6      297.9
Clock tree: spread (ps)                     113.9      94.2       69.4       63.7
Global route: least (ps)                    273.0      217.8      239.6      241.1
Global route: greatest (ps)                 395.8      320.2      317.0      310.4
Global route: spread (ps)                   122.7      102.5      77.4       69.3
Global route: worst setup (ps)              not read   -0.3       +0.6       +0.4
Global route: worst hold, 25 ps margin      not read   20.0       23.3       25.0
Cells after the global route                51,671     53,389     52,307     52,255
==========================================  =========  =========  =========  =========

Attempt 1 answered the first two causes. All gated flops sat six or seven cells from the pin, and the
free side nine, with three root stages. Its earliest sinks (210.9 ps) were 27 flops whose matched
stage the builder had hung on a branch buffer, and at global route a buffer ahead of a late-enabled
gate (``_55277_``) made the latest sink. Attempt 2 added the leaf buffers and the limit on that step.
Its first runs stopped in the clock-tree stage's hold repair at the default limit of a fifth of
the instances in buffers (8,429), with the white line macro's write data missing hold by 38.9 ps at FF
behind a leaf buffer. The macro gates then moved a stage up and the repair's limit became 40%.
Attempt 3 answered the latest sink of attempt 2, a flop behind an ICGx3 on a ``BUFx8`` leaf of 61.4 ps
(seven leaves were slower than 50 ps).

Three probes, not counted as attempts, came first. Cloned gates under the unchanged builder, which
built trees under them and balanced them with delay buffers, gave a 113.5 ps spread after the tree.
The builder on the root nets alone gave 131.0 ps, with the free side 80 ps early. Sizing every leaf
buffer and gate toward the middle of the arrival range, one at a time, widened attempt 2's tree from
64.8 ps to 77.7 ps in the stage's own report, so that step was dropped.

5. Judgement at global route
----------------------------

Attempt 3 was judged on its global-route database before any detailed route. On that estimate
``scripts/physical.tcl`` (global-route mode) gave 310.4 ps insertion and 69.3 ps skew for ``clk_pix``,
143.3 ps and 26.1 ps for ``clk_reg``, an SLVT share of 2.4% and 297.5 ps of slack on the root gate's
enable. ``scripts/clock_slew.tcl`` gave 39.4 ps of clock-pin slew at TT at worst, against 60 ps. The
port registers arrived from 26.1 ps before to 18.1 ps after the clock's mean of 279.2 ps, against
46.3 ps. With run 86's change from global route to final, the routed tree should read about 280 ps and
60 ps. The idle power was not estimated at this stage and is measured on the release build.

6. Release build
----------------

The release build (runs.csv run 95, section 15 of runs/release-build.rst) ended with 277.6 ps of
insertion and 70.0 ps of skew on the final database with its SPEF, so both targets are met. The same
measure on each stage of the first clean build (run 94), and on run 95's final database, shows how the
figures moved:

=========================================  ===========  ===========  ===========  ===========
Figure (ps)                                Global       Routed       After ECO    Final
                                           route (92)   (94)         (94)         (95)
=========================================  ===========  ===========  ===========  ===========
Least arrival                              241.1        204.7        209.3        207.6
Greatest arrival                           310.4        282.1        277.3        277.6
Spread                                     69.3         77.3         68.0         70.0
=========================================  ===========  ===========  ===========  ===========

The routed tree was faster than the global-route estimate by about 30 ps, as in release 1.0, but it was
wider, not narrower. On the final database the free clock's gated flops average 263.2 ps and the gated
side's 245.8 ps (runs/clock-diagnosis.txt, second excerpt), so the four root stages, set on placement
parasitics, leave the free side about 17 ps late once routed. Three stages would have matched the
routed sides more closely. That was not tried. The ECO and the hold stage added no clock buffer in
either build. Full-load power of the standard cells fell from 22.74 mW to 20.20 mW, and idle power
went from 4.7% to 5.4% of it (1.07 mW to 1.09 mW), both estimates (``scripts/power.sh``, runs 86 and 95).

7. Not done
-----------

A trunk built by hand with a spine up each channel was not written, and the placement was not changed:
the logic still sits south of the centre. The free side's root stages are a chain of four
``BUFx12`` at the pin, which matches the two sides by delay, not by structure.
