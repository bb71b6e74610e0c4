Release 1.5 of dbf and 1.2 of dbf8: the reset of the steering write path
==========================================================================

Both blocks carry one RTL fix, laid out anew. A fall of ``rst_n`` during a
steering packet could write a steering macro at an address, a mask or with
data that belonged to no entry of the packet. The test came first (commit
fcebe4e) and failed on the routed database of release 1.4; the fix followed
(commit 20ba9a9), and the documents state the two resets (specification,
Reset). The same layouts bring the clock network of ``dbf`` under load back
below 6.8 mW at the typical corner.

Cause
-----

Release 1.4 gave the clocked reset to the steering macros' enable registers
alone. The registers that load a steering write, ``write_enable``,
``address``, ``write_field`` and ``write_data`` in ``dbf_coef``, load at each
rising edge from ``coef_write``, ``coef_index`` and ``coef_data``, which
``dbf_cfg`` forms from its packet registers (``in_packet``, ``target``,
``index``, ``remaining``, ``phase``) and from the input register. These took
the internal reset, which cleared them at the fall of ``rst_n``, so their
outputs changed at times that the reset tree and the logic set. An edge
inside that spread could load ``write_enable`` set while the address, field
and data registers loaded a mix of the entry's values and the cleared ones,
and the macro wrote that word at the next edge.

Now every register but the four stream port flops takes the clocked reset,
which asserts on the second rising edge after ``rst_n`` falls. The port
flops (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tuser``,
``m_axis_tlast``) keep the immediate clear, and no logic reads them:
``dbf_in`` keeps an internal copy of ``ready`` and ``dbf_out`` one of the
output valid. The output registers' clock gate also opens on the port reset,
as it opened on the internal reset before.

Tests
-----

``scripts/own/steering_reset.sh`` (commit fcebe4e) drops ``rst_n`` every
20 ps over the sixteen cycles from the one before a nine-entry steering
packet's header to the one after its last write, in a timing simulation of
the routed netlist with the slow corner's delays (verification manual, Own
checks). ``make signoff`` runs it for both blocks.

======================================================  ==========================  ==========================
database                                                falls that break the rule   time, jobs
======================================================  ==========================  ==========================
``dbf`` 1.4, rebuilt from RTL at a52d95d (ECO SPEF)     604 of 6,017                446 s, 4
``dbf``, run 32 (ECO SPEF)                              0 of 6,017                  453 s, 3
``dbf8``, run 8-12 (ECO SPEF)                           0 of 6,017                  1,172 s, 3
``dbf8`` 1.1, rebuilt from RTL at a52d95d (ECO SPEF)    369 of 6,017                1,509 s, 3
``dbf``, record run 32 (sign-off SPEF)                  0 of 6,017                  688 s, 8
``dbf``, record run 33 (sign-off SPEF)                  0 of 6,017                  682 s, 8
``dbf8``, record run 8-13 (sign-off SPEF)               0 of 6,017                  1,263 s, 8
======================================================  ==========================  ==========================

The rebuilt databases of 1.4 and of ``dbf8`` 1.1 have ``eco.v`` equal byte
for byte to their records (SHA-256 beb10d23... and 06133571...). In
``dbf8`` 1.1 the first failures are writes of COEF1 at an unknown address
with the mask of one field. In ``dbf`` 1.4 the failures fall in windows of about 1 ns
before each of the nine edges that load an entry; the first trials that
fail print:

::

    trial 1452 fail: fall 51600 ps after edge 3 (cycle 3 + 6480 ps), 2 beats before it, 1 wrong entries
      entry 0 (COEF0 address 0x00 field 0) holds 0x60f6, old 0xda3a, new 0x25c5
    FAIL steering reset: 604 of 6017 reset falls, 20 ps apart, changed a steering entry outside the rule (446 s)

Sign-off's mutants over all modules at four lanes kept two survivors on the
fixed RTL, neither of which changes a port: the read pin of steering macro
1 stuck at 1 (mutant 1) and the port reset stuck at 1 in the output clock
gate's enable (mutant 25). The unit benches now catch both:
``stall_phases.sh`` fails on a copy whose steering read pin is held high
(330,088 errors at 4 lanes), and ``reset_pins.sh`` on a copy whose output
gate ignores the port reset (12 errors in 12 trials at 4 lanes).

Layout of dbf
-------------

