Cunninghamia-MSC specification
==============================

Cunninghamia-MSC (block ``msc``) stitches each strobe's exposure into the
inspection mosaic of a flying camera. It takes 64 x 64 source tiles from the
frame-store DMA, removes motion blur along the travel axis, registers the
exposure against the previous one, corrects lens distortion, feathers the
overlap and writes 56 x 56 mosaic tiles. It is one flat sky130hd block with
eight 512 x 32 SRAM macros, clocked at 83.3 MHz (12.0 ns) at the slow corner.
The chip has one instance.

The ports, registers and bus behaviour are given in the interface
description (Cunninghamia-MSC interface). This document gives the function,
the arithmetic, the cycle rules and the physical plan.

Geometry
--------

The travel axis is x, the direction along a tile row. An exposure is 4 tile
columns along travel by 3 tile rows across, 224 x 168 output pixels. Tiles
are numbered in the order in which they are sent, ``tile = 4 * row + column``
(0 to 11). Column 0 of every tile row is the side that overlaps the previous
exposure.

Output tile ``(column, row)`` covers mosaic pixels ``X = 56 * column + x`` and
``Y = 56 * row + y`` with ``x, y`` in 0 to 55. Its source tile covers the same
area with a margin of 4 pixels on every side, so output pixel ``(x, y)`` lies
at source pixel ``(x + 4, y + 4)`` before any displacement. Pixels are 8-bit
unsigned.

Coordinates and offsets are fixed point in 1/32 pixel (5 fraction bits). A
right shift ``>>>`` is arithmetic (floor), and ``sat(v, lo, hi)`` clamps v to
the closed range.

Exposure flow
-------------

An exposure starts in the cycle in which its encoder transfer is accepted
and ends with the last output beat of its twelfth tile.

1. The predictor takes the encoder position and computes each tile row's
   predicted offset. The centre grid node of each tile row is read.
2. Source tiles arrive in order 0 to 11. Each passes the deblur filter and
   fills one half of the tile buffer (tile ``i`` into half ``i mod 2``).
3. A column-0 tile marked as overlap tile uses one reference tile, which
   the reference buffer loads ahead of it. Its fill waits for the complete
   reference. While it fills, the correlator scores 15 offsets
   around the prediction and the fit refines the best one. The result becomes
   that tile row's offset.
4. The warp engine maps every output pixel of the filled tile through the
   tile row's offset and the distortion grid, reads the bilinear taps from the
   tile buffer two pixels a cycle, feathers an overlap tile with its
   reference, and sends the tile on the output stream.

Tile ``i + 1`` fills while tile ``i`` warps. A fill into a half starts only
once the warp of the tile before in that half has issued its last read. The
warp of tile ``i`` starts once its fill (and, for an overlap tile, its
correlation) is complete and the warp of tile ``i - 1`` has issued its last
pair. Exposures never overlap: the next encoder transfer is accepted only
after the current exposure has ended.

Exposure schedule
~~~~~~~~~~~~~~~~~

A tile needs 1,024 input beats and 1,568 issued pairs, so the warp sets the
pace.

=============================================================  ===========
Item (LANES = 15, sink always ready)                            Cycles
=============================================================  ===========
Reference of tile 0, loaded before its fill (784 beats)         about 790
Fill of tile 0                                                  1,024
Warp of 12 tiles at one pair a cycle                            18,816
Pipeline fill, drain and tile hand-over, about 30 a tile        360
Total without conflict stalls                                   about 21,000
Margin for conflict stalls within 25,000                        about 4,000
=============================================================  ===========

The references of tiles 4 and 8 load during the warps of the three tiles
before them, and the fills of tiles 1 to 11 run under the warp of the tile
before, so they cost nothing. With fewer than 15 lanes, pass
2 and later read the source tile back on tile-buffer port 0 after its fill,
about 1,030 cycles each. For tile 0 that pass is fully exposed. For tiles 4
and 8 the pass and the next fill must both fit under one warp of 1,568
cycles, so about 490 cycles each are exposed. At 8 lanes the total is about
23,000 cycles and the stall margin about 2,000. The testbench reports the
largest exposure of its sustained workload as ``FIGURE exposure_cycles``.

Deblur filter
-------------

