# Catboat-PMI

Catboat-PMI is the multi-TRP Type II joint-codebook selector of an NR handset
modem. It takes channel estimates for up to four transmission points of 16
ports in two polarizations, 16 subbands and four receive antennas, picks each
point's beams and the common frequency-domain bases by greedy
residual-energy pursuit, quantizes the coefficients and sends the report to
the UCI encoder. It is one flat ASAP7 block at 983.04 MHz with 18 SRAM macros
and 70,377 standard cells at synthesis, at three MAC lanes, in a die of
462.35 x 94.23 um.

![Final layout of run pass20, flip-flops coloured by unit, spare islands in black, the island that release 1.6 uses in red](runs/pass20/layout.png)

The picture shows the final layout of run pass20, the release run of
release 1.6, with the flip-flops of each unit in its colour, the rest of
the logic in light grey, the SRAMs in dark grey and the 23 spare islands as
black boxes a micron wider than their cells. Island 21, in the east end,
whose spares carry the report sequence number, is drawn in red
(`runs/pass20/layout_legend.txt`).

| Colour | Unit | Colour | Unit |
|---|---|---|---|
| `#4e79a7` | top level | `#f28e2b` | `coef_bank` |
| `#e15759` | `combiner` | `#76b7b2` | `energy_buffer` |
| `#59a14f` | `estimate_buffer` | `#edc948` | `ingest` |
| `#b07aa1` | `mac_array` (lanes) | `#ff9da7` | `packer` |
| `#9c755f` | `pursuit` | `#86bcb6` | `quantizer` |
| `#d37295` | `report_clock` | `#8cd17d` | `report_if` |
| `#b6992d` | `reset_pipe` | `#499894` | `rotation_search` |
| `#1f3a93` | `sequencer` | `#000000` | spare islands |
| `#e00000` | used spare island | | |

