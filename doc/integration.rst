Integration notes
=================

`dbf` is delivered as a hard macro for the radar SoC. It sits between the
Doppler FFT engine, which feeds its west edge, and the detection engine across
the die, which takes its east-edge stream.

Views
-----

``make handoff`` writes the views below under build/dbf/handoff/ from the
routed database. They are built from the committed scripts and are not
committed themselves.

==============================  ====================================================
view                            content
==============================  ====================================================
``dbf.gds``                     layout with fill, the kit's cells and SRAMs merged
``dbf.lef``                     abstract for placement and routing at the top
``dbf.v``                       final netlist, with scan
``dbf_pg.v``                    the same netlist with VDD and VSS connected
``dbf_CORNER.lib``              timing model of the functional mode
``dbf_CORNER.spef``             extracted parasitics
``dbf_MODE_CORNER.sdc``         constraints of ``func`` or ``shift``
``dbf_spares.csv``              spare map: every spare cell with its place, ties,
                                clock net and scan neighbours
==============================  ====================================================

CORNER is one of the three corners below. The cell libraries are the kit's,
and the SRAM views are those of the nearest temperature the kit provides.

=========  =============  ==============  ========================
corner     cells          SRAMs           wire capacitance
=========  =============  ==============  ========================
``slow``   1.08 V, 125 C  1.08 V, 125 C   extracted + 12%
``typ``    1.20 V, 25 C   1.20 V, 25 C    extracted
``fast``   1.32 V, -40 C  1.32 V, -55 C   extracted - 12%
=========  =============  ==============  ========================

The parasitics are extracted as sign-off extracts them, with the kit's rules
and the via resistance of the technology LEF, and the capacitance is then
scaled for each corner.

Each timing model is written in an OpenROAD session that has only its own
corner loaded, because a session with several corners gives the fast model the
slow corner's clock-to-output times. The models come from the functional SDC
without the drivers of the data inputs and without the output loads, which the
SoC's own drivers and loads replace. Three corrections follow, each measured in
the block's own timing at the model's corner:

- ``clk`` is driven through sg13g2_buf_4 as in the block's own timing, because
  the edge rate at the pin sets the delay of the first buffers of the tree.
  The driver's own delay is then taken out of every arc, since the SoC's clock
  brings its own to the pin.
- The model writer times the block without the SDC's 5% derates, so the setup
  and hold checks of every input are moved by what the derates cost that input.
- The setup checks take the edge of sg13g2_buf_4 at each data input, as the
  block's own timing does. The hold checks keep an ideal edge there, which is
  their worst case for any driver.

Every hold check of the models is then made 10 ps longer, and every
clock-to-output delay 10 ps shorter, than the block's own timing gives. No
hold check against the models is therefore optimistic, neither at the block's
inputs nor at the SoC's registers that take its outputs. A Liberty delay
serves early and late paths alike, so the SoC's setup checks at those
registers read 10 ps better in exchange.

The models hold for the edge of sg13g2_buf_4 at ``clk``, a transition of
0.184 ns at the slow corner, 0.111 ns at the typical one and 0.071 ns at the
fast one (release run). A
slower edge delays the register tree and shortens the hold slack at the
inputs, which the models' fixed checks cannot show, so the SoC's clock must
reach the pin at least as fast.

The hand-off check (verification manual, Own checks) places each model in a
top of its own and compares the worst slack through every port with flat
timing of the block, at the slow, typical and fast corners. Top minus flat,
where a negative figure is pessimistic (release 1.2 views, release run):

======  ===================  ===================
corner  setup                hold
======  ===================  ===================
slow    -0.050 to +0.012 ns  -0.042 to -0.010 ns
typ     -0.029 to +0.012 ns  -0.026 to -0.010 ns
fast    -0.017 to +0.012 ns  -0.019 to -0.010 ns
======  ===================  ===================

No hold check against the models is optimistic at any corner. The views of
releases 1.0.1 and 1.1, compared the same way, gave -0.056 to -0.010 ns and
-0.043 to -0.009 ns of hold at the slow corner and were not optimistic either.

The models of release 1.0 took an ideal edge at ``clk``, which left their
register tree 0.08 ns early at the slow corner, and their clock-to-output arcs
counted the SDC's output loads besides the SoC's. Their input hold checks were
up to 0.067 ns optimistic at the slow corner and 0.013 ns at the fast one, and
the hold at their outputs up to 0.017 ns at the fast one (release 1.0
database, hand-off check of commit 96d3709).

