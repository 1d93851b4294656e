.. ==========================================================================
.. record.rst   Run pass10, closure of the three-lane layout
.. ==========================================================================

=============================================
Run pass10: Closure of the Three-Lane Layout
=============================================

Run pass10 is one ``make signoff THREADS=12 BACKEND_THREADS=12`` in a fresh
clone of commit 8acbb1c with an empty build folder. It carries the fixes of
run pass9's findings that are described below: the clock trunk's layers,
one tie cell a load, the refitted estimate at global route, and the ECO in
two rounds that keep the routes of the nets they do not change. The run
went beside two CI runs and the experiments named below. It took 1 h 57 min to the final database and 2 h 36 min in
all, with the views, the project's checks and the sign-off
(``stage_times.txt``).

1. Margin by Stage
==================

The worst slack of each stage (``scripts/stage_margins.py``) is given in
the following table, in ps, with run pass9's figures beside it. Placement
times an ideal clock, and an ECO round's first row is its own figure before
its route.

=============  ========  =======  =======  ==============
Stage          Setup SS  Hold SS  Hold FF  Setup SS pass9
=============  ========  =======  =======  ==============
placement      -217.8    20.8     .        -85.2
cts            -36.5     10.0     10.0     -27.6
groute         -51.4     20.0     0.2      -129.8
route          -54.6     19.9     -2.3     -87.0
eco            5.3       20.5     5.0      5.1
eco routed     -57.2     20.5     2.5      .
eco2           5.1       20.5     5.1      .
eco2 routed    4.9       20.5     2.5      .
final          5.0       20.5     2.5      -9.3
=============  ========  =======  =======  ==============

The sign-off gives SIGNOFF FAIL. Setup and hold now pass in both modes at
every corner, and the slack group fails only because the pending rows of
run pass9's setup and hold misses were still in place. The slew misses
remain open. Lines from its report:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 17 pins over; worst u_mac_array.g_lane[2].u_lane.u_clock_gate.u_icg_copy_284/SE 0.3461 ns (at most 0.32)
         fail slew/func/FF: 15 pins over; worst u_mac_array.g_lane[2].u_lane.u_clock_gate.u_icg_copy_284/SE 0.3482 ns (at most 0.32)
   FAIL  slack        36 of 39 items passed
         fail pending/setup/func/SS: nothing fails under the pending row catboat_pmi:slack:setup/func/SS: remove the row
   figures: setup_slack_ns=0.004946 hold_slack_ns=0.002493 synth_cells=83409 cell_area_um2=14428 power_mw=122.69
   SIGNOFF FAIL catboat_pmi (not signed off): 27 passed; failed: slack; open: electrical

The project's scripts on the same layout are given in the following table.

==================  ======  ==============================================
Script              Result  Figure
==================  ======  ==============================================
clock_report.py     pass    clk insertion 296.0 ps at SS (limit 350), skew
                            45.4 ps; rpt_clk 269.8 and 18.7 ps
slvt_share.py       pass    1.69% of 90,138 cells
hold_buffers.py     pass    2.30% of cell area, 3,253 buffers
scan_shift_sim.py   pass    every bit of 16 chains
reset_sim.py        pass    no unknown output in 400 cycles after reset
feed_points.py      pass    40 VDD and 36 VSS points match the grid
port_table.py       pass    no miss
flow records        fail    the first ECO round's margin (section 4)
==================  ======  ==============================================

The remaining slew misses are the scan enable of the lane 2 clock gate
copies (up to 348 ps at FF) and two long nets that the first ECO round
buffered for slew with no wire in its view (``net23164``, a ``BUFx16f``
driving five loads 73 um away, and ``net15715``, a ``BUFx10`` driving two
loads 138 um away). A ``repair_design`` on the final database and its
extraction found none of them, since it times an unchanged net on wire
loads (EST-0027). Run pass11 takes them on (Run pass11, section 1).

2. Clock Tree
=============

In run pass9 the routed west half of the tree took 114 ps at FF against
74 ps for the east half, where the tree stage had planned both alike. The
routed arrivals were compared with the stage's estimate buffer by buffer.
Below the half buffers both halves gained alike over their estimates, and
the difference arose above them: the west half buffer's input arrived
118.2 ps at FF against 89.4 ps for the east one (estimate 57.7 and
57.0 ps), and 151.8 against 123.0 ps at SS (estimate 87.4 and 86.6 ps).
Its input slew was 248 ps at FF against 167 ps east. The cause was the
root's net. In pass9 it ran 132 um on M4, 20 um on M2 and 17 um on M3, and
its global route already held 131 um of M4. The root and the half buffers
stood on the taps' row, where the root's net and the halves' nets shared
the M6 gcells of the trunk, and the global router sent the root's west
branch round the logic below M5. The tree as a whole kept 97.3% of its run
on M5 to M7, which hid it.

