===============================
Jeju-TXP specification
===============================

Jeju-TXP is the text and overlay protection stage of a 1080p120 frame-rate
converter. It scores every 16x16 block of the two source frames for temporal
stability and stroke-edge density, keeps a class for each block across source
frames, and keys the pixels of protected blocks, gathered again from both
source frames at whole-pixel offsets, over the interpolated stream. Tickers,
logos and menus then stay sharp in the interpolated frames.

The block is one flat level, ``txp``, in IHP SG13G2. It runs at 138.65 MHz
(``pix_clk``) with a 125 MHz vector link (``me_clk``), holds 15 SRAM macros
and about 31,000 placed cells. The ports, registers and link words are
specified in the interface note. This document is the plan from which the RTL,
the reference model and the testbench are written. Every number that
verification needs is given here once.

Overview
========

Two 4:2:2 10-bit pixels (a pair) arrive on each clock of the active part of a
line. A line carries 960 pairs within a line period of 1,040 clocks. The
previous and next source streams arrive from the frame reader 64 clocks
ahead of the interpolated stream of the same pixels, so the block has 64
clocks to gather the source pixels that it keys over each interpolated pair.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Source input and timing
     - ``txp_source``
     - registers both source streams at the west edge, counts frames,
       lines and pairs, and carries the streams east through flight
       registers
   * - Reference windows with gather
     - ``txp_window``
     - writes the eight two-port banks, reads candidate luma for the
       statistics and gathered pixels for the blend
   * - Statistics
     - ``txp_stats``
     - per pair, the zero-offset and candidate luma SADs and the
       stroke-edge count, accumulated per block in the partial-statistics
       memories
   * - Classifier with history
     - ``txp_classify``
     - on the last line of a block row, updates each block's class,
       stability count and density average, writes history, loads class
       rows for the blend and emits locked vectors
   * - Scroll estimator
     - ``txp_scroll``
     - histograms the horizontal vectors of text-like blocks and picks the
       scroll candidates
   * - Blend
     - ``txp_blend``
     - keys gathered pixels of protected blocks over the interpolated pair
       with a two-pixel ramp at region edges
   * - Configuration decoder
     - ``txp_config``
     - decodes configuration packets into shadow registers that take
       effect at the next start of frame, and builds the status word
   * - Vector link
     - ``txp_link``
     - the ``me_clk`` side of both link directions and the two
       asynchronous FIFOs

The RTL was frozen at commit 65e23f1, after the first pass through sign-off,
and a later change to it needs a reason from a report, a review or a failing
test. Release 1.1 changes it for the power goal (see Power), with every
output as in release 1.0, clock for clock. Releases 1.2 and 1.3 add the OSD
window and its hard key, and release 1.4 repairs four faults (see Repairs),
each as patches to a copy of the frozen RTL.

Wrappers hold every kit or special cell: ``txp_sram_sp`` and ``txp_sram_tp``
for the macros, ``txp_clock_gate`` (sg13g2_slgcp_1 with its test enable on
``scan_en``), ``txp_sync`` (two-flop synchronizer) and ``txp_reset_sync``.

The sizing parameter is ``SCROLL_CANDIDATES`` (1 or 2, default 2). It sets
the number of scroll candidates that the statistics score and the classifier
can lock to. The first synthesis gave 19,014 cells at 2 and 17,352 at 1, both
well under the planned 31,000 placed cells, so the block is built with 2. At 1
the second candidate bank pair has no job yet and synthesis drops it, which
the plan does not allow, so 1 is not a usable value of the RTL as it stands.

Frame geometry
==============

Pixel ``x`` runs from 0 to 1919 and line ``y`` from 0 to ``HEIGHT - 1``,
where ``HEIGHT`` is the active-height register (1,080 by default). A pair
carries pixels ``x`` and ``x + 1`` with ``x`` even. Blocks are 16 pixels wide
and 16 lines high. Block column ``c = x / 16`` runs from 0 to 119, and block
row ``r = y / 16`` from 0 to ``(HEIGHT - 1) / 16`` (67 at 1,080 lines).

A block row ends on its 16th line or on the frame's last active line, so the
last row of a 1,080-line frame has 8 lines. We write ``L`` for the number of
lines of a row (``L = min(16, HEIGHT - 16 r)``). Row 0 has no upper
neighbour and column 0 no left neighbour.

The block counts lines and pairs from the markers of the next source stream.
``sof`` marks the first pair of line 0 and ``sol`` the first pair of every
line. The 960 pairs of a line are consecutive. Lines at or beyond ``HEIGHT``
are not scored, and their interpolated pairs pass through unprotected.

Timing rules for the streams:

- The line period is at least 1,000 clocks (1,040 in the panel timing).
- Vertical blanking, from the last pair of the last active line to the next
  ``sof``, is at least 2,000 clocks.
- A new-pair frame runs to its last active line. If the next ``sof`` comes
  earlier, no pick is made, and the next frame may gather the rows that the
  short frame updated with the vectors of the candidate set before the last
  pick. The next complete new-pair frame leaves every row consistent with
  its candidate sets again.
- The previous stream's ``valid``, ``sof`` and ``sol`` must equal the next
  stream's on every clock. A mismatch sets the sticky ``ALIGN_ERROR`` status
  bit and changes nothing else.
- The interpolated pair for pixel ``x`` arrives exactly 64 clocks after the
  source pairs for ``x``. The tolerance is zero. An interpolated line whose
  ``sol`` does not come exactly 64 clocks after a source ``sol`` (or whose
  ``sof`` does not come 64 clocks after a source ``sof``) sets
  ``ALIGN_ERROR`` and passes through unprotected to its end. Alignment is
  judged from the first source ``sof`` after ``pix_rst_n`` is released.
  Interpolated lines before it pass through without ``ALIGN_ERROR``.

Pixel format
------------

A pair is 40 bits: the even pixel in the low 20 bits, luma below chroma in
each pixel. Even pixels carry Cb and odd pixels carry Cr.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Y of pixel ``x``
   * - 19:10
     - Cb of pixel ``x``
   * - 29:20
     - Y of pixel ``x + 1``
   * - 39:30
     - Cr of pixel ``x + 1``

In this document ``Yp(x)`` and ``Yn(x)`` are the lumas of the previous and
next source frames at pixel ``x`` of the current line.

Statistics
==========

The statistics of a block are summed over all its pixels on every line of
its row. The first line of a row overwrites the partial statistics of each
block column instead of adding to them, so nothing from an earlier row, an
earlier frame or an uninitialised memory is carried in.

Zero-offset SAD
  ``SAD0 = sum of (|Yn(x) - Yp(x)| >> 2)`` over the block's pixels.
  The sum has 16 bits and never overflows (at most 256 x 255).

Candidate SAD
  For each valid scroll candidate ``k`` with vector ``v[k]`` (pixels per
  source frame, -128 to +127), ``SADk = sum of (|Yn(x) - Yp(x - v[k])| >> 2)``
  over the block's pixels with ``0 <= x - v[k] <= 1919``. Pixels whose
  partner lies outside the line are left out of the sum, and the threshold
  is scaled to the number of pixels that remain (see Classification). Every
  vector from -128 to +127 is scored exactly, at every position.

Stroke-edge count
  On the next frame's luma, ``e(x) = +1`` if ``Yn(x) - Yn(x - 1) > EDGE_T``,
  ``-1`` if ``Yn(x) - Yn(x - 1) < -EDGE_T``, and 0 otherwise, with
  ``e(0) = 0``. Pixel ``x`` is an event when ``e(x) != 0`` and at least one
  of ``e(x - 1)``, ``e(x - 2)``, ``e(x - 3)`` (those with index 1 or more)
  equals ``-e(x)``. ``DENS`` counts the events of the block (0 to 256,
  9 bits). The window reaches back into the block to the left.