**Release 1.6 is run pass20, and it is signed off.** Release 1.6 is
release 1.5's layout with the report sequence number of interface revision
2 (header bits [47:44]) added in metal alone, through 30 spare cells of one
island. Run pass20 is one clean `make signoff RUN=pass20 THREADS=12
BACKEND_THREADS=12` of commit 68346e6 with an empty build folder, in a
clone beside the locked limits, in 3 h 43 min. It rebuilds release 1.5 as
run pass18 did (the same `synth.v` MD5, a GDS equal to run pass18's) and
signs it off, **SIGNOFF PASS** (29 checks), then makes the change on
that final database and signs it off with its own configuration
(`signoff/catboat_pmi_seq.toml`), **SIGNOFF PASS** (31 checks),
frozen table, equivalence to the resynthesized patched RTL and the patched
bench among them. Every one of the project's own scripts passes on both
databases, and the make target exits without error. The change's sign-off
with the release bars (`--release`), run by hand on the same build folder
and clone after the recorded run, gives **SIGNOFF PASS** with 32 checks
passing, the lock and the record of figures (17 of 17) among them (36
min).

By the project's definition a release is signed off when its release run
gives SIGNOFF PASS and every one of the project's own scripts passes.
Releases 1.6, 1.5, 1.3, 1.2, 1.1 and 1.0 are signed off, each against the
limits of its time. **Release 1.4 is not**: its recorded SIGNOFF PASS and
release bars stand, but its clock report failed on the `clk` skew (84.7 ps
at SS against 80 ps), which release 1.5 fixes at its cause.

The figures below are those of release 1.6, from run pass20 at commit
68346e6 (the change's sign-off and own scripts), unless a row names another
run. Release 1.5 is the same layout without the change, and its figures
are run pass18's (section Release 1.5). Releases 1.4 (run pass17, commit
a9c49b6), 1.3 (run pass16, commit 791ff98), 1.2 (run pass15, commit
7209023), 1.1 (run pass13, commit c7c6750) and 1.0 (run pass12, commit
acaf014) stay as they were (sections Release 1.4 to Release 1.0).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report interval at 3 lanes | at most 50,666 cycles | 44,315 cycles (4 and 5 lanes pass with release 1.5's bench) | pass20 bench `test=workload`; `make bench-lanes` (run ci24) |
| Bench against the model | every beat | 12 of 12 runs of the patched bench pass on the patched RTL and on both netlists, from random starts and all ones; every report's sequence number checked | pass20 bench and gatesim |
| Report sequence number | interface revision 2, section 3.1 | 85 headers checked over the runs, 47 of them the first after a reset, a chain of 20 through the wrap, a report reset at each beat; three hand-made faults caught | patched bench runs of Catboat-PMI Verification, section 9; pass20 bench and faults |
| Random power-up start | every run passes | `test=power_up` passes from 8 random starts and all ones | `make bench-power-up` (run ci24) |
| Coverage | 90% lines and branches | 100% of lines, 99.8% of branches (patched RTL) | pass20 |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 80% at the default seed (patched RTL); of 35 survivors of five draws of release 1.5, 10 caught, 20 proved equivalent (`make proofs`) and 5 listed, one of which the patched bench catches | pass20; Catboat-PMI Verification, sections 6 and 9 |
| Equivalence to synthesis and to RTL | proved | layout proved against the resynthesized patched RTL, spares in; RTL proved but 1 point on random cycles (`u_quantizer.y_square[62]`) | pass20 |
| Metal-only change | every cell, place, base layer, pin and clock tree sink kept | 0 cells added, removed, moved or resized; 30 spares of island 21 and 8 cells that read the new nets changed their connections; 45 nets routed again, no other net's wires changed | pass20 frozen; `eco/report_sequence/touched_nets.py` |
| Setup, every mode and corner | WNS >= 0 | +4.9 ps (func at SS); shift +5.46 ns; worst new path +158.4 ps | pass20 |
| Hold, every mode and corner | >= 0 | +5.05 ps (FF); worst new path +23.1 ps (FF) | pass20 |
| Slew, capacitance, fanout | within Liberty | no pin over at SS, TT and FF | pass20 |
| Slew margin | at most 90% of the limit at SS (288 ps) | worst 287.2 ps at SS (release 1.5's pin), no pin over 288 ps in either mode; clock pins at most 48.4 ps | pass20 |
| Skew per domain, SRAM pins in, every corner | at most 80 ps | `clk` 48.0 ps at SS (39.1 TT, 35.4 FF), `rpt_clk` 15.0 ps; release 1.4 missed it (84.7 ps at SS, run pass17) | pass20, `scripts/clock_report.py` |
| Insertion `clk` / `rpt_clk`, every corner | 350 / 420 ps | 292.9 / 286.2 ps (SS) | pass20, `scripts/clock_report.py` |
| SLVT share | at most 25% of cells | 1.64% of 82,875 cells | pass20 |
| Hold buffers | under 10% of cell area | 2.45% (3,177 buffers, 324.2 um2) | pass20 |
| Clock tree route lengths | every tree net within 1.25 x (span + 0.57 um a pin), Catboat-PMI Specification, section 6 | all 399 tree nets, routed, on the changed database (their routes are release 1.5's) | pass20, `flow/tree_length.tcl` |
| Static IR drop per rail | block's share 2.25% of the 3% | VDD 1.92%, VSS 1.90% (estimate) | pass20 |
| Spare cells | islands within about 40 um of every logic cell, about 1% of cell area, kept; unused but for the change's | 30 spares of island 21 used; every other spare of the 23 islands unchanged and unused | pass20, `scripts/spare_cells.py --used` |
| DRC, LVS, routing | clean | no judged marker in the sign-off draw and four further draws of the changed layout (272 windows, among them the 14 that hold the used island and the changed nets); the other windows are release 1.5's, drawn clean in run pass18; LVS and routing clean | pass20; Run pass20, section 6 |
| Scan shift through 16 chains | every bit | every bit of 16 chains of the changed netlist, chain 13 with the four count registers (1,061 flip-flops); the other 88 spare flip-flops are off the chains | pass20 |
| Four-state reset simulation | no unknown output | passed on the patched RTL | pass20 |
| Port budgets in the timing models | 400 ps and 1,000 ps | no miss, every budget met | pass20, `scripts/port_table.py` |
| Outline | frozen, 52.5 to 53.5% with macros, 5:1, die at most 43,600 um2 | 462.35 x 94.23 um, 43,567 um2, 52.97% | pass20, `scripts/check_floorplan.py` in CI |
| Cells at synthesis, cell area final | none set (release 1.1's goals) | 70,369 cells (patched RTL); 13,246 um2 | pass20 |
| Power at TT, workload | none set | 119.3 mW (estimate) | pass20 |
| CI | about 20 min | 9 min 20 s beside the release run (ci27, commit 68346e6) | ci27 |

## Release 1.6

Release 1.6 is release 1.5's layout with the report sequence number of
interface revision 2 in header bits [47:44], made in metal alone as a
change after tape-out would be (Catboat-PMI Specification, section 10).
Every cell keeps its master and place, so every base layer, pin and clock
tree sink is release 1.5's, and the change's sign-off holds it to that with
a `[frozen]` table on release 1.5's final database.

- Function: the packer holds a 4-bit count, cleared by the core reset and
  the report flush and advanced by each kept header beat, and a header beat
  takes the count into bits [47:44]. The first report sent whole after
  either reset carries 0, and 15 is followed by 0 (Catboat-PMI Interface,
  section 3.1). The locked RTL and bench stay as they are: the change is
  kept as patches in `eco/report_sequence/` that make applies to a copy.
- Spares: the four flip-flops and 26 gates of island 21, in the east end 17
  to 24 um south of the header path, with the count registers on the same
  leaf of the tree as the flip-flops next to them in scan chain 13, which
  they join by metal. Eight cells of release 1.5 take a new input net.
- Route: the incremental global route and the detailed router routed the
  45 nets whose pins changed and no other (`touched_nets.py` on the two
  DEFs), in 22 min at 12 threads, to the same DEF at 8 and 12 threads. The
  order of the integration notes (Catboat-PMI Integration Notes, section
  7.1) worked as written, and the notes now say what the global route does.
- Timing: the worst new path keeps 158.4 ps of setup at SS and 23.1 ps of
  hold at FF, and the block's worst slacks, slew, drop, skew, insertion,
  SLVT and hold-buffer shares are release 1.5's (Run pass20, sections 3 and
  4). The plan had expected 200 ps on the new paths; its review (Catboat-PMI
  Plan Review, section 7) found the late input and the figures were
  corrected.
- Tests: the patched bench checks the field in every report of every run,
  a chain of 20 reports through the wrap, a report reset at each beat of a
  report and while a report waits in the quantizer, and the first report
  after each reset; it fails on three hand-made faults, which the change's
  sign-off plants as `[[fault]]` entries (Catboat-PMI Verification, section
  9).

One `make signoff RUN=pass20 THREADS=12 BACKEND_THREADS=12` from a clean
clone of commit 68346e6 with an empty build folder, beside a copy of the
locked limits, rebuilds release 1.5 and then release 1.6 (Run pass20).

## Release 1.5

Release 1.5 is the layout of run pass18, at commit d6cc335. The RTL, the
outline, the spare islands, the 2.0 um M8 and M9 grid and the ECO's slew
step are release 1.4's, synthesis gives the same netlist (the MD5 of runs
pass16's and pass17's `synth.v`), and the database after the clock tree is
run pass17's byte for byte. It fixes release 1.4's skew miss at its cause
in the global route stage (Run pass18, sections 1 to 3).

- Cause: the tree's nets above the leaf drivers may use M5 to M7 only, so
  M6 is their one horizontal layer, and the global router serves them in
  one run with the signals. In the middle of the logic band (x = 217 to
  262 um) the signals fill M4 and M6 to 93% and half the M6 gcells to the
  last track, in run pass16 as in run pass17. There the first global route
  sent `clk_mid_53_out` 131.1 um round for pins 37.6 um apart, and two
  more tree nets the long way. Run pass16 had such detours too (six nets),
  on branches that did not set the latest arrival. Single- or
  double-spacing rules on every tree net, or M4 among the clock layers,
  left other tree nets over their limit (trials gr1 to gr5).
- Fix: after the stage's repair and incremental route, every tree net's
  guides are measured against the span of its pins, and a net over
  1.25 x (span + 0.57 um a pin) is routed again in a session of its own
  in which every other net is set aside (`flow/tree_route.tcl`); its
  guides replace the shared route's, and the detailed router fits it in
  the capacity that the M6 adjustment keeps back. The stage then fails if
  any tree net is still over its limit (Catboat-PMI Specification,
  section 6). In run pass18 the three nets were routed again, to 37.6,
  35.3 and 47.9 um of guides.
- Check: `flow/tree_length.tcl` runs at global route (fatal), after the
  detailed route and on the final database (recorded, and `make signoff`
  needs its PASS line); `make tree-length` runs it on any database. It
  fails on run pass17's global route with `clk_mid_53_out`,
  `clk_mid_58_out` and `clk_pad_155_out`, and on its final database with
  the first and the last.

The `clk` skew with the SRAM pins is back to 48.0 ps at SS (39.1 at TT,
35.4 at FF), against 84.7 ps in release 1.4 and 43.9 ps in release 1.3,
and the insertion to 292.9 ps at SS. The 4.1 ps over release 1.3 come
from the tree's clusters, which the spare flip-flops changed in release
1.4. Every other figure is within its noise of release 1.4's. The route's
setup before the first ECO round stays at release 1.4's (-58.9 ps against
-57.9 ps; release 1.3: -20.6 ps): none of its violators is clocked through
the detoured net, and the difference to release 1.3 lies in data paths
that the repairs after the tree left differently on release 1.4's
placement (Run pass18, section 4).

Run pass18 is one clean `make signoff RUN=pass18 THREADS=12
BACKEND_THREADS=12` of commit d6cc335 with an empty build folder, in a
clone beside the locked limits, in 2 h 42 min. Its recorded sign-off gives
**SIGNOFF PASS**: 29 checks pass, and frozen, antenna, levels, faults and
record have nothing to judge. Every one of the project's own scripts
passes, the clock report among them. Its sign-off with the release bars
(`--release`), run by hand on the same build folder and clone, gives
**SIGNOFF PASS** with 30 checks passing, the lock and the record of
figures (17 of 17) among them (26 min). From commit 68346e6 on, `make
signoff` rebuilds release 1.5 first and then makes release 1.6 on it, and
run pass20 rebuilt release 1.5 to the same GDS.

## Release 1.4

Release 1.4 is the layout of run pass17, at commit a9c49b6. The RTL is
release 1.3's, and synthesis gives its netlist byte for byte (the same MD5
as run pass16's `synth.v`). The layout was made again with three changes
inside the frozen outline (Run pass17, sections 2 to 4).

- Spare cells: 23 islands of 38 spare cells each, with five tie cells, one
  in each pin channel, one in the east end and 13 along the logic band, so
  that every logic cell lies within 32.7 um of one. Their mix follows the
  netlist's gate mix (four `SDFHx1`, AOI and OAI, NAND2, NOR2, XOR and XNOR,
  AO22 for a mux, inverters and buffers of two strengths), and they take
  0.97% of the final cell area. A stage of its own
  (`flow/spares.tcl`) makes them after global placement, the floorplan
  check in CI counts them, and `scripts/spare_cells.py` shows that every
  stage keeps them unchanged and unused (Catboat-PMI Specification, section
  8.4). The integration notes give the order of a metal-only change
  (Catboat-PMI Integration Notes, section 7.1).
- Slew margin: the ECO's step that buffers slow nets on the extracted wires
  now takes every load over 90% of its limit. `repair_design` counted such
  loads on the extraction but rebuilt their nets on the placement estimate
  and left 59 pins between 288 and 317 ps in release 1.3. The worst slew is
  now 285.4 ps at SS.
- Static drop: the M8 and M9 straps are 2.0 um wide, the kit's greatest
  width, with every pitch and feed point kept. The west SRAM's ground
  current ran 34 um on M8 to its nearest VSS site, and VDD's current ran
  further on M9 to its M8 straps. The drop is now 1.92% (VDD) and 1.90%
  (VSS), within the block's share of 2.25% (Catboat-PMI Specification,
  section 8.3).

