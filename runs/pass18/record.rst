.. ==========================================================================
.. record.rst   Run pass18, the clean release run of release 1.5
.. ==========================================================================

==============================================
Run pass18: Clean Release Run, Release 1.5
==============================================

Run pass18 is the release run of release 1.5. It is ``make signoff
RUN=pass18 THREADS=12 BACKEND_THREADS=12`` from a clean clone of commit
d6cc335 with an empty build folder, started at 08:03 on 2026-12-27, in a
clone beside the locked limits. It took 2 h 01 min to the final database, 2
h 11 min to the views and 2 h 42 min in all (``stage_times.txt``). The
recorded sign-off gives **SIGNOFF PASS**: 29 checks pass, and frozen,
antenna, levels, faults and record have nothing to judge. Every one of the
project's own scripts passes, the clock report among them (``clk`` skew
48.0 ps at SS, 39.1 at TT and 35.4 at FF), so the make target exits without
error. The sign-off with the release bars (``--release``) was then run by
hand on the same build folder and clone (section 6).

The RTL, the outline, the spare islands, the 2.0 um M8 and M9 grid and the
ECO's slew step are release 1.4's, and the synthesized netlist is byte for
byte run pass16's and run pass17's (MD5 2b799249eedb88757ca47b11b48a9cfc).
The flow is the same up to the clock tree, whose database equals run
pass17's byte for byte. The one change lies in the global route stage
(section 2).

1. Cause of the Detour
======================

In run pass17 the net ``clk_mid_53_out``, from a mid buffer at (246.6,
50.1) um to four leaf buffers between x = 234.0 and 261.7 um and
y = 44.7 and 54.4 um (a span of 37.6 um), had 131.1 um of guides: from the
mid buffer 41.6 um north on M5 to y = 90.6 um, then east and south in a
staircase of short M6 steps and long M5 runs, up to y = 93.5 um in the
margin above the core, and down at x = 260 um to the leaf buffer
``clk_leaf_167`` at (261.7, 44.7) um. The detailed route followed the
guides (129.9 um routed).

The tree's nets above the leaf drivers may use M5 to M7 only
(``set_routing_layers -clock``), so M6 is their one horizontal layer. Only
the 13 trunk nets carry a rule (double spacing on M5 to M7); the mid, pad
and SRAM chain nets have the default rule. The global route's capacity and
usage of every gcell were read from the databases of runs pass16 and
pass17 (``probes/gcell_dump.tcl`` and ``probes/gcell_use.py``,
``gcell_use.txt``):

==============================  ===================  ===================
Box (um)                        pass16 M4 / M5 / M6  pass17 M4 / M5 / M6
==============================  ===================  ===================
Pins of clk_mid_53_out,         94.3 / 79.6 / 93.9%  94.9 / 77.8 / 93.6%
x 233.7-262.2, y 44.5-54.7
Detour column,                  92.9 / 66.4 / 93.8%  93.0 / 68.4 / 93.0%
x 249-262, y 54.7-93.2
Middle of the band,             93.4 / 72.2 / 93.2%  93.5 / 70.8 / 92.9%
x 217-262, y 42-93.2
Whole band, y 42-93.2           65.7 / 46.2 / 58.2%  65.7 / 46.0 / 58.3%
==============================  ===================  ===================

In the middle of the logic band the signals fill both horizontal layers,
M4 and M6, to 93% and about half of the M6 gcells to their last track,
while M5 keeps room. Along the direct path
of ``clk_mid_53_out`` M6 had 0 to 2 free tracks a gcell, and so it had
where the detour ran: the router took M5 north, where there was room, and
stepped east on M6 wherever one track was free, as far as the margin's top
row (6 to 8 free tracks). The signal demand there is the same in both runs
to about a point, so the spares did not raise it.

The detour was made in the first global route, not in the incremental
route after the stage's repair. The first global route of run pass17's
tree database, repeated alone with the stage's layers, adjustments and
constraints (trial gr1, ``probes/first_groute.tcl``), gives the same
131.1 um, and neither the mid buffer nor its leaves moved in the repair's
placement. The same trial lists two more tree nets over the limit of
section 3, ``clk_mid_58_out`` (78.1 um for a span of 54.0) and
``clk_pad_155_out`` (63.2 um for 34.8), both in the same part of the band.

