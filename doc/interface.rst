======================
Jeju-TXP interface
======================

This note gives what is seen at the ports of ``txp`` and in its registers,
fully enough to verify the block from. The rules behind the values are in
the specification.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``pix_clk``
     - in
     - 1
     -
     - west
     - video clock, 7.212 ns
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - west
     - reset of the ``pix_clk`` domain, active low; also clears
       ``vec_in_ready``
   * - ``src_prev_data``
     - in
     - 40
     - ``pix_clk``
     - west
     - previous source frame pair
   * - ``src_prev_valid``, ``src_prev_sof``, ``src_prev_sol``
     - in
     - 1
     - ``pix_clk``
     - west
     - markers, equal to the next stream's
   * - ``src_next_data``
     - in
     - 40
     - ``pix_clk``
     - west
     - next source frame pair
   * - ``src_next_valid``, ``src_next_sof``, ``src_next_sol``
     - in
     - 1
     - ``pix_clk``
     - west
     - markers that set the stream timing
   * - ``interp_data``
     - in
     - 40
     - ``pix_clk``
     - notch
     - interpolated pair, 64 clocks after the source pairs
   * - ``interp_valid``, ``interp_sof``, ``interp_sol``
     - in
     - 1
     - ``pix_clk``
     - notch
     - interpolated markers
   * - ``out_data``
     - out
     - 40
     - ``pix_clk``
     - east
     - protected pair, 6 clocks after the interpolated pair
   * - ``out_valid``, ``out_sof``, ``out_sol``
     - out
     - 1
     - ``pix_clk``
     - east
     - interpolated markers delayed 6 clocks
   * - ``me_clk``
     - in
     - 1
     -
     - south
     - link clock, 8.0 ns
   * - ``me_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the ``me_clk`` domain, active low
   * - ``vec_in_data``
     - in
     - 32
     - ``me_clk``
     - south
     - inbound link word
   * - ``vec_in_valid``
     - in
     - 1
     - ``me_clk``
     - south
     - inbound word offered
   * - ``vec_in_ready``
     - out
     - 1
     - ``me_clk``
     - south
     - inbound word taken when valid and ready are high at a rising edge
   * - ``vec_out_data``
     - out
     - 32
     - ``me_clk``
     - south
     - outbound link word
   * - ``vec_out_valid``
     - out
     - 1
     - ``me_clk``
     - south
     - outbound word offered
   * - ``vec_out_ready``
     - in
     - 1
     - ``me_clk``
     - south
     - outbound word taken when valid and ready are high at a rising edge
   * - ``scan_en``
     - in
     - 1
     - both
     - west
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - both
     - west
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - both
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - west
     - scan chain outputs, low until the chains are stitched

No video stream has back-pressure. The parameter ``SCROLL_CANDIDATES`` (1 or
2, default 2) changes no port.

Link words
==========

Every link word carries a tag in bits 31:30.

.. list-table:: Inbound words (``vec_in_data``)
   :header-rows: 1

   * - Tag
     - Word
     - Fields
   * - 00
     - vector
     - 29:23 block row, 22:16 block column, 15:8 ``vx`` (signed pixels per
       source frame), 7:0 ``vy`` (signed)
   * - 01
     - packet header
     - 3:0 ``N``, the number of data words (1 to 7); other bits ignored
   * - 10
     - packet data
     - 29:24 register address, 23:0 value
   * - 11
     - reserved
     - ends a packet in progress and sets ``CONFIG_ERROR``

.. list-table:: Outbound words (``vec_out_data``)
   :header-rows: 1

   * - Tag
     - Word
     - Fields
   * - 10
     - locked vector
     - 29:23 block row, 22:16 block column, 15:8 vector (0 for class 1,
       else the vector of the slot that the class names, which the block
       matched against that vector), 7:0 the block's new history byte
       (class, count, average)
   * - 11
     - status
     - 29 ``CONFIG_ERROR``, 28 ``ALIGN_ERROR``, 27:16 zero, 15:0 ``DROPS``

Registers
=========

