Cunninghamia-MSC interface
==========================

This is what you see at the ports and registers of ``msc``. The arithmetic,
the cycle rules and the recovery rules that it refers to are in the
Cunninghamia-MSC specification.

Ports
-----

Every output is driven by a register. Every data, valid and control input
is captured by a register before any decision is taken on it, with one
exception: ``m_out_tready`` takes part in the output buffer's pop in the
cycle in which it arrives, as a full-rate stream source needs.

======================  =====  ======  =====  ==================================================
Port                    Dir    Width   Clock  Function
======================  =====  ======  =====  ==================================================
clk                     in     1       -      data path clock, 83.3 MHz
rst_n                   in     1       -      clk domain reset, active low, asynchronous assert
hclk                    in     1       -      AHB-Lite clock, 50 MHz, asynchronous to clk
hresetn                 in     1       -      hclk domain reset, active low
s_tile_tdata            in     32      clk    four source pixels, pixel ``4b + j`` in bits ``8j+7:8j``
s_tile_tvalid           in     1       clk
s_tile_tready           out    1       clk
s_tile_tlast            in     1       clk    last beat of a source tile (beat 1,023)
s_tile_tuser            in     2       clk    bit 0 first tile, bit 1 overlap tile
s_ref_tdata             in     32      clk    four reference pixels, pixel ``4b + j`` in bits ``8j+7:8j``
s_ref_tvalid            in     1       clk
s_ref_tready            out    1       clk
s_ref_tlast             in     1       clk    last beat of a reference tile (beat 783)
s_ref_tuser             in     1       clk    first reference of an exposure
enc_pos                 in     48      clk    encoder position latched at the strobe
enc_valid               in     1       clk
enc_ready               out    1       clk
m_out_tdata             out    16      clk    two mosaic pixels, pixel ``2k`` in bits 7:0
m_out_tvalid            out    1       clk
m_out_tready            in     1       clk
m_out_tlast             out    1       clk    last beat of a mosaic tile (beat 1,567)
m_out_tuser             out    4       clk    tile index, 0 to 11
ahb_hsel                in     1       hclk
ahb_haddr               in     13      hclk   byte address
ahb_htrans              in     2       hclk
ahb_hwrite              in     1       hclk
ahb_hsize               in     3       hclk
ahb_hburst              in     3       hclk   not used
ahb_hprot               in     4       hclk   not used
ahb_hwdata              in     32      hclk
ahb_hready              in     1       hclk
ahb_hrdata              out    32      hclk
ahb_hreadyout           out    1       hclk
ahb_hresp               out    1       hclk   0 OKAY, 1 ERROR
ahb_irq                 out    1       hclk   interrupt, active high
scan_mode               in     1       -      0 in the functional mode
scan_en                 in     1       -      scan shift enable
scan_in                 in     9       -      chains 0 to 7 on clk, chain 8 on hclk
scan_out                out    9       -
======================  =====  ======  =====  ==================================================

The streams follow AXI4-Stream: a beat transfers in a cycle in which
``tvalid`` and ``tready`` are both 1. ``tready`` may depend on anything, and
``tvalid`` must not wait for ``tready``.

Source tiles
~~~~~~~~~~~~

A source tile is 1,024 beats, 16 a row, rows 0 to 63 in order. Beat ``b``
carries pixels ``4 (b mod 16)`` to ``4 (b mod 16) + 3`` of row ``b / 16``.
``s_tile_tlast`` is 1 on beat 1,023 only. ``s_tile_tuser`` is read on beat 0
of each tile and must be 0 on every other beat:

* bit 0 is 1 on beat 0 of tile 0 of an exposure;
* bit 1 is 1 on beat 0 of a column-0 tile that overlaps the previous
  exposure. Each such tile takes one reference tile. On other columns it is
  ignored.

Reference tiles
~~~~~~~~~~~~~~~

