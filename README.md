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

![routed dbf, release 1.4](runs/release-1.4.png)

The routed block of release 1.4: corner-turn banks in the west column,
steering macros along the north edge, output FIFO in the south-east corner,
input pins on the west edge and output pins on the east edge.

## dbf

**Release 1.4 is signed off** (release run R7 of commit 009b68a: `SIGNOFF PASS dbf`, 30 passed, every own check passing). Release 1.4 fixes two
faults of the RTL that `dbf8` shares: a negative sum whose rounding carries
to -32768 left as +32767, and a fall of `rst_n` cleared the steering macros'
enable pins at once, inside the macros' setup and hold window. The output
stage now tests the below-range flag first, and `dbf_reset_sync` gives a
second reset, asserted and released on a rising edge of `clk`, to the
registers behind those pins (specification, Reset). The extra testbench's
case `output_rounding` and the unit bench `scripts/own/reset_pins.sh` failed
on the RTL of commit 78a20e7 and pass now. Both blocks were laid out anew; no
ECO script or metal-only patch was written for the change, and the spare
cells of 1.3 were not used. The flow changes of 1.4: the spare cover drops
clusters that others make redundant, the useful skew keeps every register
within 0.68 ns of the earliest and may delay an SRAM by two stages, and the
ECO stage fixes the spare cells again where routing left two of them
unfixed. The run record is runs/release-1.4.rst.

