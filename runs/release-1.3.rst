Release 1.3: a base ready for metal-only fixes
==============================================

Release 1.3 is the block of release 1.2 with its tie cells shared and spare
cells placed over the standard-cell area, so that a later functional fix can
be made in metal alone, and with hold margin brought back by passes on the
extracted layout after the ECO stage. The RTL (frozen at commit 78a20e7), the
testbench and cases, the outline, the pins and the abstract are those of
1.2. The specification gives the rules (Constant pins, Spare cells, Clock
tree, Hold repair).

The figures below come from the record run: ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 40df838 (run 24), which
ended ``SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with every own check passing. Its record
(runs/signoff.csv) is carried by commit 54e88fc, and signoff/pending holds
nothing of ``dbf``. The power and clock tree figures are ``make power-report``
and ``make clock-tree-report`` with the hand-off parasitics, the cells by kind
``scripts/report_cells.tcl``, the setup paths ``make setup-paths`` and the
ties ``make tie-report``, each on the database of trial run 23, whose
``eco.v`` the record run rebuilt byte for byte; the 1.2
figures those of a rebuild of 1.2 on this machine (run B, ``eco.v`` of the
1.2 release flow) and of runs/release-1.2.rst.

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
54e88fc (release run R6) rebuilt the block from RTL with ``eco.v`` equal
byte for byte to the record run's (SHA-256 c59cc7fa8ddc84bdad12f73d7d2a7a1115895d8c1177895f72820af13ba6c305) and ended:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of the release run passed, at the record run's figures
(run R6 took 47 minutes, the record run 57). ``.ci/run`` with an empty HOME
on a clean clone of commit 54e88fc passed 13 of 13 steps in 396 s.

Release run R5 (commit 3397213, the flow of 5a441c3 without useful skew)
had ended ``SIGNOFF FAIL dbf (not signed off): 29 passed; failed: goals`` on
setup alone (+0.696 ns against +0.75 ns), as the first version of this
record told.

Cause
-----

``make tie-report`` on the 1.2 database counted 3,857 tie cells (27,993 um2,
5.2% of the standard-cell area), each driving one pin: 2,736 ``RESET_B`` pins
of datapath scan flops and 1,120 SRAM pins. A later fix could only have used
cells placed for the logic. Hold was +0.056 ns at the fast corner and in scan
shift: the ECO stage repaired to 0.08 ns with the nets it changed on a
placement estimate, and routing them took the margin back. On the rebuild
(run B) the stage read +0.0801 ns before routing and +0.0518 ns extracted.

Changes and what each gained
----------------------------

================================================  ====================  ===========================================
change                                            judged at             gain there
================================================  ====================  ===========================================
ties shared after global placement, by class      placement (run 16),   3,857 ties become 302 (2,192 um2), largest
(standard cells, each macro), at most 32 loads    record                fanout 32, farthest load 71.8 um
within 75 um, fixed on a free site
spare clusters of 15 cells, fixed after global    placement (run 16),   57 clusters, 855 cells, 12,204 um2 (2.37%),
placement, every point within 185 um by the       record                every point of the rows within 183.4 um
flow's sampling
hold passes after the ECO stage on the            run B, record         hold at fast +0.0557 to +0.0950 ns on run
extracted layout, to 0.095 ns where below                               B; +0.0697 to +0.0905 ns in the record
0.085 ns                                                                run, 25 delay cells
spare flops on clock leaves within 100 um, or     run 18                worst clock pin at typical 110.7 ps (run
on a leaf of their own                                                  17: 597 ps, and the ECO stage stopped)
net names of the shared ties apart from their     run 18                yosys reads the final netlist, the SPEF
instances                                                               annotates every tie net (run 16 failed
                                                                        both)
useful skew in the ECO stage: a clock group or    run 23, record        setup at slow +0.696 to +0.791 ns at
SRAM clocked up to three (one) sg13g2_buf_2                             sign-off; skew across registers 0.359 to
stages later where its paths in have less                               0.500 ns, 6 clock cells more
slack than its paths out
================================================  ====================  ===========================================

Runs
----

