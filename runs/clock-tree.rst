Clock tree and the early macro clock
====================================

The tree is built by the flow's clock tree step with a cluster size of 8,
a cluster diameter of 60 um and buffers every 100 um, because sg13g2 Liberty
limits the fanout of clock nets to 8 as well. Before the tree is built,
``flow/cts_prepare.tcl`` takes the seven macros' ``A_CLK`` pins off the clock
net. The tree builder then balances only the registers and the 83 clock gates.
It builds one tree to the gates and one to the 166 ungated registers, and a
subtree below each gate. ``flow/cts_finish.tcl`` hangs the macros near the root
afterwards, delays the register tree at its root until every macro leads its
earliest neighbour register by 0.85 ns at the slow corner and 0.45 ns at the
fast one, reads the SDC again and repairs setup and hold at both corners. The
specification asks for 0.8 ns and 0.4 ns. The extra 0.05 ns covers the change
from placement parasitics to extracted ones.

A neighbour register is one that drives a macro input or takes its read data,
traced through buffers. ``make clock-report`` prints the leads, the hold slack
on the macro pins and the spread of the port registers.

First attempt: one macro clock net
----------------------------------

A buffer beside the clock pin drove one net across the die to a buffer at each
macro. On the trial placement the step printed::

    macro clock lead after 0 delay buffers: 0.774 ns slow, 0.227 ns fast
    macro clock lead after 1 delay buffers: 1.078 ns slow, 0.315 ns fast
    macro clock lead after 2 delay buffers: 1.206 ns slow, 0.367 ns fast
    macro clock lead after 3 delay buffers: 1.334 ns slow, 0.421 ns fast
    macro clock lead after 4 delay buffers: 1.462 ns slow, 0.475 ns fast

The fast corner needed four delay buffers, and the slow lead grew to 1.46 ns.
The clock path to ``steering/coef[1]`` shows why. The net across the die puts
0.57 ns of wire delay in front of the macro at the fast corner and 0.75 ns at
the slow one::

    0.07    7.64 ^ dbf_macro_clock_root/X (sg13g2_buf_16)          fast
    0.57    8.21 ^ dbf_macro_clock_buffer_6/X (sg13g2_buf_8)
    0.19    7.84 ^ dbf_macro_clock_root/X (sg13g2_buf_16)          slow
    0.75    8.59 ^ dbf_macro_clock_buffer_6/X (sg13g2_buf_8)

Wire delay hardly changes between corners, while the buffers of the register
tree are about twice as fast at the fast corner. The lead at the fast corner
was therefore a third of the slow one, and meeting 0.4 ns there cost the macro
input paths 1.5 ns at the slow corner. The stall into the macro read enables
fell from +1.91 ns at placement to +0.28 ns.

Fix: buffered chains
--------------------

The root buffer now drives a chain of ``sg13g2_buf_4`` to each macro, with the
same number of stages in every chain and at most 400 um between stages (five
stages for the longest route of 1,632 um). The chains run up from the clock pin
through the free column between the corner-turn banks and the output FIFO, then
across to the pin edge of each macro. The macro latency is then mostly buffer
delay and scales between corners like the register tree.

=====================================  ===============  ===============  ======
figure                                 one net (trial)  chains (trial)   run 1
=====================================  ===============  ===============  ======
lead before delay buffers, slow (ns)   0.774            0.425            0.640
lead before delay buffers, fast (ns)   0.227            0.304            0.369
delay buffers at the register root     4                3                1
least lead after repair, slow (ns)     1.476            0.999            0.959
least lead after repair, fast (ns)     0.481            0.504            0.483
stall into macro read enables (ns)     +0.276           +0.180           +1.184
least hold on macro pins, slow (ns)    +0.775           +0.437           +0.361
least hold on macro pins, fast (ns)    +0.246           +0.306           +0.294
=====================================  ===============  ===============  ======

The trial columns ran on the trial placement and run 1 on the placement of the
first full run, whose tracks changed and whose cells moved slightly. Setup and
hold figures are at the slow and fast corners with placement parasitics.

Run 1
-----

=================================  ========  ========  ========
macro                              A_CLK     lead      lead
                                   slow      slow      fast
=================================  ========  ========  ========
``corner_turn/ct[0]``              1.138     1.241     0.658
``corner_turn/ct[1]``              1.156     1.224     0.649
``corner_turn/ct[2]``              1.241     1.138     0.604
``corner_turn/ct[3]``              1.257     1.123     0.596
``output_stage``                   1.230     1.256     0.666
``steering/coef[0]``               1.374     1.079     0.552
``steering/coef[1]``               1.536     0.959     0.483
=================================  ========  ========  ========

Times are in ns. The chains of the coefficient macros are the longest, so they
lead least. Hold at every macro pin is met without hold buffers, so the hold
buffers that the plan budgeted for about 590 macro pins were not needed. Repair
after the tree found no setup violation and inserted 151 hold buffers, on
scan paths and on the input skid registers.

The registers on port paths (96) lie within 0.280 ns of their mean arrival at
the slow corner and 0.206 ns at the fast one. Each clock gate drives a subtree of its own, built below it, so the gate
stands at the root of its branch. The gates see the clock at 60 to 99% of the
mean register latency (2.52 ns at the slow corner, which includes the one delay
buffer at the root), with a median of 75%.

.. image:: clock-tree.png
   :width: 600

Clock tree buffers are orange, other cells blue and macros grey.