Why the streams are used this way: the zero-offset SAD and the stroke-edge
count are taken straight from the registered streams, so no gather bank port
is shared with the statistics. The candidate SADs compare the next frame's
luma, carried in a delay line of 68 clocks (a circular buffer of registers,
see Power), with the previous frame's luma read from the four candidate
banks at ``x - v[k]``. The delay
puts ``x + 128`` safely in the window before pixel ``x`` is scored, so both
signs of vector are in reach. The two kinds of statistic fall in different
block columns at any moment, so each has its own partial-statistics memory
and each memory takes one read-modify-write in every 8 clocks.

.. list-table:: Partial-statistics words (address = block column)
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - partial statistics 0
     - 15:0
     - ``SAD0``
   * -
     - 24:16
     - ``DENS``
   * -
     - 47:25
     - zero
   * - partial statistics 1
     - 15:0
     - ``SAD1`` (slot 1)
   * -
     - 31:16
     - ``SAD2`` (slot 2, zero when ``SCROLL_CANDIDATES`` is 1)
   * -
     - 47:32
     - zero

Classification
==============

Each block keeps one history byte:

.. list-table:: History byte
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:6
     - ``class``
     - 0 none, 1 zero vector, 2 candidate slot 1, 3 candidate slot 2
   * - 5:3
     - ``count``
     - stability count, 0 to 7
   * - 2:0
     - ``avg``
     - density average, 0 to 7

A byte is *locked* when ``class != 0``, ``count >= LOCK_COUNT`` and
``avg >= DENS_T``. A block is *text-like* when its row is marked written
(see History addressing) and ``avg >= DENS_T``.

The class names a candidate slot, not a vector. The classes written in a
frame are computed against the statistics candidate set of that frame
(see Scroll estimator).

Update of one block
-------------------

On the last line of row ``r`` of a frame that is a new source pair, once the
block's statistics are complete, the block's byte is updated from its
statistics, its old byte (zero if row ``r`` is not marked written),
and the new bytes of its left and upper neighbours. Let ``n0 = 16 L`` and, for
slot ``k``, ``w[k]`` the number of pixels ``x`` of the block column with
``0 <= x - v[k] <= 1919``.

1. Stability tests:

   - ``stable0 = 16 SAD0 <= SAD_T n0`` (that is, ``SAD0 <= SAD_T L``)
   - ``stable[k] = slot k valid and w[k] > 0 and 16 SADk <= SAD_T L w[k]``

2. Match: 1 (zero) if ``stable0``, else 2 if ``stable[1]``, else 3 if
   ``stable[2]``, else 0. The zero vector comes first because a static
   region also matches every candidate whose content repeats.
3. Density of this frame: ``d = min(7, DENS / L)``, integer division.
4. Density average: ``avg' = (avg + d + (d > avg ? 1 : 0)) >> 1``. It follows
   a steady ``d`` exactly and decays to 0.
5. Class and count:

   - ``match != 0`` and ``match == class`` and the slot (for a match of 2 or
     3) has not changed its vector since the last update: ``class' = match``,
     ``count' = min(7, count + 1)``.
   - ``match != 0`` otherwise: ``class' = match``, ``count' = 1``.
   - ``match == 0``, ``class`` is 2 or 3, and its slot is invalid or has
     changed its vector since the last update: ``class' = 0``,
     ``count' = 0``.
   - ``match == 0`` otherwise: ``count' = count >> 1``, and ``class' = 0``
     if ``count'`` is 0, else ``class``.

6. Neighbour spread, the only step in the loop with the left neighbour. Let
   ``left`` be the final new byte of block ``c - 1`` of the same row (zero
   for column 0) and ``up`` the byte of block ``c`` in row ``r - 1`` as held
   in history now, that is, written earlier in this frame (zero for row 0 or
   an unwritten row). If ``class' != 0``, ``avg' >= 1``, the new byte is not
   locked, and either neighbour is locked with ``class`` equal to
   ``class'``, then ``count' = max(count', LOCK_COUNT)`` and
   ``avg' = max(avg', DENS_T)``. Both neighbours were updated in this frame
   against the same statistics set, so the spread never lifts a byte to a
   slot that the byte did not match.
7. The final byte is written to history and the row is marked written.

A frame that repeats its source pair (see Source cadence) updates nothing.

A class of 2 or 3 never outlives a change of its slot's vector since the
block's own last update. A row that is updated in the frame after a pick
sees the change through the slot's *changed* flag in step 5. A row that a
new-pair frame does not update, because it lies beyond the frame's last
block row, would miss it. So when the last row of a new-pair frame is
written and a slot of the statistics set is changed, every row beyond that
last row is marked unwritten in the clock in which the last row's final
word is written. It then reads as an all-zero
word until it is written again, as after reset (see History addressing).

Locked vectors
--------------

After each block's final decision in a new-pair frame, a locked block sends a
locked-vector word on the outbound link (format in the interface note), in
the order of the decisions. Its vector is 0 for class 1 and the slot's vector
in the statistics set for class 2 or 3. A final class of 2 or 3 always names
a valid slot whose vector the block matched in this frame or has kept since
(step 5), so the word carries the vector that the block moves with. The
classifier cannot stall, so a locked vector that meets a full outbound FIFO,
or a closed link, is dropped and counted in ``DROPS``.

Timing of the update
--------------------

On the row's last line the statistics of one block reach the classifier every
8 clocks, in column order, and each block's update, history read included,
must finish within its own 8 clocks. The update time of a block is the number
of clocks from its start to its end, both included. It starts in the clock in
which its statistics are presented to the classifier (``blk_valid``), the
first of its 8 clocks. It ends in the clock at whose edge its new byte (class,
count and average) is registered in the history word, from where step 6 of
the block to its right takes it.

The statistics are registered in the first clock, steps 1 to 5 take the next
four, and step 6 is decided in the sixth, which registers the byte. The update
time is therefore 6 clocks against the limit of 8. Only step 6 is in the loop
with the left neighbour, whose byte is registered 8 clocks before it is used.

The history read is not timed from its issue, because one 64-bit word holds
8 blocks. The row's old word and the upper row's word are read once for the 8
blocks while the previous word is in use, at least 57 clocks before the word's
first block starts, so a time counted from the read would grow with the
block's place in the word and say nothing about whether the update keeps
pace. The read is held to a deadline instead. Both words must be captured in
the classifier by the end of the 3rd clock of the word's first block, because
they are taken over for the word's 8 blocks at the end of its 4th clock. What
remains of the read for each block is the choice of its byte from the word
taken over, which falls inside the counted clocks. The new word is written to
history once, in the first write slot after its last byte.

The history port is shared by a fixed schedule of 4 clocks: classifier read,
classifier write, blend class-row load and scroll lookup, one slot each. No
requester waits more than 4 clocks.

The bench sees only the ports, so an assertion in the classifier checks both
rules for every block of every run. It stops the run when a block takes over
8 clocks or a word is captured late, and prints the longest update time so
far as ``FIGURE class_update_clocks N`` each time it grows.

History addressing
------------------

History word ``a = 15 r + c / 8`` (0 to 1,019) holds blocks ``8 (c / 8)`` to
``8 (c / 8) + 7`` of row ``r``, block ``c mod 8`` in bits
``8 (c mod 8) + 7`` to ``8 (c mod 8)``. Bank ``a[9:8]`` is history memory 0
to 3, at address ``a[7:0]``.

A 68-bit register, cleared by ``pix_rst_n``, marks the rows written since
reset. A row's mark is also cleared when a changed slot could leave it with
a stale class (see Update of one block). History contents are undefined after power-up and after scan, and an
unwritten row reads as an all-zero word (unprotected, zero count, zero
average).

Scroll estimator
================

