# Kedougou-DBF

Kedougou-DBF is the receive digital beamformer of an automotive imaging radar.
For every range-Doppler cell it takes 16 virtual channels of complex 12-bit
samples, removes the phase that target motion adds between transmit slots with
a pipelined CORDIC, applies a per-channel calibration multiply and forms 32
beams with a complex steering matrix. It is hardened flat on IHP SG13G2 as the
block `dbf`, with one 133 MHz clock, seven SRAM macros and four beam lanes.

![routed dbf, release 1.0](runs/release-1.0.png)

The routed block of release 1.0: corner-turn banks in the west column,
steering macros along the north edge, output FIFO in the south-east corner,
input pins on the west edge and output pins on the east edge.

## Status

**Release 1.0 is commit 1475740, and the block is signed off.**

`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 97c1e06
rebuilt the block from RTL to GDS, ran the ECO stage (nothing to repair) and
ended `SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`. Every own check of that run passed, and the hand-off views
that it built passed their own check. The figures below come from that run
(the release run). Its routed database is run 9 of runs/ rebuilt, with an
identical netlist. The commits after 97c1e06 change documents, runs/, this
file and the reporting part of the `make signoff` recipe (the floorplan check
and a closing line of `make handoff`), and nothing that the build reads. The
RTL is frozen at commit 78a20e7.

The release commit was then checked the same way: `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of it rebuilt an identical netlist
and ended `SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt,
levels, faults`, with the release bars and the recorded figures met, and every
own check and the hand-off check passed with the same figures (58 minutes).

| target | limit | release run | 
|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 7.52 ns, 0.23 ns setup and 0.05 ns hold uncertainty, 5% OCV | setup +0.734 ns, hold +0.256 ns |
| clock, fast corner (1.32 V, -40 C) | the same | setup +2.436 ns, hold +0.087 ns |
| clock, typical corner | the same | setup +1.886 ns, hold +0.155 ns |
| scan shift | 40 ns | setup +26.29 ns, hold +0.087 ns |
| input stream budget | 3.0 ns, west edge | met |
| output stream budget | 3.8 ns, east edge | met |
| port register skew | 3% of the period or 500 ps (with macros) | 0.321 ns |
| clock pin slew at typical | 150 ps | 57 ps |
| slew, capacitance, fanout | Liberty and SDC | no pin over |
| macro clock lead | 0.8 ns slow, 0.4 ns fast (specification) | 1.016 ns, 0.496 ns |
| outline | 1.5 : 1, fixed at RTL freeze, at most 1,974,000 um2 | 1,720.74 x 1,147.16 um, 1,973,964 um2 |
| utilization | 53% at the start | 53.3% at floorplan, 58.4% routed |
| layers | signals Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5, nothing on TopMetal2 |
| static IR drop | 3% per rail | 0.12% (1.4 mV) |
| idle power | at most 15% of load at each corner | 12.10% slow, 12.20% typical, 12.09% fast |
| throughput | at most 162 cycles a cell (20 ms a frame) | 128 |
| cells | about 32,000 | 31,011 synthesized, 38,474 placed |
| macros | seven, 0.520 mm2 | 520,250 um2 |
| DRC, LVS | clean, no waiver | 0 markers in 862 rules, LVS clean |
| antennas, routing | clean | no violation |
| bench, coverage, mutants | pass | 12 runs pass, lines 99.7%, branches 98.7%, mutants 96.7% |
| equivalence, gate-level simulation | pass | pass |

The idle ratio is standard-cell power in the bench's idle gap (clock running,
no data, no configuration) over that of its sustained workload, on the final
netlist with each corner's extracted parasitics, clock tree included. The own
checks of the release run: stall at every phase, four-state reset, scan shift
through eight chains of 429 and 430 flops, no hold cell shared between scan
and functional inputs, macro clock lead, hand-off views against flat timing
(worst difference 0.067 ns against 0.150) and the idle ratio at three corners.
The floorplan check (outline, utilization, macros, pins, chains), which CI
runs, passed on the release databases too (`make check-floorplan`), and
`make signoff` now runs it as well.

Nothing stands in signoff/pending. Known limits of what was checked:
- two mutants survive (a steering macro's read request and a corner-turn read
  enable stuck at 1); both only add reads whose data nothing takes, as
  doc/verification.rst explains,
- the equivalence check rests on random simulation for 52 of its 12,123
  compare points,
- the hand-off check does not compare `rst_n`, which the SoC times as an
  asynchronous input, and the Liberty models carry the block's 5% derate in
  their input checks,
- the flow and sign-off read a run-time copy of the SRAM Liberty with the DOUT
  capacitance limit in picofarads,
- the kit's antenna deck in its stricter form, which also counts a driver
  that only a higher metal joins, was run once on the release GDS outside
  `make signoff`: it marks three SRAM input gates, two inputs of
  `steering/coef[1]` at cumulative ratios of 202 and 204 and one of
  `corner_turn/ct[1]` at 243, against 200; the kit's own deck and sign-off
  pass them, because the SRAM abstracts carry no antenna values,
- SRAM timing rests on the kit's Liberty views, and the fast corner pairs the
  cells at -40 C with the SRAMs at -55 C.

The release note (doc/release.rst) lists what 1.0 contains and the commands
that rebuild it. doc/integration.rst is written for the SoC team.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog of `dbf`, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact Python model, its checks and the generator of the bench vectors |
| tests/cases/ | bench vectors, generated by model/gen_cases.py |
| tests/unit/ | unit bench of the read paths under the stall, and fault patches |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS configuration and the project's stage scripts, ECO included |
| scripts/ | checks of the placed design, reports, hand-off views, CI, and own checks (scripts/own/) |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, verification, design review, release note |
| runs/ | run table and records with pictures, and the recorded sign-off figures |

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off command), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy.

## Commands

| command | what it does |
|---|---|
| `scripts/ci.sh` | the test command: model checks, bench vectors, bench, coverage and mutants through `signoff`, own unit checks, and the flow through placement with its checks and the early sign-off (8 minutes) |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/dbf/placed.odb |
| `make final` | clock tree, routing, fill and GDS into build/dbf/final.odb and final.gds |
| `make eco` | the ECO stage on the routed database into build/dbf/eco.odb and eco.gds |
| `make signoff` | every stage as needed, then `signoff run signoff/dbf.toml`, the hand-off views and the own checks (68 minutes from a clean checkout) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists and SDC of both modes into build/dbf/handoff/ |
| `make correlation` | the flow's slack at global routing beside sign-off's on its ten worst endpoints |
| `python3 model/gen_cases.py` | writes the bench vectors into tests/cases/ |

build/ is not committed. It may be a link to a cache folder. Every stage is
redone when the content of its inputs changes, not their dates.
