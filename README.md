# Catboat-PMI

Catboat-PMI is the multi-TRP Type II joint-codebook selector of an NR handset
modem. It takes channel estimates for up to four transmission points of 16
ports in two polarizations, 16 subbands and four receive antennas, picks each
point's beams and the common frequency-domain bases by greedy
residual-energy pursuit, quantizes the coefficients and sends the report to
the UCI encoder. It is one flat ASAP7 block at 983.04 MHz with 18 SRAM macros
and 83,427 standard cells at synthesis, at three MAC lanes.

![Final layout of run pass12, flip-flops coloured by unit](runs/pass12/layout.png)

The picture shows the final layout of run pass12, the release run, with the
flip-flops of each unit in its colour, the rest of the logic in light grey
and the SRAMs in dark grey (`runs/pass12/layout_legend.txt`).

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| `#4e79a7` | top level | `#f28e2b` | `coef_bank` |
| `#e15759` | `combiner` | `#76b7b2` | `energy_buffer` |
| `#59a14f` | `estimate_buffer` | `#edc948` | `ingest` |
| `#b07aa1` | `mac_array` (lanes) | `#ff9da7` | `packer` |
| `#9c755f` | `pursuit` | `#86bcb6` | `quantizer` |
| `#d37295` | `report_clock` | `#8cd17d` | `report_if` |
| `#b6992d` | `reset_pipe` | `#499894` | `rotation_search` |
| `#1f3a93` | `sequencer` |  | |

**Release 1.0 is run pass12, signed off.** Run pass12 is one clean `make
signoff THREADS=12 BACKEND_THREADS=12` of commit acaf014 with an empty
build folder. Its recorded sign-off gives **SIGNOFF PASS** (28 checks pass
in both modes at every corner), and its sign-off with the release bars
(`--release`) gives **SIGNOFF PASS** (30 checks pass, the lock and the
record of figures among them). Every one of the project's
own scripts passes, and nothing stands in a pending list. The figures below
come from run pass12 at commit acaf014 unless a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report interval at 3 lanes | at most 50,666 cycles | 44,315 cycles (31,067 at 4 lanes, 30,063 at 5) | pass12 bench `test=workload`; `make bench-lanes` in CI (run ci13, commit acaf014) |
| Bench against the model | every beat | 10 of 10 runs pass on RTL and both netlists | pass12 bench and gatesim |
| Coverage | 90% lines and branches | 99.5% of lines, 99.2% of branches | pass12 |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 85%; 4 survivors, each proved equivalent (`make proofs`) | pass12 |
| Equivalence to synthesis and to RTL | proved | synthesis proved; RTL proved but 2 of 55,370 points, on random cycles (`u_quantizer.x_square[62]`, `y_square[62]`) | pass12 |
| Setup, every mode and corner | WNS >= 0 | +5.9 ps (func at SS); shift +5.4 ns | pass12 |
| Hold, every mode and corner | >= 0 | +2.5 ps (FF) | pass12 |
| Slew, capacitance, fanout | within Liberty | no pin over, at SS, TT and FF | pass12 |
| Skew per domain, SRAM pins in, every corner | at most 80 ps | `clk` 45.2 ps, `rpt_clk` 18.7 ps (SS) | pass12, `scripts/clock_report.py` |
| Insertion `clk` / `rpt_clk`, every corner | 350 / 420 ps | 295.8 / 269.9 ps (SS) | pass12, `scripts/clock_report.py` |
| SLVT share | at most 25% of cells | 1.69% of 90,141 cells | pass12 |
| Hold buffers | under 10% of cell area | 2.30% (3,253 buffers, 332.0 um2) | pass12 |
| Static IR drop per rail | at most 3% | VDD 2.07%, VSS 1.89% (estimate) | pass12 |
| DRC, LVS, routing | clean | no judged DRC marker on 96 of 480 windows; LVS and routing clean | pass12 |
| Scan shift through 16 chains | every bit | every bit of 16 chains of the final netlist | pass12 |
| Four-state reset simulation | no unknown output | passed | pass12 |
| Port budgets in the timing models | 400 ps and 1,000 ps | no miss, every budget met | pass12, `scripts/port_table.py` |
| Outline | 52 to 53.5% with macros, 5:1, at most 46,395 um2 | 477.31 x 97.20 um, 46,394 um2, 53.1% | pass12 |
| Cell count | about 50,000 planned | 83,427 at synthesis, 90,141 final | pass12 |
| Power at TT, workload | none set | 122.7 mW (estimate) | pass12 |

