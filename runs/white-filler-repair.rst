.. ============================================================================
.. white-filler-repair.rst  White filler across frame starts, release 1.4
.. ============================================================================

White filler across frame starts, release 1.4
=============================================

1. Cases
--------

When DMA holds ``m_white_tready`` low long enough that the owed filler words
span two frame starts, release 1.3 sent the second of those frames with no
``tuser`` (doc/design_review.rst, DR-28). Three sequences were appended to the
testbench run ``+test=dma`` (model/gen_cases.py writes them into
tests/cases/dma, frames 0 to 38 byte-identical). DMA stops taking white at row
5 of the first frame of a sequence and takes it again four Bayer beats into
row 0 of the frame N starts later.

=========  ==========================================  ===  ==========================
Frames     Sizes                                       N    Release 1.3
=========  ==========================================  ===  ==========================
39 to 43   52 x 8, L 76, F 11                          2    frame 41 has no ``tuser``
44 to 48   as above, 32 x 8 committed before frame 46  2    frame 46 has no ``tuser``,
                                                            filler ``tlast`` at 52
49 to 54   20, 16, 24 and 20 x 8, L 40, F 11           3    frames 51 and 52 have no
                                                            ``tuser``, wrong ``tlast``
=========  ==========================================  ===  ==========================

Lines of the run on release 1.3's ``tnr_white_fifo.sv`` (42 errors, the
first of each frame):

.. code-block:: text

   ERROR 92430.542 ns: white frame 41 (0, 0): tuser 0 on its first word
   ERROR 99079.222 ns: white frame 46 (0, 0): tuser 0 on its first word
   ERROR 99107.928 ns: white frame 46 (31, 0): tlast 0
   ERROR 105535.294 ns: white frame 51 (0, 0): tuser 0 on its first word
   ERROR 105549.184 ns: white frame 51 (15, 0): tlast 1
   ERROR 105713.086 ns: white frame 52 (0, 0): tuser 0 on its first word
   BENCH FAIL

A fourth sequence (frames 55 to 66, 24 x 8, 20 x 8 and 16 x 8, L 40, F 11)
holds DMA off over nine frame starts. Frames 56 to 62 take the seven places,
so the queue's pointers wrap, frames 63 and 64 are left out of the white
stream, and frame 65 is owed again. The generator follows the FIFO word by
word to predict each frame's outcome and refuses a sequence with less than
16 words or cycles of margin at any decision. On scratch copies of the
repaired FIFO with the limit at six or at eight the run fails in this
sequence only:

.. code-block:: text

   limit 6: ERROR 117979.808 ns: white frame 62 (19, 0): tlast 0
   limit 8: ERROR 118124.264 ns: white frame 65 (15, 0): tlast 1
            ERROR 118228.902 ns: white frame 65 ended at row 5 column 8 of 24 x 8

The bench's frame limit went from 64 to 96 for the 67 frames of the run.

The other eleven runs pass on release 1.3's RTL. The white sink now follows a frame
whose first word lacks ``tuser``, so that the rest of its words are still
checked, and it requires the first word of a frame whose start is owed to be
filler.

2. Cause and repair
-------------------

The FIFO recorded one owed frame start, with one width. A start owed while an
earlier one still waited was dropped, so its frame had no ``tuser`` and its
filler took the width of the frame before. The owed count was also 24 bits,
which a stall of two full-size frames wraps.

The first owed start still counts down the filler words ahead of it. Each
later one is queued with the number of owed words between it and the start
before and with the width applied to its frame, and it moves up when the
start ahead of it is written (commit 5b974d8). The queue holds six, so seven
starts can be owed. A frame that starts while seven wait is left out of the
white stream whole, because a stall of any length would otherwise need a
queue and a count without end. Seven frames and the rest of the frame before
them are at most 8 x 8,294,400 words, so the owed count is 26 bits, and a
distance within one frame is 23 bits. The write side grew by about 250 flops
(a queue of 6 x 36 bits, a 23-bit run count, pointers and the wider count),
and the gated flops went from 9,506 (run 117) to 9,759 (run 121). The specification's White FIFO
overflow and the interface's Filtered white state the limit.

The other places that hold an event for later were read for the same
pattern. The previous-white port holds a frame start that is early by
keeping ``s_prev_tready`` low, so nothing is lost. The error hand-over to the
register side ORs new errors into the pending set, and the statistics
hand-over drops a frame's statistics only with ``stats_lost`` set, as the
interface specifies.

3. Scratch bench of the FIFO alone
----------------------------------

A scratch Verilator bench of ``tnr_white_fifo`` alone (not committed) drove
6 to 15 frames of random width (16 to 75) and height (1 to 10) with random
line and frame gaps, and held ``m_white_tready`` low for 100 to 20,000 cycles
from a random point, with random gaps in ``tready`` in a third of the seeds.
A script split both streams into frames and required every output frame to
equal the next input frame not left out in ``tuser`` and ``tlast``, with
either the input data or 0 in each word. Of 400 seeds on the repaired FIFO
all passed, and 35 reached the limit and left frames out. Release 1.3's FIFO
failed every seed whose filler spanned a frame start.

4. Layout
---------

The first build of the repaired RTL (run 121, ``make signoff THREADS=14`` of
8711768, the same RTL as 5b974d8) ended SIGNOFF FAIL on slack and record.
One enable of a clock gate of the raw line buffers' gather address missed:

.. code-block:: text

   fail setup/func/SS: -0.003506 ns (at least 0), slot_column[1]$_DFF_P_/QN to _56620_/ENA;
        1 of 22075 endpoints miss, by 0.003506 ns in all

