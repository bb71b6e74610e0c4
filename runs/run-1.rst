Run 1: first routed database and sign-off
=========================================

The first full run took the design from synthesis to GDS in 21.5 minutes on
eight threads (``make final``), with the clock tree of ``clock-tree.rst``. The
whole sign-off run that followed (``make signoff``) took 21 minutes.

Routing
-------

Global routing on Metal2 to Metal5, with capacity held back by 65% on Metal2,
50% on Metal3 and 15% above, ended without overflow:

=======  ==========  ========  ======
layer    resources   demand    usage
=======  ==========  ========  ======
Metal2   129,041     57,241    44.4%
Metal3   224,080     88,667    39.6%
Metal4   318,223     25,301    8.0%
Metal5   379,395     30,644    8.1%
=======  ==========  ========  ======

Antenna repair after global routing cleared 37 violations with one jumper.
Detailed routing went from 6,940 violations to none in five passes. It left
three antenna violations, which 19 diodes and one more routing pass cleared.

Sign-off
--------

The verdict was ``SIGNOFF FAIL dbf (not signed off): 25 passed; failed: rtl,
crossings, slack, electrical``. DRC found no marker in 1,230 s, and LVS, IR drop
(0.12%), routing, antennas and power passed. The failing items:

=================================  ==================================================================
item                               figure
=================================  ==================================================================
slack setup/func/slow              -0.886 ns, 54 of 7,442 endpoints, -18.94 ns in all
electrical slew/func/slow          71 pins, worst ``corner_turn/ct[1].gate_dout/gate/GATE`` 3.42 ns
                                   (2.51 allowed), macro ``A_DIN`` 0.98 ns (0.6 allowed)
electrical capacitance/func/slow   26 ``A_DOUT`` pins, worst ``steering/coef[0]`` ``A_DOUT[28]``
                                   101.4 fF (64 allowed)
electrical fanout                  ``clkbuf_0_lanes[1].beam_lane/clk_l1/X`` drives 16 (8 allowed)
crossings other/rst_n              the entry for ``rst_n`` in shift mode matched nothing
rtl registers                      48 of 3,418 registers' next states differ from the RTL
=================================  ==================================================================

Cause and fix
-------------

Slew, capacitance and setup have one cause. Routed nets came out much longer
than placement estimated them, most of all the buses that go round the
corner-turn banks. One net drives ``A_DIN[25]`` of banks CT0, CT1 and CT2, whose
pins face two different channels, so the wire leaves one channel and goes round
the banks to the other. The worst setup path shows the same effect on the
corner-turn read data::

    1    0.15    2.26    1.80    5.92 ^ corner_turn/_1024_/Y (sg13g2_o21ai_1)
    2    0.04    0.54    0.61    6.58 v corner_turn/_1025_/Y (sg13g2_a21oi_2)

The read data registers of the macros were not placed at the pin edge, so the
``A_DOUT`` wires carry up to 101 fF. Repair now aims at half of every slew and
capacitance limit (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 50) and keeps 0.15 ns of
setup margin, from placement on.

The tree builder left one subtree root with 16 loads. After the tree,
``flow/cts_finish.tcl`` now clones any clock buffer with more than eight loads
and shares the loads by location.

The ``rst_n`` crossing entry for the shift mode was removed, because the shift
mode is not searched for crossings. The rtl check failed on four registers of
the CORDIC's residual angle chain, whose D input is a constant, because the low
bits of each residual angle are fixed by the angle table. Yosys replaces them by
the constant, so the registers that they feed differ from the RTL only in states
that the pipeline never reaches. They are listed as retimed in
``signoff/dbf.toml``.

Own checks
----------

``scripts/own/stall_phases.sh``, ``xcheck.sh`` and ``scan_shift.py`` passed (eight
chains of 423 and 424 flops shift through ``final.v``). The idle standard-cell
power is 6.88 mW against 56.49 mW at load, 12.18% against the 15% limit, at
the typical corner with the flow's extracted parasitics.

.. image:: run-1.png
   :width: 600