The flow of release 1.4 is commit 9ba7b96. `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of that commit (record run 30),
whose build up to the routed database was that of run 29 (commit 6c35d9d,
the same build inputs, so make redid only the ECO stage), ended `SIGNOFF PASS
dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`,
with every own check passing, and its `eco.v` equals run 29's byte for byte.
Commit 009b68a carries its record (runs/signoff.csv). signoff/pending holds
nothing of `dbf`. `make signoff SIGNOFF_ARGS=--release` on a clean checkout
of 009b68a (release run R7, from RTL) rebuilt `eco.v` equal byte for byte to
the record run's (SHA-256
beb10d23dfc5b157149e311c76666a72dca61e6f549f8cc4d7396c97d706f29a) and ended
`SIGNOFF PASS dbf: 30 passed; not applicable: frozen, rebuilt, levels,
faults` (goals 6 of 6, record 20 of 20), with every own check passing.
`.ci/run` with an empty HOME on a clean clone of commit 67598d8, which
corrected CI's placement check for the new synchronizer, passed 14 of 14
steps in 355 s; the commits after it change documents only. The figures below come from the record run and its
own checks, and from `make tie-report` and `make power-report` with the
hand-off parasitics on its database; those of 1.3 from its record run.

| target | limit | release 1.4, record run | release 1.3 |
|---|---|---|---|
| output rounding, steering pins at reset | -32768 where rounding carries to it; A_MEN, A_WEN, A_REN change only just after a rising edge | met (`output_rounding`, `reset_pins.sh`) | failed both tests |
| tie cells | at most 400 | 305, largest fanout 32, farthest load 72.3 um | 302 |
| tie bounds | no net beyond 32 loads or 75 um, no class mixed, no input on a rail (`make tie-report`) | met | met |
| spare cells | 1.5 to 2.5% of the standard-cell area, every point within 200 um of a cluster, no output driving a load but the flop's chain | 2.42% (58 clusters, 870 cells, 12,418 um2), worst point 182.7 um, met | 2.37% (57 clusters), 183.4 um |
| clock, slow corner (1.08 V, 125 C) | 7.52 ns, 0.23 ns setup and 0.05 ns hold uncertainty, 5% OCV; setup at least +0.75 ns, hold at least +0.08 ns | setup +0.808 ns, hold +0.280 ns | +0.791 ns, +0.251 ns |
| clock, typical corner | the same, hold at least +0.08 ns | setup +1.988 ns, hold +0.166 ns | +2.088 ns, +0.149 ns |
| clock, fast corner (1.32 V, -40 C) | the same | setup +2.523 ns, hold +0.095 ns | +2.581 ns, +0.091 ns |
| scan shift | 40 ns, hold at least +0.08 ns | setup +26.99 ns, hold +0.095 ns | +26.69 ns, +0.091 ns |
| hold cells | reported | 260 (201 from hold repair) | 291 |
| skew across registers, slow corner (sign-off) | at most 0.73 ns | 0.512 ns, of which the useful skew is part | 0.500 ns |
| clock pin slew at typical | 150 ps | 107.3 ps | 110.7 ps |
| port register skew | 3% of the period or 500 ps (with macros) | 0.246 ns | 0.194 ns |
| macro clock lead | at least 0.8 ns slow and 0.45 ns fast | 1.537 ns, 0.647 ns | 1.462 ns, 0.619 ns |
| clock cells without loads | none (own check) | none of 1,144 | none of 1,113 |
| workload power, sign-off (typical corner, SRAMs included) | at most 38.5 mW | 38.449 mW | 38.363 mW |
| clock network power, load window, typical corner | at most 6.8 mW | **6.852 mW, missed** | 6.674 mW |
| idle power (own check) | at most 15% of load at each corner | worst 8.88% (typical) | 8.64% |
| static IR drop | 3% per rail | 0.11% (1.35 mV) | 0.11% |
| standard-cell area without spares | at most 520,000 um2 | 513,814 um2, 526,232 with the spares | 515,148 um2 |
| utilization | 53% at the start | 53.3% at floorplan, 54.8% routed | 53.3%, 54.9% |
| outline, abstract | those of release 1.0.1 | 1,720.74 x 1,147.16 um, abstract equal (size, 111 pins, obstructions) | the same |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | the same |
| antennas | kit's rule, 200; stricter deck below 200 | no violation in the flow or sign-off; stricter deck: worst 194.1, 29 gates above 150 | worst 197.5 |
| hand-off models | against flat timing at three corners | worst difference 0.045 ns, none optimistic | 0.038 ns |
| scan | eight chains, no hold cell shared with functional inputs | 8 chains of 437 and 438 flops, the 58 spare flops among them; none shared | 436 and 437 |
| bench, coverage, mutants, equivalence, RTL | pass | pass | pass |
| throughput | at most 162 cycles a cell (20 ms a frame) | 128 | 128 |

Open items and known limits of `dbf` 1.4:
- The clock network under load draws 6.852 mW at the typical corner against
  the target of 6.8 mW (0.8% over; 1.3: 6.674 mW). The useful skew of this
  layout put 13 buffer stages in front of eight groups and SRAMs (1.3: six),
  and the tree holds 1,144 clock cells (1.3: 1,113), of which the tree
  buffers draw 6.081 mW. No further attempt was made within this release.
- Setup at the slow corner (+0.808 ns) rests on the useful skew. On this
  placement the routed database read +0.611 ns before it, and the worst
  edge was the ungated registers into corner-turn SRAM 1 (+0.606 ns), which
  needed the SRAM's second stage. The skew was judged on this placement and
  that of run 25 only.
- Workload power is 38.449 mW against 38.5 mW, the smallest power margin
  so far.
- The enable registers of the steering macros sample registers that the
  internal reset clears at once, so at the first edge after `rst_n` falls
  such a register can go metastable. It has the rest of the cycle to settle
  before a macro samples its pin; no figure of that rate was computed.
- The clusters' reach sets their number (58 against a budget of 55), so
  none follow the logic density. No noise analysis of the shared tie nets
  was run.
- Sign-off sets aside mutants of two kinds that add SRAM reads whose data
  nothing takes (doc/verification.rst, Mutants). The hand-off models hold
  for the sg13g2_buf_4 `clk` edge and one SoC derate (8%); the flow and
  sign-off read a run-time copy of the SRAM Liberty with the DOUT capacitance
  limit in picofarads; SRAM timing rests on the kit's views, and the fast
  corner pairs the cells at -40 C with the SRAMs at -55 C.

The figures of releases 1.0 to 1.3, from their own runs, stand in
doc/release.rst, which also lists what each release contains and the
commands that rebuild it. doc/integration.rst is written for the SoC team.

## dbf8

**dbf8 1.1 is signed off** (release run R8f of commit 009b68a: `SIGNOFF PASS dbf8`, 30 passed, every own check passing). It is the RTL of `dbf`
release 1.4 with eight beam lanes behind the top module `dbf8`, laid out on
its own outline of 1,872 x 1,248 um. Besides the two RTL fixes, its ECO
stage now takes the useful skew of `dbf` (up to three stages for a group and
one for an SRAM, set in flow/dbf8.mk), since its first layout of the fixed
RTL (run 8-9) read setup +0.462 ns against its goal of +0.5 ns; the skew
raised it to +0.754 ns. Nothing of `dbf8` stands in signoff/pending.

`make DESIGN=dbf8 signoff SIGNOFF_ARGS=--record` on a clean checkout of
commit 1c94dc1 (record run 8-10, from RTL) ended `SIGNOFF PASS dbf8: 29
passed; not applicable: frozen, rebuilt, levels, faults, record`. Its own
checks passed but for `scan_hold.sh`, which counted an antenna diode of the
ECO stage on a scan net as a functional input; the check was corrected
(commit 3c8608e) and passes on the record database. Commit 009b68a carries
the record. Release run R8f built the block from RTL in a clean clone of
commit 9ba7b96, whose build inputs for `dbf8` equal those of 009b68a, then
fast-forwarded the clone to 009b68a (the own check and runs/signoff.csv) and
ran `make DESIGN=dbf8 signoff SIGNOFF_ARGS=--release` there: `SIGNOFF PASS
dbf8: 30 passed; not applicable: frozen, rebuilt, levels, faults` (goals 8 of
8, record 21 of 21), `eco.v` equal byte for byte to the record run's (SHA-256
06133571170187e68ea081115a6ff7ca6027290cac799ed3405081c66c17158d), and every
own check passing. The commits between 1c94dc1 and 009b68a change the flow
of `dbf` (flow/dbf.mk, the spare cells and an ECO step that acts on spare
cells only), the own check and documents. The figures come from the record run and its own checks; those
of 1.0 from its release run R8e.

| target | limit | dbf8 1.1, record run | dbf8 1.0 |
|---|---|---|---|
| clock, slow corner (1.08 V, 125 C) | 7.52 ns, 0.23 ns setup and 0.05 ns hold uncertainty, 5% OCV; setup at least +0.5 ns, hold at least +0.05 ns | setup +0.754 ns, hold +0.272 ns | +0.513 ns, +0.266 ns |
| clock, typical corner | the same, hold at least +0.05 ns | setup +2.365 ns, hold +0.158 ns | +2.096 ns, +0.140 ns |
| clock, fast corner (1.32 V, -40 C) | the same | setup +2.774 ns, hold +0.074 ns | +2.584 ns, +0.068 ns |
| scan shift | 40 ns, hold at least +0.05 ns | setup +27.11 ns, hold +0.074 ns | +27.12 ns, +0.068 ns |
| input and output stream budgets | 3.0 ns west, 3.8 ns east | met | met |
| skew across registers, slow corner (sign-off) | at most 0.73 ns | 0.566 ns | 0.346 ns (clock tree report) |
| clock pin slew at typical | 150 ps | 106.6 ps | 108.5 ps |
| port register skew | 3% of the period or 500 ps (with macros) | 0.153 ns | 0.149 ns |
| macro clock lead | at least 0.8 ns slow and 0.45 ns fast | 1.414 ns, 0.609 ns | 1.524 ns, 0.658 ns |
| clock cells without loads | none (own check) | none of 1,251 | none of 1,239 |
| workload power, sign-off | reported | 40.058 mW | 40.023 mW |
| idle power | at most 15% of load at each corner | worst 5.82% (typical) | 5.85% |
| static IR drop | 3% per rail | 0.11% (1.37 mV) | 0.11% (1.3 mV) |
| outline | aspect 1.45 to 1.55, die area 2,313,000 to 2,360,000 um2 | 1,872 x 1,248 um, aspect 1.500, 2,336,256 um2 | the same |
| utilization | 53% at the start | 55.6% routed | 55.5% |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | the same |
| antennas | kit's rule, 200 | no violation in the flow or sign-off; stricter deck: worst 173.6, 35 gates above 150 | worst 173.9 |
| hand-off models | against flat timing at three corners | worst difference 0.030 ns, none optimistic | 0.030 ns |
| scan | eight chains, no hold cell shared with functional inputs | 8 chains of 563 to 565 flops; 236 hold cells, none shared | 563 flops, 228 |
| cells | size check of the locked limits | 44,719 synthesized (42,872 logic) | 44,793 |
| bench, coverage, mutants, equivalence | pass | pass | pass |
| throughput | at most 64 cycles a cell | 64 | 64 |

Known limits of `dbf8`:
- Those of `dbf` that apply to its RTL and views: the metastability note on
  the steering enables, the SRAM Liberty copy, hand-off models for the
  sg13g2_buf_4 clock edge, -40 C cells with -55 C SRAMs, and equivalence
  resting on random simulation for 52 compare points.
- Two mutants of the eight-lane draw are caught by the extra testbench
  alone, which sign-off does not count at a release (doc/verification.rst).
- Hold at the fast corner and in scan shift is +0.074 ns against 0.05, the
  smallest margin.
- The useful skew was judged on one placement of `dbf8`.
- The figures of `make power-report` and `make clock-tree-report` given for
  1.0 in doc/release.rst were not measured again for 1.1.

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
| `scripts/ci.sh` | the test command: model checks, bench vectors (both testbenches) and the generated `dbf8` testbench current, then for `dbf` and `dbf8` side by side the bench, coverage and mutants through `signoff`, own unit checks, and the flow through placement with its checks and the early sign-off (355 s on commit 67598d8 with an empty HOME, beside the own checks of a release run) |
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