Registers are written only by configuration packets and are not readable.
Bits outside the listed fields are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Field
     - Default
     - Function
   * - 0
     - ``HEIGHT``
     - 10:0
     - ``HEIGHT``
     - 1080
     - active lines, 1 to 1,080 (other values make the packet malformed)
   * - 1
     - ``THRESHOLD``
     - 7:0
     - ``SAD_T``
     - 32
     - SAD threshold, in 1/16 of a scaled luma step per pixel
   * -
     -
     - 17:8
     - ``EDGE_T``
     - 64
     - luma step for a stroke edge
   * - 2
     - ``CONTROL``
     - 2:0
     - ``LOCK_COUNT``
     - 3
     - stability count needed to lock
   * -
     -
     - 5:3
     - ``DENS_T``
     - 2
     - density average needed to lock and to count as text-like
   * -
     -
     - 6
     - ``ENABLE``
     - 1
     - keys protected blocks; 0 passes every pair through
   * -
     -
     - 7
     - ``CADENCE``
     - 0
     - 1 takes new source pairs from ``NEW_PAIR``
   * - 3
     - ``FRAME``
     - 5:0
     - ``PHASE``
     - 0
     - interpolation phase in 1/64 of a source frame
   * -
     -
     - 6
     - ``NEW_PAIR``
     - 0
     - this frame is a new source pair (with ``CADENCE = 1``)
   * - 4
     - ``SCROLL``
     - 15:0
     - ``MIN_BIN``
     - 8
     - least histogram count for a candidate
   * -
     -
     - 16
     - ``CLEAR_STATUS``
     - 0
     - clears the status fields when the packet is committed; not kept
   * - 5
     - ``OSD_START``
     - 6:0
     - ``START_COL``
     - 0
     - first block column of the OSD window (release 1.2)
   * -
     -
     - 14:8
     - ``START_ROW``
     - 0
     - first block row of the window
   * -
     -
     - 16
     - ``OSD_ENABLE``
     - 0
     - 1 turns the window on
   * - 6
     - ``OSD_END``
     - 6:0
     - ``END_COL``
     - 0
     - last block column of the window (release 1.2)
   * -
     -
     - 14:8
     - ``END_ROW``
     - 0
     - last block row of the window