Vectors from the motion estimator arrive on the inbound link (one word per
block, format in the interface note). For a vector with ``vy = 0`` whose
block is text-like, the histogram bin ``vx + 128`` is incremented,
saturating at 65,535. Vectors with a row above 67 or a column above 119 are
ignored. The 256 bins are 16 bits each, four to a word of the 64x64 memory
(bin ``b`` at address ``b / 4``, bits ``16 (b mod 4) + 15`` to
``16 (b mod 4)``). The read-modify-write has a bypass, so repeated bins on
consecutive vectors all count.

Pick
----

After the last block row of a new-pair frame has been classified, the
estimator picks the candidates:

1. Bins with a count of at least ``MIN_BIN`` are eligible, except bin 128
   (``vx = 0``), because every block already has the zero lock.
2. The eligible bins are ranked by count, highest first, and ties go to the
   lower bin index. The first ``SCROLL_CANDIDATES`` are picked.
3. A picked vector that is already held in a valid slot keeps that slot.
   The other picked vectors fill the remaining slots in slot order. A slot
   that gets no vector is invalid.
4. A slot has *changed* when it is valid and was invalid or held another
   vector before the pick.
5. The histogram is cleared (64 clocks).

Candidate sets
--------------

Two register sets hold the candidates. The *statistics set* scores the SADs
and is the one that new classes are computed against. The *blend set* is the
one that the current frame's classes were computed against, so each frame
gathers with the vectors that its classes name. At the ``sof`` after a pick,
the blend set takes the old statistics set and the statistics set takes the
picked vectors and changed flags. Without a pick, both stay. After
``pix_rst_n`` every slot of both sets is invalid.

The pick, the clear and the status word finish within 512 clocks after the
last pair of the last active line. Vectors that the pix side takes from the
inbound FIFO before the pick starts count in it. Vectors taken while the
classifier updates a block row may see that row's bytes before or after the
update. The histogram is also cleared in the 64 clocks after ``pix_rst_n``
is released, and vectors wait in the FIFO during a clear.

Source cadence
==============

The source streams run in step with the 120 Hz output, so a 24 Hz or 60 Hz
source pair is streamed several times. With ``CADENCE = 0`` (default) every
frame is a new source pair. With ``CADENCE = 1``, a frame is a new pair only
when a configuration packet that became active at its ``sof`` carries
``NEW_PAIR = 1``. A frame without its own packet is a repeat. A packet
without a ``FRAME`` word carries the ``NEW_PAIR`` that the shadow set holds,
as every field it does not write, so with ``CADENCE = 1`` every packet that
becomes active at a repeat frame must write ``FRAME``.

A repeated frame writes no history, sends no locked vectors and makes no
pick. Its statistics are computed and discarded. The histogram keeps
counting across repeated frames until the next pick.

Gather
======

For output pair ``x`` of a protected block, each source frame is gathered at
a whole-pixel offset from the class's vector ``v`` (0 for class 1) and the
frame's interpolation phase ``PHASE`` (0 to 63, in 1/64 of a source frame):

- previous offset ``p = -((PHASE v + 32) >>> 6)``, that is, minus the phase
  times the vector rounded half up (``>>>`` is an arithmetic shift),
- next offset ``q = p + v``.

For ``v = -8``: ``PHASE = 32`` gives ``p = 4``, ``q = -4``, and ``PHASE = 0``
gives ``p = 0``, ``q = -8``. The full vector stays in use for the SADs.

The gathered pair from a source at offset ``o`` takes pixels ``a = x + o``
and ``b = x + o + 1``. Luma follows the pixel offset, and chroma keeps its
sample phase: the Cb output comes from whichever of ``a`` and ``b`` is even
(the even-bank word) and the Cr output from the odd one.

.. list-table:: Gathered pair at offset ``o``
   :header-rows: 1

   * - ``o``
     - Low pixel (Y, Cb)
     - High pixel (Y, Cr)
   * - even
     - ``Y(a)``, ``Cb(a)``
     - ``Y(b)``, ``Cr(b)``
   * - odd
     - ``Y(a)``, ``Cb(b)``
     - ``Y(b)``, ``Cr(a)``

A source is *usable* for the pair when its offset lies in the reach,
``-368 <= o <= 96``, and both ``a`` and ``b`` lie in 0 to 1919. Positions
outside the line are outside the reach, so a full-width ticker never keys
pixels of another part of the window at the line ends.

The gathered pixel ``g`` is the mean of both sources, rounded half up per
component (``(P + N + 1) >> 1``), when both are usable, the one source that
is usable otherwise. When neither is usable, the pair is not keyed.

Reach derivation
----------------

The windows hold 512 pixels (256 words per bank). Pixel ``x`` is written
into its bank at most 4 clocks after its pair reaches the port. The gather
read for the interpolated pair at ``x`` is issued from the source timing 63
clocks after the source pair for ``x`` arrives, and a read may not address a
word written in the same or the previous clock, because a two-port read near
the write address is undefined in the macro model. Pixel ``x + o`` is then
safe when ``o / 2 + 4 <= 63 - 2``, which gives ``o <= 114``, and it is not
yet overwritten by pixel ``x + o + 512`` while ``o > -392``. The reach keeps
9 clocks forward and 12 clocks backward of margin for extra pipeline stages:
``-368 <= o <= 96``. Offsets from +96 to +128 are tested at the edge.

Blend
=====

The blend uses the class rows of the current frame, the blend candidate set,
and the frame's ``PHASE`` and ``ENABLE``. A block is *protected* when its
history byte is locked and, for class 2 or 3, its slot is valid in the blend
set. With ``ENABLE = 0`` nothing is protected. The blend set is the
statistics set that the last new-pair frame's classes were computed
against, and a row that this frame did not update holds no class 2 or 3
whose slot has changed since (see Update of one block). A protected block
of class 2 or 3 is therefore gathered with the vector that it matched.

A protected block's class comes from the previous new source pair, because a
block row's statistics are complete only after its last line, after its
pixels have left.

The blend holds the classes of four block rows, loaded from history through
the classifier. Rows 0 and 1 are loaded in the vertical blanking before the
frame, once the last row of the frame before has been classified, and row
``R + 2`` is loaded early in the first line of source row ``R``. Every row is
therefore loaded as it stood at the frame's ``sof``. Whether a byte is locked
is decided when it is loaded, so rows 0 and 1 are judged with the
``LOCK_COUNT`` and ``DENS_T`` that were active before the ``sof``, and the
other rows with those of the frame itself.

Key with ramp
-------------

For pixel ``(x, y)`` of a protected block ``(r, c)``, the distance ``d`` to
the nearest unprotected neighbour block is the smallest of:

- ``x - 16 c + 1`` if ``c > 0`` and block ``(r, c - 1)`` is unprotected,
- ``16 c + 16 - x`` if ``c < 119`` and block ``(r, c + 1)`` is unprotected,
- ``y - 16 r + 1`` if ``r > 0`` and block ``(r - 1, c)`` is unprotected,
- ``e - y + 1`` if row ``r + 1`` exists and block ``(r + 1, c)`` is
  unprotected, where ``e`` is the last line of row ``r``,

and is unbounded otherwise. The picture's own edges make no ramp.

The key weight ``k`` (in quarters) is 1 for ``d = 1``, 3 for ``d = 2``, and 4
otherwise. It is 0 for pixels of unprotected blocks, for pairs that no source
can serve, and for lines that pass through. Each pixel's 10-bit luma and
chroma are blended with its own weight:

``out = (k g + (4 - k) i + 2) >> 2``

where ``i`` is the interpolated component. With ``k = 4`` the gathered pixel
is keyed hard, and with ``k = 0`` the interpolated pixel passes unchanged.

Latency
-------

The protected pair leaves exactly 6 clocks after its interpolated pair
arrives (limit 10). ``out_valid``, ``out_sof`` and ``out_sol`` are the
interpolated markers delayed by the same 6 clocks. Gather reads are issued
from the source timing ahead of the interpolated pair, so no SRAM read is on
the path from the interpolated input to the output.

