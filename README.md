# Kedougou-DBF

Kedougou-DBF is the receive digital beamformer of an automotive imaging radar.
For every range-Doppler cell it takes 16 virtual channels of complex 12-bit
samples, removes the phase that target motion adds between transmit slots with
a pipelined CORDIC, applies a per-channel calibration multiply and forms 32
beams with a complex steering matrix. It is hardened flat on IHP SG13G2 in two
builds of the same RTL, each with one 133 MHz clock and seven SRAM macros: the
block `dbf`, with four beam lanes (a cell in 128 cycles), and its derivative
`dbf8`, with eight (a cell in 64 cycles, a 256 x 64 frame in 7.9 ms), a top
module around `dbf` with its own outline and views.

![routed dbf, release 1.3](runs/release-1.3.png)

The routed block of release 1.3: corner-turn banks in the west column,
steering macros along the north edge, output FIFO in the south-east corner,
input pins on the west edge and output pins on the east edge.

## dbf

**Release 1.3 is signed off** (release run R6 of commit 54e88fc: `SIGNOFF PASS dbf`, 30 passed, every own check passing). Release 1.3 makes
the base layers ready for later fixes in metal alone: the constant inputs
share 302 tie cells in place of 3,857 (at most 32 loads within 75 um, one
class of loads each), 57 clusters of 15 spare cells (a scan flop, two muxes,
NAND2, NOR2, XOR2, XNOR2, AOI21, OAI21, inverters and buffers of two drives)
cover the standard-cell area, every point within 200 um, up to three
hold passes after the ECO stage repair hold on the extracted layout, and the
ECO stage clocks a few clock groups and one SRAM later where their paths in
are shorter of setup slack than their paths out (useful skew), which brought
setup at the slow corner from +0.696 to +0.791 ns. The
RTL (frozen at commit 78a20e7), testbench, outline, pins and abstract are
those of 1.2. The rules are in doc/specification.rst (Constant pins, Spare
cells, Clock tree with Useful skew, Hold repair), and the run record with
the trials and the setup attempts is runs/release-1.3.rst.

The flow of release 1.3 is commit 40df838. `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of that commit (run 24) ended
`SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with every own check passing, and wrote the `dbf` rows of
runs/signoff.csv, which commit 54e88fc carries. `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of 54e88fc (release run R6)
rebuilt the block from RTL with `eco.v` equal byte for byte to the record
run's and ended `SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with every own check passing.
signoff/pending holds nothing of `dbf`. `.ci/run` with an empty HOME on a
clean clone of 54e88fc passed 13 of 13 steps in 396 s; the commit after it
changes documents only. An earlier record of release 1.3
(run 20, commit 5a441c3, without the useful skew) and its release run R5
ended `SIGNOFF FAIL` on setup alone (+0.696 ns).
The figures below come from the record run and its own checks, and from
`make power-report` and `make clock-tree-report` with the hand-off
parasitics on the database of trial run 23, whose `eco.v` the record run
rebuilt byte for byte; those of 1.2 from its release run.

