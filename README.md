# Catboat-PMI

Catboat-PMI is the multi-TRP Type II joint-codebook selector of an NR handset
modem. It takes channel estimates for up to four transmission points of 16
ports in two polarizations, 16 subbands and four receive antennas, picks each
point's beams and the common frequency-domain bases by greedy
residual-energy pursuit, quantizes the coefficients and sends the report to
the UCI encoder. It is one flat ASAP7 block at 983.04 MHz with 18 SRAM macros
and about 75,000 standard cells at four MAC lanes.

![Placement of run pass8, cells coloured by unit](runs/pass8/placed.png)

The sign-off command gives **SIGNOFF PASS** on run pass8, built from commit
96b2ae0: every check in both modes (`func`, `shift`) at SS, TT and FF, and
every one of the project's own scripts passes on the same layout. Run pass8 was
built with the Makefile's targets one stage at a time. One `make signoff`
from a clean checkout, which the definition of sign-off asks for, has not
been run end to end (see below). The figures below come from run pass8
unless a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report interval at 4 lanes | at most 38,000 cycles | 31,335 cycles | bench `test=workload` |
| Bench against the model | every beat | 10 of 10 runs pass, RTL and netlists | `signoff`, bench and gatesim |
| Coverage | 90% lines and branches | 99.4% of lines, 99.2% of branches | `signoff`, coverage |
| Mutants | 85% of 30, 70% of 20 | 96.7% and 90%, 3 survivors listed in the test plan | `signoff`, mutants |
| Equivalence, final netlist to synthesis and to RTL | proved | synthesis: proved; RTL: proved but 2 of 50,714 points, on 20,000 random cycles | pass8 |
| Setup, every mode and corner | WNS >= 0 | +6.7 ps (func at SS); shift +5.3 ns | pass8 |
| Hold, every mode and corner | >= 0 | +4.6 ps (FF) | pass8 |
| Placed setup, ideal clock, SS | about -50 ps | -37.6 ps (TNS -0.2 ns) | pass8 placement |
| Skew per domain, SRAM pins in, every corner | at most 80 ps | `clk` 53.7 ps, `rpt_clk` 12.4 ps (SS, worst corner) | pass8, `scripts/clock_report.py` |
| Insertion `clk` / `rpt_clk`, every corner | 350 / 420 ps | 305.0 / 269.1 ps (SS, worst corner) | pass8, `scripts/clock_report.py` |
| SLVT share | at most 25% of cells | 1.72% of 80,438 cells | pass8 |
| Hold buffers | under 10% of cell area | 2.48% (3,129 buffers) | pass8 |
| Static IR drop per rail | at most 3% | VDD 2.08%, VSS 1.72% (estimate, typical-only SRAM views) | pass8 |
| DRC, LVS, routing | clean | DRC: no marker in the judged rules; LVS and routing clean; antenna not applicable (the kit has no rules) | pass8 |
| Scan shift through 16 chains | every bit | every bit of 16 chains | pass8, final netlist |
| Four-state reset simulation | no unknown output | passed | `scripts/reset_sim.py` |
| Utilization at the outline | 53% with macros | 52.6% at global placement, 54.2% final | pass8 |
| Cell count | about 50,000 planned | 74,922 at `LANES = 4` | pass8 synthesis |
| Power at TT, workload | none set | 121.6 mW, 83.9 mW of it in the macros (estimate) | pass8 |

## RTL freeze and outline

The RTL is frozen at commit 6304fb1, the last change to `rtl/`. After it,
an RTL change needs a reason from a report, a review or a failing test.
Synthesis gives 74,922 cells and 10,576 um2 of standard cells, and placement
with scan flip-flops, taps and repair buffers 24,249 um2 with the macros
(11,938 um2). At 53% utilization and 5:1 that gives the core of 480.49 x
95.85 um, and the die is 482.65 x 98.01 um (47,305 um2).

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the full-size RTL of every unit, the bench with coverage and
mutants in CI, synthesis with RTL register names, floorplan, pins, power
grid, scan replacement and stitching, placement, the project's clock tree,
routing, the timing ECO, fill, GDS and the hand-off views (GDS, LEF
abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC, in
`build/catboat_pmi/views` after `make views`).

Open:

- `make signoff` has not been run as one command from a clean checkout.
  Run pass8 used the same targets of commit 96b2ae0 stage by stage, with
  synthesis, floorplan and pins taken from run pass7, which that commit
  builds unchanged. Its stages took about two and a quarter hours on 8
  threads.
- The sign-off's DRC deck ran on 98 of the die's 490 windows, as the
  command draws them; other windows (`--seed`) have not been run.
- Power and static drop rest on the SRAMs' typical-only views and the
  specification's macro estimates, so they are estimates.
- Three surviving mutants are argued equivalent in the test plan but not
  proved, and two points of the RTL comparison (`u_quantizer.x_square[62]`,
  `y_square[62]`) rest on random cycles.
- The `rpt_clk` domain has its own scan chain of 71 flip-flops, against
  1,045 or 1,046 in the other 15, since no chain mixes the clocks.
- Make rebuilds a stage when its inputs are newer, not when their content
  changes.
- The cell count is half as much again as the plan's estimate, mostly in
  the pursuit (about 15,000 cells) and the lanes (about 6,900 each). The
  sequencer's schedule is written for four lanes, so `LANES` stays 4.

`signoff/pending` is empty, since no check misses.

## Building

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (`make ci`) |
| `make synth`, `make floorplan`, `make place` | the stages through detailed placement |
| `make cts`, `make groute`, `make route`, `make eco`, `make finish` | tree, routing, timing ECO, fill and GDS |
| `make views` | LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | the above from a clean checkout, the project's own checks and the whole sign-off run |
| `python3 tests/gen_cases.py` | the bench vectors, from the model |
| `python3 scripts/reset_sim.py` | the four-state reset simulation |

The test command is `make ci`. It checks that the vectors match the model,
runs `signoff run signoff/catboat_pmi.toml --only lock,design,bench,coverage,mutants`,
and runs the flow through global placement with its checks, the early
sign-off run and the floorplan rule script. `make signoff THREADS=8`
rebuilds run pass8. `build/` may be a link to a scratch folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | algorithm, fixed point, units, memories, clocks, budgets, floorplan |
| `doc/interface.rst` | ports, packet and report formats, resets |
| `doc/integration.rst` | notes for the modem top |
| `doc/verification.rst` | the bench's runs, what they check, and the own checks |
| `doc/design_review.rst` | findings against the plan and their cover |
| `runs/runs.rst` | the table of runs and their records |
