###################### Blanding-TNR Interface ######################

.. sectnum::
   :depth: 2


========
Overview
========

Blanding-TNR takes a raw RGBW mosaic from the front end and the previous frame's filtered white from DMA,
and returns the new filtered white to DMA and a Bayer mosaic to the back end. All four streams are
AXI4-Stream on ``clk_pix``, with ``tuser`` on the first pixel of a frame and ``tlast`` on the last pixel
of a line. The raw and Bayer streams have no ``tready``. Software programs the engine through a request
and acknowledge register port on ``clk_reg``, which is asynchronous to ``clk_pix``. The arithmetic, the
stream timing, the latency and the frame pairing and error rules are given in the specification
(``specification.rst``). This document gives what is seen at the ports and registers.


=====
Ports
=====

The table lists every port. Inputs are sampled and outputs change on the rising edge of the clock given.

==================  =====  =====  ========  =====================================================
Port                Dir.   Width  Clock     Meaning
==================  =====  =====  ========  =====================================================
``clk_pix``         in     1                pixel clock, 1.08 GHz
``clk_reg``         in     1                register clock, 200 MHz
``rst_pix_n``       in     1      clk_pix   pixel-domain reset, active low, synchronized inside
``rst_reg_n``       in     1      clk_reg   register-domain reset, active low, synchronized inside
``s_raw_tvalid``    in     1      clk_pix   raw beat present
``s_raw_tdata``     in     12     clk_pix   raw pixel, black level removed
``s_raw_tuser``     in     1      clk_pix   first pixel of a frame
``s_raw_tlast``     in     1      clk_pix   last pixel of a line
``s_prev_tvalid``   in     1      clk_pix   previous-white beat present
``s_prev_tready``   out    1      clk_pix   engine accepts the beat
``s_prev_tdata``    in     16     clk_pix   previous white in bits 12:0, bits 15:13 ignored
``s_prev_tuser``    in     1      clk_pix   first pixel of a frame
``s_prev_tlast``    in     1      clk_pix   last pixel of a line
``m_white_tvalid``  out    1      clk_pix   filtered-white beat present
``m_white_tready``  in     1      clk_pix   DMA accepts the beat
``m_white_tdata``   out    16     clk_pix   filtered white in bits 12:0, bits 15:13 zero
``m_white_tuser``   out    1      clk_pix   first pixel of a frame
``m_white_tlast``   out    1      clk_pix   last pixel of a line
``m_bayer_tvalid``  out    1      clk_pix   Bayer beat present
``m_bayer_tdata``   out    12     clk_pix   Bayer pixel, RGGB
``m_bayer_tuser``   out    1      clk_pix   first pixel of a frame
``m_bayer_tlast``   out    1      clk_pix   last pixel of a line
``reg_req``         in     1      clk_reg   request, held until acknowledged
``reg_we``          in     1      clk_reg   1 for a write, 0 for a read
``reg_addr``        in     12     clk_reg   byte address of a 32-bit register
``reg_wdata``       in     32     clk_reg   write data
``reg_ack``         out    1      clk_reg   one-cycle acknowledge
``reg_rdata``       out    32     clk_reg   read data, valid in the acknowledge cycle
``scan_en``         in     1      both      shift enable and clock-gate test enable, 0 in use
``scan_in``         in     8      both      scan chain inputs, chain 0 on clk_reg
``scan_out``        out    8      both      scan chain outputs, chain 0 on clk_reg
==================  =====  =====  ========  =====================================================

A reset pin may change at any time, because it passes through a synchronizer. A pulse on it must last at
least one period of its own clock. At power-up both pins must be low together with both clocks running,
and ``rst_reg_n`` must fall at least four ``clk_reg`` periods (20 ns at 200 MHz) before ``rst_pix_n``
rises, because the register reset also clears the previous-white port's count of lost frame starts.


============
Stream Rules
============

Raw input
---------

A raw beat is taken on every rising ``clk_pix`` edge with ``s_raw_tvalid`` high, and it is never refused.
The beats must follow the cadence given in the specification's section Stream Timing, with lines of
exactly ACTIVE_WIDTH beats on consecutive cycles and line starts LINE_LENGTH cycles apart. A beat that
breaks the cadence sets ``line_error`` or ``frame_error`` in STATUS, and the engine resynchronizes at the
next ``tuser``. Beats are discarded while the pixel domain is in reset, while ``config_lost`` is set, and
from an error up to the next ``tuser``.

