########################## Blanding-TNR Specification ##########################

.. sectnum::
   :depth: 2

.. Figures set at integration from the runs and the frozen outline

.. |latency_extra| replace:: 24
.. |core_width| replace:: 251.05
.. |core_height| replace:: 167.40
.. |die_area| replace:: 43,851
.. |spatial_width| replace:: 7
.. |synth_cells| replace:: 34,699


======
Design
======

Blanding-TNR is the two-frame temporal denoise and remosaic engine of the main camera pipe. It takes a
black-level-corrected 12-bit RGBW mosaic at one pixel per clock, interpolates white at every colour site,
compares that white with the previous frame's filtered white over a 3 x 8 window, and blends the two by a
weight in sixteenths that follows from the motion sum and a noise threshold of the signal level. Moving
pixels are smoothed first by a thresholded flat window over the white sites. The engine emits a 12-bit
RGGB Bayer mosaic and a 13-bit filtered white plane. The filtered white goes to memory through DMA and
returns one frame later as the previous frame. The Bayer output is the filtered white plus the current
frame's colour difference. The block is hardened flat on ASAP7 as ``blanding_tnr``, with six
``fakeram7_256x256`` macros as line buffers, and it sustains one pixel per cycle up to 3,840 x 2,160 at
120 fps.


================
Clocks and Modes
================

The block has two clocks with no phase relation. Both enter on the south edge. The table gives their
periods and uncertainties.

=========  ===========  ======================  ==========  ==============  =============
Clock      Port         Functional              Scan shift  Setup uncert.   Hold uncert.
=========  ===========  ======================  ==========  ==============  =============
Pixel      ``clk_pix``  925.9 ps (1.08 GHz)     10 ns       28 ps           8 ps
Register   ``clk_reg``  5 ns (200 MHz)          10 ns       150 ps          8 ps
=========  ===========  ======================  ==========  ==============  =============

There are two modes. In ``func`` the input ``scan_en`` is held at 0. In ``shift`` it is held at 1 and
both clocks run at 100 MHz. Setup is signed off at SS (0.63 V, 100 C), hold at FF and power at TT, with
5% on-chip variation on cells and nets.

Every flop is a plain D flop with an optional synchronous reset and an optional enable. Reset has
priority over enable. Signals cross between the domains only through ``tnr_sync`` (two flops, for levels
only) and ``tnr_xfer`` (a four-phase request and acknowledge with data registers that have no reset).


======
Resets
======

Each domain has its own active-low reset pin, ``rst_pix_n`` and ``rst_reg_n``. Each pin is synchronized
in its own domain by ``tnr_reset_sync`` and then used as an active-high synchronous reset. The internal
reset rises two edges after the first edge that samples the pin low. It falls only after the synchronized
pin has been high on four edges in a row, which is five edges after the first edge that samples the pin
high. A pulse on a reset pin must last at least one period of its own clock. The reset opens every clock
gate of its domain, so the flops behind the root gate, the stage gates, the macro gates and the
write-strobe gates take their reset values even when the domain was idle, with at least two reset edges
after the gates open.

A reset of one domain leaves the other running. The reset side of every crossing returns to idle and
drops its handshake level, so the other side sees a cancelled transfer and never a spurious one. The data
registers of a crossing have no reset, so a reset cannot change data that the other side may still be
loading.

Pixel reset
-----------

A pixel reset empties both stream FIFOs, clears the sequencer, the pipeline valid bits and the frame
counters of `Previous-white pairing`_ (except the count of frame starts taken for raw frames that have
not started, which that section describes), and returns the applied configuration to its defaults. It also
sets the pixel-domain flag ``config_lost``, which only a completed configuration transfer clears. The
register side sees ``config_lost`` through a synchronizer, sends its committed set again (the defaults if
nothing has been committed since the last register reset) and sets ``config_reloaded`` in STATUS. Raw
frames are discarded while ``config_lost`` is set. Because the flag is a level held by the pixel side,
the reload follows a pixel reset of any length, including one that falls between two register clock
edges. The first frame after a pixel reset blends with weight 16 at every pixel (see `History of a whole
frame`_). A statistics or error transfer that the reset interrupts is lost as a whole.

Register reset
--------------

A register reset returns the registers, the staging set, the committed set, STATUS, FRAME_COUNT, the
statistics registers and the previous-white port's mark of a lost frame start to their reset values and holds ``reg_ack`` low. The applied configuration in the
pixel domain is kept, and pixel traffic continues on it. Staging therefore reads back the defaults, which
can differ from the set in use, until software writes and commits again. A statistics or error transfer
that the reset interrupts is lost without a flag. The port outcomes of both resets are listed in the
interface document (``interface.rst``).


=====
Ports
=====

The table lists the interfaces. Every signal, its clock and the stream and register rules are given in
the interface document.

=====================  =============  =====  =========  ===========================================
Interface              Prefix         Edge   Direction  Signals
=====================  =============  =====  =========  ===========================================
Raw mosaic, front end  ``s_raw_``     west   in         tvalid, tdata[11:0], tuser, tlast
Previous white, DMA    ``s_prev_``    north  in         tvalid, tready, tdata[15:0], tuser, tlast
Filtered white, DMA    ``m_white_``   north  out        tvalid, tready, tdata[15:0], tuser, tlast
Bayer, back end        ``m_bayer_``   east   out        tvalid, tdata[11:0], tuser, tlast
Register port          ``reg_``       south  in/out     req, we, addr[11:0], wdata[31:0], ack,
                                                        rdata[31:0]
Clocks and resets      ``clk_``,      south  in         clk_pix, clk_reg, rst_pix_n, rst_reg_n
                       ``rst_``
Scan                   ``scan_``      south  in/out     en, in[7:0], out[7:0]
=====================  =============  =====  =========  ===========================================

The raw and Bayer streams have no ``tready`` because the sensor and the back end cannot stall. The white
plane travels in bits 12:0 of the 16-bit DMA words, and bits 15:13 are zero on output and ignored on
input.


=========
Data Path
=========

The pipeline advances every cycle. A valid bit travels with each pixel, and the registers of a stage load
only when its valid bit is set. The units are listed below in data-flow order with their planned stages.

