.. ==========================================================================
.. record.rst   Run pass9, make signoff from a clean checkout
.. ==========================================================================

===================================================
Run pass9: Three Lanes from a Clean Checkout
===================================================

Run pass9 is the first full pass of the three-lane design and the run that
counts for it: one ``make signoff THREADS=12 BACKEND_THREADS=12`` in a fresh
clone of commit b78e348 with an empty build folder. It took 3 h 3 min, beside a second build of the same database that shared
the cores (run pass9e below). Its
stage times are in ``stage_times.txt``. Run pass9a, at commit 10afdbc,
stopped in global route at ``GRT-0229`` (Flow Findings of Run pass8,
section 5), and its fix is the only difference between the two.

1. Margin by Stage
==================

The worst slack of each stage (``scripts/stage_margins.py``) is given in
the following table, in ps. Placement times an ideal clock.

===========  ========  =======  =======
Stage        Setup SS  Hold SS  Hold FF
===========  ========  =======  =======
placement    -85.2     18.1     .
cts          -27.6     9.9      9.9
groute       -129.8    6.1      -23.9
route        -87.0     8.2      -16.7
eco          5.1       23.3     1.0
final        -9.3      15.5     -6.5
===========  ========  =======  =======

The ECO's figures are those before its route, and the final ones are the
views' constraints on the final database. Placement's worst endpoints were
four in the lanes and the configuration copies of the quantizer
(``placed_slack_by_unit.txt``). The fitted estimate of global route now reads
43 ps below the routed figure (-129.8 against -87.0 ps), where pass8's
estimate read 45 ps above it, so the correction overshoots at this size. The
clock tree kept 97.3% of its run on M5 to M7 (``groute_clock_layers.txt``).

2. Repair
=========

Hold repair after the tree added 2,939 buffers at FF and 156 at SS. Global
route added 688 buffers for slew and 58 for setup, and resized 203 cells
(195 threshold swaps). The ECO added 109 hold buffers and 31 slew buffers and
resized 43 cells, and kept its margin (``eco_margin.txt``: PASS). It then
routes every signal net again, and that route cost 14 ps of setup and 7.5
ps of FF hold and left long nets over the slew limit.

3. Sign-off
===========

The sign-off gives SIGNOFF FAIL: 27 checks pass and slack and electrical
fail. Every miss stands in ``signoff/pending``. Lines from its report:

.. code-block:: text

   setup/func/SS  -0.009126 ns, u_combiner.iterate_cycle[0] to u_combiner.combiner_op[57]; 4 of 37081 endpoints miss
   hold/func/FF   -0.008847 ns, est_data[102] to u_ingest.beat_data[102]; 3 of 37081 endpoints miss
   slew/func/SS   28 pins over; worst u_pursuit.partial_carry[29] 0.6173 ns (at most 0.32)
   drop/VDD       2.0654 % (at most 3); drop/VSS 1.9353 %
   lvs            0 shorts, 0 of 90893 nets open; routing 0 violations
   goals          report_cycles_over_budget -6351.7; die_area_um2 46394 (at most 47305)

The project's scripts on the same layout are given in the following table.

==================  ======  ==============================================
Script              Result  Figure
==================  ======  ==============================================
clock_report.py     fail    clk insertion 370.1 ps at SS (limit 350), skew
                            77.3 ps; rpt_clk 311.6 and 11.3 ps
slvt_share.py       pass    1.63% of 89,651 cells
hold_buffers.py     pass    2.28% of cell area, 3,204 buffers
scan_shift_sim.py   pass    every bit of 16 chains
reset_sim.py        pass    no unknown control output after reset
feed_points.py      pass    40 VDD and 36 VSS points match the grid
port_table.py       fail    FF hold misses at est_data[102] and scan_in
                            [3], [5], [6], by 1.9 to 13.1 ps
==================  ======  ==============================================

The input-port hold misses come from the clock. The port budgets refer to
the mean arrival (218 ps at FF), and the ingest at the west end is clocked
48 ps later, because the trunk's west half takes 114 ps against 74 ps for
the east half at FF. The same imbalance makes the clk insertion 370.1 ps at
SS.

4. Run pass9e
=============

Run pass9e continued a copy of pass9's folder at commit 7281a5e, which added
a second ECO round on the first ECO's extracted routes and threshold swaps
for setup on the routed database. The content stamps reused every stage
through the first ECO. It met setup (+5.3 ps) and took the clk insertion to
368.5 ps, but FF hold stayed at -7.0 ps and the slew misses remained, and
LVS found 27 opens and a short on M1 pin access (for example ``net15223``,
``place15221/A`` does not reach ``_093241_/A``). The cause of the opens was
not analysed, and the two stages were taken out again (commit dfba961).

4. Not Checked
==============

The release run (``signoff run --release``) was not started, since its
bars fail on the pending rows. The DRC deck ran again on the final database
with ``--seed 2`` and ``--seed 3``, each with its own output folder, on 96
other windows each. Both passed, with no judged marker (101,835 and 100,374
markers in the 15 and 14 rules that stock blocks break too). The mutants'
draws with ``--seed 2`` and ``--seed 3`` ran on the RTL, with 26 of 30 caught
in each (Catboat-PMI Verification, section 6). A ``make handoff-tables`` run
on pass9's folder after the sign-off, without ``THREADS=12``, rebuilt its
floorplan to tree stages at 8 threads before it was stopped, so the folder's
early databases are no longer those of the run. The final database, views,
reports and the sign-off output were not touched.
