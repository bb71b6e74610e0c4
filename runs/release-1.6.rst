Release 1.6 of dbf and 1.3 of dbf8: one synchronizer for both resets
======================================================================

Both blocks carry one RTL fix, laid out anew. In release 1.5 the port reset
and the internal reset came from two synchronizers that took ``rst_n`` on
their own, so the ports and the logic behind them could leave reset, or stay
out of it, at different edges. The test came first (commit f5f7d13) and
failed on the RTL of release 1.5; the fix followed (commit 3fac6cc), and the
documents state the new release rule (interface manual, Clock and reset;
specification, Reset).

Cause
-----

Release 1.5 took the port reset from ``stages``, two flops that ``rst_n``
cleared at once, and the internal reset from ``clocked_stages``, two flops
that sampled ``rst_n`` at each rising edge. A low pulse of ``rst_n`` between
two edges cleared ``stages`` but was never sampled by ``clocked_stages``, so
the ports stayed closed for two edges while the logic behind them ran on and
a steering packet stayed open. The input stage's internal copy of ready then
took the next packet's header at an edge where ``s_axis_tready`` was low, and
again when the port transferred it. A rise of ``rst_n`` inside the 149 ps
between the two first flops' windows could release one reset an edge before
the other: with the internal reset late the port transferred a header that
the input stage did not take, and with the port reset late the input stage
took a header that the port had not transferred.

Now ``rst_n`` reaches only ``release_stages``. ``release_stages[1]`` is the
port reset, and ``release_stages[0]`` is set at an edge only while the
internal reset is asserted. ``assert_stages`` asserts the internal reset two
edges after the port reset and is cleared by the port reset's release. So a
fall that no edge samples still resets the whole block before the ports open,
and both resets are released on one edge. A reset low at two or more edges
is released on the second edge after the rise, as before.

Tests
-----

``scripts/own/reset_align.sh`` (commit f5f7d13) runs a unit bench of the RTL
at four and eight lanes (verification manual, Own checks). It lists the
flops that ``rst_n`` reaches in the elaborated RTL and, in turn, makes each
keep its old value over the first edge after a rise. On the RTL of release
1.5 it failed with 47 errors at either lane count. The first lines at four
lanes:

::

    flops that rst_n reaches: reset_sync.clocked_stages[0], reset_sync.stages[0], reset_sync.stages[1]
    pulse of 3.0 ns from 2.0 ns after edge 13, lanes 4: internal reset not asserted by the second edge after the fall of rst_n (edge 16)
    pulse of 3.0 ns from 2.0 ns after edge 13, lanes 4: input stage take 1 against port transfer 0 at edge 16
    pulse of 3.0 ns from 2.0 ns after edge 13, lanes 4: entry 1110 (COEF1 address 0x16 field 1) holds 0x4b04, expected 0x9f5c
    pulse of 3.0 ns from 2.0 ns after edge 13, lanes 4: packet B at edges 19 and 23
    release with reset_sync.clocked_stages[0] one edge late, lanes 4: input stage take 0 against port transfer 1 at edge 4
    release with reset_sync.stages[0] one edge late, lanes 4: input stage take 1 against port transfer 0 at edge 4
    pulse with results in flight, lanes 4: 500 results left on m_axis after the pulse's reset

On the fixed RTL it passes at both lane counts. After the pulse the internal
reset asserts at edge 15, both resets are released at edge 17 (the fourth
edge after the fall) and the next packet's header transfers at edge 19:

::

    flops that rst_n reaches: reset_sync.release_stages[0], reset_sync.release_stages[1]
    pulse of 3.0 ns from 2.0 ns after edge 13, lanes 4: packet B at edges 19 and 21
    release with reset_sync.release_stages[0] one edge late, lanes 4: header at edge 5
    PASS reset alignment: lanes 4 (5 pulse trials, 3 release trials, 1 output trial), lanes 8 (5 pulse trials, 3 release trials, 1 output trial)

The locked bench, whose first beat after each reset must transfer at the
fourth edge after the release, passes unchanged. Before the layout, sign-off's
crossings check was run on a small netlist of the synchronizer with one port
register and one internal register. With the enable between the two stages
it failed (``stage 1 of 2 (u.release_stages[1]) must feed one flip-flop of
its own clock and nothing else``). With the enable on the first stage and the internal reset named under
``gated_by`` it passed, and it passed on run 34's floorplan database as
well.

