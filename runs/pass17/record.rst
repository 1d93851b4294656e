.. ==========================================================================
.. record.rst   Run pass17, the clean release run of release 1.4
.. ==========================================================================

==============================================
Run pass17: Clean Release Run, Release 1.4
==============================================

Run pass17 is the release run of release 1.4. It is ``make signoff
RUN=pass17 THREADS=12 BACKEND_THREADS=12`` from a clean clone of commit
a9c49b6 with an empty build folder, started at 02:36 on 2026-12-27, in a
clone beside the locked limits. It took 2 h 02 min to the final database,
2 h 09 min to the views and 2 h 35 min in all (``stage_times.txt``). The
recorded sign-off gives **SIGNOFF PASS**: 29 checks pass, and frozen,
antenna, levels, faults and record have nothing to judge. Every own script
passes but the clock report, whose ``clk`` skew at SS is 84.7 ps against
80 ps (section 5), so the make target ends with an error. The sign-off with
the release bars (``--release``) was then run by hand on the same build
folder and clone (section 6).

1. Same Netlist as Release 1.3
==============================

The RTL and the synthesis script are release 1.3's, and the synthesized
netlist is byte for byte run pass16's:

.. code-block:: text

   2b799249eedb88757ca47b11b48a9cfc  pass16/synth.v
   2b799249eedb88757ca47b11b48a9cfc  pass17/synth.v

The layout differs from the spares stage on, and the grid from its own
stage on. Placement with the spares gave the same worst slack as run
pass16 (-49.25 ps, TNS -181.5 ps). The first global route had no overflow
on any layer, with M7's resources unchanged at 819,529 (3.99% used), so the
wider mesh took no routing resource.

2. Spare Cells
==============

``flow/spares.tcl`` runs as a stage of its own between global placement and
detailed placement (Catboat-PMI Specification, section 8.4). It places 23
islands of 38 spare cells and five tie cells each: one in each of the nine
pin channels, one in the east end under the logic band and 13 along the
logic band. The trial sp1 placed them on run pass16's global placement and
legalized them with ``flow/detail_place.tcl``. The worst setup slack after
placement was -49.25 ps, as in run pass16, and the first global route
after its tree had no overflow on any layer (31.54% of the resources used, against
31.74% in run pass16). Two faults of the first form of the script were found
there. A clock pin has the signal type CLOCK, so the spare flip-flops' clock
pins were left open, which the constraint check of ``make checks`` caught
(92 unclocked pins). A dont_touch cell is skipped by ``global_connect``, so the supplies
are connected before the marks are set.

The floorplan check counts the islands, their mix, their ties, the
dont_touch marks and the reach. On a copy of sp1's spares database with
island ``spare_i05`` removed it fails:

.. code-block:: text

   FAIL  spare islands      22 islands (at least 23), 946 cells with their ties, 122.2 um2 or
         1.00% of the cell area (0.8 to 1.3%), 8 of 9 pin channels served, every logic cell
         within 52.7 um (at most 40)
   check_floorplan: FAILED spare islands on no_island.odb

``scripts/spare_cells.py`` compares the spares of every stage with those of
the spares stage and fails on the same copy (38 spares and 5 ties missing).
With the spares in a copy of run pass16's final database, the sign-off's
``size``, ``structure`` and ``equiv`` checks pass (equivalence in 43 s), so
the open outputs and the extra flip-flops need no entry in the sign-off
configuration.

3. Slew Margin
==============

Run pass16 ended with 59 signal pins between 288.6 and 317.3 ps at SS, on
nine nets of 116 to 217 um, against the Liberty limit of 320 ps, which every
pin has since the constraints set none. The flow's own timing of the second
ECO round's database and extraction gives the same 59 pins to 0.1 ps, so
the finishing stage and the sign-off's extraction add nothing, and the same
pins read 317.1 ps at FF, so the slew comes from the wire. Every one of the
nine nets was last changed at the tree (two) or at global route (seven),
and none was routed again in either ECO round.

