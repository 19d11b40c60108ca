######################## Blanding-TNR Integration ########################

.. sectnum::
   :depth: 2


======
Design
======

Blanding-TNR is a hard block with one instance in the SoC, placed between the camera front end (west
edge), the back end (east edge) and the ISP's DMA (north edge). The register port, clocks, resets and
scan pins are on the south edge. Its ports and registers are given in the interface document
(``interface.rst``), and its arithmetic and timing in the specification (``specification.rst``). The
hand-off contains the GDS, the LEF, Liberty views at SS, TT and FF, the signed-off netlist, the SPEF, the
SDC of both modes and the reference model ``model/tnr_model.py``.

The block is placed unrotated (R0) as one macro of 255.366 x 171.720 um. Its LEF blocks M1 to M7 over the
whole outline and gives the supply pins as the straps of its own M8 and M9 mesh, so the SoC routes no
signal across the block and joins its supply grid on M9 only. Signal pins are on M4 (west and east edges)
and M5 (north and south edges), each on the edge of its interface (specification, Pin counts). The block
has no analog pins.


======
Clocks
======

``clk_pix`` (1.08 GHz) and ``clk_reg`` (200 MHz) may come from unrelated sources, because every crossing
inside is synchronized. The block contains its own root gate on ``clk_pix``, so its clock load draws
little current between frames. Port budgets count from the mean clock arrival at the block's port
registers, and the insertion delay inside the block is at most 350 ps at SS. Chip-level timing must use
the block's Liberty views, which carry that delay. In scan shift both clocks run at 100 MHz.


======
Resets
======

The two resets are independent and can be asserted and released in any order and at any time, because
each is synchronized inside. A pulse must last at least one period of its own clock, and each reset takes
effect only while its own clock runs, because the resets inside are synchronous. Neither reset needs the
other's clock to be running while it is asserted, but the reload after a pixel reset needs ``clk_reg`` to
run.

After a pixel reset alone the engine reloads its last committed configuration by itself and sets
``config_reloaded``, which software may clear. The bit is also set after power-up. Raw frames are ignored
until the reload is done, which takes a few register clock cycles, and the first frame after the reset is
passed through with no temporal filtering. After a register reset alone the pixel side keeps its
configuration while the registers read their defaults, so software must write and commit the
configuration again.


===
DMA
===

Previous white
--------------

DMA sends one previous-white frame for each raw frame that the engine starts, in row order, with
``tuser`` on the first pixel and ``tlast`` at the end of each row. The frame should be the filtered white
of the last frame that the engine produced completely. DMA may start a frame as early as it likes,
because the engine holds its ``tuser`` beat (``s_prev_tready`` low) until the matching raw frame starts.
Row 0 is needed from the start of raw row 1, so DMA has one line period from the raw start of frame to
fill the 32-word FIFO. From then on it must deliver one beat per clock during the lines, and it can run
up to 32 beats ahead.

A late or interrupted previous-white frame that ends before the next raw frame starts costs only that
frame's filtering. The engine flags ``prev_underrun`` or ``prev_marker``, passes the rest of the frame
through with no temporal filtering, and drops beats up to the next ``tuser``. A frame that arrives too late
for its raw frame is dropped whole. A raw frame that the engine discards (an early start of frame, or one during the reload after a
pixel reset) is not counted, so the next previous-white frame is held until the next raw frame starts.

Filtered white
--------------

The filtered white leaves in the order and with the sidebands of the Bayer stream, through a 33-word
FIFO. DMA may hold ``m_white_tready`` low for up to 30 cycles during a line, and longer in
blanking, as long as the FIFO does not fill. On average it must take one word per clock during the lines.
A longer stall sets ``white_overflow`` and replaces the word that found the FIFO full, and every later
word until the FIFO has caught up, by zero filler with correct ``tuser`` and ``tlast``. The next frame is
then passed through with no temporal filtering. DMA should restart its write address on every ``tuser``,
because a pixel reset or an abandoned frame can leave a frame short. A stall over more than seven frame
starts leaves whole frames out of the white stream, which then carries fewer frames than the Bayer
stream.


================================
What the Back End Sees on Errors
================================