Run tree1 moved the root and the half buffers one M6 strap pitch (5.4 um)
above the taps, on pass9's placement, and at global route the root's net
still ran 75% of its length on M2 to M4. Run tree2 added double spacing on
M5 to M7 for every trunk net (``create_ndr -spacing {M5:M7 *2}``), which the
global router serves ahead of the signal nets. The root's net then ran
237 um on M6 and 14 um on M5, with nothing below. Both changes are in the
tree script, and global route now records each trunk net's share outside
M5 to M7 and fails over 5%. In run pass10 every trunk net kept 0.0% of its
run outside M5 to M7 (``groute_clock_layers.txt``), and the whole tree 1.1%.

The routed arrivals at the half buffers' inputs are given in the following
table, in ps, from route.odb and its extraction.

===================  ==========  ==========  ==========  ==========
Pin                  pass9 SS    pass10 SS   pass9 FF    pass10 FF
===================  ==========  ==========  ==========  ==========
clk_trunk_half_0/A   151.8       88.2        118.2       55.1
clk_trunk_half_1/A   123.0       86.5        89.4        53.4
===================  ==========  ==========  ==========  ==========

The tree stage planned a largest sink arrival of 336.0 ps and a spread of
38.6 ps at SS over the register branches (``cts_branches.txt``). The routed tree gave a largest arrival of 296.0 ps at SS and a skew of
45.4 ps with the SRAM clock pins (``clock_report.txt``), against 370.1 and
77.3 ps in run pass9.

3. Port Hold
============

The flow's constraints and the sign-off's give the same figure on pass9's
final database. With the sign-off's FF parasitics, both ``flow.sdc`` and
``func.sdc`` read -8.8 ps at ``est_data[102]``, whose capture clock reaches
the ingest at 265.8 ps against the mean arrival of 218.2 ps that the port
budgets refer to. The flow did not miss these paths by its constraints but
by its order. Its last fast-corner repair judged the ECO's placement on the
parasitics of the route before it, and the ECO then routed every net again,
so the final routing was never timed by the flow. Each ECO round now
extracts its own routes and times them at SS and at FF in sessions of their
own, and the second round repairs what the first round's routes leave. The
ingest's late clock was the west half of the tree (section 2). In run pass10 the port table has no miss, and the
sign-off finds no hold miss at FF (+2.5 ps).

4. ECO Route
============

The kit's LEF gives every cell the same size and pin shapes in its three
threshold flavours (212 cells in each of the L, R and SL libraries, compared
shape by shape), so a threshold swap keeps every route valid. The ECO now
destroys the wires of the nets whose pins changed, of every net of a cell
that was added, resized or moved by legalization, and of the signal nets of
the cells that abut such a cell within 0.5 um. Every other net keeps its
route.

DRT-1231 was followed on an ECO of pass9's routed database (run eco1, 143
cells new or moved, 291 nets changed, 793 nets routed again). The router's
pin access ran only for the pins of the nets without wires (3,944 pins).
When a later iteration ripped up an old net near a new cell, such as a scan
enable leaf net, that net's pins had no access point and the router
stopped. The first such pin in run eco1 was
``u_combiner.diagonal_shift[2][3]/SE``, in a neighbourhood that the ECO had
not changed. The round therefore reads the pin from the router's messages,
destroys the wires of that cell's nets and routes again, up to three times,
before it routes every signal net again as run pass9 did. In run pass10
neither round needed a retry (``eco_route_mode.txt``):

.. code-block:: text

   ECO round 1: 72 cells new or moved, 160 nets changed, 398 nets routed again, 0 retries after DRT-1231, other nets kept their routes
   ECO round 2: 4 cells new or moved, 8 nets changed, 18 nets routed again, 0 retries after DRT-1231, other nets kept their routes

The opens of run pass9e were not reproduced on its database. Its second
round destroyed the wires only of nets whose pins changed, so a cell that
legalization moved kept wires ending at its old pin positions. That fits
the opens on M1 pin access that LVS found, and the new round destroys the
nets of moved cells and checks that no net with two pins or more is left
without wires.

