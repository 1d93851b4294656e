.. ==========================================================================
.. record.rst   Run pass15, the clean release run of release 1.2
.. ==========================================================================

==============================================
Run pass15: Clean Release Run, Release 1.2
==============================================

Run pass15 is the release run of release 1.2. It is ``make signoff
RUN=pass15 THREADS=12 BACKEND_THREADS=12`` from a clean clone of commit
7209023 with an empty build folder, started at 16:02 on 2026-12-26, in a
clone beside the locked limits. The make target built every stage, ran the project's
checks and the sign-off with ``--record`` beside them, and wrote the
integration tables. It took 2 h 10 min to the final database, 2 h 15 min to
the views and 2 h 45 min in all (``stage_times.txt``), against 1 h 53 min,
1 h 58 min and 2 h 27 min for run pass13; the global route's 36 extra
iterations took most of the difference. The recorded sign-off gives
**SIGNOFF PASS**: 29 checks pass, and frozen, antenna, levels, faults and
record have nothing to judge. The sign-off with the release bars
(``--release``) was then run by hand on the same build folder and clone
(section 6).

Commit 7209023 lays release 1.1's design out in the outline derived again
at 53% (Catboat-PMI Specification, section 8.2), with one RTL change in the
sequencer (Run out1) and the ECO rounds' new timing of their changes. Its
placement, tree and global route came out the same as run out2's, whose
record gives them in full (Run out2).

1. Placement and Global Route
=============================

The placement was judged before the later stages: -49.3 ps, TNS -181.5 ps
at SS with an ideal clock, against the aim of about -51 ps. The two paths
that were the worst at global route in every release were read on it. The
sequencer's op walker to its issue index, at -105.1 ps in run out1's
placement, was fixed at its cause by the RTL change and has +319.3 ps. The
quantizer's state to its far configuration copy has +49.5 ps placed and is
not among the five worst at global route, which ended without overflow
after 36 extra iterations at -21.9 ps (TNS -49.6 ps) after its repair.
The map ``congestion.png`` (the same as run out2's) shows the densest
region in the band over CB0 to CB3, at up to 93.1% of M4.

2. Stages and ECO Rounds
========================

The worst slack of each stage (``scripts/stage_margins.py``) is given in
the following table, in ps. Placement times an ideal clock at SS, and an
ECO round's first row is its own figure before its route.

=============  ========  =======  =======
Stage          Setup SS  Hold SS  Hold FF
=============  ========  =======  =======
placement      -49.2     19.4     .
cts            1.3       10.0     10.0
groute         -21.9     1.5      -13.9
route          -20.6     13.1     -7.0
eco            -2.8      22.0     5.1
eco routed     -1.2      22.0     4.8
eco2           5.5       22.0     5.1
eco2 routed    5.5       22.0     5.1
final          5.6       22.0     5.1
=============  ========  =======  =======

The first round's own figure now lies near its routed one: -2.8 ps before
its route and -1.2 ps after, where run pass13's first round gave +5.7 and
-48.6 ps. The round times the nets that it adds or changes with their wires
estimated where their cells stand, and puts the extraction back on every
net that keeps its route after a first repair pass and before its figure.
The resizer had left estimates on the nets that it only tried, which made
the old figure optimistic. On a copy of run pass13's routed database (run
ecofix) the estimate alone gave +5.9 ps own and -27.6 ps routed, and with
the extraction put back -12.8 and -17.2 ps. The first round of run pass15
routed 662 nets again, with one retry after ``DRT-1231``:

.. code-block:: text

   ECO round 1: 113 cells new or moved, 228 nets changed, 662 nets routed again, 1 retries after DRT-1231, other nets kept their routes
   setup SS  input   -20.6 ps  routed    -1.2 ps
   hold FF   input    -7.0 ps  routed     4.8 ps

The second round took setup by threshold swaps to +5.5 ps, the same
before and after its route.

3. Own Checks and Hold
======================

Every script of the project passes on the final layout: the clock report
(``clock_report.txt``: ``clk`` insertion 288.1 / 225.4 / 193.5 ps and skew
43.9 / 38.3 / 36.8 ps at SS / TT / FF, ``rpt_clk`` 263.2 ps and 10.3 ps at
SS), the SLVT share (1.71% of 81,946 cells), the hold buffers (3,184,
325.0 um2, 2.48%), the scan shift through all 16 chains, the four-state
reset simulation, the feed points and the port table (no miss).

Hold at FF is +5.1 ps over both modes, against +0.8 ps in run pass13. The
twenty worst FF hold endpoints are listed by class in ``hold_ff.txt``
(``scripts/hold_classes.py``): 11 scan shift paths into an SI pin and 9
others, from +5.1 to +6.0 ps. None is a path between a bank and a lane or
between the two clocks, and no input port is among them, where release
1.1's worst were ``scan_in[9]`` (+0.8 ps) and five ``est_data`` inputs.