Errors never change the length of a row that has started, except for a pixel reset. The cases are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Bayer and filtered-white streams
   * - Raw line error
     - The rows that have started complete at full length. The rest of the frame, including its last two
       rows, never appears. The next frame starts with ``tuser``.
   * - Raw frame error (early start of frame)
     - The early frame produces no output. A previous frame in its flush rows completes.
   * - Previous-white error
     - The structure is unchanged. The rest of the frame carries current white only, with no temporal
       filtering.
   * - White FIFO overflow
     - The Bayer stream is unchanged. The white stream carries zero filler in place of the lost words.
   * - Pixel reset
     - Both streams stop at once, and a row in progress ends without ``tlast``. Nothing leaves until the
       first frame after the reload.
   * - Register reset
     - The streams are unaffected.

Every error also sets its sticky bit in STATUS.


=================
Power and Supply
=================

The supply pins are the straps of the block's M8 and M9 mesh, both rails at a 5.4 um pitch on each layer
(VDD and VSS straps of 1.6 um, 1.1 um apart). The block's limit for static IR drop is 2% on each rail with
each macro counted at 2 mW, and the chip's own drop adds to it. Between frames the root gate stops the
data path's clock, so the block's current steps up at the first beat of a frame and down after the last
line drains.

The IR figure assumes that the SoC feeds each rail from bumps on a 50 um grid over the block, and that
each bump lands on the block's M9 strap of its rail that lies nearest to it. The VSS grid is offset from
the VDD grid by 25 um in x and in y. The SoC's grid must connect the block at these points, or at more. The
table gives the bump grid in the block's coordinates (origin at the die's lower left corner).

====  =======================================  ===============================
Rail  Bump x (um)                              Bump y (um)
====  =======================================  ===============================
VDD   27.7, 77.7, 127.7, 177.7, 227.7          35.9, 85.9, 135.9
VSS   52.7, 102.7, 152.7, 202.7                10.9, 60.9, 110.9, 160.9
====  =======================================  ===============================

The feed points on the straps are then at x = 27.46, 76.06, 130.06, 178.66 and 227.26 um for VDD and
x = 51.76, 100.36, 154.36 and 202.96 um for VSS, at the bumps' y. Sign-off's configuration
(signoff/blanding_tnr.toml, power) holds exactly these points.


====
Scan
====

The block has eight scan chains, stitched in the netlist. Chain 0 holds the ``clk_reg`` flops and chains
1 to 7 the ``clk_pix`` flops, each between ``scan_in[i]`` and ``scan_out[i]``. ``scan_en`` at 1 selects
shift and opens every clock gate through its test enable, and both clocks then run at 100 MHz. In
functional use ``scan_en`` must be tied to 0. The resets are synchronous, so no reset bypass is needed.
The six macros are not in the chains, and test generation must treat their outputs as unknown.

The chains are stitched by placement, and their lengths in the final netlist are given in the table (runs.csv
runs 40 and 67, whose scan flushes gave the same lengths).

=====  ===========  ===============  ======
Chain  Clock        Scan-in          Flops
=====  ===========  ===============  ======
0      ``clk_reg``  ``scan_in[0]``   1,138
1      ``clk_pix``  ``scan_in[1]``   1,189
2      ``clk_pix``  ``scan_in[2]``   1,190
3      ``clk_pix``  ``scan_in[3]``   1,189
4      ``clk_pix``  ``scan_in[4]``   1,190
5      ``clk_pix``  ``scan_in[5]``   1,189
6      ``clk_pix``  ``scan_in[6]``   1,190
7      ``clk_pix``  ``scan_in[7]``   1,190
=====  ===========  ===============  ======

A full load of the longest chain takes 1,190 shift cycles, or 11.9 us at 100 MHz.

During shift the SoC must hold both resets inactive, as the timing of the shift mode assumes, and the data
inputs may be at any level. The stream outputs toggle with the shifted data. The SoC must keep the DMA and the back end from taking
``m_bayer_tvalid``, ``m_white_tvalid`` and ``s_prev_tready`` as handshakes while ``scan_en`` is 1. The
macros can be written during shift, and every flop ends the test with a pattern's value. After scan both
resets must be applied as at power-up (interface, Resets) before the block is used again.


