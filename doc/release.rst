Release notes
=============

Release 1.6 of dbf and 1.3 of dbf8
----------------------------------

Both blocks carry one fix of the RTL and are laid out anew. ``dbf`` 1.6 and
``dbf8`` 1.3 are built from commit 3fac6cc, on whose clean checkout ``make
signoff SIGNOFF_ARGS=--record`` and ``make DESIGN=dbf8 signoff
SIGNOFF_ARGS=--record`` wrote the records (runs/signoff.csv) of record runs
34 and 8-14. Both ended ``SIGNOFF PASS`` (29 passed each) with every own
check passing. ``make signoff SIGNOFF_ARGS=--release`` on a clone built from
RTL at 3fac6cc and checked out at 0edec79, the commit of the records
(release run R10), rebuilt ``dbf`` with ``eco.v`` equal byte for byte to its
record and ended ``SIGNOFF PASS dbf: 30 passed``, with every own check
passing. Release run R8g did the same for ``dbf8`` and ended ``SIGNOFF PASS
dbf8: 30 passed``. runs/release-1.6.rst is the run record.

What changed
~~~~~~~~~~~~

- Reset: both resets come from one synchronizer in ``dbf_reset_sync``. The
  first flop of the port reset is the only flop that ``rst_n`` reaches, and
  it takes the rise of ``rst_n`` only once the internal reset is asserted;
  the release of the port reset clears the internal reset (specification,
  Reset). In 1.5 two synchronizers took ``rst_n`` on their own, so a low
  pulse that no clock edge sampled closed the ports and left the logic
  behind them running, and a rise inside their sampling window could release
  the port and the input stage at different edges.
- Tests: the own check ``scripts/own/reset_align.sh``, in CI and in ``make
  signoff`` for both blocks.
- Sign-off configuration: the reset crossing names the internal reset as the
  enable of the synchronizer's first stage (``gated_by``).

What did not change
~~~~~~~~~~~~~~~~~~~

The flow, the bench and its locked cases, the constraints, the outlines, the
floorplans, the power grids and the pins. A reset that holds ``rst_n`` low
at two or more rising edges is released at the same edge as in 1.5, so
``s_axis_tready`` still first rises at the third edge after ``rst_n`` rises.
``make handoff`` found the abstract of ``dbf`` equal to that of release
1.0.1.

Figures
~~~~~~~

The figures of both records stand in the README and in
runs/release-1.6.rst. ``dbf`` 1.6 meets every target of 1.5.

Release 1.5 of dbf and 1.2 of dbf8
----------------------------------

Both blocks carry one fix of the RTL and are laid out anew. ``dbf`` 1.5 is
built from the commit that carries its record (runs/signoff.csv), which
``make signoff SIGNOFF_ARGS=--record`` wrote on a clean checkout of commit
7237b65 (run 33). ``dbf8`` 1.2 is built from the same commit; its record
``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record`` wrote on a clean checkout
of commit 20ba9a9 (run 8-13), and the one later change to what its build
reads, a step of the ECO script for ``dbf`` alone, leaves its ``eco.v`` as
it was. Both ended ``SIGNOFF PASS`` (29 passed each) with every own check
passing. ``make signoff SIGNOFF_ARGS=--release`` on a clone built from RTL at
7237b65 and fast-forwarded to the commit of the records (release run R9)
rebuilt ``dbf`` with ``eco.v`` equal byte for byte to its record and ended
``SIGNOFF PASS dbf: 30 passed``, with every own check passing; ``dbf8`` 1.2
had no release run. runs/release-1.5.rst is the run record.

What changed
~~~~~~~~~~~~

- Reset: a fall of ``rst_n`` clears the four stream port flops at once, and
  every other register takes the clocked reset on the second rising edge of
  ``clk``. No logic reads the port flops, so no register that feeds an SRAM
  pin changes between clock edges (specification, Reset). 1.4 cleared the
  registers in front of the steering write registers at once, so a reset
  during a steering packet could write an entry outside its beat.
