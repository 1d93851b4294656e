# Catboat-PMI

Catboat-PMI is the multi-TRP Type II joint-codebook selector of an NR handset
modem. It takes channel estimates for up to four transmission points of 16
ports in two polarizations, 16 subbands and four receive antennas, picks each
point's beams and the common frequency-domain bases by greedy
residual-energy pursuit, quantizes the coefficients and sends the report to
the UCI encoder. It is one flat ASAP7 block at 983.04 MHz with 18 SRAM macros
and 70,560 standard cells at synthesis, at three MAC lanes, in a die of
462.35 x 94.23 um.

![Final layout of run pass21, flip-flops coloured by unit, spare islands in black](runs/pass21/layout.png)

The picture shows the final layout of run pass21, the release run of
release 1.7, with the flip-flops of each unit in its colour, the rest of
the logic in light grey, the SRAMs in dark grey and the 23 spare islands as
black boxes a micron wider than their cells (`runs/pass21/layout_legend.txt`).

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

**Release 1.7 is run pass21, and it is signed off.** Release 1.7 is a new
layout of the block in release 1.5's outline, with the report sequence
number of interface revision 2 in the RTL and a clock gate in front of
every SRAM, which cuts the power at TT on the workload from 119.3 to 75.0
mW against the goal of 107.3 mW. Run pass21 is one clean `make signoff
RUN=pass21 THREADS=12 BACKEND_THREADS=12` of commit d19dd59 with an empty
build folder, in a clone beside the locked limits, in 2 h 14 min. Its
recorded sign-off gives **SIGNOFF PASS** (30 checks pass, and frozen,
antenna, levels and record have nothing to judge), the power goal among
its goals, every one of the project's own scripts passes, and the make
target exits without error. Its sign-off with the release bars
(`--release`), run by hand on the same build folder and clone after the
recorded run, gives **SIGNOFF PASS** with 31 checks passing, the lock (3
of 3) and the record of figures (17 of 17) among them (35 min). Run pass22, a
`make signoff` with no arguments from a clean clone of commit 721129e,
rebuilt run pass21 with **SIGNOFF PASS**, its recorded figures, abstract
and timing models unchanged, in 3 h 44 min on a slower machine (Run
Table).

By the project's definition a release is signed off when its release run
gives SIGNOFF PASS and every one of the project's own scripts passes.
Releases 1.7, 1.6, 1.5, 1.3, 1.2, 1.1 and 1.0 are signed off, each against
the limits of its time. **Release 1.4 is not**: its recorded SIGNOFF PASS
and release bars stand, but its clock report failed on the `clk` skew
(84.7 ps at SS against 80 ps), which release 1.5 fixed at its cause.