The path runs from the sequencer's ``slot_column`` through the span arithmetic
of ``tnr_raw_lines`` (20 cells, 0.73 ns). The gate's clock is 55 ps earlier
than the launching flop's. The global-route repair left it at +0.1 ps, and
detailed routing took it to -4.9 ps. Release 1.3's build went the other way on
the same paths (-1.7 ps at global route, +23.1 ps routed). The step that
puts a clock buffer ahead of a late-enabled gate refused this gate, since its
registers already arrive within 35 ps of the latest ``clk_pix`` sink, and the
post-route repair, which neither buffers nor clones, found nothing to swap.

=================  ==============  ==============
Stage              Run 117 WNS     Run 121 WNS
=================  ==============  ==============
placement          -14.9 ps        -27.5 ps
clock tree         -0.5 ps         -9.9 ps
global route       -1.7 ps         +0.1 ps
detailed route     +23.1 ps        -4.9 ps
ECO                -4.9 ps         -3.5 ps
hold stage, final  +19.2 ps        -3.5 ps
=================  ==============  ==============

The global-route repair now keeps a 10 ps setup margin (commit 02ff59a), where
buffering is still allowed. Run 122 (02ff59a) showed that this alone is not
enough: the repair reached only +2.5 ps on the same enable, and detailed
routing left -8.0 ps. The ECO's own report then gave +12.4 ps, but the run was
stopped in the ECO's closing step, before its routed timing, for the repair
below, so whether it would have closed is not known.

The path adds 21 to the column at a span's first slot, tests the 5-bit phase
that results, and compares the column plus one with the width. The access
schedule of ``tnr_raw_lines`` now tests the phase against 18, 20 and 31 by
signals of its own, which at a span's first slot compare the column's low
five bits with 29, 31 and 10, and the last-column test compares the column
with width - 1 (commit e11f8e7). The registers and their next values are the
same. A yosys equivalence run of the module before and after (``equiv_make``,
``equiv_simple -seq 3``, ``equiv_induct``, the macros and clock-gate cells as
black boxes) proved all 5,597 points, and the same run on a copy with 29
changed to 28 failed. The script was run from a scratch folder and is not
part of the flow. The record also failed because the larger design
moved its figures by more than 2% (35,505 synthesized cells against 34,661,
7,667 um2 of cells against 7,459), so runs/signoff.csv was renewed from the
release build.

Run 123 is the clean build of e11f8e7: one uninterrupted ``make signoff
THREADS=14 SIGNOFF_CORES=14`` in a fresh clone with an empty build folder,
beside a local CI run and the record and release runs. The rewrite took the
placement's worst setup from -27.5 ps to -2.1 ps and the clock tree's from
-9.9 ps to +0.9 ps. The ECO's whole-die reroute left -14.4 ps on a
noise-model register, which the hold stage's threshold swaps mended (+12.6
ps). The hold stage's held-wire rounds left markers on two nets after four
rounds, so it routed the whole die again, and its report then gave +2.9 ps of
setup and +5.5 ps of hold.

=================  ==============  ==============  ==============
Stage              Run 121 WNS     Run 122 WNS     Run 123 WNS
=================  ==============  ==============  ==============
placement          -27.5 ps        -27.5 ps        -2.1 ps
clock tree         -9.9 ps         -9.9 ps         +0.9 ps
global route       +0.1 ps         +2.5 ps         +1.3 ps
detailed route     -4.9 ps         -8.0 ps         +8.3 ps
ECO                -3.5 ps         (stopped)       -14.4 ps
hold stage, final  -3.5 ps         (stopped)       +2.9 ps
=================  ==============  ==============  ==============

Its sign-off run passed every check but record (27 passed), whose three
misses were the figures that the larger design moved:

.. code-block:: text

   fail cell_area_um2: 7785.7, recorded as 7458.7 (within 149)
   fail timed_endpoints: 44280, recorded as 42982 (within 860)
   fail wire_length_um: 2.9929e+05, recorded as 2.8833e+05 (within 5.77e+03)
   SIGNOFF FAIL blanding_tnr (not signed off): 27 passed; failed: record

A ``signoff run --only size,placement,routing,slack,power,constrained,exceptions
--record`` on run 123's database renewed runs/signoff.csv (run 124, commit
19beb7b), and the release run read that file (run 125): SIGNOFF PASS under the
release bars, 29 passed, with the locked limits compared and record 18 of 18.
The views read back with VIEWS PASS, and the Liberty lies within 2.9 ps of
flat timing (run 127).

5. Results
----------

=================================  ===================  =====================
Check                              Release 1.3 (117)    Release 1.4 (123)
=================================  ===================  =====================
``+test=dma``, frames 39 to 66     BENCH FAIL (RTL)     BENCH PASS
bench runs in sign-off             12 of 12             12 of 12
coverage, lines and branches       100%, 99.4%          100%, 99.5%
mutants, all and control           30 of 30, 20 of 20   30 of 30, 20 of 20
gate simulation, both netlists     24 of 24             24 of 24
setup, func SS                     +19.2 ps             +2.9 ps
hold, FF                           +6.75 ps             +7.0 ps
clk_pix insertion, skew            285.7 ps, 74.0 ps    310.4 ps, 69.5 ps
synthesized cells                  34,788               35,288
cell area                          7,462.0 um2          7,785.7 um2
=================================  ===================  =====================

Not checked: the scratch unit bench and the equivalence script are not part
of the repository, and no bench run reaches a stall long enough to wrap the
26-bit owed count's bound, which follows from the frame sizes alone.