Run B is ``make eco`` of commit 75c38f8 (release 1.2's flow) on this
machine. The hold pass, run by hand on its ECO database, repaired hold from
+0.0557 to +0.0950 ns at the fast corner with 30 delay cells and one antenna
diode, and the extraction after routing read exactly what the repair had
estimated:

::

    extracted layout: hold slow 0.2200, typ 0.1058, fast 0.0557 ns; setup at slow 0.7984 ns
    after hold repair, estimated: hold slow 0.2388, typ 0.1642, fast 0.0950 ns; setup at slow 0.7984 ns
    routed hold pass, extracted: hold slow 0.2378, typ 0.1642, fast 0.0950 ns; setup at slow 0.7975 ns

The loss in the ECO stage therefore comes from the nets that it edits on an
estimate before they are routed, the clock nets of the group balance first.
By the time of the pass those are routed and extracted, and the pass edits
only data nets.

Run 16, the first routed trial, kept the ties of synthesis (one per module)
through global placement and shared them out after it. It placed 55
clusters and 295 ties, and its sign-off read hold +0.0958 ns and setup
+0.715 ns at the slow corner. Sign-off could not read its final netlist
(``Failed to detect width for identifier \tie_lo_66``) and found 286 tie
nets without parasitics (``pin tie_hi_93:29 not found`` in the SPEF), since
each shared tie and its net had the same name. A setup repair in the hold
pass, tried on its database, raised setup from +0.7148 to +0.7769 ns on the
estimate, but after routing the changed nets the extraction read +0.7024 ns,
so it was dropped.

Run 17 kept one tie per load through global placement, as in release 1.2,
and named the nets apart. Its spare flops hung from the nearest leaf with
room, up to 331 um away; the worst clock pin reached 597 ps at the typical
corner, and the ECO stage's clock slew repair stopped with ``[ERROR
EST-0104] inconsistent parasitics state``. Run 18 gave every spare flop
farther than 100 um from such a leaf a leaf of its own (15 of 57); the worst
clock pin fell to 110.7 ps. Structure, crossings, equivalence, RTL and
parasitics passed on it, and the record run rebuilt it with ``eco.v`` equal
byte for byte.

Setup
-----

The release's target is +0.75 ns at the slow corner (1.2: +0.798 ns). The
flow of the first record run (run 20, commit 5a441c3) read +0.696 ns, on this
path of the calibration multiply (run 18, the same build, with extracted
parasitics):

