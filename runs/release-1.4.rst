Release 1.4 of dbf and 1.1 of dbf8: output rounding and the clocked reset
=========================================================================

Both blocks carry two RTL fixes, laid out anew. The output stage gave a
negative sum whose shifted value has the low 16 bits 0x7fff and the rounding
bit set the value +32767, where the rule of the specification (Output) gives
-32768. The steering macros' enable pins followed an asynchronous clear, so
a fall of ``rst_n`` could change them inside the macros' setup and hold
window. The tests came first (commit d140cea) and failed on the RTL of commit
78a20e7, the fixes followed (commit 5481638), and the documents state the
clocked reset (specification, Reset).

Cause
-----

In ``dbf_out`` the 25-bit sum A is shifted by h and rounded, and the flags
of the shifted value pick the result. ``top``, the carry of 0x7fff plus the
rounding bit, was tested before ``low``, the flag of a value below -32768.
With h = 1 and A = -65537 the shifted value is -32769 (0x7fff in its low
bits) with the rounding bit set, so ``top`` chose +32767. Testing ``low``
first gives -32768 for every such value, since a value below -32768 plus one
is at most -32768.

The write and read enables of each steering macro and the three registers
of the stall (``fifo_over60``, ``fifo_over56`` and the registered
``m_axis_tready``) took the internal reset, which asserts at the fall of
``rst_n``. A_MEN, A_WEN and A_REN are formed from these registers alone, so
they changed at a time that only the ``rst_n`` pin set. ``dbf_reset_sync``
now also gives a clocked reset from two flops that sample ``rst_n``, and
these registers take it. Every other register keeps the internal reset, so
the ports still clear at once. The address, data and mask pins of the
steering macros come from registers without a reset on gated clocks, whose
latch holds the enable while ``clk`` is high, so they change only after a
rising edge already.

The fix adds two flops and the scan stitching keeps both synchronizers'
stages together (``flow/scan_stitch.tcl``).

Tests
-----

=================================================  ===================================  ================
test                                               RTL of 78a20e7                       RTL of 5481638
=================================================  ===================================  ================
``dbf_extra_tb +case=output_rounding``             210 of 10,240 beats mismatch         pass
``scripts/own/reset_pins.sh``, 4 lanes             28 errors in 12 trials               pass
``scripts/own/reset_pins.sh``, 8 lanes             32 errors in 12 trials               pass
``signoff run signoff/dbf.toml --only coverage``   FAIL on ``output_rounding``          pass
=================================================  ===================================  ================

The first lines of each failure on the old RTL:

::

    MISMATCH case output_rounding out.hex beat 0 at cycle 1770: expected 80008000 (I -32768 Q -32768) last 0 user 1, got 7fff7fff (I 32767 Q 32767) last 0 u
    trial 1: steering pins MEN/WEN/REN of macros 1 and 0 became 000000 at 22045.280 ns, 0.400 ns after the edge
    trial 5: stall and enables of macros 1 and 0 became 10000 at 113819.360 ns, 0.400 ns after the edge

In the trials with a read held by the stall the pins do not change in the
zero-delay simulation of the old RTL, because the stall and the read enable
clear in the same time step. The bench therefore also watches the stall and
the enable registers, whose reset arrivals differ in the layout.

Sign-off's mutants caught 30 of 30 and 20 of 20 in ``dbf`` (three set aside
by its rule) and 30 of 30 and 20 of 20 in ``dbf8`` on the fixed RTL.

Layout of dbf
-------------

Run 25 laid the fixed RTL out with the flow of release 1.3 (a worktree with
the content of commit bf809bd), and ``make signoff`` judged its build on a
clean clone of bf809bd outside the project's folder, where sign-off found
no locked files to compare (lock not applicable). Every check passed,
goals included, but two targets of release 1.3 that sign-off does not hold
as goals were missed:

::

    SIGNOFF PASS dbf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    spare_cells.sh: FAIL spare cells: 1 faults; 60 clusters, 900 cells, 2.50% of the standard-cell area, worst point 182.7 um
    spare area: 12846.0 um2, 2.50% of 513449.8 um2 of standard cells (limits 1.5 to 2.5%)