The figures below are those of release 1.7, from run pass21 at commit
d19dd59, unless a row names another run. The README, the run record and
the tables that report them come from the later commits. Releases 1.6
(run pass20, commit 68346e6) and earlier stay as they were and rebuild
from their own commits (section Release 1.6).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report interval at 3 lanes | at most 50,666 cycles, and not over release 1.5's 44,315 | 44,315 cycles; 31,067 at 4 lanes and 30,063 at 5 | pass21 bench `test=workload`; `make bench-lanes` (runs dev35, ci35) |
| Power at TT, workload | at most 107.3 mW | **75.0 mW** (release 1.6: 119.3 mW), SRAM figures estimates | pass21 |
| Bench against the model | every beat | 12 of 12 runs pass on the RTL and on both netlists, from random starts and all ones; every report's sequence number checked | pass21 bench and gatesim |
| Report sequence number | interface revision 2, section 3.1 | in the RTL; three hand-made faults each fail the bench | pass21 faults (3 of 3) |
| Random power-up start | every run passes | `test=power_up` passes from 8 random starts and all ones | `make bench-power-up` (runs dev35, ci35) |
| Coverage | 90% lines and branches | 100% of lines, 99.8% of branches | pass21 |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 80% at the default seed, the five survivors of release 1.6 | pass21; Catboat-PMI Verification, sections 6 and 9 |
| Equivalence to synthesis and to RTL | proved | layout proved against synthesis; RTL proved but 2 points on random cycles (`u_quantizer.x_square[62]`, `y_square[62]`) | pass21 |
| Setup, every mode and corner | WNS >= 0 | +5.9 ps (func at SS); shift +5.46 ns | pass21 |
| Setup at route, before the ECO rounds | release 1.3's -20.6 ps aimed at | -30.8 ps (release 1.5: -58.9 ps); the first ECO round ends at +5.9 ps | pass21 `route_slack.txt` |
| Hold, every mode and corner | >= 0 | +5.2 ps (FF), +22.4 ps (SS) | pass21 |
| Slew, capacitance, fanout | within Liberty | no pin over at SS, TT and FF | pass21 |
| Slew margin | at most 90% of the limit at SS (288 ps) | worst 287.2 ps at SS, no pin over 288 ps in either mode; clock pins at most 54.6 ps at TT | pass21 |
| Skew per domain, SRAM pins in, every corner | at most 80 ps | `clk` 44.9 ps at SS (38.6 TT, 36.6 FF), `rpt_clk` 6.8 ps | pass21, `scripts/clock_report.py` |
| Insertion `clk` / `rpt_clk`, every corner | 350 / 420 ps | 297.3 / 262.4 ps (SS) | pass21, `scripts/clock_report.py` |
| SLVT share | at most 25% of cells | 1.57% of 82,811 cells | pass21 |
| Hold buffers | under 10% of cell area | 2.39% (3,099 buffers, 316.3 um2) | pass21 |
| Clock tree route lengths | every tree net within 1.25 x (span + 0.57 um a pin), Catboat-PMI Specification, section 6 | all 369 tree nets at global route, routed and final; least margin 18.5% (`clk_trunk_root_out`, 53.5 um), none within 5% (release 1.5: 0.4%) | pass21, `flow/tree_length.tcl` |
| Static IR drop per rail | block's share 2.25% of the 3% | VDD 1.09%, VSS 1.13% (estimate) | pass21 |
| Spare cells | islands within about 40 um of every logic cell, about 1% of cell area, kept, unused | 23 islands, unchanged and unused at all 8 stages | pass21, `scripts/spare_cells.py` |
| DRC, LVS, routing | clean | no judged marker in the sign-off draw and fifteen seeded draws (380 of 470 windows, every channel window among them); LVS and routing clean | pass21; Run pass21, section 6 |
| Scan shift through 16 chains | every bit | every bit of 16 chains (1,057 or 1,058 flip-flops, and 71 on `rpt_clk`) | pass21 |
| Four-state reset simulation | no unknown output | passed | pass21 |
| Port budgets in the timing models | 400 ps and 1,000 ps | no miss, every budget met | pass21, `scripts/port_table.py` |
| Outline | frozen, 52.5 to 53.5% with macros, 5:1, die at most 43,600 um2 | 462.35 x 94.23 um, 43,567 um2, 53.0% | `scripts/check_floorplan.py` in CI (run ci35) |
| Cells at synthesis, cell area final | none set (release 1.1's goals) | 70,542 cells (sign-off's count); 13,207 um2 | pass21 |
| CI | about 20 min | 8 min 47 s beside the release run (ci35, commit 5f14b9e); 9 min 38 s beside DRC draws (ci36, commit dd79914); about 7 min 30 s alone, its longest test the flow at 437 s (ci41, commit 4709b62); 10 min 32 s alone (ci44, commit 26e94e5); about 12 min beside run pass22 (ci47, commit 721129e) | ci35, ci36, ci41, ci44, ci47 |

## Power

The power of release 1.6 (run pass20) and release 1.7 (run pass21) at TT
on the workload is given by group in the following table, in mW, from the
sign-off's power run split by `scripts/power_breakdown.py`
(`runs/pass20/power_breakdown.txt`, `runs/pass21/power_breakdown.txt`).