The spare plan and the grid change were reviewed before the layout, and the
sixteen findings are in the plan review (section 6). The `clk` skew with the
SRAM pins missed its target at SS in this run (84.7 ps against 80 ps), from
a detour of one net of the clock tree made in the global route and followed
by the detailed route; release 1.5 fixes it.

One `make signoff RUN=pass17 THREADS=12 BACKEND_THREADS=12` from a clean
clone of commit a9c49b6 with an empty build folder, in a folder beside a
copy of the locked limits, rebuilds release 1.4. Its sign-off ran against
the same limits as release 1.3's and passed, but with its clock report
failing release 1.4 is not signed off by the project's definition.

## Release 1.3

Release 1.3 is the layout of run pass16, at commit 791ff98. Its design and
layout are release 1.2's, and it adds to the bench what release 1.2's bench
did not see. The bench has two new runs. `test=reset_issue` resets the block
at five points of the combiner's issue of the combined coefficients and
checks the reports after each restart. `test=power_up` starts the block from
random power-up values, applies both resets for the five edges that the
interface gives for power-up, and checks smallest and then, each after a
block reset, nine new directed cases. Each of those cases was built with the
reference model to catch a mutant that no run saw (Catboat-PMI Verification,
sections 2 and 6). `make bench-power-up` runs `test=power_up` from eight
random starts and from all ones, in CI.

