dbf8 1.0
========

``dbf8`` is the eight-lane build of the beamformer: the RTL of ``dbf``
(frozen at commit 78a20e7) with ``LANES`` = 8 behind a top module ``dbf8``,
laid out on its own outline of 1,872 x 1,248 um with the flow of ``dbf``
release 1.2 and the floorplan of the dbf8 trial placement record (run P6).
This record holds the runs from the first routed ``dbf8`` to the record and
release runs, and the review of the released block's setup paths and
constant-driven pins.

Runs
----

=====  =======  ==============================  ==============================================
run    commit   reached                         outcome
=====  =======  ==============================  ==============================================
8-1    (P6)     sign-off and own checks         every sign-off check but the goals and the
                                                record passes; hand-off check fails on
                                                ``s_axis_tvalid``
8-2    4249440  placement                       stopped to list the aspect-ratio goal
8-3    5ddc1e7  ECO stage                       clock balance diverged; stopped
8-4    fa70b63  record, sign-off, own checks    ``SIGNOFF OPEN``, only the aspect-ratio goal
                                                open; own checks pass but the stricter antenna
                                                deck (200.2)
R8     38f7bec  release and own checks          ``SIGNOFF FAIL``, the same open goal,
                                                which a release cannot leave open; same
                                                netlist and figures as 8-4
8-5    a496948  ECO stage, timing, stricter     diodes at 20 standard-cell inputs; the
                deck                            stricter deck passes (worst 173.9)
8-6    58e5753  record, sign-off, own checks    ``SIGNOFF OPEN``, only the aspect-ratio goal
                                                open; every own check passes
R8b    3f33a6b  release and own checks          ``SIGNOFF FAIL`` on the open goal alone;
                                                every own check passes; same netlist
                                                and figures as 8-6
G1     7db0b14  goals on the R8b build          corrected limits: the aspect ratio is judged,
                                                1.5 within 1.45 to 1.55
R8c    7db0b14  release and own checks          ``SIGNOFF FAIL`` on the record alone: the
                                                goal's figure ``aspect_ratio`` is not in
                                                the record; goals pass; same netlist
8-7    408afbd  record, sign-off, own checks    ``SIGNOFF PASS``, 29 passed; every own
                                                check passes; same netlist as 8-6
R8d    0be963d  release and own checks          ``SIGNOFF PASS``, 30 passed; ``eco.v`` equal
                                                to 8-7; machine stopped in the own checks
R8e    0be963d  release and own checks          ``SIGNOFF PASS``, 30 passed; every own check
                                                passes; dbf8 1.0 is released
=====  =======  ==============================  ==============================================

Run 8-1
-------

Run 8-1 took the placement of P6 through the tree, routing and the ECO stage
(``make DESIGN=dbf8 eco``) and then ran ``signoff run signoff/dbf8.toml`` and
each own check by hand on the same build. Sign-off timing at the slow corner
gave +0.598 ns of setup, and hold was +0.282 / +0.166 / +0.085 ns at the
slow, typical and fast corners and +0.085 ns in scan shift. DRC, LVS, IR drop
(0.116%), the power grid, antennas, equivalence, gate-level simulation and
the mutants passed. The verdict was::

    ERROR goals        6 of 7 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; it has all_levels_cells, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dbf8: run once with --record, and commit it
    SIGNOFF FAIL dbf8 (not signed off): 27 passed; failed: goals, record; not applicable: lock, frozen, rebuilt, levels, faults

The record fails until a record run has written the figures of ``dbf8``. The
aspect-ratio goal of the locked limits is the formula ``width_um /
height_um``, and sign-off measures no figure of either name: its outline
figures are ``die_width_um`` and ``die_height_um``. The goal therefore cannot
be judged by any build. It stands in signoff/pending, and the outline is held
by the project's floorplan check (1,872 x 1,248 um, 1.500). Lock was not
applicable because this build did not stand beside the locked files.

All own checks passed but the hand-off check::

    FAIL handoff check: 2 faults in the tables, worst difference 0.262 ns (slow s_axis_tvalid setup), limit 0.150 ns, 2 optimistic hold checks

    slow  s_axis_tvalid          1.849     1.588   -0.262     0.544     0.535   -0.008  over
    typ   s_axis_tvalid          2.801     2.649   -0.151     0.337     0.346   +0.008  over optimistic
    fast  s_axis_tvalid          3.324     3.236   -0.087     0.213     0.223   +0.011  optimistic

The buffer that the flow puts behind ``s_axis_tvalid`` stood at (353, 525)
um, 820 um from its pin at (0, 991) um, beside the input stage that it
drives. In the timing model that wire is a lumped pin capacitance, which the
SoC's driver sees at once, while flat timing sees its resistance shield it.
The model's input arcs were therefore slower than flat timing, pessimistic
for setup and optimistic for hold. In ``dbf`` the same buffer lies 300 um from
its pin along the edge. From commit 4249440 the flow of ``dbf8`` places every
port's buffer at its pin after global placement (``flow/port_buffers.tcl``),
so that the wire inside the block is driven by the buffer.