| Group | Release 1.6 | Release 1.7 | Change |
|---|---|---|---|
| Clock network (tree buffers and gates) | 11.99 | 11.44 | -0.55 |
| Registers | 15.49 | 15.46 | -0.02 |
| Combinational logic | 7.85 | 7.80 | -0.05 |
| SRAM macros, Liberty | 49.94 | 6.32 | -43.62 |
| SRAM macros, fixed estimate | 34.00 | 34.00 | 0 |
| Total | 119.27 | 75.03 | -44.24 (-37.1%) |
| of it internal / switching / leakage | 71.36 / 11.49 / 2.42 | 27.41 / 11.19 / 2.42 | |

The power by unit is given in the following table, in mW with the SRAM
estimates. A cell with a flat name counts with the unit that it drives,
and the tree's own buffers form a row of their own.

| Unit | Release 1.6 | Release 1.7 |
|---|---|---|
| `coef_bank` | 39.98 | 20.53 |
| `estimate_buffer` | 39.32 | 20.09 |
| `mac_lane` | 12.13 | 12.06 |
| clock tree | 10.29 | 9.72 |
| `energy_buffer` | 7.74 | 2.81 |
| `pursuit` | 4.22 | 4.21 |
| `combiner` | 2.98 | 2.99 |
| `sequencer` | 1.66 | 1.66 |
| other units and spares | 0.96 | 0.97 |

The SRAMs' clock pins drew 47.56 mW in release 1.6, since the macros'
Liberty charges the clock pin on every edge whatever the chip enable, and
the enables are high on 6% to 10% of cycles. With a gate on each SRAM's
clock the macros' Liberty power falls by 43.62 mW (43.61 mW planned), and
the clock network draws 0.55 mW less in the new layout, the nine mouth
buffers that the gates replace among its changes.
The saving is the macro model's: a compiled SRAM whose clock energy follows
its enable would save little of it (Catboat-PMI Specification, section
11.3, and Plan Review, row P11).

## Release 1.7

Release 1.7 is a new layout of the block in release 1.5's outline, with the
report sequence number of interface revision 2 in the RTL and the power cut
by a clock gate in front of every SRAM (Catboat-PMI Specification, sections
10 and 11).

- Sequence number: the packer's count and header field of release 1.6 are
  in `rtl/packer.sv`, and the model numbers the reports. The locked bench
  is release 1.6's patched bench, and it passes at three lanes (sign-off),
  at four and five (`make bench-lanes`) and from the random power-up
  starts. The three hand-made faults of release 1.6 are `[[fault]]`
  entries of `signoff/catboat_pmi.toml` (`faults/`), and each fails the
  bench. The metal-only change's patches, scripts and configuration have
  left the build.
- Power breakdown: release 1.6 drew 119.27 mW at TT on the workload, 83.94
  mW of it in the SRAMs, of which 34.00 mW are the specification's fixed
  estimates and 47.56 mW the macros' clock pins. Each macro's Liberty
  charges its clock pin on every edge whatever its chip enable, and the
  enables are high on 6% to 10% of cycles, so 43.61 mW went on cycles on
  which a macro did nothing (`scripts/power_breakdown.py`, Catboat-PMI
  Specification, section 11.1). The other sources (hold-mux registers,
  the idle combiner, the MAC operands, the pursuit's dead cycles) add up to
  less than the 12 mW that the goal needs.
- Measure: each SRAM wrapper clocks its macro through `clock_gate` on the
  registered access enable that drives `ce_in`, with `scan_en` as test
  enable, so the function is unchanged. The tree script hangs a channel's
  two gates at the end of its chain in the mouth buffer's place. The plan
  was reviewed against the specification with 14 findings (Catboat-PMI
  Plan Review, section 8), one of which (P1) changed the RTL.
- Route: the global route stage repairs a second time on the routes that
  its first repair's buffers take, which had left releases 1.4 and 1.5 at
  -93.1 ps on its own estimate and -58.9 ps at the detailed route. The
  pursuit's `late[8]` select got a register copy for its scale half, and
  both registers are kept.
- Clock tree lengths: a tree net past 0.9 of its length limit at global
  route is routed again on its own and keeps the shorter guides, and every
  length report gives each net's margin and lists each routed net within
  5% of its limit with its cause.
- Reports: the flow's own timing sessions read `constraints/flow.sdc` (the
  functional mode with `scan_en` free) or the views' constraints, never a
  sign-off mode; each slack report now opens with its constraints and the
  paths it leaves out (the shift mode and the other corners).
