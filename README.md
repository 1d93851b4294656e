# Catboat-PMI

Catboat-PMI is the multi-TRP Type II joint-codebook selector of an NR handset
modem. It takes channel estimates for up to four transmission points of 16
ports in two polarizations, 16 subbands and four receive antennas, picks each
point's beams and the common frequency-domain bases by greedy
residual-energy pursuit, quantizes the coefficients and sends the report to
the UCI encoder. It is one flat ASAP7 block at 983.04 MHz with 18 SRAM macros
and 70,553 standard cells at synthesis, at three MAC lanes.

![Final layout of run pass13, flip-flops coloured by unit](runs/pass13/layout.png)

The picture shows the final layout of run pass13, the release run of
release 1.1, with the flip-flops of each unit in its colour, the rest of
the logic in light grey and the SRAMs in dark grey
(`runs/pass13/layout_legend.txt`).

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

**Release 1.2 is in progress.** The outline was derived again at 53% for
the recovered size (462.35 x 94.23 um, Catboat-PMI Specification, section
8.2) and reviewed (Catboat-PMI Plan Review, section 5), the sequencer
carries the chosen group from its front walker (runs out1 and out2), and the
ECO rounds time their changes with estimated wires. Its release run, run
pass15 of commit 7209023, is not finished, and no figure of release 1.2 is
given here yet. Everything below describes release 1.1.