## Release 1.0

Release 1.0 is the layout of run pass12, at commit acaf014. One `make
signoff THREADS=12 BACKEND_THREADS=12` from a clean clone with an empty
build folder built every stage in 2 h 17 min to the final database and the
views, ran the project's checks and the sign-off with `--record` into
`runs/signoff.csv`, and wrote the integration tables, in 2 h 59 min in
all. Its sign-off gives **SIGNOFF PASS**. The release bars (`--release`)
were then run on the same build, since the command takes the record and the
release in runs of their own. The release run gives **SIGNOFF PASS**: 30
checks pass, the locked limits and the record of figures (17 of 17)
among them, and frozen, antenna, levels and faults have nothing to judge.
It took 33 min. The recorded run's clone stood where the locked limits
are not found, so it compared no lock; the release run compared them
(Run pass12, section 2). Function, coverage, mutants,
equivalence, setup and hold in both modes at SS, TT and FF, slew and
capacitance, the clock tree, DRC, LVS, routing, drop, power, the
constraints and the project's own checks are signed off (Run pass12).

The slew misses took four recorded attempts: run pass9 (28 to 32 pins,
617 ps), run pass10 (17 pins, 348 ps), run pass11 (2 pins, 370 ps) and run
pass12 (none), whose ECO rounds buffer each net over the limit in their
extraction before `repair_design` runs (Run pass12, section 1). The
earlier four-lane run pass8 (commit 96b2ae0) was signed off and is history
only, since its RTL no longer builds.

What rests on estimates: the SRAMs have typical-only timing views, derated
at SS and FF, and the static drop and the power use the specification's
macro power figures.

The views are built from run pass12 by the make targets of the following
table, and their committed copies are those of pass12.

| View | File in `BUILD_DIR/views` | Make target | Committed |
|---|---|---|---|
| GDS | `catboat_pmi.gds` | `make views` | no |
| LEF abstract | `catboat_pmi.lef` | `make views` | `views/catboat_pmi.lef` |
| Liberty at SS, TT, FF | `catboat_pmi_SS.lib` and the others | `make views` | `views/` |
| Netlist and its scan chains | `catboat_pmi.v`, `catboat_pmi_scan_chains.txt` | `make views` | no |
| SPEF at SS, TT, FF | `catboat_pmi_SS.spef` and the others | `make views` | no |
| SDC of each mode | `catboat_pmi_func.sdc`, `catboat_pmi_shift.sdc` | `make views` | no |
| Port and integration tables | `doc/generated/*.rst` | `make port-table handoff-tables` | yes |

The sign-off compares the committed abstract and timing models with the
views in the build folder (`[[rebuilt]]`), which passed on run pass12. The
integration notes (`doc/integration.rst`) give the clock insertion that the
modem top's tree must balance against, per corner, from the same run.

## What is closed and what is open

Closed: the specification with its lane schedule and its review, the
interface, the reference model and its vectors, the RTL at three, four and
five lanes with the bench passing at each, coverage and mutants in CI,
equivalence proofs for the four mutant survivors (`make proofs`),
synthesis, floorplan, pins, power grid, scan, placement, the clock tree
with its trunk on M5 to M7, routing, two ECO rounds that keep the routes of
the nets they do not change, fill, GDS, setup and hold at every corner, the
clock tree's insertion and skew, the port budgets, the hand-off views and
their committed copies, the integration notes, and make stages that rebuild
by the content of their inputs.