Addresses 5 and 6 exist from release 1.2 on. Release 1.1 takes a data word
that names an address above 4 as malformed, and release 1.2 one above 6.
Every register but ``CLEAR_STATUS`` has a staging, a shadow and an active
copy, all set to their defaults by ``pix_rst_n``, and becomes active at the
next source ``sof``. The window's
meaning is given in the specification, section OSD window.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - History port: classifier read and write, blend class-row load and
       scroll lookup in one clock
     - served by the fixed 4-clock schedule, one slot each; no request is
       lost
   * - Scroll lookup of a block while its row is being updated
     - the order is free: the lookup sees the old or the new byte
   * - Scroll lookup of an unwritten row
     - reads zero, so the block is not text-like
   * - Histogram: the same bin on consecutive vectors
     - each vector counts once, through the bypass
   * - Histogram: a vector during the pick or the clear
     - waits in the inbound FIFO and counts toward the next pick
   * - Gather bank read near the write address
     - cannot happen: the reach keeps every read at least two clocks after
       the write of its word and before the word's next write
   * - Gather offset outside the reach or outside the line
     - that source is not used; with neither source usable the pair is
       not keyed
   * - Partial statistics: first line of a row
     - overwrites the word; later lines add to it
   * - Inbound FIFO full
     - ``vec_in_ready`` is low; no word is lost
   * - Inbound FIFO empty
     - the pix side waits; nothing is read
   * - Outbound FIFO full
     - a locked vector is dropped and counted in ``DROPS``; the status word
       waits and is replaced by the next one
   * - Outbound FIFO empty
     - ``vec_out_valid`` is low
   * - Status word and locked vector in one clock
     - the status word goes first
   * - Packet words around a ``sof``
     - a packet is committed at its last word and becomes active at the
       next ``sof``; a frame never runs with part of a packet
   * - Packet in active video
     - applied as in blanking; the vectors behind it are not stalled
   * - Vector or header inside a packet
     - the packet is dropped with ``CONFIG_ERROR``; the word is then
       handled as usual
   * - Two complete packets before one ``sof``
     - both are committed in order, and the later value of a field wins
   * - ``CLEAR_STATUS`` and a new error in one clock
     - the new error is kept
   * - Packet that names address 5 or 6 (release 1.2)
     - committed unless it is malformed for another reason; release 1.1
       drops it whole with ``CONFIG_ERROR``
   * - Packet that names address 7 or above
     - dropped whole with ``CONFIG_ERROR``
   * - OSD window packet just before or just after a ``sof``
     - as every packet: committed at its last word; a packet committed
       before the ``sof`` applies to that frame, one committed after it to
       the next frame. The commit follows the last word's acceptance at
       ``vec_in`` by the link's crossing, so near the ``sof`` the host
       cannot tell which frame it reaches
   * - ``OSD_START`` and ``OSD_END`` in two packets around a ``sof``
     - one frame runs with the new start and the old end; a window moves
       in one frame only when both are written in one packet
   * - A pick gives a slot another vector, or leaves it invalid, while
       blocks are locked to it
     - at its next update a block whose class names the slot and that
       matches nothing gets class 0 and count 0, so it is not protected and
       sends no locked vector with the new vector; a block that matches zero
       or a slot takes that class with count 1 (specification, Update of one
       block, step 5). When the next new-pair frame writes its last row while
       a slot of its statistics set is changed, every row beyond that row
       reads as unwritten from the clock of that write until it is written
       again
   * - Scroll lookup of a row beyond the last row while the last row's
       final word is written
     - the order is free: the lookup sees the row written or unwritten
   * - OSD window and a locked block of the history in one block
     - the window wins: class 1, offset 0; the history byte is not changed
   * - OSD window with ``ENABLE = 0``
     - every pair passes through
   * - OSD window whose start lies past its end on either axis
     - holds no block
   * - OSD window past the frame's last block row or column
     - reaches past it; blocks outside the frame are never keyed
   * - OSD window turned on or off between frames
     - changes exactly the next frame, rows 0 and 1 included
   * - OSD window block beside an unprotected block (release 1.3)
     - every pixel keyed hard; release 1.2 gave its two outer pixels the
       ramp of a protected block
   * - ``pix_rst_n`` during a transfer
     - ``vec_in_ready`` falls at the port within ``t_R`` of the pin, through
       a reset synchronizer of ``pix_rst_n`` in the ``me_clk`` domain. No
       word is taken at an ``me_clk`` edge ``t_R + 3.6`` ns or more after
       the fall; a word taken at an earlier edge is lost.
       ``vec_out_valid`` falls within 4 ``me_clk`` edges, and until then
       outbound words already passed to the ``me_clk`` side may still be
       delivered, whole and in order. The link closes, and the other words
       in both FIFOs and a partial packet are lost
   * - ``me_rst_n`` during a transfer
     - ``vec_in_ready`` and ``vec_out_valid`` fall at the port within
       ``t_R`` of the pin, through the ``me_clk`` reset synchronizer. No
       word is taken at an ``me_clk`` edge ``t_R + 3.6`` ns or more after
       the fall; a word taken at an earlier edge is lost. A word on
       ``vec_out_data`` is whole while ``vec_out_valid`` is high. Words in both
       FIFOs and a partial packet are lost without ``CONFIG_ERROR``, and a
       word already taken reaches the configuration decoder whole or not at
       all. All ``pix_clk`` state is kept
   * - Access in the first cycle after a reset
     - ``vec_in_ready`` and ``vec_out_valid`` stay low until the link has
       reopened; video pairs are ignored for 3 clocks after
       ``pix_rst_n`` rises

Link reopening
==============

After resets of at least the minimum length, the link reopens a fixed
number of clock edges after the later reset pin rises. ``vec_in_ready``
rises at the third rising edge of ``me_clk`` that follows the third rising
edge of ``pix_clk`` after that release, and ``vec_in_ready`` and
``vec_out_valid`` are low until then. A synchronizer whose input changes
within a flop's setup window of its clock edge can resolve one cycle late,
so the rise may then come one ``me_clk`` cycle later. This count lies well
inside the 64 ``me_clk`` cycles that the specification allows.