Run 31 laid the fixed RTL out with the flow of release 1.4. Its database was
not kept; the ECO stage's hold passes read functional setup at +0.708 ns at
the slow corner on the flow's extraction, below the sign-off goal of
+0.75 ns. The worst path ran from the input stage's ``head_valid`` into the
control unit's ``shift_tag``, whose launch clock came 0.54 ns after its
capture clock. The clock tree step estimated the clock network under load at
6.834 mW, against 6.845 mW for the layout of release 1.4.

Two flow changes followed (commit 20ba9a9). The clock lead's pad buffers
are ``sg13g2_buf_1`` in place of ``sg13g2_buf_2``: each drives only the next
stage or the tree root, and the smaller cell draws about 40% less internal
power at about the same delay; the tree step then estimated 6.698 mW. And
each hold pass of the ECO stage now also repairs functional setup below
0.8 ns at the slow corner (``DBF_SETUP_TARGET`` in ``flow/dbf.mk``) before
it repairs hold. Run 32 rebuilt the block from RTL at six threads with both:

::

    after hold repair, estimated: hold slow 0.2801, typ 0.1634, fast 0.0956 ns; functional setup at slow 0.8266 ns
    routed hold pass, extracted: hold slow 0.2786, typ 0.1638, fast 0.0892 ns; functional setup at slow 0.8264 ns
    hold pass: hold and setup met on the extracted layout, nothing changed

Layout of dbf8
--------------

