ECO stage on run 4
==================

The ECO stage (``make eco``, ``flow/eco.tcl``) was written against run 4's
routed database, whose sign-off run had left one macro address pin 6 ps over
its slew limit and five clock pins over 150 ps at the typical corner. It ran on
a copy of that database at four threads in 12 to 13 minutes, most of it
detailed routing, and its result was judged by ``signoff run --only
slack,clocks,electrical,routing,antenna`` and then ``--only drc,lvs``.

The stage first extracts the routed database as sign-off does: the kit's rules,
the technology LEF's via resistance (20 ohm a cut on Via1 to Via4, where the
database holds 2) and the capacitance scaled by 1.12 and 0.88 for the slow and
fast corners. Its slack and slew figures then equal sign-off's to 0.1 ps.

What it changed
---------------

The driver of ``corner_turn/ct[0]`` ``A_ADDR[1]``, ``place10458``, went from
``sg13g2_buf_4`` to ``sg13g2_buf_8``. The leaf buffer ``clkbuf_5_3_0_clk_regs``
was already the largest buffer, so its three registers farthest from it
(``configuration/index[5]``, ``target[2]`` and ``target[3]``) were moved behind
a new buffer at their centre. No setup or hold repair was needed. Four nets
changed, two cells moved in legalization, and the area grew by 54 um2.

==========================================  ===============  ===============
figure (sign-off)                           run 4            after the ECO
==========================================  ===============  ===============
setup slack, slow corner (ns)               +0.0241          +0.0306
hold slack, fast corner (ns)                +0.0572          +0.0613
slew pins over, slow corner                 1 (0.6013 ns)    0 (worst 0.5594)
clock pins over 150 ps at typical           5 (163.1 ps)     0 (140.9 ps)
port skew, slow corner (ns)                 0.864            0.857
==========================================  ===============  ===============

The three moved registers arrive 112 ps later at the slow corner (70 ps at
typical, 43 ps at fast), and the paths through them lost at most 0.02 ns of
hold. DRC and LVS passed (``PASS drc 3 of 3``, ``PASS lvs 12 of 12``), as did
slack, electrical, routing and antenna. The port skew is outside what the ECO
repairs, and run 8 removed its cause.

Notes
-----

The detailed router rerouted 256 nets, not only the four that changed: 204 of
them are clock nets with a non-default rule, which it routes again whatever
their state. The stage therefore skips the router when no net has changed.
Setup repair has not met a real violation yet, and hold repair was tried only
in a scratch run with a larger margin (four scan inputs each got a delay cell
of their own, with more than 2.9 ns of setup left). Changed nets are estimated
with ``est::set_parasitics_src`` and ``est::estimate_parasitic_net``, which are
OpenROAD's internal commands.

On run 9, the database of the release, the stage found nothing to repair
(setup +0.734 ns, hold +0.089 ns, no slew or clock slew miss) and wrote its
products unchanged in under two minutes.