- Tests: the own check ``scripts/own/steering_reset.sh``, a timing
  simulation of the routed netlist, in ``make signoff`` for both blocks; the
  unit benches of the stall and the reset pins check a steering macro's
  A_REN against A_MEN and the output clock gate in reset.
- Flow: the clock lead's pad buffers are ``sg13g2_buf_1``; the hold passes
  of ``dbf`` repair functional setup below 0.8 ns; the ECO stage of ``dbf``
  moves a tie load that legalization left beyond the tie reach.

What did not change
~~~~~~~~~~~~~~~~~~~

The bench and its locked cases, the constraints, the outlines, the
floorplans, the power grids and the pins. ``make handoff`` found the
abstract of ``dbf`` equal to that of release 1.0.1.

Figures
~~~~~~~

The figures of both records stand in runs/release-1.5.rst. ``dbf`` 1.5
meets every target of 1.4 and the clock
network target of 1.3 that 1.4 missed (6.624 mW against 6.8 mW).

Release 1.4 of dbf and 1.1 of dbf8
----------------------------------

Both blocks carry two fixes of the RTL and are laid out anew. ``dbf`` 1.4 is
built from commit 009b68a, whose flow is that of commit 9ba7b96 and whose
record (runs/signoff.csv) ``make signoff SIGNOFF_ARGS=--record`` wrote on a
clean checkout of 9ba7b96 (run 30). ``dbf8`` 1.1 is built from the same
commit, whose ``dbf8`` record ``make DESIGN=dbf8 signoff
SIGNOFF_ARGS=--record`` wrote on a clean checkout of commit 1c94dc1 (run
8-10); the commits between change nothing that the ``dbf8`` build reads but
the ECO step that fixes spare cells, of which ``dbf8`` has none.
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of 009b68a
(release run R7) and ``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release``
(release run R8f, in a clone built at 9ba7b96 and fast-forwarded to 009b68a)
rebuilt both blocks with ``eco.v`` equal byte for byte to their records and
ended ``SIGNOFF PASS`` (30 passed each), with every own check passing.
runs/release-1.4.rst is the run record.

What changed
~~~~~~~~~~~~

- Output rounding: a component whose shifted value is below -32768 leaves as
  -32768 even where the rounding bit carries its low 16 bits from 0x7fff
  (specification, Output). 1.3 gave +32767 there.
- Reset: ``dbf_reset_sync`` also gives a clocked reset, asserted on the
  second rising edge after ``rst_n`` falls and released with the internal
  reset. The steering macros' write and read enables and the three
  registers of the stall take it, so A_MEN, A_WEN and A_REN change only just
  after a rising edge of ``clk`` (specification, Reset). Two flops more, and
  the scan stitching keeps both synchronizers' stages together.
- Tests: the extra case ``output_rounding`` and the own check
  ``scripts/own/reset_pins.sh``, in CI and in ``make signoff``.
- Flow of ``dbf``: the spare cover drops clusters that the others make
  redundant (58 clusters, 2.42%), the useful skew keeps every register within
  0.68 ns of the earliest and may delay an SRAM by two stages, and the ECO
  stage fixes every spare cell again.
- Flow of ``dbf8``: the useful skew of ``dbf`` (three stages for a group, one
  for an SRAM), which raised setup at the slow corner from +0.462 to
  +0.754 ns.
- Own check ``scan_hold.sh``: an antenna diode is no input.

What did not change
~~~~~~~~~~~~~~~~~~~

The bench and its locked cases, the constraints, the outlines, the
floorplans, the power grids and the pins. ``make handoff`` found the
abstract of ``dbf`` equal to that of release 1.0.1.

Figures
~~~~~~~

The figures of both records stand in the README and in
runs/release-1.4.rst. ``dbf`` 1.4 misses one target of 1.3: the clock network
under load draws 6.852 mW at the typical corner against 6.8 mW.

Release 1.3
-----------