Configuration
=============

Configuration packets ride the inbound link in vertical blanking, tagged so
that they can be told from vectors at any time. A packet is a header and
``N`` data words. Each data word writes one register of the staging set,
which starts as a copy of the shadow set at the header. When the packet is
complete and well formed, the staging set is committed to the shadow set.
The shadow set becomes active at the next ``sof`` of the source streams.

A malformed or truncated packet is dropped whole and sets the sticky
``CONFIG_ERROR`` bit. A packet is malformed when the header's ``N`` is 0 or
above 7, a data word names an address above 4 (above 6 from release 1.2, see
OSD window), ``HEIGHT`` is written with 0
or more than 1,080, or a data word or reserved word arrives without a header.
A packet is truncated when any word other than a data word arrives before its
``N`` data words. The word that ends it is then handled as usual. A packet
outside blanking is applied the same way and never stalls the vectors behind
it. A packet across a ``sof`` is committed when its last word arrives and
takes effect at the following ``sof``, so a frame never runs with part of a
packet.

The register map is in the interface note.

Status
======

Once per frame, within 512 clocks after the last pair of the last active
line, the status word is offered to the outbound FIFO. It carries
``CONFIG_ERROR``, ``ALIGN_ERROR`` and ``DROPS`` (locked vectors dropped,
saturating at 65,535). If the FIFO is full, the status word waits, and a
waiting status word is replaced by the next one. A waiting word carries the
fields as they stand when it enters the FIFO. The status word has
priority over locked vectors. The three fields are sticky until
``pix_rst_n`` or a committed packet with ``CLEAR_STATUS = 1``.

OSD window (release 1.2)
========================

Release 1.2 adds one rectangle of blocks that is always keyed as static, so
that an on-screen display composited ahead of this stage is keyed from the
source frames and not taken from the interpolated stream. It is a functional ECO on the routed layouts of release 1.1.
The RTL of release 1.1 stays as it is, and the change is a patch that make
applies to a copy (see ECO).

The window is set by two registers, ``OSD_START`` (address 5) and ``OSD_END``
(address 6), listed in the interface note. With ``ENABLE = 1`` and
``OSD_ENABLE = 1`` every block ``(r, c)`` with
``START_ROW <= r <= END_ROW`` and ``START_COL <= c <= END_COL`` is protected
as a locked class-1 block, whatever its history byte holds. Both sources are
then gathered at offset 0, which is always usable, so every pixel of the
window is keyed. A window whose start lies past its end on either axis holds
no block. Bounds past the frame's last block row or column (119) reach past
it and change nothing there.

Window blocks count as protected blocks for the key, so the two-pixel ramp
of Key with ramp appears only where the window meets an unprotected block.
A window block beside a protected block, or beside the picture's edge, has
no ramp on that side. The two pixels of such a ramp are a quarter and three
quarters interpolated, so a host that wants every pixel of its display keyed
hard sets the window one block larger than the display on each side that
meets unprotected blocks. The gathered pixel is the mean of both source
frames, so a display that changes between them is keyed as their mean.
Lines at or beyond ``HEIGHT`` pass through, as everywhere.

A window moves in one frame only when ``OSD_START`` and ``OSD_END`` are
written in one packet, because each packet is committed whole. Two packets
around a ``sof`` give one frame with the new start and the old end.

The window changes nothing but the blend. History, classes, counts,
averages, locked vectors, scroll candidates and the status word are the
same as without it. With ``ENABLE = 0`` every pair passes through, window or
not.

Where the window is decided
---------------------------

The blend decides the window where it fetches the classes of blocks
``(r, c)``, ``(r - 1, c)`` and ``(r + 1, c)`` for the key. The three blocks
are fetched in turn, one a clock in slots 0 to 2 of the column before. In
the clock that sets each fetch's row and column, the blend also registers
whether that block lies in the window, and in the next clock a block in the
window is read as class 1 in place of the stored class. One flag and four
comparisons therefore serve all three blocks. The key and the gather request
both take the class from this fetch, so the gather reads the window's blocks
at offset 0 and the key weights see every window block as protected, the
neighbours included. The block row is taken from the source line count at
the same edge as the fetch's row index (the clock that starts the blend's
line count, 49 clocks into the source line), before the fetch of column 0,
and both registers run on the free ``pix_clk`` tree like the rest of the
fetch.

The class rows are loaded in advance, rows 0 and 1 in the blanking before
the frame, but the window is judged only at the fetch, which lies within the
frame for every row. Every row, rows 0 and 1 included, is therefore judged
with the frame's own active values of ``OSD_START`` and ``OSD_END``, which
become active at the source ``sof`` as the other registers do. A window
turned on or off between frames changes exactly the next frame. This is
unlike ``LOCK_COUNT`` and ``DENS_T``, which rows 0 and 1 see as they stood
before the ``sof``.

The latency, the line timing and the gather reach are unchanged, since the
window adds one multiplexer level after a register and no stage.

Cost
----

.. list-table::
   :header-rows: 1

   * - Part
     - Registers
     - Logic
   * - ``OSD_START`` and ``OSD_END``, staging, shadow and active sets
     - 3 x 29 = 87
     - the data-word multiplexers and the address rule
   * - Blend block row and window flag of the fetch
     - 8
     - four 7-bit comparisons against the fetch's row and column, and the
       class multiplexer

The new fields are registers of their own, outside the packed settings set
of release 1.1, so that every register of release 1.1 keeps its name and
bit. Their clocks come from the configuration's staging, shadow and active
gates, whose enables change with the address rule.

Registers and packets
---------------------

A data word that names an address above 6 is malformed (above 4 in release
1.1). A packet that names address 5 or 6 was dropped whole by release 1.1,
with ``CONFIG_ERROR``, and is committed by release 1.2, so that packet's
other registers and ``CONFIG_ERROR`` differ from release 1.1 by design. With
``OSD_ENABLE = 0`` and no packet that names address 5 or 6, every output is
the same as release 1.1's, clock for clock.

OSD window hard key (release 1.3)
=================================

Release 1.3 keys every pixel of the OSD window hard. In release 1.2 a window
block that meets an unprotected block takes the two-pixel ramp of Key with
ramp on that side, so the outer two pixels of a menu's border are a quarter
and three quarters interpolated. From release 1.3 a window block has no
ramp.

- With ``ENABLE = 1`` and ``OSD_ENABLE = 1``, every pixel of a block that
  lies in the window gets ``k = 4`` on every line that does not pass
  through, whatever its neighbours are. The window's blocks are still
  gathered at offset 0.
- A protected block outside the window keeps the ramp of Key with ramp, and
  window blocks count as protected neighbours for it, as in release 1.2.
- Unprotected blocks, lines at or beyond ``HEIGHT`` and ``ENABLE = 0`` are
  unchanged (``k = 0``).

History, classes, counts, averages, locked vectors, scroll candidates, the
status word, the latency and the line timing are those of release 1.2.
Outputs differ from release 1.2 only in ``out_data`` on the ramp pixels of
window blocks, which are the pixels of a window block at distance 1 or 2
from an unprotected neighbour block (``d`` of Key with ramp), on lines that
are keyed.

The blend registers the window flag of the centre block beside its class.
The flag of fetch 0 (the block itself) is staged in the clock after its
fetch, beside ``staged_center``, and moves into a second register with
``center_class`` at slot 7. Both registers run on the free ``pix_clk`` tree
with the rest of the fetch. The flag is set only with ``OSD_ENABLE = 1``,
since the fetch's window test includes it. On a pair that release 1.2 keys
(a protected block, an active line, ``ENABLE = 1``), a set flag forces both
key weights to ``KEY_FULL``. Pairs that release 1.2 does not key keep
``k = 0``, and pairs that lose their gather later (a line that passes
through after an alignment error) still pass through, so only ramp pixels
of window blocks change. Two registers and a few gates are added, so the
change is made as a metal-only ECO from spare cells (see Metal-only ECO).