In this route the tree's default-rule nets had no precedence over the
signals. The trunk nets, which carry the double-spacing rule, crossed the
same band straight (0.56 to 1.04 times their span), but the default-rule
nets were routed in one run with the 82,011 others, and where their one
horizontal layer was full they went round. Trials on run pass17's tree
database (``groute_trials.txt``) show that no setting of the shared route
keeps every tree net within its limit:

=====  ===========================================  ===========  ==================================
Trial  Shared route                                 Run time     Tree nets over the limit
=====  ===========================================  ===========  ==================================
gr1    as in the flow                               14 min 34 s  3 (clk_mid_53_out 131.1 um)
gr2    every tree net with a single-spacing rule    14 min 27 s  1 (clk_pad_155_out 63.2 um)
gr3    every tree net with the double-spacing rule  37 min 44 s  2 new ones (clk_pad_238_out 53.0
                                                                 um for a span of 35.2 um)
gr4    clock layers M4 to M7                        12 min 18 s  5 (clk_mid_56_out 92.3 um)
gr5    clock layers M5 to M8                        24 s         none, but the router raised every
                                                                 net's top layer to M8, which it
                                                                 saw with no grid
=====  ===========================================  ===========  ==================================

Two ways to route the tree first in the same session failed. With every
other net marked special (trial gr7), the router took the 397 tree nets
alone in 2 s, but releasing the other nets into an incremental route (a pin
of each disconnected and connected again) crashed the tool. An incremental
route after disconnecting the 858 signal nets with M6 guides in the three
nets' pin boxes and reconnecting the three nets' drivers left every guide
as it was (trial gr8), as the incremental route of run pass17's record had
done.

Run pass16 had the same kind of detours: six tree nets over the limit at
global route, ``clk_mid_55_out`` worst with 162.4 um of guides for a span
of 50.0 um, and three after the detailed route, which took
``clk_mid_55_out`` down to 85.6 um. Its ``clk_mid_53_out`` was a different
cluster: a mid buffer at (258.5, 45.2) um with four leaf buffers east of
x = 247.6 um, 57.6 um of guides and 44.1 um routed. The 92 spare flip-flops
of run pass17 joined the clock tree, so the leaf clusters split
differently and the mid buffers and their leaves moved and were numbered
anew. The detours themselves come from the congestion of that part of the
band in both runs; in run pass17 the longest of them, 92 um more than its
span, lay on the branch of the latest registers.

2. Fix
======

The global route stage (``flow/route.tcl``) now checks every tree net's
guides after the repair's incremental route (section 3). A tree net over
its limit is routed again in a session of its own
(``flow/tree_route.tcl``) on a copy of the stage's database, in which every
other net is marked special, which the router passes over, so the tree's
nets find the clock layers with only the grid and the macros in them. The
guides of the nets over the limit are written to a file and replace the
shared route's in the stage's database. The detailed router fits them
beside the signals in the capacity that the layer adjustment keeps back on
M6 (15%). The router's own copy of the routes, which the stage's parasitic
estimate reads, keeps the shared route, so the stage's timing report does
not see the change. The check then runs again, and the stage fails, before
the detailed route, if any tree net is still over its limit.

On run pass17's global route database the same code, before its commit
(trial gr6), routed the three nets again: ``clk_mid_53_out`` 37.6 um,
``clk_pad_155_out`` 35.3 um and ``clk_mid_58_out`` 47.9 um, and the check
passed on all 399 tree nets. In run pass18 the shared route is run
pass17's, since the tree database is the same, and the stage routed the
same three nets again with the same lengths (``logs/groute_tree.log``). The
global route stage took 25 min 57 s, the shared route had no overflow on
any layer (M6 37.89% used, as in run pass17), and the detailed route ended
with no violation, as in run pass17.

3. Tree Length Check
====================

``flow/tree_length.tcl`` takes the tree's nets as the clock nets that drive
no register or SRAM clock pin, and measures each against the rectilinear
minimum spanning tree of its pins, with the limit 1.25 x (span + 0.57 um a
pin) derived in the Catboat-PMI Specification, section 6. On guides, a
guide counts its run beyond one gcell; on a routed database the length is
the detailed route's. The global route stage writes
``groute_tree_length_shared.txt`` (the shared route) and
``groute_tree_length.txt`` (after the second route), the route stage
``route_tree_length.txt`` and the finishing stage
``final_tree_length.txt``, and ``make signoff`` needs the PASS lines of the
global route's and the final database's reports. ``make tree-length`` runs
it on any database:

.. code-block:: text

   $ make tree-length TREE_DB=pass17/groute.odb
   tree length: FAIL 3 of 399 tree nets over their limit: clk_mid_53_out clk_mid_58_out clk_pad_155_out
   make: *** [flow/backend.mk:135: tree-length] Error 1

   $ make tree-length TREE_DB=pass17/final.odb TREE_SOURCE=routed
   tree length: FAIL 2 of 399 tree nets over their limit: clk_mid_53_out clk_pad_155_out
   make: *** [flow/backend.mk:135: tree-length] Error 1

In run pass18 the shared route's report fails with the three nets, the
report after the second route passes on all 399 tree nets, and so do the
routed lengths at route and on the final database, where
``clk_mid_53_out`` is 38.8 um, ``clk_pad_155_out`` 35.3 um and
``clk_mid_58_out`` 49.5 um (``groute_tree_length_shared.txt``,
``groute_tree_length.txt``, ``final_tree_length.txt``). The tree net
nearest its limit is ``clk_mid_13_out``: 48.5 um of guides and 48.8 um
routed against 49.0 um, for a span of 36.4 um, in runs pass17 and pass18
alike. It is a bend of 12 um round full gcells, worth about 3 ps by the
estimate of the specification, and it is left as it is. Its margin is
small: had the detailed router made it 0.2 um longer, the final record
would fail and ``make signoff`` with it, since the routed check has no
second route of its own.

4. Setup at Route
=================

At route, before the first ECO round, run pass18 reads -58.9 ps of setup
and -628.7 ps of TNS at SS, against -57.9 and -688.1 ps in run pass17 and
-20.6 and -85.6 ps in run pass16. Every endpoint below zero was listed with
the leaf driver and mid buffer of its launching and capturing registers
(``probes/route_paths.tcl``, ``route_violators.txt``). Runs pass17 and
pass18 have the same 23 endpoints, each within 0.1 to 9.4 ps of the other
run's figure (the detailed router's differences), and run pass16 has 14. None of them, in any of the three runs, is launched or
captured by a register under ``clk_mid_53`` or its leaf buffers, so the
detour did not make run pass17's route worse, and its fix does not bring
the route back.

The difference to run pass16 lies in two groups of data paths, which the
repairs after the tree and at global route left differently on run pass17's
placement with the spares, and which run pass18 inherits unchanged, since
its placement, tree and repairs are run pass17's:

- The pursuit's ``late[8]`` to 20 bits of ``wide_q``, -10 to -42 ps (run
  pass16: 6 bits, -2 to -16 ps). On the worst of them the buffer
  ``place13182``, which drives 66 loads, is RVT in runs pass17 and pass18
  and SLVT in run pass16 (134.0 against 88.5 ps), and the launching clock
  arrives 11.3 ps later (287.1 against 275.8 ps).
- A coefficient bank's read register to the sequencer's ``seq_op`` (-58.9
  ps, two endpoints), through two long-wire buffers of the global route's
  repair, and the sequencer's ``issue_high`` to ``seq_op[58]`` (-33.0 ps).

The global route stage's own estimate moves as much between runs. In runs
pass17 and pass18 its repair ended at +5.2 ps on the first route and read
-93.1 ps after the legalization of its buffers and the incremental route;
in run pass16 it ended at -93.1 ps and read -21.9 ps. The first ECO round
took run pass18 from -58.9 to -3.2 ps routed (run pass17: +4.2 ps) and the
second to +4.9 ps (section 5).

5. Figures against Runs pass16 and pass17
=========================================

The figures of the three runs are given in the following table. They are
the sign-off's, except the skew and insertion with SRAM pins
(``scripts/clock_report.py``), the SLVT and hold-buffer shares and the tree
lengths, which the project's scripts measure. Insertion is the latest clock
pin's arrival at SS.

=====================================  =============  =============  =============
Figure                                 pass16 (1.3)   pass17 (1.4)   pass18 (1.5)
=====================================  =============  =============  =============
``clk`` skew SS / TT / FF (ps)         43.9 / 38.3    84.7 / 72.6    48.0 / 39.1
                                       / 36.8         / 66.0         / 35.4
``clk`` insertion SS / TT / FF (ps)    288.1 / 225.4  329.5 / 262.2  292.9 / 228.8
                                       / 193.5        / 225.9        / 195.4