A five-tap symmetric filter along x is applied to every source row. With the
row's pixels ``p[0]`` to ``p[63]``, and edge pixels replicated
(``p[-2] = p[-1] = p[0]``, ``p[64] = p[65] = p[63]``)::

    sum(x)  = c0 * p[x] + c1 * (p[x-1] + p[x+1]) + c2 * (p[x-2] + p[x+2])
    out(x)  = sat((sum(x) + 32) >>> 6, 0, 255)

The coefficients ``c0``, ``c1`` and ``c2`` are signed 9-bit values in 1/64,
from the DEBLUR register as latched at the start of the exposure. The reset
values (64, 0, 0) pass pixels unchanged. The filtered tile, ``S[row][col]``,
is what the tile buffer holds and what the correlator and warp use.

Predictor
---------

The predictor keeps the position of the previous exposure and the three row
offsets that the previous exposure used. For an exposure with a
predecessor::

    d       = sat(signed48(enc_pos - previous_pos), -2^23, 2^23 - 1)
    delta   = ((d * SCALE + 32768) >>> 16) - STEP
    pred_x  = sat(previous_offset_x[row] + delta, -256, 255)
    pred_y  = previous_offset_y[row]

``SCALE`` is unsigned 16-bit and ``STEP`` signed 16-bit (1/32 pixel), both
from their registers as latched at the start of the exposure. The difference
is taken modulo 2^48 and read as a signed 48-bit number. Because the
reference is the previous exposure's output, which was already shifted by
that exposure's offsets, the prediction starts from those offsets.

An exposure has no predecessor when it is the first after ``rst_n``, when
CTRL.NEW_SEQUENCE was written since the last exposure started, or when the
previous exposure was aborted. Such an exposure uses offset 0 for every tile
row, does not run the correlator, and only stores its position. Its row
offsets (all 0) become the next exposure's starting point.

Correlator and fit
------------------

Search centre
~~~~~~~~~~~~~

Let ``G = (Gx, Gy)`` be the distortion grid node at the centre of the
overlap tile, node ``(4, 8 * row + 4)``. The correlator compares the
deblurred source with a mosaic tile that is already corrected, so its best
match includes the local lens displacement. The search is therefore centred
on the prediction plus that displacement, and the displacement is taken off
the result::

    Cx = sat((pred_x + Gx + 16) >>> 5, -5, 5)
    Cy = sat((pred_y + Gy + 16) >>> 5, -5, 5)

SAD
~~~

For each of the 15 candidate offsets ``(dx, dy)``, ``dx`` in -2 to 2 and
``dy`` in -1 to 1, over the central 48 x 48 pixels of the reference
``R[r][c]`` (``r, c`` in 4 to 51)::

    SAD(dx, dy) = sum |R[r][c] - S[r + 4 + Cy + dy][c + 4 + Cx + dx]|

Every source row index lies in 2 to 61 and every column index in 1 to 62.
A SAD fits in 20 bits.

Best offset
~~~~~~~~~~~

The candidates are ranked in this order, from the centre outwards:

====  ====  ====
Rank  dx    dy
====  ====  ====
0     0     0
1     -1    0
2     1     0
3     0     -1
4     0     1
5     -1    -1
6     1     -1
7     -1    1
8     1     1
9     -2    0
10    2     0
11    -2    -1
12    2     -1
13    -2    1
14    2     1
====  ====  ====

The best offset ``(bx, by)`` is the candidate of lowest rank among those with
the smallest SAD, so ties break towards the centre.

Flat tiles
~~~~~~~~~~

If ``max(SAD) - min(SAD) <= FLAT_THRESHOLD``, the tile is flat: the tile
row's offset is the prediction ``(pred_x, pred_y)`` and STATUS counter
FLAT_TILES counts it. A plain or saturated tile gives 15 equal SADs and is
always flat.

Parabolic fit
~~~~~~~~~~~~~

Each axis is fitted on its own through the best candidate and its two
neighbours on that axis. For x, with ``Sm = SAD(bx - 1, by)``,
``S0 = SAD(bx, by)`` and ``Sp = SAD(bx + 1, by)``::

    den   = Sm - 2 * S0 + Sp                  (never negative)
    num   = Sm - Sp                           (|num| <= den)
    q     = floor((32 * |num| + den) / (2 * den))     (0 to 16)
    frac  = sign(num) * q