The RTL changed in its assertions only. They now wait for the first cycle
in which the reset pipe holds every unit in reset, through a package flag
that only assertions write and read, so that random power-up values don't
fire them. Synthesis ignores assertions, and the synthesized netlist of the
release commit is byte for byte release 1.2's (the same MD5 as run pass15's
`synth.v`). The global route, the final DEF and the GDS of run pass16 are
those of run pass15 (the GDS apart from its dates, `scripts/gds_same.py`),
so the layout figures are pass15's. An earlier form of the guard, a
register in each unit, changed the netlist (70,591 cells against 70,395)
through the order of Yosys's internal names, and was replaced (Run pass16,
section 1).

The sign-off's mutant check was run at the default seed and at seeds 2 to 5
with the bench of release 1.2 and again with this release's bench. The two
draws at seeds 4 and 5 failed the bar of the whole block before (76.7% and
83.3%) and pass now. Each of the 35 survivors of the five draws has one
answer in the verification plan: 10 are caught by `test=power_up`, each seen
failing there with the change made by hand, 20 are proved equivalent by the
20 jobs of `make proofs` (16 of them new), and 5 are listed as weaknesses
with what was run and read (Catboat-PMI Verification, section 6).

The DRC deck has now run on 372 of the die's 470 windows in twelve draws,
every channel window and all but three logic windows among them, with no
judged marker (Run pass16, section 4). The pursuit's update pass, which
runs on after its head until the residuals of its last group are written,
does dead work only in the last pass of a report: 67 of the 466 cycles that
the `update_busy` mutant saves. This is left for a later change.

