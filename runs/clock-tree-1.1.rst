Clock tree of release 1.1
=========================

Release 1.1 clocks its 3,437 registers from a tree of sg13g2_buf_4, 3,270 of
them behind 85 clock gates (sg13g2_slgcp_1), and its seven SRAMs through
buffer chains of their own. This record gives that tree gate by gate, with the
registers below each gate, where they lie and when their clock arrives, as the
clock tree report reads them on the routed release database. It also traces
why the registers of 38 gates lie far apart, and how the tree step's estimate
of the clock arrivals compares with the routed extraction. Nothing was built
for this record.

The database is ``build/dbf/eco.odb`` of a clean rebuild of release 1.1, read
with the ECO stage's extracted parasitics (``build/flow/eco/eco_slow.spef``,
``eco_typ.spef`` and ``eco_fast.spef``). The ECO stage's log of that build has
the lines that release-1.1.rst quotes, and the report's figures for the whole
tree (1,678 cells, 148,478 um of wire, 38.30 pF, a mean insertion delay of
2.686 ns at slow and a spread of 1.549 ns) are exactly that record's.
Insertion delay is the clock arrival at a register clock pin with the clock
propagated and the SDC's derate left out, as sign-off gives its clock figures.

Commands
--------

``$V`` below is a folder of three links, ``dbf_slow.spef``, ``dbf_typ.spef``
and ``dbf_fast.spef``, to the ECO stage's three extracted files.

.. code-block:: text

   make clock-tree-report REPORT_DB=build/dbf/eco.odb REPORT_VIEWS=$V
   make clock-tree-report REPORT_DB=build/dbf/cts.odb

Make itself was not run on the release build. ``make -n`` lists the recipes of
every stage before the report, because it cannot tell that the stage stamps
would come out unchanged (the hashes in every stamp still match their files).
The two reports therefore ran as the command that the target runs, with the
target's libraries (``$SLOW``, ``$TYP`` and ``$FAST`` below) and at four
threads:

.. code-block:: text

   DBF_ODB=build/dbf/eco.odb DBF_SDC=constraints/dbf_func.sdc DBF_SLOW_LIBS="$SLOW" DBF_TYP_LIBS="$TYP" \
     DBF_FAST_LIBS="$FAST" DBF_SPEF_DIR=$V DBF_CLOCK_CSV=eco_gates.csv \
     openroad -exit -no_init -threads 4 scripts/report_clock_tree.tcl
   DBF_ODB=build/dbf/cts.odb DBF_SDC=constraints/dbf_func.sdc DBF_SLOW_LIBS="$SLOW" DBF_TYP_LIBS="$TYP" \
     DBF_FAST_LIBS="$FAST" DBF_ESTIMATE=placement DBF_CLOCK_CSV=cts_gates.csv \
     openroad -exit -no_init -threads 4 scripts/report_clock_tree.tcl

``DBF_CLOCK_CSV``, which the target does not set, makes the report also write
its table of the gates. The first is run K1 and took 46 s. The second reads
the tree step's database with the flow's placement estimate and took 27 s.
Their logs and gate tables are the same as those of earlier runs of the report
on the same inputs, apart from the folder names that the logs print. The tool
was OpenROAD 26Q2.

The causes in the section on spread registers and the comparison of the two
databases come from short OpenROAD sessions that are not kept in the
repository. One wrote every instance of ``eco.odb`` and ``cts.odb`` with its
location and the nets on its pins. From that list each register's D input was
traced back, and its Q output forward, through buffers and hold cells to the
next logic cell, register or macro pin, with the scan inputs left out. A
second session read the routed length of every clock net of ``eco.odb`` and
the half perimeter of its pins. A third gave the clock arrival at every
register clock pin and every clock cell input on both databases, with the
report's own setup.

Whole tree
----------

.. code-block:: text

   cell                         tree macro chains        delay  dummy loads        gates        other    total   area um2
   sg13g2_buf_2                    0            0            0            4            0            0        4       36.3
   sg13g2_buf_4                 1375           35            0            0            0            0     1410    20466.4
   sg13g2_buf_8                   56            0            0            5            0            0       61     1438.8
   sg13g2_buf_16                   0            1            0            0            0            0        1       45.4
   sg13g2_inv_1                    0            0            0          113            0            0      113      615.1
   sg13g2_inv_2                    0            0            0            1            0            0        1        7.3
   sg13g2_inv_4                    0            0            0            3            0            0        3       32.7
   sg13g2_slgcp_1                  0            0            0            0           85            0       85     2621.8
   clock network: 1678 cells, 25263.7 um2

   levels from clk to the register clock pins (3437 pins):
     11 cells:   292 pins
     12 cells:   948 pins
     13 cells:   401 pins
     14 cells:   629 pins
     15 cells:  1045 pins
     16 cells:   103 pins
     17 cells:    19 pins
   levels from clk to the macro clock pins: 6 6 6 6 6 6 6

   clock nets: 1553, of which 1553 have signal type CLOCK and 1551 are routed
     clock wire on Metal2      43667.3 um
     clock wire on Metal3      70875.4 um
     clock wire on Metal4      21839.6 um
     clock wire on Metal5      12096.1 um
     clock wire, routed     148478.3 um
   clock net capacitance at slow    39.80 pF (pins 16.01, wires 23.79)
   clock net capacitance at typ     38.30 pF (pins 17.06, wires 21.24)
   clock net capacitance at fast    36.98 pF (pins 18.28, wires 18.69)

   slew at the register clock pins at typ: worst 129.1 ps, median 40.8 ps
   insertion delay at slow mean 2.686 ns, from 2.306 to 3.854 ns, spread 1.549 ns
     worst setup path to each of 6429 register endpoints from a register:
       launch clock later by up to 1.191 ns (input_stage/write_pair$_DFFE_PN0P_/CLK to input_stage/s_axis_tready$_DFF_PN0_/CLK)
       capture clock later by up to 1.246 ns (output_stage/fifo_over60$_DFF_PN0_/CLK to corner_turn/ct[2].read_enable$_DFFE_PN0N_/CLK)
   insertion delay at fast mean 1.065 ns, from 0.912 to 1.502 ns, spread 0.590 ns
     worst setup path to each of 6429 register endpoints from a register:
       launch clock later by up to 0.461 ns (input_stage/write_pair$_DFFE_PN0P_/CLK to input_stage/s_axis_tready$_DFF_PN0_/CLK)
       capture clock later by up to 0.462 ns (output_stage/ready_last$_DFF_PN0_/CLK to corner_turn/ct[2].read_enable$_DFFE_PN0N_/CLK)

   spread gates: 0 of 85 with registers in more than one unit, 38 with a register box above 400 um half perimeter

