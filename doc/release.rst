Release 1.0
===========

Release 1.0 of `dbf` is commit 1475740, the four-lane beamformer of the
specification, hardened flat on IHP SG13G2 at 133 MHz and signed off at every
target of the specification. The RTL is frozen at commit 78a20e7. The release figures come
from ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
97c1e06, which ended ``SIGNOFF PASS dbf: 29 passed`` with every own check
passing. The commits after it change documents, the recorded figures and
the reporting part of the ``make signoff`` recipe, and nothing that the build
reads. ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of commit
1475740, which carries the recorded figures, rebuilt an identical netlist and
ended ``SIGNOFF PASS dbf: 30 passed`` with the release bars met and the same
own-check figures.

Contents
--------

- RTL of `dbf` (rtl/), its self-checking testbench (tb/), the bit-exact model
  and the bench vectors that it generates (model/, tests/cases/).
- Constraints of the `func` and `shift` modes (constraints/).
- The flow from synthesis to GDS, with scan, floorplan, power grid, clock tree,
  routing and the ECO stage (flow/, Makefile), and the hand-off views that
  ``make handoff`` builds: GDS, LEF, Liberty and SPEF at the slow, typical and
  fast corners, the netlist with and without supply connections, and the SDC
  of both modes at each corner.
- The sign-off configuration with the locked limits (signoff/), the own checks
  (scripts/own/), and the run records (runs/).

Figures
-------

=====================================  ==========================================
figure                                 release run
=====================================  ==========================================
setup slack, slow corner               +0.734 ns
hold slack, fast corner                +0.087 ns
port register skew, clock pin slew     0.321 ns, 57 ps at typical
macro clock lead, slow and fast        1.016 ns, 0.496 ns
static IR drop                         0.12%
idle-to-load ratio                     12.10% slow, 12.20% typical, 12.09% fast
throughput                             128 cycles a cell, 15.8 ms a frame
cells                                  31,011 synthesized, 38,474 placed
outline, utilization                   1,720.74 x 1,147.16 um, 58.4% routed
DRC, LVS                               0 markers, clean
=====================================  ==========================================

Open items
----------

No target is open and signoff/pending is empty. The limits of what was
checked are listed in the integration notes (Open items) and the README.
Among them, a stricter form of the kit's antenna deck marks three SRAM input
gates at cumulative ratios of 202 to 243 against 200, which the kit's own deck
and sign-off pass.

Rebuilding
----------

From a clean checkout, with the tools that the README lists:

==================================  ==============================================
command                             result
==================================  ==============================================
``scripts/ci.sh``                   the CI checks, about 8 minutes
``make signoff``                    the block to GDS, the ECO stage, sign-off, the
                                    hand-off views and the own checks, about 68
                                    minutes at eight threads
``make handoff``                    the hand-off views in build/dbf/handoff/
==================================  ==============================================