The fit is skipped (``frac = 0``) when the best offset lies at the edge of
the range on that axis (``bx = -2`` or ``2``; for y, ``by = -1`` or ``1``), or
when ``den <= CURVE_THRESHOLD``. The y axis uses ``SAD(bx, by - 1)`` and
``SAD(bx, by + 1)``. The quotient comes from a sequential divider.

Row offset
~~~~~~~~~~

For a tile row whose overlap tile is not flat::

    offset_x = sat(32 * (Cx + bx) + frac_x - Gx, -256, 255)
    offset_y = sat(32 * (Cy + by) + frac_y - Gy, -256, 255)

A tile row without an overlap tile, or whose overlap tile is flat, uses
``(pred_x, pred_y)``. The offsets are 10-bit signed. The three row offsets
of an exposure are stored for the next one and read back in OFFSET0 to
OFFSET2.

Lanes and passes
~~~~~~~~~~~~~~~~

The correlator has ``LANES`` lanes (parameter of the top, 8 to 15, default 8). Pass
``p`` scores the candidates of rank ``p * LANES`` to ``p * LANES + LANES - 1``.
Pass 0 takes the deblurred pixels as they are written into the tile buffer.
Each later pass reads the tile back on tile-buffer port 0, one word a cycle
in fill order, after the fill. Results do not depend on ``LANES``.

Distortion grid
---------------

The grid has 33 x 25 nodes, node ``(i, j)`` at mosaic pixel ``(7i, 7j)``.
Each node holds ``{dy, dx}``, two signed 16-bit displacements in 1/32 pixel.
Node ``(i, j)`` is grid word ``n = 33j + i`` (AHB address ``4n``). Even node
rows are stored in grid bank 0 at address ``33 * (j / 2) + i`` (429 words), odd
rows in grid bank 1 at ``33 * ((j - 1) / 2) + i`` (396 words).

For mosaic pixel ``(X, Y)``, with ``i = X / 7``, ``fx = X mod 7``,
``j = Y / 7`` and ``fy = Y mod 7``, the weights come from the table
``W = {0, 9, 18, 27, 37, 46, 55}`` (``W[f] = round(64 f / 7)``)::

    wx = W[fx]      wy = W[fy]
    A  = (64 - wy) * N(i, j)     + wy * N(i, j + 1)
    B  = (64 - wy) * N(i + 1, j) + wy * N(i + 1, j + 1)
    g  = ((64 - wx) * A + wx * B + 2048) >>> 12

separately for the dx and dy components, giving ``gx`` and ``gy``. Every
node used lies inside the grid, since ``X <= 223`` and ``Y <= 167``.

Warp
----

Source coordinate
~~~~~~~~~~~~~~~~~

For output pixel ``(x, y)`` of a tile in tile row ``row``::

    u = sat(32 * (x + 4) + gx + offset_x[row], 0, 2015)
    v = sat(32 * (y + 4) + gy + offset_y[row], 0, 2015)
    x0 = u >> 5     ax = u mod 32
    y0 = v >> 5     ay = v mod 32

so ``x0`` and ``y0`` lie in 0 to 62 and every tap lies inside the tile.

Bilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~

With taps ``P00 = S[y0][x0]``, ``P10 = S[y0][x0 + 1]``, ``P01 = S[y0 + 1][x0]``
and ``P11 = S[y0 + 1][x0 + 1]``::

    top    = P00 * (32 - ax) + P10 * ax
    bottom = P01 * (32 - ax) + P11 * ax
    W      = (top * (32 - ay) + bottom * ay + 512) >> 10

Feather
~~~~~~~

An overlap tile with a reference is blended with the reference pixel at the
same output position, weighted along travel from the reference at ``x = 0``
to the warped pixel at ``x = 55``::

    w   = (75 * x) >> 6                            (0 to 64)
    out = (W * w + R[y][x] * (64 - w) + 32) >> 6

Every other tile sends ``out = W``.

Output order
~~~~~~~~~~~~

A tile is sent as 1,568 beats, row by row, left to right. Beat ``k`` carries
pixels ``2k`` and ``2k + 1`` of the tile (``x = 2k mod 56`` and ``x + 1``,
``y = 2k / 56``), the left one in bits 7:0.

Memories
--------

All eight macros are sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um),
both ports clocked by clk. Read data appear about 0.4 ns after the falling
edge, so every bank output is captured by a register next to its pins, at
the rising edge after the address edge, with no logic in between. The
capture registers are clock-gated by the read of the cycle before.

