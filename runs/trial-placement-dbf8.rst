Trial placement of dbf8
=======================

The eight-lane derivative was placed six times on its fixed outline of
1,872 x 1,248 um, each run through ``make DESIGN=dbf8 grt`` or as far as it
got, to decide the lane regions, the place of the calibration multiply and the
width of the pair channels. Runs P1 to P4 used 80 um pair channels, P5 and P6
90 um. Clocks are ideal at placement and parasitics are estimated, so the
figures below the tree step are for orientation only.

Runs
----

====  ================================================  ======================  ========================================
run   floorplan                                         reached                 outcome
====  ================================================  ======================  ========================================
P1    macros of ``dbf``, no regions                     placement               lanes 0 to 3 drift east under COEF1,
                                                                                calibration under COEF0
P2    lane regions, calibration region 450 x 400 um     global routing          6 GCells of overflow in the mouth of
                                                                                pair 1, GRT-0116
P3    as P2, configuration unit with the calibration    global placement        RSZ-2008 in timing-driven placement
P4    as P2, calibration entries with the calibration   global placement        RSZ-2008 in timing-driven placement
P5    as P2, 90 um pair channels                        detailed routing        no overflow, +0.30 ns at global
                                                                                routing; stopped for P6
P6    as P5, coefficient read registers in the lane     global routing          no overflow, +0.33 ns, 17% less wire
      regions
====  ================================================  ======================  ========================================

P1 placed the block freely. The placer pulled lanes 0 to 3 towards the
broadcast source and the output stage, so their centre lay at (1,015, 852) um,
east of COEF0, and 82,000 um2 of them sat under COEF1. Calibration was centred
at (662, 684) um, with 61,000 um2 of it in the band under COEF0, which is the
crowding of the architecture's review. The floorplan therefore holds the lane
groups and the calibration multiply in regions during global placement
(``flow/placement_regions.tcl``), and removes them before legalization.

P2 placed as planned, but global routing ended with overflow::

    Metal3          281897        129165           45.82%             1 /  0 /  2
    Metal5          477752         81801           17.12%             1 /  0 /  4
    Total          1319131        359871           27.28%             2 /  0 /  6
    [ERROR GRT-0116] Global routing finished with congestion.

All six GCells lie at x = 583 to 590 um, y = 446 to 518 um, the east end of
the pair 1 channel, and their nets are input beats, corner-turn write data
and configuration nets. The region kept the configuration unit out of the
bands, so it moved to the channel mouths, and the input beats reach it
through the pair 1 channel. P3 and P4 tried to move the configuration unit,
or only its calibration entries, into the calibration region. Both stopped in
timing-driven global placement::

    [CRITICAL RSZ-2008] buffering pin beamformer/configuration/phase\[1\]$_DFFE_PN0P_/Q: wire step options empty
    [CRITICAL RSZ-2008] buffering pin input4985/X: wire step options empty

A rerun of P2 with 100 rip-up rounds in place of 30 still had overflow after
51 rounds and was stopped once P5 had routed.

P5 widened both pair channels from 80 to 90 um, which gives each channel 12%
more horizontal tracks, and routed without overflow after nine extra rounds.
Its placement showed the read registers of COEF1 for lanes 6 and 7 up to
1,524 um from the macro, in the south-east beside the output stage. They
follow their clock gate, whose enable comes from the stall logic. P6 holds
each macro's read registers and gate in the region of its lanes. Total
routing demand fell from 352,252 to 294,000 tracks (3.37 to 2.91 m of wire),
the worst setup slack after the tree before repair rose from -0.93 to
-0.45 ns, and after repair from +0.13 to +0.40 ns.

P6 is the floorplan of ``dbf8``.

Path groups
-----------

Worst slack of each path group at the placement of P6, setup at the slow
corner and hold at the fast one, with scan flops, clock gates, 5% OCV and the
uncertainties of the constraints, beside ``dbf`` of release 1.2 at its own
placement (``make path-report REPORT_DB=.../placed.odb``):