Run 8-3
-------

The first record run on a clean checkout of commit 5ddc1e7 (with the pending
row) placed the port buffers at their pins. At the tree step two port
registers of the output stage arrived 0.16 ns after the mean, over the guard's
0.15 ns, and were hung from earlier nets 624 and 629 um away::

    clock pin beamformer/output_stage/hold_sums[77]$_DFF_P_/CLK at 3.164 ns: hung from dbf_clock_755, 624 um away
    clock pin beamformer/output_stage/hold_sums[128]$_DFF_P_/CLK at 3.164 ns: hung from beamformer/output_stage/hold_clk, 629 um away
    port registers after hanging 2: 108, from -0.151 to +0.490 ns of the mean 3.067 ns at slow

Each long branch loaded a leaf net of the output stage's clock gate, so after
routing that gate's group arrived at 4.044 ns against a median of 3.012 ns.
The ECO stage's balance then hung the gate itself from the root of the
register tree, 1,304 um away, which slowed the root and every group with it,
and the following passes chased the moving median::

    clock groups routed: 110, means from 2.851 to 4.044 ns, median 3.012 ns at slow
    clock pin beamformer/output_stage/gate_hold/gate/CLK at 2.102 ns: hung from dbf_register_clock_0, 1304 um away
    clock groups after balance pass 0: 110, means from 3.280 to 3.522 ns, median 3.386 ns at slow
    clock groups after balance pass 3: 110, means from 0.944 to 6.852 ns, median 5.656 ns at slow
      setup at slow: WNS -3.8869 ns, TNS -1127.6657 ns; hold at fast: WNS -1.7365 ns, at slow -5.4597 ns

The run was stopped. From commit fa70b63 a register or group of ``dbf8`` is
hung from an earlier clock net only within 400 um (``DBF_HANG_FARTHEST`` in
the flow settings of ``dbf8``), at the tree step and in the ECO stage. The
longest hang of runs 8-1 and P6 was 338 um. ``dbf`` sets no limit, so its
flow is unchanged.

Record run 8-4
--------------

