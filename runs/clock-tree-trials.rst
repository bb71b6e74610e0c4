Clock tree trials for release 1.2
=================================

These trials replaced the tree builder's clock tree of release 1.1 with one
built to the plan in the specification (Clock tree). Each started from the
placement of a clean rebuild of release 1.1, which every trial left unchanged
(the placed database has the same hash), and changed only the tree step. Each
was judged on its tree step database with the committed reports: ``make
power-report`` (load window, typical corner, standard cells) and ``make
clock-tree-report`` (skew across registers at the slow corner, clock pin slew
at the typical corner), both with the flow's placement estimate. The clock
tree reports were run once more at the end on every trial's database with
the scripts and estimate of commit f392ae6, whose clock wires are estimated
at 0.44 ohm/um, and so were the power reports of D3, D4 and D8. The power
reports of D5 and D6 are those of their trials, with the earlier estimate of
clock wires (2.5 ohm/um), and those of D9 to D11 those of their trials, with
the estimate of f392ae6. Row 1.1 is the tree step of the 1.1 rebuild, whose
power report also has the earlier estimate.

Trials at the tree step
-----------------------

=====  ==================================================  =========  =========  ======  ======  ======  =======  ======
trial  change                                              clock      standard   cells   skew    slew    wire     levels
                                                           network    cells                              (HPWL)
                                                           mW         mW                 ns      ps      mm
=====  ==================================================  =========  =========  ======  ======  ======  =======  ======
1.1    release 1.1                                         9.464      44.743     1,674   0.884   148.0   131.8    11-17
D1     ungated registers in 27 groups, groups balanced     (none)     (none)     1,585   0.784   106.0   127.5    12-16
       to the median on the timer, the tree builder's
       delay buffers taken out, no dummy loads
D2     D1 with the macro clustering options (8, 200 um)    as D1
D3     own top tree of halves, the tree builder below      9.556      44.983     1,619   0.591   102.4   130.0    14-19
       the gates only (``-clk_nets``), median
D4     D3, balanced to the 80th percentile                 9.977      45.451     1,754   0.290   102.4   131.8    14-19
D5     D4 with 200 um between buffers                      9.428      44.753     1,581   0.409   102.4   124.9    14-20
D6     D4 with a leaf diameter of 100 um                   9.973      45.270     1,750   0.290   84.6    131.2    14-19
D7     own subtrees below every gate and group, leaves     (none)     (none)
       halved to eight within 100 um, tree builder not
       run
D8     D7 with clock wires estimated at 0.44 ohm/um        8.852      43.999     1,426   0.210   62.9    114.8    17-21
D9     D8 with leaves clustered from the farthest          7.403      42.518     1,083   0.236   63.3    106.1    16-19
       register inward
D10    D9 with the four small gates merged into a gate     7.389      42.510     1,064   0.251   63.3    107.4    17-20
       of their enable
D11    D9 with sg13g2_buf_2 leaves                         6.638      41.636     1,086   0.270   104.5   106.1    17-20
=====  ==================================================  =========  =========  ======  ======  ======  =======  ======

Cells are those of the clock network, the clock gates and macro chains
included. Skew is the spread of the register clock arrivals at the slow
corner, without the derate. Levels count the clock cells from ``clk`` to a
register, the macro lead's delay buffers included. D7 stopped before its
reports, and D1's power report did not run (below).

From the tree step's own log, at the slow corner with the derate:

=====  =================  ===========================  ===========  ======  =========================
trial  group means        group means after balance    groups hung  pads    port registers, from the
       before (ns)        (ns)                                              mean (ns)
