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

![routed dbf, release 1.6](runs/release-1.6.png)

The routed block of release 1.6: corner-turn banks in the west column,
steering macros along the north edge, output FIFO in the south-east corner,
input pins on the west edge and output pins on the east edge.

## dbf

**Release 1.6 is signed off** (record run 34 of commit 3fac6cc: `SIGNOFF PASS dbf`, 29 passed, every own check passing; release run R10 of commit 0edec79: `SIGNOFF PASS dbf`, 30 passed). Both resets come from one synchronizer in `dbf_reset_sync`. A fall of `rst_n` clears the four stream port flops at once and resets every other register on the second rising edge of `clk` after it, so no register that feeds an SRAM pin changes between clock edges. This holds for every fall, also for a low pulse that no clock edge samples, and both resets are released on the same edge, the second after `rst_n` rises or the fourth after it fell, whichever is later (specification, Reset). The own check `scripts/own/reset_align.sh`, a unit bench of the RTL that drops `rst_n` between two edges and takes a rise of `rst_n` one edge late in each flop that `rst_n` reaches, fails on release 1.5 and passes on 1.6. Release 1.6 was laid out anew from RTL through every stage of the flow, its ECO stage included. No metal-only patch or separate ECO script was written for it, so none is kept. The run record is runs/release-1.6.rst.

`make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 3fac6cc (record run 34), whose build was made there from RTL (`make eco NUM_CORES=6`), ended `SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with every own check passing. Commit 0edec79 carries its record (runs/signoff.csv). signoff/pending holds nothing of `dbf`. Release run R10 built the block from RTL in a clean clone of 3fac6cc (`make eco NUM_CORES=6`), checked out 0edec79 there, which changes documents and runs/signoff.csv only, and ran `make signoff SIGNOFF_ARGS=--release`: `eco.v` equal byte for byte to the record run's (SHA-256 7f11d8c63b7baadd1665de4fd8db4121d0e67973f225de837333fc07042ef76d), `SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults` (goals 6 of 6, record 20 of 20), every own check passing, and `make tie-report` passing. The figures below come from the record run and its own checks, and from `make tie-report` and `make power-report` with the hand-off parasitics on its database; those of 1.5 from its record run 33.

| target | limit | release 1.6, record run | release 1.5 |
|---|---|---|---|
| reset alignment | every fall of `rst_n` resets the whole block; both resets leave reset on one edge; no port open while the logic behind it is in reset (`reset_align.sh`) | met at 4 and 8 lanes | 47 errors at 4 lanes, 47 at 8 |
| steering store at reset | a reset during a steering packet changes no entry outside its beat (`steering_reset.sh`) | met: 0 of 6,017 falls | met: 0 of 6,017 |
| output rounding, steering pins at reset | -32768 where rounding carries to it; A_MEN, A_WEN, A_REN change only just after a rising edge | met (`output_rounding`, `reset_pins.sh`) | met |
| tie cells | at most 400 | 294, 2,134 um2, largest fanout 32, farthest load 69.9 um | 295, 73.9 um |
| tie bounds | no net beyond 32 loads or 75 um, no class mixed, no input on a rail (`make tie-report`) | met | met |
| spare cells | 1.5 to 2.5% of the standard-cell area, every point within 200 um of a cluster, no output driving a load but the flop's chain | 2.27% (55 clusters, 825 cells, 11,776 um2), worst point 179.8 um, met | 2.28% (55 clusters), 179.2 um |
| clock, slow corner (1.08 V, 125 C) | 7.52 ns, 0.23 ns setup and 0.05 ns hold uncertainty, 5% OCV; setup at least +0.75 ns, hold at least +0.08 ns | setup +0.829 ns, hold +0.227 ns | +0.826 ns, +0.279 ns |
| clock, typical corner | the same, hold at least +0.08 ns | setup +2.051 ns, hold +0.162 ns | +2.375 ns, +0.164 ns |
| clock, fast corner (1.32 V, -40 C) | the same | setup +2.560 ns, hold +0.095 ns | +2.790 ns, +0.093 ns |
| scan shift | 40 ns, hold at least +0.08 ns | setup +26.94 ns, hold +0.095 ns | +26.93 ns, +0.093 ns |
| hold cells | reported | 279 (253 from hold repair) | 358 (298 from hold repair) |
| skew across registers, slow corner (sign-off) | at most 0.73 ns | 0.720 ns, of which the useful skew is part | 0.518 ns |
| clock pin slew at typical | 150 ps | 109.9 ps | 106.4 ps |
| port register skew | 3% of the period or 500 ps (with macros) | 0.409 ns | 0.165 ns |
| macro clock lead | at least 0.8 ns slow and 0.45 ns fast | 1.472 ns, 0.624 ns | 1.337 ns, 0.568 ns |
| clock cells without loads | none (own check) | none of 1,115 | none of 1,117 |
| workload power, sign-off (typical corner, SRAMs included) | at most 38.5 mW | 38.450 mW | 38.328 mW |
| clock network power, load window, typical corner | at most 6.8 mW | 6.656 mW | 6.624 mW |
| idle power (own check) | at most 15% of load at each corner | worst 8.42% (typical) | 8.45% |
| static drop | 3% per rail | 0.10% (1.16 mV) | 0.10% (1.15 mV) |
| standard-cell area without spares | at most 520,000 um2 | 517,955 um2, 529,964 with the spares | 516,571 um2 |
| utilization | 53% at the start | 53.4% at floorplan, 55.0% routed | 53.3%, 54.9% |
| outline, abstract | those of release 1.0.1 | 1,720.74 x 1,147.16 um, abstract equal (size, 111 pins, obstructions) | the same |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | the same |
| antennas | kit's rule, 200; stricter deck below 200 | no violation in the flow or sign-off; stricter deck: worst 194.8, 33 gates above 150 | worst 198.7 |
| hand-off models | against flat timing at three corners | worst difference 0.036 ns, none optimistic | 0.037 ns |
| scan | eight chains, no hold cell shared with functional inputs | 8 chains of 436 to 438 flops, the 55 spare flops among them; none shared | the same |
| bench, coverage, mutants, equivalence, RTL | pass | pass | pass |
| throughput | at most 162 cycles a cell (20 ms a frame) | 128 | 128 |