::

    Startpoint: motion/cordic[5].y_out[10]$_DFF_P_
    Endpoint: calibrate/y_cq_high[21]$_DFF_P_
         2    0.089    0.564    0.769    3.816 ^ motion/cordic[5].y_out[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         8    0.114    0.371    0.542    4.359 ^ fanout11506/X (sg13g2_buf_2)
                                         0.689   slack (MET)

Four attempts each changed one thing that could have caused the loss or
could mend it:

===========================================================  ====================  ===============================
attempt                                                      run                   setup at slow
===========================================================  ====================  ===============================
setup repair to 0.82 ns in the hold pass, functional mode    16                    +0.7148 before, +0.7024 after
                                                                                   (flow's extraction)
ties one per load through global placement (the placer sees  18 (record flow)      +0.6955 (sign-off)
the netlist of 1.2)
placement repair margin 0.5 ns in place of 0.4 ns            19                    +0.7117 after the ECO stage
no spare cells, ties shared as in run 18 (diagnostic)        21                    +0.7211 after the ECO stage
useful skew in the ECO stage                                 23, record 24         +0.7911 (sign-off)
===========================================================  ====================  ===============================

Run 21 was a diagnostic trial of the previous session without spare
clusters; its build was lost with that machine, and only its figure, read
from its ECO log at the time, carries over. It reached +0.721 ns, so the
spares cost little of the loss against 1.2, and placement itself moved the
datapath: the worst paths of every run were the calibration multiply and the
CORDIC stages, and the four runs lay within 0.026 ns of each other (+0.696
to +0.721 ns).

Run 22 rebuilt commit f438aa5 (the flow of record run 20) from RTL at seven
threads, and its ``eco.v`` equalled run 20's byte for byte. On its databases
the worst path into each clock group from each other group was timed after
the tree (placement estimate) and after the ECO stage (sign-off's
extraction):

=====================================================  ===========  ==========
path                                                   after tree   after ECO
=====================================================  ===========  ==========
CORDIC stage 10 to calibration multiply (``gate_m1``)  +0.384       +0.689
coefficient registers to calibration multiply          +0.278       +0.770
ungated registers to corner-turn SRAM 1 (``A_MEN``)    +0.500       +0.747
CORDIC stage 6 to stage 7                              +0.286       +0.846
CORDIC stage 7 to stage 8                              +0.367       +0.811
CORDIC stage 8 to stage 9                              +0.438       +0.777
calibration multiply to rounding (``gate_m2``)         above 0.8    +1.050
=====================================================  ===========  ==========

The multiply's capture registers had slack to give: their paths out to the
rounding stage had 0.36 ns more than their paths in. Since the estimate after
the tree misjudged these paths by 0.3 to 0.56 ns, and in another order, the
skew is chosen in the ECO stage on the routed layout (specification, Useful
skew). Run 23 ran that ECO stage on run 22's routed database, and then ``make
signoff``. The stage read 20 edges below 1.409 ns, planned +0.809 ns, and put
six stages in front of five nodes:

::

    useful skew: 20 edges below 1.409 ns, worst 0.689 ns, plan 0.809 ns; 100 groups (18 held back by port registers), 7 SRAMs
      calibrate/gate_m1/gate                             2 stages
      motion/stage_gate\[10\].gate/gate                  1 stages
      motion/stage_gate\[1\].gate/gate                   1 stages
      motion/stage_gate\[9\].gate/gate                   1 stages
      corner_turn/ct\[1\].memory/memory                  1 stages

The calibration multiply's group took two stages, not three, because one of
its registers ends a scan chain and would have come more than 0.25 ns after
the registers' mean. Sign-off then read +0.791 ns, hold +0.0905 ns at the
fast corner and in scan shift, with every check but the goals passing; goals
failed only on the pending row, under which nothing failed any more, and the
row was removed. The record run (run 24) rebuilt the same ``eco.v``. Its ten
worst setup endpoints (``make setup-paths``, slack and skew in ns):

::

    ten worst setup endpoints at the slow corner (signoff), times in ns
          slack     s-o group  depth bufs   cell   wire wire% launch capture  crpr   skew setup  start -> end
      1   0.791   0.791 clk       25    3  6.157  0.043   0.7  3.182   2.989 0.209  0.016 0.315  motion/cordic[5].y_out[10]$_DFF_P_/Q -> calibrate/y_cq_high[21]$_DFF_P_/D
      2   0.809   0.809 clk       16    5  5.733  0.120   2.1  3.086   2.634 0.175 -0.276 0.351  input_stage/count[3]$_DFFE_PN0P_/Q -> control/matrix_tag[0][0]$_DFFE_PP_/D
      3   0.815   0.815 clk       41    2  6.011  0.040   0.7  3.053   2.746 0.201 -0.106 0.319  motion/residual_angle[3].turns[0]$_DFF_P_/Q -> motion/cordic[3].x_out[16]$_DFF_P_/D
      4   0.819   0.819 clk       26    3  6.136  0.043   0.7  3.182   2.990 0.209  0.017 0.309  motion/cordic[5].y_out[10]$_DFF_P_/Q -> calibrate/y_cq_high[19]$_DFF_P_/D
      5   0.837   0.837 clk       10    5  3.827  0.137   3.5  2.981   0.972 0.000 -2.009 0.480  output_stage/ready_last$_DFF_PN0_/Q -> corner_turn/ct[1].memory/memory/A_MEN
      6   0.846   0.846 clk       35    3  6.012  0.031   0.5  3.042   2.768 0.201 -0.073 0.328  motion/residual_angle[2].turns[0]$_DFF_P_/Q -> motion/cordic[2].y_out[16]$_DFF_P_/D
      7   0.851   0.851 clk       31    2  6.027  0.038   0.6  3.180   3.005 0.209  0.034 0.408  motion/cordic[5].x_out[3]$_DFF_P_/Q -> calibrate/x_cq_low[20]$_DFF_P_/D
      8   0.857   0.857 clk       16    5  5.759  0.119   2.0  3.086   2.681 0.175 -0.229 0.325  input_stage/count[3]$_DFFE_PN0P_/Q -> control/shift_tag[0][0]$_DFFE_PP_/D
      9   0.870   0.870 clk       38    2  6.038  0.030   0.5  3.033   2.793 0.201 -0.039 0.314  motion/residual_angle[4].turns[0]$_DFF_P_/Q -> motion/cordic[4].y_out[16]$_DFF_P_/D
     10   0.870   0.870 clk       21    2  6.016  0.050   0.8  2.901   2.748 0.206  0.053 0.407  corner_turn/order0[2]$_DFF_P_/Q -> motion/angle1[11]$_DFF_P_/D

Each stage of the skew reached about 0.10 ns at the slow corner where the
plan counted 0.12, so the multiply's worst path came out at +0.791 ns against
the planned +0.809. The margin that remains is set by the same multiply, the
input counter's fanout into the tag registers of the control unit, and the
CORDIC stages, each within 0.08 ns of the worst.

Before and after
----------------

Sign-off, whole workload run at the typical corner, SRAMs included, and
timing at three corners:

=======================================  ========================  ========================
figure                                   1.2                       1.3 (record run)
=======================================  ========================  ========================
``power_mw``                             38.110                    38.363 (target 38.5)
setup slack, slow / typical / fast (ns)  +0.798 / +2.124 / +2.606  +0.791 / +2.088 / +2.581
hold slack, slow / typical / fast (ns)   +0.220 / +0.106 / +0.056  +0.251 / +0.149 / +0.091
scan shift, setup / hold (ns)            +27.35 / +0.056           +26.69 / +0.091
port register skew (ns, limit 0.5)       0.135                     0.194
static IR drop                           0.11%                     0.11%
``cell_area_um2``                        538,904                   527,352
=======================================  ========================  ========================

Clock network and tree (``make power-report`` and ``make
clock-tree-report``):

=====================================  ===================  ====================
figure                                 1.2                  1.3 (record run)
=====================================  ===================  ====================
clock network, load window, typical    6.575 mW             6.674 mW (limit 6.8)
clock network, load, slow / fast       5.342 / 7.990 mW     5.426 / 8.103 mW
idle over load, slow / typical / fast  8.38 / 8.47 / 8.29%  8.49 / 8.60 / 8.47%
skew across registers, slow            0.314 ns             0.500 ns (sign-off)
worst clock pin slew, typical          105.9 ps             110.7 ps
clock cells                            1,103                1,113
clock wire, routed                     124.1 mm             127.2 mm
=====================================  ===================  ====================

Cells by kind (``scripts/report_cells.tcl``; the spare cells are counted in
their kinds and given apart below):

===============  ===================  ===================
kind             1.2                  1.3 (record run)
===============  ===================  ===================
logic            26,103, 247,575 um2  26,787, 254,912 um2
flops            3,437, 218,294 um2   3,494, 221,914 um2
buffers          3,056, 27,078 um2    3,188, 28,631 um2
clock buffers    1,018, 12,073 um2    1,028, 12,167 um2
clock gates      85, 2,622 um2        85, 2,622 um2
hold cells       189, 3,074 um2       291, 4,679 um2
ties             3,857, 27,993 um2    302, 2,192 um2
antenna diodes   36, 196 um2          43, 234 um2
placed cells     37,781, 538,904 um2  35,218, 527,352 um2
spare cells      none                 855, 12,204 um2 (57 flops)
without spares   538,904 um2          515,148 um2 (-4.4%)
===============  ===================  ===================

The hold cells are 251 of hold repair and 40 delay cells of the ECO stage
and the hold pass (25 of them in the pass), against 182 and 7 in 1.2; the
later clock of the skewed groups took 26 more than run 20. The six stages of
the skew are counted with the clock buffers. Utilization of
the core by cells and macros is 53.3% at the floorplan in both (the ties are
still one per load there) and 54.9% routed against 55.5%, or 54.2% without
the spares. The area that the ties gave back went to the spare cells
(12,204 um2), the hold cells (+1,605 um2) and the buffers and logic of the
changed placement; the outline is that of RTL freeze.

The stricter antenna deck lists 29 gates from 150, the worst at 197.5 (1.2:
39 gates, worst 190.6). The hand-off models agree with flat timing within
0.038 ns, the abstract equals that of release 1.0.1, and the scan chains are
8 of 436 or 437 flops, the 57 spare flops among them.

Layout
------

.. image:: release-1.3-spares.png
   :width: 600

The record run's database (run 24), with the spare cells in orange and the
tie cells in green (``scripts/layout_image.py --highlight '^spare_' --mark
'^sg13g2_tie'`` on its DEF; the picture came out byte for byte as that of run
20, since the six skew stages are too small to show at this scale). The
README's picture is ``klayout -zz -rd gds=build/dbf/eco.gds -rd
lyp=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp -rd png=runs/release-1.3.png
-r scripts/gds_image.py`` on the record run's GDS. The ties stand in rows along the pin edges of
the macros and scattered over the datapath, one in each spare cluster.

What was not checked
--------------------

- ``dbf8`` was rebuilt to its ECO database with the flow of this release
  (run 8-8: ``make DESIGN=dbf8 eco`` on a clean checkout of commit 40df838,
  47 minutes), and its ``eco.v`` equalled that of the ``dbf8`` 1.0 release
  run R8e byte for byte (SHA-256
  d9316ecc2daf39512c07929dd2938d7c6c9c47ec617e7b24d0ca0d27c1cdee82). Sign-off
  and the own checks were not run on it.
- The useful skew was judged on one routed database (runs 22 and 23) and
  its rebuilds (record and release runs); no second placement was tried.
  Its plan counts 0.12 ns a stage, where the stages reached about 0.10 ns.
- No noise analysis of the tie nets was run; their bounds come from the SRAM
  edges and the flop density (specification, Constant pins).
- The reach of the clusters decides their number at this outline (57, for a
  budget of 55), so none went where the logic is densest.
- A metal-only fix using the spare cells was not tried on this database.