The 1,431 tree buffers of the cell table (1,375 sg13g2_buf_4 and 56
sg13g2_buf_8) are 205 in the top tree and 1,226 below the gates. The 38 gates
whose registers spread over more than 400 um (half perimeter) hold 873 of
those 1,226 buffers and 84.8 mm of the 110.9 mm of wire below the gates, for
2,028 of the 3,270 gated registers. The 16 calibration entry gates alone take
307 buffers and 33.9 mm for 512 registers that are clocked only when a
configuration packet writes them or in reset. The top tree adds 32.1 mm, the
clock port's net included, and the 36 nets of the macro chains 5.5 mm, which
makes the 148.5 mm of routed clock wire. Of the 38.30 pF at the typical
corner, 21.24 pF is wire. A register sits 11 to 17 clock cells from ``clk``
because the gates stand 6 to 16 cells down the top tree and their subtrees add
0 to 5 buffers, the gate itself being counted. The spread of 1.549 ns at slow
runs from ``output_stage/hold_sums[9]`` at 2.306 ns (11 levels, below
``gate_hold``) to ``input_stage/write_pair`` and the ``write_enable``
registers of ``ct[0]`` and ``ct[1]`` at 3.854 ns, which are ungated and 15
levels down. The gated registers alone span 2.306 to 3.353 ns (1.047 ns). The
42 ungated registers below ``clkbuf_2_0_0_clk_regs``, in the west of the die,
reach from 2.663 to 3.854 ns, and both of the report's largest clock
differences on timed paths at slow have a register on that branch. The two
nets without wire are the outputs of the two tree buffers that drive nothing
(``clkbuf_5_4_0_clk_regs`` and ``clkbuf_3_0_0_calibrate/clk_m2_part3``).

Clock gates
-----------

Every gate's registers lie in one unit. The register box is the bounding box
of the registers' centres and the centroid is their mean, in um. The distance
from the gate to the centroid is Manhattan, in um. Buffers are the tree
buffers below the gate down to its registers, levels the buffers between the
gate's output and a register, and wire the routed length of the nets below the
gate, in um. Insertion delays are in ns.