One `make signoff RUN=pass16 THREADS=12 BACKEND_THREADS=12` from a clean
clone of commit 791ff98 with an empty build folder, in a folder beside a
copy of the locked limits, rebuilds release 1.3, and `make proofs` runs the
20 proofs (PROOFS PASS at commit acc9b16 in 35 min at two threads).

## Release 1.2

Release 1.2 is the layout of run pass15, at commit 7209023. It lays release
1.1's design out in an outline derived again at 53% for the recovered size:
the die is 462.35 x 94.23 um (43,567 um2, against 46,394), the core
460.19 x 92.07 um, and the synthesized cells and the macros fill 52.97% of
it (Catboat-PMI Specification, section 8.2). The derivation was reviewed
before the layout, and its seven findings are in the design review
(section 5). The RTL changed in one place: the sequencer carries the chosen
group from its front walker to the op, since the select by the op's own
point put the group copy beside the rotation search and took the op's
point across the strip twice in a cycle (-105.1 ps placed in run out1,
-49.3 ps with the change in run out2). The bench, its vectors and the
function are release 1.1's, with a new assertion that the carried group is
the op's own, seen to fail in all ten runs with the group taken a stage
early. The ECO rounds now time their changes with estimated wires and put
the extraction back on every net that keeps its route, so that a round's
own figure is near its routed figure.

