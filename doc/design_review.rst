=============
Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, budgets across
boundaries and corners, clocks, power and the design's own hazards. The
findings below are those that could be shown with a failing case. A second reading of the plan added
the cases at the end. Each row gives the fix that the specification now
carries, or the reason for none, and the test or run that covers it. Run
names are the testbench's ``+test`` arguments and the layout runs in
``runs/``.

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A full-width ticker with every block protected needs the centre luma
       of the next frame from a gather bank port that already serves the
       blend.
     - serious
     - Zero-offset SAD and density come from the registered streams, the
       next luma reaches the candidate SADs through a delay line of about
       70 clocks, and each partial-statistics memory takes one
       read-modify-write in 8 clocks.
     - ``ticker`` (full-band case, statistics against the model with
       candidates of +100 and -127) and the RTL assertions on the window's
       read addresses
   * - 2
     - The last block row of a 1,080-line frame has 8 lines and never saw a
       16th line, so a bottom ticker was never protected.
     - serious
     - Active-height register, a row ends on its 16th line or the last
       active line, thresholds scaled by the row's line count.
     - ``logo`` (40-line frames, static text in the last 8 lines)
   * - 3
     - Two crawls of nearly equal count swap rank, and the next frame
       gathers each band at the other's speed.
     - serious
     - A re-picked vector keeps its slot, and the blend uses the candidate
       set that its classes were computed against.
     - ``ticker`` (two crawls with the rank alternating every frame)
   * - 4
     - A reset of one domain alone cleared one side of a link FIFO, so the
       other side replayed stale words or saw the FIFO full.
     - serious
     - Both resets close the link on both sides and clear both FIFOs in
       order; the link opens only when both domains are out of reset.
     - ``reset_alone``, ``reset_min``
   * - 5
     - History and histogram start unknown after power-up and scan, so the
       first class-row load keys unknown pixels.
     - serious
     - 68-bit row-written register, histogram clear after reset and after
       each pick, first line of a row overwrites its partial statistics.
     - the four-state reset run (``make -f tools/sim.mk reset-x``), the
       random starts of ``reset_alone`` and ``reset_min``, and gate-level
       runs from random memory contents in sign-off
   * - 6
     - Full-height TopMetal1 supply pins change shape when the south strip
       is cut.
     - serious
     - Only TopMetal1 segments above the 8% line are supply pins, and every
       assumed feed point lies above it.
     - floorplan check; the frozen pins of the reduced layout against the
       base (sign-off of ``txp_south``, R08)
   * - 7
     - A reduced outline built from the pre-scan netlist re-stitches scan
       in another order and fails its frozen logic check.
     - serious
     - The reduced outline starts from the base's scan-stitched netlist.
     - the frozen logic of the reduced layout against the base's
       scan-stitched placed netlist (sign-off of ``txp_south``, R08), and
       the scan shift run on the reduced layout's netlist, which traces
       and flushes all 8 chains
   * - 8
     - A configuration packet across ``sof`` ran one frame half-written.
     - serious
     - Tagged words, a packet staged and committed only when complete,
       activation at the next ``sof``, a malformed packet dropped whole
       with a sticky error.
     - ``config`` (``sof`` between each pair of words, mid-frame packet,
       truncated packet followed by vectors)
   * - 9
     - No signal can cross an SRAM row north to south.
     - serious
     - Rows 1 to 3 leave a crossing gap of at least 100 um at one shared
       x, and the floorplan counts the nets that cross each row against
       the gap's tracks.
     - crossing count at floorplan; overflow at the first global route
   * - 10
     - The forward reach of the window was overstated.
     - minor
     - Reach derived from the pipeline depths (-368 to +96), the other
       frame serves alone outside it.
     - ``ticker`` (offsets from +96 to +128)
   * - 11
     - SRAM data and mask pins need 1.03 to 1.11 ns of hold at slow.
     - minor
     - Padding or an inverted launch branch, chosen from the placed hold
       counts.
     - hold report after the trial placement (``runs/``)
   * - 12
     - Flight registers every 0.8 mm were about four times too many.
     - minor
     - Flight registers only where placed timing shows a need.
     - crossing paths at placement (``runs/``)
   * - 13
     - A 7% cut that is not rounded up to whole rows gives the motion
       estimator less than 7%.
     - minor
     - The cut is rounded up to whole rows.
     - layout measurements of the reduced layout: 117.18 um cut, 31 rows
       (R08)
   * - 14
     - The setup budget left out the scan flop's setup.
     - minor
     - About 6.3 ns remain for logic and wire.
     - specification, Timing budgets
   * - 15
     - The blend zone did not contain the notch's inner corner.
     - minor
     - The blend zone is the area below the notch above row 3 plus the east
       strip, and row 3's top stays below about 850 um.
     - specification, Floorplan; floorplan check
   * - 16
     - The reduced outline has another aspect ratio and notch share.
     - minor
     - It carries its own outline targets.
     - goals of ``txp_south`` and the layout measurements (R08)
   * - 17
     - Read literally, row 0 took row 67 as its upper neighbour.
     - minor
     - Row 0 has no upper neighbour and column 0 no left neighbour.
     - specification, Classification; model; ``tall`` (a 136-line frame
       whose blocks lock only through their upper neighbour)
   * - 18
     - The outbound FIFO must drop when ``vec_out_ready`` stays low.
     - minor
     - Locked vectors are dropped when the FIFO is full and counted in the
       status word.
     - ``backpressure``