and sign-off's skew across registers was 0.760 ns against the limit of
0.73 ns. The new placement took 60 clusters for the reach (57 in 1.3), and
the useful skew put three stages in front of the calibration multiply's
group, whose registers then came latest, 0.798 ns after the earliest as the
ECO stage reads arrivals.

Two changes followed (commit 8589e78). The spare cover now drops a pick
whose samples the other picks all reach, which left 55 clusters on run 25's
placement when tried on its database, and the useful skew keeps every
register within 0.68 ns of the earliest (``DBF_GROUP_SKEW_SPREAD``). Run 27
(the record flow of 8589e78) placed 58 clusters, and its ECO stage held 89
of 100 groups back, because the earliest clock pin it read was an antenna
diode on a clock net (2.445 ns, the earliest register 2.728 ns). Its plan
stopped at +0.725 ns on the ungated registers' paths into corner-turn SRAM
1, and the hold pass read functional setup at +0.735 ns, below the goal, so
the run was stopped. Run 28 repeated the ECO stage with the bound reading
register clock pins only (commit 1c94dc1): no group was held back by the
spread, but the plan stayed at +0.725 ns, since the SRAM could take one
stage only, and it was stopped too. With two SRAM stages allowed (commit
6c35d9d, the SRAMs' lead being 1.548 ns slow and 0.658 ns fast against
limits of 0.8 and 0.4 ns) the record run 29 planned +0.845 ns:

::

    useful skew: 15 edges below 1.326 ns, worst 0.606 ns, plan 0.845 ns; 100 groups (20 held back by port registers, 0 more by the spread), 7 SRAMs
      edge dbf_free_clock_1_buffer                      -> corner_turn/ct\[1\].memory/memory            0.606 ns
    useful skew: 13 stages in front of 8 groups and SRAMs
    extracted layout: hold slow 0.2218, typ 0.1357, fast 0.0752 ns; functional setup at slow 0.8093 ns
    routed hold pass, extracted: hold slow 0.2800, typ 0.1664, fast 0.0951 ns; functional setup at slow 0.8083 ns

Layout of dbf8
--------------

Run 8-9 laid the fixed RTL out with the flow of ``dbf8`` 1.0 (the content of
commit bf809bd). Its record run, the same build judged on a clean checkout
of bf809bd, failed on setup alone, every own check passing:

::

    FAIL  goals        7 of 8 items passed, 0 s
    SIGNOFF FAIL dbf8 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
    {'name': 'setup_slack_ns', 'status': 'fail', 'text': '0.46239 (at least 0.5)'}

The worst paths are those of ``dbf8`` 1.0 (+0.513 ns), the calibration
multiply and the beam multiplies, whose capture groups have more slack on
their paths out. The ECO stage with the useful skew of ``dbf`` (three stages
for a group, one for an SRAM, the spread bound of 0.68 ns), run on 8-9's
routed database (run 8-9s), planned +0.789 ns and read +0.663 ns after the
skew and the hold repair, so ``flow/dbf8.mk`` now sets the same skew (commit
1c94dc1). The record run 8-10 rebuilt the block from RTL on a clean checkout
of that commit and put the same six stages in front of four groups:

::

    useful skew: 19 edges below 1.182 ns, worst 0.462 ns, plan 0.789 ns; 110 groups (15 held back by port registers, 0 more by the spread), 7 SRAMs
      beamformer/calibrate/gate_m1/gate                  1 stages
      beamformer/lanes\[1\].beam_lane/gate_l1/gate       3 stages
      beamformer/lanes\[3\].beam_lane/gate_l1/gate       1 stages
      beamformer/lanes\[5\].beam_lane/gate_l3/gate       1 stages

Sign-off
--------

Record run 30 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
of commit 9ba7b96 with run 29's build, whose stages up to the routed database
had the same inputs, so make redid only the ECO stage. Its ``eco.v`` equals
run 29's byte for byte. Record run 8-10 rebuilt ``dbf8`` from RTL on a clean
checkout of commit 1c94dc1.

::

    SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    spare_cells.sh: PASS spare cells: 58 clusters, 870 cells, 2.42% of the standard-cell area, worst point 182.7 um
    SIGNOFF PASS dbf8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan_hold.sh: FAIL scan hold: 1 of 236 hold cells delay both scan and functional inputs

