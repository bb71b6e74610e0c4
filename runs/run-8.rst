Run 8: the selected sample registered, leaves split by distance
================================================================

Run 8 is the first run of the RTL frozen at 78a20e7, in which the corner turn
registers the selected sample before it crosses to the CORDIC (review entry
R12). The flow of commit e68e7d7 less two of its changes ran it: the outline is
the fixed figure, the delayed clock branch of the first CORDIC stage is gone,
clock leaves are split in halves until each has at most eight loads within
120 um, the macro clock lead aims at 1.1 ns (slow) and 0.55 ns (fast), and via
resistance is estimated as sign-off extracts it. The per-layer fit of wire
parasitics and the scan hold step came after it. Instead, every scan input
within 0.3 ns of a hold miss got a buffer of its own after the tree (3,293 of
3,386). The run took 34 minutes in ``build/dbf`` and was judged with
``signoff run --only slack,clocks,electrical,routing,antenna`` on a copy.

The tree step split 149 clock nets in two passes and needed three delay
buffers at the root for the macro lead. Repair after the tree inserted 184 hold
cells, and repair at global routing 29 more. Global routing ended without
overflow (Metal2 44.8%, Metal3 40.8%), and detailed routing ended with no
violation.

Results
-------

========================================  =============  =============
figure                                    run 4          run 8
========================================  =============  =============
setup slack, slow corner (ns)             +0.024         +0.551
hold slack, fast corner (ns)              +0.057         +0.023
port skew, slow corner (ns)               0.864          0.326
clock pins over 150 ps at typical         5              0
slew pins over, slow corner               1              0
least macro clock lead, slow / fast (ns)  0.726 / 0.375  0.996 / 0.490
hold cells on scan and functional loads   13             4
standard-cell area (um2)                  587,359        620,543
========================================  =============  =============

Slack, clocks and electrical passed. Each of those checks failed only on the
pending rows of run 4, under which nothing failed any more. The worst setup
path is now inside the CORDIC (``motion/cordic[4].x_out[14]``, +0.551 ns), and
the worst hold endpoint is a scan input, ``corner_turn/ct[0].address[3]/SCD``,
at +0.023 ns. The lead is measured by ``scripts/own/clock_lead.sh`` with
sign-off's SPEF::

    steering/coef\[1\].memory/memory           slow     1.563     2.559   0.996    93
    steering/coef\[1\].memory/memory           fast     0.590     1.080   0.490    93
    PASS clock lead: least lead 0.996 ns slow, 0.490 ns fast (at least 0.8 and 0.4), 7 macros

The scan branches did not keep hold cells off functional loads. Hold repair
delays every load of a net that misses hold with one cell, and where a
functional load of the same flop also missed hold the branch buffer went
behind the same delay::

    shared  hold11973 (sg13g2_dlygate4sd3_1): 1 scan and 2 functional inputs
    FAIL scan hold: 4 of 213 hold cells delay both scan and functional inputs

The 3,293 branch buffers also took about 24,000 um2. Run 9 drops them. After each hold
repair, a scan input that sits behind a hold cell with functional loads is
moved back ahead of it, and hold is repaired again, so that each delay drives
scan inputs alone or functional inputs alone.

Not run on this database: DRC, LVS, IR drop, power, gate-level simulation and
the idle ratio.