=====  =================  ===========================  ===========  ======  =========================
D1     2.332 to 3.517     2.788 to 3.462               37           33      -0.293 to +0.112, 3 hung
D3     1.741 to 2.778     2.121 to 2.573               44           67      -0.280 to +0.144, 5 hung
D4     1.741 to 2.778     2.308 to 2.568               14           212     -0.114 to +0.140
D5                        2.283 to 2.546               15           190     -0.080 to +0.143, 2 hung
D7     1.683 to 2.495     2.145 to 2.303                            193
D8     1.549 to 2.267     1.982 to 2.110               11           177     -0.058 to +0.081
D9     1.584 to 2.286     1.962 to 2.137               10           109     -0.076 to +0.129
D10    1.575 to 2.276     1.970 to 2.151               9            94
D11    1.586 to 2.294     1.968 to 2.144               10           111     -0.104 to +0.130
=====  =================  ===========================  ===========  ======  =========================

What each trial showed
----------------------

Taking out the tree builder's delay buffers and balancing its gated subtrees
on the timer (D1) left the groups 0.67 ns apart, because the tree builder's
top tree reached the gates from 1.67 to 2.99 ns and many late groups had no
earlier net near them. Its macro clustering options changed nothing (D2).
The power report could not run on D1's netlist, whose group buffers and their
nets had the same names, which Verilator refuses. Every buffer the flow adds
now has a name of its own.

A top tree of the project's own (D3) reached every gate at the same depth.
Balanced to the median, 44 groups were hung from far nets, and the means
stayed 0.45 ns apart. Balancing to the 80th percentile (D4) hung 14 and padded
the rest, and the means came within 0.26 ns. The tree builder's subtrees
below the gates still held about 1,200 buffers, and neither 200 um between
buffers (D5) nor a leaf diameter of 100 um (D6) took much of that off.

Subtrees of the project's own (D7) needed no tree builder at all, with every
register of a group at the same depth. D7 first stopped because no clock was
propagated without the tree builder, which the balance now sets itself. Its
second run was stopped before its reports, because the run with the
corrected clock wire estimate (D8) had been started in the same build
folder. Estimating clock wires at the extraction's resistance (D8) changed the
balance but not the tree. Clustering the leaves from the farthest register
inward (D9) filled them better than halving: 767 subtree buffers against
1,030, and 7.403 mW for the clock network against 9.464 in 1.1. Merging the
small gates of one enable (D10) saved 0.014 mW and was not taken. Leaves of
sg13g2_buf_2 (D11) saved another 0.77 mW for a worst clock pin slew of 105 ps
against 63 at the tree step, and were taken.

Routed trial
------------

D9 was routed and taken through the ECO stage of commit f710929 (run 12 in
the table of runs), which still hung late port registers one by one, and run
through sign-off's timing, power, layout and grid checks (``signoff run
signoff/dbf.toml --only timing,power,antenna,routing,ir,placement,grid``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 58 s
   FAIL  clocks       7 of 10 items passed, 107 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.71227 ns (at most 0.5), input_stage/head_data[21]$_DFF_P_/CLK at 3.467, mean 2.755; 50 of 108 port registers over
           fail slew/func/typ_1p20V_25C: 176.36 ps (at most 150), input_stage/head_data[10]$_DFF_P_/CLK; 1 of 3437 pins over
   figures: ... power_mw=38.821 period_ns=7.52 setup_slack_ns=0.59399 hold_slack_ns=0.080511 ...

Routing had moved the groups: their means came out 0.70 ns apart at the slow
corner (2.704 to 3.408 ns, extracted), latest west of the corner-turn banks,
where the clock nets detour around the macros, and the input stage's group,
all of it port registers, about 0.5 ns after the mean. The ECO stage hung
those registers one at a time, some joined to a net 96 um away without a
buffer, which gave one clock pin 176 ps. The ECO stage now balances the groups
again on the extracted parasitics before anything else. On D9's routed
database that brought the means from 2.704 to 3.408 ns to 2.824 to 2.981 ns in
four passes, and the port registers to -0.090 to +0.099 ns of the mean, with
none hung. That ECO stage was tried on the routed database without a sign-off
run. Its first sign-off is run 13 (release-1.2.rst).

Not checked
-----------

The trials were not routed apart from D9. D7 has no power or clock tree
report, and the power report of D1 did not run (above).
