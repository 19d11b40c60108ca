.. ============================================================================
.. functional-repairs.rst  Four functional repairs of release 1.2
.. ============================================================================

Functional repairs of release 1.2
=================================

1. Cases
--------

Four defects were found in the RTL of release 1.1. Each is a case of the
testbench run ``+test=overlap`` (tests/cases/overlap, written by
model/gen_cases.py), and each is in doc/design_review.rst as DR-23 to DR-26.
The run was written first and run on release 1.1's RTL (commit 1d4eb13,
whose RTL is that of b85b348), where it failed in every case (runs.csv
run 98). The table gives each case, the frames of the run that hold it and
what release 1.1 did.

=====  ======================================  ==========  ==============================================
DR     Case                                    Frames      Release 1.1
=====  ======================================  ==========  ==============================================
DR-23  resize in the blanking, next start at   7 to 10     frame 9 discarded as a frame error, no output,
       exactly the old F x L                               no statistics
DR-24  handshake at edge E + 3 of a reset      12, 14, 17  ``m_bayer_tvalid``, ``m_white_tvalid``,
                                                           ``s_prev_tready`` and ``reg_ack`` high at E + 3,
                                                           pairing lost after frames 14 and 18
DR-25  raw ``tuser`` beat with ``tlast``       3 to 6      frame 5 blended with history, and later frames
                                                           took the previous white of the frame before
DR-26  two pixel resets before the next raw    0 to 2,     no ``prev_underrun`` for frame 0 or 24, and
       frame                                   21 to 26    frames 1, 2, 25 and 26 wrong
=====  ======================================  ==========  ==============================================

Lines of the run on release 1.1's RTL:

.. code-block:: text

   ERROR 1004.710 ns: s_prev_tready high at edge 1085, E+3 of the pixel reset: a previous-white beat was taken
   ERROR 2278.870 ns: STATUS after frame 0: sticky bits 00100000, expected 00100100
   ERROR 2474.272 ns: white frame 1 (3, 0): expected 0fa7, seen 0fa6
   ...
   frame 5 MOTION_COUNT reads 00000140, expected 00000000
   STATUS after frame 9: sticky bits 00000010, expected 00000000
   no Bayer output for frame 9
   m_bayer_tvalid high at edge 239745, E+3 of the pixel reset: a Bayer beat left
   reg_ack at clk_reg edge E+3 of the register reset: read served in reset
   BENCH FAIL

The runs ``resets``, ``parked`` and ``resync`` also failed there, because
every run now judges the handshake outputs from E + 3 of each reset, where
E is the first edge that samples the reset pin low (before, from E + 5). To
check that the cases are independent, copies of the RTL with all causes
but one mended were run once outside the repository. Each remaining defect
failed only its own case. Those copies are not kept.

2. Causes and repairs
---------------------

**Frame period (DR-23).** ``tnr_seq`` compared the line and period ends
with the applied L and F. A set may be applied in the blanking once the
frame has drained, while the period still runs, so the period ended on the
new values, here about 3,800 cycles late, and the next legal start was a
frame error. The ends are now compared with copies of L and F that follow
the applied set until the frame has drained and then hold. After a start
the copies lag the applied set by one cycle, in which no line can end
because L is at least W + 16.

**Handshakes in reset (DR-24).** The four handshake outputs are registers
that cleared on the first edge at which the internal reset was high, one
edge after it rose, so a transfer could complete at E + 3 into logic that
was being reset. ``tnr_reset_sync`` now also gives ``rst_early``, high from
the edge before ``rst`` rises until ``rst`` falls. ``ready_q`` of the
previous-white port, ``out_valid`` of the white FIFO and ``ack_q`` clear
on it, and no register request is taken on the edge that starts a register
reset. The Bayer output's valid bit is on the gated clock, so a free-running
register ``bayer_hold_q``, loaded from ``rst_early``, masks the Bayer
stream instead (section 4 gives why). A transfer at E + 2 still completes,
and its beat is lost in the reset. A previous-white start taken there is
counted by the repair of DR-26 (frame 17 of the run).

**Abandon on the start beat (DR-25).** A ``tuser`` beat with ``tlast`` is a
line error on the start beat, so the abandon and the start come in one
cycle. The history register of ``tnr_seq`` and the abandoned mark of
``tnr_prev_fifo`` both gave the start priority, so the abandon was lost.
Now an abandon or a white overflow in the start cycle marks the starting
frame incomplete, and the port's abandoned mark takes the raw abandon of
the start cycle. An underrun or a marker error from the engine in that
cycle still belongs to the frame that ended.

**Starts lost over pixel resets (DR-26).** The port kept one bit, refreshed
from the parked state in every cycle outside a pixel reset, and ``prev_seq``
left each reset at it. A second reset before the raw frame after the first
one found nothing parked and cleared the count. The bit is replaced by a
4-bit count of the starts taken for raw frames that have not started,
``prev_seq`` plus a parked start plus a ``tuser`` in the input register,
less ``raw_seq`` and a raw start in flight, with a negative result taken as
0. It is updated in every cycle outside a pixel reset and on the first edge
of one, from the state that the reset clears, and only the register reset
clears it.

3. Results
----------

The table gives the checks on the repaired RTL (runs.csv run 99) against
release 1.1's RTL with the same bench.

===============================  ===================  =====================
Check                            Release 1.1 RTL      Repaired RTL
===============================  ===================  =====================
bench, 12 runs                   8 pass, 4 fail       12 pass
RTL simulation time, 12 runs     (not compared)       4.1 s
coverage, lines and branches     (not run)            pass
mutants, 30 and 20 drawn         (not run)            pass, no survivor
gate simulation, synthesized     (not run)            12 of 12 runs pass
four-state check                 (not run)            pass
===============================  ===================  =====================

On the final netlist of release 1.2 (runs.csv run 109) all twelve runs
passed from three random starts and from all ones, as on the synthesized
netlist (runs/release-build.rst, section 20).

4. The Bayer output on the final netlist
---------------------------------------

The first repair cleared the Bayer output's valid bit itself on the edge
that raises the reset. The first clean build of the repaired RTL (runs.csv
run 101) passed every check of sign-off except the gate simulation of its
final netlist, where every run failed from the third random start:

.. code-block:: text

   fail final/test=workload: fails from seed3: BENCH FAIL, after: ERROR 2.778 ns:
        m_bayer_tvalid high at edge 4, E+3 of the pixel reset: a Bayer beat left

The bit is on the gated clock. From a random start the root gate's enable
register can be low at power-up, so the gated clock has no edge at E + 2
and the bit keeps its random value until E + 3. In operation the gate is
open whenever the bit is set, which is why the RTL and the synthesized
netlist passed. Commit 0113f9c drops that clear and masks the stream with
``bayer_hold_q`` on the free clock, which is loaded at E + 2 from any
start.

5. What was not done
--------------------

The edge numbers of the cases differ from those of the first report of the
defects, because the testbench powers up in its own way. The order of the
events and their offsets from the port's state are kept: 26 cycles from the
parked start to the first pixel reset and 6 cycles from DMA's next start to
the raw start. The second reset of DR-26 comes after 40 dropped beats, 62
cycles after the first. Frame 24 underruns at its first beat and is compared
bit for bit with weight 16, although the specification leaves the pixel at
which weight 16 begins after an underrun open. No case places a white
overflow in a raw start cycle, which the DR-25 repair also covers.