A reference tile is the previous exposure's mosaic tile at the overlap
position, 784 beats, 14 a row, rows 0 to 55. Beat ``b`` carries pixels
``4 (b mod 14)`` to ``4 (b mod 14) + 3`` of row ``b / 14``. ``s_ref_tlast`` is
1 on beat 783 only. ``s_ref_tuser`` is 1 on beat 0 of the first reference of an exposure and
0 on every other beat. An exposure takes one reference for each overlap tile,
in tile order. During an exposure the reference input loads the next
reference whenever the reference buffer is free: from the start of the
exposure, and again once the warp of the overlap tile that used the last one
has issued its last read. An overlap tile's fill waits until its reference
is complete. A beat with ``s_ref_tuser = 1`` offered while the buffer is
free after the first overlap tile is held, not loaded: it is the next
exposure's first reference unless a later overlap tile of this exposure
comes to wait for a reference, which is then a framing error. An exposure
without overlap tiles loads a first reference offered during it and keeps
it, without an error, for the next exposure, also when it is still loading
at the end. If such an exposure aborts, the reference is kept as well,
provided that its beat 0 was offered after beat 0 of the exposure's tile 0
was taken (see Framing and recovery).

Framing and recovery
~~~~~~~~~~~~~~~~~~~~

========================================================  ===============================================
Event                                                     Outcome
========================================================  ===============================================
``rst_n`` released                                        both inputs accept and drop all beats until an
                                                          exposure is active
exposure waits for tile 0, beat has ``tuser[0] = 0``      beat dropped; one tile error counted for each
                                                          run of dropped beats
``s_tile_tlast`` on a beat other than 1,023, or           tile error; exposure aborted
missing on beat 1,023
``s_tile_tuser[0] = 1`` on any beat other than beat 0     tile error; exposure aborted; the beat is kept
of tile 0                                                 as beat 0 of the next exposure's tile 0
first overlap tile of an exposure, reference beat         beat dropped; one reference error counted for
has ``s_ref_tuser = 0``                                   each run of dropped beats
later overlap tile waits for its reference, and the       reference error; exposure aborted; the beat is
reference beat 0 offered has ``s_ref_tuser = 1``          kept for the next exposure
``s_ref_tlast`` misplaced                                 reference error; exposure aborted if active
``s_ref_tuser = 1`` on a beat after beat 0 of a           reference error; exposure aborted if active;
reference that is loading                                 the beat is kept for the next exposure
beat 0 of a later reference waits for the buffer, and     reference error; exposure aborted; the beat is
beat 1 or 2 has ``s_ref_tuser = 1``                       kept for the next exposure
exposure ends with a later reference loaded or loading    reference error; that reference is dropped
after an error                                            tile input drops beats up to one with
                                                          ``tuser[0] = 1``; reference input drops beats up
                                                          to one with ``tuser = 1``, unless it keeps a
                                                          first reference as below; each keeps that beat
exposure aborted before its own tile 0 beat 0 was taken   that beat is dropped too when it comes, with
or dropped                                                the beats that follow it
exposure aborted before its first reference began, after  the next first reference is dropped too, also
one of its overlap tiles reached the tile input, and not  after the next exposure has started
by ``s_tile_tuser[0] = 1`` on a wrong beat
exposure aborted before its first reference began,        the next first reference is dropped too, also
with that reference's beat 0 offered before tile 0 was    after the next exposure has started
taken, or before the abort if tile 0 was not taken
exposure aborted before its first reference began and     the next first reference is kept for the next
before any of its overlap tiles reached the tile input,   exposure
in every other case
exposure aborted by the tile input while the reference    that reference is kept for the next exposure,
buffer holds or loads a first reference whose beat 0      and the reference input does not resynchronize
was offered after the exposure's tile 0 was taken
========================================================  ===============================================

Each input owes at most three first beats to aborted exposures at a time
(the two rows on beats that are dropped too). Every aborted exposure adds
one, also while earlier ones are still owed, and each dropped beat with
``tuser[0] = 1`` (``s_ref_tuser = 1``) pays one. If a fourth exposure
aborts before the first owed beat has come, its own beat is not owed, and
the next exposure takes it. If more than three exposures in a row abort
before you have sent their tile 0 or their first reference, assert
``rst_n`` before the next encoder transfer.

A run of dropped beats ends at the next beat with ``tuser[0] = 1`` (on the
reference input ``s_ref_tuser = 1``) that the input keeps, or at an exposure
start. Idle cycles do not end it, and a run that began in recovery after an
error is not counted again when the next exposure starts.