=====================================  ==========  =========  ==========  =========
group                                  dbf8 setup  dbf8 hold  dbf setup   dbf hold
=====================================  ==========  =========  ==========  =========
stall into the macro read enables      +2.782      -0.011     +2.717      -0.001
macro read data                        +1.058      +1.807     +0.487      +1.807
macro address, enables and write data  +2.782      -0.294     +2.717      -0.284
broadcast sample to the lanes          +4.779      +0.218     +5.795      +0.181
coefficient buses to the lanes         +3.846      +0.176     +1.873      +0.194
lane accumulator                       +1.111      +0.176     +1.780      +0.175
lane results into the output stage     +5.611      +0.194     +6.402      +0.183
input ports                            +2.224      +0.088     +2.360      +0.087
output ports                           +2.591      +0.154     +2.463      +0.145
=====================================  ==========  =========  ==========  =========

The worst setup path of the block is inside the calibration multiply, at
+0.011 ns, so placed setup slack is above the -0.38 ns allowed before routing.
Hold on the macro inputs is negative until the tree gives the macros their
early clock, as in ``dbf``. The broadcast sample loses 1.0 ns against ``dbf``
because it now spans both halves of the die, and the lane results lose 0.8 ns
on the way from the west lanes; both keep over 4.7 ns.

After the tree, P6's worst setup slack before repair was -0.45 ns, on the
stall into COEF1's read enable, whose macro is clocked 1.2 ns early. Repair
closed it to +0.40 ns, and global routing with its repair left +0.33 ns and
no overflow.

Density
-------

Standard-cell density of P6 in bins of about 100 um, in percent of the area
that macros leave free, north at the top (``scripts/layout_image.py``):

.. code-block:: text

      0   0   0   0   0   0   0   0   0   2   0   0   0   0   0   0   0   0   0
      1  17  53  55  48  51  52  50  54  36  49  40  50  39  24  15  15   3   1
      1   7  55  56  59  59  59  56  54  49  51  52  53  51  53  32  41  46   3
      2   1  59  55  56  55  61  59  58  54  53  56  57  55  53  54  53  50   8
     22  14  53  58  61  64  62  63  63  56  56  57  55  60  58  56  57  52  24
     12   5  43  48  50  51  55  58  60  61  53  57  57  58  55  56  51  48  28
     19  39  39  39  37  39  54  65  66  52  54  54  52  55  55  52  34   8   0
     17  37  55  49  50  47  55  65  68  49  53  54  55  48  33   5   4   1   0
      0  --  --  --  --  --  49  65  68  49  52  51  52  23   1   0   0   0   0
      0   0   0   0   0   0  51  63  67  54  54  55  34   5   1   0   0   0   0
     14  25  45  49  47  48  53  57  52  49  54  47   6   8  20  26  20  38  24
      0   0   0   0   0   0  28  43  43  46  33  23  27  29  27  27  23  29  20

No bin is above 68%. The densest bins are the column mouths, where the
CORDIC and the configuration unit meet. Utilization by region against the
budget of the specification (``scripts/report_regions.tcl``):

==========================  ============  ===========  ======  =======
region                      rows (um2)    cells (um2)  budget  placed
==========================  ============  ===========  ======  =======
band under COEF0            400,304       194,734      47%     48.6%
band under COEF1            406,612       190,033      45%     46.7%
pair channels               78,914        40,080       45%     50.8%
column mouths               164,978       99,057               60.0%
below calibration           100,440       41,733               41.6%
mouths and below together   265,418       140,790      43%     53.0%
calibration                 175,500       94,902       54%     54.1%
east, above the FIFO        316,047       55,998       23%     17.7%
==========================  ============  ===========  ======  =======

Placed cells include the repair buffers of placement, about 6% over the
floorplan step's count. Centres of the units: lanes 0 to 3 at (571, 884) um
and lanes 4 to 7 at (1,355, 864) um, under their macros; calibration at
(1,092, 478) um; CORDIC at (864, 154) um; configuration at (785, 408) um;
output stage at (1,345, 455) um; input stage at (281, 623) um.

Congestion
----------

