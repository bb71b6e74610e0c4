Verification
============

The design is checked at its ports by the self-checking testbench ``dbf_tb``
(``tb/dbf_tb.sv``), which is written from the Kedougou-DBF specification. It
instantiates ``dbf`` once as ``dut`` with the default ``LANES``, drives
``s_axis`` from the input vectors of a case and compares every ``m_axis`` beat
with the expected vectors. The bit-exact model (``model/gen_cases.py``) writes
both. The bench does not reach inside the design, override its parameters or
write files. It holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0.

Verilator builds the bench with ``--binary --timing``. Each entry of the
bench's ``plusargs`` in ``design.json`` is one run, started from the project
root. ``+period_ns=7.52`` is added last and sets the clock period.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - plusargs
     - what the run covers
     - design review
   * - ``+case=workload``
     - Four bins of sustained load, an idle gap of 24,000 cycles and a new
       frame of two bins, with the output always ready. The first cell after
       the gap is compared like every other. Prints the throughput and the
       power windows.
     - R2
   * - ``+case=stall +ready=random +gaps=random +seed=1``
     - Three bins under random backpressure and random input gaps, some long
       enough to empty the pipeline.
     - R1, R2, R6
   * - ``+case=stall +ready=holds``
     - Holds of 1, 2 and 300 cycles at offsets 1 to 64 after the output has
       been backed up.
     - R1, R6
   * - ``+case=frame_change +ready=frame``
     - Output shift and matrix select changed between frames while the output
       is throttled and then held low across the change.
     - R3
   * - ``+case=bin_rules``
     - Short, long and unterminated bins, a configuration packet and a start
       of frame inside a bin, and data before the first start of frame.
     - R4
   * - ``+case=bin_rules +ready=random +gaps=random +seed=2``
     - The same stream under random backpressure and input gaps.
     - R1, R4
   * - ``+case=reset +ready=first``
     - A reset in the middle of a bin that meets the first beat of a frame
       held at the output, with a transfer offered from the release of
       ``rst_n``, a second reset while results are leaving, and configuration
       after reset.
     - R4
   * - ``+case=reset +ready=random +seed=3``
     - The same resets with the output backed up when they arrive.
     - R4
   * - ``+case=rewrite``
     - One beam and then one coefficient rewritten between frames, with the
       other fields of the macro words unchanged.
     - R7
   * - ``+case=extremes``
     - Most negative samples and coefficients, saturation both ways, rounding
       ties, CORDIC angles at quadrant boundaries and wrap, output shifts 0
       and 15.
     -
   * - ``+case=malformed``
     - Every malformed packet of the specification's table.
     -
   * - ``+case=reload_stall +ready=fill``
     - The last cells of a frame fill the FIFO, and the steering header is
       kept out through a 1,000-cycle hold and then taken with the stall on.
       The next pair's data then arrives while the output is still held.
     - R1, R3

The options are read as follows.

==============  ========================================================  ==========
plusarg         meaning                                                   default
==============  ========================================================  ==========
``+case``       folder under ``tests/cases``                              required
``+ready``      ``always``, ``random``, ``holds``, ``frame``,             ``always``
                ``fill`` or ``first``
``+gaps``       ``file``, or ``random`` to add random gaps                 ``file``
``+seed``       seed of the bench's own random sequences                  1
``+period_ns``  clock period                                              7.52
==============  ========================================================  ==========

Vectors
-------

A case is a folder ``tests/cases/NAME`` with ``in.hex`` and ``out.hex``, read
by ``$readmemh``. Line 0 of each holds the number of beats that follow, in hex.
An input beat is 21 hex digits and an output beat 9.

=========  ====================================  =========  ==================================
in.hex     field                                 out.hex    field
=========  ====================================  =========  ==================================
47:0       ``s_axis_tdata``                      31:0       ``m_axis_tdata``
48         ``s_axis_tlast``                      32         ``m_axis_tlast``
50:49      ``s_axis_tuser``                      33         ``m_axis_tuser``
79:64      gap in cycles before the beat         34         segment start
80         reset flag                            35         zero
others     zero
=========  ====================================  =========  ==================================

The gap is the number of cycles for which ``s_axis_tvalid`` stays low before
the beat is offered. With the reset flag set, the bench first waits until every
earlier beat has been taken, holds ``rst_n`` low for gap cycles (at least 2)
and offers the beat from the release onwards.