- `reset_pipe`'s simulation-only reset flag sits under `SYNTHESIS`, which
  synthesis defines; the unit's netlist is the same with and without the
  define. The flag is still set from an assertion's action, since the
  sign-off's design check refuses a tool switch around anything but
  assertions (a plain block under the switch failed `rtl/tool_switches`).

The figures of the layout against release 1.5's (run pass18) are given in
the following table, from run pass21's sign-off and own scripts (Run
pass21).

| Figure | Release 1.5 (pass18) | Release 1.7 (pass21) |
|---|---|---|
| Global route before / after its repair (ps) | -399.2 / -93.1 | -306.9 / -114.0, then +5.2 after the second round |
| Setup at route, before the ECO rounds (ps) | -58.9 (TNS -628.7) | -30.8 (TNS -578.7) |
| Setup after the first / second ECO round, routed (ps) | -3.2 / +4.9 | +5.9 / +5.9 |
| Hold at SS / FF (ps) | +18.8 / +5.0 | +22.4 / +5.2 |
| Tree nets routed again at global route | 3 (over the limit) | 4 (2 over the limit, 2 past 0.9 of it) |
| Least routed tree margin | 0.2 um, 0.4% (`clk_mid_13_out`) | 53.5 um, 18.5% (`clk_trunk_root_out`) |
| `clk` skew SS / TT / FF (ps) | 48.0 / 39.1 / 35.4 | 44.9 / 38.6 / 36.6 |
| `clk` insertion at SS (ps) | 292.9 | 297.3 |
| Worst signal slew at SS (ps) | 287.2 | 287.2 |
| Static drop VDD / VSS | 1.92% / 1.90% | 1.09% / 1.13% |
| Cells placed, cell area (um2) | 82,875, 13,246 | 82,811, 13,207 |
| Hold buffers | 3,177 (2.45%) | 3,099 (2.39%) |
| Power at TT (mW) | 119.3 | 75.0 |
| Wire length (um) | 857,419 | 840,412 |

The route's setup before the ECO rounds is half release 1.5's deficit but
short of release 1.3's -20.6 ps: its five worst endpoints are `wide_q`
bits from `scale_select`, whose 64 loads go through an RVT BUFx2 of the
placement's repair. The first ECO round mended them with 2 buffers, 18
threshold swaps and 14 hold buffers, and the second round found nothing
to do.

## Release 1.6

Release 1.6 is release 1.5's layout with the report sequence number of
interface revision 2 in header bits [47:44], made in metal alone as a
change after tape-out would be, through 30 spares of island 21, with every
cell, place, base layer, pin and clock tree sink of release 1.5 kept
(Catboat-PMI Specification, section 10, and Run pass20). Its release run
pass20 is one clean `make signoff RUN=pass20 THREADS=12 BACKEND_THREADS=12`
of commit 68346e6 with an empty build folder, beside a copy of the locked
limits of its time, in 3 h 43 min: release 1.5 gave **SIGNOFF PASS** (29
checks, the same `synth.v` and GDS as run pass18), the change **SIGNOFF
PASS** (31 checks, frozen table, equivalence, patched bench and three
faults among them), and the change's release bars **SIGNOFF PASS** (32
checks). Its figures are in Run pass20 and in the README at commit
9373fce.

Release 1.6 and the releases before it rebuild from their own commits,
each beside the locked limits of its time, with the command of its run:

| Release | Commit | Command |
|---|---|---|
| 1.6 (and 1.5) | 68346e6 | `git checkout 68346e6 && make signoff RUN=pass20 THREADS=12 BACKEND_THREADS=12` |
| 1.5 | d6cc335 | `git checkout d6cc335 && make signoff RUN=pass18 THREADS=12 BACKEND_THREADS=12` |
| 1.4 | a9c49b6 | `git checkout a9c49b6 && make signoff RUN=pass17 THREADS=12 BACKEND_THREADS=12` |
| 1.3 | 791ff98 | `git checkout 791ff98 && make signoff RUN=pass16 THREADS=12 BACKEND_THREADS=12` |
| 1.2 | 7209023 | `git checkout 7209023 && make signoff RUN=pass15 THREADS=12 BACKEND_THREADS=12` |
| 1.1 | c7c6750 | `git checkout c7c6750 && make signoff RUN=pass13 THREADS=12 BACKEND_THREADS=12` |
| 1.0 | acaf014 | `git checkout acaf014 && make signoff THREADS=12 BACKEND_THREADS=12` (no run name yet) |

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
figures (17 of 17) among them (26 min). At commit 68346e6 `make signoff`
rebuilds release 1.5 first and then makes release 1.6 on it, and run
pass20 rebuilt release 1.5 to the same GDS.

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
| Port and integration tables | `doc/generated/*.rst` | `make port-table handoff-tables [RUN=NAME]` | yes |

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

Closed: the specification with its lane schedule, the outline derived for
release 1.2, the power breakdown and plan, the reviews of the plan, the
lane schedule, the area recovery, the outline, the metal-only change and
the power plan, the interface with revision 2, the reference model and its
vectors, the RTL with the report sequence number at three, four and five
lanes with the bench passing at each and from random power-up values, the
sequence faults as `[[fault]]` entries, coverage and mutants in CI, an
answer for each of the 35 mutant survivors of five draws of release 1.5
with 20 proofs (`make proofs`), synthesis, floorplan, pins, power grid,
scan, placement, the clock tree with its trunk on M5 to M7 and the SRAM
gates at the chains' ends, routing without overflow with a second repair
round at global route, the tree length guard band with every tree net's
margin, two ECO rounds, fill, GDS, setup and hold at every corner, the
clock tree's skew and insertion with the SRAM pins, the port budgets, the
slew margin of 90% at SS, the static drop within the block's share of
2.25%, the power goal, the spare islands with their check at every stage,
the hand-off views and their committed copies, the integration notes, and
CI within its aim.

Open:

- The DRC deck has run on 380 of the die's 470 windows in sixteen draws of
  run pass21's layout without a judged marker. The 90 windows not run are
  86 over a macro and four logic windows, three in the die's north-west
  corner (1.8, 1.9, 2.9) and one on its north edge (35.9)
  (`runs/pass21/drc_windows.txt`).
- The route's setup before the ECO rounds is -30.8 ps, against release
  1.3's -20.6 ps that was aimed at (release 1.5: -58.9 ps). The pursuit's
  select copy halved the load of one register, but the scale half still
  has 64 loads behind one RVT buffer of the placement's repair; a further
  copy or a placement bound was not tried.
- The power goal is met on the kit's SRAM model, which charges the clock
  pin on every edge whatever the chip enable. A compiled SRAM whose clock
  energy follows its enable would save little of the 43.6 mW, and the other
  measures of the specification (section 11.2) fall short of the goal
  (Catboat-PMI Plan Review, row P11). Glitch power is not counted.
- `reset_pipe`'s simulation-only flag is under `SYNTHESIS` but still set
  from an assertion's fail action: the sign-off's design check allows a
  tool switch around assertions only, and a plain block under it failed
  (`rtl/tool_switches`).
