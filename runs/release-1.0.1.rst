Release 1.0.1: antenna diodes at the SRAM inputs
================================================

Release 1.0.1 is the routed block of release 1.0 with nine antenna diodes
added by the ECO stage, and with hand-off models rewritten so that no hold
check is optimistic. The RTL, the netlist's function, the outline, the pins
and the abstract are those of 1.0.

The figures below come from two clean checkouts of commit 400dee8. In the
first, ``make signoff SIGNOFF_ARGS="--release --record"`` built the block from
RTL through the ECO stage and stopped at sign-off, which takes the record only
in a run of its own. ``make signoff SIGNOFF_ARGS=--record`` then ran sign-off,
the hand-off views and the own checks on that build and wrote
runs/signoff.csv (the record run). In the second checkout ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the block from RTL with an identical netlist
and passed the release bars (the release run, 63 minutes at eight
threads). Release 1.0 figures are those of its own release run.

Cause
-----

The kit's antenna deck in its stricter form, run once on the GDS of 1.0, had
marked three SRAM input gates above the limit of 200, which the flow's antenna
check passed. Set side by side per layer, the two agree on Metal3 and Metal4
and differ on Metal1 and Metal2 by exactly the metal inside the SRAM between
its pin and its gate. The kit's SRAM LEF gives that metal for every input
(``ANTENNAPARTIALMETALAREA 10.9525 LAYER Metal2`` and ``ANTENNAMAXAREACAR
55.436893`` on a corner-turn address pin), and ``check_antennas`` adds none of
it. The kit's own deck passes the gates for another reason: it counts the
driver's diffusion as protection once any layer joins it. The specification
(Antenna protection) has the per-layer figures.

Fix
---

``flow/sram_antenna.tcl`` adds each pin's ``ANTENNAMAXAREACAR`` to the
cumulative ratio that ``check_antennas`` gives at every layer below the first
that joins a diffusion. On release 1.0 this read the three marked gates at
242.4, 203.6 and 201.8, against 242.7, 203.9 and 202.1 in the deck. The ECO
stage (``make eco``) now puts an sg13g2_antennanp in front of every SRAM
input at or above 140 by that sum, removes the fill, legalizes the diodes
with every other cell locked, routes again only the nets that they join and
fills again.

ECO stage
---------

From the ECO log of the record run:

.. code-block:: text

   SRAM inputs: 1714, at or above 140: 9, worst 242.4 (corner_turn/ct[1].memory/memory/A_ADDR[6])
     corner_turn/ct[1].memory/memory             A_ADDR[6]        242.4 at Metal3  internal  55.4  corner_turn/ct[1].memory/net12188
     steering/coef[1].memory/memory              A_DIN[60]        203.6 at Metal4  internal   9.8  steering/coef[1].memory/net9754
     steering/coef[1].memory/memory              A_DIN[49]        201.8 at Metal4  internal   9.8  steering/coef[1].memory/net9734
     corner_turn/ct[1].memory/memory             A_REN            180.9 at Metal4  internal  20.8  corner_turn/net12132
     corner_turn/ct[2].memory/memory             A_DIN[46]        162.5 at Metal4  internal   9.8  corner_turn/net10451
     corner_turn/ct[3].memory/memory             A_DIN[46]        160.1 at Metal4  internal   9.8  corner_turn/net10451
     corner_turn/ct[0].memory/memory             A_DIN[15]        156.3 at Metal3  internal   9.8  corner_turn/net12214
     corner_turn/ct[1].memory/memory             A_DIN[15]        156.3 at Metal3  internal   9.8  corner_turn/net12214
     steering/coef[0].memory/memory              A_ADDR[7]        149.6 at Metal2  internal  62.7  steering/coef[0].memory/net11488
   SRAM antenna diodes: 9
   max displacement           15.5 u
   nets to route again: 7
     corner_turn/ct[1].memory/net12188
     corner_turn/net10451
     corner_turn/net12132
     corner_turn/net12214
     steering/coef[0].memory/net11488
     steering/coef[1].memory/net9734
     steering/coef[1].memory/net9754
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations after routing, round 1: 0
   instances added, fill aside: sg13g2_antennanp 9
   instances moved, fill aside: 0
   SRAM inputs with a diode
     corner_turn/ct[0].memory/memory             A_DIN[15]          0.0 at none    internal   9.8  corner_turn/net12214
     corner_turn/ct[1].memory/memory             A_DIN[15]          0.0 at none    internal   9.8  corner_turn/net12214
     corner_turn/ct[2].memory/memory             A_DIN[46]         12.6 at Metal2  internal   9.8  corner_turn/net10451
     corner_turn/ct[3].memory/memory             A_DIN[46]         11.4 at Metal2  internal   9.8  corner_turn/net10451
     corner_turn/ct[1].memory/memory             A_ADDR[6]         64.2 at Metal2  internal  55.4  corner_turn/ct[1].memory/net12188
     corner_turn/ct[1].memory/memory             A_REN             32.8 at Metal2  internal  20.8  corner_turn/net12132
     steering/coef[0].memory/memory              A_ADDR[7]          0.0 at none    internal  62.7  steering/coef[0].memory/net11488
     steering/coef[1].memory/memory              A_DIN[49]          0.0 at none    internal   9.8  steering/coef[1].memory/net9734
     steering/coef[1].memory/memory              A_DIN[60]          0.0 at none    internal   9.8  steering/coef[1].memory/net9754
   routed ECO, extracted
     clock pins over 150 ps at typ: 0, worst 56.6 ps
     setup at slow: WNS 0.7373 ns, TNS 0.0000 ns; hold at fast: WNS 0.0883 ns