The models' setup and hold checks contain the block's 5% derate, and their
clock-to-output delays are nominal. The SoC must therefore derate the models'
delays by exactly the block's 5% and their checks not at all, whatever it
derates elsewhere, so that the block's on-chip variation is counted once.
OpenSTA takes the derate of a library cell before the global one. The hand-off
SDC of each corner has no global derate and carries these lines instead (here
the slow corner):

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.9500 [get_lib_cells {dbf_slow/dbf}]
   set_timing_derate -early -cell_check 1.0 [get_lib_cells {dbf_slow/dbf}]
   set_timing_derate -late -cell_delay 1.0500 [get_lib_cells {dbf_slow/dbf}]
   set_timing_derate -late -cell_check 1.0 [get_lib_cells {dbf_slow/dbf}]

An SoC that does not read the hand-off SDC must give the same lines for the
library cell of its instance. The hand-off check times its top with a global
derate of 8% on delays and checks and these lines, and flat timing with the
same 8% outside the block and the block's 5% inside. Without the lines, the
SoC's derate shortens the models' hold checks, and every input's hold check
reads optimistic at both corners, by up to 0.112 ns at the slow one (release
1.0 database, hand-off check of commit 872d7cc with its fault
``derate_treatment``).

The abstract blocks Metal1 to Metal5 over the whole block. TopMetal1 carries
only the VDD and VSS pins, so it has no obstruction and the SoC may route
between the stripes. TopMetal2 does not appear. ``make handoff`` fails if the
written abstract says otherwise, or if a signal pin is off its edge or layer.
It also writes the abstract of the routed block before the ECO stage and fails
on any difference between the two in size, pins or obstructions, because an
ECO must leave the abstract as it was. The abstract of release 1.0.1 is kept
as signoff/reference/dbf_1.0.1.lef, and ``make handoff`` fails on any
difference against it in the same way, so that a later release can replace
1.0.1 in the SoC without a change to the floorplan or routing at the top.

In the block's own SDC the port delays count from the clock arrival at a
register near the mean of the tree, which the SoC cannot name once the block
is a Liberty cell. The hand-off SDC gives each delay against the clock edge at
the ``clk`` pin instead, with that register's arrival at the corner added, so
the SoC reads the file of the corner it times. The input budget of 3.0 ns of
``s_axis_*`` is an input delay of 5.952 ns at the slow corner (release run).

``rst_n`` has no arc in the models. It is asserted asynchronously and
released through the block's two-flop synchronizers, so the SoC need not time
it against ``clk``. Inside the block the path from the pin to the synchronizers
is bound by a ``set_max_delay`` of 7.52 ns that ignores clock latency, and
flat timing met it with 7.046 ns to spare at the slow corner and 7.338 ns at
the fast one in release 1.1, and the path does not pass the clock tree. The
hand-off SDC declares ``rst_n`` false in place of that bound
(``set_false_path -from [get_ports {rst_n}]``), and the SoC must declare the
path to the ``rst_n`` pin of its instance false in the same way. A glitch on
``rst_n`` can reset the block, so the SoC must drive it free of glitches. The
models of release 1.0 carried a setup arc for ``rst_n`` counted from the
clock, which read about 2.2 ns better than the block's bound.

Pins and routing
----------------

The block is 1,720.74 x 1,147.16 um. Its 109 signal pins sit on three edges,
each on the layer that the edge's tracks run across:

.. list-table::
   :header-rows: 1
   :widths: 10 10 55 25

   * - edge
     - layer
     - pins
     - place
   * - west
     - Metal3
     - ``s_axis_tdata[47:0]``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tlast``, ``s_axis_tuser[1:0]`` (53)
     - above the corner-turn column
   * - east
     - Metal3
     - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``, ``m_axis_tuser[0]`` (36)
     - above the output FIFO
   * - south
     - Metal2
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` (20)
     - between the corner-turn column and the FIFO

Signals use Metal1 to Metal5, and the abstract blocks those layers over the
whole block. TopMetal2 is left free for the SoC's routing over the block.

Supplies
--------

The supply pins are the block's TopMetal1 stripes, VDD and VSS, which the SoC
joins from TopMetal2. Metal5 stripes carry them down over every SRAM to its
Metal4 supply pins, and Metal1 rails to the rows. With the supply applied at
the TopMetal1 stripes, the static drop inside the block is 0.11% (1.3 mV) at the
worst rail (release run, limit 3%). The SoC's grid above adds its own drop, so the
3% of the specification is shared between the two levels.

Clock
-----

`clk` enters on the south edge and drives two trees. The register tree is
built by the flow to the plan in the specification (Clock tree): a top tree
of halves from the pin to every clock gate and every group of ungated
registers, and below each of them a tree of at most eight loads a net, with
the groups balanced on the timer. The seven SRAMs hang on a separate chain of
buffers from a root beside the pin, so that they are clocked early: every
SRAM's clock leads the earliest register around it by at least 0.8 ns at the
slow corner and 0.4 ns at the fast one. Insertion delays from the `clk` pin
(release 1.6, sign-off's record run 34 and its own checks):

=============================  ===============  ============  ===============
arrival at                     slow             typical       fast
=============================  ===============  ============  ===============
registers, mean                2.74 ns          not reported  not reported
least SRAM lead on registers   1.472 ns         not reported  0.624 ns
port registers, from the mean  0.409 ns         not reported  not reported
=============================  ===============  ============  ===============

The skew across all registers is 0.720 ns at the slow corner (0.518 ns in
release 1.5), of which part is the useful skew: clock groups and SRAMs can be
clocked one to three buffer stages later than the rest (specification, Useful
skew), and in release 1.6 one CORDIC stage is. Clock pin slew is at most
109.9 ps at the typical corner.

Timing budgets
--------------

In `func` mode (7.52 ns) the block was timed with these budgets outside it,
counted from the mean clock arrival at its port registers:

============  ===========  ============  ===================
ports         input delay  output delay  load, driver
============  ===========  ============  ===================
``s_axis_*``  3.0 ns       3.0 ns        10 fF, sg13g2_buf_4
``m_axis_*``  3.8 ns       3.8 ns        20 fF, sg13g2_buf_4
others        free         free          10 fF, sg13g2_buf_4
============  ===========  ============  ===================

`scan_en` and `test_mode` are held at 0 in `func` mode. In `shift` mode (40 ns)
`scan_en`, `test_mode` and `rst_n` are held at 1, and every other input and
output has 10 ns outside the block, again from the mean register arrival.
The hand-off SDC of each corner gives the same budgets against the clock edge
at the `clk` pin (Views).

`m_axis_tready` is the one input used in the cycle it arrives, by the enables
of the output registers. Every other input is registered at the port and every
output comes from a register.

Reset
-----

A fall of `rst_n` clears `s_axis_tready`, `m_axis_tvalid`, `m_axis_tuser`
and `m_axis_tlast` at once, without a clock edge, and resets the rest of the
block on the second rising edge of `clk`. This holds for every fall, also for
a glitch that no clock edge samples. The release is synchronized: both resets
end on one rising edge of `clk`, the second after `rst_n` rises or the fourth
after it fell, whichever is later. Until then the four port outputs stay
low. A reset in
mid-stream loses every result in flight and ends an output packet without
`m_axis_tlast`, so the receiver must discard a packet cut short this way. A
configuration packet cut off by reset is not completed, and the SRAMs keep
their contents. A fall of `rst_n` changes no macro pin between clock edges,
so the steering coefficients need no reload after a reset, but for the
entries of a packet that the reset cut off. After a reset that was low at two
or more rising edges, `s_axis_tready` first rises at the third edge after
`rst_n` rises, and a beat offered from the rise transfers at the fourth. The models carry
no arc for `rst_n`, and the SoC treats it as asynchronous (Views).

Streams at the ports
--------------------

The input takes at most one beat every two cycles, eight times the average
that four lanes need (one beat in 16 cycles). `s_axis_tready` is low in the
cycle after every transfer, while the next pair of corner-turn banks is still
being read, while a configuration header waits for every earlier result to
reach the output FIFO, and while a steering packet is being written.

The output delivers one 32-beat packet per range-Doppler cell, one beat in four
cycles on average, with no gaps inside a packet while `m_axis_tready` is high.
When `m_axis_tready` is held low the output FIFO fills, and at 56 to 60 words
the whole pipeline stalls. The input then goes on filling the free bank pair,
and `s_axis_tready` falls once both pairs are full and the first beat of the
next bin is held. No result is lost or
repeated by a stall.

Test
----

Every register is a scan flop, stitched by location into eight chains of 437
or 438 flops from `scan_in[i]` to `scan_out[i]`, the 58 spare flops among
them. Shift is entered by holding
`scan_en`, `test_mode` and `rst_n` at 1, which also opens every clock gate and
bypasses the reset synchronizers, and runs at 25 MHz. The SRAMs are not in the
chains.

Spare cells and metal-only fixes
--------------------------------

From release 1.3 the block carries clusters of spare cells over its whole
standard-cell area, and its constant inputs share tie cells (specification,
Constant pins and Spare cells). Neither changes the outline, the pins, the
abstract or the timing at the ports. A later functional fix can be made in
the metal and via layers alone, on the base layers of the release:

1. Take the cells that the fix needs from the spare map (``dbf_spares.csv``),
   from the clusters nearest the logic to change. Every spare cell's inputs
   hang on a tie and its outputs are open.
2. Cut each input that the fix uses off its tie net and wire it to the fix's
   signals. The tie keeps its other loads, all of one class within 75 um.
3. Wire the spare's output to the loads that the fix changes, after cutting
   them off their old drivers. An input that the fix leaves without a driver
   goes to a tie of its class nearby.
4. A spare flop already takes ``scan_en`` and a clock from a leaf of the
   tree, and its ``Q`` drives the next scan input of its chain. A fix that
   uses it rewires ``D`` (tied low) and adds its own loads to ``Q``, so the
   chain stays as it is and full scan is kept. The map gives the flop's clock
   net, and a fix that needs another clock moves the ``CLK`` wire to another
   leaf.
5. Time the changed layout again at every corner, hold included, and sign
   off with a ``[frozen]`` table that keeps the base layers and excepts
   ``spare*``.

Power
-----

Power of the final netlist on the bench's sustained workload, with each
corner's extracted parasitics and the clock propagated (``make power-report``
on the release database). The load window is the sustained workload, and the
idle window is the gap that follows it, in which the clock runs and no data or
configuration arrives. Standard cells are counted apart from the SRAMs, whose
power is given beside them. The clock network is every cell whose output
carries the clock: tree buffers, clock gates and the macro clock chains.

=======  =========  ===================  ========  ===================  ================
corner   load       of it clock network  idle      of it clock network  SRAMs under load
=======  =========  ===================  ========  ===================  ================
slow     34.191 mW  5.419 mW (15.8%)     2.825 mW  1.990 mW (70.4%)     7.382 mW
typical  41.430 mW  6.656 mW (16.1%)     3.467 mW  2.443 mW (70.5%)     8.571 mW
fast     51.026 mW  8.070 mW (15.8%)     4.195 mW  2.934 mW (69.9%)     11.333 mW
=======  =========  ===================  ========  ===================  ================

These are the figures of release 1.6 (``make power-report`` on the database
of record run 34 with its hand-off parasitics). The idle-to-load ratio of
standard-cell power is 8.26% at the slow corner, 8.37% at the typical one
and 8.22% at the fast one in this report, and the idle-ratio check, which
takes it its own way, reads at most 8.42% (limit 15% at each corner). Between frames every pipeline clock gate is
closed, so what is left at idle is the clock tree up to the gates, the few
ungated registers and leakage. Sign-off reads 38.450 mW for the whole
workload run at the typical corner, SRAMs included (release 1.5:
38.328 mW).

Open items
----------

Release 1.6 is signed off, with setup at the slow corner at +0.829 ns
against its target of +0.75 ns. Clock groups and SRAMs can be clocked up to
three buffer stages later than the rest for that margin (specification,
Useful skew); the spread of the register clock arrivals at the slow corner
is 0.720 ns against 0.73 ns, and the models carry it. The clock network
under load draws 6.656 mW at the typical corner, within the target of
6.8 mW. These limits of
what was checked stand:

- The models hold for the edge of sg13g2_buf_4 at `clk` (Views). A slower
  clock edge at the pin makes their input hold checks optimistic.
- Setup checks against the models read up to 5 ps better than flat timing at
  the outputs, because the clock-to-output delays carry the hold margin
  (Views).
- The fast corner pairs the cells at -40 C with the SRAM views at -55 C, the
  nearest that the kit provides.
- The kit's antenna deck in its stricter form, which counts a driver only from
  the layer that joins it, lists 39 standard-cell input gates between
  cumulative ratios of 150 and 190.6 against 200 in release 1.2, and 33 up to
  194.8 in the release 1.6 record run, and no SRAM input from 150. The flow's
  own antenna check reads those gates below 200 as well. On the GDS of release
  1.0 the deck had marked three SRAM inputs above 200, which the flow's check
  passed because it leaves out the metal inside the SRAM that the SRAM's LEF
  gives for each input. The specification (Antenna protection) gives the
  figures and the diodes that the ECO stage now adds.
- Sign-off sets aside mutants of two kinds that no test at the ports
  reaches. Both add SRAM reads whose data nothing takes (verification
  manual, Mutants).
- Hold slack is +0.095 ns at the fast corner and in scan shift (release
  1.5: +0.093 ns). The SoC's own hold margin at the block's ports should not
  count on more than the models give.
- No noise analysis of the shared tie nets was run.
- The first flop of the reset synchronizer takes the rise of `rst_n`,
  which the SoC does not time against `clk`, and the first flop of the
  internal reset takes the fall of the port reset. Either can go
  metastable, and the flop after it gives it the rest of the cycle to
  settle. No register but the port flops is cleared between clock edges.
  The failure rate of the synchronizer was not computed.

The eight-lane block dbf8
-------------------------

``dbf8`` is the eight-lane build, for an SoC that needs a frame in half the
time (a cell in 64 cycles, a 256 x 64 frame in 7.9 ms). Its ports, their
timing, the clock and its two modes, the test ports, the supplies and the
hand-off SDC are those of ``dbf``, and everything in this manual holds for it
but the figures below. Its views carry its own name, so that both blocks can
stand in one SoC: ``make DESIGN=dbf8 handoff`` writes ``dbf8.gds``,
``dbf8.lef`` (macro ``dbf8``), ``dbf8_CORNER.lib`` (library ``dbf8_CORNER``,
cell ``dbf8``), ``dbf8_CORNER.spef``, ``dbf8.v`` and ``dbf8_MODE_CORNER.sdc``
into build/dbf8/handoff/. The views of release 1.0 are those that the release
run of commit 0be963d wrote, and a clean checkout of that commit rebuilds
them with ``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release``.

The block is 1,872 x 1,248 um. Its pins sit on the same edges and layers as
those of ``dbf``:

======  ======  ===========================================  ==========================
edge    layer   pins                                         place
======  ======  ===========================================  ==========================
west    Metal3  ``s_axis_*`` (53)                            y = 679 to 991 um
east    Metal3  ``m_axis_*`` (36)                            y = 88 to 298 um
south   Metal2  ``clk``, ``rst_n``, test ports (20)          x = 628 to 1,056 um
======  ======  ===========================================  ==========================

The supplies, the grid and its pins are those of ``dbf``, with the static
drop inside the block at 0.11% (1.36 mV). ``clk`` drives the block's own
tree of 1,286 cells, and sign-off reads 0.453 ns of skew across the
registers at the slow corner, of which the useful skew is part. The seven
SRAMs are clocked at least 1.428 ns (slow) and 0.618 ns (fast) ahead of the
registers (release 1.3, record run 8-14). The table below holds figures of
``dbf8`` 1.0 that were not measured again for 1.1 to 1.3. The hand-off
models agree with flat timing within 0.030 ns at three corners, and no hold
check against them is optimistic.

=============================================  ==========================
figure (dbf8 1.0)                              value
=============================================  ==========================
workload power, typical, SRAMs included        40.023 mW
of it in the clock network                     5.889 mW
standard cells under load, slow / typ / fast   52.329 / 62.904 / 76.749 mW
standard cells idle, slow / typ / fast         3.032 / 3.681 / 4.394 mW
idle-to-load ratio, slow / typ / fast          5.79% / 5.85% / 5.73%
energy of the workload run                     13,918 nJ in 347.8 us
=============================================  ==========================

Release 1.3 of ``dbf8`` is signed off (README). The stricter antenna deck
passes, with its worst gate at 181.7 and 47 gates from 150. Setup at the
slow corner is +0.528 ns against +0.5 ns, the smallest margin of either
block, and hold at the fast corner and in scan shift +0.077 ns. The limits of
what was checked for ``dbf`` hold for ``dbf8`` too.