The expected stream is cut into segments at beats with the segment start bit.
Beats before a reset must match their segment in order, but a reset may cut
the segment short. From the reset on, checking resumes at the next segment
start. The expected output depends on neither backpressure nor input gaps, and
it is the same at 4 and 8 lanes.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - check
     - rule
     - report
   * - data
     - Every transfer matches the next expected beat in ``tdata``, ``tlast``
       and ``tuser``.
     - ``MISMATCH`` with case, out.hex beat, beam, cycle, expected and got
   * - extra beats
     - No transfer past the end of a segment, nor in the 2,000 cycles of
       ready output after the last expected beat.
     - ``EXTRA``
   * - missing beats
     - The last segment arrives in full before 40,000 cycles pass without a
       transfer.
     - ``MISSING``
   * - reset
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser`` and
       ``m_axis_tlast`` are low while ``rst_n`` is low and at the first two
       rising edges after it rises. They are also low a quarter period after
       ``rst_n`` falls, before any clock edge, and at every falling edge of
       ``clk`` while it is low. A beat offered from the release of ``rst_n``
       transfers at the fourth rising edge.
     - assertion
   * - output hold
     - Once ``m_axis_tvalid`` is high it stays high, with ``tdata``, ``tlast``
       and ``tuser`` unchanged, until the beat transfers.
     - assertion
   * - input hold
     - The same rule for the bench's own ``s_axis`` driver.
     - assertion
   * - configuration order
     - A configuration header is taken with at most 136 beats of earlier
       results still due at the port. These are the 64-word FIFO and up to
       four words of output registers. While the ``fill`` pattern holds the
       output, the limit is 120 beats (the FIFO at its 56-word stall and four
       words of output registers).
     - ``ORDER``
   * - bin count
     - The bins ended in the last segment, counted by the specification's bin
       rules, times 2,048 equal the length of that segment in out.hex.
     - ``bench error``
   * - dead-lock
     - ``s_axis_tready`` returns within 100,000 cycles of a beat being offered.
     - ``dead-lock``
   * - progress
     - Some beat transfers within 40,000 cycles while input remains, apart from
       gaps and reset holds.
     - ``time-out``
   * - watchdog
     - The run ends within 4,000,000 cycles.
     - ``watchdog``

The first ten mismatches and extra beats are printed. A failed assertion stops
the run at once. Otherwise the run ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the counts.

Nothing is judged until ``rst_n`` has been low at two rising edges, because
gate-level simulation starts from random states. Every bench input changes on
the falling edge of ``clk``. Verilator resumes a waiting process only after
the design's registers have taken the rising edge, so sampling there would
read the new values.

Output readiness
----------------

``random`` runs spells of 1 to 300 cycles, each with its own share of ready
cycles (0, 10, 30, 50, 70, 90 or 100%).

``holds`` places 192 trials, which cover every offset from 1 to 64 with holds
of 1, 2 and 300 cycles. A trial first holds the output low until the FIFO has
filled and the pipeline has stopped. It then releases the output for exactly
offset cycles and applies the hold. A hold stalls the pipeline only while the
FIFO holds 56 words or more. Each ready cycle drains half a word while the
pipeline adds an eighth at 4 lanes, so the FIFO falls below that level a few
cycles after the release. From there, a hold of 1 or 2 cycles passes without a stall, and a
300-cycle hold stalls at the next FIFO write. Under the stall rule of the
specification, a stall can therefore start only in the few cycles after an
output write. That position is fixed in the channel order by the pipeline
latency. A probe of the corner-turn macros' read enables at 8 lanes, in a build
outside the bench, showed stalls starting in the reads of channels 2 to 7 and
9 in every run with backpressure. A unit test drives the stall at every phase
(see Unit tests). The run fails unless all 192 trials fall while
more than 160 beats are still to come. That takes about 6,800 output beats,
so the case needs four bins.

``frame`` lets out one beat in 16 cycles from 192 beats before each frame
change to 64 beats after it, so the stall is on almost all the time. Once the
old frame has left, it holds the output low for 400 cycles.

``fill`` holds the output low for 1,000 cycles once 124 beats of the old frame
remain, so the FIFO fills and the stall comes on with the configuration header
waiting. It then lets out one beat in 32 cycles until the header is taken, and
keeps the output low until the input has been refused for 256 cycles. The run
fails unless the header stays out through a whole hold.

``first`` holds the output low from the moment the first beat of a frame is
offered until ``rst_n`` falls, or for 2,000 cycles. The run fails unless some
reset meets such a beat.