Nine diodes were added and no other cell moved against the routed database
before the ECO (fill aside). Legalization moved the diodes by 15.5 um at most,
out of the macro halo. The seven nets above were routed again, four of them
with two to four SRAM pins, and every other net kept its wires. The router
ended with no violation and ``check_antennas`` with none. The ratios after
routing are the flow's sum, in which a diode joined on Metal2 leaves no
unprotected metal layer (0.0 at none).

.. image:: release-1.0.1-pin.png

``corner_turn/ct[1]`` ``A_ADDR[6]`` (the small box on the macro's south edge)
and its diode in the first row below the halo (the larger box), Activ and
Metal2 to Metal4 only.

Antenna ratios
--------------

Every SRAM input that the stricter deck listed from 150 on the GDS of 1.0,
with the coefficient address input that the ECO treated below it. The ratios
are cumulative, in the deck, at the worst layer. After the ECO the deck lists
no SRAM input from 150, so the figures after come from a copy of the deck that
reports from 1 on the same GDS. Where the diode joins the net on Metal2 only
the SRAM's own 0.9 on Metal1 is left, below that copy's report.

====================================  =========  =========
input                                 1.0        1.0.1
====================================  =========  =========
``corner_turn/ct[1]`` ``A_ADDR[6]``   242.7      64.5
``steering/coef[1]`` ``A_DIN[60]``    203.9      below 1
``steering/coef[1]`` ``A_DIN[49]``    202.1      below 1
``corner_turn/ct[1]`` ``A_REN``       181.3      33.1
``corner_turn/ct[2]`` ``A_DIN[46]``   162.8      12.9
``corner_turn/ct[3]`` ``A_DIN[46]``   160.4      11.7
``corner_turn/ct[0]`` ``A_DIN[15]``   156.6      below 1
``corner_turn/ct[1]`` ``A_DIN[15]``   156.6      below 1
``steering/coef[0]`` ``A_ADDR[7]``    149.9 (a)  below 1
====================================  =========  =========

(a) the flow's sum, 149.6, plus the 0.3 by which it read the others low. The
deck's own report starts at 150.

The deck names a gate inside the SRAM, and its own check names the nearest
input pin by position. For the gate at 181.3 that is ``A_WEN``, but the flow's
traced sum gives 180.9 for ``A_REN`` and 30.3 for ``A_WEN``, and the gate
drops from the list once ``A_REN`` has its diode, so the table names
``A_REN``. The worst SRAM input left untreated reads 136.7 in the flow's sum
(``corner_turn/ct[0]`` and ``ct[1]`` ``A_DIN[12]``).

The deck lists 34 standard-cell input gates between 150 and 192.4 after the
ECO, against 35 before. The one that left, at 171.0, is the B input of
``corner_turn/_0815_`` (sg13g2_or2_1) on the read-enable net of
``corner_turn/ct[1]``, which took a diode. None of them is above 200, and the
flow's check, which needs no internal figure for a standard cell, reads them
below 200 too.

The own check ``scripts/own/antenna_strict.sh``, which ``make signoff`` now
runs on the hand-off GDS, failed on the GDS of 1.0 (``FAIL antenna strict: 3
gates at or above 200 (worst 242.7), 43 gates above 150``) and passed in the
record run:

.. code-block:: text

   deck: build/dbf/handoff/dbf.gds (dbf), 4 threads, 8.3 min, log build/own/antenna/deck.log
   gates marked from a cumulative ratio of 150 (report /work/rel101/build/own/antenna/strict.lyrdb), ratios of metal area to gate area
        x um      y um      M1      M2      M3      M4      M5  cumul.  from      polys  macro, nearest input pin by x (not traced), its net and distance
     1502.76    712.60     1.0     3.6   168.4    19.4     0.0   192.4  Metal3        2  not in a macro
     1378.92    111.44     1.0   189.7     0.0     0.0     0.0   190.6  Metal2        2  not in a macro
      391.01    500.80     0.5     2.7   183.3     3.7     0.0   190.3  Metal3        2  not in a macro
   [31 rows left out]
   PASS antenna strict: 34 gates above 150, worst 192.4, none at or above 200 (8.3 min)

Figures
-------

=======================================  ==========================  ==========================
figure (sign-off)                        1.0                         1.0.1
=======================================  ==========================  ==========================
setup slack, slow / typical / fast (ns)  +0.734 / +1.886 / +2.436    +0.737 / +1.884 / +2.434
hold slack, slow / typical / fast (ns)   +0.256 / +0.155 / +0.087    +0.259 / +0.159 / +0.086
idle ratio, slow / typical / fast        12.10% / 12.20% / 12.09%    12.10% / 12.20% / 12.09%
static IR drop                           0.12% (1.4 mV)              0.12% (1.4 mV)
cell area (um2)                          594,566                     594,615
placed cells                             38,474                      38,483
DRC, LVS                                 0 markers, clean            0 markers, clean
=======================================  ==========================  ==========================

The diodes add 49 um2 and nine cells. Setup and hold move by 5 ps or less,
and the idle ratio and the drop are unchanged to the figures shown.

Hand-off views
--------------

The hand-off models were rewritten on the 1.0 database first (record
handoff-models.rst): ``clk`` is driven as in the block's own timing, the
output loads are no longer counted twice, every hold check carries 10 ps of
margin, ``rst_n`` has no arc and the hand-off SDC derates the model's cell by
the block's 5% alone. In the record run the hand-off check read:

.. code-block:: text

                                 flat       top top-flat      flat       top top-flat
   slow  rst_n              asynchronous, not compared: model arcs 0, top untimed, block bound slack 7.046 ns
   fast  rst_n              asynchronous, not compared: model arcs 0, top untimed, block bound slack 7.338 ns
   slow  top-flat: setup -0.042 to +0.004 ns, hold -0.056 to -0.010 ns
   fast  top-flat: setup -0.010 to +0.005 ns, hold -0.026 to -0.006 ns
   PASS handoff check: worst difference 0.056 ns (slow s_axis_tvalid hold), limit 0.150 ns, 0 optimistic hold checks

``make handoff`` also wrote the abstract from the routed database before the
ECO stage and compared it with the one after:

.. code-block:: text

   PASS abstract comparison: build/dbf/handoff/dbf.lef agrees with build/flow/work-lanes4/handoff/dbf_final.lef (111 pins, 5 obstruction rectangles, size 1720.74 x 1147.16)

Sign-off
--------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 52 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  routing      6 of 6 items passed, 271 s
   PASS  lvs          12 of 12 items passed, 465 s
   PASS  drc          3 of 3 items passed, 1354 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are the record run's. The release run rebuilt the same
routed netlist, gave the same figures and own-check lines (the stricter deck
in 7.6 minutes) and ended ``SIGNOFF PASS dbf: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, its record check comparing 20 figures with
those of release 1.0.

Not checked
-----------

- The stricter deck's pin names are the nearest by position, not traced
  through the SRAM. The table above rests on the flow's traced sum.
- The diodes protect the gates on the nets that they join. The deck on the
  final GDS is the only check that the router joined them at a low layer.
- The typical corner's model is written as the others are but is not
  compared with flat timing. Only one SoC derate (8%) was tried in the
  hand-off check.