Global routing of P6, by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          161402         77336           47.92%             0 /  0 /  0
    Metal3          281814        117153           41.57%             0 /  0 /  0
    Metal4          397700         41489           10.43%             0 /  0 /  0
    Metal5          477416         58022           12.15%             0 /  0 /  0
    Total          1318332        294000           22.30%             0 /  0 /  0

The congestion map (``make DESIGN=dbf8 congestion-map``, which runs
``scripts/congestion_map.py`` on the global router's map in the database and
its guides) gives the guide demand in percent of the tracks that the router
left after blockages and layer adjustments, in the bins of the density map,
north at the top, ``--`` where less than 10% of the tracks are left. On the
failed database of P2 it gives exactly the router's own figures by layer and
the same six GCells over capacity. Horizontal layers (Metal3, Metal5):

.. code-block:: text

      0  --  --  --  --  --  --  --  --   1  --  --  --  --  --  --  --   0   0
      3  25  44  44  38  29  33  35  50  26  40  29  32  22  18  14  13   7   2
      5  14  39  36  31  24  26  20  30  17  18  19  17  15  21  10  12  13   0
      4  14  38  42  38  33  23  20  23  18  20  20  20  18  22  15  14  13   1
     16  19  38  34  31  31  25  17  18  19  19  20  22  24  26  18  16  15   4
     12  16  36  32  38  51  38  32  48  47  45  49  56  51  36  29  22  18   7
     17  29  47  64  80  87  31  42  64  59  61  59  59  53  46  32  14   2   0
     18  27  49  70  80  86  45  30  54  29  34  30  27  16  10   2   2   0   0
     --  --  --  --  --  --  17  22  49  23  28  26  25   6   0   0   0   0   0
     20  --  --  --  --  --  21  18  29  25  24  23  13   3   1   0   0   0   2
      8  17  33  49  57  55  26  14  12  11  17  15   7   7  11  14  13  15  11
      0  --  --  --  --  --   8  15  17  18  11  14  22  24  25  24  21  21  12

Vertical layers (Metal2, Metal4):

.. code-block:: text

      0  --  --  --  --  --  --  --  --   4  --  --  --  --  --  --  --  --   0
      0  12  23  18  17  21  22  18  19  28  22  16  18  18  10   8  10   6   2
      2  12  30  25  23  28  28  25  23  26  24  29  22  27  26  14  17  17   2
      7  11  22  21  23  33  27  31  27  28  26  32  29  29  27  23  25  20   5
     14  14  18  20  19  28  31  34  30  29  25  35  33  34  28  27  25  23  11
     16   8  15  11  14  19  70  59  45  26  20  23  22  48  44  45  24  23  12
     35  17  20  20  18  17  52  37  32  27  23  26  24  40  37  30  12   2   0
     16  15  22  25  25  26  59  41  38  26  25  30  27  27  19   5   5   7   0
     --  --  --  --  --  --  73  48  37  25  22  26  29  23  10   3   5   7   0
     --  --  --  --  --  --  62  34  28  28  21  24  16  11   7   4   5   8   2
     10  13  19  22  20  20  24  19  15  15  16  15   7   8  11   9   9  16  11
     --  --  --  --  --  --  10  14  16  14  13  13  13  16  16  15  15  18  11

The worst bins are the pair 1 channel near its mouth, x = 493 to 591 um and
y = 416 to 624 um, with Metal5 at 86 to 90% and Metal3 at 81 to 85%, and the
vertical tracks just east of the column, where Metal2 reaches 81%. The
horizontal band at y = 620 to 720 um lies along the north edge of the
calibration region, between the two lane groups; its nets were not traced.
No GCell is over capacity.

.. image:: trial-placement-dbf8-congestion.png
   :width: 700

Horizontal demand on the left and vertical on the right, darker where less
capacity is left; macros are outlined.

Layout
------

.. image:: trial-placement-dbf8.png
   :width: 600

Placement of P6. Macros are grey, cells blue, lanes 0 to 3 and the
calibration multiply orange, pins red.

Not checked here: timing after detailed routing and extraction, which the
dbf8 runs record, and P5 beyond the start of detailed routing.
