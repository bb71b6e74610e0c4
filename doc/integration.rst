Integration notes
=================

`dbf` is delivered as a hard macro for the radar SoC. It sits between the
Doppler FFT engine, which feeds its west edge, and the detection engine across
the die, which takes its east-edge stream.

Views
-----

``make handoff`` writes the views below under build/dbf/handoff/. They are
built from the committed scripts and are not committed themselves.

=====================  ==============================================
view                   content
=====================  ==============================================
``dbf.gds``            layout, with the kit's cells and SRAMs merged
``dbf.lef``            abstract for placement and routing at the top
``dbf_slow.lib``       timing model at 1.08 V, 125 C
``dbf_fast.lib``       timing model at 1.32 V, -40 C
``dbf.v``              final netlist, with scan
``dbf.spef``           parasitics at each corner
``dbf_func.sdc``       functional constraints
``dbf_shift.sdc``      scan shift constraints
=====================  ==============================================

Pins and routing
----------------

The input stream pins (`s_axis_`) are on the west edge, near the top of the
corner-turn column, and the output stream pins (`m_axis_`) on the east edge
above the output FIFO. `clk`, `rst_n` and the test ports are on the south edge.
Signals use Metal1 to Metal5. TopMetal2 is free for the SoC's routing over the
block. The supply pins are the TopMetal1 stripes (VDD and VSS), and the SoC
joins them from TopMetal2.

Timing budgets
--------------

The block was timed with these budgets outside it, counted from the mean clock
arrival at its port registers:

==============  ===========  ===========  =========================
ports           input delay  output delay  load, driver
==============  ===========  ===========  =========================
``s_axis_*``    3.0 ns       3.0 ns        10 fF, sg13g2_buf_4
``m_axis_*``    3.8 ns       3.8 ns        20 fF, sg13g2_buf_4
others          shift only   shift only    10 fF, sg13g2_buf_4
==============  ===========  ===========  =========================

`m_axis_tready` is the one input used in the cycle it arrives, by the enables
of the output registers. Every other input is registered at the port and every
output comes from a register. `rst_n` is asynchronous and is synchronized
inside the block.

Clock, reset and test
---------------------

The block has one clock, `clk`, at 133 MHz in functional mode and 25 MHz in
scan shift. In functional mode `scan_en` and `test_mode` must be held at 0. In
scan shift both are held at 1, and so is `rst_n`. The eight scan chains run from
`scan_in[i]` to `scan_out[i]`.

Power
-----

The block's own static drop, from its TopMetal1 pins to the cells, is at most
3% of the supply on each rail. The SoC's grid above it adds its own drop. Between frames the block sees no data and
closes every pipeline clock gate.
