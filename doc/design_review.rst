Cunninghamia-MSC design review
==============================

The plan was reviewed twice against the requirements by reviewers who had
no part in it. Each finding is a concrete case that fails under the plan as
it then stood. Every finding below held, and the specification was changed
as stated. The last column names the testbench run (``+test=NAME``) or the
flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Revision A froze every stage in the first cycle of a conflicting
       pair, before its words were read. Pixel 0 at (13.5, 10.98) and pixel 1
       at (14.5, 11.02) both need one bank for rows 10 and 12, and row 10 was
       overwritten in the read register by row 12.
     - serious
     - The stall holds only the stepper and the stages up to the issue
       register and selects the read enables. Later stages advance with a
       valid flag, and the sampler keeps the first cycle's words for one
       cycle.
     - ``conflicts``: forced split pairs, pixels and cycle trace against the
       model
   * - DR2
     - ``stall ? conflict(hold) : conflict(advance)`` never cleared in
       revision A, so the first conflict deadlocked the tile.
     - serious
     - Explicit next-stall equations for both revisions.
     - ``conflicts``: back-to-back conflicting pairs under a watchdog
   * - DR3
     - After reset the stored position is its reset value, so the first
       prediction was the scaled absolute position and clamped every
       coordinate.
     - serious
     - A predecessor flag. Without a predecessor the offset is 0 and the
       position is only stored.
     - ``first``: first exposure after ``rst_n`` and after ``rst_n`` alone in
       mid-run
   * - DR4
     - A plain tile gives 15 equal SADs. The first minimum was the corner,
       whose fit needs unscored neighbours and divides by zero.
     - serious
     - Ties break towards the centre, the fit is skipped at a range edge or
       below a curvature threshold, and flat tiles use the prediction.
     - ``flat``: flat and saturated tiles, best offset at each edge
   * - DR5
     - Under back-pressure the registered stall moved on while a
       conflicting pair still waited, and one bank returned one word for two.
     - serious
     - Back-pressure never freezes the stages after the issue register. The
       hold is a register and the stall register and stepper do not load
       while it is set.
     - ``backpressure``: random sink back-pressure with conflicts
   * - DR6
     - ``rst_n`` alone after beat 500 of tile 5 counted beat 501 as beat 0 of
       tile 0, and every later tile spanned two source tiles.
     - serious
     - First-tile and first-reference flags in TUSER. After a reset or a
       framing error the inputs drop beats up to the next first tile.
     - ``framing``: mid-tile reset, early and late TLAST, missing tile
   * - DR7
     - The rule that no reset or inserted enable keeps one value in every
       mode was read as failing ``scan_en``. The rule only fails a port that
       keeps one value in every mode, so the plan passed.
     - not serious
     - Adopted anyway: in shift only ``scan_mode`` is held.
     - sign-off timing in the shift mode
   * - DR8
     - Each SRAM draws about 4.6 mW from its Liberty at 83.3 MHz on top of
       the 6 mW of the specification. A grid sized for 6 mW reached about
       4.4% drop.
     - serious
     - The grid pitch is set for 10.6 mW a macro and checked on the first
       placed database.
     - IR analysis of the placed database, then sign-off
   * - DR9
     - Revision B needs a second look-ahead check, one-pixel lane shifts and
       a held pixel in the packer, at least 163 new cells against the
       ECO's 150.
     - serious
     - The revision-B patch is synthesized at trial synthesis and its cells
       counted. Spare cells are placed beside the issue stage, the lanes and
       the packer.
     - ECO rehearsal count at trial synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - The reference is the previous output, already shifted by that
       exposure's offset, so offsets accumulate. A row that needed 3 px in
       exposure 1 still needs 3 px in exposure 2 after a nominal step, but
       the prediction was 0 and the search reached only 2 px.
     - serious
     - Each row's prediction starts from the offset that the previous
       exposure used for that row.
     - ``prediction``: offsets that grow past the search range
   * - SR2
     - The correlator matches distorted source pixels against a corrected
       mosaic tile, so its result already includes the lens displacement,
       which the warp then added again. A grid of +2 px gave a 2 px seam.
     - serious
     - The search is centred on the prediction plus the centre node's
       displacement, which is taken off the result.
     - ``prediction``: non-zero displacement at the overlap tile's centre
   * - SR3
     - With bank = {row[0], word column[0]}, a pair needing rows 10, 11 and
       12 of one word column (three words) stalled, although the
       requirement stalls only at a fifth word.
     - serious
     - Bank = {row[1] xor word column[0], row[0]}. The one remaining
       four-word clash is specified.
     - ``conflicts`` and ``workload``: the model's conflict test against
       the cycle trace
   * - SR4
     - An early TLAST on a reference dropped it and its successor, and the
       overlap tile's fill waited for reference rows that never came.
     - serious
     - A framing error on either stream aborts the exposure in every unit,
       sends the tiles already filled, and resynchronizes both inputs to
       the same next exposure, dropping the aborted exposure's own first
       tile or first reference where it has not arrived yet.
     - ``framing``: reference framing errors, and its recovery cases
       (errors before the exposure met its own first tile or reference,
       restarts behind a waiting tile, the bound on the abort)
   * - SR5
     - A conflicting pair whose first read took place in the cycle before
       the registered hold set lost its first words while the sink waited.
     - serious
     - A pair takes its credit before its first read, and the hold acts
       only between pairs.
     - ``backpressure``: back-pressure starting on a split pair
   * - SR6
     - ``rst_n`` between an encoder transfer and the exposure's first tile
       lost the position, and every later exposure used the next strobe's
       position.
     - serious
     - After ``rst_n`` both inputs drop every beat until an exposure is
       active. Each position must be transferred before its exposure's
       tiles.
     - ``framing``: reset between the encoder transfer and tile 0
