Run 9: parasitics fitted to extraction, scan hold kept apart
============================================================

Run 9 ran the flow of commit e551483 from a clean checkout (``make final`` in
21 minutes at eight threads). It differs from run 8 in two ways. The wire
parasitics of Metal2 to Metal5 follow a fit to sign-off's extraction of run 4
(``make correlation``), and after each hold repair a scan input that sits
behind a hold cell with functional loads is moved ahead of it and hold is
repaired again (``flow/scan_hold.tcl``). The scan branches of run 8 are gone.

The clock tree step split 149 leaf nets and added three delay buffers at the
register root for the macro lead, as in run 8. Hold repair after the tree put
231 cells in, five scan inputs were then moved ahead of shared hold cells and
got five cells of their own, and repair at global routing added 34 more with
none shared. Global routing ended without overflow (Metal2 44.5%, Metal3
40.1%), and detailed routing ended with no violation.

Results
-------

==========================================  =============  =============
figure                                      run 8          run 9
==========================================  =============  =============
setup slack, slow corner (ns)               +0.551         +0.734
hold slack, fast corner (ns)                +0.023         +0.087
port skew, slow corner (ns)                 0.326          0.321
clock pins over 150 ps at typical           0              0
slew pins over, slow corner                 0              0
least macro clock lead, slow / fast (ns)    0.996 / 0.490  1.016 / 0.496
hold cells on scan and functional loads     4              0
standard-cell area (um2)                    620,543        594,566
utilization, cells and macros               59.8%          58.4%
==========================================  =============  =============

``signoff run --only slack,clocks,electrical,routing,antenna`` passed every
item. The own checks on the routed database::

    PASS scan hold: 270 hold cells, 177 on scan branches only, none on a net that also feeds functional inputs
    PASS clock lead: least lead 1.016 ns slow, 0.496 ns fast (at least 0.8 and 0.4), 7 macros

The ECO stage found nothing to repair and wrote its products unchanged::

    routed database
      slew and capacitance at slow: 0 pins over
      slew and capacitance at typ: 0 pins over
      clock pins over 150 ps at typ: 0, worst 56.6 ps
      setup at slow: WNS 0.7341 ns, TNS 0.0000 ns; hold at fast: WNS 0.0892 ns
    nets to route again: 0

Flow against sign-off
---------------------

``make correlation`` times the database after global routing as the flow
does, with the flow's parasitics estimated from the saved global route, and
lists sign-off's ten worst setup endpoints at the slow corner. The difference
is the flow's slack less sign-off's, so a positive figure is slack that the
flow saw and sign-off did not.

Run 4, with the platform's parasitics (ns):

==================================  ========  ==========
endpoint                            sign-off  difference
==================================  ========  ==========
``corner_turn/ct[3].address[0]``    0.024     +0.423
``corner_turn/ct[3].gate_address``  0.060     +0.466
``corner_turn/ct[3].address[7]``    0.060     +0.466
``corner_turn/ct[3].address[6]``    0.061     +0.468
``corner_turn/ct[3].address[1]``    0.068     +0.427
``corner_turn/ct[1].address[7]``    0.145     +0.523
``control/shift_tag[0][2]``         0.150     +1.096
``corner_turn/ct[1].address[0]``    0.153     +0.554
``corner_turn/ct[1].address[6]``    0.154     +0.542
``corner_turn/ct[0].address[6]``    0.159     +0.509
mean                                          +0.547
==================================  ========  ==========

Run 9, with the fitted parasitics (ns):

===========================================  ========  ==========
endpoint                                     sign-off  difference
===========================================  ========  ==========
``motion/angle1[11]``                        0.734     -0.121
``calibrate/y_ci_low[20]``                   0.749     -0.325
``calibrate/y_ci_high[19]``                  0.779     -0.369
``calibrate/y_cq_high[21]``                  0.801     -0.391
``input_stage/port_in_packet``               0.810     -0.100
``calibrate/x_ci_high[19]``                  0.819     -0.418
``motion/cordic[4].x_out[16]``               0.823     -0.390
``calibrate/x_cq_high[20]``                  0.824     -0.397
``calibrate/y_cq_high[19]``                  0.840     -0.383
``motion/residual_angle[4].next.z_out[15]``  0.848     -0.338
mean                                                   -0.323
===========================================  ========  ==========

On run 4 the flow saw 0.42 to 1.10 ns more slack than sign-off on these
endpoints, because the platform's Metal5 capacitance is half of what sign-off
extracts and the long nets of these paths run mostly on Metal5. With the fitted
values the same database gives +0.11 to +0.40 ns (mean +0.177, the remainder
being coupling to neighbours, which no figure per layer carries). On run 9 the
flow is pessimistic by 0.10 to 0.42 ns, mostly through the capture clock
branches of the calibration registers, whose estimate runs above their
extraction. Repair therefore stops with margin in hand rather than short of it.

Not run on this database: DRC, LVS, IR drop, power, gate-level simulation and
the hand-off views. The release run rebuilt it from a clean checkout and ran
them (README).