One `make signoff RUN=pass15 THREADS=12 BACKEND_THREADS=12` from a clean
clone with an empty build folder built every stage in 2 h 10 min to the
final database and 2 h 15 min to the views, ran the project's checks and
the sign-off with `--record` into `runs/signoff.csv`, and wrote the
integration tables, in 2 h 45 min in all. The placement was judged before
the later stages (-49.3 ps at an ideal clock at SS), and the global route
ended without overflow at -21.9 ps after its repair (Runs out2 and pass15).
The first ECO round's own figure lay 1.6 ps from its routed one (-2.8 and
-1.2 ps), and the second took setup to +5.5 ps. Hold at FF is +5.1 ps,
and its twenty worst endpoints are listed by class (Run pass15, section 3).
An earlier release run, pass14, had the M8 straps at 10.2 um for a lower
drop and stopped at global route with 113 overflows; the pitch went back to
10.8 um (Run pass14).

The views are built from run pass15 by the make targets of the following
table, and their committed copies are those of pass15. The integration
notes (`doc/integration.rst`, section 2.2) give the new abstract's size and
every port's place against release 1.1.

| View | File in `BUILD_DIR/views` | Make target | Committed |
|---|---|---|---|
| GDS | `catboat_pmi.gds` | `make views` | no |
| LEF abstract | `catboat_pmi.lef` | `make views` | `views/catboat_pmi.lef` |
| Liberty at SS, TT, FF | `catboat_pmi_SS.lib` and the others | `make views` | `views/` |
| Netlist and its scan chains | `catboat_pmi.v`, `catboat_pmi_scan_chains.txt` | `make views` | no |
| SPEF at SS, TT, FF | `catboat_pmi_SS.spef` and the others | `make views` | no |
| SDC of each mode | `catboat_pmi_func.sdc`, `catboat_pmi_shift.sdc` | `make views` | no |
| Port and integration tables | `doc/generated/*.rst` | `make tree-length TREE_DB=DB [TREE_SOURCE=routed]` | the clock tree length check on a saved database |
| `make port-table handoff-tables RUN=NAME` | yes |

What rests on estimates: the SRAMs have typical-only timing views, derated
at SS and FF, and the static drop and the power use the specification's
macro power figures.

## Release 1.1

Release 1.1 is the layout of run pass13, at commit c7c6750, in release
1.0's outline (477.31 x 97.20 um, 46,394 um2). It recovered area at three
lanes without changing the function, the report interval or the outline
(run area1). It was signed off against the limits of its time, which held
two goals of the area recovery: its recorded sign-off gave **SIGNOFF OPEN**
and its release bars **SIGNOFF FAIL** on those two goals alone, with 28 and
29 checks passing. The two goals were missed after three attempts each and
are no longer in the limits:

- Cells at synthesis: 70,553 against 70,000. The register changes took
  83,427 to 75,697, synthesis without ABC's buffers to 70,553, and
  Han-Carlson adders gave 70,070 but slower logic (Run area1, section 3).
- Cell area: 13,025 um2 against 12,500. Synthesis gives 10,506 um2, and
  scan, repair, the tree and hold buffers add 2,519 um2 (Run pass13,
  section 4).

Its other figures: setup +6.2 ps, FF hold +0.8 ps, power 118.4 mW at TT,
drop 2.04% (VDD) and 1.72% (VSS), `clk` insertion 292.7 ps and skew 46.1
ps at SS (Run pass13). One `make signoff RUN=pass13 THREADS=12
BACKEND_THREADS=12` from a clean clone of commit c7c6750 with an empty build
folder, in a folder beside a copy of that release's locked limits, rebuilds
it; its views and tables are in the history of commit bf18c5a.

## Release 1.0

Release 1.0 is the layout of run pass12, at commit acaf014, with 83,427
cells at synthesis. One `make signoff THREADS=12 BACKEND_THREADS=12` from a
clean clone of that commit with an empty build folder rebuilds it (the run
name was not yet a setting there). Its recorded sign-off and its sign-off
with the release bars gave **SIGNOFF PASS** (28 and 30 checks pass), with
setup +5.9 ps and FF hold +2.5 ps (Run pass12). Its views and tables are in
the history of commit cbfc317.