The first ECO round started from 236 pins over 288 ps on 44 nets. Its
extracted-wire step buffers a net halfway only where a load is over the
full limit, and ``repair_design -slew_margin 10`` counts the loads over
288 ps on the extraction but rebuilds each net on the placement estimate,
on which these nets read 53 to 152 ps, so it leaves them as they are. On the
second round's inputs ``_067478_/B2`` read 317.3 ps before and after
``repair_design``, which reported ten slew violations and one buffer, as run
pass16's log does. The extracted-wire step now takes every load over 90% of
its limit and skips clock nets. On the second round's inputs of run pass16
it added nine buffers, one a net, and setup repair then ran as before (5.5
and 22.0 ps before the route). That trial was stopped in its detailed route,
so the routed effect is measured in this run only.

4. Static Drop
==============

Run pass16 dropped 2.40% on VDD (16.78 mV at the SRAM of EB5) and 2.56% on
VSS (17.90 mV at EB0, the west SRAM), against the block's share of 2.25%.
EB0 lies 9 um from a VDD site and 34 um from the nearest VSS site at
x = 43.674 um. Its via counts from M4 to M8 are the same on both nets, and
EB1, the same macro under a VSS site, read 12.5 mV, so about 5.4 mV of
EB0's VSS drop lies in the run along M8, 0.25 ohm/um a strap with four VSS
straps over the macro row, and 2.9 mV inside the macro's own grid. VDD was
worse than VSS at every other SRAM, 15 to 16.8 mV against 8 to 12.5 mV.
Its M8 straps lie 3.6 and 3.3 um from the two rows of sites against 1.8 and
2.1 um for VSS, so its current runs further on M9 before it spreads on M8,
and its lowest M8 strap lies 4.6 um from the south rows against 0 um for
VSS.

Both causes lie in the resistance of M8 and M9, and neither layer carries
signals, so both are now 2.0 um wide, the kit's greatest width (M8.W.5,
M9.W.5), with every pitch kept. The M8 offset moves to 2.5 um, so each M8
strap keeps its north edge and the M7 straps end where they did. The grid
was rebuilt on a copy of run pass16's final database, and the sign-off's
drop script was run on it with the run's instance power. The estimates are
given in the following table, with feed boxes as wide as the straps.

=====================================  ============  ============
Grid                                   VDD mV (%)    VSS mV (%)
=====================================  ============  ============
Release 1.3 (run pass16's sign-off)    16.78 (2.40)  17.90 (2.56)
M8 at 2.0 um                           15.30 (2.19)  16.09 (2.30)
M8 and M9 at 2.0 um                    13.51 (1.93)  13.09 (1.87)
M8 and M9 at 2.0 um, M8 offset 2.5 um  13.36 (1.91)  13.26 (1.89)
=====================================  ============  ============

With the sign-off's feed boxes of 1.6 um, the second grid gave 14.67 mV
(2.10%) on VSS. A second M8 pattern with extra straps over the macro row was
also tried, but the grid generator dropped it without a message. On M1 to
M7 only the M7 enclosures of the V7 arrays grow, from 0.544 x 1.6 to
0.544 x 2.0 um, inside the existing M7 straps. The DRC deck on a GDS of that
database, at the default seed's 94 windows, found no judged marker (run
grid1, 20 min), and the feed points derived from the new grid are those of
the configuration.

5. Timing, Clock and Power against Run pass16
=============================================

The figures of the two release runs are given in the following table. They
are the sign-off's, except the skew and insertion with SRAM pins
(``scripts/clock_report.py``) and the SLVT and hold-buffer shares, which the
project's scripts measure.

=====================================  =============  =============
Figure                                 pass16 (1.3)   pass17 (1.4)
=====================================  =============  =============
Setup, func SS                         +5.5 ps        +5.6 ps
Hold, func SS / FF                     +22.0 / +5.1   +18.9 / +5.0
Worst signal slew SS / TT / FF         317.3 / 310.6  285.4 / 282.9
                                       / 317.1 ps     / 288.7 ps