Run 8-11 laid the fixed RTL out with the flow of ``dbf8`` 1.1 (its database
was not kept either; functional setup +0.85 ns at the slow corner on the
flow's extraction). Run 8-12 rebuilt the block from RTL at seven threads with
the ``sg13g2_buf_1`` pad buffers, which the flows share. Its trial sign-off,
``signoff run signoff/dbf8.toml`` on that build, ended ``SIGNOFF PASS dbf8:
30 passed`` with setup +0.855 ns and hold +0.060 ns.

Sign-off
--------

Run 32's build was judged first with ``make signoff SIGNOFF_ARGS=--record``
on a clean checkout of commit 20ba9a9. Sign-off and every own check passed,
``steering_reset.sh`` in 688 s on eight jobs, but ``make tie-report``, whose
bounds the README states as a target, failed on one load:

::

    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL tie tie_hi_109 (sg13g2_tiehi): load lanes[1].beam_lane/product_i[20]$_DFF_P_/RESET_B at 75.0 um, beyond 75 um

The load lay 75.01 um from its tie already in the placed database. The
placement stage leaves 8 um of the reach for legalization, and the legalizers
after it moved this flop farther. The ECO stage now moves such a load onto
the nearest tie of its constant with room, after its own legalization
(``flow/tie_reach.tcl``, commit 7237b65). Run 33 repeated run 32's ECO stage
with it, in a worktree with the content of 7237b65:

::

    tie loads moved for the reach of 75 um: 1
      lanes\[1\].beam_lane/product_i\[20\]$_DFF_P_/RESET_B from tie_hi_109 (75.01 um) to tie_hi_106 (48.75 um)
    routed hold pass, extracted: hold slow 0.2786, typ 0.1638, fast 0.0892 ns; functional setup at slow 0.8264 ns
    hold pass: hold and setup met on the extracted layout, nothing changed

Record run 33 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of 7237b65 with run 33's build (make redid no stage):

::

    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    steering_reset.sh: PASS steering reset: none of 6017 reset falls, 20 ps apart, changed a steering entry outside the rule (682 s)
    spare_cells.sh: PASS spare cells: 55 clusters, 825 cells, 2.28% of the standard-cell area, worst point 179.2 um
    antenna_strict.sh: PASS antenna strict: 26 gates above 150, worst 198.7, none at or above 200 (6.2 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 8.45% (typ corner), limit 15% at each corner (build/dbf/eco.odb, extracted parasitics)
    PASS tie loads: 295 tie cells, 5509 load pins; 0 nets beyond the bounds, 0 nets mixing classes, 0 inputs on a supply net
        clock network                           1117     5.395     1.62     6.624     0.32     8.028     0.62

The last two lines are ``make tie-report`` and the load window of ``make
power-report REPORT_DB=build/dbf/eco.odb REPORT_VIEWS=build/dbf/handoff`` on
the record database (slow, typical and fast mW with leakage in uW). Every
other own check passed as well (``stall_phases``, ``reset_pins``,
``xcheck``, ``scan_shift``, ``scan_hold``, ``clock_lead``, ``clock_loads``,
``handoff_check``, ``check_floorplan``, and ``make handoff``'s comparisons of
the abstract with the routed block's and with that of release 1.0.1).

Record run 8-13 is ``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 20ba9a9 with run 8-12's build. ``dbf8`` does not
set the tie reach, so the step of 7237b65 does not run for it: ``make
DESIGN=dbf8 eco`` at 7237b65 run again in run 33's worktree gave an ``eco.v`` equal byte for byte to
run 8-13's (SHA-256 cf423f25...).

::

    SIGNOFF PASS dbf8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    steering_reset.sh: PASS steering reset: none of 6017 reset falls, 20 ps apart, changed a steering entry outside the rule (1263 s)
    antenna_strict.sh: PASS antenna strict: 50 gates above 150, worst 196.4, none at or above 200 (11.2 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 5.68% (typ corner), limit 15% at each corner (build/dbf8/eco.odb, extracted parasitics)

Sign-off's mutants at eight lanes caught 29 of 30 over all modules and 19
of 20 in control logic by the design's own bench (two set aside over all
modules, one in control logic), and its mutants check passed.

Release runs
------------

Release run R9 built ``dbf`` from RTL in a clean clone of commit 7237b65
(``make eco NUM_CORES=6``), whose ``eco.v`` equals record run 33's byte for
byte (SHA-256 d258773023bc1804a6aeb58420922cf6b75936d0e5d93a25fdebbcbeae62d70f),
fast-forwarded the clone to d123a9f, which carries the records and changes
no build input, and ran ``make signoff SIGNOFF_ARGS=--release`` there. Every
own check passed, and ``make tie-report`` on its database too:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    steering_reset.sh: PASS steering reset: none of 6017 reset falls, 20 ps apart, changed a steering entry outside the rule (540 s)

No release run of ``dbf8`` 1.2 was made: its record run 8-13 judged a build
from RTL at commit 20ba9a9 (run 8-12), and run 33's worktree rebuilt its ECO
stage at 7237b65 with the same ``eco.v``. ``.ci/run`` with an empty HOME on a
clean clone of d123a9f passed 14 of 14 steps in 499 s, beside R9.

Figures
-------

=============================================  ==============  ==============  ==============  ==============
figure                                         dbf 1.5         dbf 1.4         dbf8 1.2        dbf8 1.1
=============================================  ==============  ==============  ==============  ==============
setup slack at slow, sign-off                  +0.826 ns       +0.808 ns       +0.855 ns       +0.754 ns
hold slack at fast, sign-off                   +0.093 ns       +0.095 ns       +0.060 ns       +0.074 ns
workload power, sign-off                       38.328 mW       38.449 mW       40.216 mW       40.058 mW
clock network, load window, typical            6.624 mW        6.852 mW        not measured    not measured
tree buffers of it                             5.846 mW        6.081 mW        not measured    not measured
skew across registers, slow, sign-off          0.518 ns        0.512 ns        0.546 ns        0.566 ns
spare clusters, share of the cell area         55, 2.28%       58, 2.42%       none            none
tie cells, farthest load                       295, 73.9 um    305, 72.3 um    not bounded     not bounded
hold cells                                     358             260             216             236
clock cells                                    1,117           1,144           1,294           1,251
standard-cell area (with spares)               528,542 um2     526,232 um2     740,809 um2     740,957 um2
stricter antenna deck, worst                   198.7           194.1           196.4           173.6
=============================================  ==============  ==============  ==============  ==============

Layouts
-------

The pictures are drawn by ``scripts/gds_image.py`` from the GDS of record
runs 33 (``dbf``) and 8-13 (``dbf8``).

.. image:: release-1.5.png

.. image:: dbf8-1.2.png

Missed and not checked
----------------------

- The steering check simulates the slow corner alone, in Icarus, which
  applies no timing check: a register whose data or clear changes inside its
  setup or hold window takes one value or the other, never X, so the check
  shows each order of events but not metastability. The failure rate of the
  reset synchronizer's first flop was not computed.
- The stricter antenna deck reads 198.7 on ``dbf`` (1.4: 194.1) and 196.4
  on ``dbf8`` (1.1: 173.6), below 200; the kit's rule and sign-off pass
  both.
- Hold at the fast corner of ``dbf8`` is +0.060 ns against 0.05 (1.1:
  +0.074 ns).
- The databases of runs 31 and 8-11 were not kept; their figures come from
  the flow's logs of those runs, as read then.
- ``make power-report`` and ``make clock-tree-report`` were not run on
  ``dbf8`` 1.2.
