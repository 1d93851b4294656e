.. ==========================================================================
.. record.rst   Run pass21, release run of release 1.7
.. ==========================================================================

==================
Run pass21
==================

Run pass21 is the release run of release 1.7: one ``make signoff RUN=pass21
THREADS=12 BACKEND_THREADS=12`` of commit d19dd59 in a clean clone with an
empty build folder, beside a copy of the locked limits, from 21:46 to 00:00
(2 h 14 min), exit 0. It lays the block out again from the RTL with the report
sequence number and the SRAM clock gates, in release 1.5's outline
(Catboat-PMI Specification, sections 10 and 11).

1. Synthesis and Placement
==========================

Synthesis gives 70,560 cells (``synth.v`` MD5 712e5bd9…), against 70,369
for release 1.6's patched RTL, with the 18 SRAM gates and the pursuit's
second select register among the new ones. With the macros the cells fill
53.0% of the core (10,513 um2 of cells, floorplan rule in CI run ci35 on
the same RTL), inside the band of 52.5% to 53.5%, so the outline stays. The
spare islands are release 1.5's 23, and they stay unchanged and unused at
all eight stages (``spare_cells.txt``).

2. Clock Tree
=============

The tree script found 7,917 registers, 10 unit gates and the 18 SRAMs, each
behind its gate, and hung each channel's two gates at the end of its chain.
After the tree the SRAM pairs came 2.4 to 21.9 ps ahead of their channel
registers (``cts_branches.txt``), and the stage's repair ended at +10.1 ps
of setup and +10.0 ps of hold at SS, and +10.0 ps of hold at FF after 2,978
hold buffers (release 1.5: 3,013).

3. Global and Detailed Route
============================

The global route read -306.9 ps before its repair. The first repair round
ended at -114.0 ps once its buffers were legalized and routed (TNS -232.9
ps), and the second round, on those routes, at +5.2 ps with TNS 0, which the
incremental route kept (``groute_slack_round1.txt``, ``groute_slack.txt``).

The shared route had two tree nets over their length limit and two more
past 0.9 of it. All four were routed again on their own and kept the
shorter guides, as ``groute_tree_route.txt`` gives (um).

::

    net                               limit_um shared_um second_um kept
    clk_mid_13_out                      63.532    82.650    48.450 second
    clk_pad_159_out                     28.912    26.220    21.660 second
    clk_pad_217_out                     37.252    33.630    29.070 second
    clk_pad_220_out                     32.932    35.910    25.650 second

After the detailed route every one of the 369 tree nets is within its
limit with at least 18.5% of margin (``clk_trunk_root_out``, 236.2 of
289.8 um), and no net is within 5% of its limit. In release 1.5 the
closest net, ``clk_mid_13_out``, had 0.2 um (0.4%).

The detailed route gives -30.8 ps of setup at SS before the ECO rounds (TNS
-578.7 ps), against -58.9 ps in release 1.5 (run pass18) and -20.6 ps in
release 1.3 (run pass16). Every one of the five worst endpoints is a
``wide_q`` bit from the scale select ``scale_select``, whose 64 loads go
through an RVT BUFx2 of the placement's repair (84.8 ps of slew); the
coefficient bank to sequencer paths of release 1.5 are not among them. The
first ECO round took it to +5.9 ps routed with 2 buffers, 18 threshold swaps
and 14 hold buffers (release 1.5: -58.9 to -3.2 ps, and a second round to
+4.9 ps).

4. Sign-off and Own Checks
==========================

The recorded sign-off gives **SIGNOFF PASS**: 30 checks pass, and frozen,
antenna, levels and record have nothing to judge (25 min at 12 cores). Its
goals are met: report cycles 6,351.7 under the budget, the die at 43,567
um2 and the power at 75.025 mW against 107.3 mW. The figures of the run
are given in the following table, from the sign-off and the project's own
scripts, against run pass18 (release 1.5, whose layout release 1.6 keeps).

=====================================  =============  =============
Figure                                 pass18 (1.5)   pass21 (1.7)
=====================================  =============  =============
Setup, func SS (ps)                    +4.9           +5.9
Hold, func SS / FF (ps)                +18.8 / +5.0   +22.4 / +5.2
Setup, shift SS (ns)                   +5.46          +5.46
Worst signal slew SS (ps)              287.2          287.2
``clk`` skew SS / TT / FF (ps)         48.0 / 39.1    44.9 / 38.6
                                       / 35.4         / 36.6