.. csv-table::
   :header: "gate", "regs", "box w", "box h", "centroid x", "centroid y", "gate to centroid", "buffers", "levels", "wire", "slow min", "slow mean", "slow max", "fast min", "fast mean", "fast max"
   :widths: auto

   ``calibrate/gate_b0/gate``, 46, 215.0, 351.5, 1070.0, 766.7, 132.6, 18, 3, 2230.2, 2.785, 2.854, 2.951, 1.107, 1.130, 1.163
   ``calibrate/gate_coefficient/gate``, 32, 67.2, 192.8, 497.7, 787.7, 28.9, 9, 2, 593.3, 2.884, 2.891, 2.902, 1.157, 1.162, 1.166
   ``calibrate/gate_m1/gate``, 185, 384.0, 461.2, 854.5, 801.3, 98.5, 58, 5, 5105.1, 2.458, 2.524, 2.618, 0.990, 1.014, 1.047
   ``calibrate/gate_m2/gate``, 41, 141.1, 400.7, 1005.4, 800.6, 119.2, 16, 1 to 3, 1381.6, 2.730, 3.129, 3.205, 1.076, 1.233, 1.262
   ``configuration/calibration_entry[0].gate/gate``, 32, 376.8, 177.7, 234.0, 793.6, 13.1, 20, 3, 2029.3, 2.712, 2.754, 2.797, 1.098, 1.113, 1.128
   ``configuration/calibration_entry[1].gate/gate``, 32, 371.0, 181.4, 239.6, 791.7, 34.3, 18, 3, 2028.9, 2.721, 2.752, 2.786, 1.101, 1.112, 1.123
   ``configuration/calibration_entry[2].gate/gate``, 32, 399.4, 192.8, 245.7, 789.0, 26.6, 21, 3, 2318.5, 2.750, 2.810, 2.866, 1.111, 1.133, 1.155
   ``configuration/calibration_entry[3].gate/gate``, 32, 385.9, 196.6, 253.7, 789.2, 27.0, 19, 3, 2187.0, 2.708, 2.779, 2.825, 1.095, 1.121, 1.138
   ``configuration/calibration_entry[4].gate/gate``, 32, 377.8, 185.2, 231.1, 792.9, 22.0, 21, 3, 2145.9, 2.728, 2.760, 2.782, 1.102, 1.115, 1.122
   ``configuration/calibration_entry[5].gate/gate``, 32, 370.6, 189.0, 232.7, 792.1, 11.1, 19, 3, 2220.2, 2.719, 2.758, 2.803, 1.100, 1.114, 1.130
   ``configuration/calibration_entry[6].gate/gate``, 32, 397.4, 200.3, 239.0, 789.7, 25.0, 20, 3, 2209.1, 2.726, 2.782, 2.836, 1.102, 1.123, 1.145
   ``configuration/calibration_entry[7].gate/gate``, 32, 393.1, 215.5, 251.6, 789.8, 13.3, 22, 3, 2469.7, 2.743, 2.792, 2.834, 1.109, 1.127, 1.142
   ``configuration/calibration_entry[8].gate/gate``, 32, 350.4, 211.7, 265.7, 783.3, 19.3, 20, 3, 2136.1, 2.709, 2.759, 2.799, 1.097, 1.114, 1.127
   ``configuration/calibration_entry[9].gate/gate``, 32, 349.9, 192.8, 269.5, 781.8, 20.4, 19, 3, 2091.6, 2.691, 2.737, 2.775, 1.091, 1.105, 1.118
   ``configuration/calibration_entry[10].gate/gate``, 32, 316.3, 173.9, 282.4, 779.5, 29.8, 16, 3, 1789.0, 2.699, 2.721, 2.755, 1.092, 1.099, 1.110
   ``configuration/calibration_entry[11].gate/gate``, 32, 325.4, 192.8, 279.0, 782.6, 14.8, 18, 3, 1982.4, 2.707, 2.744, 2.782, 1.095, 1.107, 1.120
   ``configuration/calibration_entry[12].gate/gate``, 32, 348.5, 219.2, 260.7, 782.9, 28.9, 19, 3, 2187.2, 2.710, 2.771, 2.816, 1.099, 1.118, 1.133
   ``configuration/calibration_entry[13].gate/gate``, 32, 337.9, 211.7, 264.8, 780.3, 16.0, 18, 3, 2085.3, 2.709, 2.761, 2.804, 1.096, 1.113, 1.127
   ``configuration/calibration_entry[14].gate/gate``, 32, 325.9, 181.4, 283.5, 774.8, 33.6, 18, 3, 2016.4, 2.706, 2.739, 2.784, 1.092, 1.104, 1.119
   ``configuration/calibration_entry[15].gate/gate``, 32, 340.3, 181.4, 280.3, 784.9, 18.4, 19, 3, 2001.1, 2.701, 2.751, 2.797, 1.092, 1.108, 1.124
   ``configuration/matrix_gate/gate``, 2, 9.6, 3.8, 363.1, 669.1, 12.9, 3, 2, 97.1, 2.779, 2.779, 2.780, 1.093, 1.093, 1.094
   ``configuration/phase_entry[0].gate/gate``, 12, 110.4, 41.6, 439.6, 677.6, 17.0, 3, 2, 278.6, 3.062, 3.065, 3.068, 1.189, 1.191, 1.192
   ``configuration/phase_entry[1].gate/gate``, 12, 108.0, 37.8, 446.6, 673.8, 22.5, 3, 2, 282.5, 2.810, 2.812, 2.815, 1.108, 1.109, 1.110
   ``configuration/phase_entry[2].gate/gate``, 12, 114.2, 34.0, 441.8, 688.6, 10.4, 3, 2, 262.4, 3.056, 3.058, 3.058, 1.187, 1.188, 1.189
   ``configuration/phase_entry[3].gate/gate``, 12, 114.7, 26.5, 447.0, 690.2, 11.4, 3, 2, 266.2, 3.061, 3.066, 3.070, 1.189, 1.190, 1.192
   ``configuration/shift_gate/gate``, 4, 30.2, 7.6, 516.8, 666.2, 10.8, 3, 2, 101.9, 3.035, 3.038, 3.041, 1.178, 1.179, 1.180
   ``corner_turn/ct[0].gate_address/gate``, 8, 132.5, 7.6, 281.8, 479.1, 15.9, 3, 2, 211.9, 2.817, 2.819, 2.820, 1.123, 1.124, 1.124
   ``corner_turn/ct[0].gate_dout/gate``, 48, 289.4, 22.7, 455.8, 156.6, 19.8, 13, 3, 1098.3, 2.965, 2.975, 2.986, 1.150, 1.153, 1.156
   ``corner_turn/ct[1].gate_address/gate``, 8, 89.8, 11.3, 288.4, 474.4, 23.3, 3, 2, 156.5, 2.778, 2.779, 2.779, 1.089, 1.090, 1.090
   ``corner_turn/ct[1].gate_dout/gate``, 48, 360.0, 22.7, 403.1, 181.2, 28.4, 11, 3, 1097.3, 2.833, 2.843, 2.848, 1.093, 1.097, 1.099
   ``corner_turn/ct[2].gate_address/gate``, 8, 138.7, 15.1, 278.2, 488.1, 5.6, 3, 0 to 2, 308.5, 2.994, 3.302, 3.353, 1.140, 1.262, 1.282
   ``corner_turn/ct[2].gate_dout/gate``, 48, 580.8, 41.6, 331.7, 474.5, 22.3, 21, 4, 1908.0, 2.759, 2.782, 2.804, 1.072, 1.080, 1.090
   ``corner_turn/ct[3].gate_address/gate``, 8, 80.2, 15.1, 299.9, 502.3, 14.3, 3, 2, 173.7, 2.776, 2.777, 2.778, 1.088, 1.089, 1.089
   ``corner_turn/ct[3].gate_dout/gate``, 48, 554.4, 18.9, 329.4, 502.7, 7.8, 17, 4, 1573.7, 2.708, 2.737, 2.763, 1.056, 1.065, 1.073
   ``corner_turn/gate_s0/gate``, 14, 85.0, 41.6, 675.6, 516.8, 14.7, 3, 2, 269.5, 2.823, 2.826, 2.829, 1.125, 1.127, 1.128
   ``corner_turn/gate_s1/gate``, 18, 60.5, 139.9, 689.4, 551.5, 18.8, 5, 2, 477.2, 2.845, 2.848, 2.851, 1.132, 1.133, 1.134
   ``corner_turn/gate_s2/gate``, 17, 47.0, 136.1, 707.7, 553.5, 14.6, 5, 2, 468.9, 2.842, 2.850, 2.864, 1.132, 1.135, 1.139
   ``corner_turn/gate_s3/gate``, 38, 161.3, 430.9, 661.7, 334.2, 67.6, 11, 3, 1474.4, 2.758, 2.783, 2.809, 1.083, 1.092, 1.102
   ``corner_turn/gate_write/gate``, 48, 424.8, 68.0, 228.2, 677.6, 46.8, 11, 3, 1312.7, 2.694, 2.708, 2.721, 1.059, 1.064, 1.069
   ``input_stage/head_gate/gate``, 51, 101.3, 196.6, 43.3, 780.1, 46.5, 9, 2, 931.8, 2.566, 2.573, 2.584, 1.011, 1.015, 1.020
   ``lanes[0].beam_lane/gate_l0/gate``, 63, 234.7, 185.2, 1041.8, 687.6, 11.9, 24, 3, 1852.3, 2.832, 2.869, 2.956, 1.121, 1.134, 1.164
   ``lanes[0].beam_lane/gate_l1/gate``, 64, 211.7, 136.1, 1033.0, 572.6, 10.3, 25, 3, 1354.3, 2.849, 2.855, 2.865, 1.130, 1.133, 1.137
   ``lanes[0].beam_lane/gate_l2/gate``, 43, 131.5, 90.7, 1076.3, 485.7, 18.2, 9, 2, 681.4, 2.868, 2.874, 2.879, 1.130, 1.134, 1.137
   ``lanes[0].beam_lane/gate_l3/gate``, 50, 119.5, 151.2, 1103.6, 423.4, 8.7, 9, 2, 959.0, 2.734, 2.745, 2.755, 1.074, 1.078, 1.082
   ``lanes[1].beam_lane/gate_l0/gate``, 63, 141.6, 234.4, 1185.5, 712.4, 20.2, 21, 3, 1773.6, 2.849, 2.865, 2.878, 1.130, 1.136, 1.141
   ``lanes[1].beam_lane/gate_l1/gate``, 64, 180.0, 151.2, 1262.1, 558.1, 10.7, 25, 3, 1371.0, 2.604, 2.612, 2.621, 1.020, 1.024, 1.028
   ``lanes[1].beam_lane/gate_l2/gate``, 43, 70.6, 83.2, 1375.1, 508.6, 6.3, 9, 2, 623.7, 2.656, 2.659, 2.664, 1.065, 1.067, 1.069
   ``lanes[1].beam_lane/gate_l3/gate``, 50, 108.5, 136.1, 1466.5, 481.8, 2.4, 9, 2, 963.9, 2.618, 2.627, 2.632, 1.036, 1.040, 1.043
   ``lanes[2].beam_lane/gate_l0/gate``, 63, 287.0, 279.7, 1373.4, 777.4, 37.0, 34, 4, 2494.6, 2.393, 2.423, 2.470, 0.938, 0.948, 0.964
   ``lanes[2].beam_lane/gate_l1/gate``, 64, 204.5, 143.6, 1374.7, 633.3, 30.0, 25, 3, 1472.1, 2.598, 2.604, 2.624, 1.017, 1.021, 1.031
   ``lanes[2].beam_lane/gate_l2/gate``, 43, 119.0, 75.6, 1359.3, 461.7, 5.2, 9, 2, 668.4, 2.661, 2.663, 2.666, 1.066, 1.068, 1.069
   ``lanes[2].beam_lane/gate_l3/gate``, 50, 174.2, 124.7, 1312.7, 420.6, 21.8, 9, 2, 1068.6, 2.528, 2.537, 2.543, 1.011, 1.015, 1.017
   ``lanes[3].beam_lane/gate_l0/gate``, 63, 217.9, 223.0, 1505.9, 793.2, 53.8, 26, 3, 2033.8, 2.411, 2.421, 2.464, 0.950, 0.954, 0.967
   ``lanes[3].beam_lane/gate_l1/gate``, 64, 211.2, 79.4, 1605.3, 632.6, 1.9, 18, 2, 1077.9, 2.691, 2.696, 2.703, 1.050, 1.052, 1.056
   ``lanes[3].beam_lane/gate_l2/gate``, 43, 173.3, 60.5, 1623.1, 563.0, 18.8, 9, 2, 707.0, 2.618, 2.621, 2.626, 1.026, 1.028, 1.031
   ``lanes[3].beam_lane/gate_l3/gate``, 50, 183.4, 143.6, 1617.4, 495.1, 5.7, 9, 2, 1253.9, 2.473, 2.479, 2.487, 0.975, 0.977, 0.981
   ``motion/stage_gate[1].gate/gate``, 12, 78.2, 34.0, 673.8, 457.1, 10.2, 3, 2, 166.4, 2.808, 2.809, 2.810, 1.119, 1.120, 1.121
   ``motion/stage_gate[2].gate/gate``, 12, 81.1, 37.8, 687.2, 450.1, 12.9, 3, 2, 208.8, 2.988, 2.989, 2.990, 1.181, 1.182, 1.183
   ``motion/stage_gate[3].gate/gate``, 12, 61.9, 15.1, 691.6, 432.2, 14.8, 3, 2, 171.9, 2.973, 2.975, 2.977, 1.176, 1.177, 1.178
   ``motion/stage_gate[4].gate/gate``, 52, 91.2, 430.9, 716.3, 335.2, 63.0, 11, 3, 1565.3, 2.839, 2.854, 2.885, 1.117, 1.122, 1.132
   ``motion/stage_gate[5].gate/gate``, 60, 151.2, 415.8, 782.4, 338.2, 97.1, 31, 4, 2405.1, 2.743, 2.770, 2.831, 1.079, 1.089, 1.108
   ``motion/stage_gate[6].gate/gate``, 65, 270.7, 393.1, 848.4, 358.5, 81.1, 25, 4, 2291.6, 2.568, 2.593, 2.628, 1.026, 1.034, 1.047
   ``motion/stage_gate[7].gate/gate``, 65, 336.0, 317.5, 879.5, 399.5, 83.1, 33, 4, 2717.1, 2.577, 2.604, 2.668, 1.028, 1.038, 1.060
   ``motion/stage_gate[8].gate/gate``, 65, 279.4, 253.3, 872.5, 448.7, 79.8, 30, 4, 2088.3, 2.569, 2.584, 2.638, 1.027, 1.031, 1.048
   ``motion/stage_gate[9].gate/gate``, 50, 271.7, 192.8, 847.3, 505.1, 45.9, 14, 3, 1449.5, 2.573, 2.590, 2.631, 1.029, 1.034, 1.048
   ``motion/stage_gate[10].gate/gate``, 42, 395.5, 359.1, 752.6, 651.5, 111.3, 21, 4, 2567.3, 2.619, 2.671, 2.783, 1.053, 1.071, 1.108
   ``output_stage/gate_address/gate``, 6, 20.2, 18.9, 1311.8, 106.5, 10.6, 3, 2, 106.1, 2.556, 2.558, 2.560, 1.019, 1.020, 1.021
   ``output_stage/gate_hold/gate``, 205, 658.6, 204.1, 1380.6, 447.8, 19.2, 49, 4 to 5, 5386.5, 2.306, 2.489, 2.543, 0.912, 0.985, 1.007
   ``output_stage/gate_main/gate``, 34, 243.8, 68.0, 1648.9, 147.3, 71.6, 11, 3, 912.8, 2.519, 2.533, 2.553, 0.997, 1.003, 1.010
   ``output_stage/gate_o1/gate``, 77, 550.6, 64.3, 1349.7, 335.0, 11.3, 31, 5, 2151.6, 2.386, 2.403, 2.423, 0.956, 0.961, 0.967
   ``output_stage/gate_s14/gate``, 6, 49.0, 7.6, 965.3, 499.6, 17.3, 3, 2, 105.4, 2.902, 2.904, 2.905, 1.155, 1.155, 1.156
   ``output_stage/gate_s15/gate``, 6, 31.2, 11.3, 990.1, 484.5, 12.7, 3, 2, 95.6, 2.895, 2.897, 2.900, 1.152, 1.153, 1.154
   ``output_stage/gate_s16/gate``, 6, 25.4, 11.3, 1003.5, 468.1, 12.0, 3, 2, 91.5, 2.779, 2.780, 2.781, 1.096, 1.097, 1.097
   ``output_stage/gate_s17/gate``, 6, 19.7, 15.1, 1020.6, 452.3, 7.0, 3, 2, 94.5, 2.785, 2.785, 2.786, 1.098, 1.098, 1.098
   ``output_stage/gate_skid/gate``, 34, 245.3, 49.1, 1567.3, 131.6, 6.9, 11, 3, 678.7, 2.581, 2.590, 2.595, 1.031, 1.034, 1.036
   ``output_stage/gate_word/gate``, 64, 358.1, 26.5, 1493.8, 101.3, 29.7, 21, 3, 1395.7, 2.430, 2.445, 2.463, 0.970, 0.976, 0.982
   ``output_stage/gate_write/gate``, 64, 697.9, 79.4, 1319.4, 132.2, 12.2, 32, 5, 2774.4, 2.443, 2.472, 2.527, 0.975, 0.984, 1.003
   ``steering/coef[0].gate_address/gate``, 8, 23.0, 15.1, 435.7, 923.7, 10.0, 3, 2, 122.6, 2.963, 2.963, 2.964, 1.192, 1.192, 1.192
   ``steering/coef[0].gate_dout/gate``, 64, 419.0, 64.3, 914.5, 990.4, 16.5, 27, 4, 1668.5, 2.382, 2.400, 2.417, 0.938, 0.944, 0.950
   ``steering/coef[1].gate_address/gate``, 8, 29.3, 15.1, 478.0, 919.5, 12.3, 3, 2, 124.9, 2.961, 2.961, 2.962, 1.191, 1.192, 1.192
   ``steering/coef[1].gate_dout/gate``, 64, 703.2, 26.5, 1264.2, 986.9, 10.0, 26, 4, 2513.1, 2.524, 2.571, 2.624, 0.993, 1.009, 1.028
   ``steering/gate_write/gate``, 20, 249.1, 52.9, 236.6, 959.9, 61.4, 9, 3, 722.9, 2.767, 2.796, 2.836, 1.118, 1.128, 1.142
   ``steering/upper_tag.gate_s11/gate``, 1, 0.0, 0.0, 864.7, 621.8, 7.6, 0, 0, 6.3, 2.970, 2.970, 2.970, 1.184, 1.184, 1.184
   ``steering/upper_tag.gate_s12/gate``, 1, 0.0, 0.0, 881.5, 621.8, 5.7, 0, 0, 4.4, 2.741, 2.741, 2.741, 1.112, 1.112, 1.112
   ``steering/upper_tag.gate_s13/gate``, 1, 0.0, 0.0, 898.3, 621.8, 4.3, 0, 0, 2.9, 2.740, 2.740, 2.740, 1.112, 1.112, 1.112

