.. ==========================================================================
.. record.rst   Run pass12, the clean release run of release 1.0
.. ==========================================================================

==============================================
Run pass12: Clean Release Run, Release 1.0
==============================================

Run pass12 is the release run. It is ``make signoff THREADS=12
BACKEND_THREADS=12`` from a clean clone of commit acaf014 with an empty
build folder, started at 23:34 on 2026-12-25. The make target built every
stage, ran the project's checks and the sign-off with ``--record`` beside
them, and wrote the integration tables. It took 2 h 17 min to the final
database and the views, and 2 h 59 min in all (``stage_times.txt``). The
sign-off with the release bars (``--release``) was then run by hand on the
same build folder, from a clone of the same commit that held the record and
the timing models that the first run had written, since the command takes
the record and the release in runs of their own. That run took
33 min.

Commit acaf014 differs from run pass11's in two ways: the ECO rounds'
slew step reads the extraction before ``repair_design`` (section 1), and
``signoff/pending`` is gone, since its one row had nothing left under it.
The stages through detailed route are those of run pass10 (commit
8acbb1c): at the same thread count the synthesized netlist, the tree's and
the route's slack reports and the route's extraction came out the same,
byte for byte, apart from the date line of the SPEF.

1. ECO Rounds
=============

In run pass11 the slew step of each ECO round came after
``repair_design``. The second round's ``repair_design`` had rebuffered the
one net over the limit, from ``place15056`` to ``clone23801`` and
``place15055``, with a ``BUFx2`` placed without the net's wire in view
(205 um of wire, 440 ps at SS before the round), so that the slew step
found no pin, and 370 ps remained after the route. The step now reads the
extraction first, and ``repair_design`` then sees the new nets without
wire and leaves them. The change was tried first on a copy of run pass11's
build folder (run slewtest2, 38 min for both rounds at 12 threads), whose
rounds gave the same figures as this run's. Each round's worst slack in
ps, before its route and extracted:

============  ==============  ==============  ========  ========
Round         pass11, before  pass11, routed  pass12,   pass12,
                                              before    routed
============  ==============  ==============  ========  ========
1, setup SS   5.3             -17.5           5.3       -15.0
1, hold FF    5.0             2.5             5.0       2.5
2, setup SS   5.1             4.9             5.6       5.9
2, hold FF    5.1             2.5             5.1       2.5
============  ==============  ==============  ========  ========

Lines from the rounds:

.. code-block:: text

   ECO round 1: 13 buffers for slew on extracted wires
   ECO round 1: 78 cells new or moved, 158 nets changed, 412 nets routed again, 0 retries after DRT-1231, other nets kept their routes
   ECO round 2: 1 buffers for slew on extracted wires
   ECO round 2: 3 cells new or moved, 6 nets changed, 16 nets routed again, 0 retries after DRT-1231, other nets kept their routes

The first round's step found 79 pins over the limit on 13 nets of the
route's extraction, up to 566.9 ps at SS. After that round's route one pin
remained over, from its own gate clone (``eco_routed_slew_SS.txt``):

.. code-block:: text

   clone23804/A     320.0  324.7   -4.7 (VIOLATED)

The second round buffered that net, and after its route no pin is over the
limit at SS or at FF. Both rounds keep their margin records (PASS).

2. Sign-off
===========

The recorded sign-off gives SIGNOFF PASS. Lines from its report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 895 s
   PASS  slack        36 of 36 items passed, 907 s
   PASS  drc          3 of 3 items passed, 1217 s
         note: the deck ran on 96 of the die's 480 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1230 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_report_cycles=44315 bench_lanes=3 synth_cells=83409 die_area_um2=46394 core_area_um2=45158 cell_area_um2=14429 wire_length_um=9.39e+05 power_mw=122.69 period_ns=1.0172 setup_slack_ns=0.005914 hold_slack_ns=0.002498 timed_endpoints=74898 exceptions=2 excepted_endpoints=0 report_cycles_over_budget=-6351.7
   SIGNOFF PASS catboat_pmi: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clean clone stood outside the project's working area, where the locked
limits are not found, so the recorded run gave the lock check as not
applicable and compared no lock. The release
sign-off ran from a clone beside the locked limits and compared them
(below).

The release sign-off gives SIGNOFF PASS. Lines from its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 800 s
   PASS  slack        36 of 36 items passed, 810 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS catboat_pmi: 30 passed; not applicable: frozen, antenna, levels, faults

The project's scripts on the same layout are given in the following table.

==================  ======  ==============================================
Script              Result  Figure
==================  ======  ==============================================
clock_report.py     pass    clk insertion 295.8 ps at SS (limit 350), skew
                            45.2 ps; rpt_clk 269.9 and 18.7 ps
slvt_share.py       pass    1.69% of 90,141 cells
hold_buffers.py     pass    2.30% of cell area, 3,253 buffers
scan_shift_sim.py   pass    every bit of 16 chains
reset_sim.py        pass    no unknown output after reset
feed_points.py      pass    40 VDD and 36 VSS points match the grid
port_table.py       pass    no miss
flow records        pass    both ECO rounds kept their margins
==================  ======  ==============================================

3. Not Checked
==============

The DRC deck ran on 96 of the die's 480 windows, drawn by the sign-off
command. After the release, three more draws were run on the same build
(``signoff run ... --only drc --seed N`` for seeds 2, 3 and 4, 18 min each
at four threads, side by side): each passed, with no judged marker in its 96
windows. The draws may overlap, and which windows they hold was not
worked out, so how many of the 480 windows have been run is not known; the
rest were not run. Two of the 55,370 compare points
of the RTL comparison rest on random cycles. For its first 22 minutes (synthesis to
global placement), the trial's fill and GDS stage and a sign-off of its
electrical and slack checks at three threads ran beside the run. The tree
and global-route stages, which came after that, took 16.1 and 20.9 min
against 11.7 and 17.1 in run pass10, for a cause that was not found; no
result changed. The release sign-off ran beside run ci13,
CI on a clean clone of commit acaf014.