``clk`` insertion SS (ps)              292.9          297.3
``rpt_clk`` skew / insertion SS (ps)   15.0 / 286.2   6.8 / 262.4
Clock pin slew TT (ps)                 48.4           54.6
Static drop VDD / VSS                  1.92 / 1.90%   1.09 / 1.13%
Power at TT (mW)                       119.3          75.0
Cells placed, cell area (um2)          82,875,        82,811,
                                       13,246         13,207
SLVT share                             1.64%          1.57%
Hold buffers (um2)                     3,177 (324.2)  3,099 (316.3)
Wire length (um)                       857,419        840,412
=====================================  =============  =============

The clock report, the SLVT and hold-buffer shares, the scan shift through
all 16 chains, the four-state reset simulation, the feed points, the spare
cells at eight stages and the port table (no miss) all pass, and the
integration tables and the committed views were written from this run.
The mutants keep release 1.6's five survivors at the default seed (29 of
30 and 16 of 20), the three sequence faults each fail the bench, and two
points of the RTL comparison rest on 20,000 random cycles
(``u_quantizer.x_square[62]`` and ``y_square[62]``). The earliest ``clk``
sink is an estimate buffer SRAM at every corner, behind its gate.

5. Power
========

The power at TT on the workload falls from 119.27 mW in release 1.6 to
75.03 mW, as ``power_breakdown.txt`` gives against run pass20's. The
macros' Liberty power falls from 49.94 to 6.32 mW, 43.62 mW, against the
plan's 43.61 mW, and their fixed estimates stay at 34.00 mW. The clock
network draws 11.44 mW (11.99), and registers and logic are within 0.1 mW
of release 1.6. Of the 18 SRAMs' 6.32 mW, 3.97 mW is internal power, almost
all on their clock pins, which now see an edge only on a cycle with an
access, and 2.32 mW leakage. The breakdown's
``ce idle`` column still computes the ungated figure and does not apply
here. The workload's energy is 13,670 nJ, against 21,732 nJ.

6. Release Bars and DRC Draws
=============================

The sign-off with ``--release`` on the same build folder and clone gives
**SIGNOFF PASS**: 31 checks pass, the lock (3 of 3) and the record of
figures (17 of 17) among them, and frozen, antenna and levels have nothing
to judge (35 min at 8 cores, beside three DRC draws). Its own DRC draw is
the recorded sign-off's 94 windows.

The layout is new, so the fifteen seeds of release 1.5's draws (2 to 9, 11,
13, 17, 18, 24, 28 and 33) were run again on this run's GDS, each with
``--only drc`` and an output folder of its own, at two threads, in 29 to 39
min each, beside the release bars and each other. Every draw passed with no
judged marker, and together with the sign-off's draw they ran the deck on
380 of the die's 470 windows (``drc_windows.txt``).

.. code-block:: text

   covered 380 of 470 windows; 90 not run
   not run, macro: 86
   not run, channel: 0
   not run, logic: 4
     1.8 1.9 2.9 35.9

Every channel window has been drawn. Three of the four logic windows not
drawn lie in the die's north-west corner, as in releases 1.3 to 1.5, and
35.9 on the north edge; what they hold was not counted for this run.

On the seed-2 draw ``drc_windows.py`` stopped with two clips in one window:
over a macro a clip's M3 held only a sliver at the window's west edge,
which put the window in its neighbour's column. The script now reads each
window from the routing layer that spans most of its clip (commit
39bca4c); the sign-off's draw reads the same windows as before, and the
seed-3 draw one macro window differently (8.0, not 7.0).

7. Not Checked
==============

- The first ECO round left nothing for the second, so the second round's
  own repair path was not exercised in this run.
- The route's five worst endpoints before the ECO rounds were read from
  ``route_setup.txt``; the cause (the placement's RVT buffer on the scale
  select) was not tried with a fix.
- The flow's report headers of ``route.tcl`` and ``eco.tcl`` were read in
  this run for the first time; the stage margins script parsed them.