| target | limit | release 1.3, record run | release 1.2 |
|---|---|---|---|
| tie cells | at most 400 | 302 (2,192 um2), largest fanout 32, farthest load 71.8 um | 3,857 (27,993 um2) |
| tie bounds | no net beyond 32 loads or 75 um, no class mixed, no input on a rail (`make tie-report`) | met | |
| spare cells | 1.5 to 2.5% of the standard-cell area, every point within 200 um of a cluster, no output driving a load but the flop's chain | 2.37% (57 clusters, 855 cells, 12,204 um2), worst point 183.4 um, met | none |
| clock, slow corner (1.08 V, 125 C) | 7.52 ns, 0.23 ns setup and 0.05 ns hold uncertainty, 5% OCV; setup at least +0.75 ns, hold at least +0.08 ns | setup +0.791 ns, hold +0.251 ns | +0.798 ns, +0.220 ns |
| clock, typical corner | the same, hold at least +0.08 ns | setup +2.088 ns, hold +0.149 ns | +2.124 ns, +0.106 ns |
| clock, fast corner (1.32 V, -40 C) | the same | setup +2.581 ns, hold +0.091 ns | +2.606 ns, +0.056 ns |
| scan shift | 40 ns, hold at least +0.08 ns | setup +26.69 ns, hold +0.091 ns | +27.35 ns, +0.056 ns |
| hold cells | reported | 291 (251 from hold repair, 40 delay cells of the ECO stage and the hold pass) | 189 |
| skew across registers, slow corner (sign-off) | at most 0.73 ns | 0.500 ns, of which the useful skew is part | 0.314 ns |
| clock pin slew at typical | 150 ps | 110.7 ps | 105.9 ps |
| port register skew | 3% of the period or 500 ps (with macros) | 0.194 ns | 0.135 ns |
| macro clock lead | at least 0.8 ns slow and 0.45 ns fast | 1.462 ns, 0.619 ns | 1.403 ns, 0.612 ns |
| clock cells without loads | none (own check) | none of 1,113 | none of 1,103 |
| workload power, sign-off (typical corner, SRAMs included) | at most 38.5 mW | 38.363 mW | 38.110 mW |
| clock network power, load window, typical corner | at most 6.8 mW | 6.674 mW | 6.575 mW |
| idle power (own check) | at most 15% of load at each corner | worst 8.64% (typical) | 8.38%, 8.47%, 8.29% |
| static IR drop | 3% per rail | 0.11% (1.3 mV) | 0.11% |
| standard-cell area without spares | at most 520,000 um2 | 515,148 um2 (-4.4%), 527,352 with the spares | 538,904 um2 |
| utilization | 53% at the start | 53.3% at floorplan, 54.9% routed (54.2% without spares) | 53.3%, 55.5% |
| outline, abstract | those of release 1.0.1 | 1,720.74 x 1,147.16 um, abstract equal (size, 111 pins, obstructions) | the same |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | the same |
| antennas | kit's rule, 200; stricter deck below 200 | no violation in the flow or sign-off; stricter deck: worst 197.5, 29 gates above 150 | worst 190.6 |
| hand-off models | against flat timing at three corners | worst difference 0.038 ns, none optimistic | 0.050 ns |
| scan | eight chains, no hold cell shared with functional inputs | 8 chains of 436 and 437 flops, the 57 spare flops among them; none shared | 429 and 430 flops |
| bench, coverage, mutants, equivalence, RTL | pass | pass | pass |
| throughput | at most 162 cycles a cell (20 ms a frame) | 128 | 128 |

The area that sharing the ties gave back (25,801 um2) went to the spare
cells (12,204 um2), to hold cells (+1,605 um2) and to the buffers and logic
of the changed placement; the outline did not move. The spare map
(`make spare-map`, `dbf_spares.csv` among the hand-off views) lists every
spare cell with its place, cluster, ties, clock net and scan neighbours, and
doc/integration.rst says how a metal-only fix uses it.

Open items and known limits of `dbf` 1.3:
- Setup at the slow corner (+0.791 ns) rests on the useful skew of the ECO
  stage; without it the flow reads +0.696 to +0.721 ns (runs 18 to 21). The
  skew was judged on one placement and its rebuilds. The worst paths are the
  calibration multiply, the input counter's fanout into the control unit's
  tag registers and the CORDIC stages, each within 0.08 ns of the worst.
- The skew raised the spread of the register clock arrivals at the slow
  corner from 0.359 to 0.500 ns (limit 0.73 ns), and the hold cells from
  265 to 291.
- The clusters' reach sets their number at this outline (57 against a budget
  of 55), so none follow the logic density.
- Fifteen spare flops hang from leaf buffers of their own, since no leaf with
  room lay within 100 um.
- No noise analysis of the shared tie nets was run.
- The stricter antenna deck's worst gate is 197.5, closer to 200 than in 1.2.
- Those of 1.2 that still apply: two mutants survive (a steering macro's
  read request and a corner-turn read enable stuck at 1, both only add reads
  whose data nothing takes); the hand-off models hold for the sg13g2_buf_4
  `clk` edge and one SoC derate (8%); the flow and sign-off read a run-time
  copy of the SRAM Liberty with the DOUT capacitance limit in picofarads; the
  stricter deck names the SRAM pin behind a marked gate by position; SRAM
  timing rests on the kit's views, and the fast corner pairs the cells at
  -40 C with the SRAMs at -55 C.

The figures of releases 1.0 to 1.2, from their own release runs, stand in
doc/release.rst, which also lists what each release contains and the
commands that rebuild it. doc/integration.rst is written for the SoC team.

## dbf8