Cases of the second reading
===========================

Every case held for the plan as first written. The specification was
changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The gather used the full vector in every output frame, so a ticker
       at -8 landed 4 pixels off in the halfway frame.
     - serious
     - ``PHASE`` in each frame's configuration, previous offset
       ``-round(PHASE v)`` and next offset ``p + v``, the full vector kept
       for the SADs.
     - ``ticker`` (``PHASE`` 0 and 32)
   * - S2
     - An odd gather offset put Cr into the Cb position.
     - serious
     - Luma follows the pixel offset, Cb comes from the even-bank word and
       Cr from the odd-bank word.
     - ``ticker`` (coloured text at odd offsets in each source)
   * - S3
     - A 24 Hz pair streamed five times was counted five times in the
       stability count.
     - serious
     - ``CADENCE`` and ``NEW_PAIR``: a repeated pair writes no history,
       sends no locked vectors and makes no pick.
     - ``cadence`` (24 Hz and 60 Hz)
   * - S4
     - One domain's reset cleared the other's link registers
       asynchronously while that side was live.
     - serious
     - Each domain synchronizes both resets with synchronous assertion,
       closes its side first, and clears its pointers only once both sides
       are closed.
     - ``reset_min`` (assertion in each cycle of a transfer)
   * - S5
     - A large static menu filled the zero bin and took the only
       candidate.
     - serious
     - The zero bin is excluded from the pick, and a slot without a
       nonzero bin is invalid.
     - ``menu`` (a static menu of 100 blocks over a ticker of 60 blocks
       and a second ticker of 24, the case's proportions at a height of 24
       lines): with two scroll candidates the tickers hold slots 1 and 2;
       with one, in a copy of the RTL built with that value
       (``make -C tb candidates`` and ``candidates-simulator``), the larger
       ticker holds the only slot (R19)
   * - S6
     - Offsets across a line end read unrelated pixels from the window.
     - serious
     - Positions outside 0 to 1919 are outside the reach, left out of the
       candidate SADs, and the threshold is scaled to the pixels left.
     - ``ticker`` (full-width tickers in both directions)

Findings of the closure reading
===============================

