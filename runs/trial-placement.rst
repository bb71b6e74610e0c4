Trial placement at four lanes
=============================

The first placement at four lanes ran the flow through scan stitching and
setup repair (``make place``) on the designed floorplan. Clocks are ideal and
parasitics are estimated from placement, so hold figures before the tree are
for orientation only.

Outline
-------

The floorplan step sized the core from 495,767 um2 of cells (every tie load
counted) and 520,250 um2 of macros at 53% utilization. The die is
1,720.74 x 1,147.16 um, against 1,872 x 1,248 um at eight lanes.

The macros still fit. The two coefficient macros (784.48 um each) take
1,568.96 um of the 1,700.6 um core width, which leaves three gaps of 43.9 um
along the north edge. The corner-turn column is 635 um of the 1,127 um core
height, and the output FIFO sits in the south-east corner. Every lane reads
the macro that holds the selected matrix, so each lane connects to both
coefficient macros.

Worst paths
-----------

Worst slack of each path group of the architecture, setup at the slow corner
and hold at the fast one, from ``make path-report REPORT_DB=build/dbf/placed.odb``:

=====================================  ==========  ==========  ==========================================
group                                  setup (ns)  hold (ns)   worst setup endpoint
=====================================  ==========  ==========  ==========================================
stall into the macro read enables      +1.906      -0.016      ``corner_turn/ct[0].memory/memory/A_MEN``
macro read data                        +0.932      +1.808      ``steering/coef[0].data[17]``
macro address, enables, write data     +1.906      -0.282      ``corner_turn/ct[0].memory/memory/A_MEN``
broadcast sample to the lanes          +5.513      +0.296      ``lanes[3].beam_lane/clear0``
coefficient buses to the lanes         +1.592      +0.189      ``lanes[1].beam_lane/aq_ai[7]``
lane accumulator                       +1.612      +0.176      ``lanes[2].beam_lane/sum_i[24]``
input ports                            +2.364      +0.077      ``output_stage/skid_valid``
output ports                           +2.051      +0.145      ``m_axis_tdata[11]``
=====================================  ==========  ==========  ==========================================

The worst setup path of the block is inside the calibration multiply::

    calibrate/x_cq_low[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.76    6.61    0.15 (MET)
    calibrate/x_cq_low[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.75    6.60    0.15 (MET)
    calibrate/x_ci_high[20]$_DFF_P_/D (sg13g2_sdfrbpq_1)   6.92    6.64    0.28 (MET)

Worst setup slack is +0.145 ns with no violating endpoint. Worst hold slack is
-0.68 ns at the slow corner and -0.28 ns at the fast one, both on the output
FIFO's write data, where the macro's input hold is not yet covered by the
early macro clock. The stall reaches the macro read enables with 1.9 ns to
spare (review finding R1), which the macro clock lead of the tree will reduce.

Density
-------

Standard-cell density in bins of about 100 um, in percent of the area that
macros leave free, north at the top:

.. code-block:: text

      0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0
      1   4   3   3  10  23  28  42  43  42  27  16   7  12  15  14   1
     15  42  40  41  54  54  51  53  52  57  21  17  18  20   9   7   0
     35  57  62  62  57  52  51  51  58  50  60  60  52  53  52  52  35
     27  53  52  54  53  44  54  58  56  54  53  54  56  56  52  54  46
      0  --  --  --  --  --  50  61  57  55  54  55  57  57  54  59  52
     20  42  41  42  40  43  51  41  56  59  60  60  60  62  59  62  53
     --  --  --  --  --  --  29  56  53  54  48  54  45  38  36  52  11
      0  --  --  --  --  --  18  53  45  22  11  15   7   0   6   2   1
      4   5  20  35  39  36  21  10   0   2   4   2  30  15  31  30  31
      0   0   0   0   0   0   0   0   2   9  16  18  20  27  28  29  21

No bin is above 62%, so the crowding that review finding R5 found in the
sketched floorplan (85 to 100% beside the corner-turn column) does not occur.

Utilization by region, cell area over row area:

==========================================  ===========
region                                      utilization
==========================================  ===========
band under the coefficient macros           40.8%
pair channels of the corner-turn column     44.6%
east of the column, west of x = 860 um      36.1%
above the output FIFO                       38.3%
whole core                                  39.4%
==========================================  ===========

Centres of the units: CORDIC (``motion``) at (808, 392) um, east of the
column between the pair channels, calibration at (688, 814) um, the four
lanes from (1,027, 592) to (1,602, 665) um, output stage at (1,369, 297) um.
The lanes lie in the middle band east of the meeting point of the coefficient
macros (x = 860 um) rather than under it.

.. image:: trial-placement.png
   :width: 600

Macros are grey, cells blue and pins red.