Register groups
---------------

Port registers are those on paths from the input ports (the clock, reset, scan
enable and test mode apart) and to the output ports. For a group, the levels
are the clock cells from ``clk`` to a register, the gate included, the buffers
are those on the registers' paths from ``clk``, and the wire is that of the
nets those cells drive, the clock port's net included.

=================  =====  ================  ==============  =====  =======  ========  ==========  ===================  ===================
group              regs   box (um)          centroid (um)   units  buffers  levels    wire (um)   slow min, mean, max  fast min, mean, max
=================  =====  ================  ==============  =====  =======  ========  ==========  ===================  ===================
ungated registers  167    1366.1 x 888.3    699.2, 497.7    7      103      13 to 15  17,940.8    2.546 2.931 3.854    1.014 1.149 1.502
port registers     108    1681.0 x 982.8    703.1, 530.1    9      127      11 to 15  22,526.6    2.400 2.582 2.994    0.944 1.020 1.140
all registers      3,437  1681.9 x 1005.5   894.2, 574.3    13     1,429    11 to 17  142,970.4   2.306 2.686 3.854    0.912 1.065 1.502
=================  =====  ================  ==============  =====  =======  ========  ==========  ===================  ===================

The 1,429 buffers of all registers are the 1,431 tree buffers without the two
that drive nothing.