``rpt_clk`` skew SS (ps)               10.3           15.0           15.0
``rpt_clk`` insertion SS (ps)          263.2          285.8          286.2
Tree nets over their length limit,     6 / 3          3 / 2          0 / 0
global route / routed
Setup at route, before the ECO (ps)    -20.6          -57.9          -58.9
Setup, func SS (ps)                    +5.5           +5.6           +4.9
Hold, func SS / FF (ps)                +22.0 / +5.1   +18.9 / +5.0   +18.8 / +5.0
Worst signal slew SS / TT / FF (ps)    317.3 / 310.6  285.4 / 282.9  287.2 / 271.0
                                       / 317.1        / 288.7        / 276.3
Pins over 288 ps at SS                 59             0              0
Static drop VDD / VSS                  2.40 / 2.56%   1.92 / 1.90%   1.92 / 1.90%
Cells, placed                          81,946         82,882         82,875
Cell area (um2)                        13,129         13,246         13,246
SLVT share                             1.71%          1.64%          1.64%
Hold buffers (um2)                     3,184 (325.0)  3,183 (324.9)  3,177 (324.2)
Spares unchanged and unused            .              8 of 8 stages  8 of 8 stages
Power at TT, clock part (mW)           118.8 (11.6)   119.3 (12.0)   119.3 (12.0)
Wire length (um)                       858,144        857,746        857,419
=====================================  =============  =============  =============

Only the skew and insertion of ``clk`` move by more than their noise. The
earliest pin is EB0's clock pin in all three runs (244.2, 244.8 and 244.9
ps at SS). The latest in run pass18 is a combiner register at 292.9 ps,
against run pass17's CB1 channel register at 329.5 ps on ``clk_leaf_167``,
which now arrives with its branch. The skew at SS is 4.1 ps over release
1.3's, as the latest pin is 4.8 ps later: the 92 spare flip-flops joined
the tree and the clusters split differently, and the tree's balance target
at the tree stage was 314.3 ps against 309.7 ps in run pass16. The
``rpt_clk`` figures are run pass17's, since its gate and clusters did not
change. The setup and hold slacks and the slew are within 2 ps of run
pass17's, and the drop, the cells, the SLVT and hold buffer shares and the
power within their last digit or a few cells, since only the three nets'
routes and the ECO rounds that followed differ. The worst slew at SS, 287.2
ps on ``_071709_/B2``, keeps the margin of 90% of the limit by 0.8 ps.

6. Release Bars and DRC Draws
=============================

The sign-off with ``--release`` on the same build folder and clone gives
**SIGNOFF PASS**: 30 checks pass, the lock (3 of 3) and the record of
figures (17 of 17) among them, and frozen, antenna, levels and faults have
nothing to judge (26 min, beside four DRC draws).

The routes changed in three nets and in the ECO rounds after them, so the
draws of release 1.4 were run again on this run's GDS: the eleven seeds of
run pass17 (2 to 5, 7, 11, 17, 18, 24, 28 and 33), each with ``--only
drc`` and an output folder of its own, in 27 to 58 min each at two threads
beside the release bars run and each other. The windows of three draws and
of the sign-off's draw moved with the layout by one or two each, so that
the channel window 11.2 (86 logic cells and 35 taps among fillers) was not
drawn, and four more seeds ran (6, 8, 9 and 13, 38 min each); seed 13
draws 11.2. Two more, 10 and 12, were stopped before their end, since their
clips held only windows already drawn, and are not counted. Every draw
passed with no judged marker, and together with the sign-off's draw they
ran the deck on 381 of the die's 470 windows (``drc_windows.txt``):

.. code-block:: text

   covered 381 of 470 windows; 89 not run
   not run, macro: 86
   not run, channel: 0
   not run, logic: 3
     1.8 1.9 2.9

Every channel window has been drawn. The three logic windows not drawn lie
in the die's north-west corner, as in releases 1.3 and 1.4, and hold, by
the cells whose centre lies in each, 3 logic cells among 3,173 fillers
(1.8), 2,821 fillers only (1.9) and 26 logic and 16 tap cells among 2,714
fillers (2.9). None of this run's draws clips them.

7. Not Checked
==============

The cause of the router's order among nets was read from its results, not
from its source: the trials show what each setting gave, not why. The
stage's timing at global route reads the shared route of the three nets,
so its figures are run pass17's. The metal-only change of the integration
notes has not been made on this database.