Release 1.3 of ``dbf`` makes the base layers ready for later fixes in metal
alone, and is signed off. It is built from commit 54e88fc, whose flow is
that of commit 40df838 and whose record (runs/signoff.csv) ``make signoff
SIGNOFF_ARGS=--record`` wrote on a clean checkout of 40df838 (run 24), ending
``SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` with every own check passing. ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of 54e88fc (release run R6)
rebuilt the block from RTL with ``eco.v`` equal byte for byte to the record
run's and ended ``SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with every own check passing. An earlier
record of 1.3 (commit 3397213, flow 5a441c3, without the useful skew) and its
release run R5 had ended ``SIGNOFF FAIL`` on setup alone (+0.696 ns against
+0.75 ns). runs/release-1.3.rst is the run record.

What changed
~~~~~~~~~~~~

- Ties shared: after global placement the constant inputs of each class (the
  standard cells, and each macro) share tie cells, at most 32 loads within
  75 um of their tie, which is fixed on a free site (specification, Constant
  pins). 302 ties in place of 3,857.
- Spare cells: 57 clusters of 15 cells, fixed after global placement, every
  point of the standard-cell area within 200 um of a cluster, inputs on the
  shared ties, the spare flops on the scan chains and on clock leaves
  (specification, Spare cells).
- Hold passes: up to three passes after the ECO stage repair hold to
  0.095 ns on the extracted layout where it is below 0.085 ns (specification,
  Hold repair).
- Useful skew: after its group balance, the ECO stage clocks a clock group
  (up to three sg13g2_buf_2 stages) or an SRAM (one stage) later where its
  paths in have less setup slack than its paths out, on sign-off's
  parasitics (specification, Useful skew). Setup at the slow corner rose
  from +0.696 to +0.791 ns.
- ``make tie-report`` gives every tie's fanout, farthest load and classes
  and fails on a net beyond the bounds; the own check ``spare_cells.sh``
  holds the spare cells to the specification; ``make spare-map`` and ``make
  handoff`` write the spare map ``dbf_spares.csv``.
- Sign-off holds the targets of 1.3 as goals: workload power at most
  38.5 mW, setup at least +0.75 ns and hold at least +0.08 ns.

These settings are in flow/dbf.mk, which ``dbf8`` does not read, the
tree step acts on spare flops only, and the ECO stage runs the useful skew
only where ``DBF_GROUP_SKEW_STAGES`` is set, so the flow of ``dbf8`` is
unchanged: ``make DESIGN=dbf8 eco`` on a clean checkout of commit 40df838
(run 8-8) rebuilt ``eco.v`` equal byte for byte to that of the ``dbf8`` 1.0
release run R8e.

What did not change
~~~~~~~~~~~~~~~~~~~

The RTL (frozen at commit 78a20e7), the bench and its cases, the
constraints, the outline, the floorplan, the power grid, the pins and the
abstract, which ``make handoff`` found equal to that of release 1.0.1.

Figures
~~~~~~~

===================================  =====================================  ====================================
figure                               record run                             release 1.2
===================================  =====================================  ====================================
tie cells                            302, 2,192 um2                         3,857, 27,993 um2
spare cells                          855 in 57 clusters, 12,204 um2, 2.37%  none
workload power, sign-off             38.363 mW                              38.110 mW
clock network, load window, typical  6.674 mW                               6.575 mW
skew across registers, slow          0.500 ns                               0.314 ns
setup slack, slow / typical / fast   +0.791 / +2.088 / +2.581 ns            +0.798 / +2.124 / +2.606 ns
hold slack, slow / typical / fast    +0.251 / +0.149 / +0.091 ns            +0.220 / +0.106 / +0.056 ns
scan shift hold                      +0.091 ns                              +0.056 ns
hold cells                           291 (251 of hold repair)               189 (182 of hold repair)
standard-cell area                   515,148 um2 without spares, 527,352    538,904 um2
utilization, floorplan and routed    53.3%, 54.9%                           53.3%, 55.5%
antenna, stricter deck               no gate from 200, worst 197.5          no gate from 200, worst 190.6
hand-off models against flat timing  worst 0.038 ns, none optimistic        worst 0.050 ns, none optimistic
idle-to-load ratio, own check        at most 8.64% (typical)                8.38% / 8.47% / 8.29%
===================================  =====================================  ====================================

dbf8 1.0
--------

``dbf8`` 1.0 is the first release of the eight-lane build. It holds the RTL
of ``dbf`` (frozen at commit 78a20e7) with ``LANES`` = 8 behind a top module
``dbf8`` that has exactly the ports of ``dbf``, so that its views are named
``dbf8`` and can stand beside those of ``dbf`` in one SoC. A cell takes 64
cycles, and a 256 x 64 frame 7.9 ms.

It is built from commit 0be963d. ``make DESIGN=dbf8 signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 408afbd ended
``SIGNOFF PASS dbf8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with every own check passing, and wrote the record that
commit 0be963d carries. ``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release``
on a clean checkout of 0be963d (release run R8e) rebuilt the block and ended
``SIGNOFF PASS dbf8: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the 21 recorded figures met and every own check passing.
An earlier release run of the same commit (R8d) ended with the same verdict
and ``eco.v`` equal byte for byte to that of the record run; the machine
stopped during its own checks. runs/dbf8-1.0.rst is the run record.

The release waited for a correction of the locked limits, whose aspect-ratio
goal named two figures (``width_um``, ``height_um``) that sign-off does not
measure. With ``die_width_um / die_height_um`` (commit 7db0b14) the goal reads
1.500 against 1.45 to 1.55. A release run of 7db0b14 then failed only on the
record, which had no row for the goal's figure, and the record was written
again. Earlier runs also left one gate at a ratio of 200.2 in the stricter
antenna deck, and the ECO stage now gives such gates a diode.

How it differs from dbf
~~~~~~~~~~~~~~~~~~~~~~~

- Eight beam lanes. Lanes 0 to 3 read only COEF0 and lanes 4 to 7 only
  COEF1.
- Outline 1,872 x 1,248 um (2,336,256 um2) against 1,720.74 x 1,147.16 um,
  fixed in the flow settings of ``dbf8`` (``flow/dbf8.mk``).
- Floorplan: the macros and pin edges of ``dbf``, pair channels of 90 um
  rather than 80 um, and placement regions during global placement that hold
  each lane group with its macro's read registers under that macro and the
  calibration multiply between the CORDIC and the lane groups (specification,
  Floorplan, Eight lanes).
- Every port's buffer is placed at its pin after global placement.
- A register or clock group is hung from an earlier clock net only within
  400 um, at the tree step and in the ECO stage.
- The ECO stage puts an antenna diode at every standard-cell input whose
  ratio, read from check_antennas as the stricter deck reads it, reaches 175
  (20 inputs).
- Sign-off configuration ``signoff/dbf8.toml`` with its own locked limits
  and the margins of ``dbf`` 1.2 as goals: setup at least +0.5 ns at the slow
  corner and hold at least +0.05 ns at every corner and in scan shift.

The clock tree scripts, the ECO stage, the constraints, the power grid and the
pins are those of ``dbf`` 1.2. ``dbf`` itself is unchanged: a build of
``dbf`` from a clean checkout of commit 5ddc1e7 gave ``eco.v`` and
``final.v`` equal byte for byte to those of the release 1.2 run. The later
commits change the flow of ``dbf`` only behind settings (``DBF_HANG_FARTHEST``,
``DBF_GATE_DIODE_RATIO``) that ``dbf`` does not make; the ECO stage of commit
a496948, run again on that build's routed database, gave the same ``eco.v``,
DEF and SPEF.

Figures
~~~~~~~

Figures of the release run (commit 0be963d), beside ``dbf`` release 1.2.
The own reports were read on the database of record run 8-6 (commit
58e5753), which the record and release runs rebuilt identically:

===================================  ====================================  ===============================
figure                               dbf8 1.0                              dbf 1.2
===================================  ====================================  ===============================
cycles a cell, frame of 256 x 64     64, 7.9 ms                            128, 15.8 ms
outline                              1,872 x 1,248 um                      1,720.74 x 1,147.16 um
workload power, sign-off             40.023 mW                             38.110 mW
workload energy                      13,918 nJ                             17,947 nJ
clock network, load window, typical  8.905 mW                              6.575 mW
skew across registers, slow          0.346 ns                              0.314 ns
setup slack, slow / typical / fast   +0.513 / +2.096 / +2.584 ns           +0.798 / +2.124 / +2.606 ns
hold slack, slow / typical / fast    +0.266 / +0.140 / +0.068 ns           +0.220 / +0.106 / +0.056 ns
scan shift hold                      +0.068 ns                             +0.056 ns
port register skew, clock pin slew   0.149 ns, 108.5 ps at typical         0.135 ns, 105.9 ps
macro clock lead, slow and fast      1.524 ns, 0.658 ns                    1.403 ns, 0.612 ns
static IR drop                       0.11%                                 0.11%
idle-to-load ratio                   5.79% / 5.85% / 5.73%                 8.38% / 8.47% / 8.29%
placed cells, standard-cell area     52,752, 737,523 um2                   37,781, 538,904 um2
utilization, start and routed        53.3%, 55.5%                          53.3%, 55.5%
stricter antenna deck, worst gate    173.9                                 190.6
===================================  ====================================  ===============================

runs/dbf8-1.0.rst is the run record.

Release 1.2
-----------

Release 1.2 of `dbf` is built from commit ec85030, and its records and
documents follow in the commits after it. It is a drop-in replacement for
release 1.1 whose clock tree is built to a plan, with the skew and the timing
margins that the smaller tree of 1.1 had given up. The RTL, the netlist's
function, the outline, the pins and the LEF abstract are those of 1.0.1 and
1.1. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
ec85030 ended ``SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` with every own check passing, and wrote
runs/signoff.csv. ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of commit 4eca3e5, which carries that record, rebuilt the block from RTL with
an identical netlist (``eco.v`` equal byte for byte) and ended ``SIGNOFF PASS
dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults`` with the
recorded figures met and every own check passing, at the same figures (61
minutes at eight threads). runs/release-1.2.rst is the run record.