Macro clock chains
------------------

Every macro is fed from the root through six clock cells. The wire counts from
the root buffer's output, which the chains share.

===================================  ======  =========  =========  =========
macro                                stages  wire (um)  slow (ns)  fast (ns)
===================================  ======  =========  =========  =========
``corner_turn/ct[0].memory/memory``  6       775.0      1.076      0.420
``corner_turn/ct[1].memory/memory``  6       814.6      1.101      0.428
``corner_turn/ct[2].memory/memory``  6       1,033.6    1.157      0.446
``corner_turn/ct[3].memory/memory``  6       1,079.1    1.201      0.461
``output_stage/memory/memory``       6       1,041.9    1.071      0.420
``steering/coef[0].memory/memory``   6       1,363.5    1.327      0.505
``steering/coef[1].memory/memory``   6       1,827.4    1.545      0.582
===================================  ======  =========  =========  =========

Top tree
--------

The top tree runs from ``clk`` to the clock pins of the gates and of the
ungated registers.

========================================  ==========================================
figure                                    release 1.1
========================================  ==========================================
tree buffers                              205, of which ``clkbuf_5_4_0_clk_regs``
                                          drives nothing
gates and ungated registers               85 and 167, at 6 to 16 levels from ``clk``
wire, routed                              32,066.2 um, the clock port's net included
gate clock pins, slow (ns)                min 1.462, mean 2.114, max 2.831
gate clock pins, fast (ns)                min 0.569, mean 0.834, max 1.125
========================================  ==========================================