A reading of the signed-off hand-off (R14 to R20) found the items below.
Each row gives the fix, or the reason that the item stays open, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The class update of 8 clocks a block had no measured figure.
     - moderate
     - The specification defines the update's start (statistics presented)
       and end (new byte registered), and a deadline for the history read.
       Assertions in the classifier check both for every block and print the
       longest update as ``FIGURE class_update_clocks``: 6 clocks.
     - every bench run; ``tests/cases/class_update_bad.sh`` (an update 3
       clocks longer and a late prefetch both fail); R21
   * - C2
     - Sign-off's RTL check rested the window unit, two statistics sums, two
       classifier products and the block SADs on random runs, because
       synthesis named and ordered their registers otherwise.
     - moderate
     - Synthesis names the bits of unpacked arrays as the RTL reader does,
       and the retimed list is gone: every register is paired by name.
     - R21 (RTL check: 6,348 of 6,348 registers paired, 17 product bits on
       random runs)
   * - C3
     - The bench stored ``vec_in_valid`` and ``vec_in_data`` with blocking
       assignments on the falling edge of ``me_clk``, and
       ``sender_idle()`` could see either value where that edge met one of
       ``pix_clk`` (91 to 146 shared time steps a run).
     - minor
     - Every input is stored with nonblocking assignments on the sender's
       own clock, ``pix_clk`` edges fall on even and ``me_clk`` edges on odd
       picoseconds, and the bench fails a run in which two edges share a
       time step.
     - every bench run, in both simulators; the check failed on the old
       clock phases
   * - C4
     - The specification put clock gates on the classifier, scroll estimator
       and configuration decoder, which have none.
     - minor
     - The specification names the gated groups that the RTL has. The share
       of registers behind a gate is measured on the final netlist.
     - ``make -C flow gated-registers`` (41.0% of all registers, R21);
       ``tests/cases/gated_registers_bad.sh``
   * - C5
     - The base flow never repaired the ``scan_en`` and ``test_mode`` nets
       with their constants lifted, while the reduced outline's flow did.
     - minor
     - Both flows repair those nets on the global routes and again on the
       extracted wires with the constants lifted.
     - ``make -C flow test-nets``, before (R20) and after (R21)
   * - C6
     - No worst path of the final layouts was recorded.
     - minor
     - The worst setup and hold paths, clock latencies and a placement
       picture by unit are reported from the routed layout.
     - ``make -C flow worst-paths unit-picture``; R21 record
   * - C7
     - Two mutants were caught only outside the main bench.
     - minor
     - None that the specification allows. A read enable of history memory 3
       held low shows only in frames of at least 817 lines, about 14 s more
       than the main bench's 40 s holds. Mutant 97 (a class-row load
       condition) shows only through the clock gates' scan enable in
       shift, where the specification defines no output. Both stay listed.
     - ``tests/cases/history_read_bad.sh`` (the deep run of the extra bench
       fails on it); R21 (mutants)

Findings of the power review
============================