Bayer output
------------

Each output row is ACTIVE_WIDTH beats on consecutive cycles, with ``m_bayer_tuser`` on pixel (0, 0) and
``m_bayer_tlast`` on the last pixel of every row. Output pixel (x, y) leaves at a fixed latency after raw
pixel (x, y), as the specification states. The back end must take every beat. The data and sidebands are
unspecified while ``m_bayer_tvalid`` is low.

Previous white
--------------

A beat transfers on a rising edge with ``s_prev_tvalid`` and ``s_prev_tready`` both high. One
previous-white frame of ACTIVE_WIDTH x ACTIVE_HEIGHT beats belongs to each raw frame that the engine
starts, with ``tuser`` on (0, 0) and ``tlast`` on the last pixel of every row. The engine holds up to 32
beats in its input FIFO. ``s_prev_tready`` is low in the cases below, and high otherwise.

* The FIFO is nearly full. The ready is decided one cycle ahead from the fill level, so it falls
  before all 32 places are taken and rises one cycle after a word leaves at the earliest.
* A ``tuser`` beat for a raw frame that has not started has been taken. The engine may take the beat
  after it too, and then holds ``s_prev_tready`` low until that raw frame starts.
* A FIFO flush after an error is still in progress.
* The pixel domain is in reset.
* ``config_lost`` is set, after a pixel reset until the configuration has been sent again.

While the engine discards beats (after a pixel reset, after a previous-white error, or for a frame paired
with an earlier raw frame) ``s_prev_tready`` is high and the beats are dropped. The pairing and
discarding rules are given in the specification's section Frame Pairing and Errors.

Filtered white
--------------

