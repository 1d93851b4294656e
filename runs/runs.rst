.. ==========================================================================
.. runs.rst   Table of implementation runs
.. ==========================================================================

=====================
Catboat-PMI Run Table
=====================

Every run that decided something is listed in the following table. Timing
is the functional mode at the SS corner with 5% derate and 30 ps of setup
uncertainty, ideal clocks before the tree, and placement parasitics. Area is
the standard-cell area at synthesis (the macros add 11,938 um2).

=========  ========  ==========  =========  ==========  =====  ========  =====  ==========
Run        Commit    Stage       WNS (ps)   TNS (ps)    Hold   Overflow  DRC    Cells, um2
=========  ========  ==========  =========  ==========  =====  ========  =====  ==========
place1     f577366+  placement   -436       -294,618    .      .         .      69,268 cells, 9,798
place2     2badcb0   placement   -133       -10,347     .      .         .      71,604 cells, 9,835
place4     c89ff9d   placement   -70        -2,768      .      .         .      74,320 cells, 10,530
route5     69d94d9   sign-off    -13        -27         0.3    0         1,075  74,704 cells, 10,582
pass6      3e55fd6   global rt.  3.4        0           -47    0         .      74,922 cells, 10,576
pass7      07aba67   routed      -35        -745        -28    0         0      74,922 cells, 10,576
pass8      96b2ae0   sign-off    6.7        0           4.6    0         0      74,922 cells, 10,576
syn-lanes  860b9b5   synthesis   .          .           .      .         .      83,235 cells, 11,995
pass9a     10afdbc   global rt.  .          .           .      .         .      83,235 cells, 11,995
pass9      b78e348   sign-off    -9.1       -12         -8.8   0         0      83,235 cells, 11,995
pass10     8acbb1c   sign-off    4.9        0           2.5    0         0      83,427 cells, 12,029
pass11     172a758   sign-off    4.9        0           2.5    0         0      83,427 cells, 12,029
pass12     acaf014   sign-off    5.9        0           2.5    0         0      83,427 cells, 12,029
area1      b49df40   synthesis   .          .           .      .         .      83,427 cells, 12,029
integ3     ef3948c+  placement   -251.2     -43,864     .      .         .      70,073 cells, 10,460
hc3        ef3948c+  placement   -196.8     -31,454     .      .         .      69,576 cells, 10,431
integ4     ef3948c+  placement   -150.4     -12,959     .      .         .      70,073 cells, 10,459
pass13     c7c6750   sign-off    6.2        0           0.8    0         0      70,553 cells, 10,506
out1       0aa780c   placement   -105.1     -642        .      .         .      70,553 cells, 10,506
out2       2010986   global rt.  -21.9      -50         1.5    0         .      70,377 cells, 10,505
pass14     0ffda20   global rt.  .          .           .      113       .      70,377 cells, 10,505
pass15     7209023   sign-off    5.5        0           5.1    0         0      70,377 cells, 10,505
pass16     791ff98   sign-off    5.5        0           5.1    0         0      70,377 cells, 10,505
sp1        aea113b   global rt.  -49.2      -182        .      0         .      70,377 cells, 10,505
pass17     a9c49b6   sign-off    5.6        0           5.0    0         0      70,377 cells, 10,505
gr1        255897a+  global rt.  -399.2     -15,219     .      0         .      70,377 cells, 10,505
pass18     d6cc335   sign-off    4.9        0           5.0    0         0      70,377 cells, 10,505
seq1       c28252c+  sign-off    4.9        0           5.05   0         0      70,377 cells, 10,505
pass19     8d9ec7a   routed      .          .           .      0         .      70,377 cells, 10,505
pass20     68346e6   sign-off    4.9        0           5.05   0         0      70,377 cells, 10,505
dev35      932653b+  routed      -38.5      -913        16.5   0         .      70,459 cells, .
pass21     d19dd59   sign-off    5.9        0           5.18   0         0      70,542 cells, 10,513
pass22     721129e   sign-off    5.9        0           5.18   0         0      70,542 cells, 10,513
=========  ========  ==========  =========  ==========  =====  ========  =====  ==========

Runs out1, out2, pass14 and pass15 lay out release 1.2 in the outline of
462.35 x 94.23 um; the runs before them used 477.31 x 97.20 um. Run out1
placed release 1.1's RTL at -105.1 ps from the sequencer's group select,
and run out2 placed the carried group at -49.3 ps (TNS -181.5 ps) and
routed it globally without overflow. Run pass14, a release run with M8 at
10.2 um, stopped at global route with 113 overflows. Run pass15 is the
release run of release 1.2, one ``make signoff`` from a clean checkout of
commit 7209023 with an empty build folder at 12 threads. Run ecofix tried
the new ECO round on a copy of run pass13's routed database (Run pass15,
section 2). CI run ci16 failed on the floorplan rule's rounding and ci17
passed in 8 min 10 s, and ci18 on commit 7326d0d in 11 min 48 s beside the release bars run.

