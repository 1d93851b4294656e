.. ==========================================================================
.. record.rst   Run pass13, the clean release run of release 1.1
.. ==========================================================================

==============================================
Run pass13: Clean Release Run, Release 1.1
==============================================

Run pass13 is the release run of release 1.1. It is ``make signoff
RUN=pass13 THREADS=12 BACKEND_THREADS=12`` from a clean clone of commit
c7c6750 with an empty build folder, started at 10:16 on 2026-12-26. The
clone stood beside the locked limits, so the recorded sign-off compared the
lock too. The make target built every stage, ran the project's checks and
the sign-off with ``--record`` beside them, and wrote the integration
tables. It took 1 h 53 min to the final database, 1 h 58 min to the views
and 2 h 27 min in all (``stage_times.txt``), against 2 h 17 min and 2 h 59
min for run pass12. The sign-off with the release bars (``--release``) was
then run by hand on the same build folder and clone, which held the record
and the timing models that the first run had written.

Commit c7c6750 carries the area recovery of run area1: the registers that
the lane schedule had added are narrower, shared or gone, two of those
changes were taken back after the placement of run integ4, and ABC's fanout
buffers are removed after mapping. The outline, the macros, the pins and
the power grid are those of release 1.0.

1. Placement
============

The placement was judged before the later stages were used. With an ideal
clock at SS its worst slack is -41.4 ps and its total -270 ps, within the
aim of about 5% of the period (-51 ps). The worst endpoints by unit are
given in the following table (``placed_slack_by_unit.txt``).

=====================  ========  =========
Unit                   Worst ps  Endpoints
=====================  ========  =========
``u_sequencer``        -41.4     6
``u_pursuit``          -34.3     8
``u_combiner``         -2.7      1
=====================  ========  =========

The worst paths run from the sequencer's op walker (``op[26]``) to its
``issue_index`` registers, through two long wires of 135 and 89 ps. That
path was at -91.9 ps in release 1.0's placement and is not new. The
pursuit's run from ``late[8]`` into ``wide_q`` is the clamp judge of the
area recovery, which now sits beside the barrel shift into ``wide_q``.
Lines from the report:

.. code-block:: text

   u_sequencer.op[26]$_DFFE_PP_ u_sequencer.issue_index[2]$_DFF_P_ -41.4
   u_sequencer.op[26]$_DFFE_PP_ u_sequencer.issue_index[10]$_DFF_P_ -40.6
   u_pursuit.late[8]$_SDFF_PN0_ u_pursuit.wide_q[18]$_DFF_P_ -34.3

Release 1.0's worst path, from the pursuit's group history to its running
maximum (-217.8 ps at placement in run pass10, +5.9 ps at sign-off), is
gone at its cause. The pass-end flag is a register beside the maximum,
decoded a cycle early from the next history state, so no history bit enters
the maximum's compare and select. On this placement the worst path into
``max_energy`` starts at the energy table's head and has +63.2 ps, and the
worst path from the history registers has +118.2 ps:

.. code-block:: text

   u_pursuit.max_energy[19]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  963.9  900.7   63.2 (MET)
   u_pursuit.stage[5]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)         944.5  826.3  118.2 (MET)

The picture ``placed.png`` shows the placement, with the flip-flops of each
unit in the colours of ``placed_legend.txt``.

2. Stages and ECO Rounds
========================

The worst slack of each stage (``scripts/stage_margins.py``) is given in
the following table, in ps. Placement times an ideal clock at SS, and an
ECO round's first row is its own figure before its route.

=============  ========  =======  =======
Stage          Setup SS  Hold SS  Hold FF
=============  ========  =======  =======
placement      -41.4     21.6     .
cts            9.5       10.2     9.8
groute         -163.1    12.5     -5.8
route          -126.3    10.0     -6.2
eco            5.7       17.0     5.1
eco routed     -48.6     13.8     0.8
eco2           5.4       16.9     5.1
eco2 routed    6.2       16.9     0.8
final          6.2       16.9     2.2
=============  ========  =======  =======