Before the power work of release 1.1 was integrated, one reader who had
only the requirements and the specification (with its new Power section)
worked cases through the plan. Each row gives the case, the fix that the
RTL or the specification now carries, and the test or run that covers it.
The lockstep runs (``make lockstep``) run the bench's 11 runs with release
1.0's RTL beside the current one and stop at the first clock where any
output differs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Read as a ring of 68 stages plus a read register, the delay line
       looked one clock longer than the shift register, which would score
       every candidate at the wrong offset.
     - serious if true
     - None in the design: the read registers take the stage at the
       pointer on the edge that overwrites it, the pair written 68 advances
       before, which is the edge on which the old read registers took it
       from the last stage. The specification now says so.
     - the ring check in the statistics RTL, which compares every read with
       a 68-stage shift model (failed on a scratch copy reading the wrong
       stage and on one wrapping at 17 groups); lockstep runs
   * - P2
     - A gate that opens only when a new item enters would hold a valid bit
       high after the last item, so ``out_valid`` or a history write could
       repeat.
     - serious
     - Valid and marker bits stay on the free clock or their gate opens on
       the clock that clears them, and data stages are clocked by the valid
       of the stage before. The window's gathered pair is clocked once more
       after a run of usable pairs to clear it.
     - lockstep runs
   * - P3
     - A blend gate enabled by the source timing's active video would stop
       the pass-through lines after a reset released mid-frame, or a
       misaligned interpolated line.
     - serious if true
     - None in the design: the blend's gate, unchanged since release 1.0,
       opens on any valid pair in the input register or stages 2 to 4,
       which follows the interpolated stream. The specification now gives
       that enable.
     - ``reset_alone``, ``reset_min`` and ``cadence`` runs; lockstep runs
   * - P4
     - One configuration gate for staging, shadow, vector data and counters
       would miss a truncated packet, a vector word or a drop.
     - serious
     - Five gates, each opening on its own group's load condition (inbound
       word, staging set, shadow set, active set on ``frame_start``, drop
       count).
     - ``config``, ``backpressure`` and ``menu`` runs; lockstep runs
   * - P5
     - The statistics set switches at a frame start but reaches the window
       only with pair 3 of line 0, so gating candidate writes by the slot's
       validity alone leaves pairs 0 to 2 of the first line unwritten. A
       read of a partner outside the line would reach a word of an earlier
       line.
     - serious
     - Each slot's banks are also written in the first three pairs of every
       line. Reads are issued only for partners inside the line, which the
       specification now states.
     - the window's word-age assertion (a candidate read of a word written
       more than 131 clocks before fails; without the first three pairs it
       failed in 5 runs); lockstep runs
   * - P6
     - If the pointer and the stage writes advanced on different
       conditions, a stage written while the pointer held would overwrite
       the next pair to be read.
     - serious
     - The pointer, every stage gate and the read registers advance on the
       one enable that clocked the shift register.
     - the ring check; lockstep runs
   * - P7
     - A history capture gate that follows only the classifier's reads
       would miss the class-row load and the scroll lookup, or capture one
       clock before ``DOUT`` is valid.
     - moderate
     - Each history memory is clocked through the gate of its own 64
       capture registers, which opens for every access of that memory and
       in the clock after a read, whoever asks.
     - class-update assertions (6 clocks in every run);
       ``tests/cases/class_update_bad.sh``; lockstep runs
   * - P8
     - A FIFO word gate that follows the offer rather than the accepted
       push would overwrite the oldest word while the other side reads it,
       and a word reset by its writer could change under the reader.
     - serious
     - The gate opens on the registered push while the side is open and
       the write pointer is at the word. The words keep no reset.
     - sign-off's crossing check; ``backpressure`` and ``reset_alone``
       runs; lockstep runs
   * - P9
     - The floorplan sized the core from the synthesized area, so a new
       netlist would move the die and every pin.
     - breaks a target
     - The core is fixed at release 1.0's figures, and the hand-off check
       holds both outlines' pins to release 1.0's tables.
     - ``tests/cases/pin_order_bad.sh``; the hand-off check of both
       outlines
   * - P10
     - An SRAM clocked beside the leaf of a gated capture register would be
       clocked only when that gate is open, and port registers behind a
       gate could leave the 300 ps window.
     - serious
     - Every SRAM keeps its netlist clock: the history memories on their
       gate, every other SRAM on the free tree, balanced against a gate's
       own leaf where its capture registers sit behind it, with a copy of
       the leaf's polarity. The only gated port registers are the blend's
       and ``vec_out_data``.
     - sign-off's equivalence check of every macro pin (it failed on the
       four history clocks before the fix); gate-level runs; the clock
       report's port skew
   * - P11
     - A gate enable decoded from registers without reset leaves the gated
       clock unknown after power-up.
     - moderate
     - Every enable holds a reset-cleared term, and the scroll and
       configuration gates are open in reset.
     - four-state reset runs on the RTL and on both final netlists
   * - P12
     - No budget showed where 13.5 mW would come from.
     - documentation
     - R23 gives release 1.0's power by group and R24 the same after the
       change.
     - ``make -C flow power-groups``; ``tests/cases/power_groups_bad.sh``
   * - P13
     - The candidate read has no timing derivation like the gather reach's.
     - documentation
     - None yet: unchanged since release 1.0, and the word-age assertion
       bounds every read of the bench between 3 and 117 clocks after its
       write. Listed as open.
     - the window's word-age assertion
   * - P14
     - Nothing compared the new RTL with release 1.0 at the outputs.
     - moderate
     - The lockstep runs, in CI.
     - ``make lockstep``; ``tests/cases/lockstep_bad.sh``