Open items and known limits of `dbf` 1.6:
- Workload power is 38.450 mW against 38.5 mW, the smallest power margin. Skew across registers is 0.720 ns against 0.73 ns.
- Setup at the slow corner (+0.829 ns) rests on the useful skew and on the ECO stage's setup repair. The worst path runs from the corner turn's `order0` into the motion unit's `angle1`.
- `release_stages[0]` takes the rise of `rst_n` and `assert_stages[0]` the fall of the port reset, and either can go metastable; the failure rate of the synchronizer was not computed. `reset_align.sh` runs on the RTL, where a flop takes a rise one edge late only where the bench makes it. The steering check simulates the slow corner alone, in Icarus, which applies no timing check (verification manual, Own checks).
- The clusters' reach sets their number (55), so none follow the logic density. No noise analysis of the shared tie nets was run.
- Sign-off sets aside mutants that add SRAM reads whose data nothing takes, and one survivor of its draw changes no port; a unit bench catches it (verification manual, Mutants). The hand-off models hold for the sg13g2_buf_4 `clk` edge and one SoC derate (8%); the flow and sign-off read a run-time copy of the SRAM Liberty with the DOUT capacitance limit in picofarads; SRAM timing rests on the kit's views, and the fast corner pairs the cells at -40 C with the SRAMs at -55 C.

The figures of releases 1.0 to 1.5, from their own runs, stand in doc/release.rst, which also lists what each release contains and the commands that rebuild it. doc/integration.rst is written for the SoC team.

## dbf8

**dbf8 1.3 is signed off** (record run 8-14 of commit 3fac6cc: `SIGNOFF PASS dbf8`, 29 passed, every own check passing; release run R8g of commit 0edec79: `SIGNOFF PASS dbf8`, 30 passed). It is the RTL of `dbf` release 1.6 with eight beam lanes behind the top module `dbf8`, laid out on its own outline of 1,872 x 1,248 um with the flow of 1.2. `reset_align.sh` and `steering_reset.sh` pass on this block as well. Nothing of `dbf8` stands in signoff/pending.