Run pass16 is the release run of release 1.3, one ``make signoff`` from a
clean checkout of commit 791ff98 with an empty build folder at 12 threads.
That commit changes the RTL in its assertions only, and its netlist, global
route, DEF and GDS equal run pass15's (Run pass16). CI run ci19 on commit
36bd6e9 passed in 9 min 59 s beside it, and ci20 on commit 76d7533, the
README of release 1.3, in 7 min 55 s on an unloaded machine. A first try of
ci20 stopped when the disk filled with DRC clips, which were then removed.

Runs sp1, grid1 and pass17 lay out release 1.4. Run sp1 placed the spare
islands on run pass16's global placement at commit aea113b and reached the
first global route of its tree, without overflow, before it was stopped for
the release run. Its figures are those of placement. Run grid1 rebuilt the
power grid with 2.0 um M8 and M9 straps on a copy of run pass16's final
database for the drop estimates of Run pass17, section 4, and ran the DRC
deck on its GDS at the default seed (no judged marker). Run pass17 is the
release run of release 1.4, one ``make signoff`` from a clean checkout of
commit a9c49b6 with an empty build folder at 12 threads. CI run ci21 on
commit a9c49b6 passed in 8 min 29 s beside it, and ci22 on commit 4e193e9,
with the run's views and tables, in 8 min 52 s beside seven DRC draws, and
ci23 on commit 4f9cc9e, the README of release 1.4, in 8 min 30 s.

Trials gr1 to gr8 and run pass18 lay out release 1.5. The trials ran on
run pass17's databases (Run pass18, sections 1 and 2, and
``runs/pass18/groute_trials.txt``): gr1 repeated the first global route of
its tree database alone, with the figures of that route before any repair
in the table; gr2 and gr3 gave every tree net a single- or double-spacing
rule, gr4 and gr5 widened the clock layers to M4 to M7 and M5 to M8, gr6
ran the stage code of commit d6cc335 on run pass17's global route
database, and gr7 and gr8 tried to route the tree first in one session
(the tool crashed, and the incremental route left the guides as they
were). All eight ran on commit 255897a with the tree length check and,
for gr6, the stage code of commit d6cc335 in the working tree before that
commit, using the probes in ``runs/pass18/probes``. Run pass18 is the release run of release 1.5, one ``make
signoff`` from a clean checkout of commit d6cc335 with an empty build
folder at 12 threads. CI run ci24 on commit d6cc335 passed in 10 min 6 s
beside it.

Runs seq1, pass19 and pass20 lay out release 1.6, the report sequence
change in metal on release 1.5's layout. A trial made the change on run
pass18's final database at 8 threads and stopped after writing its
database, for want of an output path in its own launch script. Run seq1
made the change again with ``make signoff-seq`` at 12 threads on a copy of
run pass18's build folder, with the files of commit c28252c in the working
tree, to the same DEF as the trial, and signed it off without
``--record``: 30 checks passed, and the frozen check failed on exceptions
that matched no change (Run pass20, section 7). Run pass19, a release run
of commit 8d9ec7a with that frozen table, was stopped in its route stage.
Run pass20 is the release run of release 1.6, one ``make signoff`` from a
clean checkout of commit 68346e6 with an empty build folder at 12 threads;
its release 1.5 part gives run pass18's ``synth.v`` and GDS, and its change
run seq1's DEF. The figures of seq1 and pass20 are the change's sign-off's,
and the area is release 1.5's synthesis, which the change keeps. CI run
ci27 on commit 68346e6 passed in 9 min 20 s beside run pass20, and ci28 on
commit 0771f42, with the run's tables and records, in 12 min 40 s beside
the release bars run.

Runs dev35 and pass21 lay out release 1.7, with the report sequence number
in the RTL and the SRAM clock gates. Run dev35 is a development build to
the detailed route at 8 threads, from a clone of commit 932653b with the
gates and the tree script's first and second handling of them on top; its
cell count is the synthesis tool's own, with the pursuit's register copy
merged away (Run dev35). It decided the gates' place at the chains' ends
and the second repair round at global route. Run pass21 is the release run
of release 1.7, one ``make signoff`` from a clean clone of commit d19dd59
with an empty build folder at 12 threads, in 2 h 14 min (Run pass21). CI
run ci35 on commit 5f14b9e passed in 8 min 47 s beside it, and ci36 on
commit dd79914, the README of release 1.7, in 9 min 38 s beside six DRC
draws.

Run pass22 is one ``make signoff`` with no arguments, so at the default
12 threads and with no run name, from a clean clone of commit 721129e with
an empty build folder, on a slower machine than run pass21's, in 3 h 44
min (``runs/pass22/stage_times.txt``). Commit 721129e differs from d19dd59
in documents, run records and the make files' defaults, not in what the
stages read. Its sign-off gives SIGNOFF PASS with 30 checks passing
(``runs/pass22/signoff_tail.txt``), and every own script passes. Its
recorded figures, LEF abstract, timing models and clock report equal run
pass21's, and its integration tables differ from them only in being
labelled the run at commit 721129e, so they are not committed. CI run
ci47 on commit 721129e passed 6 of 6 in about 12 min beside its first
stages.

