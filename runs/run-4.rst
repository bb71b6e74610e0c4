Run 4: parasitics by corner and a late first CORDIC stage
=========================================================

Run 4 made the three changes that ``run-3.rst`` ends with: the flow estimates
wire capacitance by corner as sign-off extracts it, the clock branch behind the
gate of the first CORDIC stage is delayed by five buffers, and a clock gate
enable whose driver stands more than 100 um away gets a buffer beside the
driver (43 of them). It ran in ``build/flow/run4`` in 26.7 minutes and was
judged by a whole sign-off run with ``-D build=build/flow/run4``.

With the corner parasitics the flow saw the tree database at -0.35 ns setup and
-0.55 ns hold at first. Repair after the tree reached +0.41 ns and +0.10 ns, and
repair at global routing +0.216 ns. Global routing ended without overflow, and
detailed routing went from 7,023 violations to none, then to none again after
three antenna diodes.

Results
-------

==========================================  ============  ============
figure                                      run 3         run 4
==========================================  ============  ============
setup slack, slow corner (ns)               -0.355        +0.024
hold slack, fast corner (ns)                +0.012        +0.057
slew pins over, slow corner                 2             1
port skew, slow corner (ns)                 0.291         0.864
clock pins over 150 ps at typical           0             5
design area (um2)                           1,102,868     1,107,609
==========================================  ============  ============

The verdict was ``SIGNOFF FAIL dbf (not signed off): 26 passed; failed: slack,
clocks; open: electrical``. The slack check failed only on the pending row of
run 3, under which nothing failed any more. DRC found no marker in 1,850 s, and
LVS, rtl, IR drop, power and the own checks passed (idle power 11.47% of load).
Setup and hold are met. Three items fail instead::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst corner_turn/ct[0].memory/memory/A_ADDR[1] 0.6013 ns (at most 0.5952)
    fail port_skew/func/slow_1p08V_125C/clk: 0.86386 ns (at most 0.5), motion/tag0[7]$_DFF_P_/CLK at 3.139, mean 2.275; 2 of 108 port registers over
    fail slew/func/typ_1p20V_25C: 163.1 ps (at most 150), input_stage/head_valid$_DFF_PN0_/CLK; 5 of 3386 pins over

The delayed branch also clocks ``motion/tag0``, and two of its flops end scan
chains, so they count as port registers and lie 0.86 ns from the mean. The
clock slew miss is a leaf buffer of the register tree whose five registers lie
far apart: the far end of its 0.212 pF net sees 163 ps. The address miss is a
macro input at the end of a long wire, 6 ps over the macro's 0.6 ns.

Macro clock lead
----------------

With sign-off's extracted parasitics, ``make clock-report`` on this database
gives the least lead to ``steering/coef[1]``, whose chain is the longest:

=======================  ==========  ==========  ==========  ==========
macro                    lead slow   lead fast   hold slow   hold fast
=======================  ==========  ==========  ==========  ==========
``corner_turn/ct[0]``    1.164       0.541       +0.616      +0.303
``corner_turn/ct[1]``    1.127       0.529       +0.578      +0.291
``corner_turn/ct[2]``    0.964       0.476       +0.307      +0.189
``corner_turn/ct[3]``    0.981       0.481       +0.300      +0.175
``output_stage``         1.057       0.495       +0.156      +0.114
``steering/coef[0]``     0.926       0.444       +0.272      +0.169
``steering/coef[1]``     0.703       0.361       +0.427      +0.239
=======================  ==========  ==========  ==========  ==========

Times are in ns. The flow's estimate at the clock tree step gave at least
0.960 ns and 0.501 ns, so the routed chain to ``steering/coef[1]`` is slower
than estimated, and that macro misses the specification's 0.8 and 0.4 ns.
Hold is met on every macro pin.

With the pending rows for these misses, ``signoff run --only
slack,clocks,electrical`` gives slack PASS and clocks and electrical OPEN.
``build/dbf`` was rebuilt from the committed scripts after run 7, and its
netlist is identical to run 4's.

Fix
---

Run 7 delays only the ``x0`` and ``y0`` registers of the first CORDIC stage, with
a chain of five buffers after each of their leaf buffers, and leaves ``tag0`` on
the tree. A leaf clock buffer whose registers lie more than 250 um apart is
cloned, and each clone stands at the centre of its registers. Every macro input
whose driver stands more than 100 um away gets a buffer just outside the
keep-out. Runs 5 and 6 rebuilt ``build/dbf`` with run 4's settings and with the
macro input buffers alone, and were stopped before they finished, once the
sign-off of run 4 had shown these misses.

.. image:: run-4.png
   :width: 600