==================  ===========================  ==================================================
Instance            Use                          Organization
==================  ===========================  ==================================================
tile_bank[0..3]     ping-pong tile buffer        word = 4 pixels along x; bank and address below
reference_bank[0]   reference tile, even rows    14 words a row, address ``14 * (r / 2) + c / 4``
reference_bank[1]   reference tile, odd rows     same
grid_bank[0]        grid, even node rows         429 words
grid_bank[1]        grid, odd node rows          396 words
==================  ===========================  ==================================================

Tile buffer mapping
~~~~~~~~~~~~~~~~~~~

The word at source row ``r`` (0 to 63) and word column ``w`` (0 to 15,
pixels ``4w`` to ``4w + 3``) of half ``h`` lies in::

    bank    = {r[1] ^ w[0], r[0]}
    address = {h, r[5:1], w[3:1]}

A pixel's four taps span rows ``y0`` and ``y0 + 1`` and word columns
``x0 / 4`` and ``(x0 + 1) / 4``. Those are at most four words, and they always
lie in four different banks. Any three consecutive rows of one word column,
and any two rows of two adjacent word columns, also lie in different banks.

Port use
~~~~~~~~

======================  =======================================  ===================================
Bank                    Port 0 (read and write)                  Port 1 (read)
======================  =======================================  ===================================
tile banks              fill writes; correlator passes 2 and on  warp reads
reference banks         reference load; correlator reads         correlator reads; feather reads
grid banks              AHB reads and writes; centre node reads  coordinate generator reads
======================  =======================================  ===================================

Each port has one owner at a time. The correlator uses the reference banks
only while an overlap tile fills, and the feather only while an overlap tile
warps. A reference loads only while its overlap tile fills, which the
sequencing keeps apart from any feather. The AHB bridge and the centre node
reads share grid port 0, with the centre node reads first.

Issue stage and bank conflicts
------------------------------

Each cycle the coordinate generator presents one pair of output pixels,
``2k`` and ``2k + 1`` of the tile, with their registered source coordinates.
Their taps make up to eight word requests. A pair is in conflict when one
bank must supply two different words. For two pixels whose first tap rows
differ by at most one and whose words lie in at most two adjacent word
columns, this happens exactly when the pair needs five or more different
words, or the four words ``(r, w)``, ``(r + 1, w)``, ``(r + 1, w + 1)`` and
``(r + 2, w + 1)``, or their mirror. The four-word case needs pixel 1 to lie
at least two pixels from pixel 0 across a word-column boundary, which only a
magnifying grid gives.

Revision A (base)
~~~~~~~~~~~~~~~~~

A conflicting pair takes two cycles. In the first, every bank reads the word
of pixel 0, or the word of pixel 1 where pixel 0 does not use that bank. In
the second, only the banks that still owe pixel 1 a word read. The pair
leaves the issue stage together, and the sampler keeps the first cycle's
words for that one cycle.

The stall is a register. With ``conflict(pair entering)`` computed on the
stage before the issue register::

    stall_next = not stall and conflict(pair entering)

so the second cycle never stalls, and every conflicting pair costs exactly
one stall cycle. In the stall cycle the stepper, every coordinate-generator
stage up to and including the issue register, and the four banks' read
enables and addresses follow the stall register. Stages after the issue
register advance every cycle with a valid flag, so a stall reaches the
output as one missing beat at a fixed latency.

Revision B (ECO)
~~~~~~~~~~~~~~~~

A conflicting pair issues pixel 0 alone. Pixel 1 waits one cycle and becomes
pixel 0 of the next pair, so the stepper advances by one pixel. A pair never
spans two rows or two tiles, so a pixel left alone at the end of a row
issues alone::

    stall_next = stall ? conflict(pixel 1, next pixel) : conflict(pair entering)

Beats still carry pixels ``2k`` and ``2k + 1``, so only the timing differs
between the revisions.

Output hold
~~~~~~~~~~~

The output buffer has a credit for every pair in flight. A pair takes its
credit before its first read, and the issue stage starts a new pair only
while a credit is free. The hold that this gives is itself a register, it
takes effect only between pairs, and the stall register and the stepper do
not load while it is set. The second cycle of a split pair therefore always
follows its first, whatever the output does, and output back-pressure never
freezes the stages after the issue register.

Cycle rule
~~~~~~~~~~