Sign-off's mutants over all modules at four lanes keep one survivor, the port
reset stuck at 1 in the output clock gate's enable (mutant 25), which
``reset_pins.sh`` catches; 29 of 30 caught (96.7%), 20 of 20 in control
logic. At eight lanes 30 of 30 and 20 of 20 were caught, two of them by the
extra bench alone.

Layouts
-------

Run 34 built ``dbf`` from RTL at six threads and run 8-14 built ``dbf8`` at
seven, side by side on a clean checkout of 3fac6cc, with the flows of
release 1.5. The ECO stage of ``dbf``:

::

    extracted layout: hold slow 0.2198, typ 0.1031, fast 0.0308 ns; functional setup at slow 0.7264 ns
    routed hold pass, extracted: hold slow 0.2274, typ 0.1622, fast 0.0951 ns; functional setup at slow 0.8290 ns
    hold pass: hold and setup met on the extracted layout, nothing changed
    tie loads moved for the reach of 75 um: 0

The useful skew step put one stage in front of one group (release 1.5: seven
in front of four). Skew across registers at sign-off is 0.720 ns against
0.73 ns (1.5: 0.518 ns), with the earliest port register,
``lanes[1].beam_lane/aq_ai[2]``, 0.41 ns ahead of the mean; the cause was
not traced.

The ECO stage of ``dbf8`` ended at setup +0.528 ns at the slow corner on the
flow's extraction (1.2: +0.595 ns there, +0.855 ns at sign-off). Sign-off
read +0.528 ns as well, against the goal of +0.5 ns; the worst path runs
inside ``lanes[1].beam_lane`` from ``ai_aq[6]`` to ``product_c[20]``.

Sign-off
--------

Record run 34 is ``make signoff SIGNOFF_ARGS=--record`` on the clean checkout
of 3fac6cc with run 34's build:

::

    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    reset_align.sh: PASS reset alignment: lanes 4 (5 pulse trials, 3 release trials, 1 output trial), lanes 8 (5 pulse trials, 3 release trials, 1 output trial)
    steering_reset.sh: PASS steering reset: none of 6017 reset falls, 20 ps apart, changed a steering entry outside the rule (494 s)
    spare_cells.sh: PASS spare cells: 55 clusters, 825 cells, 2.27% of the standard-cell area, worst point 179.8 um
    antenna_strict.sh: PASS antenna strict: 33 gates above 150, worst 194.8, none at or above 200 (6.3 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 8.42% (typ corner), limit 15% at each corner (build/dbf/eco.odb, extracted parasitics)
    PASS tie loads: 294 tie cells, 5507 load pins; 0 nets beyond the bounds, 0 nets mixing classes, 0 inputs on a supply net
        clock network                           1115     5.419     1.62     6.656     0.32     8.070     0.62

The last two lines are ``make tie-report`` and the load window of ``make
power-report REPORT_DB=build/dbf/eco.odb REPORT_VIEWS=build/dbf/handoff`` on
the record database (slow, typical and fast mW with leakage in uW). Every
other own check passed as well (``stall_phases``, ``reset_pins``,
``xcheck``, ``scan_shift``, ``scan_hold``, ``clock_lead``, ``clock_loads``,
``handoff_check``, ``check_floorplan``, and ``make handoff``'s comparisons of
the abstract with the routed block's and with that of release 1.0.1).

Record run 8-14 is ``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record`` on the
same checkout with run 8-14's build:

::

    SIGNOFF PASS dbf8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    reset_align.sh: PASS reset alignment: lanes 8 (5 pulse trials, 3 release trials, 1 output trial)
    steering_reset.sh: PASS steering reset: none of 6017 reset falls, 20 ps apart, changed a steering entry outside the rule (1301 s)
    antenna_strict.sh: PASS antenna strict: 47 gates above 150, worst 181.7, none at or above 200 (10.4 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 5.79% (typ corner), limit 15% at each corner (build/dbf8/eco.odb, extracted parasitics)

Every other own check passed as well. The two record runs shared the
machine, so their times are not comparable with those of release 1.5.

Release runs
------------

Release run R10 built ``dbf`` from RTL in a clean clone of commit 3fac6cc
(``make eco NUM_CORES=6``), whose ``eco.v`` equals record run 34's byte for
byte (SHA-256 7f11d8c63b7baadd1665de4fd8db4121d0e67973f225de837333fc07042ef76d),
checked the clone out at 0edec79, which carries the records and changes no
build input, and ran ``make signoff SIGNOFF_ARGS=--release`` there. Every
own check passed, and ``make tie-report`` on its database too:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    reset_align.sh: PASS reset alignment: lanes 4 (5 pulse trials, 3 release trials, 1 output trial), lanes 8 (5 pulse trials, 3 release trials, 1 output trial)
    steering_reset.sh: PASS steering reset: none of 6017 reset falls, 20 ps apart, changed a steering entry outside the rule (911 s)

Release run R8g built ``dbf8`` from RTL in another clean clone of 3fac6cc
(``make DESIGN=dbf8 eco NUM_CORES=7``), whose ``eco.v`` equals record run
8-14's byte for byte (SHA-256
2d8cab53f410cec5f066e36a41c708f7df6760d437449a7e2c36880429dde8fb), checked
the clone out at 0edec79 and ran ``make DESIGN=dbf8 signoff
SIGNOFF_ARGS=--release`` there. Every own check passed:

::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dbf8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    reset_align.sh: PASS reset alignment: lanes 8 (5 pulse trials, 3 release trials, 1 output trial)
    steering_reset.sh: PASS steering reset: none of 6017 reset falls, 20 ps apart, changed a steering entry outside the rule (1127 s)

``.ci/run`` with an empty HOME on a clean clone of f4aeb7c passed 15 of 15
steps in 516 s, beside R8g.

Figures
-------

=============================================  ==============  ==============  ==============  ==============
figure                                         dbf 1.6         dbf 1.5         dbf8 1.3        dbf8 1.2
=============================================  ==============  ==============  ==============  ==============
setup slack at slow, sign-off                  +0.829 ns       +0.826 ns       +0.528 ns       +0.855 ns
hold slack at fast, sign-off                   +0.095 ns       +0.093 ns       +0.077 ns       +0.060 ns
workload power, sign-off                       38.450 mW       38.328 mW       40.077 mW       40.216 mW
clock network, load window, typical            6.656 mW        6.624 mW        not measured    not measured
tree buffers of it                             5.878 mW        5.846 mW        not measured    not measured
skew across registers, slow, sign-off          0.720 ns        0.518 ns        0.453 ns        0.546 ns
port register skew, slow, sign-off             0.409 ns        0.165 ns        0.214 ns        0.149 ns
spare clusters, share of the cell area         55, 2.27%       55, 2.28%       none            none
tie cells, farthest load                       294, 69.9 um    295, 73.9 um    not bounded     not bounded
hold cells                                     279             358             259             216
clock cells                                    1,115           1,117           1,286           1,294
standard-cell area (with spares)               529,964 um2     528,542 um2     737,486 um2     740,809 um2
stricter antenna deck, worst                   194.8           198.7           181.7           196.4
=============================================  ==============  ==============  ==============  ==============

Layout pictures
---------------

The pictures are drawn by ``scripts/gds_image.py`` from the GDS of record
runs 34 (``dbf``) and 8-14 (``dbf8``).

.. image:: release-1.6.png

.. image:: dbf8-1.3.png

Missed and not checked
----------------------

- ``reset_align.sh`` runs on the RTL. A flop takes a rise of ``rst_n`` one
  edge late only where the bench makes it, and the metastability of
  ``release_stages[0]`` and ``assert_stages[0]`` was not modelled or
  computed.
- The steering check simulates the slow corner alone, in Icarus, which
  applies no timing check.
- Setup of ``dbf8`` is +0.528 ns against +0.5 ns (1.2: +0.855 ns), and the
  skew across registers of ``dbf`` is 0.720 ns against 0.73 ns (1.5:
  0.518 ns). Workload power of ``dbf`` is 38.450 mW against 38.5 mW.
- ``make power-report`` and ``make clock-tree-report`` were not run on
  ``dbf8`` 1.3.
