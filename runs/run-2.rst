Run 2: repair margins
=====================

Run 2 changed what run 1 showed (``run-1.rst``): repair aimed at half of every
slew and capacitance limit (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 50) with
0.15 ns of setup margin, the clock tree step split clock buffers with more than
eight loads, and the sign-off configuration dropped the unused ``rst_n`` entry
and listed the constant residual-angle registers as retimed. It ran in its own
build folder and was judged with ``signoff run signoff/dbf.toml --only
electrical,slack,clocks -D build=build/flow/run2``. The flow took 27.5 minutes
on six threads.

The clock tree step reported the split::

    clock net clknet_0_lanes\[1\].beam_lane\/clk_l1: 16 loads shared by 2 buffers

Global routing again ended without overflow, and detailed routing went from
7,006 violations to none.

Results
-------

==========================================  ============  ============
figure                                      run 1         run 2
==========================================  ============  ============
setup slack, slow corner (ns)               -0.886        -0.291
setup endpoints missed                      54            8
hold slack, fast corner (ns)                +0.002        -0.055
hold slack, slow corner (ns)                +0.106        -0.012
hold endpoints missed, fast corner          0             10
slew pins over, slow corner                 71            0
capacitance pins over, slow corner          26            0
clock fanout over 8                         1             0
ports without a buffer                      11            9
clock skew (ns)                             0.557         0.558
design area (um2)                           1,095,783     1,100,108
==========================================  ============  ============

The margins cleared every slew, capacitance and fanout miss. Setup still misses
at the same path, from the corner-turn read data into the first CORDIC stage.
A weak gate still drives the wire to the motion compensation unit, and that
unit's clock branch is 0.59 ns earlier than the corner turn's::

    1   81.8468    1.2431    1.0501    5.3650 ^ corner_turn/_1024_/Y (sg13g2_o21ai_1)
    1   87.3935    0.2064    0.6423    6.0073 ^ corner_turn/wire11610/X (sg13g2_buf_4)
                                       -0.2909   slack (VIOLATED)

After repair at global routing the flow estimated +0.151 ns on this path, so
the estimate was 0.44 ns better than sign-off. Sign-off times the slow corner
with 12% more wire capacitance than the flow's nominal estimate, and the fast
corner with 12% less. The new hold misses are scan paths from a flop's output
straight into the next flop's ``SCD``, across clock branches that differ by
0.2 ns at the fast corner.

The port buffer check failed in run 1 as well. The scan chains are stitched
after the flow has buffered the ports, so most scan ports meet a flop directly.

Fix
---

Run 3 repairs setup to a margin of 0.4 ns and hold to 0.1 ns, and the scan
stitching puts a buffer of its own at each scan port.

.. image:: run-2.png
   :width: 600