With the sink always ready, the issue stage never holds, and the beats of a
tile leave at a fixed latency after their last pixel issues. Within a tile:

* revision A: beat ``k`` leaves exactly ``k + c(1) + ... + c(k)`` cycles after
  beat 0, where ``c(j)`` is 1 for a conflicting pair and 0 otherwise;
* revision B: beat ``k`` leaves exactly ``t(2k + 1) - t(1)`` cycles after beat 0,
  where ``t(p)`` is the issue cycle of pixel ``p`` under the rule above.

The stall cycles of a tile are the cycles in which the stall register is
set. In revision A that is the sum of its ``c(j)``. In revision B it is the
number of pairs that issue pixel 0 alone because of a conflict, so a lone
pixel at a row end is not counted. STALLS adds them up over the exposure. The gap between two tiles
depends on the pipeline and is not part of the rule.

Streams and recovery
--------------------

The interface description gives the framing. After ``rst_n``, both stream
inputs accept and drop every beat until an exposure is active, because a
position lost in the reset would otherwise pair the waiting tiles with the
next strobe's position. The tile input then drops beats up to a beat with
``s_tile_tuser[0] = 1``, which starts tile 0.

A framing error on either stream during an exposure aborts the exposure in
every unit, and the exposure ends with IRQ_STATUS.ERROR set. The fill hold
of an overlap tile is released. Which tiles are still sent, which beats
both inputs drop and which first tile and first reference they keep for
the next exposure are given in the interface description (Framing and
recovery). An aborted exposure leaves the next one without a predecessor.

Clocks, resets and modes
------------------------

=====  =====  ===========  ==========  =================================
Clock  Port   func         shift       Domain
=====  =====  ===========  ==========  =================================
clk    clk    12.0 ns      40.0 ns     data path, all SRAMs, registers
hclk   hclk   20.0 ns      40.0 ns     AHB-Lite side of the bridge
=====  =====  ===========  ==========  =================================

The clocks are asynchronous. hclk may run slower than 20.0 ns, which
changes only the number of AHB wait states. Setup uncertainty is 0.36 ns on clk and 0.6 ns
on hclk, hold uncertainty 0.05 ns, in both modes.

Each reset asserts asynchronously and releases through a reset synchronizer
in its own domain, with two stages for rst_n and one for hresetn. The bridge
crosses between the domains with a four-phase request and acknowledge, each
through a two-stage synchronizer, and the clk domain's reset state reaches
the hclk side through a third.

=======  =====================================================================
Reset    Alone
=======  =====================================================================
rst_n    Clears the whole clk domain: exposure, streams, registers, counters,
         predecessor. A bridge transfer in progress ends with an ERROR
         response and is performed at most once. If the clk side had
         already raised the response when rst_n asserted, that response
         (OKAY with the read data of before the reset, or ERROR) can still
         reach hclk within about three hclk cycles of the assertion and
         end the transfer. Transfers that start
         while rst_n is asserted, or within the synchronizer delay after it
         is released, get an ERROR response.
hresetn  Clears the hclk side of the bridge. ``ahb_hreadyout`` is 1 and
         ``ahb_hresp`` OKAY in reset. A transfer whose request reached the
         clk side is performed once and its result dropped. The clk domain
         runs on. Must be released synchronously to hclk, just after a
         rising edge, as AHB-Lite requires. The release is timed as an
         hclk input with the bus budget, for recovery and removal at the
         synchronizer.
=======  =====================================================================

Minimum reset lengths, which cover the reset synchronizers and the
handshake that each reset must clear:

=======  ==========================  ==============
Reset    Minimum                     At 12 and 20 ns
=======  ==========================  ==============
rst_n    8 clk and 4 hclk cycles     96 ns
hresetn  8 clk and 4 hclk cycles     96 ns
=======  ==========================  ==============

A reset ends when its synchronizer releases, at the second rising edge of
clk after ``rst_n`` rises and at the first rising edge of hclk after
``hresetn`` rises. A stream beat or encoder transfer may be offered in the
first cycle after the release of ``rst_n``. The ready outputs are registers
that the reset clears, so ``s_tile_tready``, ``s_ref_tready`` and
``enc_ready`` are 0 in the first cycle after the release and a beat offered
then is taken in a later cycle. The AHB slave serves an address phase
sampled at the second rising edge of hclk after ``hresetn`` rises, the first
that a master released by ``hresetn`` can drive, with its usual wait states
and an OKAY response. From then on every transfer is either performed with
an OKAY response or refused with an ERROR response. An address phase at the
first rising edge of hclk after ``hresetn`` rises, which no master released
by ``hresetn`` can drive, is answered OKAY and not served. An AHB transfer
that starts within four hclk cycles after ``rst_n`` ends may still get an
ERROR response, because the hclk side learns of the clk domain's release
through a synchronizer.

