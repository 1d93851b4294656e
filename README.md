# Catboat-PMI

Catboat-PMI is the multi-TRP Type II joint-codebook selector of an NR handset
modem. It takes channel estimates for up to four transmission points of 16
ports in two polarizations, 16 subbands and four receive antennas, picks each
point's beams and the common frequency-domain bases by greedy
residual-energy pursuit, quantizes the coefficients and sends the report to
the UCI encoder. It is one flat ASAP7 block at 983.04 MHz with 18 SRAM macros
and about 74,000 standard cells at four MAC lanes.

![Placement of run place4](runs/place4/placed.png)

The block is **not signed off**. The RTL is complete at full size and passes
its bench against the reference model; the layout of the current RTL has
reached detailed placement. Figures below come from commit c89ff9d (run
place4 and the sign-off front groups) unless a row names another.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Report interval at 4 lanes | at most 38,000 cycles | 31,335 cycles | bench `test=workload` |
| Bench against the model | every beat | 10 of 10 runs pass | `signoff --only bench` |
| Coverage | 90% lines and branches | passed | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | passed, 3 survivors listed in the test plan | `signoff --only mutants` |
| Setup, SS, 5% OCV, `clk` | WNS >= 0 | -70 ps placed, ideal clock (TNS -2.8 ns) | place4 |
| Setup, `rpt_clk` | WNS >= 0 | +251 ps placed, ideal clock | place2 (older RTL) |
| Hold at SS and FF | >= 0 | not measured yet | |
| SLVT share | at most 25% of cells | 0% before repair | place4 |
| Skew per domain, SRAM pins in | at most 80 ps | not measured yet | |
| Insertion `clk` / `rpt_clk` | 350 / 420 ps | not measured yet | |
| Hold buffers | under 10% of cell area | not measured yet | |
| Static IR drop per rail | at most 3% | not measured yet | |
| Utilization at the outline | 53% with macros | 53% placed | place4 |
| Cell count | about 50,000 planned | 74,320 at `LANES = 4` | place4 |

## What is closed and what is open

Closed: the specification and interface, the reference model and its
vectors, the full-size RTL of every unit, the bench (ten runs) with coverage
and mutants in CI, synthesis, floorplan, pins, power grid, scan replacement
and placement.

Open: setup closure at placement (-70 ps against the -50 ps aim), the
clock trees, routing, GDS,
hand-off views, the whole sign-off run in both modes, and the project's own
scripts that need a routed database (skew and insertion, hold buffers, SLVT
share, scan shift). RTL freeze has not been declared. The cell count is
half as much again as the plan's estimate, mostly in the pursuit (about
15,000 cells) and the lanes (about 6,900 each). The sequencer's schedule is
written for four lanes, so `LANES` stays 4 and a lane count nearer the
estimate (3) would need a new schedule. Each open item is listed in `signoff/pending` with its figure.

## Building

The project needs the `signoff` command, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

| Command | Result |
|---|---|
| `bash .ci/run` | the landing checks (`make ci`) |
| `make synth`, `make floorplan`, `make place` | the stages through detailed placement |
| `make cts`, `make route`, `make finish`, `make views` | tree, routing, GDS and hand-off views |
| `python3 tests/gen_cases.py` | the bench vectors, from the model |
| `python3 scripts/reset_sim.py` | the four-state reset simulation |

The test command is `make ci`. It checks that the vectors match the model,
runs `signoff run signoff/catboat_pmi.toml --only lock,design,bench,coverage,mutants`,
and runs the flow through global placement with its checks, the early
sign-off run and the floorplan rule script. `build/` may be a link to a
scratch folder.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | algorithm, fixed point, units, memories, clocks, budgets |
| `doc/interface.rst` | ports, packet and report formats, resets |
| `doc/integration.rst` | notes for the modem top |
| `doc/verification.rst` | the bench's runs and what they check |
| `doc/design_review.rst` | findings against the plan and their cover |
| `runs/runs.rst` | the table of runs and their records |
