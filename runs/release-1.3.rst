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
SIGNOFF_ARGS=--record`` on a clean checkout of commit 5a441c3 (run 20),
which ended ``SIGNOFF FAIL dbf (not signed off): 28 passed; failed: goals``,
the goal that failed being setup at the slow corner (+0.696 ns against the
release's target of +0.75 ns). Every own check passed, and the record
(runs/signoff.csv) is carried by commit 3397213, with the setup goal in
signoff/pending. The power and clock tree figures are ``make power-report``
and ``make clock-tree-report`` on the record database with its hand-off
parasitics, the cells by kind ``scripts/report_cells.tcl``, and the 1.2
figures those of a rebuild of 1.2 on this machine (run B, ``eco.v`` of the
1.2 release flow) and of runs/release-1.2.rst.

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
3397213 (release run R5) rebuilt the block from RTL with ``eco.v`` equal byte
for byte to the record run's (SHA-256 c5940b54...c1c5c9) and ended:

::

    PASS  record       20 of 20 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail setup_slack_ns: 0.69553 (at least 0.75) [open: ...]
    SIGNOFF FAIL dbf (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Every own check of the release run passed, at the record run's figures.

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
extracted layout, to 0.095 ns where below                               B; +0.0731 to +0.0904 ns in the record
0.085 ns                                                                run, 17 delay cells
spare flops on clock leaves within 100 um, or     run 18                worst clock pin at typical 110.7 ps (run
on a leaf of their own                                                  17: 597 ps, and the ECO stage stopped)
net names of the shared ties apart from their     run 18                yosys reads the final netlist, the SPEF
instances                                                               annotates every tie net (run 16 failed
                                                                        both)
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

The release's target of +0.75 ns at the slow corner (1.2: +0.798 ns) was not
met. The record run reads +0.696 ns, on this path of the calibration
multiply (run 18, the same build, with extracted parasitics):

::

    Startpoint: motion/cordic[5].y_out[10]$_DFF_P_
    Endpoint: calibrate/y_cq_high[21]$_DFF_P_
         2    0.089    0.564    0.769    3.816 ^ motion/cordic[5].y_out[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         8    0.114    0.371    0.542    4.359 ^ fanout11506/X (sg13g2_buf_2)
                                         0.689   slack (MET)

Three attempts each changed one thing that could have caused the loss:

===========================================================  ====================  ===============================
attempt                                                      run                   setup at slow, flow's extraction
===========================================================  ====================  ===============================
setup repair to 0.82 ns in the hold pass, functional mode    16                    +0.7148 before, +0.7024 after
ties one per load through global placement (the placer sees  18 (record flow)      +0.6955
the netlist of 1.2)
placement repair margin 0.5 ns in place of 0.4 ns            19                    +0.7117 after the ECO stage
===========================================================  ====================  ===============================

The worst paths in these runs were the calibration multiply and the CORDIC
stages, which sit in the dense datapath where most spare clusters and
shared ties are fixed after global placement, and whose legalization moved
the logic around them. A trial without spares, which would separate their
effect from that of the ties, was not run. The goal stands in
signoff/pending, and the release is not signed off.

Before and after
----------------

Sign-off, whole workload run at the typical corner, SRAMs included, and
timing at three corners:

=======================================  ========================  ========================
figure                                   1.2                       1.3 (record run)
=======================================  ========================  ========================
``power_mw``                             38.110                    38.337 (target 38.5)
setup slack, slow / typical / fast (ns)  +0.798 / +2.124 / +2.606  +0.696 / +2.099 / +2.588
hold slack, slow / typical / fast (ns)   +0.220 / +0.106 / +0.056  +0.273 / +0.173 / +0.090
scan shift, setup / hold (ns)            +27.35 / +0.056           +26.71 / +0.090
port register skew (ns, limit 0.5)       0.135                     0.128
static IR drop                           0.11%                     0.11%
``cell_area_um2``                        538,904                   526,920
=======================================  ========================  ========================

Clock network and tree (``make power-report`` and ``make
clock-tree-report``):

=====================================  ===================  ====================
figure                                 1.2                  1.3 (record run)
=====================================  ===================  ====================
clock network, load window, typical    6.575 mW             6.650 mW (limit 6.8)
clock network, load, slow / fast       5.342 / 7.990 mW     5.406 / 8.073 mW
idle over load, slow / typical / fast  8.38 / 8.47 / 8.29%  8.44 / 8.56 / 8.42%
skew across registers, slow            0.314 ns             0.359 ns
worst clock pin slew, typical          105.9 ps             110.7 ps
clock cells                            1,103                1,107
clock wire, routed                     124.1 mm             127.1 mm
=====================================  ===================  ====================

Cells by kind (``scripts/report_cells.tcl``; the spare cells are counted in
their kinds and given apart below):

===============  ===================  ===================
kind             1.2                  1.3 (record run)
===============  ===================  ===================
logic            26,103, 247,575 um2  26,787, 254,912 um2
flops            3,437, 218,294 um2   3,494, 221,914 um2
buffers          3,056, 27,078 um2    3,188, 28,631 um2
clock buffers    1,018, 12,073 um2    1,022, 12,113 um2
clock gates      85, 2,622 um2        85, 2,622 um2
hold cells       189, 3,074 um2       265, 4,302 um2
ties             3,857, 27,993 um2    302, 2,192 um2
antenna diodes   36, 196 um2          43, 234 um2
placed cells     37,781, 538,904 um2  35,186, 526,920 um2
spare cells      none                 855, 12,204 um2 (57 flops)
without spares   538,904 um2          514,716 um2 (-4.5%)
===============  ===================  ===================

The hold cells are 251 of hold repair and 14 delay cells of the ECO stage
and the hold pass on scan inputs, against 182 and 7 in 1.2. Utilization of
the core by cells and macros is 53.3% at the floorplan in both (the ties are
still one per load there) and 54.9% routed against 55.5%, or 54.2% without
the spares. The area that the ties gave back went to the spare cells
(12,204 um2), the hold cells (+1,228 um2) and the buffers and logic of the
changed placement; the outline is that of RTL freeze.

The stricter antenna deck lists 29 gates from 150, the worst at 197.5 (1.2:
39 gates, worst 190.6). The hand-off models agree with flat timing within
0.038 ns, the abstract equals that of release 1.0.1, and the scan chains are
8 of 436 or 437 flops, the 57 spare flops among them.

Layout
------

.. image:: release-1.3-spares.png
   :width: 600

The record run's database, with the spare cells in orange and the tie cells
in green (``scripts/layout_image.py --highlight '^spare_' --mark
'^sg13g2_tie'`` on its DEF). The ties stand in rows along the pin edges of
the macros and scattered over the datapath, one in each spare cluster.

What was not checked
--------------------

- ``dbf8`` was not rebuilt past placement. Its settings do not include
  flow/dbf.mk, and the tree step of 1.3 wrote the same DEF as that of 1.2
  (but for its date) on the ``dbf8`` placement of the CI run of commit
  4b79f2b, which passed with 13 checks in 398 s.
- No noise analysis of the tie nets was run; their bounds come from the SRAM
  edges and the flop density (specification, Constant pins).
- The reach of the clusters decides their number at this outline (57, for a
  budget of 55), so none went where the logic is densest.
- A metal-only fix using the spare cells was not tried on this database.