The modes are ``func`` (``scan_mode = 0``, ``scan_en = 0``) and ``shift``
(``scan_mode = 1``, ``scan_en`` free so that its own paths are timed). In scan
mode the reset synchronizers are bypassed and every clock gate is enabled.
Scan chains never mix domains, so no lockup latch is needed.

Units
-----

=======================  ======================================================================
Unit (module)            Function
=======================  ======================================================================
msc_tile_input           skid buffer on ``s_tile_*``, beat, row and tile counters, framing,
                         recovery, overlap flag
msc_deblur               five-tap filter, four pixels a beat, fill writes on tile port 0
msc_reference_input      skid buffer on ``s_ref_*``, framing, reference loads on port 0
msc_correlator           SAD lanes, passes, best offset, flat test, sequential fit divider
msc_source               the source side: the four units above
msc_predictor            sequential multiplier, row predictions, stored offsets and position
msc_coordinate           stepper, grid prefetch and interpolation, offsets, clamping,
                         registered source coordinates
msc_issue                conflict check, stall register and its copies, bank addresses and
                         read enables, credits and hold
msc_sampler              word capture, first-read hold, tap selection, bilinear interpolation
msc_feather              reference window, blend
msc_output               pair packing, output buffer, TLAST, tile index
msc_warp                 the warp engine: the five units above
msc_bridge_ahb           AHB-Lite slave on hclk, request and acknowledge
msc_bridge_core          clk side of the bridge
msc_registers            control, coefficients, scale, status, counters, interrupt
msc_sequencer            exposure and tile scheduling, ping-pong ownership, aborts
msc_sram                 SRAM wrapper with its read capture registers
msc_clock_gate           clock gate wrapper (sky130_fd_sc_hd__sdlclkp)
msc_sync                 two-stage synchronizer
msc_reset_sync           reset synchronizer with scan bypass
=======================  ======================================================================

Floorplan
---------

The die is 2,631.42 x 2,108.96 um (5.55 mm2), fixed at RTL freeze and held
by the outline limit, and the core inside its 10 um margin, snapped to the
rows and sites, is 2,610.96 x 2,086.24 um. It was sized for 48%
utilization, counting standard cells, taps and macros over the core area, at
width : height = 1.25 : 1. The eight macros take 8 x 284,540 = 2.28 mm2 and
the frozen netlist 0.29 mm2 of cells, so the floorplan starts at 48.0%.
Scan, repair and placement buffers, the clock tree and hold repair bring it
to about 52% at the end.

=======================  =====================================================
Item                     Placement
=======================  =====================================================
tile_bank[0..3]          2 x 2 block at the centre, 48 um south of it, R0
                         (south-west), MY (south-east), MX (north-west), R180
                         (north-east), so that every port 1 faces the
                         cross-shaped channel
reference_bank[0..1]     west corners, R0 (south-west) and MX (north-west), so
                         that both port 1 buses face the middle of the west
                         side
grid_bank[0..1]          north edge next to the west corner, near the AHB and
                         encoder pins, port 1 facing the tile block
issue stage, sampler     the central channel between the tile banks
feather, correlator      the west side, between the two reference read ports
output, control          east of the tile block
=======================  =====================================================

Both reference banks are read on port 1 by the correlator and by the
feather, so their read buses face each other across the west side. Facing
the core edges, they put the feather between two corners 2 mm apart, and
those paths missed setup by 0.15 ns. A floorplan with both reference banks
in a south row under the tile block was tried and rejected, because the
macro columns then closed the open band under the tile block through which
the west and east sides connect (runs/floorplan_rows.rst). The tile block
lies 48 um south of the core's centre, which widens the channel under the
north row from 121 to 170 um, because both macro rows face a pin edge into
it and the detailed route stalled there at 121 um.