An aborted exposure sends in full every tile whose fill had completed when
the abort took effect (its last beat written and, for an overlap tile, its
correlation ended). It ends at the abort or after the last of those tiles,
whichever is later, and CYCLES counts to that end. The tile that was filling
is dropped. The next exposure has no predecessor.

A beat is checked when it reaches the head of its input. While beat 0 of a
tile waits there for its resources, or beat 0 of a later reference waits for
the reference buffer, the two beats that can be taken behind it are checked
at once as its beats 1 and 2. ``s_tile_tuser[0] = 1`` on one of them is a
restart of the tile source, so the waiting beat 0 is dropped with the
exposure. A framing error aborts the exposure no more than N = 4 clk cycles
after the beat is taken. A beat taken before its exposure starts, or while
the tile ahead of it is still being written or correlated, is checked once
that is over, and the 4 cycles count from then. At eight lanes the
correlation of an overlap tile ends about 1,030 cycles after its last beat
(specification, Exposure schedule), so a framing error aborts its exposure
within about 1,040 cycles of the beat being taken, whatever the other stream
and the output do.

The block cannot tell an exposure that aborts before its first reference
was offered and before any of its overlap tiles reached the tile input (tile
0 plain, an error in tile 1, tile 4 an overlap tile) from an exposure without
references. Your source must therefore offer an exposure's first reference no
later than its tile 0 when tile 0 is not an overlap tile.

The reference input decides whether a first reference belongs to an
exposure by the cycle in which it was offered, counted against the cycle in
which beat 0 of the exposure's tile 0 is taken, or against the abort if
tile 0 was not taken. A first reference offered before that cycle is the
exposure's own, also while it waits behind the beats of an earlier
reference that are being dropped. If the exposure aborts before the
reference has begun, the reference is dropped when it comes. If it is
loading or loaded at an abort that starts at the tile input (also
``s_tile_tuser[0] = 1`` on a wrong beat), it is dropped with the exposure. A
first reference offered later can only be the next exposure's and is kept.
Beat 0 of tile 0 is taken at least two cycles after it was transferred, so
a first reference offered no later than beat 0 of tile 0 is always the
exposure's own. During an exposure without overlap tiles, your source must
offer the next exposure's first reference only after beat 3 of the current
exposure's tile 0 has been transferred. The tile input holds at most three
beats that it has not taken, so beat 3 can only be transferred after beat 0
was taken.

Encoder port
~~~~~~~~~~~~

``enc_ready`` is 1 while CTRL.ENABLE is 1, no exposure is active, and the clk
domain is out of reset. A transfer starts an exposure in that cycle.
Clearing ENABLE lets an active exposure complete and starts no new one. The
position must be transferred before its exposure's first tile and first
reference. A beat offered earlier is held until its exposure starts.

Mosaic output
~~~~~~~~~~~~~

A mosaic tile is 1,568 beats in the order given in the specification.
``m_out_tlast`` is 1 on beat 1,567 and ``m_out_tuser`` holds the tile index on
every beat. With ``m_out_tready`` held at 1, the beats of a tile follow the
cycle rule of the specification. Back-pressure delays beats and never
changes their content or order.

AHB-Lite
--------

Transfers
~~~~~~~~~

The slave takes NONSEQ and SEQ transfers with ``ahb_hsel`` and ``ahb_hready``
at 1. IDLE and BUSY get a zero-wait OKAY. Every access is a 32-bit word
(``ahb_hsize = 2``, ``ahb_haddr[1:0] = 0``); each beat of a burst is handled
as a single transfer. Every access has wait states while the request crosses
to clk and back, typically 6 to 9 hclk cycles.

An ERROR response takes two cycles (``ahb_hresp = 1`` with ``ahb_hreadyout``
at 0, then at 1). An OKAY response means that the transfer was performed,
and a write with an ERROR response changes nothing. These get an ERROR
response:

* a size other than a word, or an unaligned address;
* an address outside the grid and the register map;
* a grid write while an exposure is active;
* any transfer while the clk domain is in reset, or whose request was
  interrupted by ``rst_n``.

Address map
~~~~~~~~~~~

=================  ==========================================================
Byte address       Contents
=================  ==========================================================
0x0000 to 0x0CE3   distortion grid, node ``n`` at ``4n``: ``{dy[31:16], dx[15:0]}``
0x1000 to 0x103F   registers
=================  ==========================================================