**Release 1.1 is run pass13, not signed off in full.** Run pass13 is one
clean `make signoff RUN=pass13 THREADS=12 BACKEND_THREADS=12` of commit
c7c6750 with an empty build folder. Its recorded sign-off gives **SIGNOFF
OPEN**: 28 checks pass, and the two new goals of the area recovery, on
synthesized cells and on final cell area, are missed and stand on the
pending list (`tb/pending`) with their figures. Its sign-off with the
release bars (`--release`) gives **SIGNOFF FAIL** on those two goals alone,
since nothing may be open under the release bars: 29 checks pass there, the
locked limits and the record of figures (17 of 17) among them. Every one
of the project's own scripts passes. The figures below come from run
pass13 at commit c7c6750 unless a row names another run. Release 1.0 (run
pass12, commit acaf014) was signed off with SIGNOFF PASS and stays as it
was (section Release 1.0).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report interval at 3 lanes | at most 50,666 cycles | 44,315 cycles (31,067 at 4 lanes, 30,063 at 5) | pass13 bench `test=workload`; `make bench-lanes` (run ci15, commit 1ba1896) |
| Bench against the model | every beat | 10 of 10 runs pass on RTL and both netlists | pass13 bench and gatesim |
| Coverage | 90% lines and branches | 99.5% of lines, 99.2% of branches | pass13 |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 80%; 5 survivors, 4 proved equivalent (`make proofs`) and 1 listed | pass13 |
| Equivalence to synthesis and to RTL | proved | synthesis proved; RTL proved but 2 of 49,698 points, on random cycles (`u_quantizer.x_square[62]`, `y_square[62]`) | pass13 |
| Setup, every mode and corner | WNS >= 0 | +6.2 ps (func at SS); shift +5.46 ns | pass13 |
| Hold, every mode and corner | >= 0 | +0.8 ps (FF) | pass13 |
| Slew, capacitance, fanout | within Liberty | no pin over, at SS, TT and FF | pass13 |
| Skew per domain, SRAM pins in, every corner | at most 80 ps | `clk` 46.1 ps, `rpt_clk` 9.3 ps (SS) | pass13, `scripts/clock_report.py` |
| Insertion `clk` / `rpt_clk`, every corner | 350 / 420 ps | 292.7 / 267.6 ps (SS) | pass13, `scripts/clock_report.py` |
| SLVT share | at most 25% of cells | 1.59% of 81,557 cells | pass13 |
| Hold buffers | under 10% of cell area | 2.35% (3,001 buffers, 306.3 um2) | pass13 |
| Static IR drop per rail | at most 3% | VDD 2.04%, VSS 1.72% (estimate) | pass13 |
| DRC, LVS, routing | clean | no judged DRC marker in five draws that covered 279 of 480 windows; LVS and routing clean | pass13 |
| Scan shift through 16 chains | every bit | every bit of 16 chains of the final netlist | pass13 |
| Four-state reset simulation | no unknown output | passed | pass13 |
| Port budgets in the timing models | 400 ps and 1,000 ps | no miss, every budget met | pass13, `scripts/port_table.py` |
| Outline | frozen, at most 53.5% with macros, 5:1, at most 46,395 um2 | 477.31 x 97.20 um, 46,394 um2, 49.7% | pass13 |
| Cells at synthesis | at most 70,000 | **70,553, missed** (75,697 with ABC's buffers kept) | pass13, pending |
| Cell area, final | at most 12,500 um2 | **13,025 um2, missed** | pass13, pending |
| Power at TT, workload | none set | 118.4 mW (estimate) | pass13 |
| CI | about 20 min | 11 min 3 s beside run pass13's routing | ci15, commit 1ba1896 |

## Release 1.1

Release 1.1 is the layout of run pass13, at commit c7c6750. It recovers
area at three lanes without changing the function, the report interval or
the outline: the registers that the lane-general schedule had added are
narrower, shared or gone (run area1), and ABC's fanout buffers, which
placement removed anyway, are no longer in the netlist. One `make signoff
RUN=pass13 THREADS=12 BACKEND_THREADS=12` from a clean clone with an empty
build folder built every stage in 1 h 53 min to the final database and
1 h 58 min to the views, ran the project's checks and the sign-off with
`--record` into `runs/signoff.csv`, and wrote the integration tables, in
2 h 27 min in all. The placement was judged before the later stages: -41.4
ps at an ideal clock at SS, and release 1.0's worst path, from the
pursuit's group history to its running maximum, is gone at its cause
(Run pass13, section 1).

The recorded sign-off gives **SIGNOFF OPEN**. Function, coverage,
mutants, equivalence, setup and hold in both modes at SS, TT and FF, slew
and capacitance, the clock tree, DRC on the windows run, LVS, routing,
drop, power, the constraints and the project's own checks pass. The two
area goals are missed after three attempts each, and the release goes on
with them on the pending list:

- Cells at synthesis: 70,553 against 70,000. The register changes took
  83,427 to 75,697, synthesis without ABC's buffers to 70,553, and
  Han-Carlson adders gave 70,070 but a longer path in ABC's own timing and
  so slower logic everywhere. What is left is mostly the pursuit's energy
  table and selected residual, the lanes' operand and read selects and the
  MAC lanes, which the general schedule did not change (Run area1,
  section 3).
- Cell area: 13,025 um2 against 12,500. Synthesis gives 10,506 um2, and
  scan flip-flops, repair, the tree and hold buffers add 2,519 um2, of which
  scan is 1,166 (Run pass13, section 4).

The release bars (`--release`) were run by hand on the same build folder and
clone, since the command takes the record and the release in runs of their
own. They give **SIGNOFF FAIL** on the two goals and nothing else: 29
checks pass, the lock and the record of figures (17 of 17) among them,
and frozen, antenna, levels and faults have nothing to judge. That run
took 36 min.

The views are built from run pass13 by the make targets of the following
table, and their committed copies are those of pass13. Against release 1.0
the abstract differs only in the places of the 32 scan ports, which stand
over their chains.

| View | File in `BUILD_DIR/views` | Make target | Committed |
|---|---|---|---|
| GDS | `catboat_pmi.gds` | `make views` | no |
| LEF abstract | `catboat_pmi.lef` | `make views` | `views/catboat_pmi.lef` |
| Liberty at SS, TT, FF | `catboat_pmi_SS.lib` and the others | `make views` | `views/` |
| Netlist and its scan chains | `catboat_pmi.v`, `catboat_pmi_scan_chains.txt` | `make views` | no |
| SPEF at SS, TT, FF | `catboat_pmi_SS.spef` and the others | `make views` | no |
| SDC of each mode | `catboat_pmi_func.sdc`, `catboat_pmi_shift.sdc` | `make views` | no |
| Port and integration tables | `doc/generated/*.rst` | `make port-table handoff-tables RUN=NAME` | yes |

The sign-off compares the committed abstract and timing models with the
views in the build folder (`[[rebuilt]]`), which passed on run pass13. The
integration notes (`doc/integration.rst`) give the clock insertion that the
modem top's tree must balance against, per corner, from the same run.

What rests on estimates: the SRAMs have typical-only timing views, derated
at SS and FF, and the static drop and the power use the specification's
macro power figures.

## Release 1.0

Release 1.0 is the layout of run pass12, at commit acaf014, with 83,427
cells at synthesis. One `make signoff THREADS=12 BACKEND_THREADS=12` from a
clean clone of that commit with an empty build folder rebuilds it (the run
name was not yet a setting there). Its recorded sign-off and its sign-off
with the release bars gave **SIGNOFF PASS** (28 and 30 checks pass), with
setup +5.9 ps and FF hold +2.5 ps (Run pass12). Its views and tables are in
the history of commit cbfc317.

## What is closed and what is open

Closed: the specification with its lane schedule, its review and the
review of the area recovery, the interface, the reference model and its
vectors, the RTL at three, four and five lanes with the bench passing at
each, coverage and mutants in CI, equivalence proofs for the four mutant
survivors of the default draw (`make proofs`), synthesis, floorplan, pins,
power grid, scan, placement, the clock tree with its trunk on M5 to M7,
routing, two ECO rounds that keep the routes of the nets they do not
change, fill, GDS, setup and hold at every corner, the clock tree's
insertion and skew, the port budgets, the hand-off views and their
committed copies, the integration notes, make stages that rebuild by the
content of their inputs, the pursuit's history path, defined reads of the
combiner's six-entry arrays, and CI within its aim.

Open:

- The goals on synthesized cells (70,553 against 70,000) and on final cell
  area (13,025 against 12,500 um2) are missed and stand in `tb/pending`.
- The first ECO round's routed setup is 54.3 ps below its own figure
  (-48.6 against +5.7 ps), from the wires of its new buffers on the
  quantizer's path across the strip; the second round takes it to +6.2 ps
  (Run pass13, section 2).
- Hold at FF is +0.8 ps, 1.7 ps thinner than in release 1.0.
- The combiner's item stream reset survives the default mutant draw and is
  not answered, since no bench run resets the core while the combined
  coefficients are issued and the bench was locked for this release. Of the
  new survivors of seeds 2 and 3, the `pursuit` `update_busy` mutant shows
  that the bench does not see an update pass that ends early, and two were
  not analysed (Catboat-PMI Verification, section 6).
- The DRC deck has run on 279 of the die's 480 windows of run pass13, in
  the sign-off's draw and four more (seeds 2 to 5), all without a judged
  marker; the 201 windows not run are listed in
  `runs/pass13/drc_windows.txt` (Run pass13, section 5).
- The RTL's assertions are guarded by the core reset alone, so with random
  power-up values (Verilator's `+verilator+rand+reset+2`) some fire before
  the reset pipe has acted; the bench itself stops at cycle 0 with such
  values on its own case sizes.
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
| `make port-table handoff-tables RUN=NAME` | the integration tables in `doc/generated` |
| `make signoff RUN=NAME` | every stage from a clean checkout, the project's own checks and the whole sign-off run, with the tables labelled by the run's name |
| `make bench-lanes` | the bench at four and five lanes |
| `make proofs` | the equivalence proofs of four mutant survivors |
| `make synth SYNTH_LANES=N SYNTH_UNITS=1` | a sizing synthesis at N lanes with the units kept apart |
| `python3 tests/gen_cases.py` | the bench vectors, from the model |

Every stage rebuilds when the content of its inputs changes (scripts, RTL,
constraints, settings, thread count and tool versions), and a restored
build folder is reused. The test command is `make ci`. It checks that the
vectors match the model, runs `signoff run signoff/catboat_pmi.toml --only
lock,design,bench,coverage` on an unloaded machine, and then runs the
mutant check (`--only mutants`) and the bench at four and five lanes beside
the flow through global placement with its checks, the early sign-off run
and the floorplan rule script. CI places without the timing-driven mode,
which none of its checks needs. `make signoff RUN=pass13 THREADS=12
BACKEND_THREADS=12` rebuilds run pass13, and `make signoff` stops before it
builds anything when `RUN` is not given. `build/` may be a link to a
scratch folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | algorithm, fixed point, units, memories, clocks, budgets, floorplan, lane schedule |
| `doc/interface.rst` | ports, packet and report formats, resets, ready and latency bounds |
| `doc/integration.rst` | notes for the modem top, with tables generated from the final layout |
| `doc/verification.rst` | the bench's runs, what they check, mutants and proofs, and the own checks |
| `doc/design_review.rst` | findings against the plan and the lane schedule, and their cover |
| `runs/runs.rst` | the table of runs and their records |
