Run 7: clock fixes that cost setup
==================================

Run 7 tried to clear the three misses of run 4 (``run-4.rst``) from the clock
tree step onwards. Only the ``x0`` and ``y0`` registers of the first CORDIC
stage were delayed, by a chain of five buffers after each of their four leaf
buffers. Leaf clock buffers whose registers lay more than 250 um apart were
cloned, 23 of them. Every macro input whose driver stood more than 100 um away
got a buffer just outside the keep-out, 310 of them. The flow took 28 minutes
in ``build/dbf``.

The whole sign-off run was stopped after its timing checks, because they had
already shown a worse result than run 4:

==========================================  ============  ============
figure                                      run 4         run 7
==========================================  ============  ============
setup slack, slow corner (ns)               +0.024        -0.651
setup endpoints missed                      0             48
port skew, slow corner (ns)                 0.864         under 0.5
clock pins over 150 ps at typical           5             1 (151.5 ps)
slew pins over, slow corner                 1             0
design area (um2)                           1,107,609     1,111,169
==========================================  ============  ============

The new clock arrivals changed the hold repair. It put a 0.76 ns delay cell on
the output of ``input_stage/head_user[0]``, whose net feeds the scan input of
the next flop and the bin-end logic as well::

    1    3.6263    0.0508    0.3223    2.5147 v input_stage/head_user[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    4   26.5243    0.1721    0.7611    3.2758 v hold11910/X (sg13g2_dlygate4sd3_1)
                                      -0.6511   slack (VIOLATED)

The delay cell drives ``input_stage/port_in_packet`` through its ``SCD`` pin and
three logic gates, so the hold fix of one scan path sits on the worst setup path
to the corner-turn write address registers and the control tags. The flow did
not see the setup loss, because it estimated the two long nets of that path
(262 fF and 296 fF at sign-off, from input logic in the pair 1 channel to cells
above the column) at a fraction of their routed length.

Decision
--------

Run 4 stays the best routed database: its setup and hold are met, and its three
misses are a clock skew at two scan chain ends, a clock slew 13 ps over the
limit and a macro input 6 ps over. ``flow/cts_finish.tcl`` was returned to the
run 4 steps, and the clock tree step rebuilt from run 4's placement gave the
same database (38,453 instances at the same places). The files of run 4 stand in
``build/dbf``.

A next attempt would give each scan input a branch of its own, so that hold
repair on a scan path delays only that branch, and would then apply the clock
changes of this run.

.. image:: run-7.png
   :width: 600