.. code-block:: text

   5.1  func/shift  scan   u_sequencer.held[4][29]$_DFFE_PP_/SI <- u_sequencer.cmd_wdata[24]$_SDFF_PN0_/QN
   5.1  func/shift  scan   u_pursuit.sel[13]$_SDFFE_PP0P_/SI <- u_pursuit.sel[17]$_SDFFE_PP0P_/QN
   5.3  func/shift  other  u_ingest.set_cfg[1][22]$_DFFE_PP_/D <- u_ingest.event_cfg[22]$_SDFFE_PP0P_/QN
   5.3  func/shift  other  u_quantizer.cfg_q[4]$_DFFE_PP_/D <- u_quantizer.cfg_far[4]$_DFFE_PP_/QN

The worst slew is 317.3 ps at ``_067478_/B2`` against the limit of 320 ps,
2.7 ps inside it.

4. Against Releases 1.1 and 1.0
===============================

The figures of this run and of runs pass13 (release 1.1) and pass12
(release 1.0) are given in the following table. Timing is the sign-off's,
over both modes and every corner, and the clock figures are those of
``scripts/clock_report.py`` in the functional mode. Utilization at
synthesis counts the cells at synthesis with the macros, and placed
utilization the final cells with the macros.

=====================================  ==============  ==============  ==============
Figure                                 pass12 (1.0)    pass13 (1.1)    pass15 (1.2)
=====================================  ==============  ==============  ==============
Die (um)                               477.31 x 97.20  477.31 x 97.20  462.35 x 94.23
Die area (um2)                         46,394          46,394          43,567
Core (um)                              475.15 x 95.04  475.15 x 95.04  460.19 x 92.07
Utilization at synthesis               52.9%           49.7%           52.97%
Utilization placed                     58.4%           55.3%           59.5%
Cells at synthesis                     83,427          70,553          70,377
Flip-flops                             17,814          15,913          15,933
Cells placed, taps aside               90,141          81,557          81,946
Cell area, final (um2)                 14,429          13,025          13,129
Wire length (um)                       939,005         814,920         858,144
Power at TT, workload (mW)             122.7           118.4           118.8
Setup, func SS (ps)                    +5.9            +6.2            +5.5
Hold, FF (ps)                          +2.5            +0.8            +5.1
Slew and capacitance                   no pin over     no pin over     no pin over
``clk`` insertion SS / TT / FF (ps)    295.8 / 232.2   292.7 / 228.4   288.1 / 225.4
                                       / 198.8         / 194.8         / 193.5
``clk`` skew SS / TT / FF (ps)         45.2 / 37.1     46.1 / 37.3     43.9 / 38.3
                                       / 33.0          / 33.5          / 36.8
``rpt_clk`` insertion, skew SS (ps)    269.9, 18.7     267.6, 9.3      263.2, 10.3
Hold buffers                           3,253 (2.30%)   3,001 (2.35%)   3,184 (2.48%)
Static drop VDD / VSS                  2.07% / 1.89%   2.04% / 1.72%   2.40% / 2.56%
Global route overflow                  0               0               0
Time to final database                 2 h 17 min      1 h 53 min      2 h 10 min
Time in all                            2 h 59 min      2 h 27 min      2 h 45 min
=====================================  ==============  ==============  ==============

The drop rose by 0.36 (VDD) and 0.84 points (VSS), both worst in the macro
row at the west end (EB0 and EB5), and stays under the limit of 3%. An
estimate outside the flow had put it at about 2.3% and 2.5% (Catboat-PMI
Specification, section 8.3).

5. DRC Windows
==============

The sign-off's deck ran on 94 of the die's 470 windows of 10 um without a
judged marker. Further draws with ``--seed`` ran beside the release bars.
The draws with seeds 2 to 5 passed too, with no judged marker, and the
five draws covered 280 windows, adding 94, 72, 53, 38 and 23. The 190
windows not run are listed in ``drc_windows.txt`` (``scripts/drc_windows.py``)
with what each holds: 123 lie over a macro, 13 in a channel and 54 in
logic. The draws did not reach two in a row that add no window.

6. Release Bars
===============

The sign-off with the release bars (``--release``) was run by hand on the
same build folder and clone once the recorded run had ended, and gives
**SIGNOFF PASS**: 30 checks pass, the lock and the record of figures among
them, and frozen, antenna, levels and faults have nothing to judge. It took about
30 min, beside the draws with seeds 4 and 5 and CI run ci18.

7. Not Checked
==============

The windows of the die that no draw covered carry no DRC verdict. The
pictures show the final layout (``layout.png``, legend in
``layout_legend.txt``) and the global route's usage (``congestion.png``).