What changed
~~~~~~~~~~~~

- The tree step builds the clock tree itself and no longer runs the tool's
  tree builder: ungated registers in 15 groups, a subtree of at most eight
  loads a net below every gate and group, with sg13g2_buf_2 leaves, and a
  top tree of halves at the same depth to every gate and group
  (specification, Clock tree).
- The groups are balanced on the timer at the tree step and again in the ECO
  stage on the extracted parasitics, by padding stages or by hanging a
  group's root from an earlier net. No register is hung on its own.
- Clock wires are estimated at the extraction's 0.44 ohm/um, where the
  platform's figure (2.5 ohm/um) made long branches look slow at the tree
  step.
- The ECO stage repairs hold to 0.08 ns at every corner, and a clock buffer
  left without loads is removed. The own check ``clock_loads.sh`` fails on
  any clock cell that drives nothing.
- The clock tree report gives every gate's registers, their box and centre,
  the subtree's buffers, levels and wire and its insertion delay, and the
  same for the ungated and port registers, the macro chains and the top tree.
- Sign-off holds the power, setup and hold targets as goals.

What did not change
~~~~~~~~~~~~~~~~~~~

The RTL (frozen at commit 78a20e7), the bench and its cases, the
constraints, the floorplan, the power grid, the pins, the macro clock chains
and the abstract, which ``make handoff`` found equal to that of release
1.0.1. Placement up to the clock tree is that of 1.1 (the same database).
Every clock gate of the RTL is kept.

