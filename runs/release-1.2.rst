Release 1.2: the clock tree built to a plan
===========================================

Release 1.2 is the block of release 1.1 with a clock tree that the flow builds
itself: ungated registers in local groups, a subtree of at most eight loads a
net below every clock gate and group, a top tree of halves at equal depth, and
the groups balanced on the timer at the tree step and again on the routed
database (specification, Clock tree). The RTL, synthesis, placement up to the
tree step, the outline, the pins and the abstract are those of 1.1.

The figures below come from the record run: ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit ec85030, which ended
``SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` with every own check passing and wrote runs/signoff.csv.
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit 4eca3e5,
which carries that record, rebuilt the block from RTL with an identical
netlist (``eco.v`` equal byte for byte) and ended ``SIGNOFF PASS dbf: 30
passed; not applicable: frozen, rebuilt, levels, faults`` with the recorded
figures met and every own check passing, at the same figures (61 minutes at
eight threads). The power and clock tree figures are from ``make
power-report`` and ``make clock-tree-report`` on the record run's database
with its hand-off parasitics, and those of releases 1.0.1 and 1.1 from their
run records (release-1.1.rst, clock-tree-1.1.rst).

Cause
-----

Release 1.1 took its power back by buffer size alone and kept the structure
of the tree builder's tree: a separate H-tree below every clock gate and one
across the die for the ungated registers, a buffer every 100 um, 1,431
buffers and 126 dummy loads, 11 to 17 levels. Its skew across registers was
1.55 ns at the slow corner, which cost setup (+0.235 ns) and hold (+0.019 ns
at the fast corner, 540 hold cells), and late port registers had to be hung
from earlier nets one by one, which left two buffers driving nothing. The run
record of the 1.1 clock tree (run K1) gives those figures gate by gate.

Changes and what each gained
----------------------------

=============================================  ========================  ======================================
change                                         judged at                 gain there
=============================================  ========================  ======================================
ungated registers in groups, groups balanced   tree step (trial D1)      group means 2.33 to 3.52 ns become
on the timer, the tree builder's delay                                   2.79 to 3.46 ns
buffers taken out
own top tree of halves, balanced to the 80th   tree step (D3, D4)        skew 0.884 to 0.290 ns (D4)
percentile
own subtrees, leaves of eight within 100 um,   tree step (D8)            clock network 9.977 to 8.852 mW,
tree builder not run                                                     skew 0.210 ns
clock wires estimated at 0.44 ohm/um           routed trial (run 12)     skew 0.236 ns at the tree step,
                                                                         0.721 ns routed before the ECO
                                                                         stage (1.1: 0.884 and 1.549 ns)
leaves clustered from the farthest register    tree step (D9)            7.403 mW, 767 subtree buffers
inward                                                                   against 1,030
sg13g2_buf_2 leaves                            tree step (D11)           6.638 mW, worst clock pin 105 ps
groups balanced again in the ECO stage         routed trial, ECO stage   group means 2.704 to 3.408 ns become
                                                                         2.824 to 2.981 ns; port registers
                                                                         -0.090 to +0.099 ns of the mean
hold repaired to 0.08 ns in the ECO stage      record run                hold at fast +0.019 to +0.056 ns
buffers driving only antenna diodes removed    first record build        one such buffer in the top tree
                                                                         (run 13), none in the record run
=============================================  ========================  ======================================

The trials are in clock-tree-trials.rst. Release 1.1's tree step reads
9.464 mW for the clock network and 0.884 ns of skew on the same estimate.

Before and after
----------------

Sign-off, whole workload run at the typical corner, SRAMs included:

==========================  ======  ======  ======
figure                      1.0.1   1.1     1.2
==========================  ======  ======  ======
``power_mw``                52.442  40.644  38.110
``clock_power_mw``          19.678  7.871   5.603
``sequential_power_mw``     15.352  15.288  15.187
``combinational_power_mw``  11.895  11.968  11.804
``macro_power_mw``          5.517   5.517   5.518
``leakage_power_mw``        0.0098  0.0083  0.0079
``workload_energy_nj``      24,697  19,141  17,947
==========================  ======  ======  ======

Standard cells in the load and idle windows at three corners, from the
idle-ratio check of each release (ideal clock, as the check is recorded), mW:

======  ==========  ========  ========  ==========  ========  ========  ===========  =========  =========
corner  load 1.0.1  load 1.1  load 1.2  idle 1.0.1  idle 1.1  idle 1.2  ratio 1.0.1  ratio 1.1  ratio 1.2
======  ==========  ========  ========  ==========  ========  ========  ===========  =========  =========
slow    48.007      36.698    34.271    5.807       3.234     2.873     12.10%       8.81%      8.38%
typ     58.650      44.334    41.337    7.156       3.911     3.500     12.20%       8.82%      8.47%
fast    72.170      54.164    50.484    8.724       4.645     4.185     12.09%       8.58%      8.29%
======  ==========  ========  ========  ==========  ========  ========  ===========  =========  =========

Clock network in the load window with the clock propagated (``make
power-report`` with each release's hand-off parasitics), mW:

=======  ======  ======  =====
corner   1.0.1   1.1     1.2
=======  ======  ======  =====
slow     18.737  7.571   5.342
typical  23.672  9.362   6.575
fast     29.836  11.477  7.990
=======  ======  ======  =====

Timing and clock, sign-off, and the clock tree report on each release's
database with its extracted parasitics:

========================================  ========================  ========================  ========================
figure                                    1.0.1                     1.1                       1.2
========================================  ========================  ========================  ========================
setup slack, slow / typical / fast (ns)   +0.737 / +1.884 / +2.434  +0.235 / +1.883 / +2.452  +0.798 / +2.124 / +2.606
hold slack, slow / typical / fast (ns)    +0.259 / +0.159 / +0.086  +0.024 / +0.044 / +0.019  +0.220 / +0.106 / +0.056
scan shift, setup / hold (ns)             +26.29 / +0.086           +26.89 / +0.019           +27.35 / +0.056
skew across registers, slow / fast (ns)   0.729 / not reported      1.549 / 0.590             0.314 / 0.108
mean insertion delay, slow / fast (ns)    2.493 / 1.063             2.686 / 1.065             2.812 / 1.144
worst clock pin slew, typical (ps)        56.6                      129.1                     105.9
port register skew (ns, limit 0.5)        0.322                     0.307                     0.135
least macro clock lead, slow / fast (ns)  1.017 / 0.496             1.040 / 0.437             1.403 / 0.612
static IR drop                            0.12%                     0.07%                     0.11%
========================================  ========================  ========================  ========================

Clock tree and cells (``make clock-tree-report``; tree buffers are those
of the report's tree column, without the macro chains and the delay buffers
of the macro lead):

=================================  ===================  ===================  ==================
figure                             1.0.1                1.1                  1.2
=================================  ===================  ===================  ==================
tree buffers                       1,419 sg13g2_buf_16  1,375 sg13g2_buf_4,  759 sg13g2_buf_2,
                                                        56 sg13g2_buf_8      62 sg13g2_buf_4,
                                                                             154 sg13g2_buf_8
dummy loads                        not reported         126                  none
clock network cells                1,669                1,678                1,103
levels from ``clk`` to a register  15 to 19             11 to 17             16 to 21
clock wire, routed                 149.3 mm             148.5 mm             124.1 mm
clock net capacitance, typical     57.27 pF             38.30 pF             32.58 pF
hold cells                         270                  540                  182
placed cells                       38,483               38,804               37,781
standard-cell area, utilization    594,615 um2, 58.4%   556,547 um2, 56.4%   538,904 um2, 55.5%
=================================  ===================  ===================  ==================

Levels count the clock cells from ``clk``, the seven delay buffers of the
macro lead included in 1.2 (none were needed in 1.1).

Layout
------

.. image:: release-1.1-clock-gates.png
   :width: 600

.. image:: release-1.2-clock.png
   :width: 600

Release 1.1 above (the clean rebuild of run K1) and 1.2 below (the record
run), with the clock network in orange (tree buffers, padding stages, macro
clock chains and delay buffers, enlarged) and the 85 clock gates in green.
The dense patch in the north-west is the leaves of the configuration
entries, which are clocked only when a configuration packet arrives. The
pictures are ``scripts/layout_image.py`` on each database's DEF, with
``--mark slgcp`` and ``--highlight`` on the names of the clock cells.

Report lines
------------

.. code-block:: text

   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: check_floorplan: all passed
   stall_phases.sh: PASS stall phases: lanes 8 (192 trials of 1, 2 and 300 cycles, 53248 reads in order), lanes 4 (384 trials of 1, 2 and 300 cycles, 180224 reads in order)
   xcheck.sh: PASS xcheck: no unknown on s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser in 3000 cycles, 293 beats out (case workload)
   scan_shift.py: PASS scan shift: 8 chains of 430/430/429/430/429/430/429/430 flops, pattern out after exactly each length (build/dbf/eco.v)
   scan_hold.sh: PASS scan hold: 182 hold cells, 90 on scan branches only, none on a net that also feeds functional inputs
   clock_lead.sh: PASS clock lead: least lead 1.403 ns slow, 0.612 ns fast (at least 0.8 and 0.4), 7 macros
   clock_loads.sh: PASS clock loads: 1103 clock cells, each drives at least one load
   handoff_check.sh: PASS handoff check: worst difference 0.050 ns (slow s_axis_tvalid setup), limit 0.150 ns, 0 optimistic hold checks
   antenna_strict.sh: PASS antenna strict: 39 gates above 150, worst 190.6, none at or above 200 (8.8 min)
   power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 8.47% (typ corner), limit 15% at each corner (build/dbf/eco.odb, extracted parasitics)

From the ECO stage's log:

.. code-block:: text

   routed database
     setup at slow: WNS 0.6772 ns, TNS 0.0000 ns; hold at fast: WNS -0.0777 ns, at slow -0.0276 ns
   clock groups routed: 100, means from 2.779 to 3.491 ns, median 2.970 ns at slow
   clock groups after balance pass 0: 100, means from 2.653 to 3.341 ns, median 2.972 ns at slow
   clock groups after balance pass 1: 100, means from 2.567 to 3.065 ns, median 2.960 ns at slow
   clock groups after balance pass 2: 100, means from 2.869 to 3.049 ns, median 2.960 ns at slow
   clock groups after balance pass 3: 100, means from 2.890 to 3.049 ns, median 2.961 ns at slow
   port registers before: 108, from -0.114 to +0.082 ns of the mean 2.952 ns at slow
   after slew and capacitance repair
     setup at slow: WNS 0.7946 ns, TNS 0.0000 ns; hold at fast: WNS 0.0082 ns, at slow 0.1112 ns
   after clock slew repair
     setup at slow: WNS 0.7946 ns, TNS 0.0000 ns; hold at fast: WNS 0.0082 ns, at slow 0.1112 ns
   after hold repair
     setup at slow: WNS 0.7946 ns, TNS 0.0000 ns; hold at fast: WNS 0.0801 ns, at slow 0.2735 ns
   after legalization
     setup at slow: WNS 0.7946 ns, TNS 0.0000 ns; hold at fast: WNS 0.0801 ns, at slow 0.2735 ns
   instances added, fill aside: sg13g2_buf_2 46 sg13g2_antennanp 5 sg13g2_dlygate4sd1_1 7 sg13g2_buf_4 1
   port registers routed ECO, extracted: 108, from -0.134 to +0.145 ns of the mean 2.949 ns at slow
   routed ECO, extracted
     setup at slow: WNS 0.7984 ns, TNS 0.0000 ns; hold at fast: WNS 0.0518 ns, at slow 0.2085 ns

Clock load check
----------------

``scripts/own/clock_loads.sh`` walks the clock network from ``clk`` and fails
on any cell whose output drives no cell that has an output of its own or a
port. It failed on the rebuilt release 1.1 database and on that of run 13, and
passed on the record run:

.. code-block:: text

   release 1.1 (eco.odb of the clean rebuild of run K1):
   no load  clkbuf_5_4_0_clk_regs (sg13g2_buf_4 at 118.56, 684.18 um): X drives clknet_5_4_0_clk_regs with no load
   no load  clkbuf_3_0_0_calibrate/clk_m2_part3 (sg13g2_buf_4 at 1012.32, 767.34 um): X drives clknet_3_0_0_calibrate/clk_m2_part3 with no load
   FAIL clock loads: 2 of 1552 clock cells drive no load: clkbuf_3_0_0_calibrate/clk_m2_part3, clkbuf_5_4_0_clk_regs
   run 13 (eco.odb of commit f392ae6):
   no load  dbf_top_clock_5_6_buffer (sg13g2_buf_4 at 133.44, 657.72 um): X drives dbf_top_clock_5_6 with no load
   FAIL clock loads: 1 of 1105 clock cells drive no load: dbf_top_clock_5_6_buffer
   record run:
   PASS clock loads: 1103 clock cells, each drives at least one load

What stands
-----------

- Hold at the fast corner, and in scan shift, is +0.056 ns, the smallest
  margin of the release and close to the 0.05 ns that it set out to keep.
  The ECO stage repairs to 0.08 ns on its own reading of the extracted
  parasitics.
- The plan expected about 300 hold cells; the record run has 182,
  because the skew came out at 0.314 ns against the 0.73 ns of 1.0.1.
- The ECO stage's group balance gives the nets that it edits a placement
  estimate until sign-off extracts them. It was tried once on a routed
  database (run 12) before the record runs.
- The first record build (run 13, commit f392ae6) ended ``SIGNOFF PASS`` with
  every own check passing, but one top tree buffer
  (``dbf_top_clock_5_6_buffer``) drove only an antenna diode once the ECO
  balance had hung its gates from earlier nets, and the own check counted the
  diode as a load. The check no longer counts a cell without an output, and
  fails on that database; the flow removes such a buffer. Destroying the
  diode with it crashed the global router's antenna repair in the ECO stage
  of the second build (run 14, commit e664af0), so the diode now moves to
  the net above.
- Of the trials, only D9 was routed, D7 has no reports and D1 no power
  report (clock-tree-trials.rst).
- Limits carried over from release 1.1 stand: two equivalent mutants, 52 of
  12,123 equivalence points by random simulation, models for the sg13g2_buf_4
  edge at ``clk``, the SRAM Liberty run-time copy, cells at -40 C with SRAMs
  at -55 C, and the stricter deck naming SRAM pins by position.