============
Port Budgets
============

Each budget is the delay outside the block, counted from the mean clock arrival at the block's port
registers, that the SoC may spend on a path to or from the port. The minimum is 0 on every port, so the
SoC may connect a port register of its own straight to the pin. The block was closed with the drivers
and loads in the table.

==================  ===========  ==========  ==============  =========
Interface           Clock        Outside     Driver          Load
==================  ===========  ==========  ==============  =========
Raw in              ``clk_pix``  370 ps      BUFx4 (RVT)     .
Bayer out           ``clk_pix``  370 ps      .               4 fF
DMA in              ``clk_pix``  460 ps      BUFx4 (RVT)     .
DMA out             ``clk_pix``  460 ps      .               8 fF
Register port       ``clk_reg``  2,500 ps    BUFx2 (RVT)     4 fF
Scan (shift only)   both         4,000 ps    .               .
==================  ===========  ==========  ==============  =========

The resets are asynchronous at the pins and need no budget.


=================
Views and Corners
=================

``make views`` writes every view from the final database into the build folder and reads each back in a
fresh tool session. The views are listed in the table.

================================  ===========================================================
View                              Content
================================  ===========================================================
``blanding_tnr.gds``              layout with the standard cells merged, macros as empty cells
``blanding_tnr.lef``              abstract, pins on their edges, M1 to M7 blocked, supplies on M8 and M9
``blanding_tnr_WC.lib``           timing model at SS (0.63 V, 100 C)
``blanding_tnr_TC.lib``           timing model at TT (0.7 V, 25 C)
``blanding_tnr_BC.lib``           timing model at FF (0.77 V, 0 C)
``blanding_tnr.v``                signed-off netlist with the scan chains
``blanding_tnr.spef``             extracted parasitics (the kit has one rule set, used at every corner)
``blanding_tnr_func.sdc``         functional constraints
``blanding_tnr_shift.sdc``        scan-shift constraints
``tnr_model.py``                  reference model
``gen_cases.py``                  case generator of the reference model
================================  ===========================================================

The timing models are written without port drivers, one corner a session, from the functional
constraints. They carry the clock insertion delay inside the block, so the SoC balances its clock to
the pins of the Liberty and not to the registers.
On release 1.4 the mean ``clk_pix`` arrival at the port registers, from which the port budgets count, is
265.3 ps at SS, 206.8 ps at TT and 175.2 ps at FF, and ``clk_reg``'s is 118.6 ps at SS (sign-off
clocks, run 123). The views read back with VIEWS PASS, and the Liberty timing lies within 2.9 ps of
flat timing at WC, 2.1 ps at TC and 1.7 ps at BC (``make views``, run 127).
The block's worst hold slack inside it is +7.0 ps in the functional mode and in shift, both at FF
(run 123). That margin is small, so the SoC's flat timing, with the block's SPEF and its own
surroundings, should check hold inside the block again and not rely on the Liberty views alone.


============
Known Misses
============

Release 1.4 meets every target of the specification on its final database (runs.csv run 123, one
``make signoff`` from an empty build folder, whose sign-off run passed every check but the record of
figures, and which the release run passed after the record was renewed). The ``clk_pix`` tree has
310.4 ps of insertion delay at SS against 350 ps and 69.5 ps of skew against 80 ps (release 1.3: 285.7 ps
and 74.0 ps, run 117; release 1.0 missed both with 364.9 ps and 113.1 ps, run 86). The Liberty views carry the insertion delay, so the SoC's tree balances to it. The power
figures rest on the abstract SRAM model, so they are estimates.


==================
Abstract Memories
==================

The six line buffers are ``fakeram7_256x256`` macros of the kit's platform, which are given only as an
abstract (LEF) and a timing model (Liberty). Their cells are empty in the GDS, sign-off's DRC and LVS stop
at their outlines, and their timing comes from the model. Each macro is counted at 2 mW in the IR figure
and at its model's power in the power figures, so both are estimates. A real memory of the same size
must keep the pins, the outline and the clock-to-output delay of the model, or the block must be closed
again.