Repairs (release 1.4)
=====================

Release 1.4 repairs four faults of release 1.3, as patches applied after
release 1.3's to a copy of the frozen RTL, and both outlines are laid out
again from the repaired RTL. Its outputs differ from release 1.3's only
where a fault was:

- A class of 2 or 3 whose slot has changed its vector, or become invalid,
  since the block's last update is dropped (see Update of one block). The
  history bytes, locked-vector words and keyed pixels of such blocks
  differ, and so may the histogram and the picks, since a row marked
  unwritten holds no text-like block.
- ``vec_in_ready`` falls within ``t_R`` of ``pix_rst_n`` as well as of
  ``me_rst_n`` (see Resets).
- A word crosses each link FIFO two clocks of its writing side later, and a
  word pushed at or after the clock at which a reset pin falls never
  crosses. The 8-word FIFOs then hide less of the round trip, so traffic
  offered on every clock no longer passes at one word a clock.
  ``vec_in_ready`` falls, and locked vectors meet a full FIFO, where release
  1.3 kept up.
  ``me_rst_n`` no longer clears ``vec_out_data``, which is valid only while
  ``vec_out_valid`` is high.
- Every gate whose registers have an asynchronous reset also opens in reset
  (see Power), which changes no output in silicon or in a four-state
  simulator, and makes a two-state simulation from a random start state
  take every reset value.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``pix_clk``
     - 7.212 ns
     - video, statistics, classifier, scroll estimator, configuration,
       blend, pix side of the link FIFOs
   * - ``me_clk``
     - 8.0 ns
     - me side of the link and its FIFOs, asynchronous to ``pix_clk``

The domains cross only through the two asynchronous FIFOs of the link (Gray
pointers through two-flop synchronizers) and the reset synchronizers.
Configuration reaches ``pix_clk`` through the inbound FIFO.

Modes are ``func`` (``test_mode = scan_en = 0``) and ``shift``
(``test_mode = scan_en = 1``, both clock ports driven by one 25 MHz tester
clock). In ``shift`` the reset synchronizers are bypassed by ``test_mode``.

Resets
------

``pix_rst_n`` and ``me_rst_n`` are active low, asserted asynchronously in
their own domain and released through a two-flop reset synchronizer. Both
clocks run during a reset. The minimum length of either reset is 16
``me_clk`` cycles (128 ns, about 18 ``pix_clk`` cycles), which covers the
close-and-clear handshake of the link below with margin.

The link FIFOs must be cleared on both sides together, and a side must never
see the other side's Gray pointer jump. The link is therefore closed and
cleared in this order when either reset is asserted:

1. Each domain synchronizes both raw resets with synchronous assertion (two
   flops) into a *close* request. A closed side stops taking and giving
   words: ``vec_in_ready`` and ``vec_out_valid`` are low, and the pix side
   neither pushes nor pops.
2. A side clears its FIFO pointers only once it is closed and sees the
   other side closed (synchronized). No live logic in the other domain can
   see a pointer change.
3. The link opens again when both sides are no longer closed, and each side
   sees the other side open.

The FIFO pointers and the FIFO words have no asynchronous reset for this
reason, and a word's clock gate opens only for a push at the storage pointer
(below), never in reset. Nor has any register from which a pointer, a word's
clock gate or a stored word takes its value: the inbound port register, the
push and its word from the classifier, the configuration decoder's pop and
the copy of ``vec_out_valid`` that pops the outbound FIFO. ``vec_out_data``
has none either, so that a word offered as the reset falls is whole. These
registers change only at their clock's edges. Their control bits (the
inbound port's valid, the push, the pop and the copy of ``vec_out_valid``)
are on the free clock and take their idle values from the clock while their
domain is in reset. Their data registers keep their values. Other logic is
reset asynchronously by its own domain's reset only, but for
``vec_in_ready`` (below).

Each FIFO's writing side keeps a storage pointer, which selects the word
to be written and counts toward the FIFO's room, and a write pointer, which
the other side reads through its synchronizer. A word is pushed when
``vec_in`` takes it or when the classifier pushes it. It is written one
clock after it is pushed, and the write pointer passes it two clocks later,
unless the writing side's close request has risen by then. A close request rises at
most three clocks after a reset pin falls, so a word pushed at the first
edge after a pin falls, or later, never reaches the other side, whole or in
part.
A word pushed earlier is delivered whole or lost.

``vec_in_ready`` is also cleared asynchronously, by ``me_rst_n`` through the
``me_clk`` reset synchronizer and by ``pix_rst_n`` through a reset
synchronizer of that pin in the ``me_clk`` domain. It falls at the port
within ``t_R`` of either pin's fall, where ``t_R`` is the delay of that path
(integration notes, section Clocks, resets and test). No word is taken at an
``me_clk`` edge that comes ``t_R`` plus the link's output budget of 3.6 ns
or more after the fall. A word offered at an earlier edge may be taken, and
is then lost. ``vec_out_valid`` falls the same way with ``me_rst_n``. With
``pix_rst_n`` it falls within 4 ``me_clk`` edges, and until then the words
that the outbound FIFO already passed may still be delivered, whole and in
order.

The link is closed on both sides within 4 ``me_clk`` edges after either reset
pin falls, and it is open again within 64 ``me_clk`` cycles after the later
of the two resets rises. A status word that meets a closed link waits as it
would for a full FIFO, and locked vectors are dropped and counted.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Lost in flight
   * - ``pix_rst_n``
     - all ``pix_clk`` logic: stream timing, statistics, row-written
       flags, both candidate sets, histogram (cleared in the 64 clocks after
       release), configuration (to defaults), status fields, blend pipeline;
       on the ``me_clk`` side only ``vec_in_ready``, asynchronously
     - history and statistics memory contents (unread until rewritten)
     - pairs in the pipeline, both FIFOs' words, a partial packet
   * - ``me_rst_n``
     - the ``me_clk`` side of the link
     - all ``pix_clk`` state (configuration, history, candidates, status)
     - both FIFOs' words and a partial packet (dropped without an error)

No port accepts a transfer while the logic behind it is in reset, but for a
word that ``vec_in`` takes in the first nanoseconds after a reset pin falls,
as above, which is then lost. During
``pix_rst_n`` and for 3 clocks after its release, video inputs are ignored and
``out_valid`` is low. From then on the output follows the interpolated
stream, unprotected until rows are written or an OSD window is set. The stream timing starts at the
next source ``sof``. While the link is closed, ``vec_in_ready`` and
``vec_out_valid`` are low.

Start-up
--------

After ``pix_rst_n``, no row is written, no slot is valid and the OSD window
is off, so every pair passes straight through and no output is unknown, even with every memory at
an unknown value. Statistics of a row begin with an overwrite, the histogram
is cleared before its first use, and gathered pixels that are not keyed are
selected away, never multiplied by zero.

Pipeline and sizes
==================

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Pairs per line
     - 960 in 1,040 clocks
     - 1,920 pixels, two a clock
   * - Blocks
     - 8,160 (120 x 68)
     - 1,920 / 16 and 1,080 / 16 rounded up
   * - History
     - 1,020 words of 64 bits
     - 15 words a row, 68 rows, in 4 x 256 words
   * - Window
     - 512 pixels
     - 256 words of even and 256 of odd pixels per bank pair
   * - Source lead
     - 64 clocks (128 pixels)
     - frame reader timing
   * - Gather reach
     - -368 to +96 pixels
     - see Reach derivation
   * - Candidate range
     - -128 to +127 pixels
     - 8-bit vectors, next luma delayed 68 clocks
   * - Latency
     - 6 clocks (limit 10)
     - input register, two blend stages, output register, with 2 spare
   * - Class update
     - 6 clocks a block (limit 8)
     - statistics register, four clocks of steps 1 to 5, step 6 and the byte register