**dbf8 1.0 is signed off.** It is the RTL of `dbf` (frozen at commit 78a20e7)
with eight beam lanes behind the top module `dbf8`, laid out on its own
outline of 1,872 x 1,248 um with the flow of `dbf` release 1.2. Nothing of
`dbf8` stands in signoff/pending. What release 1.3 of `dbf` added is set in
flow/dbf.mk, which `dbf8` does not read, except the tree step's handling of
spare flops, which acts only on cells named `spare_*`, and the ECO stage's
useful skew, which runs only where flow/dbf.mk sets `DBF_GROUP_SKEW_STAGES`.
`make DESIGN=dbf8 eco` on a clean checkout of commit 40df838, the flow of
`dbf` 1.3 (run 8-8, 47 minutes), rebuilt `eco.v` equal byte for byte to that
of the `dbf8` 1.0 release run R8e (SHA-256 d9316ecc...cdee82); sign-off was
not run on it.

dbf8 1.0 is built from commit 0be963d. `make DESIGN=dbf8 signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 408afbd ended `SIGNOFF
PASS dbf8: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`, with every own check passing, and wrote the `dbf8` rows of
runs/signoff.csv, which commit 0be963d carries (98 minutes at eight threads).
`make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release` on a clean checkout of
0be963d (release run R8e) rebuilt the block from RTL and ended `SIGNOFF PASS
dbf8: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the 21
recorded figures met and every own check passing (174 minutes). An earlier
release run of the same commit, R8d, ended with the same verdict and `eco.v`
equal byte for byte to that of the record run, but the machine stopped during
its own checks and its build was lost, as was the record run's; R8e was
therefore compared with the record through sign-off's recorded figures only.
The sign-off figures below come from R8e, and the others from its own checks
or from reports on the database of record run 8-6 (commit 58e5753), which
every later build up to R8d repeated (`eco.v` equal byte for byte, the DEF
equal but for its date line), and whose figures R8e repeated. The commits after 0be963d change documents, runs/ and this
file, and nothing that the build reads.

The locked limits of `dbf8` first named figures that sign-off does not
measure in the aspect-ratio goal, which kept 1.0 from release until the
limits were corrected (`die_width_um / die_height_um`, taken in at commit
7db0b14). A release run of 7db0b14 met every goal but failed on the record,
which had no row for the goal's figure `aspect_ratio`, so the record was
written again. The run record is runs/dbf8-1.0.rst, the floorplan is derived
in doc/specification.rst (Floorplan, Eight lanes) and the trial placement is
in runs/trial-placement-dbf8.rst.

| target | limit | release run (0be963d) |
|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 7.52 ns, 0.23 ns setup and 0.05 ns hold uncertainty, 5% OCV; setup at least +0.5 ns, hold at least +0.05 ns | setup +0.513 ns, hold +0.266 ns |
| clock, typical corner | the same, hold at least +0.05 ns | setup +2.096 ns, hold +0.140 ns |
| clock, fast corner (1.32 V, -40 C) | the same | setup +2.584 ns, hold +0.068 ns |
| scan shift | 40 ns, hold at least +0.05 ns | setup +27.12 ns, hold +0.068 ns |
| input and output stream budgets | 3.0 ns west, 3.8 ns east | met |
| skew across registers, slow corner (clock tree report) | at most 0.73 ns | 0.346 ns |
| clock pin slew at typical | 150 ps | 108.5 ps |
| port register skew | 3% of the period or 500 ps (with macros) | 0.149 ns |
| macro clock lead | at least 0.8 ns slow and 0.45 ns fast | 1.524 ns, 0.658 ns |
| clock cells without loads | none (own check) | none of 1,239 |
| idle power | at most 15% of load at each corner | 5.79% slow, 5.85% typical, 5.73% fast |
| static IR drop | 3% per rail | 0.11% (1.3 mV) |
| outline | aspect 1.45 to 1.55, die area 2,313,000 to 2,360,000 um2 | 1,872 x 1,248 um, aspect 1.500, 2,336,256 um2 |
| utilization | 53% at the start | 53.3% at floorplan, 55.5% routed |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean |
| antennas | kit's rule, 200 | no violation in the flow or sign-off; stricter deck: no gate from 200, worst 173.9, 28 above 150 |
| hand-off models | against flat timing at three corners | worst difference 0.030 ns, none optimistic |
| scan | eight chains, no hold cell shared with functional inputs | 8 chains of 563 flops; 228 hold cells, none shared |
| cells | size check of the locked limits | 44,793 synthesized (42,955 logic) |
| bench, coverage, mutants, equivalence | pass | pass |
| throughput | at most 64 cycles a cell | 64 |

