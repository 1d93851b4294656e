# Catboat-PMI

Catboat-PMI is the multi-TRP Type II joint-codebook selector of an NR handset
modem. It takes channel estimates for up to four transmission points of 16
ports in two polarizations, 16 subbands and four receive antennas, picks each
point's beams and the common frequency-domain bases by greedy
residual-energy pursuit, quantizes the coefficients and sends the report to
the UCI encoder. It is one flat ASAP7 block at 983.04 MHz with 18 SRAM macros
and 83,235 standard cells at synthesis, at three MAC lanes.

![Final layout of run pass9, flip-flops coloured by unit](runs/pass9/layout.png)

The picture shows the flip-flops of each unit in its colour, the rest of the
logic in light grey and the SRAMs in dark grey (`runs/pass9/layout_legend.txt`).

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| `#edc948` | `mac_array` (lanes) | `#ff9da7` | `pursuit` |
| `#f28e2b` | `combiner` | `#499894` | `sequencer` |
| `#b6992d` | `rotation_search` | `#9c755f` | `quantizer` |
| `#4e79a7` | `coef_bank` | `#76b7b2` | `estimate_buffer` |
| `#59a14f` | `ingest` | `#b07aa1` | `packer` |
| `#d37295` | `report_if` | `#e15759` | `energy_buffer` |

**The design is not signed off.** Run pass9, one `make signoff` from a
clean checkout of commit b78e348 into an empty build folder, gives
**SIGNOFF FAIL**: 27 checks pass in both modes at every corner, and the
checks slack and electrical fail. Its misses are listed in `signoff/pending` with their figures:
setup -9.1 ps at SS on 4 endpoints, hold -8.8 ps at FF on 3 input-port
endpoints, 28 to 32 pins over the slew limit, and a `clk` insertion of
370.1 ps against 350. The last signed-off design is the four-lane layout of run pass8
(commit 96b2ae0), whose RTL no longer builds at three lanes. The figures
below come from run pass9 unless a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report interval at 3 lanes | at most 50,666 cycles | 44,315 cycles (31,067 at 4 lanes, 30,063 at 5) | bench `test=workload`, `make bench-lanes` |
| Bench against the model | every beat | 10 of 10 runs pass on RTL and both netlists, at 3, 4 and 5 lanes | `signoff` bench and gatesim |
| Coverage | 90% lines and branches | 99.5% of lines, 99.2% of branches | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 85%; 4 survivors, 2 of them proved equivalent (`make proofs`) | `signoff` mutants |
| Equivalence to synthesis and to RTL | proved | synthesis proved; RTL proved but 2 of 55,701 points, on random cycles | pass9 |
| Setup, every mode and corner | WNS >= 0 | **-9.1 ps** (func at SS, 4 endpoints, -12 ps TNS); shift +5.6 ns | pass9 |
| Hold, every mode and corner | >= 0 | **-8.8 ps** (FF, `est_data[102]` and two `scan_in` paths) | pass9 |
| Slew, capacitance, fanout | within Liberty | **28 to 32 pins over 320 ps** at each corner, worst 617 ps | pass9 |
| Skew per domain, SRAM pins in, every corner | at most 80 ps | `clk` 77.3 ps, `rpt_clk` 11.3 ps (SS) | pass9, `scripts/clock_report.py` |
| Insertion `clk` / `rpt_clk`, every corner | 350 / 420 ps | **370.1** / 311.6 ps (SS) | pass9, `scripts/clock_report.py` |
| SLVT share | at most 25% of cells | 1.63% of 89,651 cells | pass9 |
| Hold buffers | under 10% of cell area | 2.28% (3,204 buffers, 327 um2) | pass9 |
| Static IR drop per rail | at most 3% | VDD 2.07%, VSS 1.94% (estimate) | pass9 |
| DRC, LVS, routing | clean | no judged DRC marker on 96 of 480 windows; LVS and routing clean | pass9 |
| Scan shift through 16 chains | every bit | every bit of 16 chains of the final netlist | pass9 |
| Four-state reset simulation | no unknown output | passed | pass9 |
| Port budgets in the timing models | 400 ps and 1,000 ps | **4 FF hold misses** (1.9 to 13.1 ps), every setup budget met | pass9, `scripts/port_table.py` |
| Outline | 53% with macros, 5:1, at most 47,305 um2 | 477.31 x 97.20 um, 46,394 um2 | pass9 |
| Cell count | about 50,000 planned | 83,235 at synthesis, 89,651 final | pass9 |
| Power at TT, workload | none set | 122.3 mW (estimate) | pass9 |

## Release 1.0

Release 1.0 is not made. Its bars (`signoff run --release`, nothing may be
open) fail on the four rows of `signoff/pending` that come from the
sign-off (setup, hold in two modes, slew), and the project's own scripts
miss the `clk` insertion and the FF hold of four ports. The release run was
therefore not started. The views below are those of run pass9 and are
handed over only as a preview.

Run pass9 ran `make signoff THREADS=12 BACKEND_THREADS=12` in a fresh clone
of commit b78e348 with an empty build folder. It took 3 h 3 min, beside a
second build of the same database that shared the cores
(`runs/pass9/stage_times.txt`). It wrote `runs/signoff.csv`, the views'
committed copies under `views/` and the integration tables in
`doc/generated` (Run pass9, `runs/pass9/record.rst`).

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
views in the build folder (`[[rebuilt]]`), which passed on run pass9. What
rests on estimates: the SRAMs have typical-only timing views, derated at SS
and FF, and the static drop and power use the specification's macro power
figures.