Grid reads are served at any time. A grid write is served only while no
exposure is active. The grid is not cleared by reset.

Registers
~~~~~~~~~

=======  ===============  ======  ===========  =============================================================
Address  Name             Access  Reset        Fields
=======  ===============  ======  ===========  =============================================================
0x1000   CTRL             RW      0            bit 0 ENABLE; bit 1 NEW_SEQUENCE (write 1, reads 0);
                                               bit 2 DONE_IRQ_ENABLE; bit 3 ERROR_IRQ_ENABLE
0x1004   STATUS           RO      0            bit 0 ACTIVE; bit 1 HAS_PREDECESSOR (see below)
0x1008   DEBLUR           RW      0x0000_0040  c0 in 8:0, c1 in 17:9, c2 in 26:18, signed, 1/64
0x100C   SCALE            RW      0            15:0, unsigned, 2^-16 (1/32 pixel) per count
0x1010   STEP             RW      0            15:0, signed, 1/32 pixel
0x1014   FLAT_THRESHOLD   RW      2304         19:0
0x1018   CURVE_THRESHOLD  RW      0            19:0
0x101C   EXPOSURES        RO      0            exposures completed, aborted ones included
0x1020   FLAT_TILES       RO      0            overlap tiles found flat since ``rst_n``
0x1024   ERRORS           RO      0            15:0 tile errors, 31:16 reference errors, each saturating
0x1028   STALLS           RO      0            stall cycles of the last exposure (cycles with the stall register set)
0x102C   CYCLES           RO      0            cycles of the last exposure, from its start cycle to the cycle of its
                                               last beat, both counted
0x1030   OFFSET0          RO      0            tile row 0 offset of the last exposure: y in 31:16, x in 15:0,
                                               sign-extended, 1/32 pixel
0x1034   OFFSET1          RO      0            tile row 1
0x1038   OFFSET2          RO      0            tile row 2; OFFSET0 to OFFSET2 are free after an aborted exposure
0x103C   IRQ_STATUS       RW1C    0            bit 0 DONE (exposure ended); bit 1 ERROR (exposure aborted)
=======  ===============  ======  ===========  =============================================================

Writes to a read-only register are ignored with OKAY. Unused bits read 0.
STATUS.HAS_PREDECESSOR is 1 when an exposure started now would have a
predecessor. It is 0 while an exposure is active, and after ``rst_n``, a
write of NEW_SEQUENCE or an aborted exposure. An exposure that ends normally
sets it, unless NEW_SEQUENCE was written since that exposure started.
``ahb_irq`` is ``(DONE and DONE_IRQ_ENABLE) or (ERROR and ERROR_IRQ_ENABLE)``,
registered on hclk after a two-stage synchronizer.

STALLS, CYCLES and OFFSET0 to OFFSET2 are updated when an exposure ends.
DEBLUR, SCALE, STEP, FLAT_THRESHOLD and CURVE_THRESHOLD are latched when an
exposure starts. A write to them during an exposure is served at once and
takes effect from the next exposure.

Shared resources
----------------

===========================================  ===================================================
Requests that meet                           Outcome
===========================================  ===================================================
grid write against a warp read               cannot meet: grid writes get an ERROR response
                                             while an exposure is active
grid read over AHB against a warp read       both served; different ports
grid read over AHB against a centre node     centre node read first; the AHB read waits one
read                                         cycle and is served
register write during an exposure            served at once; latched settings take effect at
                                             the next exposure start
register read of a counter as it counts      returns the value before or after the update
fill against correlator on tile port 0       never together: later passes run after the fill,
                                             and the next fill waits for them
reference load against correlator            never together: an overlap tile's fill, and so its
                                             correlation, waits for its complete reference
reference load against feather               never together: the next reference loads only once
                                             the overlap tile before has issued its last read
bridge transfer across ``rst_n``             ERROR response, unless the clk side had raised its
                                             response before ``rst_n`` asserted (specification,
                                             Clocks, resets and modes); performed at most once
bridge transfer across ``hresetn``           performed at most once; the response is lost with
                                             the reset
NEW_SEQUENCE during an exposure              applies to the next exposure
===========================================  ===================================================
