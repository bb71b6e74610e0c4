Integration notes
=================

`dbf` is delivered as a hard macro for the radar SoC. It sits between the
Doppler FFT engine, which feeds its west edge, and the detection engine across
the die, which takes its east-edge stream.

Views
-----

``make handoff`` writes the views below under build/dbf/handoff/ from the
routed database. They are built from the committed scripts and are not
committed themselves.

==============================  ====================================================
view                            content
==============================  ====================================================
``dbf.gds``                     layout with fill, the kit's cells and SRAMs merged
``dbf.lef``                     abstract for placement and routing at the top
``dbf.v``                       final netlist, with scan
``dbf_pg.v``                    the same netlist with VDD and VSS connected
``dbf_CORNER.lib``              timing model of the functional mode
``dbf_CORNER.spef``             extracted parasitics
``dbf_MODE_CORNER.sdc``         constraints of ``func`` or ``shift``
==============================  ====================================================

CORNER is one of the three corners below. The cell libraries are the kit's,
and the SRAM views are those of the nearest temperature the kit provides.

=========  =============  ==============  ========================
corner     cells          SRAMs           wire capacitance
=========  =============  ==============  ========================
``slow``   1.08 V, 125 C  1.08 V, 125 C   extracted + 12%
``typ``    1.20 V, 25 C   1.20 V, 25 C    extracted
``fast``   1.32 V, -40 C  1.32 V, -55 C   extracted - 12%
=========  =============  ==============  ========================

The parasitics are extracted as sign-off extracts them, with the kit's rules
and the via resistance of the technology LEF, and the capacitance is then
scaled for each corner.

Each timing model is written in an OpenROAD session that has only its own
corner loaded, because a session with several corners gives the fast model the
slow corner's clock-to-output times. The models come from the functional SDC
without its driving cells, which would otherwise be counted into every arc and
again by the SoC's own drivers. The model writer times the block without the
SDC's 5% derates, so the setup and hold arcs of every input are afterwards
moved by what the derates cost that input. The ``clk`` pin is taken with an
ideal slew, while the block's own timing drives it through sg13g2_buf_4.
Setup and hold at the ports then agree with flat timing of the block to
within 0.07 ns at the slow corner and 0.03 ns at the fast one (run 4). Where
they differ, the models' input checks are slightly pessimistic for setup and
optimistic for hold.

The abstract blocks Metal1 to Metal5 over the whole block. TopMetal1 carries
only the VDD and VSS pins, so it has no obstruction and the SoC may route
between the stripes. TopMetal2 does not appear. ``make handoff`` fails if the
written abstract says otherwise, or if a signal pin is off its edge or layer.

In the block's own SDC the port delays count from the clock arrival at a
register near the mean of the tree, which the SoC cannot name once the block
is a Liberty cell. The hand-off SDC gives each delay against the clock edge at
the ``clk`` pin instead, with that register's arrival at the corner added, so
the SoC reads the file of the corner it times. The input budget of 3.0 ns of
``s_axis_*`` is an input delay of 5.389 ns at the slow corner (run 4).

``rst_n`` is bounded inside the block by a ``set_max_delay`` that ignores
clock latency. The model's arc for it counts from the clock and reads about
2.2 ns better than that bound, so the SoC must time ``rst_n`` as an
asynchronous input.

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

============  ===========  ============  ===================
ports         input delay  output delay  load, driver
============  ===========  ============  ===================
``s_axis_*``  3.0 ns       3.0 ns        10 fF, sg13g2_buf_4
``m_axis_*``  3.8 ns       3.8 ns        20 fF, sg13g2_buf_4
others        shift only   shift only    10 fF, sg13g2_buf_4
============  ===========  ============  ===================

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