Pins over 288 ps at SS                 59             0
Static drop VDD / VSS                  2.40 / 2.56%   1.92 / 1.90%
``clk`` skew SS / TT / FF              43.9 / 38.3    84.7 / 72.6
                                       / 36.8 ps      / 66.0 ps
``clk`` latest insertion SS            288.1 ps       329.5 ps
``rpt_clk`` skew SS                    10.3 ps        15.0 ps
Register and SRAM clock pins           15,898         15,988
Cells, placed                          81,946         82,882
Cell area                              13,129 um2     13,246 um2
SLVT share                             1.71%          1.64%
Hold buffers                           3,184,         3,183,
                                       325.0 um2      324.9 um2
Power at TT (clock)                    118.8 (11.6)   119.3 (12.0)
                                       mW             mW
Wire length                            858,144 um     857,746 um
=====================================  =============  =============

Setup, hold, the SLVT share and the hold buffers stay within their noise.
The cells grow by the 989 spares and their ties and by the ECO's slew
buffers (51 in the first round, one in the second), and the clock power by
0.36 mW, of which the 92 spare flip-flops' clock pins are part. The spares
changed the tree's leaf clusters, so the repairs after the tree took other
paths than in run pass16. The first ECO round started from -57.9 ps of
setup at route (run pass16: -20.6 ps) and ended at +4.2 ps routed.

The ``clk`` skew at SS grew from 43.9 to 84.7 ps, over the target of 80 ps,
at TT and FF it is 72.6 and 66.0 ps. The earliest pin is EB0's clock pin
(244.8 ps, as in run pass16), and the latest is a CB1 channel register at
329.5 ps on ``clk_leaf_167``, one of the four leaf buffers of
``clk_mid_53`` in the logic band over the CB0 and CB1 channel. The net from that mid buffer to its four leaf buffers is routed
129.7 um, 100.7 um of it on M5, up to the north edge and back, for leaf
buffers 28 um apart. Every other mid-level net is at most 73 um, and run
pass16's ``clk_mid_53_out`` was 43.9 um. Its leaf ``clk_leaf_167`` takes
63.6 ps where the others take about 35 ps. The detour lies in the global
route's guides already (128.8 um of M5 guides, up to y = 93.5 um), and the
detailed route follows them, with the same arrival in the route, ECO and
final databases. The global route stage checks the tree's layers but not
its length against the span of each net's pins, so the detour passed. That
check, with a second global route of any detoured tree net before the
detailed route, is left for the next release. The miss stands in
``tb/pending``.

6. Release Bars and DRC Draws
=============================

The sign-off with ``--release`` on the same build folder and clone gives
**SIGNOFF PASS** with 30 checks passing, the lock and the record (17 of 17
figures within 2% of ``runs/signoff.csv``) among them, in 23 min. Its
``tb/pending`` had no row, since the skew miss of section 5 is the
project's own check and was listed after the run.

The layout changed, so the draws of release 1.3 no longer apply. Eleven
further draws ran on this run's GDS (``--seed`` 2 to 5, 7, 11, 17, 18, 24,
28 and 33, the seeds that covered the most windows in release 1.3), each
with ``--only drc`` and an output folder of its own, beside the release bars
run, in 29 to 42 min each at two threads. Every draw passed with no judged
marker, and together with the sign-off's draw they ran the deck on 374 of
the die's 470 windows (``drc_windows.txt``):

.. code-block:: text

   covered 374 of 470 windows; 96 not run
   not run, macro: 93
   not run, channel: 0
   not run, logic: 3
     1.8 1.9 2.9

Every channel window has been drawn. The three logic windows not drawn lie
in the die's north-west corner and hold filler only (1.8, 1.9) and filler
with 15 tap cells and 22 logic cells (2.9), as in release 1.3. None of the
46 seeds whose windows are known clips them.

7. Not Checked
==============

The slew fix was tried on run pass16's second-round inputs before its
route only. The metal-only change of the integration notes has not been
made on this database. The drop estimates of section 4 came from the
sign-off's script run outside the sign-off on a rebuilt copy of run
pass16's database, and are not rebuilt by the repository.