Functional ECO of release 1.2
=============================

The plan of the OSD window was reviewed before the ECO was started (E1 to
E5), and the specification of the change was then read by a reviewer who
had only the requirements and the changed specification and interface note
(F1 to F16). Runs named ``osd`` are the patched bench's window runs, and
``txp_osd`` and ``txp_south_osd`` are the ECO's sign-off levels.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The configuration's shadow gate opens on ``commit``, which follows
       the address rule. A copy of register cones alone leaves the gate on
       the old rule, so a packet of address 5 never reaches the shadow set.
     - serious
     - Every changed cone is copied, clock-gate enables, macro inputs and
       output ports included, and the patched netlist is proved equal to
       the new one before routing.
     - the ECO stage's equivalence step; gate-level runs of both ECO levels
   * - E2
     - About 90 new gated flops on three gates exceed the clock nets'
       fanout limit of 8, and the resizer does not buffer clock nets.
     - serious
     - New leaf buffers of at most 8 sinks under each gate, balanced to the
       group's leaves, then hold repair.
     - sign-off's electrical and slack checks of both ECO levels
   * - E3
     - Window fields appended to the packed settings set rename every bit
       of the set, so a copy by name would pair about 180 flops with other
       functions.
     - serious
     - The window is a set of its own, and the ECO stage stops if any
       register of release 1.1 maps to another bit.
     - the stage's register check and its bad-input case; equivalence
   * - E4
     - A ``HEIGHT = 720`` packet with ``OSD_END`` was dropped by release
       1.1 and is committed now, and a window judged when rows 0 and 1 are
       loaded in blanking keys them with the last frame's values.
     - serious
     - Equality with release 1.1 is claimed only for packets that name
       neither address 5 nor 6, and the window is judged at the fetch in
       the frame.
     - ``make eco-lockstep``; the ``osd`` run's on/off case
   * - E5
     - Stitched by place, 87 configuration flops land in one chain, 9.4%
       over the mean.
     - serious
     - New flops spread over the 8 chains.
     - the chain-length check and the scan shift run on both ECO layouts
   * - F1
     - The Configuration section still called address 5 malformed.
     - serious
     - The section gives both rules; a packet naming 5 or 6 is committed
       unless it is malformed for another reason.
     - the ``osd`` run's address cases (5, 6, 7, 5 with ``HEIGHT = 0``)
   * - F2
     - Read from the text, the block row was registered at the start of
       the interpolated line, after the fetch of column 0.
     - serious if built so
     - The text now places the block row at the edge that registers the
       fetch's row index, before column 0, on the free tree. The RTL was
       built that way.
     - the ``osd`` run's windows at column 0 and at the first line of the
       window's first row
   * - F3
     - A frozen placement of every release 1.1 cell contradicts the removal
       of dead gates and the refill of filler cells.
     - serious
     - Removed gates are named under the frozen table's exceptions, with
       their reason. The frozen check counts no filler, so the fillers
       that give way need no entry (R31 found an entry for one failing).
     - sign-off's frozen check of both ECO levels
   * - F4
     - One flag for three fetched blocks.
     - minor
     - The blocks are fetched in turn, and the flag is registered with
       each fetch. The text says so.
     - the ``osd`` run's edge cases beside protected and unprotected
       blocks
   * - F5
     - A structural cone copy would replace the whole class-row read.
     - minor
     - The copy stops at nets that still exist with the same function.
     - the ECO stage's cell counts (runs/ record)
   * - F6
     - Only one netlist-to-netlist proof was named, without scan
       constraints.
     - minor
     - The specification names the constraints and sign-off's ``equiv``
       and ``rtl`` checks of the routed ECO netlists.
     - the stage's equivalence step; sign-off's ``equiv`` and ``rtl``
   * - F7
     - No check of the claimed equality with release 1.1.
     - minor
     - Lockstep runs of the patched RTL beside release 1.1's RTL.
     - ``make eco-lockstep``
   * - F8
     - New flops appended at a chain's end or beyond the lockup latch.
     - minor
     - Inserted between two ``pix_clk`` flops only; hold repaired in both
       modes.
     - the scan shift run and sign-off's slack check in ``shift``
   * - F9
     - Repair below every endpoint's old slack has no end.
     - minor
     - Repair below the margin, or below the old slack where that was
       already under it.
     - sign-off's slack check of both ECO levels
   * - F10
     - "Never interpolated" is false at the ramp and for a changing
       display.
     - minor
     - The text states the ramp, the mean of both frames and the
       pass-through lines, and how a host keys a display hard.
     - documentation
   * - F11
     - The order of a window packet and a ``sof`` is not defined at the
       ports.
     - minor
     - As for every packet, the commit decides; the interface note says
       that the host cannot tell near the ``sof``.
     - the ``osd`` run's packets just before and just after a ``sof``
   * - F12
     - Start and end written in two packets around a ``sof`` give one
       frame with a mixed window.
     - minor
     - The interface note asks for both in one packet.
     - documentation
   * - F13
     - With ``CADENCE = 1`` a window-only packet carries the shadow's
       ``NEW_PAIR`` and can turn a repeat into a new pair.
     - minor
     - None in the design: every packet of release 1.1 behaves so. The
       specification now says that each packet at a repeat frame must
       write ``FRAME``.
     - documentation
   * - F14
     - Resets and Start-up said every pair passes through until rows are
       written.
     - minor
     - Both sections now name the window.
     - documentation
   * - F15
     - "Cleared by ``pix_rst_n``" contradicted the defaults.
     - minor
     - "Set to their defaults", and ``CLEAR_STATUS`` excepted.
     - documentation
   * - F16
     - The ECO levels had no targets of their own.
     - minor
     - Goals on cells added, removed and moved; the locked limits, the
       power goal included, apply to the workload with a window.
     - sign-off of both ECO levels