Timing budgets
--------------

The period is 7.212 ns. The setup uncertainty (0.2 ns), 5% OCV and the setup
of a scan flop (0.32 to 0.40 ns for sg13g2_sdfrbpq_1) leave about 6.3 ns for
clock-to-output, logic and wire on a register-to-register path at
slow_1p08V_125C.

- SRAM read: clock to ``DOUT`` is 5.07 to 5.57 ns at slow, about 5.85 ns
  derated, which leaves about 1.0 ns for wire, skew and setup. Every ``DOUT``
  bit goes straight into a register, with no logic and one load.
- SRAM input hold: 0.85 ns on address and 1.03 to 1.11 ns on data and mask
  at slow, 0.34 to 0.41 ns at fast. The wrappers register every macro input.
  The choice between delay padding and launching from registers on an
  inverted clock branch is made from the placed hold counts and recorded in
  the runs.
- Ports: inputs with 3.6 or 3.2 ns of outside delay go straight into a
  register, and outputs with 2.9 ns come straight from a register, so about
  3 ns remain for the wire to the pin.
- Long wires: a buffered crossing of the 2.65 mm width costs about 2.5 ns
  derated, so a crossing with little logic fits in one cycle. Flight
  registers are added only where placed timing shows a need, and each one
  costs 2 pixels of window reach.
- The previous-frame stream feeds six banks. It is registered once per bank
  group near the banks, not driven as one net.

Floorplan
=========

The outline is an L about 1.6:1, with the northeast corner notched by 35% of
the width and 40% of the height around the interpolator. Utilization is the
area of standard cells and macros over the L-shaped core, 46% at the
floorplan from the first synthesis, counting every flop as its scan twin
because the scan swap is part of the floorplan.

The outline is fixed at release 1.0's figures. A top level already places
this block, and the rows, SRAM rows, grid and every pin are measured from the
outline, so a core sized from each new netlist would move the die and every
pin with it. The floorplan takes the core size from the settings
``TXP_CORE_WIDTH`` and ``TXP_CORE_HEIGHT``, derived once from release 1.0's
synthesis (R22). A later netlist changes only the utilization over the L,
which the floorplan reports against the 46% target, and the hand-off check
holds the pin order of both outlines to release 1.0's tables in
``flow/release-1.0``.

.. list-table:: Core derivation (release 1.0, R22)
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, synthesized
     - 427,743 um2
   * - Standard cells with scan flops
     - 519,885 um2
   * - Macros
     - 1,180,060 um2
   * - L-shaped core at 46%
     - 3,695,533 um2
   * - Core height
     - sqrt(3,695,533 / (1.6 x (1 - 0.35 x 0.40))) = 1,638.8 um
   * - Core, on the site grid
     - 2,622.24 x 1,640.52 um (5,463 sites by 434 rows)
   * - Die
     - 2,642.40 x 1,663.20 um (1.589:1)
   * - Notch
     - 924.96 x 665.28 um, from x = 1,717.44 um and y = 997.92 um of the die
   * - Utilization over the L
     - 46.1% of 3,686,480 um2

The floorplan check allows the utilization at the floorplan to stray one
point from 46%, about 36,900 um2 of cells or 7% of the standard cell area,
before the outline has to be reconsidered. The SRAM rows need 2,591 um of
core width with a crossing gap of 100 um, which fits.

- Pins: source streams, ``pix_clk``, ``pix_rst_n`` and the test ports on the
  west edge; the interpolated stream on the notch's south-facing edge near
  its inner corner; the protected stream on the east edge just below the
  notch; the link, ``me_clk`` and ``me_rst_n`` on the south edge. No west or
  east pin lies in the southern 8% of the height.
- South band: the southern 7% of the height plus a halo holds standard cells
  only (link logic and FIFOs), so that a later cut of that strip moves no
  macro. The cut is 7% of the die height rounded up to whole rows of
  3.78 um: 116.4 um becomes 31 rows, 117.18 um.
- Macro rows, south to north, each with its pin edge toward a logic channel
  of at least 100 um:

  .. list-table::
     :header-rows: 1

     * - Row
       - Macros, west to east
       - Pins face
     * - 1, above the south band
       - four candidate banks, partial statistics 0
       - north (statistics channel)
     * - 2
       - two next gather banks, partial statistics 1
       - north (gather channel) and south (statistics channel)
     * - 3
       - two previous gather banks, scroll histogram
       - south (gather channel)
     * - 4 and 5, west of the notch
       - history 0 and 1, history 2 and 3
       - toward the classifier channel between them

- Crossing gap: no signal can cross an SRAM north to south, so rows 1 to 3
  leave a gap of at least 100 um at one shared x, lined up with the east
  mouth of the classifier channel. It carries the link, configuration,
  candidate, partial-statistics and class-row traffic, and the link logic
  sits in it above the south link pins.
- Blend zone: the area below the notch's south edge and above row 3, plus
  the strip east of rows 1 to 3, holds the interpolated input registers, the
  blend and the output registers, and no macro. Row 3's top stays below
  about 850 um.
- Power grid: Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
  straps. Every SRAM gets Metal5 straps across its Metal4 supply pins. Only
  the TopMetal1 segments above the 8% line are supply pins, so the supply
  pins keep their shapes when the south strip is cut. TopMetal2 is left to
  the top level. Static drop stays within 3% per rail.
- Routing: signals on Metal1 to Metal5.

Reduced outline
---------------

The late change gives the motion estimator a strip along the south edge, on
the same frozen RTL. We build it from the base's scan-stitched netlist after
placement (``build/flow/placed.v``), so logic and scan order stay as they
are, and place, clock, repair and route it again:

- The south edge moves north by the cut, 31 rows or 117.18 um, across the
  full width. The die keeps the base's frame, so its lower left corner lies
  at y = 117.18 um.
- SRAMs, the crossing gap, the channels and every pin but the south ones
  keep their coordinates, because the scripts measure them from the base's
  south edge and the unchanged north and east edges. The south pins keep
  their x positions and order.
- The supply pins and the assumed feed points lie above the base's 8% line,
  so both outlines have the same ones.

.. list-table:: Reduced outline targets
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - Die
     - 2,642.40 x 1,546.02 um
     - base height less the cut
   * - Aspect ratio
     - about 1.73:1 (1.709)
     - 2,642.40 / 1,546.02
   * - Notch
     - 43% of the height
     - 665.28 / 1,546.02
   * - Utilization over the L
     - about 55%
     - the same cells over an L that is 309,000 um2 smaller

Clock trees
-----------

One tree for each clock, with leaf clusters of 8 at most (the kit's fanout
limit). SRAMs are balanced against their capture registers, and port
registers sit within 300 ps of the mean clock arrival at every corner. Every
SRAM keeps the clock that the netlist gives it. The history memories are
clocked through the gate of their own capture registers, and every other
SRAM by the free tree. Where an SRAM on the free tree has its capture
registers behind a gate, it is balanced against that gate's leaf, so that
its clock never stops with the gate. The clock pin's copy of a leaf has the
polarity of the chain it stands for.

Power
-----

Workload power at typical must stay at or under 60.0 mW in both outlines.
A register that is clocked costs about 5.9 uW at typical whether its value
moves or not, and a macro costs its access energy only in clocks where it is
enabled, so power is saved by stopping the clock of registers that hold and
by enabling a macro only where its data is used.

