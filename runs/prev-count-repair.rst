.. ============================================================================
.. prev-count-repair.rst   Previous-white beat count repair of release 1.3
.. ============================================================================

Previous-white beat count repair of release 1.3
===============================================

1. Cases
--------

The previous-white port counts the beats of the frame it is taking, so that it
can hold ``s_prev_tready`` low after the last one until the next raw frame
starts. In releases 1.1 and 1.2 that count was not tied to the frame it
belonged to (doc/design_review.rst, DR-27). Two sequences were appended to the
testbench run ``+test=dma`` (model/gen_cases.py writes them into
tests/cases/dma), and both failed on release 1.2's RTL.

=========  ======================================  =============================================
Frames     Case                                    Release 1.2
=========  ======================================  =============================================
27 to 32   28 x 10, DMA starts each frame 4        frames 30 to 32 set ``prev_underrun``, DMA
           cycles after its raw start and ends     left holding frame 32 from beat 242
           frame 29 after 38 of 280 beats
33 to 38   42 x 10, DMA stops frame 35 after beat  frames 36 to 38 set ``prev_underrun``, DMA
           233 and sends the rest after a commit   left holding frame 38 from beat 70
           of 17 x 10 applied in its blanking
=========  ======================================  =============================================

Lines of the run on release 1.2's ``tnr_prev_fifo.sv`` (Verilator, with the
bench's report limit raised in a scratch copy, since the committed bench
stops printing after 20 data errors):

.. code-block:: text

   ERROR 80361.984 ns: Bayer frame 30 (14, 7): expected 385, seen 383
   ERROR 80753.870 ns: STATUS after frame 30: sticky bits 00000100, expected 00000000
   ERROR 82603.870 ns: STATUS after frame 32: sticky bits 00000100, expected 00000000
   ERROR 82634.388 ns: DMA still holds previous-white frame 32 from beat 242
   ERROR 87182.900 ns: Bayer frame 36 (0, 0): expected 337, seen 339
   ERROR 87763.870 ns: STATUS after frame 36: sticky bits 00000100, expected 00000000
   ERROR 89163.870 ns: STATUS after frame 38: sticky bits 00000100, expected 00000000
   ERROR 89203.870 ns: DMA still holds previous-white frame 38 from beat 70
   BENCH FAIL

The other eleven runs pass on that RTL, so none of them had reached the fault.

2. Cause and repair
-------------------

The count restarted only at a start found while seeking, at a parked start
and at a raw start after the count had ended. A start judged at once in
stream mode, because its raw frame had already started, was counted as one
more beat of the frame before. After frame 29's 38 beats the count therefore
ended 242 beats into frame 30, and the port waited there for raw frame 31,
so every later frame repeated the fault. At each row end the count also
reloaded the live ``active_width``, so the rest of frame 35 was counted 17
beats a row after the new set was applied.

Every frame start that leaves the port register now restarts the count and
replaces the old count's end in that cycle, and the row reload takes
``frame_columns``, the width latched when the count restarted (commit
5b9a581, 12 more flops). The specification's previous-white pairing says so.
The other counts that span a frame were read for the same pattern. The
sequencer's line and column counts and the white FIFO's column restart at
every frame start and run only while their frame is in flight, when no set
is applied, and the period timer already keeps its own L and F (DR-23), so
the previous-white port was the only count that a frame outside the
engine's pace could carry past a new set.
Both sequences end in both resets (frame 32 is a restart in the blanking), so
that a pairing left wrong by the first cannot hide a fault in the second. The
bench also checks, at each DMA restart and at the end of every run, that DMA
has sent the whole previous white of every earlier frame.

3. Results
----------

========================================  ===================  =====================
Check                                     Release 1.2 RTL      Repaired RTL
========================================  ===================  =====================
``+test=dma``                             BENCH FAIL           BENCH PASS
other eleven runs                         BENCH PASS           BENCH PASS
bench runs in sign-off                    (not run)            12 of 12
coverage, lines and branches              (not run)            100%, 99.4%
mutants, all and control                  (not run)            30 of 30, 20 of 20
gate simulation, both netlists            (not run)            24 of 24
========================================  ===================  =====================

The repaired figures of the bench, coverage and mutants are those of a
``signoff run --only lock,design,bench,coverage,mutants`` on the commit
that appended the sequences, and sign-off in the clean build of release
1.3 gave the same (runs.csv run 117). Its gate simulation ran every run,
``+test=dma`` among them, on the synthesized and the final netlist from
three random starts and from all ones. A wider sweep of the repaired RTL in scratch builds (cut points of
1 to 279 beats, stalls after beats 1 to 419 resumed 1 to 250 cycles later)
failed only where the rest of the late frame was still arriving when the next
raw frame started. That frame's own previous white then comes behind it, and
the integration notes state the limit.