===================  =  =  ==  ==  ==  ==  ==  ==  ==  ===  ==
levels from ``clk``  6  7  8   9   10  11  12  13  14  15   16
===================  =  =  ==  ==  ==  ==  ==  ==  ==  ===  ==
gates                5  2  13  10  7   31  9   3   2   0    3
ungated registers    0  0  0   0   0   0   0   4   0   163  0
===================  =  =  ==  ==  ==  ==  ==  ==  ==  ===  ==

The four ungated registers at 13 levels are the port registers that the ECO
stage hung from ``clknet_2_0_1_clk_regs``.

Spread registers
----------------

No gate has registers in more than one unit. 38 gates have a register box
above 400 um (half perimeter). Each family below was traced from the nets on
its registers' D and Q pins. Positions are in um, as (x, y), on a die of
1720.7 x 1147.2 um. The four corner-turn banks are stacked at x 10 to 607,
with ``ct[0]`` and ``ct[1]`` facing each other across the channel from y 130
to 210 and ``ct[2]`` and ``ct[3]`` across the channel from y 448 to 528. The
steering macros lie along the north edge above y 1015, ``coef[0]`` from x 54
to 838 and ``coef[1]`` from x 882 to 1667, and the output macro along the
south edge from x 926 to 1711.

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - cause
   * - ``configuration/calibration_entry[*]``
     - 16
     - each bit's 16 copies gather at that bit's multiplexer
   * - ``corner_turn/ct[2].gate_dout``, ``ct[3].gate_dout``, ``steering/coef[*].gate_dout``, ``corner_turn/gate_write``, ``output_stage/gate_write``
     - 6
     - registers strung along macro pin rows, each near its own pin or multiplexer
   * - ``output_stage/gate_hold``, ``gate_o1``
     - 2
     - registers beside the lane or lane pair they take from
   * - ``motion/stage_gate[4]`` to ``[10]``, ``corner_turn/gate_s3``, ``calibrate/gate_m2``, ``gate_b0``
     - 10
     - data, residual angle and tags of one stage follow separate chains
   * - ``calibrate/gate_m1``
     - 1
     - products at the adder tree, tags on their own chain
   * - ``gate_l0`` of ``lanes[0]``, ``lanes[2]`` and ``lanes[3]``
     - 3
     - not traced