===================  ===================  =========================================================  ======
Unit                 Module               Function                                                   Stages
===================  ===================  =========================================================  ======
Input capture        ``tnr_seq``          raw register, position, cadence checks, flush columns      1
Raw line buffer      ``tnr_raw_lines``    four raw lines, 21 pixels a word, cascaded                 2
White line buffer    ``tnr_white_lines``  two previous-white lines, 19 pixels a word                 2
Window               ``tnr_window``       raw columns, white windows, spatial operand delay          1
White interpolation  ``tnr_interp``       white at every colour site                                 2
Noise model          ``tnr_noise``        threshold of signal level, beside the motion sum           3
Motion               ``tnr_motion``       sum of 24 absolute differences, weight                     5
Spatial filter       ``tnr_spatial``      thresholded flat window, reciprocal of count               6
Blend                ``tnr_blend``        previous plus weighted difference, 13-bit white            2
Remosaic             ``tnr_remosaic``     filtered white plus colour difference, 12-bit Bayer        2
Statistics           ``tnr_stats``        moving count and still-area histogram                      1
Registers            ``tnr_regs``         register file, staging, commit, status                     clk_reg
===================  ===================  =========================================================  ======

The model ``model/tnr_model.py`` and the RTL are bit-exact to the rules of this section. White values are
in half units, 13 bits with one fraction bit, so a 12-bit pixel p has the white value 2p.

Picture format
--------------

The mosaic repeats every 4 x 4 pixels, with x the column and y the row counted from the first pixel of
the frame. The table gives the colour of each site.

=========  =====  =====  =====  =====
Row        x%4=0  x%4=1  x%4=2  x%4=3
=========  =====  =====  =====  =====
y%4 = 0    W      G      W      R
y%4 = 1    G      W      R      W
y%4 = 2    W      B      W      G
y%4 = 3    B      W      G      W
=========  =====  =====  =====  =====

White sites are exactly those with x + y even. The Bayer output is RGGB, with R at (x%2, y%2) = (0, 0), G
at (1, 0) and (0, 1), and B at (1, 1).

For every white-plane quantity (the raw window for interpolation, both white windows and the spatial
window), a coordinate outside the frame is reflected about the edge pixel, so p(-k) = p(k) and p(W-1+k) =
p(W-1-k), and rows alike. Reflection keeps the white checkerboard. One reflection suffices because frames
are at least 16 x 8. The remosaic's colour search uses only sites inside the frame.

Current white
-------------

The current white Wc(x, y) is computed from the reflected raw frame R as follows::

    white site    Wc = 2 * R(x, y)
    colour site   Wc = (R(x-1, y) + R(x+1, y) + R(x, y-1) + R(x, y+1)) >> 1

The four neighbours of a colour site are white sites. Wc is at most 8,190.

Previous white
--------------

The previous white P(x, y) is bits 12:0 of the previous-white beat at (x, y). It is reflected at the
edges like the current white.

Motion sum
----------

The motion sum follows the 3 x 8 window of "High-efficiency TV video noise reduction through adaptive
spatial-temporal frame filtering", section 2.2. It spans rows y-1 to y+1 and columns x-3 to x+4::

    SAD(x, y) = sum over dy = -1..1, dx = -3..4 of | Wc(x+dx, y+dy) - P(x+dx, y+dy) |

SAD is 18 bits wide.

Noise model
-----------

The threshold is a 16-knot piecewise-linear function of the level Wc(x, y), with the knots K[0] to K[15]
(16-bit registers)::

    i   = Wc[12:9]          (0 to 15)
    f   = Wc[8:0]
    thr = K[i] + ((K[i+1] - K[i]) * f >>> 9)     for i < 15
    thr = K[15]                                  for i = 15

The difference is signed and the shift is arithmetic, so the quotient is rounded toward minus infinity.
The threshold lies between K[i] and K[i+1] and is 16 bits wide.

Weight
------

The weight w is in sixteenths. WMIN is a 5-bit register and SLOPE a 4-bit register::

    SAD <= thr    w = min(16, WMIN)                            moving = 0
    SAD >  thr    w = min(16, WMIN + ((SAD - thr) >> SLOPE))   moving = 1

Where the pixel's history is invalid (see `History of a whole frame`_), w = 16 and moving = 0 whatever
SAD is.

Spatial filter
--------------

The spatial filter follows the flat window with a threshold, normalized by the count of pixels taken, of
"Novel Bilateral Filter Approach: Image Noise Reduction with Sharpening", section "Proposed modified
bilateral filter". It is used only where moving = 1.

The centre is c = Wc(x, y). The neighbours are the white sites (x+dx, y+dy) with ``abs(dy) <= 2`` and
``abs(dx) <= (SPATIAL_WIDTH - 1)/2``, other than (0, 0), each taken from the reflected raw frame as n =
2R. SP_THR is a 13-bit register::

    taken(n) = | n - c | <= SP_THR
    sum      = c + sum of the taken n
    k        = 1 + number of taken n
    S(x, y)  = min(8191, (sum * RS[k] + 32768) >> 16)
    RS[k]    = (2 * 65536 + k) / (2 * k)      (integer division, RS[1] = 65536)

The centre always counts, so k is never zero, also at a colour site whose neighbours all differ from its
interpolated white by more than the threshold. The number of neighbours depends on the width and, at
widths 3 and 7, on whether the centre is a white or a colour site. The table gives the counts.

=============  ==============  ===============  ==========
SPATIAL_WIDTH  White centre    Colour centre    Largest k
=============  ==============  ===============  ==========
3              6               8                9
5              12              12               13
7              16              18               19
=============  ==============  ===============  ==========

The reciprocal table RS is a constant. Its entries for k = 1 to 19 are given below.

====  ======  ====  ======  ====  ======  ====  ======
k     RS[k]   k     RS[k]   k     RS[k]   k     RS[k]
====  ======  ====  ======  ====  ======  ====  ======
1     65536   6     10923   11    5958    16    4096
2     32768   7     9362    12    5461    17    3855
3     21845   8     8192    13    5041    18    3641
4     16384   9     7282    14    4681    19    3449
5     13107   10    6554    15    4369
====  ======  ====  ======  ====  ======  ====  ======

Blend
-----