## What is closed and what is open

Closed: the specification with its lane schedule and the outline derived
again for release 1.2, the reviews of the plan, the lane schedule, the area
recovery and the outline, the interface, the reference model and its
vectors, the RTL at three, four and five lanes with the bench passing at
each, the bench from random power-up values, coverage and mutants in CI, an
answer for each of the 35 mutant survivors of five draws with 20 proofs
(`make proofs`), synthesis, floorplan, pins,
power grid, scan, placement, the clock tree with its trunk on M5 to M7,
routing without overflow, two ECO rounds whose own figures lie near their
routed ones, fill, GDS, setup and hold at every corner, the clock tree's
insertion, the port budgets, the hand-off views and their committed copies,
the integration notes with every port's place against release 1.1, the
spare islands with their check at every stage, the slew margin of 90% at
SS, the static drop within the block's share of 2.25%, the `clk` skew with
the SRAM pins within 80 ps at every corner again, with the clock tree's
route lengths checked at global route, after the detailed route and on the
final database, and CI within its aim. For release 1.6: interface
revision 2 with the sequence number and its reset rule, the plan of the
metal-only change and its review, the patched bench with its faults, the
change made through one island's spares on release 1.5's database with
every changed net routed and no other net touched, its frozen sign-off,
equivalence and timing, the views and tables of the changed layout, and
the metal-only order of the integration notes carried out.

Open:

- The DRC deck has run on 272 windows of release 1.6's layout in five
  draws, among them the 14 windows that hold island 21 and the changed
  nets, without a judged marker. The other windows hold no changed wire or
  cell by the DEF comparison, so release 1.5's draws stand for them; that
  was not checked by a GDS comparison of the windows.
- The DRC deck has run on 381 of the die's 470 windows in sixteen draws of
  run pass18's layout without a judged marker. The 89 windows not run are
  86 over a macro and three logic windows in the die's north-west corner
  that hold 3 logic cells among fillers (1.8), fillers only (1.9) and 26
  logic and 16 tap cells among fillers (2.9), which no draw clips
  (`runs/pass18/drc_windows.txt`).
- The tree net `clk_mid_13_out` is a bend of 12 um round full gcells: 48.5
  um of guides and 48.8 um routed against its limit of 49.0 um, in runs
  pass17 and pass18 alike. The routed check has no second route of its
  own, so a detailed route 0.2 um longer would fail `make signoff` on the
  final record.
- The global router's own copy of the routes keeps the shared route of a
  tree net routed again, so the stage's parasitic estimate and its timing
  report read the detour; the detailed route and every later stage use the
  new guides.
- The route's setup before the first ECO round is -58.9 ps (release 1.3:
  -20.6 ps), from the pursuit's `late[8]` to `wide_q` and a coefficient
  bank to the sequencer (Run pass18, section 4); the ECO rounds close it.
- No placement region binds the channel registers to their channels; 784
  of the coefficient banks' 1,112 flip-flops stood in them in release 1.2
  (review row B2).
- Five mutant survivors of the five draws are listed, not answered
  (Catboat-PMI Verification, section 6). Four are equivalent by an argument
  over several units that no proof covers: the `reset_pipe` copy of the
  estimate buffer stuck at 1, the `combiner` `bank_read` reset bit, and the
  `pursuit` `sel_count` load and bank 6 write. The `packer`
  `in_report_next` mutant changes a report only under a report reset while
  a finished report waits in the quantizer, which no run of the locked bench
  gives; the patched bench of release 1.6 has that step and catches it.
- Several proofs rest on a step that is argued and not proved, each named
  in its row: for instance that no sum of a MAC lane takes more than 128
  ops, and that the first walk after a reset opens every lane's sum.
- The bench takes 28.8 s of the sign-off's 40 s in run pass16, and up to
  about 37 s on a loaded machine (Catboat-PMI Verification, section 5.2).