The first round of pass10 met +5.3 ps before its route and -57.2 ps once
routed and extracted, on ``u_sequencer.op[25]`` to ``issue_index[6]``,
whose nets have the same extracted capacitance in ``route.spef`` and
``eco.spef`` (within 1%). The round timed its changes on the extraction of
the routes before it, with no estimate loaded (EST-0027, wire loads), and
its repair swapped pins on 12 cells. On ``_108334_`` the swap moved the
116 um net ``net22947`` from pin B to pin A. The extracted network of that
net, read before the swap, ends at pin B, and the likely cause of the gap is
that the round timed pin A without the wire. A
trial with the placement estimate under the extraction re-estimated every
net that the repair touched (``net22947`` at 23.2 fF against 30.9 fF
extracted), so it was not kept. The second round takes threshold swaps
only, with the pin swaps off, and a swapped cell keeps its extracted nets.
It met +5.1 ps before its route and +4.9 ps extracted. The first round's
margin record therefore fails (``eco_margin.txt``), and the second round's
passes. Pin swaps are still allowed in the first round, which is open.

5. Slew
=======

Every pin over 320 ps in run pass9 was traced to its net on the final
database. The causes are given in the following table. The other pins over
the limit sat on the same nets.

================================  ============  ======================================
Pin or net                        Slew, ps      Cause
================================  ============  ======================================
``u_pursuit.partial_carry[29]``   617 (SS)      one tie-low cell drove six pins over 298 um
``BUFx16f`` repair buffers        377 to 421    five loads each, 112 to 120 um away
``place16150`` (``BUFx3``)        366           one load 92 um away on a small driver
``place12070`` (``BUFx8``)        425           fanout 17 over 110 um
``net21903``                      313 (FF)      fanout 49 over 70 um
================================  ============  ======================================

The tie cells are now placed one beside each load before the port buffers
(``repair_tie_fanout``). The long buffered nets were not repaired after the
last route, since pass9's ECO repaired on the parasitics of the route
before its own. In run pass10 the tie net is gone and the worst pin is at
346 ps at SS. The remaining pins are given in section 1.

6. Placed Timing
================

Pass9's placement had -30.8 ps in the combiner, from ``iterate_cycle``'s
decode of the row selects that feed every operand register. The combiner
now registers its row selects from the schedule's next values, in five kept
copies a lane, and stores the conjugate beside each covariance entry, so
that the operand registers start at flip-flops. Synthesis gives 83,427
cells (83,235 before, +0.2%). The bench, coverage, mutants and the two
proofs were run again on it. Run pass10's placement is the placement check
of this RTL, and no placement was run before it. Its worst endpoints are in
the pursuit, -217.8 ps over 462 endpoints, from ``u_pursuit.history[0]`` to
the gain queue ``g_queue[5]``. The history registers were placed between
x = 87 and 268 um and the queue between 392 and 431 um, and the path
crosses about 300 um through eight placement buffers. The placement is
shown in ``placed.png``, with the pursuit's flip-flops in brown
(``placed_legend.txt``). Repair after the tree
took it to -36.5 ps, and the worst endpoint moved to the combiner's
``scaled_q``. The history feeds both the lane controls in the west and the
gain queue in the east, and its place is not fixed by the floorplan. This
is open.

7. Estimate at Global Route
===========================

The estimate was refitted on pass9's extraction (Flow Findings of Run
pass8, section 7). In run pass10 it read -51.4 ps at global route against
-54.6 ps routed and extracted, where pass9's read -129.8 against -87.0 ps.
Hold at SS read 20.0 against 19.9 ps, and at FF 0.2 against -2.3 ps.

8. Bench Time
=============

The ten runs take 17 to 21 s of processor time on an unloaded machine in
``signoff run --only bench -j 2``, and 37 s in the CI run beside this run
(run ci10). The 38 s measured before was taken on a loaded machine. The time
follows the cycles in which the lanes are clocked, and two parts of the
stimulus that were sent twice are now sent once, which saves 5.5% of the
cycles (Catboat-PMI Verification, section 5.2). The bench and coverage now
run in CI before the flow starts, and the 30 s aim is not met on a loaded
machine.

9. CI Time
==========

CI took about 27 minutes on commit 2c063e2, with its steps in a row. The
flow to global placement now runs beside the mutants and the lane benches,
after the bench and coverage. Run ci11 (commit 92dea0d, a clean clone with
an empty HOME) passed in 26 min 44 s, beside this run's detailed route at
12 threads, and its flow step took 25 min 39 s of it. Run ci12 (commit
f3597a0) passed in 34 min 48 s beside the release sign-off. CI was not
timed on an unloaded machine.

10. Not Checked
===============

Runs tree1, tree2 and eco1 were experiments on copies of pass9's databases
and are not kept. The ECO's pin-swap trouble of section 4 was found after
the run, so the run's first round keeps the pin swaps.