The blend takes the spatial output for moving pixels and the current white otherwise::

    C' = moving ? S : Wc
    t  = w * (C' - P)                  (signed)
    Wf = P + ((t + 8) >>> 4)           (round half up)

Where the history is invalid, Wf = Wc. The output word is ``m_white_tdata = {3'b000, Wf}``.

Remosaic
--------

The Bayer colour C at (x, y) is given by the RGGB pattern. The candidates are the raw sites (x+dx, y+dy)
with ``abs(dx) <= 2`` and ``abs(dy) <= 2`` inside the frame (no reflection) whose mosaic colour is C. For
a G output only G sites count. Among the candidates, those with the smallest dx*dx + dy*dy are taken.
Their number is n (0 to 4) and their raw sum is sumC::

    avg   = (2 * sumC * RC[n] + 32768) >> 16       n > 0, half units
    D     = avg - Wc(x, y)                         n > 0 (signed)
    D     = 0                                      n = 0
    Bayer = clip((Wf + D + 1) >>> 1, 0, 4095)

The colour reciprocal table is given below.

====  ======
n     RC[n]
====  ======
1     65536
2     32768
3     21845
4     16384
====  ======

Away from the edges n is 1, 2 or 4, and near them it can be smaller. It is 0 only at the first or last
pixel of the last row of a frame whose height modulo 4 is 1 or 2.

Statistics
----------

The statistics are counted over every frame that completes. A frame is counted as complete when its last
pixel leaves the statistics stage, six cycles before its last Bayer beat leaves. A pixel reset after that
point can cut the last beats and still let the statistics through, unless it interrupts their transfer.
HIST_SHIFT is a 4-bit register::

    MOTION_COUNT = number of pixels with moving = 1 and valid history
    d            = | Wc(x, y) - P(x, y) |
    HIST[b]      = number of pixels with moving = 0 and valid history,
                   with b = min(15, d >> HIST_SHIFT)

The counters are 24 bits and saturate at 2^24 - 1.


============
Line Buffers
============

Each line is held in one single-port ``fakeram7_256x256`` macro (256 words of 256 bits) behind the
wrapper ``sram_line``. The table gives the roles while raw row r arrives and output row y = r - 2 is
produced.

==========================  ============================  ==============  ===================
Macros                      Hold                          Pixels a word   Words a 3,840 line
==========================  ============================  ==============  ===================
R0, R1, R2, R3              raw rows r-1, r-2, r-3, r-4   21 x 12 bits    183
W0, W1                      previous white rows y, y-1    19 x 13 bits    203
==========================  ============================  ==============  ===================

The raw macros form a cascade with fixed roles. Once in every word slot of 21 cycles all four read word
k+1 together. In the next cycle R1, R2 and R3 write word k+1 with the data that R0, R1 and R2 have just
returned, taken straight from the read bus. R0 writes the word gathered from the raw input one slot
later. The white pair works the same way with words of 19 pixels, and W0 is written from the
previous-white stream. Every macro therefore makes two accesses in each word slot, and its clock is gated
to those cycles. The last word of a line (18 raw or 2 white pixels at 3,840) is written in the flush
columns.

Read data is valid only in the cycle after a read, so it is captured at once into a word register at the
macro pins, and a 21-to-1 (or 19-to-1) pixel multiplexer feeds the window. Only pixel-wide streams leave
the macro channels. The kit's behavioural model of the macro ORs each write into the old word, so every
simulation of the project compiles its own model ``sim/fakeram7_256x256.sv``, which writes plainly.


=============
Stream Timing
=============

Raw cadence
-----------

A raw line is W beats on consecutive cycles with ``tvalid`` high, ``tlast`` on the last beat, and
``tuser`` on the first beat of row 0 only. Line starts of one frame are exactly L cycles apart, where L
is the line length. The first line of a frame must come at least F x L cycles after the first line of the
previous frame, where F is the frame height in lines and F and L are those applied to the previous frame.
A set applied in its blanking therefore governs the next frame's lines but not the earliest time of its
start. A later start is allowed, and the time between is idle.

Column slots and flush
----------------------

For each raw row r = 0 to H-1 the sequencer issues W + 5 column slots c = 0 to W+4 on consecutive cycles.
The five flush columns follow the last beat at once. They carry the edge reflection through the windows
and give the last word of the line its write. After the last raw row the sequencer runs two flush rows r
= H and H+1, each starting L cycles after the previous line start, with W + 5 slots each. Column slot (c,
r) produces output pixel (x, y) = (c - 5, r - 2) where x >= 0 and y >= 0.

Outputs
-------

Each output row is W beats on consecutive cycles, with ``tuser`` on (0, 0) and ``tlast`` on x = W-1.
``tvalid``, ``tuser`` and ``tlast`` come from an output column counter. The filtered white passes through
a 33-word output FIFO, so ``m_white_tready`` can delay its beats, but their order and sidebands are those
of the Bayer stream.

Latency
-------

Every output pixel (x, y) leaves as a Bayer beat exactly 2 x line length + LATENCY_EXTRA cycles after raw
pixel (x, y) arrived at the port, and it is written into the white FIFO one cycle later. The constant is
LATENCY_EXTRA = |latency_extra| cycles. It is 5 column slots of lag plus the pipeline depth, and the
specification's limit is 48. It does not depend on the position, the frame size or the data.

Legal sizes
-----------

The table gives the legal range of each size register. Behaviour outside these ranges is not specified.

================  ==============  ============  =========================
Register          Quantity        Minimum       Maximum
================  ==============  ============  =========================
ACTIVE_WIDTH      W               16            3,840
ACTIVE_HEIGHT     H               8             2,160
LINE_LENGTH       L               W + 16        8,191
FRAME_LINES       F               H + 3         4,095
================  ==============  ============  =========================

The minimum blanking is derived under `Horizontal blanking`_ and `Vertical blanking`_.


========================
Frame Pairing and Errors
========================

Previous-white pairing
----------------------

Previous-white row r is consumed during raw row r + 1 for r = 0 to H-1, one beat per column in order. A
previous-white frame is W x H beats with ``tuser`` on (0, 0) and ``tlast`` on x = W-1. The input FIFO
holds 32 words. A ``tuser`` beat starts a frame wherever it comes, also before the last beat of the frame
being taken, so DMA must not put ``tuser`` on any other beat than the first of a frame. A frame that DMA
ends early then costs only its own raw frame's filtering, by an underrun.

One previous-white frame belongs to each raw frame. The engine counts the raw frames started
(``raw_seq``, 4 bits) and the previous-white frames started (``prev_seq``, 4 bits, incremented when a
``tuser`` beat is judged current or earlier, also when its frame is then discarded). A ``tuser`` beat
carries frame number ``prev_seq + 1``. The difference ``(prev_seq + 1 - raw_seq) mod 16`` decides its
fate by the rules below.

* A difference of 1 to 7 marks a raw frame that has not started. The beat is held, and
  ``s_prev_tready`` stays low, until that raw frame starts. It is then judged again.
* A difference of 0 marks the current raw frame. The frame is kept, unless that raw
  frame's history has already been abandoned. In that case the whole previous-white frame is accepted
  and discarded up to the next ``tuser``.
* A difference of 8 to 15 marks an earlier raw frame, and the whole previous-white frame is discarded.
* After a pixel reset ``raw_seq`` is 0 and ``prev_seq`` is the count of starts described below, and
  beats are discarded until a ``tuser`` beat.

A late previous-white frame therefore never serves the raw frame after its own, and the stream returns to
the right frame without a marker error. Beats of a late frame still to come when the next raw frame starts
are dropped at one a clock ahead of that frame's own, which underruns too if they leave its row 0 late.

``s_prev_tready`` is registered, because the 460 ps budgets on both sides leave no room for a path from
``tvalid`` to ``tready``, so a beat offered while ``tready`` is high is taken before its sidebands are
seen. To keep a frame start from being taken before its raw frame starts, the port counts the beats of
the previous-white frame that it receives and, after the last one, holds ``s_prev_tready`` low until the
next raw frame starts. The count restarts at every frame start that the port judges, also before the
last beat of the frame before, and keeps the size with which it started. It also holds ``tready`` low after a pixel reset until the configuration has been
sent again. While discarding up to a ``tuser`` after a pixel reset or a marker error, the position is
unknown, so a ``tuser`` for a raw frame that has not started is taken and parked in the port register.
The beat count then restarts when that raw frame starts, from the size applied to it.

A pixel reset clears a frame start that is parked or still in the port register, but DMA has handed it
over and goes on with the rest of that frame, so the next ``tuser`` belongs to the raw frame after. The
port therefore counts the starts that it has taken for raw frames that have not started, and
``prev_seq`` leaves each pixel reset at that count instead of 0. The count is kept over any number of
pixel resets, until those raw frames start. The next ``tuser`` then waits for the raw frame after them.
Each raw frame whose start was lost finds the FIFO empty and sets ``prev_underrun`` (the first one after
a reset blends with weight 16 in any case). Only a register reset clears the count, because both resets
are asserted at power-up. A pixel reset together with a register reset therefore restarts the pairing as
at power-up, and DMA must then start the frame that it was sending again from its ``tuser``.

Previous-white errors
---------------------

The history of a raw frame is abandoned, with weight 16 and moving = 0 for the rest of the frame, when
the FIFO is empty at the moment a beat is needed (underrun), or when a consumed beat's ``tuser`` or
``tlast`` does not match its position (marker error). The FIFO is then flushed, and the port discards
beats up to the next ``tuser``, which the pairing rules judge. The pixel at which weight 16 begins
depends on the pipeline and is not specified, so a frame with such an error is checked for structure
only. The discard logic runs on the free clock, and the root gate stays open while beats are being
discarded. When a raw frame is abandoned (see `Raw errors`_), its previous-white frame is abandoned with
it in the same way, without a previous-white error.

History of a whole frame
------------------------

A frame blends with weight 16 at every pixel, while its previous-white frame is still consumed and
checked for pairing, when it is the first frame after a pixel reset, or when the previous frame's
filtered white was not produced completely. That is the case when the previous frame was abandoned by a
raw error, or when a white FIFO overflow replaced some of its words with filler or left it out. A raw frame that is
discarded as a whole does not count as a frame.

White FIFO overflow
-------------------

A filtered-white word that finds the output FIFO holding 33 words (32 places and the output register)
overflows, whether or not a word leaves in the same cycle. That word and every later word are replaced, in
order, by filler words (data 0 with the ``tuser`` and ``tlast`` of their position in their own frame, at
the width applied to that frame), which enter the FIFO as space frees, until none is owed. The filler can
run on across several frame starts. The error is sticky, and the next frame's history is invalid. The
root gate stays open while filler is owed.

The FIFO keeps the owed frame starts in order. The first counts down the filler words ahead of it, and up
to six more wait in a queue, each with the number of owed words between it and the start before and with
its frame's width. A frame whose first word arrives while seven owed starts wait (counted before that
clock's write) is left out of the white stream as a whole. No word of it leaves, ``white_overflow`` is
set, and the white stream goes on with the next frame that starts while fewer than seven wait. The limit
is needed because DMA may stall for any time, and it bounds the owed count (see `Arithmetic widths`_).

Raw errors
----------

Raw errors are sticky, and the engine resynchronizes at the next ``tuser``. A line error is any of the
following:

* a line with a beat count other than W, or a ``tvalid`` gap inside a line
* a misplaced ``tlast``
* a line start other than exactly L cycles after the previous one, or no beat at the expected start
* a beat during the flush columns

A frame error is a ``tuser`` beat earlier than F x L cycles after the last accepted start of frame, with
that frame's F and L, or a beat after row H-1 and before F x L cycles have passed (an extra line).

On a line error the current line still completes its W + 5 column slots, with unspecified data in place
of missing or extra beats. The frame is then abandoned, with no later rows and no flush rows, and beats
are discarded up to the next ``tuser``. Output rows that have started complete at full length, and later
rows never appear. A frame error during the previous frame's flush rows lets those rows complete, and the
early frame is discarded as a whole. The filtered white of an abandoned frame is incomplete, so the next
frame's history is invalid. An abandoned frame does not complete and sends no statistics. A line error on
the first beat of a frame, such as a ``tuser`` beat that also carries ``tlast``, abandons that frame in
the same way, together with its previous-white frame.


=========================
Derived Sizes and Margins
=========================

Pixel rate
----------

A 3,840 x 2,160 frame at 120 fps with lines of 4,000 clocks and frames of 2,250 lines needs 4,000 x 2,250
x 120 = 1.08 x 10^9 clocks a second, which sets the 925.9 ps period. The active share is 3,840/4,000 =
0.96 of a line and 2,160/2,250 = 0.96 of a frame.

Word packing
------------

A macro word has 256 bits. The packing is summarized below.

=========  ==============  ==========  =============  ======================  =================
Line       Pixel width     Per word    Bits used      Words a 3,840 line      Last word
=========  ==============  ==========  =============  ======================  =================
Raw        12 bits         21          252            183                     18 pixels
White      13 bits         19          247            203                     2 pixels
=========  ==============  ==========  =============  ======================  =================

Twenty-two raw pixels (264 bits) or twenty white pixels (260 bits) would not fit. Both word counts are
below the 256 words of the macro.

Horizontal blanking
-------------------

Between the last beat of a line and the first beat of the next, the line buffers need the five flush
columns, two cycles for the last word (the cascade write of R1 to R3 and the write of R0's gathered
word), and two cycles for the next line's first read and its capture into the word registers. That is 9
cycles. The specification's minimum of 16 clocks keeps 7 cycles in hand for a register stage at the macro
pins. The white pair needs no more.

Vertical blanking
-----------------

A frame needs two flush rows after its last raw row, because output row y is produced during raw row y +
2. The last pixel of the frame arrives W - 1 cycles after the start of row H-1 and leaves 2L +
LATENCY_EXTRA cycles later, which is W - 1 + LATENCY_EXTRA cycles after the start of row H+1. With
LATENCY_EXTRA at most 48 and L at least W + 16 and at least 32, W + 47 <= L + 31 < 2L, so the drain ends
within the line after the flush rows. The minimum is therefore H + 3 lines, which leaves the sequencer
idle when the next frame starts. A configuration received in the blanking is then applied before the next
frame's first beat, and the statistics of the last frame are complete.

Arithmetic widths
-----------------

The table derives the width of each wide quantity.

==================  ==========================================================  ========
Quantity            Bound                                                       Width
==================  ==========================================================  ========
Wc                  2 x 4,095 at a white site, 4 x 4,095 / 2 at a colour site   13 bits
SAD                 24 x 8,191 = 196,584 < 2^18                                 18 bits
thr                 between two 16-bit knots                                    16 bits
Spatial sum         19 x 8,190 = 155,610 < 2^18 (width 7, colour centre)        18 bits
Spatial product     k x 8,190 x RS[k] + 32,768 <= 536,805,368 < 2^29             29 bits
t (blend)           16 x 8,191 = 131,056 in magnitude                           18 bits
Wf                  between P and C', both at most 8,191                        13 bits
D (remosaic)        avg and Wc both within 0 to 8,191                           14 bits
Statistics          3,840 x 2,160 = 8,294,400 < 2^24                            24 bits
Owed white words    7 frames and the rest of one more, 8 x 8,294,400 < 2^26      26 bits
Owed in one frame   8,294,400 < 2^23 (a queued distance, the first countdown)   23 bits
==================  ==========================================================  ========

The blend stays within 13 bits at every weight. With d = C' - P, the term (w x d + 8) >>> 4 is 0 at w = 0
and exactly d at w = 16. For d > 0 it is at least 0 and at most (15d + 8) >> 4, which never exceeds d.
For d < 0 it is at most 0 and at least (16d + 8) >>> 4 = d. Wf therefore lies between P and C'. The
statistics counters never saturate at legal sizes.

I/O budgets
-----------

Port budgets count from the mean clock arrival at the port registers, which are held within the
specification's window around that mean. The table gives what is left inside the block for each
interface.

==================  ===========  =========  ============  ============  ===========
Interface           Period       Outside    Uncertainty   Inside        Edge
==================  ===========  =========  ============  ============  ===========
Raw in              925.9 ps     370 ps     28 ps         527.9 ps      west
Bayer out           925.9 ps     370 ps     28 ps         527.9 ps      east
DMA in and out      925.9 ps     460 ps     28 ps         437.9 ps      north
Register port       5,000 ps     2,500 ps   150 ps        2,350 ps      south
==================  ===========  =========  ============  ============  ===========

Every stream input is captured in a register at its own pin edge, and every stream output leaves from a
register at its own edge. The raw input register sits at the west edge beside the R0 gather, the Bayer
output register at the east edge after the remosaic, and the DMA port registers at the north end of the
white channel. No port-to-port path crosses the 257 um between the west and east edges. The longest input
path is ``s_raw_tvalid`` to the root enable flop beside the root gate near the centre of the south edge,
about 130 um across and 90 um down, which is buffered within the 527.9 ps budget. The register port sits
at the south edge beside ``tnr_regs``.

Pin counts
----------

The table counts the pins of each edge against the edge length at the planned outline.

======  =========================================  ======  ==================================
Edge    Pins                                       Count   Length available
======  =========================================  ======  ==================================
West    ``s_raw_*``                                15      171 um
East    ``m_bayer_*``                              15      171 um
North   ``s_prev_*``, ``m_white_*``                40      white channel mouth, 10 um or more
South   ``reg_*``, clocks, resets, ``scan_*``      100     128 um, the central half
======  =========================================  ======  ==================================

The 40 DMA pins fit in the mouth of the white channel at one pin on every fourth track of M5, a vertical
layer of 48 nm pitch, which takes 7.7 um. The rest of the north edge lies along the macros.

Latency sum
-----------

The planned latency is the 5-column lag plus the stages of the longest path, given below.

==================================================  ========
Step                                                Cycles
==================================================  ========
Lag of the 3 x 8 window (raw column x + 5)          5
Input capture                                       1
Raw line buffer                                     2
Window                                              1
White interpolation                                 2
Current-white window after interpolation            1
Motion sum and weight                               5
Spatial filter                                      6
Blend                                               2
Remosaic                                            2
Output register                                     1
Total                                               28
==================================================  ========

The noise model runs beside the motion sum. The plan keeps 20 cycles of the specification's 48 in hand.
The measured constant is LATENCY_EXTRA = |latency_extra|, printed by the bench run ``+test=workload``
as ``FIGURE latency_extra_cycles`` (commit 996cd28), the same for every pixel of that run.


=========
Floorplan
=========

Outline
-------

The core is a 3:2 landscape rectangle at 54% utilization, counting cells and macros. The six macros take
6 x 33.25 x 84 = 16,758 um2. With about 7,000 um2 of cells the core is about 256.9 x 171.3 um. The synthesized netlist
at SPATIAL_WIDTH 7 has 5,941 um2 of cells with scan flops, so the core is |core_width| x |core_height| um
(54.0%) inside a die of |die_area| um2 (placement of CI run 9 in runs/runs.csv). The outline was frozen at
RTL freeze, on the RTL of commit c06d9bd.

Macro row and channels
----------------------

The six macros stand in one row along the north edge, in three face-to-face pairs from west to east: (R0,
R1), (R2, R3) and (W0, W1). The macro's pins lie on one long edge, read data along one half of it and
write data along the other. In each pair the west macro is mirrored so that its pins face east, and the
east macro is unmirrored with its pins facing west. The channel between them holds the pair's word
registers, pixel multiplexers, gather register, address counters and macro clock gates. Neighbouring
pairs abut on their pinless edges, and R0 and W1 are flush with the west and east core edges. The row is
199.5 um of macros plus three channels, which leaves 57.4 um for the channels at 7,000 um2 of cells and
45.8 um at 4,900 um2.

The channel minimum follows from its cells and from the cascade wires that cross it from the read pins of
one macro to the write pins of the other, a rise of about 39.7 um for every wire. The cells use M1 to M3
and the wires M5 and M7, so the two share the width. The table derives the minimum for the largest
channel, (R0, R1).

==============================================================  ==============
Item                                                            Figure
==============================================================  ==============
Flops: word registers 2 x 252, gather 252, control 24           780
Flop area at 0.3645 um2 (SDFHx1)                                284 um2
Two 21-to-1 multiplexers of 12 bits                             about 42 um2
Cell width at 70% density over the 84 um channel length         5.5 um
Halo kept free of cells on each macro face                      2 x 2 um
Width needed by the cells                                       9.5 um
Cascade wires crossing the channel                              252
Vertical tracks on M5 and M7 (48 and 64 nm pitch)               36.5 per um
Width needed by the wires, halos included                       6.9 um
Minimum channel width                                           10 um
==============================================================  ==============

The white channel has 247 wires and 765 flops, so the same minimum holds. The two 32-word DMA FIFOs are
placed at the south mouth of the white channel rather than in it, to keep that channel at the same
minimum. The floorplan check holds every channel at its minimum. The one cascade step between pairs, R1
to R2, runs over the macros on M5 to M7, which the macros leave free.

Placement of the data path
--------------------------

The data path lies south of the row and flows west to east. Input capture and the R0 gather are at the
west edge. The window and interpolation lie under the raw channels, motion, noise model and spatial
filter in the middle, and blend, remosaic and the Bayer outputs at the east edge. Both DMA streams have
their pins on the north edge at the mouth of the white channel. The register block, the sequencer, the
clock and reset pins and the scan pins are on the south edge near the centre.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only the grid. Static IR drop must stay within 2% on each
rail with each macro at 2 mW. The block is flat, so the whole 2% (14 mV at 0.7 V) belongs to this level.
The SoC feeds each rail at bumps on a 50 um grid (doc/integration.rst, supplies), and every figure below
is taken with those feed points and sign-off's layer resistances. It rests on the abstract macro model
and is an estimate.

The grid is derived from the sign-off current. Sign-off's power of the first full pass, 38.1 mW at TT with
the six macros at 2 mW each, is 54.4 mA on each rail, or 3.6 mA a bump. The first grid kept the
platform's M5 and M6 straps and landed a 20 um M8 and M9 mesh on M5 through via stacks. It dropped 6.75%
on VDD. Setting one layer group's resistance to nearly zero in that analysis showed where the drop
accrued. The table gives the worst drop with each group removed.

=====================================  ===============  ================
Group set to nearly zero resistance    Worst drop (mV)  Average drop (mV)
=====================================  ===============  ================
None (first grid)                      47.3             23.2
M8 and M9 mesh                         30.1             7.4
M5 straps                              20.8             15.6
M6 straps                              34.9             22.9
M1 and M2 rails                        33.0             23.0
V1 to V4                               35.6             22.9
V5 to V7                               45.9             22.3
V8                                     46.9             22.9
=====================================  ===============  ================

The mesh spreads each bump's current over its 50 um cell. A mesh layer of straps of width w at pitch p
for each rail acts as a sheet of R x p / w, which was 0.401 x 20 / 1.6 = 5.0 ohm/sq. The spreading drop
from a bump of radius a into a cell of radius b is I x R / (2 pi) x ln(b / a), or 10 mV at 3.6 mA, 5.0
ohm/sq, a = 0.8 um and b = 28 um, which is most of the budget by itself. The M5 straps (0.12 um, 3.9
ohm/um) carried the current up to 10 um along the strap to the next via stack. The new grid therefore:

* places both M8 and M9 at a 5.4 um pitch with 1.6 um straps, a sheet of 1.35 ohm/sq and a spreading
  drop near 3 mV,
* adds M7 straps of 0.288 um at the same 5.4 um pitch, so that every layer from M5 up lands on the next
  one and no current runs more than 2.7 um along an M5 or M6 strap. M7 is as wide as M6, so the V6
  arrays are bar cuts across the full strap width, as the deck requires,
* keeps the platform's M5 and M6 straps, whose pitch matches the rows' via stacks, and the M1 and M2
  rails.

No via stack skips a layer any more. The old M5 to M8 stacks left M6 pads as tall as the M8 strap, which
broke the deck's 640 nm limit on M6's vertical width. The table compares the two grids, each judged by
sign-off on a routed database with its own activity: the first grid on the first full pass (runs.csv run
20), the present one on the routed database of the release build (run 41).

=====================================  ==============  ==============
Figure                                 First grid      Present grid
=====================================  ==============  ==============
Worst drop on VDD                      6.75%           1.14% (7.96 mV)
Worst drop on VSS                      6.59%           0.97% (6.80 mV)
M6.W.2 markers                         70              0
Share of M7 under straps               none            10.7%
=====================================  ==============  ==============

========
Clocking
========

Gating levels
-------------

A root gate at the entry of ``clk_pix`` drives the gated clock ``clk_core`` for the whole data path. It
is closed whenever no line is in flight, between frames and in horizontal blanking once the pipeline has
drained. Its enable flop ``root_enable_q`` is clocked by the free clock::

    root_enable_q <= rst_pix | s_raw_tvalid | sequencer_busy | prev_drop_busy | white_filler_owed

The flop samples ``s_raw_tvalid`` at the port, so the first gated edge comes with the first beat's
capture and no beat is lost. ``sequencer_busy`` covers a line in flight, the flush columns, the flush
rows and the drain. The following stay on the free clock: the raw input register, ``tnr_seq``, the
applied configuration, the port side of both stream FIFOs (write side and ``tready`` of the
previous-white FIFO, read side and ``tvalid`` of the white FIFO), the synchronizers, the enable flop and
the pixel-side crossing registers.

Stage gates load each pipeline stage on its valid bit. They are written as enabled registers and mapped
to ``ICGx1`` cells by synthesis. Each ``sram_line`` has an explicit macro gate
(``tnr_clock_gate``) that opens only in the macro's two access cycles of each word slot. Before the clock
tree is built, the flow sizes every gate by the clock pins that it drives, in SLVT: ``ICGx5`` on a macro
and for the root gate, and ``ICGx1`` to ``ICGx3`` for the stage gates (up to 3, up to 8 and more clock
pins). Register-domain
registers are gated by their write strobes in the same way. Every gate takes ``scan_en`` on its test
enable. At least 95% of flops must be behind a clock gate.

Enable flop timing
------------------

The enable flop is balanced with the rest of the tree, because it is a port register and sits on the
sequencer's paths. Its output drives the root gate directly. The gate is at the clock entry, so the
enable path loses the whole insertion delay. The gating check on the root gate is derived below from the
SS library figures of the RTL's ``ICGx1`` RVT cell (20 to 40 ps slews) and the 5% late derate; the flow's
SLVT ``ICGx5`` is held to the same check by the timing sign-off and the project's physical script.

==================================================  ===========
Term                                                Figure
==================================================  ===========
Period                                              925.9 ps
Clock arrival at the root gate                      +19 ps
Setup uncertainty                                   -28 ps
Gate enable setup (``ICGx1``)                       -65 ps
Insertion delay at the limit, derated (1.05 x 350)  -367.5 ps
Enable flop clock to output (``SDFHx1``)            -100 ps
Left for the wire to the gate                       384.4 ps
==================================================  ===========

The enable flop is placed beside the root gate, so the margin is large. No register is placed on a
deliberately early or late branch, because an early enable flop would break the 80 ps skew limit on the
sequencer paths and the port-register window.

Tree targets
------------

The pixel tree is built after the macro gates are placed in the channels. Skew must stay within 80 ps and
insertion delay at most 350 ps at SS. SLVT cells must stay under 32% of cells, and LVT is free. The tree's
buffers are SLVT, because the deepest branch of the sized tree in LVT alone was about 380 ps.

The flow builds the trees in this order. The root gate stands at the clock pin, and every other free-clock
sink hangs from one ``BUFx16f`` beside it. Each macro gate stands in its channel beside the macro's clock
pin. Every other gate of ``clk_pix`` and ``clk_reg`` is cloned, so that each copy drives one group of at
most 16 flops within 20 um (width plus height) from the group's centre, on the gate's own enable and test
enable. Flops with no gate of their own get a ``BUFx4f`` per such group, a stage that matches a gate.
Gates are then sized by the clock pins that they drive. The tree builder works only on the three root
nets (the root gate's output, the free clock and ``clk_reg``), with gates and matched stages as its
sinks, leaves clustered within 20 um, clock wires estimated on M5 and no dummy loads. So every flop sits
behind one gate or matched stage that drives it directly, and behind the same number of tree buffers.
After the builder:

1. A sink that the builder hung on a branch buffer gets a leaf buffer of its own (``BUFx8``).
2. A leaf buffer slower than 50 ps at SS becomes a ``BUFx12``.
3. Each macro gate moves to its leaf buffer's input, a stage up. The macros hold their write data 50 ps
   after the clock at FF, and behind a leaf the white line macro's clock came 38.9 ps after its
   write-data registers.
4. The free clock's tree has 192 sinks against 664 on the gated side and is a level shallower, so its
   root gets ``BUFx12`` stages at the pin until the middles of the two sides' arrival ranges at SS are
   within 13 ps (four stages on releases 1.1 to 1.3).

Each tree cell keeps one free site on each side through the legalization, because abutting clock
buffers were the costliest pins of the detailed route (runs/route-runtime.rst). The diagnosis and the
three attempts behind this structure are in runs/clock-structure.rst, the earlier trials in
runs/cts-closure.rst.

Hold repair
-----------

Hold is repaired after the tree on placement parasitics with a 25 ps margin, and again after the global
route, on its parasitics with the same margin, which covers the change to routed wires. Each repair may
add buffers up to 40% of the instances, because the scan shift paths need about one each and the
default limit of a fifth stopped the tree stage. The global-route
stage first takes the clock steps that need no routed wires (commit 1e8575f; until then the ECO took them
on the routed database and rerouted the whole die, runs/eco-closure.rst, section 14):

1. Each group of clock sinks that lies more than 40 um from its leaf buffer gets a buffer of its own,
   because such groups slewed up to 220 ps at TT. A buffer's input is not a sink, so the step never puts
   a second buffer in series ahead of one that it added before.
2. A clock leaf whose port registers arrive more than 30 ps before the clock's mean arrival at SS, and
   none of whose sinks arrives after the mean, gets a buffer ahead of its leaf buffer, up to three, until
   its earliest sink is within 25 ps. The raw input registers hang on a short branch behind their stage
   gate and arrived 52.4 ps early against the 46.3 ps port window (5% of the period).
3. ``repair_design`` mends slew and capacitance limits, and ``repair_timing`` setup.
4. A clock gate whose enable still misses setup by 5 ps of margin gets a buffer ahead of its clock pin
   (useful skew), up to three, but only while the paths from its registers keep 40 ps of setup slack,
   its enable and registers 10 ps of hold slack, and its registers arrive at least 35 ps before the
   clock's latest sink; the hold repair mends what the buffer takes from hold. On
   the routed database the stage gate of the white line buffer's gather address, whose enable comes from
   ``span_first`` late in the cycle, was the one such gate (-1.4 ps); on global-route parasitics nine
   gates took a buffer (runs.csv run 76).
5. Hold is repaired with the 25 ps margin.

The global route offers M2 0.6 and M3 0.45 of their capacity, and M4 to M7 0.25, which moved a third of
M2's demand to M4 and M5 with no overflow and left a fifth fewer violations after the detailed router's
first two passes (runs/route-runtime.rst, section 6).

After detailed routing the ECO stage (``flow/eco.tcl``) times the routed database on its extracted
parasitics at both corners and takes the same steps again, where they find what the global route's
estimate did not show, then sizes for setup (rebuffering needs global routes that a routed database
lacks) and repairs hold with a 15 ps margin. It then removes every signal wire and routes the whole die
again with the route stages' settings (``flow/reroute_whole.tcl``); the detailed route must end with no
violation. The margin covers the change that a new route makes to every net's parasitics: on release 1.0
hold read -6.1 ps after that route (runs.csv run 81). A second stage, ``flow/eco_hold.tcl``, times the
ECO's rerouted database on its own extracted parasitics. It first merges split clock buffers in series:
where the ECO's far-sink step took the input of a split buffer that the global-route stage had placed as a
far sink of its own, the first buffer takes the second one's loads and the second is removed (nine pairs
on release 1.0, whose port register ``s_prev_tready`` had arrived 55.6 ps after the clock's mean at SS
against the 46.3 ps port window; run 81). It then repairs hold with a 5 ps margin; with nothing to change
it keeps the database.

In the hold stage only new and resized cells move in the legalization, and the nets on changed cells are
routed alone (``flow/reroute.sh``): every other routed signal net is held as special wiring with its exact
shapes, in a scratch session read from DEF, so the router cannot rip up an untouched net, and the new wires
are copied back into the edited database, each checked shape by shape. The router's checker applies the
corner-spacing rule only between ordinary nets' shapes, so it cannot see such a miss against special
wiring (runs/corner-spacing-probe.tcl, run 80); each round's new wires are therefore checked by that
checker on the spliced database, on the tiles of the die that they reach, and the nets of every marker
between a new and a held wire lose their wires and are routed in the next round, up to four rounds. If a
marker remains after the fourth, the whole die is routed again as in the ECO. The rounds did not converge
on the ECO's 252 nets of run 62, and grew from 21 to 37 nets on its 39 nets of run 80, which is why the
ECO routes the whole die; on the hold stage's nets they converged in run 63 (two rounds), run 67 (two) and
run 82 (9, 4 and 2 nets in three rounds), after which the whole sign-off run met hold at every corner in
both modes (+6.4 ps at FF) with clean routing and drc. Keeping the held nets beside the changed ones as
regular wiring instead, so that the router would see them, cost as much as a reroute of the whole database
(runs 68 to 71, runs/eco-closure.rst, section 11). In both repairs the scan inputs carry their shift-mode budgets and ``scan_en`` is left
free, so the shift paths from ``scan_in`` and along the chains are repaired in the same session as the
functional paths.


=====
Power
=====

The targets are for standard cells at TT with activity from the testbench on the final netlist. Full load
is the workload run, frames with the timing ratios of 3,840 x 2,160 and motion at more than 80% of the
pixels. Power frames are 720 x 72 active pixels with a line length of 750 and a frame height of 75, which
keep the full frame's active shares and meet the blanking minimums. The table lists each target and its
measurement.

=========================  ===========================  =================================================
Target                     Limit                        Measurement
=========================  ===========================  =================================================
Idle                       15% of full load             idle run, power over the idle time between frames
Half rate                  60% of full load             halfrate run, line length doubled to 1,500
Gated flops                at least 95%                 flops clocked through a gate in the final netlist
Static scene               20% of full motion           static run against the workload run, power of
                                                        ``tnr_spatial`` alone
=========================  ===========================  =================================================

The root gate serves idle and half rate. Operand isolation serves the static scene. The operands of
``tnr_spatial`` are delayed in ``tnr_window``, and ``tnr_spatial`` starts at its operand registers, which
load only for moving pixels, so the delay line is counted in the window. At a line length of 750 the
horizontal blanking is 30 cycles, and the gate closes for only the part left after the drain, while at
4,000 it closes for most of 160 cycles. The power report states the gate-closed share of a line in the
run against that of the full-size line.

The measured figures come from the final database of release 1.4 with its SPEF (runs.csv run 123, the
uninterrupted ``make signoff`` at commit e11f8e7, by ``scripts/power.sh``), and every one but the gated share
rests on the abstract SRAM model, so they are estimates. The table gives them against the targets.

=========================  ===========================  ==========================
Target                     Limit                        Measured (run 123)
=========================  ===========================  ==========================
Full load                  recorded                     20.74 mW standard cells
Idle                       15% of full load             5.7% (1.18 mW)
Half rate                  60% of full load             53.7% (11.13 mW)
Gated flops                at least 95%                 99.5% (9,712 of 9,759)
Static scene               20% of full motion           12.0% (0.37 of 3.12 mW)
=========================  ===========================  ==========================

Release 1.3 gave 20.23 mW, 5.7%, 53.8% and 12.7% (run 117), release 1.2 20.26 mW, 5.8%, 53.8% and 12.4% (run 112), release 1.1 20.20 mW, 5.4%, 53.6% and 12.4%
(run 95), and release 1.0 22.74 mW, 4.7%, 52.9% and 9.6% (run 86). Sign-off's clock power at full load
fell from 7.45 mW in release 1.0 to 5.15 mW in release
1.1 (5.17 mW in releases 1.2 and 1.3, 5.83 mW in release 1.4), while the idle figure stayed near 1.1 mW, so the idle share rose.


====
Scan
====

Every flop is a scan flop (``SDFH`` cells, which have only an inverted output) and is stitched by
placement into eight chains. Chain 0 holds the ``clk_reg`` flops and chains 1 to 7 the ``clk_pix`` flops,
so no chain crosses a domain. In shift mode ``scan_en`` is 1, both clocks run at 100 MHz, and every clock
gate is open through its test enable. The resets are synchronous, so no reset bypass is needed. The
macros are not in the chains. In the RTL ``scan_in`` is unused and ``scan_out`` is tied low. The flow
connects them.


=============
Spatial Width
=============

SPATIAL_WIDTH is the sizing parameter of the block. It is odd, 3, 5 or 7, and sets the columns of the
spatial window at the same throughput. Width 7 needs seven raw columns at once, which a 5 x 5 window
never holds, so the operands are the white sites of a SPATIAL_WIDTH-column raw stream delayed in
``tnr_window`` until the pixel's weight is known. The planned delays are 11, 10 and 9 cycles at widths 3,
5 and 7. The width is fixed once, at the first synthesis, at the widest value that the first size estimate
allowed. That estimate, 48,000 cells with scan, was high: the first synthesis gave 34,699 cells at the top
width, so the block's size estimate is about 35,000 cells with scan, and the cell ceiling is twice that,
70,000. The function was neither padded nor cut to meet the older figure. The RTL default is SPATIAL_WIDTH = |spatial_width| (|synth_cells| cells at that synthesis, against
32,496 at width 3 and 33,271 at width 5; the trial is recorded in runs/width_trial.rst).
The testbench never overrides it, and the model takes the same value.
