Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case and changed the plan. The last
column names the testbench case (see the verification manual) or the run in
runs/ that covers it.

The eight-lane derivative ``dbf8`` was reviewed in the same way before work on
it began, against the requirements and the released design: specification,
trial synthesis and placement records, RTL, testbench, case generator and flow
settings. Rows R13 to R17 are its findings. The steering mapping at eight
lanes, the output stage's rate at 64 cycles a cell, the lane independence of
the testbench and cases, the stall, frame change and reload, the throughput
goal and the outline arithmetic were found to hold.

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
   * - R13
     - The first ``dbf8`` floorplan left calibration, input and configuration
       under COEF0, where they sit in ``dbf``, and added lanes 0 to 3 there.
       These units are about 330,000 um2 of cells in a band of about
       890 x 450 um, some 80% where the placer aims at 0.6. That is R5 again,
       with an outline that may not move by more than 1%.
     - serious
     - Calibration and its coefficient registers move south-east of the pair
       channel mouths, on the broadcast path between the two lane groups. The
       floorplan starts from a density budget by region, derived from the
       cells by unit.
     - ``dbf8`` trial placement: density by region against the budget,
       congestion map, layout picture, and the broadcast and coefficient
       path groups.
   * - R14
     - The comment on ``cells`` in the ``dbf8`` limits called the setting a
       ceiling, while the size check of sign-off allows 1.5 times the
       setting (135,000 cells for 90,000).
     - minor
     - The comment now gives the setting as twice the planned size, which the
       eight-lane trial synthesis corrected to about 44,700 cells, as for
       ``dbf``, and notes that the check allows 1.5 times it.
     - Size check of sign-off on the ``dbf8`` synthesis.
   * - R15
     - An outline sized from each new netlist moves the die with every
       netlist change. An RTL fix that adds one register stage to the lane
       results (about 28,000 um2) would take it outside the 1% window of the
       limits. The ``dbf`` flow gives its outline as fixed figures.
     - serious
     - The ``dbf8`` outline is fixed once in its flow settings, at
       1,872 x 1,248 um. A later netlist changes only the utilization, which
       the floorplan check holds within one point of 53% at the start.
     - Floorplan check in CI on the ``dbf8`` placement, and the die area and
       aspect ratio goals of sign-off.
   * - R16
     - With CI running only the ``dbf8`` testbench, an exception, path group
       or script pattern taken from ``dbf`` that matches nothing under the
       wrapper (every instance path gains ``beamformer/``) would show only in
       the sign-off run, which takes hours.
     - serious
     - CI runs for ``dbf8`` what it runs for ``dbf``: lock, design, bench,
       coverage and mutants, the flow through global placement with its
       checks, the early sign-off run, and the floorplan and scan check. A
       pattern that matches nothing fails.
     - CI on every landing (``scripts/ci.sh``).
   * - R17
     - The plan let the model's cycle estimate account for more than 64
       cycles a cell against a limit of at most 64. The trial path groups had
       none for the 400 bits of lane results that converge on the output
       stage in the east. A placed slack "within 5% of the period" left the
       sign of the slack open.
     - minor
     - At most 64 cycles a cell, as in the limits. A path group for the lane
       results into the output stage. Placed setup slack no worse than
       -0.38 ns before routing, with closure aiming at +0.5 ns.
     - Throughput figure of the ``dbf8`` workload run (see the verification
       manual) and the ``dbf8`` trial placement record.

The ``dbf8`` trial placement record and the CI flow of ``dbf8``, which cover
R13, R15, R16 and R17, did not exist yet when rows R13 to R17 were added. The
throughput part of R17 is met (64 cycles a cell).