Metal-only ECO of release 1.3
=============================

The plan of the spare cells and the hard key was reviewed before it was
started (M1 to M7), and the changed specification was then read by a
reviewer who had only the requirements and the specification (G1 to G11).
``txp_metal`` and ``txp_south_metal`` are the metal levels, and ``hardkey``
names the patched bench's runs of the hard key.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Release 1.2's ECO stage destroys and reroutes whole nets on Metal2
       to Metal5, repairs, resizes, legalizes, adds diodes and refills, so
       a metal level built with it fails its frozen base and kept layers.
     - serious
     - A stage of its own: only the changed nets are routed, on Metal2 to
       Metal4, with every other wire held, and no repair, legalization,
       diode or fill command runs.
     - ``signoff run --only frozen`` and the whole runs of both metal
       levels
   * - M2
     - Unused spare flops are on no chain and have their clock on a tie
       cell, which the scan-chain check and the clock-gate report fail.
     - serious
     - Spares carry the ``spare_`` prefix, and the checks that count
       flops report them apart, hold each to its tied state and fail on
       anything else; a spare in use is design logic.
     - those checks on all six layouts, reports of releases 1.1 and 1.2
       unchanged (R31), and ``tests/cases/spare_checks_bad.sh``
   * - M3
     - Six levels at four threads each overload the machine, and the
       mutants' deep rerun times out.
     - serious
     - ``txp`` and ``txp_south`` sign off beside the ECO stages, then the
       four ECO levels at a thread count within the cores, with
       ``patience`` where needed.
     - the release run of release 1.3
   * - M4
     - CI's 20 minutes cannot rest on a faster clock-gate model, since the
       locked wrapper instantiates the kit's cell.
     - serious
     - Each identical bench once, the mutants of each distinct design
       pinned from the start, and the measured time recorded with what
       holds it above 20 minutes.
     - the timed CI run on a clean clone
   * - M5
     - The hard key's two flags are on the free tree, not on a gated net,
       and a metal-only change cannot resize a leaf to balance it.
     - minor
     - Each flag takes a free-tree leaf with room, and its arrival and
       hold are reported.
     - the stage's timing report; hold at both corners in both metal
       levels
   * - M6
     - Lockstep on window-off runs only compares nothing that changed.
     - minor
     - Lockstep over every run, masking ``out_data`` only on the pairs
       that the model names as ramp pixels of window blocks.
     - ``make metal-lockstep`` and its bad input
   * - M7
     - Extending release 1.2's patched copy would rebuild ``txp_osd`` with
       the hard key in new cells.
     - minor
     - The hard key's patches have a copy, synthesis folder and design
       file of their own.
     - ``txp_osd``'s netlist equal to release 1.2's (``make eco-synth``
       unchanged)
   * - G1
     - Read literally, the force keyed window blocks on lines beyond
       ``HEIGHT``, with ``ENABLE = 0`` and after an alignment error.
     - serious
     - The force applies only to pairs that release 1.2 keys; the flag
       includes ``OSD_ENABLE``.
     - the ``hardkey`` run's cases; ``make metal-lockstep``
   * - G2
     - Metal1 was a kept layer while changed nets were said to be routed
       whole.
     - serious
     - The flow draws no Metal1 wire; a net that only gains a pin keeps
       its wiring; kept layers are judged before the whole run.
     - ``signoff run --only frozen`` of both metal levels
   * - G3
     - A used spare flop under its spare name seemed to break name-based
       checks, and a rename would count as a removed and an added cell.
     - serious
     - Spares keep their names; both proofs pair registers by function;
       an unused spare is one whose inputs are all on tie nets.
     - the stage's equivalence proof; sign-off's ``equiv`` and ``rtl``
   * - G4
     - The reset and ``scan_en`` branches had no fanout rule.
     - minor
     - Each branch that a new flop joins must have room within 8.
     - sign-off's electrical check of both metal levels
   * - G5
     - The distance claim of 240 um does not hold beside the notch's west
       edge (277 um on the ideal grid).
     - minor
     - The figure is taken from the spare report of each layout: 277 um in
       the base and 259 um in the reduced outline, in the statistics
       channel between SRAM rows 1 and 2 (R31). No cluster was added.
     - ``make spares-report``
   * - G6
     - One ``a21oi``, ``o21ai`` and ``mux2`` a cluster make a fix of a few
       bits span four or five clusters.
     - minor
     - Seen on the first pass: the hard key's five ``a21oi`` were bound
       over five clusters and the route failed. Clusters now hold 24
       spares, two or four of each logic master, and the hard key binds
       within three clusters (R31, R32).
     - the metal stage's binding report and route
   * - G7
     - A new sink moves the other sinks of its leaf, and the scan hops
       carry hold risk in ``shift``.
     - minor
     - Every sink of a changed leaf is reported before and after, and the
       hold of both hops in ``shift``.
     - the stage's timing report; sign-off's slack check
   * - G8
     - Metal fill was not addressed.
     - minor
     - The layouts carry no metal fill shapes, so none is cut or added.
     - documentation
   * - G9
     - The layouts with spares, which go to the base masks, had no
       sign-off of their own.
     - minor
     - ``txp_osd`` and ``txp_south_osd`` sign off on them.
     - the whole runs of both ECO levels with spares
   * - G10
     - The scan and reset runs were not repeated on the metal layouts.
     - minor
     - They are, on both outlines.
     - ``make metal-own-checks`` and ``south-metal-own-checks``
   * - G11
     - The count left out the 170 tie cells, and spares serve no function.
     - minor
     - 680 cells (2.2%) are stated, and spares are the one exception to
       every cell serving the function.
     - documentation