In run 29 two spare flops had come out of global routing (``spare_07_flop``)
and detailed routing (``spare_11_flop``) PLACED at their places, and
``spare_cells.sh`` failed on their status; the ECO stage now fixes every
spare cell again (commit 9ba7b96), which run 30 reported as ``spare cells
fixed again: 2 spare_11_flop spare_07_flop``. Which step of routing drops
the status was not found.

In run 8-10, ``hold15348`` delays ``scan_in[2]`` on its way through
``scan_in_buffer_2`` to the first flop of chain 2, and the ECO stage's gate
diode ``gate_antenna_diode_14`` sits on the same net. ``scan_hold.sh``
counted the diode as a functional input. It now leaves diodes out (commit
3c8608e), passes on the record database (236 hold cells, none shared) and
fails on a copy with an inverter input added to that net.

Release runs
------------

Release run R7 is ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout of commit 009b68a, which carries both records, built from RTL. R8f
built ``dbf8`` from RTL in a clean clone of commit 9ba7b96 (the same build
inputs for ``dbf8``), was fast-forwarded to 009b68a, which changes the own
check ``scan_hold.sh`` and runs/signoff.csv, and ran ``make DESIGN=dbf8
signoff SIGNOFF_ARGS=--release`` there. Both ``eco.v`` files equal their
record runs' byte for byte, and every own check passed in both runs:

::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dbf8: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI of the record commit failed on the placement check of both flows, which
listed the D pin of the clocked reset synchronizer's first stage as
unconstrained although the SDC's bound on ``rst_n`` times it (slack
+6.99 ns); the check now passes such an endpoint and fails on a copy of the
SDC without the bound (commit 67598d8). ``.ci/run`` with an empty HOME on a
clean clone of 67598d8 then passed 14 of 14 steps in 355 s.

Figures
-------

=============================================  ==============  ==============  ==============  ==============
figure                                         dbf 1.4         dbf 1.3         dbf8 1.1        dbf8 1.0
=============================================  ==============  ==============  ==============  ==============
setup slack at slow, sign-off                  +0.808 ns       +0.791 ns       +0.754 ns       +0.513 ns
hold slack at fast, sign-off                   +0.095 ns       +0.091 ns       +0.074 ns       +0.068 ns
workload power, sign-off                       38.449 mW       38.363 mW       40.058 mW       40.023 mW
clock network, load window, typical            6.852 mW        6.674 mW        not measured    8.905 mW
skew across registers, slow, sign-off          0.512 ns        0.500 ns        0.566 ns        0.346 ns
useful skew stages (groups and SRAMs)          13 on 8         6 on 5          6 on 4          none
spare clusters, share of the cell area         58, 2.42%       57, 2.37%       none            none
hold cells                                     260             291             236             228
clock cells                                    1,144           1,113           1,251           1,239
standard-cell area (with spares)               526,232 um2     527,352 um2     740,957 um2     737,523 um2
stricter antenna deck, worst                   194.1           197.5           173.6           173.9
=============================================  ==============  ==============  ==============  ==============

Layouts
-------

The pictures are drawn by ``scripts/gds_image.py`` from the GDS of record
runs 30 (``dbf``) and 8-10 (``dbf8``).

.. image:: release-1.4.png

.. image:: dbf8-1.1.png

Missed and not checked
----------------------

- ``dbf``: the clock network under load draws 6.852 mW at the typical
  corner against the target of 6.8 mW. The tree buffers draw 6.081 mW of it
  (``make power-report`` on run 30's database, hand-off parasitics). The
  useful skew's 13 stages and the wider tree of this placement add to it; no
  attempt to bring it back was made in this release.
- The useful skew was judged on two placements of ``dbf`` (runs 25 and 29)
  and one of ``dbf8``.
- Which step of routing left two spare flops PLACED was not found.
- The metastability of a steering enable register that samples a register
  cleared at once by the internal reset was reasoned about, not simulated
  or computed.
- ``make power-report`` and ``make clock-tree-report`` were not run on
  ``dbf8`` 1.1.