Figures
~~~~~~~

===================================  ====================================  ===============================
figure                               release run                           release 1.1
===================================  ====================================  ===============================
workload power, sign-off             38.110 mW                             40.644 mW
clock network, load window, typical  6.575 mW                              9.362 mW
skew across registers, slow          0.314 ns                              1.549 ns
setup slack, slow / typical / fast   +0.798 / +2.124 / +2.606 ns           +0.235 / +1.883 / +2.452 ns
hold slack, slow / typical / fast    +0.220 / +0.106 / +0.056 ns           +0.024 / +0.044 / +0.019 ns
scan shift hold                      +0.056 ns                             +0.019 ns
port register skew, clock pin slew   0.135 ns, 105.9 ps at typical         0.307 ns, 129 ps
macro clock lead, slow and fast      1.403 ns, 0.612 ns                    1.040 ns, 0.437 ns
clock cells without loads            none                                  two buffers
static IR drop                       0.11%                                 0.07%
idle-to-load ratio                   8.38% / 8.47% / 8.29%                 8.81% / 8.82% / 8.58%
cells                                31,011 synthesized, 37,781 placed     31,011, 38,804
clock network cells                  1,103                                 1,678
hold cells, repair and ECO           189 (182 and 7)                       540 (repair)
outline, utilization                 1,720.74 x 1,147.16 um, 55.5% routed  the same, 56.4%
DRC, LVS                             0 markers, clean                      the same
antenna, stricter deck               no gate from 200, worst 190.6         no gate from 200, worst 190.6
hand-off models against flat timing  worst 0.050 ns, none optimistic       worst 0.043 ns, none optimistic
===================================  ====================================  ===============================