Calibration entries. Each of the 16 entries' 32 registers spans 316 to 399 um
by 174 to 219 um, and the 16 centroids lie within 52 x 19 um of one another,
so the boxes cover the same region, 419.0 x 219.2 um around (257.1, 786.1).
Bit b of every entry takes its D input from the same net,
``input_stage/head_data[b]`` through buffers (an inverter for the bits that
reset to one), and drives one input of the 16-to-1 multiplexer of bit b, which
feeds ``calibrate/coefficient[b]``. The placer therefore keeps the 16 copies
of each bit together beside their own multiplexer, and every entry has one
register in each of the 32 clusters. A bit's copies lie in a box of 111.5 um
half perimeter (median of the 32 bits, at most 227.5 um), and their centroid
lies 14.0 um (median, at most 27.1 um) from that of the cells of the bit's own
multiplexer (31 cells for most bits). For 445 of the 512 registers the nearest
of the others is a copy of the same bit, and for 12 it is a register of the
same entry.

Registers along a macro's pins. The read data registers of ``ct[2]`` and
``ct[3]`` take their D inputs from the banks' read data pins, which run along
575 um of the macro edge (x 21 to 596). Each register stays beside its own
pin, at a median of 43.6 um (``ct[2]``) and 34.2 um (``ct[3]``), which fills
the channel between the two banks with boxes of 580.8 x 41.6 and 554.4 x 18.9
um. The registers of ``ct[0]`` and ``ct[1]`` are drawn further toward the bank
multiplexer at the east end of their channel (median 144 um and 59 um from
their pins), and their boxes stay below 400 um. In the steering unit each
coefficient bus bit is a 2-to-1 multiplexer between bit b of ``coef[0]`` and
bit b of ``coef[1]``, whose pins lie 828.5 um apart (median). The multiplexer
sits beside the ``coef[1]`` register (median 32.6 um), which lies beside its
own pin (median 39.0 um), so the ``coef[1]`` registers run along their 763 um
pin row (703.2 x 26.5 um). The ``coef[0]`` registers are drawn east along the
same edge toward the multiplexers, at a median of 540 um from their own pins
and 235 um from their multiplexer (419.0 x 64.3 um). The write data registers
of the corner turn (``corner_turn/gate_write``) each drive the same bit's data
pin of all four banks, whose pins share one x, and lie a median 35.5 um from
that x, across 424.8 um. Those of the output stage
(``output_stage/gate_write``) each drive one data pin of the output macro and
lie a median 8.4 um from it in x, along the 778 um pin row (697.9 x 79.4 um).

Output stage. Of the 205 registers of ``gate_hold``, 200 hold the lanes' sums,
and each lies beside the sum register of its own lane (median 41.9 um). The
four lanes stand side by side, so the four groups of 50 sit at (1161.7,
418.9), (1516.8, 477.5), (1274.7, 417.8) and (1602.3, 481.3) for lanes 0 to 3,
and the box is 658.6 x 204.1 um. The 77 registers of ``gate_o1`` form four
components of 19 registers, each within 93 x 30 um. Components 0 and 1 select
between the sums of lanes 0 and 2 and sit at x 1116 and 1210, components 2 and
3 select between lanes 1 and 3 and sit at x 1489 and 1589, so the box is 550.6
x 64.3 um.

Stages with separate chains. A motion stage gate clocks three groups that
belong to three chains, and the placer lays out each chain along its own path.
The rotation data rise from ``corner_turn/sample`` at (623.6, 193.1) toward
the multipliers of calibrate, with the stage's x and y registers at y 202
(stage 4), 228, 264, 324, 396, 470 and 612 (stage 10). The residual angle
registers stay between y 282 and 456. The tags stay beside the corner turn's
own tag registers, with centroids at (745 to 806, 577 to 598). Stage 4
therefore spans 91.2 x 430.9 um, and the boxes grow shorter as the data rise
toward the tags (430.9 to 192.8 um from stage 4 to 9). At stage 10 the tags
split by destination. The channel, group and matrix bits lie at about (490 to
510, 845 to 883), beside the steering address registers that they feed, the
shift and first bits at (867 to 885, 523 to 546), beside
``calibrate/shift_m1``, and the data at (788 to 811, 612), so the box is 395.5
x 359.1 um. The same split widens ``corner_turn/gate_s3`` (24 sample registers
at (623.6, 193.1), the 14 tags at (701 to 750, 542 to 599)),
``calibrate/gate_m2`` (sums at x 987 to 1041, y 773 to 913, shift and first at
y 512 to 524) and ``calibrate/gate_b0`` (broadcast data at y 697 to 849, shift
and first at y 497 to 516). The shift and first bits travel a southern chain
toward the output stage's tag registers.

Calibration multiply. ``calibrate/gate_m1`` clocks the eight 22-bit partial
products and nine tags. Each product register lies at the input of the adder
tree that sums four products into each of ``rounded_i`` and ``rounded_q``
(1,011 cells over 322.8 x 344.0 um around (927.9, 814.0)), 13.7 to 21.4 um
from its loads (median per product), and up to 344 um (median, ``x_ci_high``)
from the multiplier that drives it. The eight multipliers, of 700 to 744 cells
each, lie side by side from x 479 to 903 between the coefficient registers (x
471 to 539) and the adders, the high bytes' products in a northern row and the
low bytes' in a southern one. The 176 product registers span 368.6 x 347.8 um,
and the shift and first tags at y 523 to 539 stretch the box to 384.0 x 461.2
um.

Placement estimate against extraction
-------------------------------------

