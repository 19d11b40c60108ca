##########################
Blanding-TNR Design Review
##########################

.. sectnum::


======
Method
======

The plan was read against the requirements alone, and concrete failing cases were worked through it step
by step: ordinary operation, limits, errors and mode changes, the area and pin counts against the
floorplan, the timing budgets, and the clock and power plans. Only faults shown by a case are listed. A
second reading of the revised plan added DR-17 to DR-21. Each fix is part of the specification.


========
Findings
========

The table gives every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 12 26 7 21 21 8

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-01
     - Last five columns of a line never finished
     - On a 64-pixel line the last five outputs wait for the next line's first beats, leave more than 60
       cycles late with the wrong rows in their window, and ``tlast`` lands on the wrong beat. The last
       word of a 3,840 line is never written.
     - serious
     - Five flush columns after every line and flush row carry the reflection and the last word's write.
       Output ``tvalid``, ``tuser`` and ``tlast`` come from an output column counter.
     - ``+test=edges``, column ramps 64 and 16 pixels wide and frames 37 and 21 pixels wide, with
       W back-to-back beats a row, ``tlast`` on the last, the same latency for every pixel, bit-exact
     - passes
   * - DR-02
     - DMA handshakes completed by a stopped FIFO
     - With ``m_white_tready`` low over the last four pixels of a line the root gate closes with
       ``tvalid`` high, and DMA takes the same word on every free edge of the blanking. Beats that DMA
       offers in blanking meet a frozen ``tready`` and are lost.
     - serious
     - The port side of both FIFOs runs on the free clock.
     - ``+test=dma``, a DMA that pauses 60 cycles after each ``tlast`` and offers the next frame in
       blanking, with ``m_white_tready`` held low for 8 cycles at every line end, every transfer counted
       once, bit-exact
     - passes
   * - DR-03
     - First beat after a closed root gate lost
     - With the enable taken from the free raw register the first gated edge comes after the first beat
       has been overwritten, so the first pixel of each line after a closed gate is lost. A commit due at
       that start of frame also arrives too late.
     - serious
     - The enable flop samples ``s_raw_tvalid`` at the port, and the applied configuration sits on the
       free clock.
     - ``+test=idle`` (30,000 idle cycles after each frame) and ``+test=halfrate`` (lines of 1,500
       clocks), lines after a closed gate checked from their first pixel. ``+test=commit``, a commit in
       mid-frame applied before the next start of frame
     - passes
   * - DR-04
     - Flops behind a closed gate miss the synchronous reset
     - At power-up with no frame the root gate stays closed, so valid bits, FIFO pointers and output
       registers keep random values. From an all-ones start ``m_bayer_tvalid`` is 1 after reset.
     - serious
     - The reset opens every gate of its domain and lasts two edges past the opening.
     - ``+test=resets``, a pixel reset in vertical blanking with 24 words held in the white FIFO.
       Gate-level simulation of the synthesized netlist from all ones (signoff gatesim). Four-state reset
       simulation (``scripts/xcheck.sh``), idle after reset with no unknown control output
     - passes (gate simulation of the final netlist from all ones and the four-state run, sign-off
       run 20 and ``make checks``)
   * - DR-05
     - Spatial count of zero
     - At a colour-site centre on a moving one-pixel line of 0 over a background of 200 the interpolated
       centre is 100. Every white site differs from it by 100, so a threshold below 100 takes none, and
       the reciprocal table has no entry for zero.
     - serious
     - The centre's own current white always counts, so the count starts at 1.
     - ``+test=edges``, a dark one-pixel line on a ground of 200 that moves from column 20 to 23,
       and a dark row on a ground of 3,500, both with a threshold of 100, count 1 at the line's colour
       sites, bit-exact
     - passes
   * - DR-06
     - Spatial operands misaligned, width 7 beyond the window
     - The weight of pixel x is ready 10 cycles after its operands were in the window, not 5, so every
       moving pixel is filtered around x + 5. Width 7 needs seven columns at once, which a 5 x 5 window
       never holds.
     - serious
     - The operands are the white sites of a SPATIAL_WIDTH-column raw stream, delayed in ``tnr_window``
       by 11, 10 or 9 cycles at widths 3, 5 and 7. The current-white window forms after interpolation.
     - ``+test=edges``, a 37-pixel frame with zero knots, so that every pixel moves, and one bright
       last column, at width 7, bit-exact. Widths 3 and 5 exist in the model only.
     - passes
   * - DR-07
     - Previous-white stream never realigns
     - A word three cycles late shifts every later pixel of the frame, and the row's ``tlast``, by three
       columns. After a pixel reset alone DMA's remaining rows are taken as the next frame's. A white
       overflow that loses k words shifts the next frame by k.
     - serious
     - The markers are checked. An underrun or misplaced marker abandons the frame's history and drops
       beats to the next ``tuser``. A pixel reset drops to ``tuser``. An overflow writes filler, and the
       next frame has no history.
     - ``+test=dma``, a previous-white stall of 2,000 cycles from row 5, a misplaced ``tlast`` in
       row 5, and ``m_white_tready`` low for 3,000 cycles from row 4, past the FIFO depth.
       ``+test=resets``, a pixel reset alone in mid-frame. Each is followed by a bit-exact frame.
     - passes
   * - DR-08
     - Pixel reset silently restores defaults
     - After width 640 and new knots are applied, a pixel reset returns the pixel side to defaults while
       the registers still read 640 with nothing pending, and the next frame runs on defaults unflagged.
     - serious
     - The pixel reset sets ``config_lost``. The register side resends its committed set and sets
       ``config_reloaded``, and raw frames wait until the set arrives.
     - ``+test=resets``, a pixel reset alone in mid-frame and one in blanking, the next frame
       bit-exact on the committed set, ``config_reloaded`` read back
     - passes
   * - DR-09
     - Macro row wider than the core
     - At 54% and 3:2 with 7,000 um2 of cells the core is 256.9 um wide, while six macros and three 20 um
       channels need 259.5 um.
     - serious
     - Pairs abut on their pinless edges, R0 and W1 sit at the core edges, and the channels share what
       the core leaves, each at least its derived minimum of 10 um.
     - floorplan check on the placed database in CI (``make check-floorplan``), the macro row at
       the core edges and every channel at its minimum, and its failure on a damaged database
       (``make check-floorplan-bad``). Placement run.
     - passes (floorplan check on every CI placement)
   * - DR-10
     - Early enable flop breaks the skew limit
     - An enable flop on an early branch at about 25 ps against 250 to 350 ps elsewhere puts 225 to
       325 ps of skew on the sequencer-to-enable path, over the 80 ps limit, and misses the port-register
       window.
     - serious
     - No register is placed early or late. The enable flop is balanced and drives the gate directly,
       which leaves about 384 ps for its wire at the insertion limit.
     - clock tree run: gating check and skew script, including the enable flop and the macro clock pins
     - passes on release 1.4's final database (run 123): the root gate's enable has +347.1 ps, the enable
       flop sits at 277.3 ps, and the skew over all pixel-clock pins is 69.5 ps against 80 ps with
       310.4 ps of insertion. Release 1.3 had 74.0 ps (run 117), release 1.2 73.8 ps (run 112), release 1.1 70.0 ps (run 95),
       release 1.0 113.1 ps (run 86) and the first pass 133.8 ps (run 17)
   * - DR-11
     - Delay line counted inside the spatial filter
     - 360 to 600 always-clocked delay flops inside ``tnr_spatial`` set its static-scene power at 31% to
       42% of full motion.
     - serious
     - The delay line holds white sites only and belongs to ``tnr_window``. ``tnr_spatial`` starts at
       operand registers that load only for moving pixels.
     - power script on the final netlist, static and workload runs summed by module
     - passes: static scene 11.4% of full motion (estimate, run 17's final database)
   * - DR-12
     - Blanking minimums missing, scaled test frames illegal
     - A 64 x 32 frame at the full frame's ratios has 2 or 3 blanking cycles and one blanking line, so the
       flush columns run into the next line and every start of frame falls in the flush rows.
     - serious for the power figures
     - The specification derives 16 clocks and 3 lines. Power frames are 720 x 72 with lines of 750
       clocks and frames of 75 lines.
     - every bench run, which refuses frames with fewer than 16 blanking clocks or 3 blanking lines
       and fails on any error flag that it did not provoke. Power script on the final netlist,
       gate-closed share of a line.
     - passes: the root gate is closed 50.1% of each half-rate line and 3.3% of a full-size line
       (projected), and the idle and half-rate power figures meet their bars (run 17's final database)
   * - DR-13
     - Crossing data reset with its handshake
     - A pixel reset a few ns after a frame end clears the statistics request and its data together, and
       the register side can load zeros as the frame's statistics. The commit crossing has the mirror case.
     - minor
     - Crossing data registers have no reset. Only the handshake levels reset.
     - ``+test=resets``, a four-clock pixel reset that cuts a frame's statistics request a few ns
       after it rises, and a register reset 4 pixel clocks before a start of frame while a COMMIT
       written 20 clocks earlier is pending
     - passes
   * - DR-14
     - Latency drifts when the sensor's line differs from the register
     - With 3,960-clock lines against a register of 4,000 the flush rows leave 25 cycles past the latency
       limit.
     - minor
     - Line length and frame height are the programmed cadence. A line or frame off it is a sticky error,
       and the engine resynchronizes at the next start of frame.
     - ``+test=malformed``, lines 40 clocks shorter than the line-length register, ``line_error``
       read back, next frame bit-exact
     - passes
   * - DR-15
     - Pending commit stuck while the sensor is stopped
     - With no frames a commit stays pending, and every later write is refused until a frame arrives.
     - minor
     - A received set is applied at once when no frame is in flight.
     - ``+test=commit``, a commit in idle followed by writes and read-back of every configuration
       register in the next cycles
     - passes
   * - DR-16
     - Kit macro model ORs writes
     - The installed behavioural model writes the OR of old and new data, so in any simulation that
       compiles it the line buffers are corrupt from the second line on.
     - minor
     - Every simulation compiles the project's own macro model, which writes plainly.
     - every bench run, each compiled with the project's own macro model
     - passes
   * - DR-17
     - Previous white slips one frame for good
     - DMA brings raw frame 10's previous white 1 us late. The FIFO underruns, frame 10 blends with
       weight 16, and the late ``tuser`` is then kept for frame 11. From then on every frame blends with
       white two frames old, and no further error is raised. A raw error in mid-frame does the same.
     - serious
     - Four-bit counters pair each previous-white frame with its raw frame. A frame for an earlier raw
       frame is dropped whole, and one for a raw frame not yet started is held until it starts.
     - ``+test=dma``, a previous-white frame 1,080 cycles (1 us) late and a stray raw beat that
       abandons a frame, each followed by bit-exact frames. ``+test=parked``, a pixel reset in the
       blanking after the second frame with the next previous-white frame start parked in the port,
       then bit-exact frames
     - passes
   * - DR-18
     - Short pixel reset missed by the register side
     - ``rst_pix_n`` low for four pixel clocks (3.7 ns) falls between two register edges, so the register
       side neither recommits nor flags, and the engine runs on defaults. With a longer reset a frame that
       starts during the 20 ns recommit runs on defaults.
     - serious
     - The pixel reset sets a ``config_lost`` level that only a completed reload clears, and raw frames
       are discarded while it is set.
     - ``+test=resets``, a four-clock pixel reset in mid-frame, then bit-exact frames on the
       committed set
     - passes
   * - DR-19
     - Reload after a pixel reset sends a set never committed
     - With 8 of 16 new knots in staging and no commit, a pixel reset commits staging as it stands, and
       the engine runs a mix nobody asked for. Later knot writes meet the pending commit and are ignored.
       At power-up, staging without reset values sends random values.
     - serious
     - Staging has reset values. COMMIT copies it to a separate committed set, which alone feeds the
       crossing and the reload, or the defaults if nothing was committed. A COMMIT while pending is
       ignored and flagged, and staging writes are always taken.
     - ``+test=resets``, 8 of 16 new knots staged and not committed when a pixel reset hits in
       mid-frame, then frames bit-exact on the last committed set and staging read back as written.
       ``+test=commit``, a COMMIT while one is pending, ignored and flagged
     - passes
   * - DR-20
     - Root gate stops stream recovery between frames
     - At 4K120 DMA stalls over the last ten rows of previous white and then resumes. Its 38,400 stale
       beats must be dropped, but the engine side stops when the gate closes, the FIFO fills, and
       ``tready`` stays low through the blanking, so the next frame loses its history too. Owed filler
       stops in the same way and leaves DMA without ``tlast``.
     - serious
     - The discard logic runs on the free clock, and the root gate stays open while beats are being
       discarded or filler is owed.
     - ``+test=dma``, the last two previous-white rows held back until the root gate has closed,
       and ``m_white_tready`` low from the second-last row until the gate would have closed or into the
       next frame, so that filler is owed across a start of frame. Each is followed by bit-exact frames.
     - passes
   * - DR-21
     - Incomplete white used as history
     - A pixel reset at row 1,000 of frame 20 leaves the rows from about 998 unwritten in the DMA buffer,
       and frame 21 blends them as history. A raw error that abandons a frame does the same, and the first
       frame after power-up reads memory that was never written.
     - serious
     - The first frame after a pixel reset, and the frame after any frame whose filtered white was
       incomplete, blend with weight 16 at every pixel.
     - ``+test=resets``, the first frame after each pixel reset, and ``+test=dma``, the frame after
       each white overflow and after the frame abandoned by a stray raw beat, compared bit-exact with the
       model run without history
     - passes
   * - DR-22
     - Parked previous-white start lost in a pixel reset
     - A pixel reset in mid-frame 1 leaves the port seeking, so DMA's start of frame 2 is taken in the
       blanking and parked. A second pixel reset clears it, DMA sends the rest of frame 2, and its start
       of frame 3 is kept for raw frame 2. Frame 3 then blends with the white meant for frame 4, and no
       error is raised.
     - serious
     - A mark of the parked start survives the pixel reset, and ``prev_seq`` leaves the reset at 1, so
       the next start waits for the raw frame after. The first frame after the reset underruns and
       sets ``prev_underrun``. Only the register reset clears the mark, so both resets together restart
       the pairing as at power-up, with DMA sending the interrupted frame again. DR-26 extends the mark
       to a count.
     - ``+test=resync``, the second reset while frame 2's start is parked, frame 2 bit-exact without
       history and ``prev_underrun`` read back, frame 3 bit-exact with history. Both resets
       together while frame 5's start is parked, with DMA sending it again, then frames 5 and 6
       bit-exact
     - passes. Before the fix the run failed with no ``prev_underrun`` after frame 2 and frame 3 wrong
       from its first pixel.
   * - DR-23
     - Frame period after a resize in the blanking
     - Frames of 22 x 8 with L 38 and F 1876. A set of 121 x 8 with L 3798 and F 11 is applied in the
       blanking after frame 1 has drained, and frame 2's ``tuser`` comes exactly 71,288 cycles after
       frame 1's. The period timer had switched to the new L and F in mid-period, so the start was taken
       as a frame error and frame 2 was discarded.
     - serious
     - The period timer counts with copies of L and F that hold once the drained frame's blanking can
       take a new set (`Raw cadence`, specification).
     - ``+test=overlap``, frames 7 to 10
     - passes. Before the fix frame 9 had no output and ``frame_error`` was set.
   * - DR-24
     - Handshakes in the first cycle of a reset
     - ``m_bayer_tvalid``, ``m_white_tvalid`` and ``s_prev_tready`` were registers that cleared one edge
       after the internal reset rose, and ``reg_ack`` likewise, so a beat or an access could complete at
       edge E + 3 into logic that was already in reset. A previous-white start taken there was lost from
       the pairing.
     - serious
     - The reset synchronizer gives an early copy of the reset. It clears ``s_prev_tready``,
       ``m_white_tvalid`` and ``reg_ack`` on the edge that raises the reset, a free-running register
       fed by it holds the Bayer stream low, and no register request is taken on that edge.
     - ``+test=overlap``, frames 12, 14 and 17, and the reset windows of every run, which start at E + 3
     - passes. Before the fix each of the four outputs was seen high at E + 3, and frames 14 and 15 lost
       their pairing.
   * - DR-25
     - Abandon on the start beat
     - A raw ``tuser`` beat that also carries ``tlast`` is a line error on the start beat. The start had
       priority over the abandon, so the next frame kept its history and the abandoned frame's
       previous-white frame was kept, which slipped the pairing by one frame.
     - serious
     - An abandon or a white overflow in the start cycle counts against the frame that starts, and the
       previous-white port marks that frame abandoned.
     - ``+test=overlap``, frames 3 to 6
     - passes. Before the fix frame 5 blended with history and its motion count was wrong.
   * - DR-26
     - Two pixel resets before the next raw frame
     - The mark of DR-22 was one bit, refreshed from the parked state outside each reset, so a second
       pixel reset before the raw frame after the first one cleared it and the pairing slipped by one
       frame without an error.
     - serious
     - The port counts the starts taken for raw frames that have not started, parked or in its input
       register, up to the first edge of each pixel reset, and keeps the count over further resets.
     - ``+test=overlap``, frames 0 to 2 and 21 to 26
     - passes. Before the fix frame 0 did not set ``prev_underrun`` and frames 1 and 2 were wrong.
   * - DR-27
     - Previous-white beat count past a frame
     - Frames of 28 x 10. DMA ends frame 2's previous white after 38 of its 280 beats and starts frame
       3's at once. The port judged frame 3's ``tuser`` but went on counting frame 2, so after 242 beats
       of frame 3 it held ``s_prev_tready`` low until raw frame 4 started. Frame 3 underran, and so did
       every later frame. A late frame whose rest came after a narrower set was applied was likewise
       counted at the new width.
     - serious
     - Every frame start that leaves the port register restarts the count, and the restart replaces the
       old count's end. Each count keeps the width with which it started.
     - ``+test=dma``, frames 27 to 32 (frame 29 cut after 38 beats) and 33 to 38 (the rest of frame
       35 after a commit of 17 x 10 in its blanking)
     - passes. Before the fix frames 30 to 32 and 36 to 38 set ``prev_underrun`` and DMA was left
       holding part of frames 32 and 38.
   * - DR-28
     - White filler across several frame starts
     - Frames of 52 x 8. DMA holds ``m_white_tready`` low from row 5 of frame 0 to row 0 of frame 2.
       The FIFO recorded one owed frame start, so frame 2's start was lost: none of its words carried
       ``tuser``, and a narrower frame 2 took the width of frame 1 for its filler ``tlast``. The owed
       count also wrapped after two full-size frames of stall.
     - serious
     - The owed starts are queued with their distances and widths, up to seven. A frame that starts
       while seven wait is left out whole, which bounds the owed count to 26 bits.
     - ``+test=dma``, frames 39 to 43 (two owed starts), 44 to 48 (the same with a narrower frame 46),
       49 to 54 (three owed starts of three widths) and 55 to 66 (seven owed starts, frames 63 and 64
       left out)
     - passes. Before the fix frames 41, 46, 51 and 52 had no ``tuser`` and 46, 51 and 52 the wrong
       ``tlast``.

The status gives the testbench results at commit c06d9bd and, for DR-04, DR-11 and DR-12, the first full
pass to GDS (runs.csv runs 17 and 20). DR-10 gives release 1.4's final database, whose tree was rebuilt
in release 1.1 for that target (runs/clock-structure.rst). DR-22 was a known weakness at RTL freeze. Its fix came
after the freeze, with the failing ``+test=resync`` as the reason, and its status is that of the RTL with
the fix. DR-23 to DR-26 were found in the RTL of release 1.1 and fixed for release 1.2, each with a
failing case of ``+test=overlap`` as the reason (runs/functional-repairs.rst). DR-27 was found in the RTL
of release 1.2 and fixed for release 1.3, and DR-28 in the RTL of release 1.3 and fixed for release 1.4,
each with failing frames of ``+test=dma`` as the reason.