Repairs of release 1.4
======================

Four faults of release 1.3 were repaired: a class that outlived a change of
its slot's vector, ``vec_in`` taking words after ``pix_rst_n`` fell, a
half-cleared word written into the inbound FIFO by ``me_rst_n``, and gated
registers that kept random values through a reset in two-state simulation
(specification, section Repairs). The changed specification was then read
by a reviewer who had only the requirements, the specification and the
interface note (V1 to V10). The repair's bench patch extends three runs:
``ticker`` gives both slots another vector while blocks are locked to them
and lowers ``HEIGHT`` over a locked row, ``reset_alone`` resets each domain
during ``vec_in`` traffic and with a packet's last word in the port
register, and ``reset_min`` starts from a random two-state state with both
resets low before the first clock edge.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The FIFO words were not named among the registers without an
       asynchronous reset, so under ``me_rst_n`` alone a word could clear
       bit by bit while the pix side popped it, and the rule that opens
       gates in reset would clock the words to the port's idle value.
     - serious
     - The words have no reset, and a word's gate opens only for a push at
       the storage pointer, never in reset (as the RTL already had it).
     - ``reset_alone`` with the link's edge check
   * - V2
     - The interface note said that a block whose slot changed gets class
       0 at its next update even when it matches zero or the other slot,
       against step 5.
     - serious
     - The note now gives step 5's outcomes: class 0 only for a block that
       matches nothing, the matched class with count 1 otherwise.
     - ``ticker``
   * - V3
     - The interface note counted a slot left invalid as a change that
       marks rows unwritten, and named the frame after the pick, which is a
       repeat with ``CADENCE = 1``.
     - minor
     - Rows are marked unwritten only when a slot of the statistics set is
       changed, beyond the last row of the next new-pair frame.
     - documentation
   * - V4
     - A new-pair frame cut short by an early ``sof`` makes no pick, so the
       next frame may gather its updated rows with the vectors of the
       candidate set before the last pick.
     - minor
     - Not repaired. Frame geometry now states the outcome and that the
       next complete new-pair frame restores every row. It lies outside
       the stream timing that the specification requires.
     - none; listed as open in the README
   * - V5
     - A scroll lookup of a row beyond the last row in the clock that marks
       it unwritten had no stated outcome.
     - minor
     - The clock is stated, and the interface note makes the order free.
     - documentation
   * - V6
     - No budget bounds the path from a reset pin to ``vec_in_ready``, so
       "no word after the first edge" rested on an unstated delay.
     - minor
     - The specification states the rule with the path's delay ``t_R`` and
       the port's 3.6 ns budget, and the integration notes give ``t_R``
       from the layout.
     - ``make -C flow reset-delay``, part of the own checks, which fails
       if a path is missing or more than one ``me_clk`` edge can take a
       word (R38); the integration notes give its figures
   * - V7
     - The reset table and the port table said that ``pix_rst_n`` resets
       only ``pix_clk`` logic.
     - minor
     - Both name ``vec_in_ready`` as the exception.
     - documentation
   * - V8
     - ``vec_out_data`` bits cleared at different times from
       ``vec_out_valid`` under ``me_rst_n``, and ``pix_rst_n`` let up to
       three outbound words through although the note said they are lost.
     - minor
     - ``vec_out_data`` has no reset, so a word offered as the reset falls
       is whole, and the note says that words already passed may still be
       delivered, whole and in order.
     - ``reset_alone`` and ``reset_min``
   * - V9
     - The classifier's outbound word has no reset and its gate stays shut
       in reset, against "take their idle values from the clock".
     - minor
     - Only the control bits take idle values; data registers keep theirs.
     - the four-state reset runs
   * - V10
     - The specification did not list how release 1.4's outputs differ
       from release 1.3's or how it is built.
     - minor
     - Section Repairs lists both.
     - documentation