- The pursuit's update pass does 67 cycles of dead work a report in its last
  pass; the RTL is not changed in this release.
- One point of the RTL comparison of release 1.6
  (`u_quantizer.y_square[62]`, two with `x_square[62]` in release 1.5)
  rests on random cycles.
- The worst new path of release 1.6 keeps 158.4 ps at SS, short of the
  plan's 200 ps; the patched bench was not run at four and five lanes, and
  the window of `test=reset_issue` was measured at three lanes only.
- The count's clear by the core reset is redundant with the report flush,
  so the hand-made fault that drops it cannot be caught (Catboat-PMI
  Verification, section 9.2).
- The `rpt_clk` domain has its own scan chain of 71 flip-flops.
- The faults of the 88 spare flip-flops and the gates that no change uses
  cannot be tested; the four used flip-flops are on chain 13.
- Release 1.1's two area goals stay missed as they were (section Release
  1.1); they are not in the current limits.

## Building

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SBY with Z3, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (`make ci`) |
| `make synth`, `make floorplan`, `make spares`, `make place` | the stages through detailed placement, with the spare islands after global placement |
| `make cts`, `make groute`, `make route`, `make eco`, `make eco2`, `make finish` | tree, routing, the two ECO rounds, fill and GDS |
| `make views` | GDS, LEF abstract, Liberty and SPEF at SS, TT and FF, netlist with its scan chains, SDC of each mode |
| `make tree-length TREE_DB=DB [TREE_SOURCE=routed]` | the clock tree length check on a saved database |
| `make port-table handoff-tables RUN=NAME` | the integration tables in `doc/generated` |
| `make seq-sources`, `make seq-synth` | the patched copy of the RTL, bench and model, and its synthesis |
| `make seq-eco`, `make seq-views`, `make seq-picture` | the report sequence change on the final database, its views and its picture |
| `make signoff-seq RUN=NAME` | the change's sign-off and own checks, and the integration tables from it |
| `make signoff RUN=NAME` | every stage from a clean checkout, the project's own checks and the whole sign-off run, then the change and its sign-off, with the tables labelled by the run's name |
| `make bench-lanes` | the bench at four and five lanes |
| `make bench-power-up` | `test=power_up` from eight random starts and from all ones |
| `make proofs` | the 20 proofs that answer mutant survivors |
| `scripts/gds_same.py A.gds B.gds` | two GDS files compared apart from their dates |
| `scripts/spare_cells.py REPORT STAGE=DB...` | the spares of each stage against the spares stage (`--used` for a metal change) |
| `make synth SYNTH_LANES=N SYNTH_UNITS=1` | a sizing synthesis at N lanes with the units kept apart |
| `python3 tests/gen_cases.py` | the bench vectors, from the model |

Every stage rebuilds when the content of its inputs changes (scripts, RTL,
constraints, settings, thread count and tool versions), and a restored
build folder is reused. The test command is `make ci`. It checks that the
vectors match the model, runs `signoff run signoff/catboat_pmi.toml --only
lock,design,bench,coverage` on an unloaded machine, applies the change's
patches to a copy and runs its configuration's lock, design and bench
checks, and then runs the
mutant check (`--only mutants`), the bench at four and five lanes and the
power-up starts beside the flow through global placement and the spare
islands, with its checks, the early sign-off run and the floorplan rule
script, which counts the islands. CI places without the timing-driven mode,
which none of its checks needs. `make signoff RUN=pass20 THREADS=12
BACKEND_THREADS=12` rebuilds run pass20, and `make signoff` stops before it
builds anything when `RUN` is not given. `build/` may be a link to a
scratch folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | algorithm, fixed point, units, memories, clocks, budgets, floorplan, lane schedule, the report sequence change |
| `doc/interface.rst` | ports, packet and report formats, resets, ready and latency bounds, revisions |
| `doc/integration.rst` | notes for the modem top, with tables generated from the final layout |
| `doc/verification.rst` | the bench's runs, what they check, mutants and proofs, the own checks, and the patched bench of the change |
| `doc/design_review.rst` | findings against the plan, the lane schedule and the change's plan, and their cover |
| `runs/runs.rst` | the table of runs and their records |