Clock gates stop the clock of every register group that holds its value in
most clocks. Each gate is ``txp_clock_gate``, the kit's integrated clock
gate with its test enable on ``scan_en``, so every gate is open in ``shift``
and every gated register is part of a chain as before. A gated register
keeps its asynchronous reset. The gate's enable comes from registers through
at most a few levels of logic, because the gate sits at the root of its
group and its enable must meet setup against the clock at the gate, which
arrives earlier than at the registers. Every gate whose registers have an
asynchronous reset also opens while its unit is in reset. A two-state
simulator that starts with the reset already low applies it only on a clock
edge, so a register behind a shut gate would keep a random start value. A
group shares one enable and holds 8 registers or more, since a gate costs
about the clock power of two registers. A gate never holds a valid or marker
bit that must clear: such bits stay on the free clock, or their gate opens
on the clock that clears them, and a data stage is clocked by the valid of
the stage before it. Gating changes no output.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Unit
     - Group
     - Gate open
     - Open on the workload
   * - statistics
     - each of the 68 stages of the next-luma delay line (20 registers)
     - the line advances and the pointer is at the stage
     - 1.3% each
   * - statistics
     - the slot read registers; the pointer's group count
     - the line advances; at the last stage of a group
     - 90.7%; 22.7%
   * - statistics
     - partial-statistics addresses and write data, SAD1 and SAD2 write
       registers, block outputs, row fields of the candidate line
     - the clock on which the group loads
     - 0.1% to 21.2%
   * - blend
     - pipeline
     - a valid pair in the input register or in stages 2 to 4
     - 84.9%
   * - blend
     - each of the 60 class-row words
     - the word is loaded
     - under 0.1%
   * - link
     - each word of the inbound (``me_clk``) and outbound (``pix_clk``)
       FIFOs
     - a push is accepted while the side is open and the storage pointer
       is at the word
     - 0.1% or less
   * - link
     - ``vec_out_data``
     - the ``me_clk`` side is open and a word waits
     - 0.4%
   * - classifier
     - each history memory with its 64 capture registers
     - any access of that memory, or a read in the clock before
     - 1.7% (memory 0), under 0.1% (memories 1 to 3)
   * - classifier
     - rows-written mask, old and current history words, class-row outputs,
       stage 1 to 5 data, decided block, locked word, outbound word
     - the group's load condition, or the valid of the stage before
     - 0.8% or less
   * - scroll estimator
     - histogram capture, histogram data, vector intake, control and pick
       pipeline, the three ranking stages, ready set, candidate sets
     - the group's load condition (capture: a histogram read in the clock
       before)
     - 6.7% (control), 0.7% or less (the others)
   * - configuration
     - inbound word, staging set, shadow set, active set, drop count
     - the group's load condition (active set: ``frame_start``)
     - 0.6% (inbound word), under 0.1% (the others)
   * - window
     - stream write copies; candidate write copy, addresses and read
       registers; gather request, addresses, read registers and gathered
       pair; slot offsets
     - the valid of the stage before, a slot valid, or a change of the
       blend set or phase
     - 84.7%; 28.2% to 28.4%; 9.0%; under 0.1%

The share of clocks in which each gate is open is the static probability of
its enable in sign-off's workload activity on the final netlist (R25,
``make -C flow power-groups``). The share of registers behind a gate in each
unit is measured on the final netlist and listed with the results.

Delay line. The next-luma delay line is a ring of 68 stages of 20 bits, not
a shift register. The line advances on every clock of its enable (a pair
entering the statistics, a candidate request or one of the two read valids),
the same enable that clocked the shift register, and stops in blanking. The
pointer is a binary count of 17 groups of four stages with a one-hot stage
within the group. On each advance only the stage at the pointer is clocked.
It takes the new pair, and on the same edge the slot read registers take the
value that the stage held, which was written 68 advances earlier. The read
registers of the shift register took the pair from its last stage on the
68th advance after the pair entered, so both deliver every pair on the same
edge. Reset clears every stage and the pointer, so the first 68 reads give
zero as before. Each group of four stages sees the new pair only while the
pointer is in that group, so that the data inputs of stopped stages stay
still.

Memory enables. A macro is enabled only in clocks whose data some output
uses. The candidate banks of a slot are written only while that slot is
valid, and in the first three pairs of every line. A candidate read is
issued only for a partner inside the line, and reads a word written in the
same line at most 131 clocks before. A slot's validity changes only at a
frame start, and reaches the window with pair 3 of line 0, so the first
three pairs of a line are always written. The gather banks are written on
every active clock, because any pair may be keyed later, and read only for
keyed pixels.

Test
----

Full scan in 8 chains, stitched by location after the first global
placement, each within 5% of the mean length. Every chain ends on a flop
whose value is defined from reset on, so that no scan output is unknown in
``func``. Every chain starts and ends on a flop of the free clock tree,
because its first and last flops are port registers of ``scan_in`` and
``scan_out``, and a flop behind a clock gate sees the gate's delay as well. The scan-stitched netlist after placement, before the clock trees
and their repair, is kept as a build product (``build/flow/placed.v``), so
that the reduced outline can start from the same chain order. The ``me_clk`` flops sit at
the end of one chain behind a lockup latch. No chain ends on a
synchronizer's first stage. Scan ports stand in the RTL, with the scan
outputs tied low until the chains are stitched.

ECO
===

Release 1.2 is built as an ECO on the routed layouts of release 1.1 in both
outlines, and make still rebuilds release 1.1 from the same committed files.
Every change to the RTL, the reference model, the testbench and the case
files is a patch in ``eco/``. Make applies the patches to a copy under
``build/eco/``, and the ECO's sign-off levels (``txp_osd`` from the base,
``txp_south_osd`` from the reduced outline) read that copy.

One scripted stage serves both outlines:

- The patched RTL is synthesized with the synthesis script of release 1.1.
  The stage stops if any register of release 1.1 maps to another RTL bit in
  the new netlist.
- Every endpoint whose logic changed has its cone copied from the new
  netlist into the routed database: register inputs, clock-gate enables,
  macro inputs and output ports. Registers are matched by name, and gates
  and nets are new. Where a net of the new cone computes the same function
  as a net that still exists in the database, the copy stops there and
  reads that net, so only the logic that really changed is new. The old
  gates left without a load are removed.
- The patched netlist is proved equal to the new netlist before any
  routing, with ``scan_en`` and ``test_mode`` at 0 and the scan outputs left
  out. Sign-off's own checks then prove the routed ECO netlist equal to the
  new netlist and to the patched RTL.
- Only the new cells are placed, with every cell of release 1.1 locked
  where it stands. Filler cells give way to them and are put back around
  them. The new flops are inserted between two ``pix_clk`` flops of the 8
  scan chains, never at a chain's end or beyond the lockup latch, so that
  every chain stays within 5% of the mean length. They are clocked from
  their group's gate or tree through new leaf buffers of at most 8 sinks,
  balanced to the group's existing leaves.
- The changed nets are routed incrementally. The router also moves
  neighbouring wires and clock trunks, so the timing of every endpoint is
  read again in both modes, and setup and hold are repaired on every
  endpoint below the repair margin (0.5 ns setup, 0.05 ns hold), or below
  its slack in release 1.1 where that was already under the margin.
  Antennas are repaired, and the filler and GDS are written again.

The scan shift run through every chain, the chain-length check and the
four-state reset run are repeated on both ECO layouts. Pins, pin order,
outline and the placement of every cell of release 1.1 are held by the
``[frozen]`` table of each ECO level, which names the gates removed. The
frozen check counts no filler cell, so the fillers that gave way are not
named (a table that named one failed, R31). The ECO levels also bound the
cells added and removed and allow no start cell to move.

Spare cells
===========