Reported beside `dbf` release 1.2, not targets (sign-off's workload power
at the typical corner, `make power-report` and `make clock-tree-report` on
the record database with its hand-off parasitics, `scripts/report_cells.tcl`):

| figure | dbf8 1.0 | dbf 1.2 |
|---|---|---|
| workload power, sign-off | 40.023 mW | 38.110 mW |
| workload energy (the same products) | 13,918 nJ in 347.8 us | 17,947 nJ in 470.9 us |
| standard cells, load / idle, typical | 62.904 / 3.681 mW | 41.337 / 3.500 mW |
| clock network, load window, slow / typical / fast | 7.246 / 8.905 / 10.809 mW | 5.342 / 6.575 / 7.990 mW |
| clock cells | 1,239 (868 sg13g2_buf_2, 110 sg13g2_buf_4, 162 sg13g2_buf_8, 1 sg13g2_buf_16, 98 gates) | 1,103 (759, 104, 154, 1, 85 gates) |
| levels from `clk` to a register | 16 to 21 | 16 to 21 |
| clock wire, routed | 142.7 mm | 124.1 mm |
| clock net capacitance, typical | 39.65 pF | 32.58 pF |
| mean insertion delay, slow / fast | 2.871 / 1.166 ns | 2.812 / 1.144 ns |
| hold cells (hold repair, and the ECO stage's delay cells) | 228 (221 and 7) | 189 (182 and 7) |
| placed cells, standard-cell area | 52,752, 737,523 um2 | 37,781, 538,904 um2 |
| wire length | 2.14 m | 1.39 m |

The workload's energy is 22% below that of `dbf`: the same products are
formed in half the cycles, while the power under load is 52% higher at the
typical corner.

Known limits of `dbf8`:
- Those of `dbf`: the SRAM Liberty copy, hand-off models for the
  sg13g2_buf_4 clock edge, -40 C cells with -55 C SRAMs, the stricter deck's
  pin naming, and equivalence resting on random simulation for 52 of 15,342
  compare points.
- Two mutants survive the locked testbench at eight lanes. The extra
  testbench catches them, but sign-off does not count it at a release
  (doc/verification.rst).
- Hold at the fast corner and in scan shift is +0.068 ns against 0.05, and
  setup +0.513 ns against the +0.5 ns goal, the smallest margins.
- The ECO stage's own setup figure (+0.228 ns) is that of a path from
  `scan_en` into a clock gate's scan enable. The flow times it because it
  leaves the test ports free, while sign-off holds `scan_en` constant in both
  modes, so the figure does not show the functional margin. On sign-off's ten
  worst endpoints the ECO stage's extraction reads within 2 ps of sign-off.
- The gate diodes are chosen from check_antennas, which reads up to 1.3 below
  the stricter deck, and a net whose pins span under 20 um is not examined.
  The deck, run on every build, sees all of them.

The setup margin of +0.513 ns is set by the logic of two multiplies and by
the tree. Sign-off's ten worst setup endpoints (`make setup-paths` on the
release database) are seven in the calibration multiply and three in lane
1's beam multiply, each 20 to 31 cells deep with under 1% of its delay in
wire, and with 0.17 to 0.23 ns of skew against it. The ECO stage moves none
of them by more than 2 ps. In `dbf` the same lane endpoints have about 0.8 ns
more slack, most of it at the start of the path, where `dbf8`'s operand
register drives an sg13g2_inv_1 and two sg13g2_buf_1 with 64 to 103 fF each.
A higher repair target than the flow's +0.4 ns, or earlier launch clocks for
those groups, would regain margin at the cost of a new run and of area or hold
margin (runs/dbf8-1.0.rst, Setup margin). No change was made.