A dot marks a figure that the stage does not give. Run place1 was
synthesized from the working tree before the RTL was first committed. From
route5 on, the figures are those of the last stage reached. For a run that
reached sign-off they are the sign-off's own setup and hold slack over both
modes and every corner, and the markers of the DRC deck in the rules that it
judges. Route5's routed layout carries one overlap that was legalized by
hand after its ECO, so its sign-off run found three nets open. Pass6 was
stopped in detailed routing to free memory for pass7, which has the same
placement. Pass7 was stopped in its ECO, after the first detailed route had
stopped at DRT-1231, to give its cores to pass8. Hold in the flow's
two-corner session is not a sign-off figure (Run route5, section 4). Each
run that decided something has a short record in its folder.

Run pass10 is one ``make signoff`` from a clean checkout with an empty build
folder at 12 threads. It met setup and hold, and its sign-off failed on the
slew check and on run pass9's pending rows, which it no longer needed. Run
pass11, the release run, rebuilt the ECO rounds and every later stage on a
copy of pass10's folder after a change of the ECO script, and reused the
earlier stages by their content stamps. Run pass12, the release run of release
1.0, is one ``make signoff`` from a clean checkout of commit acaf014 with an
empty build folder at 12 threads; its stages through detailed route came
out the same as pass10's, and its sign-off passed. Run slewtest2 tried
pass12's ECO script on a copy of pass11's folder (Run pass12, section 1). Runs tree1 and tree2 tried the
clock trunk's row and its non-default rule at global route on copies of
pass9's placement, and run eco1 the incremental ECO route on pass9's routed
database (Run pass10, sections 2 and 4). Runs ci10, ci11 and ci12 are CI on clean
clones of commits 8acbb1c, 92dea0d and f3597a0 with an empty HOME. Ci10
failed on the floorplan rule's utilization bound (53.1% against 53%), which
commit d462393 widened to 53.5% for changes after the freeze. Ci11 passed in
26 min 44 s beside a detailed route, and ci12 in 34 min 48 s beside the
release sign-off. Runs ci13 and ci14 are CI on clean clones with an empty HOME
too. Ci13, on commit acaf014, passed in 36 min 48 s beside
the release sign-off of run pass12, and ci14, on commit cbfc317, in
31 min 4 s with nothing else running on the machine. Run ci15, on commit
1ba1896, passed in 11 min 3 s beside the global and detailed route of run
pass13, after CI was changed to place without the timing-driven mode and
the floorplan rule script to look each net's driver up once. Its steps took
2 s (vectors), 60 s (lock, design, bench and coverage, with 29.2 s of
simulation in the bench), 304 s (mutants) and 151 s (lanes) ahead of and
beside the flow, whose 600 s were 194 s of synthesis, 124 s of power grid,
104 s of global placement and 165 s of checks.

Run area1 counted cells, area and flip-flops by unit and register at three
lanes against the four-lane RTL before the area recovery. Runs integ3, hc3
and integ4 placed the integrated RTL of the recovery (commit ef3948c with
the synthesis script of its working tree): integ3 with ABC's sizing
without buffers, hc3 the same with Han-Carlson adders, and integ4 with
ABC's buffers removed after mapping, which is the script that was kept.
Integ4's worst paths led to two changes being taken back (Run area1,
section 3). Run pass13, the release run of release 1.1, is one ``make
signoff`` from a clean checkout of commit c7c6750 with an empty build
folder at 12 threads. Its placement was the check before the later
stages, which it passed at -41.4 ps (TNS -270 ps) against about -51, and
its recorded sign-off is SIGNOFF OPEN, with the two area goals open.
Run pass9e (commit 7281a5e) continued pass9 with a second ECO and threshold
swaps; its LVS failed and the stages were removed (Run pass9, section 4).
Run syn-lanes sized the lane-general RTL at three, four and five lanes and
chose three. Run pass9a stopped in global route at ``GRT-0229`` (Flow
Findings of Run pass8, section 5). Run pass9 is one ``make signoff`` from a
clean checkout with an empty build folder at 12 threads.

The worst slack of every stage of run pass11 is given in the following table
(``scripts/stage_margins.py``), in ps. Placement times an ideal clock at SS
only, an ECO round's first row is its own figure before its route, and the
final one comes from the views' constraints on the final database. The
stages through detailed route are those of run pass10.

=============  ========  =======  =======
Stage          Setup SS  Hold SS  Hold FF
=============  ========  =======  =======
placement      -217.8    20.8     .
cts            -36.5     10.0     10.0
groute         -51.4     20.0     0.2
route          -54.6     19.9     -2.3
eco            5.3       20.5     5.0
eco routed     -17.5     20.5     2.5
eco2           5.1       20.5     5.1
eco2 routed    4.9       20.5     2.5
final          4.9       20.5     2.5
=============  ========  =======  =======