Figures
-------

The workload run, with the output always ready and the gaps of the file,
prints these lines. The sustained part is every expected beat before the
second frame, which starts after the idle gap.

============================  ==========================================================
line                          value
============================  ==========================================================
``FIGURE cycles_per_cell``    cycles from the first beat of the first cell to the last
                              beat of the sustained part, divided by its cells, rounded
``FIGURE load_start_ns``      time of the first output beat
``FIGURE load_end_ns``        time of the last beat of the sustained part
``FIGURE idle_start_ns``      the same time, from which the block holds no data
``FIGURE idle_end_ns``        time at which the beat after the idle gap is offered
============================  ==========================================================

The run fails if the idle window is shorter than 1,000 cycles. The
specification expects 128 cycles per cell at 4 lanes.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic and runs every bench run on each. Three survivors of the first draw led
to tests: the first reset synchronizer stage stuck at 1 (now caught by the
release edge check), the saturation of a result that rounds to 32768 (the
extremes case now reaches it in I and Q of even and odd beams) and a one-beat
frame straight after a matrix change (added to the bin_rules case).

Two more survived at four lanes. A lost reset of ``m_axis_tuser`` shows only
between an asynchronous reset and the next clock edge, and only while a first
beat of a frame is waiting, because the register's clock gate is open during
reset and loads the cleared flag. The reset run therefore holds the first beat
of a frame at the output until ``rst_n`` falls, and the bench checks
``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` a quarter period after
the fall and at every falling clock edge until the release.

The other is the registered ``m_axis_tready`` inverted in the stall rule. The
stall then comes on at 60 words while the output is held and at 56 words while
it drains. That moves it by a few cycles and changes no beat. The ``fill``
pattern now holds the output for 1,000 cycles once 124 beats of the old frame
remain, with the steering header waiting. A stall at 56 words leaves at most
120 of these beats in the FIFO and the output registers, so the header must
stay out for the whole hold. A header taken during the hold fails the run as
an early header. The bench does not probe the stall itself, because it does
not reach inside the design.

On the RTL of commit 3fac6cc the draw over all modules at four lanes keeps
one survivor, mutant 25, the port reset stuck at 1 in the enable of the
output registers' clock gate. It changes no port, because it leaves the
output data registers unloaded during reset, while ``m_axis_tvalid`` is low.
The locked bench stays as it is, so ``reset_pins.sh`` catches it: it fails
when the output clock gate is closed three edges into reset (Own checks).
The command sets aside mutants 1 and 22 (steering macro 1's read request
stuck at 1, and the stall stuck at 0 in a corner-turn macro's enable). A
steering macro's A_REN high without A_MEN, which mutant 1 causes, fails
``stall_phases.sh``. The command counts 29 of 30 over all modules (96.7%) and
20 of 20 in control logic, and its mutants check passes.

On the RTL of commit 5481638 the draw at four lanes holds two kinds of
mutant that no test at the ports reaches. The sign-off command sets them aside
by rule and draws others in their place (mutants 1 and 21 over all modules and
93 in control logic), so 30 of 30 and 20 of 20 are caught, every one by
``dbf_tb``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why the ports do not show it
   * - read request of a steering macro stuck at 1, or the stall stuck at 0
       in a corner-turn macro's enable
     - The read enable is the request masked by the stall, so the stuck
       request only adds reads while the store is idle or being written,
       and the unmasked enable only adds reads during a stall. The data
       registers take none of these words.
   * - read enable register of a corner-turn bank stuck at 1
     - The macro then reads in every cycle without a stall, at the address of
       its last read, since the address register loads only with a read or a
       write. A write still wins over the read. The bank's data register loads
       only in the cycle after a read that the sequence asked for, so the
       extra reads return a word that nothing takes.

Own checks
----------

These checks stand beside the sign-off command and cover what it does not
judge. Each prints PASS or FAIL with its figure on its last line, and each was
seen to fail on the bad input named in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - script
     - what it checks
     - bad input that makes it fail
   * - ``scripts/own/stall_phases.sh``
     - A unit bench around the corner-turn and steering read paths drives the
       stall at each of the 64 cycle phases of a cell for 1, 2 and 300 cycles,
       and with random stalls, at 4 and 8 lanes. Every read word must arrive
       once and in order, and a steering macro's read pin (A_REN) may be high
       only while the macro is enabled (A_MEN). This covers review finding R1
       at the phases that the top-level bench cannot reach.
     - ``--fault ctb_read_enable`` and ``--fault coef_read_enable``, copies of
       the RTL whose macro enables ignore the stall, and ``--fault
       coef_read_idle``, a copy whose steering read pin is held high
       (330,088 errors at 4 lanes)
   * - ``scripts/own/reset_pins.sh``
     - A unit bench of ``dbf`` at 4 and 8 lanes drops ``rst_n`` 0.4, 2.9, 5.1
       and 7.2 ns after a rising edge during a steering read, during a read
       held by the stall and during one of the three writes of a steering
       beat. A_MEN, A_WEN and A_REN of both steering macros, and the stall
       and enable registers behind them, must change only in the time step
       of a rising edge of ``clk``, and three edges into the reset no
       steering macro is enabled and the clock gate of the output registers
       is open, so that they load their cleared values.
     - ``--rtl DIR`` with the RTL of commit 78a20e7, whose enables clear at
       the fall of ``rst_n`` (28 errors in 12 trials at 4 lanes, 32 at 8),
       and with a copy of the present RTL whose output clock gate ignores
       the port reset (12 errors in 12 trials at 4 lanes)
   * - ``scripts/own/reset_align.sh``
     - A unit bench of ``dbf`` at 4 and 8 lanes, with the steering macros
       loaded with known words. It drops ``rst_n`` for 0.5 to 6 ns between
       two rising edges, after the first data beat of a steering packet, and
       then sends a packet of three entries. It lets each flop that
       ``rst_n`` reaches in the elaborated RTL keep its old value over the
       first edge after a rise, while a packet of nine entries is offered
       from the rise, and it drops ``rst_n`` while results leave on
       ``m_axis``. Every steering entry must hold its expected word, each
       beat that a port transfers must be taken exactly once by the logic
       behind it and no other, neither port may be open while the internal
       reset is asserted, the internal reset must assert by the second edge
       after a fall, nothing that the reset dropped may leave on ``m_axis``,
       and packet headers must transfer at the edges that the interface
       manual gives.
     - ``--rtl DIR`` with the RTL of release 1.5 (commit 2c2b298), whose
       resets come from two synchronizers (47 errors at 4 lanes, 47 at 8)
   * - ``scripts/own/xcheck.sh``
     - A four-state Icarus run of the RTL with the kit's SRAM models. After
       reset has acted, no control output (``s_axis_tready``,
       ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``) is ever X or Z.
     - ``--fault out_valid_reset``, a copy without the reset of
       ``m_axis_tvalid``
   * - ``scripts/own/scan_shift.py``
     - Traces the eight chains of a netlist from ``scan_out`` back to
       ``scan_in`` and shifts random bits through each in shift mode, with
       cell models written from the Liberty file.
     - ``--fault sce`` and ``--fault scd``, a flop cut out of its chain
   * - ``scripts/own/power_ratio.sh``
     - Standard-cell power in the workload's idle window over that in its
       load window, from the gate-level workload run of the final netlist,
       clock tree included, and OpenROAD's power report. Each of the slow,
       typical and fast corners is measured with its own Liberty and the
       hand-off parasitics of that corner. The idle window must have the clock
       running and ``s_axis_tvalid`` low. The limit is 15% at every corner,
       and a corner that cannot be measured fails.
     - ``--fault swap`` (windows swapped) and ``--fault quiet`` (a dump with
       no activity)
   * - ``scripts/own/scan_hold.sh``
     - Follows the output of every hold cell of the routed database through
       buffers and delay cells to the inputs it reaches. Hold cells are those
       of hold repair (``hold<N>``) and every delay cell, the ECO stage's
       ``eco_hold_buffer<N>`` included. No hold cell may reach both a scan
       input (SCD) and a functional input. Antenna diodes are not inputs.
     - A copy of the ``dbf8`` database of record run 8-10 with an inverter
       input on the scan net behind ``hold15348`` (1 shared hold cell). The
       routed databases of runs 4, 7 and 8, in which 13, 14 and 4 hold
       cells delay a scan input and a functional input together, and a copy
       of the routed ``dbf8`` database of run R8b in which one of the ECO stage's delay
       cells also drives a D input (the check before commit 75343e3 passed
       it)
   * - ``scripts/own/clock_lead.sh``
     - The lead of every macro clock pin on its earliest neighbour register,
       at the slow and fast corners, from the routed database and the SPEF
       that sign-off extracted from it. At least 0.8 ns and 0.4 ns, and
       0.8 ns and 0.45 ns for ``dbf8`` (``DBF_LEAD_FAST`` sets another bound
       at the fast corner).
     - The routed database of run 4, whose ``steering/coef[1]`` leads by
       0.726 ns and 0.375 ns; the ``dbf8`` database of run 8-5 with the fast
       bound set to 0.7 ns (two leads short at 0.658 ns)
   * - ``scripts/own/steering_reset.sh``
     - A timing simulation of the routed netlist in Icarus, with the kit's
       cell and SRAM models and an SDF of the slow corner's cell and wire
       delays that OpenSTA writes from the routed database and the SPEF that
       sign-off extracted from it, without the OCV derates. Both steering
       macros start with known words, and a steering packet of nine entries
       (target 4, start 1107, three data beats) is sent at full rate. A
       reference packet without reset must write its nine entries and
       nothing else. Then ``rst_n`` falls at every 20 ps from the cycle
       before the header to the cycle after the last write (6,017 trials for
       either block), and four edges into the reset both macros are read by
       back door. Entries of a beat transferred before the last transfer must
       hold their new words, those of the last transferred beat and of a
       beat that the port offered with ``s_axis_tready`` high at the fall
       either word, and every other entry its old word. An X on a macro's
       enables, or on its address and mask during a write, fails, as do an
       SDF that does not annotate in full and a job that does not finish
       its share. Icarus applies no timing check, so a register whose data
       or clear changes inside its setup or hold window takes one value or
       the other, never X; the SDF that it reads leaves out the timing
       checks, the SRAMs' clock-to-output delays (read data, which no trial
       checks) and the wires that end on a top-level port or on an antenna
       diode. The kit's cell models give delays in steps of 10 ps. Icarus
       drops their ``ifnone`` edge paths (68, in 17 cells), and an input
       change that no other path of its cell covers would pass with no
       delay. The flops of the netlist (``sg13g2_sdfrbpq``) have paths for
       both values of SCE beside them, and in ``sg13g2_a21o`` and
       ``sg13g2_xor2`` the conditional paths cover every state in which the
       input changes the output; the other cells were not read for this.
     - The routed database of release 1.4, rebuilt from RTL at commit
       a52d95d with ``eco.v`` equal byte for byte to its record, with the
       slow SPEF of its ECO stage: 604 of 6,017 falls fail, in windows of
       about 1 ns before each edge that loads an entry; in the first of
       them COEF0 is written at address 0x00, field 0 (entry 0 takes
       0x60f6, neither its word nor one of the packet)
   * - ``make check-floorplan`` (``scripts/check_floorplan.tcl``, run in CI)
     - The floorplan and placement against the plan: the outline fixed at
       RTL freeze (1,720.74 x 1,147.16 um, at most 1,974,000 um2),
       utilization, macro places and orientations, pin sides and layers,
       keep-outs, supply pins and scan chains.
     - A copy of the floorplan database with the die set to 1,760 x 1,173 um
   * - ``scripts/own/handoff_check.sh``
     - Places the LEF abstract in a top that wires every port straight
       through, with the Liberty model and the hand-off functional SDC of the
       slow, typical and fast corners in turn, and compares the worst setup
       and hold slack through each port with flat timing of the routed block,
       with the same corner's parasitics, cell and SRAM views and the
       functional SDC. Both sides take a global derate of 8% on delays and
       checks, as an SoC would, and the block's cells and nets keep their own
       5% in flat timing. Every difference must be within 0.150 ns (2% of
       the period), and no hold slack of the top may exceed that of flat
       timing. ``rst_n`` is not compared, because it is asynchronous: the
       model must have no arc for it, the top must not time it, and flat
       timing must meet the block's bound on it. Ports held by case analysis
       are listed. A missing view or an unreadable table line fails.
     - ``--fault wrong_corner``, the slow model in the fast comparison (44
       faults). ``--fault derate_treatment``, the hand-off SDC without the
       model's derates (every input's hold optimistic at both corners). The
       views of release 1.0 (every input's hold optimistic at both corners,
       up to 0.206 ns, and an arc at ``rst_n``), and their models with the
       present hand-off SDC (166 optimistic hold checks, up to 0.072 ns at
       the slow corner). Release 1.0 database, hand-off check of commit
       872d7cc. ``--fault wrong_corner_typ``, the slow model in the typical
       comparison (44 faults, every output's hold optimistic), on the
       release 1.0.1 views with commit f6d63af, where ``derate_treatment``
       fails at all three corners (183 faults).
   * - ``make handoff`` (``scripts/compare_abstracts.tcl``)
     - Writes the abstract of the routed block before the ECO stage with the
       same checks as the hand-off abstract, and compares the two: size,
       every pin's direction, use, layers and rectangles, and the
       obstructions. The hand-off abstract is then compared in the same way
       with that of release 1.0.1 (signoff/reference/dbf_1.0.1.lef). Each
       difference is named on a line of its own.
     - An abstract written from a copy of the routed database with
       ``s_axis_tvalid`` moved 2 um along the west edge, which the abstract's
       own checks pass. Against the release 1.0.1 abstract, copies of the
       1.0.1 hand-off abstract with that pin moved 2 um north and with the
       size changed to 1,760 x 1,173.33 um.
   * - ``scripts/own/antenna_strict.sh``
     - Runs the kit's KLayout antenna deck on the final GDS in a stricter
       form. The kit's deck counts a gate as protected when any diffusion
       joins its net at any layer, and then judges it against the with-diode
       limit of 20,000 (Ant.e). The copy made at run time under
       ``build/own/antenna`` counts a diffusion only at the layers where it is
       already joined and judges every gate's cumulative ratio against Ant.b.
       A gate at 200 or more fails, as does a marker of any other rule, an
       item that cannot be parsed, a missing rule in the report, a failed run
       or a time-out of one hour. Ant.b is lowered to 150 in the copy, so the
       gates from 150 up are listed with their ratios on Metal1 to Metal5 and,
       given ``--odb``, the SRAM and its nearest input pin (by position, not
       traced). On the GDS of release 1.0 the deck took 9.1 minutes on two
       threads. In the release run of 1.0.1 it passed with 34 standard-cell
       gates listed between 150 and 192.4 and no SRAM input (7.6 and 8.3 minutes
       on four threads in the release and record runs).
     - The GDS of release 1.0, with SRAM input gates at cumulative ratios of
       242.7 (``corner_turn/ct[1]``), 203.9 and 202.1 (``steering/coef[1]``).
       ``--lyrdb`` with copies of a report that are truncated, empty or
       without the Ant.i rule, or that hold an unreadable value, an item
       without its polygon or a ratio, an Ant.a marker or an unknown rule,
       each of which fails with a line naming it.

   * - ``scripts/own/spare_cells.sh``
     - The spare cells of the routed database (``spare_NN_KIND``): the cell
       of each kind, every input on a tie net but the flop's ``CLK``,
       ``SCE`` and ``SCD``, every output open but the flop's ``Q``, which
       drives one scan input, the flop's clock traced to ``clk`` and its
       ``SCE`` to ``scan_en``, every spare cell FIRM. Spare area must be 1.5
       to 2.5% of the standard-cell area without spares, and every point of
       the rows, sampled 5 um apart, within 200 um of a cluster's centre. The
       check passes with no spare cell for ``dbf8`` only.
     - ``--fault drop_cluster``, a copy of the database without the cluster
       whose loss leaves the farthest point: on the record database of
       release 1.3, spare_06, leaving a point 366.9 um from a cluster. During
       its writing, copies with an output driving a load, an input off its
       tie, a clock from a data pin, a flop's ``Q`` on two loads, a cell not
       FIRM, ``SCE`` on a tie, an open ``SCD`` and a wrong cell, and a copy
       with 11 clusters (0.46%)
   * - ``make tie-report`` (``scripts/report_tie_loads.tcl``)
     - Every tie cell with its fanout, its farthest load (Manhattan, pin to
       pin) and its load classes. Fails on a tie net beyond the bounds of
       ``flow/dbf.mk`` (32 loads, 75 um), on a net that mixes classes and on
       a signal input joined to a supply net. ``dbf8`` sets no bounds.
     - ``TIE_FAULT=far_load``, a copy in which the loads of one tie hang on
       the tie of the same constant farthest from it (record database of
       release 1.3: one net beyond the bounds); during its writing, copies
       with a macro pin on a tie of standard cells and a ``RESET_B`` on VDD

The unit bench's clock-gate model (``tests/unit/sg13g2_slgcp_1.v``) latches
GATE or SCE while CLK is low, as the kit cell does.

Eight lanes
-----------

``dbf8`` is the same RTL with ``LANES`` = 8 behind a top module ``dbf8``,
which has the ports of ``dbf`` and holds it as ``beamformer``. Its testbench
``tb/dbf8_tb.sv`` is ``tb/dbf_tb.sv`` with ``dbf8`` as the device under test
and a first line that names its source. It is written by
``scripts/generate_bench.py``, and CI fails when the committed file differs
from what the script writes (``--check``). The testbench module keeps the name
``dbf_tb``. ``designs/dbf8.json`` gives the same twelve runs on the same
cases, judged through ``signoff/dbf8.toml``.

The cases do not depend on the lane count, so no eight-lane copy of them is
written. The model forms every beam as one sum over the 16 channels and has no
lanes at all. The lanes decide only the cycle in which a beam is formed, and
results leave in beam order at either count. Whatever depends on timing is
kept out of the expected output: beats before a reset are checked as a prefix
of their segment, and the configuration order check counts the beats still due
against the FIFO and the output registers, which are the same at both counts.
The ``holds``, ``fill`` and ``first`` patterns fail a run that does not meet
their condition, and all three met it at eight lanes. The second reset of the
``reset`` case still meets results leaving, because it comes about 2,050
cycles after the last bin before it is complete, and a bin takes 4,096 cycles
at eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - result for ``dbf8``
     - run
   * - testbench
     - 12 of 12 runs pass, every beat bit-exact
     - ``signoff run signoff/dbf8.toml --only
       lock,design,bench,coverage,mutants``
   * - throughput
     - ``FIGURE cycles_per_cell 64`` (256 cells in 16,376 cycles), at most 64
       allowed
     - ``+case=workload`` of the same run
   * - power windows
     - load from 13,690 to 136,830 ns, idle until 263,170 ns
     - ``+case=workload`` of the same run
   * - coverage
     - lines 99.7% (397 of 398), branches 98.1% (158 of 161), on the RTL of
       commit 5481638
     - the same run
   * - mutants
     - 29 of 30 over all modules and 19 of 20 in control logic with
       ``dbf_tb`` alone, 30 of 30 and 20 of 20 with the extra bench
     - the same run
   * - four-state reset
     - no unknown control output in 3,000 cycles, 581 beats out, and a
       failure at 7.52 ns with ``--fault out_valid_reset``
     - ``scripts/own/xcheck.sh --design dbf8``
   * - stall at every phase
     - 192 trials, 53,248 reads in order
     - ``scripts/own/stall_phases.sh --design dbf8``
   * - scan shift
     - 8 chains of 563 flops (4,504 scan flops), 300 bits through each, and
       failures with ``--fault sce`` (280 wrong bits on chain 2) and
       ``--fault scd`` (281 flops on no chain)
     - ``scripts/own/scan_shift.py --design dbf8`` on the first ``dbf8``
       placement (``build/dbf8/placed.odb``) for the faults, and on the
       final netlist of the record run (run 8-4) for the pass

``--design dbf8`` makes ``xcheck.sh`` and ``scan_shift.py`` read
``designs/dbf8.json``, instantiate the top ``dbf8`` and take netlists from
``build/dbf8``. ``stall_phases.sh`` tests the read paths alone, so
``--design dbf8`` only limits it to 8 lanes, which the run for ``dbf`` also
covers.

The ``dbf8`` draw differs from that of ``dbf``. Two of its mutants are not
reached by the cases in ``tests/cases`` and are caught by the extra bench
alone (see Extra bench):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why the cases in ``tests/cases`` do not show it
   * - bit 12 of the configuration index stuck at 0
     - The index reaches 4,096 only in a packet whose start and length add
       up to more than 4,096, and no case has one. A steering packet from
       entry 2,047 with a length of 4,095 writes matrix 0 over again under
       the mutant.
   * - ``before_frame`` of the input stage never reset
     - After a reset in mid-traffic, data without the start-of-frame mark
       must be dropped. In the ``reset`` case the first beat after each reset
       is a start of frame or a configuration header, so the flag never
       matters there. Data without the mark straight after such a reset shows
       the mutant.

Extra bench
-----------

``dbf_extra_tb`` (``tb/dbf_extra_tb.sv``) is a second, smaller testbench of
the same top. It drives ``s_axis`` from ``tests/cases/NAME/in.hex`` and
compares every ``m_axis`` transfer with ``out.hex``, with the output always
ready. The files have the layout given under Vectors, and the model writes
them through ``model/gen_extra.py``. CI fails when the committed files differ
from what the script writes (step ``extra_current``). The device under test is
``dbf`` unless the define ``DUT_MODULE`` names another top with the same
ports, and ``signoff/dbf8.toml`` sets ``DUT_MODULE=dbf8``. Both configurations
list the bench under ``[[extra_bench]]``, so its runs count for coverage and
mutants.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - plusargs
     - what the run covers
   * - ``+case=long_packet``
     - A steering packet from entry 2,047 with a length of 4,095, between two
       frames of the same samples. The configuration index runs up to 6,141,
       but only entry 2,047 exists, so the second frame must repeat the
       first.
   * - ``+case=data_after_reset``
     - A reset in the middle of a bin while the bin before it is being
       formed, then 100 data beats without the start-of-frame mark, which
       must be dropped, and a frame at the reset values. The samples of that
       frame lie within 32 of zero, because full-scale samples would saturate
       at an output shift of 0.
   * - ``+case=output_rounding``
     - One frame of one bin at each output shift from 1 to 5, with the reset
       calibration and phase steps. Beam 0 weighs channels 0 to 7 by 127 and
       channel 15 by 1, and the samples of 48 of the 64 cells are chosen so
       that its I and Q sums land on chosen cases. At each shift the I sum of
       24 cells and the Q sum of 24 cells, both sums in 6 of them, shift to a
       negative value whose low 16 bits are 0x7fff with the rounding bit set,
       which must leave as -32768. Beside these lie sums that shift to -32769
       without the rounding bit, to -32768 with it and to 32767 with it.

The bench checks data, extra and missing beats as ``dbf_tb`` does, and that
``s_axis_tready`` and ``m_axis_tvalid`` are low at every rising edge with
``rst_n`` low. A run fails when a beat is refused for 100,000 cycles, when no
beat transfers for 40,000 cycles after the last input, and after 1,000,000
cycles in all. ``+vectors=DIR`` reads the cases from ``DIR`` instead of
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - result
     - run
   * - ``dbf8`` mutants
     - 30 of 30 over all modules and 20 of 20 in control logic. Index bit 12
       stuck at 0 (mutant 22) fails ``long_packet`` with 2,048 mismatches,
       and ``before_frame`` never reset (mutant 91) fails
       ``data_after_reset`` with 2,048 mismatches and 1,000 extra beats.
       Every run passes without a mutant.
     - ``signoff run signoff/dbf8.toml --only
       lock,design,bench,coverage,mutants``
   * - ``dbf`` mutants
     - 30 of 30 and 20 of 20, the same as without the extra bench, with three
       mutants set aside as described under Mutants. Every run passes without
       a mutant.
     - ``signoff run signoff/dbf.toml --only
       lock,design,bench,coverage,mutants``
   * - the same faults in ``dbf``
     - Copies of ``dbf_cfg.v`` with a 12-bit index increment and of
       ``dbf_in.v`` without the reset of ``before_frame`` fail the same runs
       (2,048 mismatches, and 2,048 mismatches with 500 extra beats). The
       other run passes with each copy.
     - Verilator build of ``dbf_extra_tb`` with the copies in place of the
       RTL files
   * - ``output_rounding`` on the RTL of commit 78a20e7
     - 210 of 10,240 beats mismatch, each a component that leaves as 32767
       where -32768 is due. The RTL of commit 5481638 passes.
     - Icarus build of ``dbf_extra_tb`` with each RTL, and ``signoff run
       signoff/dbf.toml --only coverage`` on commit d140cea, which fails on
       this run
   * - bad input
     - A copy of ``long_packet`` whose ``out.hex`` has bit 0 of beat 3,000
       inverted fails with 1 mismatch.
     - ``+case=long_packet +vectors=DIR``
   * - coverage
     - lines 99.8% (404 of 405) and branches 98.2% (160 of 163) for ``dbf``,
       99.7% and 98.1% for ``dbf8``, on the RTL of commit 5481638. Neither
       synchronizer's ``test_mode`` bypass is reached, nor the default of the
       angle table's case statement in ``dbf_mc.v``.
     - the sign-off runs above

Sign-off does not count an extra bench at a release. The release run's
mutant figure for ``dbf8`` therefore still has these two survivors (29 of 30
and 19 of 20), and each run without ``--release`` prints the figure of
``dbf_tb`` alone as a note.