Of the 4,923 tie cells (35,729 um2), 3,802 hold the reset input of a scan
flop high, because the datapath registers have no reset and every scan flop
of the kit has one, and 1,120 tie SRAM pins (the BIST port low, `A_BM` and
`A_DLY` high). No logic input is tied. `make tie-report` lists them by unit
and kind for an area-recovery job (runs/dbf8-1.0.rst, Constant-driven pins).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog of `dbf`, one module per file, and the top module `dbf8` |
| designs/ | design file of `dbf8` (that of `dbf` is design.json) |
| tb/ | self-checking top-level testbench, its `dbf8` copy written by scripts/generate_bench.py, and the extra testbench |
| model/ | bit-exact Python model, its checks and the generators of the bench vectors |
| tests/cases/ | bench vectors, generated by model/gen_cases.py and, for the extra testbench, model/gen_extra.py |
| tests/unit/ | unit bench of the read paths under the stall, and fault patches |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | ORFS configuration (flow/config.mk, with flow/dbf.mk and flow/dbf8.mk over it) and the project's stage scripts, ECO included |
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
| `scripts/ci.sh` | the test command: model checks, bench vectors (both testbenches) and the generated `dbf8` testbench current, then for `dbf` and `dbf8` side by side the bench, coverage and mutants through `signoff`, own unit checks, and the flow through placement with its checks and the early sign-off (483 s on commit 3f33a6b beside the ECO stage of a release run, 357 s on 9733b56 alone; the later commits change documents only) |
| `make ... DESIGN=dbf8` | every target below for `dbf8`, into build/dbf8/ (default `DESIGN=dbf`) |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/dbf/placed.odb |
| `make final` | clock tree, routing, fill and GDS into build/dbf/final.odb and final.gds |
| `make eco` | the ECO stage on the routed database (clock groups balanced again on extracted parasitics, for `dbf` useful skew by clock group and SRAM, slew, clock slew, setup repair, hold repair at three corners, scan inputs kept apart from shared hold cells, antenna diodes at the SRAM inputs, and for `dbf8` at standard-cell inputs from a ratio of 175), then for `dbf` up to three hold passes on the extracted layout, into build/dbf/eco.odb and eco.gds |
| `make signoff` | every stage as needed, then `signoff run signoff/DESIGN.toml`, the hand-off views and the own checks (61 minutes from a clean checkout at eight threads for `dbf` release 1.2, 86 minutes for the `dbf8` record run of 58e5753, 15 of them beside another run) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists and SDC of both modes into build/dbf/handoff/ |
| `make power-report REPORT_DB=... [REPORT_VIEWS=DIR]` | power of the workload's load and idle windows at three corners, by group (clock network and its parts, registers, logic, hold cells, diodes, SRAMs) and by unit, from a gate-level run of the database's netlist; without `REPORT_VIEWS` the parasitics are estimated (`REPORT_ESTIMATE=placement` or `global_routing`), so a database from before routing serves too (5 minutes) |
| `make clock-tree-report REPORT_DB=... [REPORT_VIEWS=DIR]` | clock buffers and gates by cell size, levels from `clk` to the register clock pins, clock wire by layer, clock net capacitance, clock pin slew at typical, insertion delay and skew at the slow and fast corners, and a table of every clock gate's registers and subtree, the ungated and port registers, the macro chains and the top tree |
| `make congestion-map` | routing demand against capacity by bin at global routing, from the router's map in the database and its guides (scripts/congestion_map.py) |
| `make correlation` | the flow's slack at global routing beside sign-off's on its ten worst endpoints |
| `make setup-paths` | sign-off's ten worst setup endpoints at the slow corner after `make signoff`, with path group, start, depth, cell and wire delay and clock skew, and the worst path to each at placement, after the tree, routed and after the ECO stage (about a minute) |
| `make tie-report [TIE_DB=...] [TIE_FAULT=far_load]` | the constant-driven input pins of the ECO database by unit and kind (macro pins, flop inputs, clock-gate and logic inputs), tie high or low, and every tie cell with its fanout, farthest load and classes; for `dbf` it fails on a net beyond the bounds of flow/dbf.mk, and `TIE_FAULT` reports a faulty copy |
| `make spare-map [SPARE_DB=...]` | the spare map of `dbf` (every spare cell with its place, cluster, ties, clock net and scan neighbours) into build/dbf/handoff/dbf_spares.csv; `make handoff` writes it too |
| `python3 model/gen_cases.py` | writes the bench vectors into tests/cases/ |

build/ is not committed. It may be a link to a cache folder. Every stage is
redone when the content of its inputs changes, not their dates.