``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit fa70b63 (55 minutes at eight threads) ended::

    OPEN  goals        6 of 7 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; ... [open: the locked goal is the formula width_um / height_um, ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dbf8 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

    check_floorplan: check_floorplan: all passed
    stall_phases.sh: PASS stall phases: lanes 8 (192 trials of 1, 2 and 300 cycles, 53248 reads in order)
    xcheck.sh: PASS xcheck: no unknown on s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser in 3000 cycles, 581 beats out (design dbf8, case workload)
    scan_shift.py: PASS scan shift: 8 chains of 563/563/563/563/563/563/563/563 flops, pattern out after exactly each length (build/dbf8/eco.v)
    scan_hold.sh: PASS scan hold: 221 hold cells, 111 on scan branches only, none on a net that also feeds functional inputs
    clock_lead.sh: PASS clock lead: least lead 1.525 ns slow, 0.659 ns fast (at least 0.8 and 0.4), 7 macros
    clock_loads.sh: PASS clock loads: 1239 clock cells, each drives at least one load
    handoff_check.sh: PASS handoff check: worst difference 0.030 ns (slow s_axis_tdata[13] hold), limit 0.150 ns, 0 optimistic hold checks
    antenna_strict.sh: FAIL antenna strict: 1 gates at or above 200 (worst 200.2), 53 gates above 150 (7.8 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 5.85% (typ corner), limit 15% at each corner (build/dbf8/eco.odb, extracted parasitics)

Commit 38f7bec carries the record. The port buffers at their pins cleared the
hand-off check (worst difference 0.030 ns against 0.262 ns in run 8-1). The
clock lead check holds the lead to 0.4 ns at the fast corner, the bound of
``dbf``; the 0.659 ns measured also meets the 0.45 ns asked of ``dbf8``.

The stricter antenna deck marks one standard-cell gate::

         x um      y um      M1      M2      M3      M4      M5  cumul.  from      polys
       221.17    784.28     1.0     1.0   127.8    70.5     0.0   200.2  Metal4        2

The deck counts the gate's driver only from the layer that joins it, here
Metal4, so the Metal1 to Metal4 area under it counts in full. The kit's rule,
which the flow's antenna repair and sign-off's antenna check apply, passes
the gate. In run 8-1 the worst gate was at 197.0. The ECO stage adds diodes
only at SRAM inputs. One attempt to do the same for standard-cell gates was
tried on the routed database of run 8-4 and not kept: it took each gate's
cumulative ratio from ``check_antennas -verbose`` at the first layer whose
required ratio exceeds 200 (the layer that joins the driver) and marked 510
gates at or above 190, among them ratios of 879, against the deck's one gate
above 200 and 53 above 150. check_antennas' cumulative ratio at and above the
joining layer is therefore not the deck's figure, and a gate diode step needs
the deck's own rule, or its report, to choose its gates. The miss stood in
signoff/pending until run 8-5.

The ECO stage's own estimate of setup fell from +0.495 ns on the routed
database to +0.182 ns after its group balance and repairs, and read +0.235 ns
on its final extraction, while sign-off read +0.513 ns. A trial of the ECO
stage on the same routed database with the balance only for groups more than
0.2 ns from the median gave the same +0.182 ns, so the balance is not what
the estimate loses; the edited nets rest on a placement estimate until
sign-off extracts them. The trial was not kept.

Run 8-5: diodes at standard-cell inputs
---------------------------------------

The deck's rule, read from check_antennas: the largest cumulative ratio at a
layer whose required ratio is still 200, the limit while no diffusion is
joined, and not the ratio at the joining layer that the attempt above took.
On the ECO database of run R8, over the 16,368 routed nets whose pins span at
least 20 um (2.5 minutes), that reading named the same 53 gates from 150 as the
deck did on the GDS, each 0.3 to 1.3 lower than the deck, which also counts
the pin's own Metal1::

    check_antennas   deck   gate
    199.3            200.2  beamformer/lanes[0].beam_lane/sq[1]$_DFF_P_/D, net13367, from Metal4
    198.8            199.3  beamformer/calibrate/_11624_/B
    194.2            194.7  beamformer/wire14518/A (beat_data[13])

At the worst gate check_antennas read Metal3 127.79 and Metal4 70.47, the
deck 127.8 and 70.5; the flow's repair stops at 200 on its own reading, which
left the gate 0.8 short of the limit there and 0.2 over it in the deck. From
commit a496948 the ECO stage of ``dbf8`` gives each standard-cell input whose
ratio by this reading reaches 175 (``DBF_GATE_DIODE_RATIO``) an
sg13g2_antennanp beside its cell (doc/specification.rst, Antenna protection). The ECO
stage alone was run again on the routed database of run R8 (``make
DESIGN=dbf8 -o build/dbf8/final.odb eco``, 24 minutes beside another run).
It placed 20 gate diodes; the kit's rule then marked six nets after the first
detailed route, which the antenna repair mended in one round (12 more diodes).
``eco.v`` is equal byte for byte to run R8's, since diodes are not in the
netlist. Sign-off's timing group on that database gave setup +0.513 ns at the
slow corner and hold +0.068 ns (run R8: +0.513 and +0.066), and the stricter
deck::

    PASS antenna strict: 28 gates above 150, worst 173.9, none at or above 200 (8.8 min)

The row came off signoff/pending in the same commit.

Record run 8-6
--------------

``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 58e5753, which holds the gate diodes of run 8-5 and the clock lead
check's dbf8 bound of 0.45 ns, took 86 minutes at eight threads, the last 15
beside the release run R8b. The routed database before the ECO stage was that
of run 8-4 (``final.v`` equal byte for byte), and the ECO stage gave the
database of run 8-5 (``eco.def`` equal but for its date), with ``eco.v`` equal
to run 8-4's. The tool's lines::

    OPEN  goals        6 of 7 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; ... [open: the locked goal is the formula width_um / height_um, ...]
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dbf8 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

    check_floorplan: check_floorplan: all passed
    stall_phases.sh: PASS stall phases: lanes 8 (192 trials of 1, 2 and 300 cycles, 53248 reads in order)
    xcheck.sh: PASS xcheck: no unknown on s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser in 3000 cycles, 581 beats out (design dbf8, case workload)
    scan_shift.py: PASS scan shift: 8 chains of 563/563/563/563/563/563/563/563 flops, pattern out after exactly each length (build/dbf8/eco.v)
    scan_hold.sh: PASS scan hold: 221 hold cells, 111 on scan branches only, none on a net that also feeds functional inputs
    clock_lead.sh: PASS clock lead: least lead 1.524 ns slow, 0.658 ns fast (at least 0.8 and 0.45), 7 macros
    clock_loads.sh: PASS clock loads: 1239 clock cells, each drives at least one load
    handoff_check.sh: PASS handoff check: worst difference 0.030 ns (slow s_axis_tdata[13] hold), limit 0.150 ns, 0 optimistic hold checks
    antenna_strict.sh: PASS antenna strict: 28 gates above 150, worst 173.9, none at or above 200 (8.0 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 5.85% (typ corner), limit 15% at each corner (build/dbf8/eco.odb, extracted parasitics)

Commit 3f33a6b carries the record. Against run 8-4, the diodes and the nets
routed again moved sign-off's figures a little: hold +0.068 ns at the fast
corner (+0.066), setup +0.513 ns (+0.513), skew 0.346 ns (0.353), clock pin
slew 108.5 ps (110.2), port register skew 0.149 ns (0.135), power 40.023 mW
(40.019), 52,752 cells (52,720: 20 gate diodes and 12 diodes of the antenna
repair after the diodes' nets were routed again). The router also moved
clock wires next to the rerouted nets, which is where the skew and slew
figures come from. The mutants check caught every mutant with the extra
testbench counted, and 96.7% and 95.0% by the locked testbench alone, the
figures that bind at a release, as in the runs before (the two survivors are
named under release run R8 below).

Before and after
----------------

``dbf8`` beside ``dbf`` release 1.2. Sign-off figures are from the whole
workload run at the typical corner, SRAMs included; standard-cell load and
idle power from each release's idle-ratio check, clock network from ``make
power-report`` with the hand-off parasitics, mW:

==========================  ================  ==============
figure                      dbf8 (run 8-6)    dbf 1.2
==========================  ================  ==============
``power_mw``                40.023            38.110
``clock_power_mw``          5.889             5.603
``sequential_power_mw``     16.700            15.187
``combinational_power_mw``  12.405            11.804
``macro_power_mw``          5.030             5.518
``leakage_power_mw``        0.0104            0.0079
``workload_energy_nj``      13,918            17,947
workload run                347.8 us          470.9 us
==========================  ================  ==============

======  =========  ========  =========  ========  ==========  =========  ==========  =========
corner  load dbf8  load dbf  idle dbf8  idle dbf  ratio dbf8  ratio dbf  clock dbf8  clock dbf
======  =========  ========  =========  ========  ==========  =========  ==========  =========
slow    52.329     34.271    3.032      2.873     5.79%       8.38%      7.246       5.342
typ     62.904     41.337    3.681      3.500     5.85%       8.47%      8.905       6.575
fast    76.749     50.484    4.394      4.185     5.73%       8.29%      10.809      7.990
======  =========  ========  =========  ========  ==========  =========  ==========  =========

The energy of the workload is 22% below that of ``dbf``: the same products
take half the cycles, while the standard cells draw 52% more under load. The
idle power grows by 5% only, so the idle ratio falls from 8.47% to 5.85%.

Timing and clock, sign-off and the clock tree report:

========================================  ========================  ========================
figure                                    dbf8 (run 8-6)            dbf 1.2
========================================  ========================  ========================
setup slack, slow / typical / fast (ns)   +0.513 / +2.096 / +2.584  +0.798 / +2.124 / +2.606
hold slack, slow / typical / fast (ns)    +0.266 / +0.140 / +0.068  +0.220 / +0.106 / +0.056
scan shift, setup / hold (ns)             +27.12 / +0.068           +27.35 / +0.056
skew across registers, slow / fast (ns)   0.346 / 0.137             0.314 / 0.108
mean insertion delay, slow / fast (ns)    2.871 / 1.166             2.812 / 1.144
worst clock pin slew, typical (ps)        108.5                     105.9
port register skew (ns, limit 0.5)        0.149                     0.135
least macro clock lead, slow / fast (ns)  1.524 / 0.658             1.403 / 0.612
static IR drop                            0.11%                     0.11%
========================================  ========================  ========================

Cells of the routed database by kind (``scripts/report_cells.tcl``; the
area column leaves out fill and macros):

================  ==============  ==============  ==================  ==================
kind              dbf8 cells      dbf cells       dbf8 area (um2)     dbf area (um2)
================  ==============  ==============  ==================  ==================
logic             38,353          26,103          364,449             247,575
flops             4,504           3,437           286,151             218,294
clock gates       98              85              3,023               2,622
clock buffers     1,141           1,018           13,338              12,073
other buffers     3,407           3,056           30,589              27,078
hold cells        228             189             3,710               3,074
ties              4,923           3,857           35,729              27,993
antenna diodes    98              36              533                 196
total             52,752          37,781          737,523             538,904
================  ==============  ==============  ==================  ==================

Utilization is 53.3% at the floorplan and 55.5% routed (53.3% and 55.5% in
``dbf``), and the routed wire is 2.14 m (1.39 m). The clock tree is
1,239 cells (868 sg13g2_buf_2, 110 sg13g2_buf_4, 162 sg13g2_buf_8, one
sg13g2_buf_16, 98 gates) at 16 to 21 levels, with 142.7 mm of clock wire and
39.65 pF at the typical corner (1,103 cells, 124.1 mm and 32.58 pF in
``dbf``).

Layout
------

.. image:: dbf8-1.0.png
   :width: 600

The routed ``dbf8`` of run 8-4 without fill, with the clock network in orange
(tree buffers, padding stages, macro clock chains and delay buffers, enlarged)
and the 98 clock gates in green (``scripts/layout_image.py`` on the ECO
database's DEF with fill removed, ``--mark slgcp`` and ``--highlight`` on the
names of the clock cells).

.. image:: dbf8-1.0-diodes.png
   :width: 600

The routed ``dbf8`` of run 8-6 without fill, with the diodes that the ECO
stage places enlarged in orange: 12 at SRAM inputs, along the macro edges,
and 20 at standard-cell inputs (``scripts/layout_image.py --highlight
antenna_diode`` on the ECO database's DEF with fill and decap lines removed).
The other 66 diodes, from the antenna repair (54 at global routing and 12 in
the ECO stage's round after the diodes' nets were routed again), are drawn as
plain cells.

Release run R8
--------------

``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit 38f7bec, which carries the record of run 8-4, rebuilt the block from
RTL with an identical netlist (``eco.v`` equal byte for byte to that of run
8-4) and all of sign-off's 92 figures equal to run 8-4's but the RTL
simulation time and the mutant percentages. A release allows nothing open,
so the aspect-ratio goal that no figure can serve fails it::

    ERROR goals        6 of 7 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL dbf8 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The own checks gave the record run's lines (53 minutes in all at eight
threads)::

    check_floorplan: check_floorplan: all passed
    scan_hold.sh: PASS scan hold: 221 hold cells, 111 on scan branches only, none on a net that also feeds functional inputs
    clock_lead.sh: PASS clock lead: least lead 1.525 ns slow, 0.659 ns fast (at least 0.8 and 0.4), 7 macros
    clock_loads.sh: PASS clock loads: 1239 clock cells, each drives at least one load
    handoff_check.sh: PASS handoff check: worst difference 0.030 ns (slow s_axis_tdata[13] hold), limit 0.150 ns, 0 optimistic hold checks
    antenna_strict.sh: FAIL antenna strict: 1 gates at or above 200 (worst 200.2), 53 gates above 150 (7.1 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 5.85% (typ corner), limit 15% at each corner (build/dbf8/eco.odb, extracted parasitics)

The stall phases, four-state run and scan shift passed with the same lines.

The mutants check passes its bars with the two survivors of the locked
testbench (configuration index bit 12 stuck at 0, ``before_frame`` never
reset), because sign-off does not count the extra testbench at a release::

    note: survivor 22 (all): rtl/dbf_cfg.v:40: beamformer.configuration.index[12] stuck at 0 (Yosys's $aldff, pin Q, bit 12 of 13)
    note: survivor 91 (control): rtl/dbf_in.v:125: beamformer.input_stage.before_frame is never reset

``dbf8`` 1.0 was therefore not released. What stood between it and a release
was the locked aspect-ratio goal, which only a corrected limits file can
clear, and the stricter antenna deck's one gate at 200.2, which run 8-5 took
up.

Release run R8b
---------------

``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit 3f33a6b, which carries the record of run 8-6, took 82 minutes at eight
threads (the first 15 beside run 8-6 and 8 beside CI). It rebuilt the block
from RTL with ``eco.v`` equal byte for byte to that of run 8-6, and all of
sign-off's 92 figures equal to run 8-6's but the RTL simulation time and the
mutant percentages, which at a release count the locked testbench alone
(96.7% and 95.0%, the survivors 22 and 91 above)::

    ERROR goals        6 of 7 items passed, 0 s
            error aspect_ratio: this run measured no figure width_um; ...
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL dbf8 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

    check_floorplan: check_floorplan: all passed
    stall_phases.sh: PASS stall phases: lanes 8 (192 trials of 1, 2 and 300 cycles, 53248 reads in order)
    xcheck.sh: PASS xcheck: no unknown on s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser in 3000 cycles, 581 beats out (design dbf8, case workload)
    scan_shift.py: PASS scan shift: 8 chains of 563/563/563/563/563/563/563/563 flops, pattern out after exactly each length (build/dbf8/eco.v)
    scan_hold.sh: PASS scan hold: 221 hold cells, 111 on scan branches only, none on a net that also feeds functional inputs
    clock_lead.sh: PASS clock lead: least lead 1.524 ns slow, 0.658 ns fast (at least 0.8 and 0.45), 7 macros
    clock_loads.sh: PASS clock loads: 1239 clock cells, each drives at least one load
    handoff_check.sh: PASS handoff check: worst difference 0.030 ns (slow s_axis_tdata[13] hold), limit 0.150 ns, 0 optimistic hold checks
    antenna_strict.sh: PASS antenna strict: 28 gates above 150, worst 173.9, none at or above 200 (9.2 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 5.85% (typ corner), limit 15% at each corner (build/dbf8/eco.odb, extracted parasitics)

Every own check passes, and the one failed sign-off item is the locked
aspect-ratio goal that no figure can serve. ``dbf8`` 1.0 is not released
while the limits file names figures that sign-off does not measure; with
``die_width_um / die_height_um`` the goal would read the die's 1.500 against
1.45 to 1.55. No run with such a limits file was made.


Corrected limits: run G1
------------------------

The locked limits of ``dbf8`` now state the aspect-ratio goal on sign-off's
outline figures (``die_width_um / die_height_um``). Commit 7db0b14 takes the
file into signoff/ and removes the goal from signoff/pending. Before the long
runs, ``signoff run signoff/dbf8.toml -D build=... --only
placement,bench,goals -v`` on the database of release run R8b showed the goal
judged::

    pass aspect_ratio/min: 1.5 (at least 1.45)
    pass aspect_ratio/max: 1.5 (at most 1.55)

The run left out timing, so its slack goals had no figure to read, as
expected of ``--only``.

Release run R8c
---------------

``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release`` on a clean checkout of
commit 7db0b14 rebuilt the block with ``eco.v`` equal byte for byte to that of
run 8-6, the DEF equal but for its date line, and every goal met. It failed on
the record::

    PASS  goals        8 of 8 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): aspect_ratio
    SIGNOFF FAIL dbf8 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A goal given as a formula is a figure of the run, and sign-off compares it
with runs/signoff.csv like the others. The record of run 8-6 was written while
the goal could not be computed, so it has no ``aspect_ratio`` row. The fix is
a new record run with the corrected limits (run 8-7), and a release of the
commit that carries it. Every own check of R8c passed with the lines of run
8-6 (for example ``clock_lead.sh: PASS clock lead: least lead 1.524 ns slow,
0.658 ns fast``, ``handoff_check.sh: PASS handoff check: worst difference
0.030 ns``).

Record run 8-7 and release runs R8d and R8e
-------------------------------------------

``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 408afbd, with the corrected limits, rebuilt the block with ``eco.v``
equal byte for byte to that of run 8-6 and wrote the record that commit
0be963d carries, now with ``aspect_ratio`` (98 minutes)::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dbf8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    check_floorplan: check_floorplan: all passed
    stall_phases.sh: PASS stall phases: lanes 8 (192 trials of 1, 2 and 300 cycles, 53248 reads in order)
    xcheck.sh: PASS xcheck: no unknown on s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser in 3000 cycles, 581 beats out (design dbf8, case workload)
    scan_shift.py: PASS scan shift: 8 chains of 563/563/563/563/563/563/563/563 flops, pattern out after exactly each length (build/dbf8/eco.v)
    scan_hold.sh: PASS scan hold: 228 hold cells (221 from hold repair), 118 on scan branches only, none on a net that also feeds functional inputs
    clock_lead.sh: PASS clock lead: least lead 1.524 ns slow, 0.658 ns fast (at least 0.8 and 0.45), 7 macros
    clock_loads.sh: PASS clock loads: 1239 clock cells, each drives at least one load
    handoff_check.sh: PASS handoff check: worst difference 0.030 ns (slow s_axis_tdata[13] hold), limit 0.150 ns, 0 optimistic hold checks
    antenna_strict.sh: PASS antenna strict: 28 gates above 150, worst 173.9, none at or above 200 (9.7 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 5.85% (typ corner), limit 15% at each corner (build/dbf8/eco.odb, extracted parasitics)

``make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release`` on a clean checkout of
0be963d (run R8d) rebuilt the block with ``eco.v`` equal byte for byte to
that of run 8-7 and ended ``SIGNOFF PASS dbf8: 30 passed; not applicable: frozen, rebuilt, levels, faults``. The machine
stopped while R8d's own checks ran, and its build, its logs and the build of
run 8-7 went with it.

Release run R8e repeated the release on a new clean checkout of 0be963d (174
minutes at eight threads, with no other run beside it) and ended::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dbf8: 30 passed; not applicable: frozen, rebuilt, levels, faults
    
    check_floorplan: check_floorplan: all passed
    stall_phases.sh: PASS stall phases: lanes 8 (192 trials of 1, 2 and 300 cycles, 53248 reads in order)
    xcheck.sh: PASS xcheck: no unknown on s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser in 3000 cycles, 581 beats out (design dbf8, case workload)
    scan_shift.py: PASS scan shift: 8 chains of 563/563/563/563/563/563/563/563 flops, pattern out after exactly each length (build/dbf8/eco.v)
    scan_hold.sh: PASS scan hold: 228 hold cells (221 from hold repair), 118 on scan branches only, none on a net that also feeds functional inputs
    clock_lead.sh: PASS clock lead: least lead 1.524 ns slow, 0.658 ns fast (at least 0.8 and 0.45), 7 macros
    clock_loads.sh: PASS clock loads: 1239 clock cells, each drives at least one load
    handoff: hand-off views written to build/dbf8/handoff
    handoff_check.sh: PASS handoff check: worst difference 0.030 ns (slow s_axis_tdata[13] hold), limit 0.150 ns, 0 optimistic hold checks
    antenna_strict.sh: PASS antenna strict: 28 gates above 150, worst 173.9, none at or above 200 (15.2 min)
    power_ratio.sh: PASS power ratio: worst idle-to-load ratio of standard-cell power 5.85% (typ corner), limit 15% at each corner (build/dbf8/eco.odb, extracted parasitics)

Every own check passes and sign-off compared the 21 recorded figures, so
``dbf8`` 1.0 is released from commit 0be963d. With the build of run 8-7 lost,
R8e's ``eco.v`` was not compared byte for byte with the record run's; its
SHA-256 is d9316ecc2daf39512c07929dd2938d7c6c9c47ec617e7b24d0ca0d27c1cdee82,
for the next rebuild to compare.

The layout is that of run 8-6 (the DEF of each later run is equal but for its
date line), so the pictures above stand for release 1.0.

Setup margin
------------

Setup at the slow corner is +0.513 ns against the goal of +0.5 ns, the
smallest setup margin of either block. ``make DESIGN=dbf8 setup-paths``
(``scripts/report_setup_paths.tcl`` and ``scripts/setup_paths.py``) takes
sign-off's ten worst setup endpoints of release run R8c and times the worst
path to each at the slow corner on that run's ECO database with sign-off's
extraction, where every slack equals sign-off's. R8d rebuilt the same
database (``eco.v`` equal byte for byte), and R8e ended with the same figures. All ten are register to
register in path group ``clk``, with under 1% of the path in wire delay (the
wire's load shows in the cell delays):

====  =======  =====  =======  ========  ========  ==============================================================
rank  slack    depth  cells    wire      skew      start, end (under ``beamformer/``)
====  =======  =====  =======  ========  ========  ==============================================================
1     +0.513   26     6.268    0.036     -0.166    ``calibrate/coefficient[14]`` to ``calibrate/y_ci_high[20]``
2     +0.541   23     6.189    0.050     -0.175    ``lanes[1].beam_lane/ai[7]`` to ``lanes[1].beam_lane/product_a[20]``
3     +0.573   22     6.135    0.049     -0.175    ``lanes[1].beam_lane/ai[7]`` to ``lanes[1].beam_lane/product_a[18]``
4     +0.680   29     6.088    0.041     -0.166    ``calibrate/coefficient[27]`` to ``calibrate/y_cq_high[21]``
5     +0.683   30     6.085    0.042     -0.172    ``calibrate/coefficient[27]`` to ``calibrate/y_cq_high[19]``
6     +0.684   27     6.017    0.047     -0.233    ``motion/cordic[5].x_out[8]`` to ``calibrate/x_cq_high[20]``
7     +0.694   26     6.002    0.048     -0.219    ``motion/cordic[5].x_out[8]`` to ``calibrate/x_cq_high[21]``
8     +0.719   25     5.950    0.035     -0.171    ``calibrate/coefficient[14]`` to ``calibrate/y_ci_high[21]``
9     +0.747   31     5.961    0.043     -0.217    ``motion/cordic[5].y_out[6]`` to ``calibrate/y_cq_high[20]``
10    +0.748   20     5.967    0.047     -0.175    ``lanes[1].beam_lane/ai[7]`` to ``lanes[1].beam_lane/product_a[19]``
====  =======  =====  =======  ========  ========  ==============================================================

Times are in ns. Depth counts the cells between the two registers, and skew
is the capture clock's arrival less the launch clock's, with the clock
reconvergence pessimism given back (0.13 to 0.20 ns). Seven endpoints are in
the calibration multiply, launched from its coefficient registers or from the
last CORDIC stage, and three in lane 1's beam multiply. The launch registers
are clocked 3.01 to 3.09 ns after ``clk``, the capture registers 2.66 to 2.71
ns.

The same endpoints at each stage (slack and data path in ns; the placed
database is timed with ideal clocks, the placed and tree databases with the
flow's wire estimate, and the routed databases before and after the ECO
stage with that stage's extraction):

====  ===============  ===============  ===============  ===============
rank  placed           tree             routed           ECO
====  ===============  ===============  ===============  ===============
1     -0.152, 7.105    +0.128, 6.719    +0.512, 6.304    +0.513, 6.304
2     +0.707, 6.197    +0.578, 6.272    +0.543, 6.238    +0.541, 6.239
4     -0.010, 6.937    +0.429, 6.386    +0.678, 6.130    +0.680, 6.129
6     +0.066, 6.867    +0.418, 6.368    +0.684, 6.063    +0.684, 6.064
====  ===============  ===============  ===============  ===============

The margin is set by the logic, as synthesized and buffered at placement,
and then by the tree. The calibration paths were 6.9 to 7.1 ns long at
placement and were repaired to 6.3 to 6.7 ns after the tree and at global
routing. The lane paths were 6.2 ns long at placement and stayed there. The
tree then took 0.17 to 0.23 ns from each as skew. The ECO stage moved none of
them by more than 2 ps.

Beside ``dbf`` (the same endpoints on the release 1.2 database), the
calibration endpoint ``y_ci_high[20]`` has +0.977 ns there (5.879 ns of data
path, -0.106 ns of skew) and lane 1's ``product_a[20]`` +1.312 ns (5.280 ns,
-0.248 ns). The lane paths differ at their start. In ``dbf8`` the operand
register ``ai[7]`` drives an sg13g2_inv_1 with 103 fF of load, which drives
two sg13g2_buf_1 from placement repair with 91 and 64 fF, and these three
cells take 1.92 ns. In ``dbf`` the first three cells of the path take 0.77
ns, with loads of 31 to 51 fF. The calibration path of ``dbf8`` starts with
three sg13g2_buf_2 from placement repair (1.03 ns).

Ways to regain margin towards the +0.798 ns of ``dbf``, none of them taken in
this job:

- Repair to a higher target. The flow repairs setup until its estimate
  shows +0.4 ns (``SETUP_SLACK_MARGIN``), and the lane paths already showed
  +0.68 to +0.71 ns at placement and +0.53 to +0.58 ns after the tree, so setup repair did not work on them. A target of
  about +0.8 ns would let repair size up and split the operand fanout of the
  lane multiplies, whose data paths are about 1 ns longer than in ``dbf``. It costs a whole
  new run (about three hours with the record and release), some area and
  power in larger cells, longer repair, and a new closure of hold and
  antennas.
- Skew. Hanging the launch registers of these groups earlier in the tree, or
  the capture registers later, regains up to 0.17 to 0.23 ns. Later capture
  clocks reduce hold margin at those registers, and fast hold stands at
  +0.068 ns.
- A further pipeline stage in the two multiplies would gain several
  nanoseconds, but it changes the RTL frozen at commit 78a20e7 and the
  latency that the testbench sees, for both blocks.

The same report explains the ECO stage's own setup figure (+0.228 ns in the
ECO log). The flow leaves ``scan_en`` and ``test_mode`` free, and the ECO
stage's worst setup path runs from ``scan_en`` to the scan enable of the
clock gate ``input_stage/head_gate``, which sign-off holds at 0 in mode
``func`` and at 1 in mode ``shift``. On sign-off's worst endpoints the ECO
stage's extraction reads within 2 ps of sign-off.

Constant-driven pins
--------------------

The placed designs hold 4,923 tie cells in ``dbf8`` and 3,857 in ``dbf``
(35,729 and 27,993 um2), because the floorplan step gives every
constant-driven input its own tie. ``make DESIGN=dbf8 tie-report``
(``scripts/report_tie_loads.tcl``) lists them by unit and kind on the ECO
databases of release run R8c and of ``dbf`` release 1.2. Every tie drives exactly one input, and no tie net reaches a port:

==================  ==========  ==========  =========  =========
unit                dbf8 macro  dbf8 flops  dbf macro  dbf flops
==================  ==========  ==========  =========  =========
calibrate           0           304         0          304
control             0           34          0          34
corner_turn         632         355         632        359
input_stage         0           51          0          51
lanes (220 each)    0           1,760       0          880
motion              0           428         0          435
output_stage        204         706         204        506
reset_sync          0           1           0          1
steering            284         164         284        167
total               1,120       3,803       1,120      2,737
==================  ==========  ==========  =========  =========

No logic input and no clock-gate input is tied. Of the flop inputs, all but
one are ``RESET_B`` held high (3,802 in ``dbf8``, 2,736 in ``dbf``): the
datapath registers have no reset, and the kit's scan flops all have one, so
each such register gets a tie. The one other is the first stage of the reset
synchronizer, whose D input is 1. The macro pins are the SRAMs' BIST port held
low (857 pins, every tielo cell), ``A_BM`` held high in the corner-turn and
output macros (256) and ``A_DLY`` held high (7); the steering macros take
``A_BM`` from logic. An area-recovery job can share one tie among many
``RESET_B`` pins (about 77% of the ties in ``dbf8``) and among the BIST pins
of each macro. The report was run, not acted on.

Hold cells
----------

The README gave 182 hold cells for ``dbf`` 1.2 in one table and 189 in
another. The 182 are the cells of hold repair (``hold<N>``,
sg13g2_dlygate4sd3_1), the count of the scan hold check. The 189 count every
delay cell, with the 7 sg13g2_dlygate4sd1_1 that the ECO stage puts on single
scan inputs (``eco_hold_buffer<N>``). Both tables now give 189 with that
split, and ``dbf8`` has 228 (221 and 7).

The scan hold check examined only the cells of hold repair. From commit
75343e3 it examines every delay cell, and it passes on the ``dbf`` 1.2 release
database (189 hold cells, 97 on scan branches only) and on the R8c database
(228, 118). On a copy of the R8b database in which one of the ECO stage's
delay cells also drives a D input, it fails where the earlier check passed::

    shared  beamformer/corner_turn/eco_hold_buffer14964 (sg13g2_dlygate4sd1_1): 1 scan and 1 functional inputs
    FAIL scan hold: 1 of 228 hold cells delay both scan and functional inputs