`make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record` on a clean checkout of commit 3fac6cc (record run 8-14), whose build was made there from RTL at seven threads, ended `SIGNOFF PASS dbf8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with every own check passing. Release run R8g built the block from RTL in a clean clone of 3fac6cc (`make DESIGN=dbf8 eco NUM_CORES=7`), checked out 0edec79 there and ran `make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release`: `eco.v` equal byte for byte to the record run's (SHA-256 2d8cab53f410cec5f066e36a41c708f7df6760d437449a7e2c36880429dde8fb), `SIGNOFF PASS dbf8: 30 passed; not applicable: frozen, rebuilt, levels, faults` (goals 8 of 8, record 21 of 21), every own check passing. `.ci/run` with an empty HOME on a clean clone of f4aeb7c passed 15 of 15 steps in 516 s. The figures come from the record run and its own checks; those of 1.2 from its record run 8-13.

| target | limit | dbf8 1.3, record run | dbf8 1.2 |
|---|---|---|---|
| reset alignment | as for `dbf` (`reset_align.sh`, 8 lanes) | met | 47 errors |
| steering store at reset | a reset during a steering packet changes no entry outside its beat (`steering_reset.sh`) | met: 0 of 6,017 falls | met: 0 of 6,017 |
| clock, slow corner (1.08 V, 125 C) | 7.52 ns, 0.23 ns setup and 0.05 ns hold uncertainty, 5% OCV; setup at least +0.5 ns, hold at least +0.05 ns | setup +0.528 ns, hold +0.253 ns | +0.855 ns, +0.223 ns |
| clock, typical corner | the same, hold at least +0.05 ns | setup +2.082 ns, hold +0.147 ns | +2.095 ns, +0.123 ns |
| clock, fast corner (1.32 V, -40 C) | the same | setup +2.573 ns, hold +0.077 ns | +2.578 ns, +0.060 ns |
| scan shift | 40 ns, hold at least +0.05 ns | setup +27.14 ns, hold +0.077 ns | +27.38 ns, +0.060 ns |
| input and output stream budgets | 3.0 ns west, 3.8 ns east | met | met |
| skew across registers, slow corner (sign-off) | at most 0.73 ns | 0.453 ns | 0.546 ns |
| clock pin slew at typical | 150 ps | 108.0 ps | 102.7 ps |
| port register skew | 3% of the period or 500 ps (with macros) | 0.214 ns | 0.149 ns |
| macro clock lead | at least 0.8 ns slow and 0.45 ns fast | 1.428 ns, 0.618 ns | 1.536 ns, 0.658 ns |
| clock cells without loads | none (own check) | none of 1,286 | none of 1,294 |
| workload power, sign-off | reported | 40.077 mW | 40.216 mW |
| idle power | at most 15% of load at each corner | worst 5.79% (typical) | 5.68% |
| static IR drop | 3% per rail | 0.11% (1.36 mV) | 0.11% (1.37 mV) |
| outline | aspect 1.45 to 1.55, die area 2,313,000 to 2,360,000 um2 | 1,872 x 1,248 um, aspect 1.500, 2,336,256 um2 | the same |
| utilization | 53% at the start | 55.5% routed | 55.6% |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | the same |
| antennas | kit's rule, 200 | no violation in the flow or sign-off; stricter deck: worst 181.7, 47 gates above 150 | worst 196.4 |
| hand-off models | against flat timing at three corners | worst difference 0.030 ns, none optimistic | 0.030 ns |
| scan | eight chains, no hold cell shared with functional inputs | 8 chains of 563 to 565 flops; 259 hold cells, none shared | 563 to 565 flops, 216 |
| cells | size check of the locked limits | 44,492 synthesized (42,610 logic) | 44,738 |
| bench, coverage, mutants, equivalence | pass | pass | pass |
| throughput | at most 64 cycles a cell | 64 | 64 |

Known limits of `dbf8`:
- Setup at the slow corner is +0.528 ns against +0.5 ns (1.2: +0.855 ns), the smallest margin. The worst path runs inside a beam lane from `ai_aq` into `product_c`.
- Those of `dbf` that apply to its RTL and views: the reset synchronizer's metastability, the steering check at the slow corner alone, the SRAM Liberty copy, hand-off models for the sg13g2_buf_4 clock edge, -40 C cells with -55 C SRAMs, and equivalence resting on random simulation for 52 compare points.
- Two mutants of the eight-lane draw are caught by the extra testbench alone, which sign-off does not count at a release (doc/verification.rst).
- The useful skew was judged on one placement of `dbf8`.
- `make power-report` and `make clock-tree-report` were not run on `dbf8` 1.1 to 1.3; their figures for 1.0 stand in doc/release.rst.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog of `dbf`, one module per file, and the top module `dbf8` |
| designs/ | design file of `dbf8` (that of `dbf` is design.json) |
| tb/ | self-checking top-level testbench, its `dbf8` copy written by scripts/generate_bench.py, and the extra testbench |
| model/ | bit-exact Python model, its checks and the generators of the bench vectors |
| tests/cases/ | bench vectors, generated by model/gen_cases.py and, for the extra testbench, model/gen_extra.py |
| tests/unit/ | unit benches of the read paths under the stall and of the steering pins at reset, and fault patches |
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
| `scripts/ci.sh` | the test command: model checks, bench vectors (both testbenches) and the generated `dbf8` testbench current, then for `dbf` and `dbf8` side by side the bench, coverage and mutants through `signoff`, own unit checks, and the flow through placement with its checks and the early sign-off (499 s on commit d123a9f with an empty HOME, beside a release sign-off run) |
| `make ... DESIGN=dbf8` | every target below for `dbf8`, into build/dbf8/ (default `DESIGN=dbf`) |
| `make place` | synthesis, floorplan, power grid, scan and placement into build/dbf/placed.odb |
| `make final` | clock tree, routing, fill and GDS into build/dbf/final.odb and final.gds |
| `make eco` | the ECO stage on the routed database (clock groups balanced again on extracted parasitics, for `dbf` useful skew by clock group and SRAM, slew, clock slew, setup repair, hold repair at three corners, scan inputs kept apart from shared hold cells, antenna diodes at the SRAM inputs, and for `dbf8` at standard-cell inputs from a ratio of 175, for `dbf` a tie load beyond the tie reach moved to a nearer tie), then for `dbf` up to three hold passes, each repairing functional setup too, on the extracted layout, into build/dbf/eco.odb and eco.gds |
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