Open:

- The first ECO round's routed setup is 20.3 ps below its own figure
  (-15.0 against +5.3 ps), from new nets that it times without wire; the
  second round takes it back to +5.9 ps (Run pass12, section 1).
- Placement leaves the pursuit's history registers 150 to 300 um from its
  gain queue (-217.8 ps at placement in run pass10), which repair after the
  tree takes to -36.5 ps (Run pass10, section 6).
- The lane-general RTL is 22,500 cells larger at four lanes than the
  four-lane design it replaced, mostly registers of the new schedule, so
  three lanes give 83,427 cells against the planned 50,000.
- The ten bench runs take 17 to 21 s of processor time unloaded, and 37 to
  46 s of wall time in CI; the aim of about 30 s under load is not met
  (Catboat-PMI Verification, section 5.2).
- CI takes 31 min 4 s on an otherwise idle machine (run ci14, commit
  cbfc317, clean clone with an empty HOME), against an aim of 20; the flow
  through global placement, with the mutant check and the lane benches
  beside it, is 29.6 min of it. Beside the release sign-off
  it took 36 min 48 s (run ci13, commit acaf014).
- The draws `--seed 2` and `--seed 3` of the mutant check leave survivors
  that were not analysed (Catboat-PMI Verification, section 6).
- The sign-off's DRC deck ran on 96 of the die's 480 windows, with no
  judged marker. Three more draws of 96 (seeds 2, 3 and 4) passed on
  pass12's build too, but they may overlap, so how many windows have been
  run is not known (Run pass12, section 3).
- Two points of the RTL comparison (`u_quantizer.x_square[62]`,
  `y_square[62]`) rest on random cycles.
- The `rpt_clk` domain has its own scan chain of 71 flip-flops.

## Building

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SBY with Z3, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (`make ci`) |
| `make synth`, `make floorplan`, `make place` | the stages through detailed placement |
| `make cts`, `make groute`, `make route`, `make eco`, `make eco2`, `make finish` | tree, routing, the two ECO rounds, fill and GDS |
| `make views` | GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, netlist with its scan chains, SDC of each mode |
| `make port-table handoff-tables` | the integration tables in `doc/generated` |
| `make signoff` | every stage from a clean checkout, the project's own checks and the whole sign-off run |
| `make bench-lanes` | the bench at four and five lanes |
| `make proofs` | the equivalence proofs of the four mutant survivors |
| `make synth SYNTH_LANES=N SYNTH_UNITS=1` | a sizing synthesis at N lanes with the units kept apart |
| `python3 tests/gen_cases.py` | the bench vectors, from the model |

Every stage rebuilds when the content of its inputs changes (scripts, RTL,
constraints, settings, thread count and tool versions), and a restored
build folder is reused. The test command is `make ci`. It checks that the
vectors match the model, runs `signoff run signoff/catboat_pmi.toml --only
lock,design,bench,coverage` on an unloaded machine, and then runs the
mutant check (`--only mutants`) and the bench at four and five lanes beside
the flow through global placement with its checks, the early sign-off run
and the floorplan rule script. `make signoff THREADS=12 BACKEND_THREADS=12` rebuilds run pass12. `build/` may be a link to a scratch folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | algorithm, fixed point, units, memories, clocks, budgets, floorplan, lane schedule |
| `doc/interface.rst` | ports, packet and report formats, resets, ready and latency bounds |
| `doc/integration.rst` | notes for the modem top, with tables generated from the final layout |
| `doc/verification.rst` | the bench's runs, what they check, mutants and proofs, and the own checks |
| `doc/design_review.rst` | findings against the plan and the lane schedule, and their cover |
| `runs/runs.rst` | the table of runs and their records |