``cts.odb`` is the tree step's database. ``eco.odb`` carries the same tree
with the four buffers that the ECO stage added for hung port registers, 378
instances added after the tree step in all (hold cells, buffers and antenna
diodes), and small moves (at most 7.1 um for 34 registers and 10.9 um for 38
clock buffers and gates). The report on each:

=====================================  ===========================  ===========================
figure                                 ``cts.odb``, placement       ``eco.odb``, extracted
                                       estimate
=====================================  ===========================  ===========================
insertion delay, slow, mean (ns)       2.865                        2.686
insertion delay, slow, range (ns)      2.559 to 3.410 (0.851)       2.306 to 3.854 (1.549)
insertion delay, fast, mean (ns)       1.185                        1.065
insertion delay, fast, range (ns)      1.045 to 1.392 (0.347)       0.912 to 1.502 (0.590)
latest register, slow                  ``calibrate/gate_m2``,       ``input_stage/write_pair``,
                                       3.410 ns                     3.854 ns
gate clock pins, slow (ns)             1.671 to 2.990, mean 2.254   1.462 to 2.831, mean 2.114
ungated registers, slow (ns)           2.794 to 3.067, mean 2.884   2.546 to 3.854, mean 2.931
clock wire (um)                        131,759.5 (half perimeter)   148,478.3 (routed)
clock net capacitance, typical (pF)    39.51                        38.30
worst clock pin slew, typical (ps)     148.0                        129.1
=====================================  ===========================  ===========================

The two disagree by branch. The seven gates that hang 6 or 7 cells down the
top tree, whose paths from ``clk`` span 306 um a stage from driver to load
against 165 um for the other gates, come out 0.29 ns earlier after routing
(their mean), against 0.18 ns for the mean of all registers. The ungated
branch in the west comes out up to 0.80 ns late. Depth alone does not decide
it, because the steering address gates, 14 cells down, come out 0.21 ns early,
near the mean. Over the 85 gates, the change in mean arrival follows the
routed wire beyond the half perimeter of the nets on the gate's path from
``clk`` (correlation 0.95) and hardly its level (0.10). Over all registers the
two correlations are 0.94 and 0.17, and 412 of the 3,437 registers come out
later than estimated.

The table below gives the mean arrival of a gate's registers at slow. The gate
level counts the clock cells above the gate, the register levels those above a
register, the gate included. The last column sums, over the nets on the path
from ``clk``, the routed length beyond each net's half perimeter.

================================================  =====  ========  ========  =========  ======  ==============
gate or register                                  gate   register  estimate  extracted  change  wire beyond
                                                  level  levels    (ns)      (ns)       (ns)    half perimeter
                                                                                                (um)
================================================  =====  ========  ========  =========  ======  ==============
``output_stage/gate_write/gate``                  6      12        2.795     2.472      -0.323  20
``steering/coef[0].gate_dout/gate``               6      11        2.705     2.400      -0.305  26
``lanes[2].beam_lane/gate_l0/gate``               6      11        2.721     2.423      -0.299  26
``output_stage/gate_hold/gate``                   6      11, 12    2.729     2.489      -0.240  26
``calibrate/gate_m1/gate``                        8      14        2.748     2.524      -0.223  -3
``configuration/calibration_entry[0].gate/gate``  11     15        2.943     2.754      -0.189  -5
``steering/coef[0].gate_address/gate``            14     17        3.174     2.963      -0.210  -1
``corner_turn/ct[3].gate_dout/gate``              8      13        2.749     2.737      -0.013  532
``corner_turn/ct[0].gate_dout/gate``              9      13        2.894     2.975      +0.081  741
``configuration/phase_entry[0].gate/gate``        11     14        2.880     3.065      +0.185  874
``corner_turn/ct[2].gate_address/gate``           12     13, 15    3.115     3.302      +0.186  868
``input_stage/write_pair`` (ungated)                     15        3.056     3.854      +0.798  2,003
================================================  =====  ========  ========  =========  ======  ==============

The late branches run through the corner-turn banks, which block Metal1 to
Metal4. On the path to ``input_stage/write_pair``, ``clknet_3_0_0_clk_regs``
is routed 1,073.6 um (702 um of it on Metal5) against a half perimeter of
227.0 um, and ``clknet_4_1_0_clk_regs`` 1,011.6 um against 604.4 um. The
stages of ``clkbuf_3_0_0_clk_regs`` and ``clkbuf_4_1_0_clk_regs`` take 0.480
and 0.602 ns extracted against 0.191 and 0.315 ns estimated. The 12 clock nets
with the most wire beyond their half perimeter all have drivers at x 98 to 547
and y 195 to 660, among the banks. The 134 clock nets driven from there (x
below 610, y below 670) are routed 1.38 times their half perimeter and the
1,416 others 1.10 times. On the path to ``output_stage/hold_sums[9]`` all but
one stage come out a little faster extracted than estimated (0.150 against
0.153 ns to 0.217 against 0.273 ns), and the clock port's net takes 0.151
against 0.251 ns.

Not checked
-----------

- The placer's own weights (timing-driven net weights, whether it saw the
  clock nets) were not read. The causes above come from where the connected
  cells lie.
- The first-stage gates of lanes 0, 2 and 3 (``gate_l0``, 218 to 287 um by
  185 to 280 um) were not traced.
- The comparison of the two databases is at the slow corner only, and
  includes the cells and moves after the tree step as well as the change of
  parasitics. No run of the report on ``grt.odb`` was made.
- The correlations use each net's half perimeter, not the Steiner length
  that the estimate builds.
- The queries behind the causes and the comparison are not in the
  repository, and no check holds these figures.