The tree and global placement took 4.6 and 12.1 min against 16.1 and 19.7
in run pass12. After global routing the worst paths were the quantizer's
state to its far configuration copy (-149.1 ps) and the sequencer's op
walker to its issue index (-163.1 ps), both across the strip and both in
release 1.0 too. The first ECO round repaired them to +5.7 ps, and after its
route the quantizer's path was at -48.6 ps, 54 ps below the round's own
figure, from the wires of its new buffers. The second round took it to
+6.2 ps. Lines from the rounds:

.. code-block:: text

   ECO round 1: 8 buffers for slew on extracted wires
   ECO round 1: 64 cells new or moved, 127 nets changed, 320 nets routed again
   ECO round 2: 0 buffers for slew on extracted wires
   ECO round 2: 2 cells new or moved, 4 nets changed, 9 nets routed again

3. Sign-off
===========

The recorded sign-off gives SIGNOFF OPEN: 28 checks pass, and the goals on
synthesized cells and on final cell area fail and stand on the pending
list, with frozen, antenna, levels and faults having nothing to judge.
Lines from its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 697 s
   PASS  electrical   13 of 13 items passed, 690 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 1183 s
   PASS  rtl          7 of 7 items passed, 1486 s
   OPEN  goals        2 of 4 items passed, 0 s
   fail synth_cells: 70553 (at most 70000)
   fail cell_area_um2: 13025 (at most 12500)
   SIGNOFF OPEN catboat_pmi (not signed off): 28 passed; open: goals

The project's own scripts all pass: the clock report, the SLVT share
(1.59% of 81,557 cells), the hold buffers (2.35% of the cell area), the
scan shift through all 16 chains, the four-state reset simulation and the
feed points.

4. Against Release 1.0
======================

The figures of this run and of run pass12 (release 1.0) are given in the
following table. Timing is the sign-off's, over both modes and every
corner, and the clock figures are those of ``scripts/clock_report.py`` in
the functional mode.

=====================================  ===============  ===============
Figure                                 pass12 (1.0)     pass13 (1.1)
=====================================  ===============  ===============
Cells at synthesis                     83,427           70,553
Flip-flops                             17,814           15,913
Cells placed, taps aside               90,141           81,557
Cell area, final (um2)                 14,429           13,025
Power at TT, workload (mW)             122.7            118.4
Setup, func SS (ps)                    +5.9             +6.2
Hold, FF (ps)                          +2.5             +0.8
Slew and capacitance                   no pin over      no pin over
``clk`` insertion SS / TT / FF (ps)    295.8 / 232.2    292.7 / 228.4
                                       / 198.8          / 194.8
``clk`` skew SS / TT / FF (ps)         45.2 / 37.1      46.1 / 37.3
                                       / 33.0           / 33.5
``rpt_clk`` insertion, skew SS (ps)    269.9, 18.7      267.6, 9.3
Hold buffers                           3,253 (2.30%)    3,001 (2.35%)
Static drop VDD / VSS                  2.07% / 1.89%    2.04% / 1.72%
Wire length (um)                       939,005          814,920
Time to final database                 2 h 17 min       1 h 53 min
Time in all                            2 h 59 min       2 h 27 min
=====================================  ===============  ===============

Hold at FF is 1.7 ps thinner than in release 1.0 and positive.

5. DRC Windows
==============

The sign-off's DRC deck runs on a draw of 96 of the die's 480 windows. The
recorded sign-off's draw and four more (``--seed 2`` to ``5``, each a
``--only drc`` run on this build) passed with no judged marker. The windows
of each draw, read from its clips by ``scripts/drc_windows.py``, are in
``drc_windows.txt``. The five draws covered 279 windows, and the 201 windows
not run are listed there. The release bars' run drew the same windows as
the recorded one.

6. What Failed or Went Unchecked
================================

The two area goals fail (section 3) and stand on the pending list. Nothing
may be open under the release bars, so that run gives SIGNOFF FAIL on them,
with 29 checks passing, the lock and the record of figures (17 of 17)
among them, in 36 min. DRC has not run on 201 windows (section 5). Two
points of the RTL comparison rest on 20,000 random cycles
(``u_quantizer.x_square[62]`` and ``y_square[62]``), as in release 1.0.
