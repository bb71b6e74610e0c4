Run 3: setup and hold margins, scan port buffers
================================================

Run 3 kept the settings of run 2 (``run-2.rst``), repaired setup to a margin
of 0.4 ns and hold to 0.1 ns, and gave every scan port a buffer of its own in
the scan stitching. It ran in ``build/dbf`` in 29.7 minutes and was followed by
a whole sign-off run (``make signoff``).

Global routing ended without overflow (Metal2 44.7%, Metal3 39.8%, Metal4 and
Metal5 8.0%). Detailed routing went from 6,988 violations to none in seven
passes. Five diodes cleared the antenna violations that it left, and the
routing after them ended clean as well.

Results
-------

==========================================  ============  ============  ============
figure                                      run 1         run 2         run 3
==========================================  ============  ============  ============
setup slack, slow corner (ns)               -0.886        -0.291        -0.355
setup endpoints missed                      54            8             9
hold slack, fast corner (ns)                +0.002        -0.055        +0.012
slew pins over, slow corner                 71            0             2
capacitance pins over                       26            0             0
ports without a buffer                      11            9             0
design area (um2)                           1,095,783     1,100,108     1,102,868
==========================================  ============  ============  ============

The verdict was ``SIGNOFF FAIL dbf (not signed off): 27 passed; failed: slack,
electrical``. DRC found no marker in 1,520 s, and LVS, IR drop (0.13%) and
power passed. Crossings, rtl and the port buffers pass now. Eight of the nine setup misses are
the bits 12 to 15 of ``motion/x0`` and ``motion/y0``, the first CORDIC stage,
on the path that run 2 already showed. The ninth is
``corner_turn/ct[1].address[0]`` at -0.02 ns. A larger repair margin did not
help, because the flow still saw 0.7 ns more slack on the path than sign-off
did. The registers that the first stage feeds have 1.70 ns to spare::

    motion/x0[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.10    9.46   -0.36 (VIOLATED)
    motion/y0[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.10    9.45   -0.35 (VIOLATED)
    motion/cordic[0].x_out[16]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.11    7.41    1.70 (MET)

The two slew misses are one enable net of a corner-turn clock gate
(``corner_turn/ct[3].gate_dout``), which a four-input NOR drives over 330 um of
wire at 2.725 ns (2.507 allowed). Repair with a slew margin of 50% left it as
it was.

Fix
---

Run 4 makes three changes. The flow estimates the wire capacitance of each
corner as sign-off extracts it, 12% above nominal at the slow corner and 12%
below at the fast one (``flow/parasitics.tcl``), which moved the estimated worst
slack of run 3's clock tree database from +0.41 to +0.13 ns. The clock branch
behind the gate of the first CORDIC stage is delayed by five buffers, which
lends that stage the slack of the stage after it. A clock gate enable whose
driver stands more than 100 um from the gate gets a buffer beside the driver.

.. image:: run-3.png
   :width: 600