The idle ratios are at the slow, typical and fast corners.

Rebuilding
~~~~~~~~~~

Each release is rebuilt from a clean checkout of its commit with ``make
signoff SIGNOFF_ARGS=--release``, which compares its figures with the
runs/signoff.csv of that commit:

==========  ========  ==================================================================
release     commit    record in that commit
==========  ========  ==================================================================
dbf 1.0     1475740   ``make signoff SIGNOFF_ARGS=--record`` of 97c1e06
dbf 1.0.1   5bf57a3   ``make signoff SIGNOFF_ARGS=--record`` of 400dee8
dbf 1.1     ce0caa2   ``make signoff SIGNOFF_ARGS=--record`` of 0bf08c7
dbf 1.2     4eca3e5   ``make signoff SIGNOFF_ARGS=--record`` of ec85030
dbf 1.3     54e88fc   ``make signoff SIGNOFF_ARGS=--record`` of 40df838
dbf8 1.0    0be963d   ``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record`` of 408afbd
==========  ========  ==================================================================

A ``dbf8`` release is rebuilt with ``make DESIGN=dbf8 signoff
SIGNOFF_ARGS=--release``.

Release 1.1
-----------

Release 1.1 of `dbf` is built from commit 0bf08c7, and its records and
documents follow in the commits after it. It is a drop-in replacement for
release 1.0.1 that takes back power, most of it in the clock tree. The RTL,
the netlist's function, the outline, the pins and the LEF abstract are those
of 1.0.1. ``make signoff SIGNOFF_ARGS=--record`` on the build of commit
0bf08c7 ended ``SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` with every own check passing, and wrote
runs/signoff.csv. ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of commit ce0caa2, which carries that record, rebuilt the block from RTL with
an identical netlist and ended ``SIGNOFF PASS dbf: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` with every own check passing (65 minutes at
eight threads). runs/release-1.1.rst is the run record.

What changed
~~~~~~~~~~~~

- The clock tree is built of sg13g2_buf_4. The tree builder had chosen
  sg13g2_buf_16 for all 1,419 tree buffers, which took 39% of the
  standard-cell power under load (specification, Power).
- A register on a port path that the tree reaches late is hung from an
  earlier net of its own branch, at the tree step and again in the ECO stage,
  so that the port budgets keep their 0.5 ns bound (specification, Clock
  tree).
- The ECO stage repairs hold at all three corners, and gives every scan
  input behind a hold cell that also delays functional inputs its own copy of
  the delay chain. Global routing copies such a hold cell instead of
  repairing again.
- ``make power-report`` and ``make clock-tree-report`` give the power by group
  and unit and the figures of the clock tree. The hand-off check compares the
  typical model with flat timing too, and ``make handoff`` compares the
  abstract with that of release 1.0.1 (signoff/reference/dbf_1.0.1.lef).