The filtered white carries the same beats, sidebands and order as the Bayer stream, through a 33-word
output FIFO. ``m_white_tvalid`` rises one cycle after a word is written into an empty FIFO, and DMA may
hold ``m_white_tready`` low for any time. A word that finds the FIFO full is replaced, with every later
word, by filler (data 0, with the ``tuser`` and ``tlast`` of its position at its own frame's width) until no
word is owed, and ``white_overflow`` is set. The filler can run on across several frame starts. A frame
that starts while seven owed frame starts wait is left out of the white stream whole, and the stream goes
on with the next frame that starts while fewer wait (specification, White FIFO overflow).


=============
Register Port
=============

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until
``reg_ack``. ``reg_ack`` is high for one cycle, 1 or 2 cycles after the first edge that samples
``reg_req`` high. ``reg_rdata`` is valid in that cycle only. After the acknowledge the requester must
drive ``reg_req`` low for at least one cycle before the next request. A write has taken effect by its
acknowledge, so a later read returns the written value.

Addresses are byte addresses of 32-bit registers, and an address with ``reg_addr[1:0]`` other than 0 is
unmapped. A write to an unmapped address is ignored and a read returns 0, and both are acknowledged. A
write to a read-only register is ignored. Bits outside a register's fields read as 0 and ignore writes.


============
Register Map
============

Summary
-------

The registers are listed below. RW registers are staging registers, and a read returns the staging value.

===========  ================  ======  ============  ==================================================
Address      Name              Access  Reset         Content
===========  ================  ======  ============  ==================================================
0x000        ID                RO      0x544E5201    block identifier
0x004        COMMIT            WO      none          any write commits the staging set, reads 0
0x008        STATUS            W1C/RO  0             sticky events and ``commit_pending``
0x00C        FRAME_COUNT       RO      0             [15:0] frames whose statistics arrived, wraps
0x010        ACTIVE_WIDTH      RW      3840          [11:0] W, active pixels a line
0x014        ACTIVE_HEIGHT     RW      2160          [11:0] H, active lines a frame
0x018        LINE_LENGTH       RW      4000          [12:0] L, clocks a line
0x01C        FRAME_LINES       RW      2250          [11:0] F, lines a frame
0x020        MOTION            RW      0x0302        [4:0] WMIN, [11:8] SLOPE
0x024        SPATIAL           RW      48            [12:0] SP_THR
0x028        HISTOGRAM         RW      3             [3:0] HIST_SHIFT
0x040 + 4i   NOISE_KNOT[i]     RW      200 + 40i     [15:0] K[i], i = 0 to 15
0x080        MOTION_COUNT      RO      0             [23:0] moving pixels of the last completed frame
0x0C0 + 4b   HIST[b]           RO      0             [23:0] histogram bin b of the last completed
                                                     frame, b = 0 to 15
===========  ================  ======  ============  ==================================================

The legal ranges of the size registers are given in the specification's section Stream Timing.

Status
------

STATUS bits 0 to 7 are sticky and are cleared by writing 1. Bit 16 is read-only. The bits are listed
below.

====  ===================  ===================================================================
Bit   Name                 Set by
====  ===================  ===================================================================
0     ``line_error``       a raw line off its length or cadence, or a beat in the flush columns
1     ``frame_error``      a raw start of frame too early, or an extra line
2     ``prev_underrun``    the previous-white FIFO empty when a beat is needed
3     ``prev_marker``      a previous-white ``tuser`` or ``tlast`` off its position
4     ``white_overflow``   a filtered-white word that found the output FIFO full
5     ``config_reloaded``  a resend of the committed set after a pixel reset
6     ``commit_ignored``   a COMMIT write while ``commit_pending`` is 1
7     ``stats_lost``       a frame's statistics dropped because the previous transfer was busy
16    ``commit_pending``   1 while a configuration transfer is in progress
====  ===================  ===================================================================

The pixel side collects events for bits 0 to 4 and 7 and sends them through a four-phase crossing, so a
bit is set a few register clock cycles after its event. Bits 5 and 6 are set in the register domain. The
first transfer after power-up is a resend, so ``config_reloaded`` reads 1 shortly after both domains have
left reset.


============
Commit Rules
============

Configuration is written to the staging registers and reaches the pixel domain only through a commit. A
COMMIT write with ``commit_pending`` at 0 copies the staging set into the committed set and starts its
transfer. ``commit_pending`` then reads 1 until the pixel side has received the set. Staging writes are
accepted at all times, and they never change a set already committed. The pixel side takes a set only
when no frame is in flight, or together with an accepted ``tuser`` beat, and applies it at once. A frame
is in flight from its ``tuser`` beat until its last flush row has drained, or until its started rows have
completed after an abandonment. A set committed during a frame therefore waits until that frame has
drained, with ``commit_pending`` at 1, and is applied before the next frame's first beat. A second COMMIT
in that time is ignored and sets ``commit_ignored``.

After a pixel reset the pixel domain runs on the default configuration with ``config_lost`` set and
discards raw frames. The register side sends the committed set again, or the defaults if nothing has been
committed since the last register reset, and keeps ``commit_pending`` at 1 during that transfer. It also
sets ``config_reloaded``. Raw frames are taken again from the first ``tuser`` after the transfer
completes.

A register reset returns staging, the committed set and every register to its reset value, but the pixel
domain keeps its applied set. Frames therefore run on the earlier configuration until software writes and
commits again.


=========================
Statistics and Error Flow
=========================

At the end of every completed frame the pixel side copies MOTION_COUNT and HIST[0] to HIST[15] to holding
registers and sends them through a four-phase crossing. The register side loads all 17 registers and
increments FRAME_COUNT in one clk_reg cycle. An abandoned frame sends no statistics. If the previous
transfer is still in progress at frame end, the new frame's statistics are dropped and ``stats_lost`` is
set.


======
Resets
======

The table gives what the ports do during and after each reset. A domain is in reset from two edges after
the first edge of its clock that samples its reset pin low until five edges after the first edge that
samples it high. With E the first edge that samples the pin low, the handshake outputs of the domain are
0 at the sample of edge E + 3 and later, so no transfer completes from that edge on. A transfer at edge
E + 2 completes, but its beat is lost in the reset.

======================  ==================================================================================
State                   Behaviour at the ports
======================  ==================================================================================
Pixel reset asserted    ``s_prev_tready``, ``m_white_tvalid`` and ``m_bayer_tvalid`` are 0. Raw beats are
                        discarded. A beat that the white FIFO was offering is withdrawn. The register port
                        works as usual.
After a pixel reset     Raw beats are discarded until the first ``tuser`` after ``config_lost`` clears.
                        Once the configuration has been sent again, previous-white beats are accepted and
                        dropped until a ``tuser`` beat, which is then
                        held until the first raw frame starts. Both FIFOs are empty. The first frame blends
                        with weight 16 at every pixel. Statistics and error events not yet sent are lost.
                        For each ``tuser`` beat taken before a reset for a raw frame that has not started,
                        the next ``tuser`` waits one raw frame more, and that raw frame sets
                        ``prev_underrun``. The count holds over further pixel resets.
Register reset          ``reg_ack`` is 0 and requests wait. Pixel traffic continues on the applied set.
asserted
After a register reset  A request held across the reset, or raised during it, is acknowledged 1 or 2 cycles
                        after the reset ends, and a write then lands on the reset values. Pixel traffic has
                        not stopped. A statistics transfer that the reset cut is lost without a flag.
======================  ==================================================================================


=====================
Where Requests Meet
=====================

The table gives the outcome wherever two requests meet on one register or resource, or states that the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Staging write and COMMIT
     - The port serves one request at a time, so they never share a cycle. A staging write acknowledged
       before the COMMIT request is in the committed set, and one after it is not, also while the
       transfer is pending.
   * - COMMIT while ``commit_pending`` is 1
     - The write is acknowledged and ignored. The committed set and the transfer in progress are
       unchanged, and ``commit_ignored`` is set. The same holds for a second COMMIT in the frame of the
       first, which stays pending until that frame has drained, and during the resend after a pixel reset.
   * - COMMIT pending when a pixel reset occurs
     - The transfer completes after the pixel domain leaves reset and clears ``config_lost``. Whether a
       second resend follows, and so whether ``config_reloaded`` is set, is not specified. The applied set
       is the committed set in either case.
   * - Transfer completion and a raw start of frame
     - A set whose ``commit_pending`` has cleared before a frame's ``tuser`` beat is applied to that frame.
       A frame whose ``tuser`` comes while ``commit_pending`` is still 1 may run on either set.
   * - Statistics read in the cycle of the statistics update
     - The read returns the old value.
   * - Reads of several statistics registers across a frame end
     - The reads are not atomic, so they can mix two frames. FRAME_COUNT read before and after the group
       tells whether a frame end fell between them.
   * - STATUS write of 1 in the cycle in which a new event sets the same bit
     - The event wins, and the bit stays set.
   * - STATUS clear of an event still in the crossing
     - The event arrives after the clear and sets the bit again.
   * - Statistics transfer busy at the next frame end
     - The new frame's statistics are dropped, the registers keep the older frame, and ``stats_lost`` is
       set.
   * - Previous-white FIFO nearly full and a word leaving it
     - ``s_prev_tready`` rises one cycle after the word leaves at the earliest.
   * - Previous-white FIFO empty when a beat is needed
     - Underrun. The rest of the frame blends with weight 16, ``prev_underrun`` is set, and the port drops
       beats up to the next ``tuser``.
   * - White FIFO full when a filtered-white word arrives
     - The word overflows, even if a word leaves in the same cycle, and filler follows as described under
       Filtered white.
   * - White FIFO empty
     - ``m_white_tvalid`` is low.
   * - Previous-white ``tuser`` for a raw frame that has not started
     - The beat waits inside, with ``s_prev_tready`` low, until the raw ``tuser`` beat of that frame is
       taken. It is then kept for that frame.
   * - Previous-white ``tuser`` for an earlier raw frame
     - The whole previous-white frame is accepted and dropped.
   * - Pixel reset while a previous-white ``tuser`` waits inside
     - The beat is lost, but it is counted for the first raw frame after the reset. DMA's next ``tuser``
       is kept for the second raw frame, and the first one underruns and sets ``prev_underrun``. Further
       pixel resets before the first raw frame starts keep the count, and a start parked again before one
       of them adds to it. A register reset at the same time clears the count as at power-up, and DMA must
       then send the interrupted frame again from its ``tuser``, which is kept for the first raw frame.
   * - Raw, previous-white or register beats during and right after a reset
     - As in the reset table. No port accepts a transfer while the logic behind it is in reset. In the first
       cycle after a pixel reset a raw beat is discarded and a previous-white beat is not taken, because
       ``s_prev_tready`` stays low until the configuration has been sent again. In the first cycle after a
       register reset a waiting request is served.
   * - Register request held across a register reset
     - It is acknowledged after the reset ends and acts on the reset values.
   * - Register request during a pixel reset
     - It is served as usual. Reads return the staging values and the last statistics.