From release 1.3 both ECO layouts carry spare cells in their base layers, so
that a late fix can be made in the metal layers alone once the base masks
are made. A production block usually keeps 1 to 3% of its cells as spares.
We keep 816 spares, 2.6% of the 31,349 placed cells of release 1.2's base
layout, in 34 clusters of 24, and 272 tie cells hold their inputs, so the
stage adds 1,088 cells (3.5%). They serve no function until a fix uses them,
which is the one exception to every cell serving the function.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Master
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - the design's only flop: a new register or pipeline stage, with reset
       and a scan input
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - any function, in two levels
   * - ``sg13g2_inv_1``
     - 4
     - polarity
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - the commonest complex gates of the netlist, one AND-OR level in one
       cell
   * - ``sg13g2_mux2_1``
     - 2
     - a load enable in front of a flop
   * - ``sg13g2_xor2_1``
     - 1
     - comparisons and parity
   * - ``sg13g2_buf_4``
     - 1
     - drive for a long new net, and slew repair
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold repair
   * - ``sg13g2_antennanp``
     - 1
     - antenna repair of a new net

The mix follows what a fix of a few endpoints maps onto. The hard key of
release 1.3 takes 5 ``a21oi``, 4 ``nor2``, 3 ``nand2``, 3 ``inv``, one
``o21ai`` and 2 flops, which three neighbouring clusters hold. With one
``a21oi`` a cluster, as first planned, the same fix was spread over five
clusters up to about 600 um apart, and its held-wire route left DRC
violations and took nets up to Metal5.

The clusters sit at the points of a grid of 8 columns by 5 rows over the
die, 330 by 333 um in the base outline, less the 6 points inside the notch.
Each cluster is placed in the free rows nearest its point, where filler
cells give way and no other cell moves, and a point over an SRAM takes the
nearest free rows beside it. The reduced outline keeps all 34 points, since
its lowest row of points lies above its cut. The two lowest rows
of points lie over SRAM rows, so their clusters stand in the rows beside
them, with spares up to 90 um from their point in the base outline and
160 um in the reduced one, and the channel between those SRAM rows is then
the farthest from a spare. No logic cell is further than 280 um in a
straight line (390 um along rows and columns) from a spare of every master.
The spare report (``make spares-report``) measures it for each layout:

.. list-table:: Largest distance from a logic cell to the nearest spare
   :header-rows: 1

   * - Outline
     - Straight, um
     - Along rows and columns, um
     - Master
   * - base
     - 277.1
     - 387.4
     - ``sg13g2_dlygate4sd3_1``
   * - reduced
     - 258.6
     - 361.3
     - ``sg13g2_xor2_1``

Every input of a spare is tied low by ``sg13g2_tielo`` cells of its own
cluster, at most 7 loads each, one below the kit's fanout limit of 8, so 8
tie cells serve the 53 inputs of a cluster. A spare flop therefore sits with
``D``, ``SCD`` and ``SCE`` low (scan enable off), its clock ``CLK`` low and
``RESET_B`` low, held in reset with ``Q`` at 0. The tie nets are routed on
Metal2 to Metal4 only, so that a later fix can cut them without touching
Metal5.

Every spare output (``Y``, ``X`` or ``Q``) is on a net of its own, named
after its cell with ``_out`` (``spare_07_nand2_1_out``), which drives
nothing. Its wiring is exactly one Via1 on the output pin and one Metal2
wire from that via, 0.49 um long (0.54 um where the wire runs across the
via), so that with the via's pad the Metal2 meets its minimum area of
0.144 um2. The landing keeps the Metal2 spacing to every other net, and no
other net's Metal3 lies over the whole of it. A later fix then reaches the
output from Metal2 or Via2 and draws no new Via1, which would change Metal1
and Via1 in the layer comparison. An input needs no stub, because its Via1
on the tie net moves with the pin to its new net.

A spare flop taken into use is clocked from the clock tree of its pipeline
neighbours, through the nearest leaf of that tree that has room within the
fanout limit of 8, takes its reset from its domain's reset tree, and enters
a scan chain by metal between two ``pix_clk`` flops of the chain, as the
flops of release 1.2 did. Its ``SCE`` then joins ``scan_en``.

Every spare and tie cell is named ``spare_`` followed by its cluster and
role (``spare_07_nand2_1``, ``spare_07_tie_2``), and so are the tie nets
and output stubs. A spare is unused while every input is on a ``spare_``
tie net and its output drives nothing, that is, its net holds its output
pin alone. The project's own checks that count flops (the scan-chain check,
the registers behind a clock gate and the four-state reset run) report the
unused spares apart by this prefix, hold each to its tied state, and fail
on anything else. A spare in use keeps its name and is counted as a
register of the design.

The layouts with spares are the ones that go to the base masks, so the
ECO levels of release 1.2 (``txp_osd``, ``txp_south_osd``) are signed off
on them, with their size goals grown by the 1,088 cells.

Metal-only ECO (release 1.3)
============================

The hard key is made on each outline's routed layout with spares (release
1.2 plus the spare stage) in the metal layers Metal2 to Metal4 and the vias
Via1 to Via3 alone. The base layers (every layer below Metal1's wiring: the
cells, their places and the fill), Metal1, Via4, Metal5, TopVia1 and
TopMetal1 are kept, so the fix needs only the six masks Via1, Metal2, Via2,
Metal3, Via3 and Metal4. No cell is added, removed, resized or moved.

One scripted stage serves both outlines:

- The patched RTL (release 1.2's patches, then the hard key's) is
  synthesized with the synthesis script of release 1.1. The stage stops if
  any register maps to another RTL bit than in release 1.2.
- The endpoints whose function changed are found and their changed logic is
  taken from the new netlist as in release 1.2, reading nets of the layout
  wherever they compute the same function. That logic is mapped again onto
  the spares' masters only.
- Each new cell is bound to a free spare of its master near the nets it
  joins, no spare used twice, and the distances are reported. The gates
  that the new logic replaces stay where they are, cut from their loads.
  The spare's inputs are cut from its tie net.
- A new flop is clocked from the nearest free-tree leaf of ``pix_clk`` that
  has room within the fanout limit of 8, takes its reset from a branch of
  the ``pix_clk`` domain's reset tree and its ``SCE`` from a branch of the
  ``scan_en`` tree, each with room within 8, and enters a scan chain by
  metal between two ``pix_clk`` flops. The clock arrival of every sink on
  a leaf that gained one, before and after, and the hold of both scan hops
  in ``shift`` are reported.
- A new flop keeps its spare's name. The equivalence proofs pair
  registers by function, not by name, so no cell is renamed and the
  ``[frozen]`` table sees no cell added or removed.
- The patched netlist is proved equal to the new netlist before routing.
- Only the changed nets are routed, on Metal2 to Metal4, by the held-wire
  method: a scratch session is read from the DEF with every other net held
  as special wiring, the changed nets are routed, and their wiring is
  spliced into the patched DEF. No repair, legalization, diode insertion or
  fill runs. Antennas are fixed by the router's layer changes, or by a spare
  diode.
- The flow routes signals from Metal2 up (Metal1 holds only the cells'
  pins and the Via1 landings on them), so a changed net has no Metal1 wire
  to lose. Spares, leaves and taps are chosen so that no changed net had
  wiring on Metal5, Via4 or above, and a net that only gains a pin keeps
  its wiring. A net cut down to one pin (the output of a replaced gate, a
  tie net that lost its loads) keeps its pin's Via1 with a Metal2 landing
  of minimum area. A layer that still had to change is recorded with its
  cause, and ``signoff run --only frozen`` judges the kept layers before
  the whole run.
- The layouts carry no metal fill shapes (filler cells only, as since
  release 1.0), so no fill is cut or added.

The scan shift run through every chain, the chain-length check and the
four-state reset run are repeated on both metal layouts. The sign-off
levels ``txp_metal`` (base) and ``txp_south_metal`` (reduced outline) hold the ports, pins, pin order, outline and base layers of the
layout with spares in their ``[frozen]`` tables, with Metal1, Via4, Metal5,
TopVia1 and TopMetal1 as kept layers, and allow no cell added, removed,
resized or moved.