What did not change
~~~~~~~~~~~~~~~~~~~

The RTL (frozen at commit 78a20e7), the bench and its cases, the constraints,
the floorplan, the power grid, the pins and the abstract, which ``make
handoff`` found equal to that of release 1.0.1. Placement up to the clock tree
is that of 1.0.1.

Figures
~~~~~~~

====================================  ====================================  ==============================
figure                                release run                           release 1.0.1
====================================  ====================================  ==============================
workload power, sign-off              40.644 mW                             52.442 mW
clock network, sign-off               7.871 mW                              19.678 mW
clock network, load window, typical   9.362 mW                              23.672 mW
setup slack, slow / typical / fast    +0.235 / +1.883 / +2.452 ns           +0.737 / +1.884 / +2.434 ns
hold slack, slow / typical / fast     +0.024 / +0.044 / +0.019 ns           +0.259 / +0.159 / +0.086 ns
port register skew, clock pin slew    0.307 ns, 129 ps at typical           0.322 ns, 57 ps
macro clock lead, slow and fast       1.040 ns, 0.437 ns                    1.017 ns, 0.496 ns
static IR drop                        0.07%                                 0.12%
idle-to-load ratio                    8.81% / 8.82% / 8.58%                 12.10% / 12.20% / 12.09%
cells                                 31,011 synthesized, 38,804 placed     31,011, 38,483
tree buffers                          1,375 sg13g2_buf_4, 56 sg13g2_buf_8   1,419 sg13g2_buf_16
outline, utilization                  1,720.74 x 1,147.16 um, 56.4% routed  the same, 58.4%
DRC, LVS                              0 markers, clean                      the same
antenna, stricter deck                no gate from 200, worst 190.6         no gate from 200, worst 192.4
hand-off models against flat timing   worst 0.043 ns, none optimistic       worst 0.056 ns, none optimistic
====================================  ====================================  ==============================

The idle ratios are at the slow, typical and fast corners. Hold margins and the
fast macro clock lead are smaller than in 1.0.1, and two tree buffers drive
nothing (run record, What stands).

Release 1.0.1
-------------

Release 1.0.1 of `dbf` is built from commit 400dee8, and its records and
documents follow in the commits after it. It is the routed block of release 1.0
with antenna diodes at nine SRAM inputs, added by the ECO stage, and with
hand-off models that are never optimistic on hold. ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of commit 400dee8 rebuilt the
block from RTL and ended ``SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the release bars met and every
own check passing (63 minutes at eight threads). A second clean checkout
of 400dee8 wrote runs/signoff.csv with ``--record`` from an identical netlist,
and runs/release-1.0.1.rst is the run record. The commits after 400dee8
change documents and records only. ``make signoff SIGNOFF_ARGS=--release`` on
a clean checkout of commit 5bf57a3, which carries the record, rebuilt an
identical netlist and passed again, with the recorded figures met.

What changed
~~~~~~~~~~~~

- The ECO stage adds an sg13g2_antennanp in front of every SRAM input whose
  cumulative antenna ratio, with the SRAM's own metal between pin and gate,
  reaches 140 (specification, Antenna protection). Nine diodes went in, no
  other cell moved and seven nets were routed again. The kit's antenna deck in
  its stricter form lists no SRAM input from 150, against three above 200 in
  1.0 (worst 242.7).
- ``make signoff`` runs that stricter deck on the hand-off GDS
  (``scripts/own/antenna_strict.sh``).
- The Liberty models take the ``clk`` edge of the block's own timing, count
  the output loads once and give every hold check 10 ps of margin, so that no
  hold check is optimistic against flat timing. ``rst_n`` has no arc, and the
  hand-off SDC declares it false and derates the model's cell by the block's
  5% alone (integration notes, Views).
- The hand-off check fails on any optimistic hold and times both sides under
  an SoC derate. ``make handoff`` compares the abstract after the ECO stage
  with the one before it.

What did not change
~~~~~~~~~~~~~~~~~~~

