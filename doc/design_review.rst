Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case and changed the plan. The last
column names the testbench case (see the verification manual) or the run in
runs/ that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stall in the middle of a read sequence. The address register holds
       channel 5, the macro output channel 4 and the frozen DOUT register
       channel 3. If the read enables stay high, the macro reads channel 5 at
       the next edge, channel 4 is lost and channel 5 is used twice. The
       steering macros lose a different word, so every stall corrupts a beam.
     - serious
     - The stall also drives A_REN and A_MEN of the corner-turn and steering
       macros low, so each macro holds its output.
     - Cases ``stall`` with random backpressure and with holds of 1, 2 and
       300 cycles at every phase; timing of the stall into the macro enables
       in the trial placement record.
   * - R2
     - A stage whose clock gate follows its own valid bit stays closed when
       the first sample after idle arrives, so the first cell after any bubble
       is wrong.
     - serious
     - The gate of stage s opens when stage s - 1 or stage s is valid and
       there is no stall. Valid bits are not gated.
     - Case ``workload`` (idle gap between frames) and ``stall`` with random
       input gaps, compared bit-exactly.
   * - R3
     - A packet that changes the output shift is accepted once the lanes are
       empty while the output stage still holds the frame's last beams, which
       then take the new shift.
     - serious
     - Configuration waits until every earlier result is in the output FIFO,
       and the output shift travels with the frame like the matrix select.
     - Case ``frame_change`` with `m_axis_tready` held low across the change.
   * - R4
     - A bin that never completes (TLAST at beat 511, a configuration header
       inside a bin, a reset in mid-traffic) leaves its pair unfinished, so
       `s_axis_tready` stays low for good, and after a mid-bin reset every
       later pair straddles two bins.
     - serious
     - A bin ends at TLAST, at its 512th beat or at a configuration header. A
       short bin is completed with zeros, beats past the 512th are dropped up
       to TLAST, and after reset data is dropped until a start of frame.
     - Cases ``bin_rules`` and ``reset`` (a transfer in the first cycle after
       the reset ends).
   * - R5
     - Input, configuration, CORDIC, calibration and four lanes in the space
       between the corner-turn column and the first steering macro would sit
       at 85 to 100% density while the rest of the die is near 25%.
     - serious
     - CORDIC, calibration and control move east of the corner-turn column to
       the mouths of the pair channels. The band under the steering macros
       holds the lanes and the input logic.
     - Trial placement record: density map, layout picture and timing of the
       read and broadcast paths.
   * - R6
     - Holding the read address registers during a stall would also have held
       the output FIFO, whose reads are the only way out of a stall.
     - minor
     - The FIFO's read side runs on the output handshake alone.
     - Case ``stall`` with the 300-cycle holds.
   * - R7
     - A configuration beat carries three coefficients and a macro word four.
       With the bit masks tied high, a packet that updates one beam overwrites
       its neighbours.
     - minor
     - The steering wrapper takes its bit masks from the configuration path,
       one 16-bit field per coefficient.
     - Case ``rewrite``: one beam and one coefficient rewritten, the others
       checked unchanged.
   * - R8
     - At real slews the macros' DIN hold is 1.06 to 1.09 ns at the slow corner
       and 0.41 ns at the fast one, and the stock tree builder does not clock
       the macros early.
     - minor
     - The macro clock leads the registers by at least 0.8 ns (slow) and
       0.4 ns (fast), built by the flow after the tree, with hold buffers
       budgeted on about 590 macro pins.
     - Clock tree record in runs/: macro clock leads of 0.96 ns (slow) and
       0.48 ns (fast) at least, and hold slack on every macro pin at both
       corners.
   * - R9
     - The cell budget left out the steering store, the output stage and the
       tie cell that each flop without a reset gets on sg13g2.
     - minor
     - Estimates added for the steering store (300) and the output stage
       (1,800). Ties and buffers are counted apart from logic cells.
     - Cell count of the first synthesis by unit, with and without buffers
       and ties (trial synthesis record).
   * - R10
     - The last cell of a frame fills the output FIFO while `m_axis_tready` is
       low, so the stall is asserted when the input releases a waiting
       steering packet. With the stall driving A_MEN low the write is lost,
       and so are corner-turn writes of the next bin during any stall.
     - serious
     - The stall masks reads only: A_REN is read and not stall, and A_MEN is
       write, or read and not stall.
     - Case ``reload_stall``.
   * - R11
     - A start of frame does not end an unfinished bin. After the sender is
       reset alone in mid-bin, the new frame's first beats complete the old
       bin and the rest are dropped. A frame whose last bin has 512 beats and
       no TLAST makes the next frame's first bin, with its mark, be dropped.
     - serious
     - A data beat with the start-of-frame mark ends an unfinished bin with
       zero completion, ends dropping, and is stored as beat 0 of a new bin.
     - Case ``bin_rules``.
   * - R12
     - Routed runs 2 to 4 (slow corner, extracted parasitics): the path from
       the corner-turn data registers through the sample select, a long wire
       and the quadrant negation into ``motion/x0`` and ``motion/y0`` misses
       setup by 0.36 ns (run 3). Delaying the clock of that stage (run 4) meets
       it but puts two scan chain ends 0.86 ns from the mean clock arrival.
     - serious
     - A register stage for the selected sample and its tags beside the
       corner-turn banks (stage 3), with the rotation angle delayed one stage
       to match. Every later stage moves up by one, the new registers sit
       behind their own stage clock gate and the global stall like every
       pipeline register, and the freeze moves to the new commit.
     - The full bench (the ``workload`` idle gap for R2 and ``frame_change``
       for the configuration drain of R3), the stall unit bench at every
       phase for R1, mutants and coverage, and routed run 8.