## RTL freeze and outline

The lane count became a working parameter (3 to 5) after the first freeze,
and the RTL is frozen again at commit 860b9b5 with `LANES = 3`, the count
nearest the planned 50,000 cells. Synthesis gives 83,235 cells at three
lanes, 97,448 at four and 112,322 at five (Catboat-PMI Specification,
section 8.1). At 53% utilization of the synthesized cells and the macros,
and 5:1, the core is 475.15 x 95.04 um and the die **477.31 x 97.20 um
(46,394 um2)**, inside the four-lane outline of 47,305 um2.

## What is closed and what is open

Closed: the specification with its lane schedule and its review, the
interface, the reference model and its vectors, the RTL at three, four and
five lanes with the bench passing at each, coverage and mutants in CI,
equivalence proofs for two mutant survivors (`make proofs`), synthesis,
floorplan, pins, power grid, scan, placement, the project's clock tree,
routing, the timing ECO, fill, GDS, the hand-off views and their committed
copies, the integration notes, and make stages that rebuild by the content
of their inputs.

Open:

- Timing closure of the three-lane layout (the rows of `signoff/pending`).
  The ECO met setup (+5.1 ps) and fast hold (+1.0 ps) before routing every
  net again, and that route cost 14 ps of setup and left long nets over the
  slew limit. A second ECO round and threshold swaps on the routed database
  (run pass9e, commit 7281a5e) met setup at +5.3 ps but left FF hold at
  -7.0 ps, the slew misses, and 27 opens and a short for LVS, so they were
  taken out again (commit dfba961). The input-port hold misses come from
  the ingest's clock arriving 48 ps after the mean arrival that the port
  budgets refer to.
- `clk` insertion is 370.1 ps at SS against 350. The tree's west half takes
  114 ps against 74 ps for the east half.
- The lane-general RTL is 22,500 cells larger at four lanes than the
  four-lane design it replaced, mostly registers of the new schedule, so
  three lanes still give 83,235 cells against the planned 50,000.
- The outline is now derived from the synthesized cells and the macros at
  53%. The earlier count, with scan and 15% for the tree and repair, gives
  a core of 51,600 um2 at three lanes (Catboat-PMI Specification, section
  8.2).
- The global-route estimate fitted to run pass8 reads 43 ps below the
  routed setup of run pass9, where pass8's read 45 ps above it.
- Two mutant survivors in the pursuit are argued and not proved (their
  proofs timed out at 30 minutes), and the draws `--seed 2` and `--seed 3`
  pass with 26 of 30, one above the bar, with three survivors that change
  only the report's timing.
- The sign-off's DRC deck ran on 96 of 480 windows, and on two further
  draws (`--seed 2` and `--seed 3`) with no judged marker; the remaining
  windows were not run.
- Two points of the RTL comparison (`u_quantizer.x_square[62]`,
  `y_square[62]`) rest on random cycles.
- The `rpt_clk` domain has its own scan chain of 71 flip-flops.
- CI takes about 27 minutes (on commit 2c063e2, from a clean clone with an
  empty HOME), against an aim of 20; global placement alone takes 14.

## Building

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SBY with Z3, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (`make ci`) |
| `make synth`, `make floorplan`, `make place` | the stages through detailed placement |
| `make cts`, `make groute`, `make route`, `make eco`, `make eco2`, `make vt-eco`, `make finish` | tree, routing, the timing ECOs, fill and GDS |
| `make views` | GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, netlist with its scan chains, SDC of each mode |
| `make port-table handoff-tables` | the integration tables in `doc/generated` |
| `make signoff` | every stage from a clean checkout, the project's own checks and the whole sign-off run |
| `make bench-lanes` | the bench at four and five lanes |
| `make proofs` | the equivalence proofs of two mutant survivors |
| `make synth SYNTH_LANES=N SYNTH_UNITS=1` | a sizing synthesis at N lanes with the units kept apart |
| `python3 tests/gen_cases.py` | the bench vectors, from the model |

Every stage rebuilds when the content of its inputs changes (scripts, RTL,
constraints, settings, thread count and tool versions), and a restored
build folder is reused. The test command is `make ci`. It checks that the
vectors match the model, runs `signoff run signoff/catboat_pmi.toml --only
lock,design,bench,coverage,mutants`, runs the bench at four and five lanes,
and runs the flow through global placement with its checks, the early
sign-off run and the floorplan rule script. `make signoff THREADS=12
BACKEND_THREADS=12` rebuilds run pass9. `build/` may be a link to a scratch
folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | algorithm, fixed point, units, memories, clocks, budgets, floorplan, lane schedule |
| `doc/interface.rst` | ports, packet and report formats, resets |
| `doc/integration.rst` | notes for the modem top, with tables generated from the final layout |
| `doc/verification.rst` | the bench's runs, what they check, mutants and proofs, and the own checks |
| `doc/design_review.rst` | findings against the plan and the lane schedule, and their cover |
| `runs/runs.rst` | the table of runs and their records |