- The report timing bounds of the interface (section 3.3) are derived from
  the lane schedule and were checked outside the repository in runs lat1
  and gap1 (Catboat-PMI Verification, section 3.1). The bench holds its own
  cases to tighter constants (40 and 11,683 cycles a point) and has no case
  that reaches the interface's bounds; no committed test checks them. The
  first-beat bound's fill and handover cycles (78 of `D`) are the largest
  that run lat1 measured, not derived.
- No check counts SRAM accesses in shift; the scan shift testbench that
  could count them is locked (Catboat-PMI Plan Review, row P7).
- The flow's own timing sessions read the flow's constraints, not the
  sign-off modes; each of their reports names its constraints and the
  paths it leaves out (the shift mode and the other corners).
- No placement region binds the channel registers to their channels. The
  coefficient bank to sequencer paths of release 1.5 are not among the
  route's worst in release 1.7, and the bank-7 path still carries about
  200 um of wire.
- Five mutant survivors are listed, not answered (Catboat-PMI
  Verification, section 6): the clock gate's SE stuck at 1 (drawn in an
  SRAM's wrapper), and four control mutants equivalent by an argument over
  several units that no proof covers.
- Several proofs rest on a step that is argued and not proved, each named
  in its row.
- Two points of the RTL comparison (`u_quantizer.x_square[62]`,
  `y_square[62]`) rest on random cycles.
- The bench takes 30.3 s of the sign-off's 40 s in run pass21.
- The pursuit's update pass does 67 cycles of dead work a report in its
  last pass (0.15% of the interval, not worth a change for power).
- The issue window of `test=reset_issue` was measured at three lanes only;
  at four and five lanes the run expects no reset in it.
- The count's clear by the core reset is redundant with the report flush,
  so the hand-made fault that drops it cannot be caught.
- The `rpt_clk` domain has its own scan chain of 71 flip-flops.
- The faults of the 92 spare flip-flops and the spare gates cannot be
  tested.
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
| `make port-table handoff-tables [RUN=NAME]` | the integration tables in `doc/generated` |
| `make signoff [RUN=NAME]` | every stage from a clean checkout at 12 threads, the project's own checks and the whole sign-off run of `catboat_pmi`, its figures recorded into `runs/signoff.csv` (`--record`), the power breakdown, and the tables labelled by the run's name and commit, or by the commit alone |
| `scripts/power_breakdown.py SIGNOFF_FOLDER` | the sign-off's power by group, unit and SRAM |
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
lock,design,bench,coverage` on an unloaded machine, and then runs the
mutant check (`--only mutants`), the bench at four and five lanes and the
power-up starts beside the flow through global placement and the spare
islands, with its checks, the early sign-off run and the floorplan rule
script, which counts the islands. CI places without the timing-driven mode,
which none of its checks needs. `make signoff` builds at `THREADS=12
BACKEND_THREADS=12` unless given other counts, the counts of run pass21,
and a run repeats exactly only at the same counts. `make signoff RUN=pass21`
rebuilds run pass21 and labels the tables with its name; without `RUN` it
labels them by the checkout's commit alone, and outside a git checkout it
stops before it builds anything unless `RUN_COMMIT` is given.
`runs/signoff.csv` holds the recorded figures of `catboat_pmi`, the one
configuration that this commit signs off. Those of `catboat_pmi_seq`, the
configuration of release 1.6's metal change, recorded by run pass20, are
in the file at commit ce9950a; that configuration left the build when the
change moved into the RTL, and release 1.6 rebuilds from commit 68346e6.
`build/` may be a link to a scratch folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | algorithm, fixed point, units, memories, clocks, budgets, floorplan, lane schedule, the report sequence change, power |
| `doc/interface.rst` | ports, packet and report formats, resets, ready and latency bounds, revisions |
| `doc/integration.rst` | notes for the modem top, with tables generated from the final layout |
| `doc/verification.rst` | the bench's runs, what they check, mutants and proofs, the own checks, and the report sequence number |
| `doc/design_review.rst` | findings against the plan, the lane schedule, the change's plan and the power plan, and their cover |
| `runs/runs.rst` | the table of runs and their records |