Channels between macros are 100 um (60 um at least), a macro edge with pins
keeps 40 um to the core edge, and every macro has a 10 um halo. The tile
banks' port-1 address bits 8 and 7 lie on the port-0 edge, so their routes
use the outer channels. Soft blockages keep logic out of the channel mouths
of the north row and at both ends of the central channel. Each SRAM's top
edge lies 0.8 um above a multiple of 6.9 um.

==========================  ============  =================================
Port group                  Edge          Reason
==========================  ============  =================================
``s_tile_*``, ``s_ref_*``   west          beside the input side
``m_out_*``                 east          beside the output stage
``ahb_*``, ``enc_*``        north-east    beside the control logic
``clk``                     north         above the gap between the grid banks
``hclk``, resets            north-east    beside the control logic
``scan_*``                  south         under the tile block
==========================  ============  =================================

Power grid
----------

The grid has met1 rails on every row, met4 vertical straps and met5
horizontal straps, both at a pitch of 108.8 um. The met5 straps cross every
macro and drop onto its met4 rings. Signals use met1 to met4 only.

Each SRAM is analysed at about 10.6 mW: 4.6 mW from its Liberty (13.8 pJ a
clock edge on each port at 83.3 MHz) plus the 6 mW that the limits add. The
met5 straps are 4.8 um wide and run to the west and east die edges, and the
block's supply pins are their ends, because the chip can reach met5 only
there. The sign-off's static IR analysis feeds each rail at those pins
alone. The drop that it gives on the final database of each revision is in
the README, and the integration guide gives it with the power that it
assumes. The history of the strap width and the feed is in the run records.

Clock tree
----------

The clk pin lies on the north edge above the gap between the grid banks,
and a trunk of clkbuf_16 cells runs down from it and across to the centre
of the tile block. Every register and SRAM clock pin of clk, gated or not,
is cut by location into 32 regions of at most 256 sinks. Each region has a
clkbuf_16 root and a tree of its own, and the roots stand along the channel
between the tile banks on the side of their region. Each clock gate
(sdlclkp_4) is copied into every region that holds some of its registers,
and the copy is clocked from the region's tree and drives only that
region's registers, so a gated register is one gate delay deeper than a
free one in the same region.

The tree builder balances none of the regions against the others, so the
flow delays each early region at its root to the latest one at the slow
corner, and then each early leaf within a region (a leaf buffer, a gate or
an SRAM pin), with clkdlybuf4s and clkbuf_2 cells. Leaves hold at most 16
sinks within 50 um. The registers on port paths are kept within 3% of the
period (or 500 ps) of the mean arrival that the port budgets count from.
hclk has its own small tree on the north side. Every clock gate is a
sky130_fd_sc_hd__sdlclkp cell whose test enable is ``scan_mode``.

On the placement estimate the clk flops arrive at 5.15 ns on average at ss,
within 0.30 ns of each other (runs/clock_gate_copies.rst). With one copy of
each gate on a gate tree of its own, gated leaves came 1 to 2 ns after the
free ones and the mean was 6.5 ns. With every gate at the trunk end, the
gates and their drivers crowded the central channel and global routing
overflowed (runs/clock_regions.rst).

Scan
----

Every flop is replaced by its scan twin after the floorplan, and the chains
are stitched by location after global placement. There are nine chains:
eight on clk of 667 or 668 flops and one on hclk of 87 flops, 5,426 flops
in all. No chain mixes clocks or ends on a synchronizer's first stage. At
25 MHz the longest chain, of 668 flops, shifts in 27 us.

Sizing
------

At 15 lanes the first synthesis gave 55,416 cells (1,356 of them buffers and
ties) against the planned 38,000, so ``LANES`` is 8, the value that comes
nearest. The second correlator pass raises the largest exposure of the
sustained workload from 21,179 to 22,764 cycles, within the 25,000 of a
strobe period. A resynthesis of the warp engine alone counted about 125
cells for revision B (a leftover pixel register, the lane shifts and the
packer). On the routed block, the cones of the registers that revision B
changes need 204 to 236 cells, depending on the base (210 on the base that
the flow builds). The ECO stage takes as many as it can from the spares
(111 in that base) and from gates that the patch leaves without loads, and
adds the rest with register copies and buffers, within the ECO's 150 (126
in the delivered revision B). That leaves no room for the second conflict
check of a registered look-ahead, so revision B's stepper hold follows the
conflict in the same cycle, and its setup at the slow corner holds by a
small margin (runs/eco_revision_b.rst).