The RTL (frozen at commit 78a20e7), the netlist's function, the outline, the
pins, the power grid and the LEF abstract, which ``make handoff`` found equal
to that of the routed database before the ECO stage. Every cell of 1.0 stands
where it stood.

Figures
~~~~~~~

=====================================  ==========================================
figure                                 release run
=====================================  ==========================================
setup slack, slow corner               +0.737 ns
hold slack, fast corner                +0.086 ns
port register skew, clock pin slew     0.322 ns, 57 ps at typical
macro clock lead, slow and fast        1.017 ns, 0.496 ns
static IR drop                         0.12%
idle-to-load ratio                     12.10% slow, 12.20% typical, 12.09% fast
cells                                  31,011 synthesized, 38,483 placed
outline, utilization                   1,720.74 x 1,147.16 um, 58.4% routed
DRC, LVS                               0 markers, clean
antenna, stricter deck                 no gate from 200, no SRAM input from 150
hand-off models against flat timing    worst 0.056 ns, no optimistic hold check
=====================================  ==========================================

Release 1.0
-----------

Release 1.0 of `dbf` is commit 1475740, the four-lane beamformer of the
specification, hardened flat on IHP SG13G2 at 133 MHz and signed off at every
target of the specification. The RTL is frozen at commit 78a20e7. The release figures come
from ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
97c1e06, which ended ``SIGNOFF PASS dbf: 29 passed`` with every own check
passing. The commits after it change documents, the recorded figures and
the reporting part of the ``make signoff`` recipe, and nothing that the build
reads. ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
1475740, which carries the recorded figures, rebuilt an identical netlist and
ended ``SIGNOFF PASS dbf: 30 passed`` with the release bars met and the same
own-check figures.

Contents
~~~~~~~~

- RTL of `dbf` (rtl/), its self-checking testbench (tb/), the bit-exact model
  and the bench vectors that it generates (model/, tests/cases/).
- Constraints of the `func` and `shift` modes (constraints/).
- The flow from synthesis to GDS, with scan, floorplan, power grid, clock tree,
  routing and the ECO stage (flow/, Makefile), and the hand-off views that
  ``make handoff`` builds: GDS, LEF, Liberty and SPEF at the slow, typical and
  fast corners, the netlist with and without supply connections, and the SDC
  of both modes at each corner.
- The sign-off configuration with the locked limits (signoff/), the own checks
  (scripts/own/), and the run records (runs/).

Figures
~~~~~~~

=====================================  ==========================================
figure                                 release run
=====================================  ==========================================
setup slack, slow corner               +0.734 ns
hold slack, fast corner                +0.087 ns
port register skew, clock pin slew     0.321 ns, 57 ps at typical
macro clock lead, slow and fast        1.016 ns, 0.496 ns
static IR drop                         0.12%
idle-to-load ratio                     12.10% slow, 12.20% typical, 12.09% fast
throughput                             128 cycles a cell, 15.8 ms a frame
cells                                  31,011 synthesized, 38,474 placed
outline, utilization                   1,720.74 x 1,147.16 um, 58.4% routed
DRC, LVS                               0 markers, clean
=====================================  ==========================================

Open items
~~~~~~~~~~

No target was open and signoff/pending was empty. Among the limits of what
was checked, a stricter form of the kit's antenna deck marked three SRAM input
gates at cumulative ratios of 202 to 243 against 200, which the kit's own deck
and sign-off passed. Release 1.0.1 clears them.

Rebuilding
----------

Each release rebuilds from a clean checkout of its commit, with the tools that
the README lists, into build/:

=======  ==========  ======================================================
release  commit      command
=======  ==========  ======================================================
1.0.1    400dee8     ``make signoff SIGNOFF_ARGS=--release``, about 63 minutes
1.0      1475740     ``make signoff SIGNOFF_ARGS=--release``, about 60 minutes
=======  ==========  ======================================================

``make signoff`` builds every stage from RTL to the ECO stage, runs sign-off,
writes the hand-off views (``make handoff``, into build/dbf/handoff/) and runs
the own checks. ``scripts/ci.sh`` runs the CI checks in about 8 minutes.
