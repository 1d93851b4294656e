.. ==========================================================================
.. record.rst   Run pass16, the clean release run of release 1.3
.. ==========================================================================

==============================================
Run pass16: Clean Release Run, Release 1.3
==============================================

Run pass16 is the release run of release 1.3. It is ``make signoff
RUN=pass16 THREADS=12 BACKEND_THREADS=12`` from a clean clone of commit
791ff98 with an empty build folder, started at 21:48 on 2026-12-26, in a
clone beside the locked limits. The make target built every stage, ran the
project's checks and the sign-off with ``--record`` beside them, and wrote
the integration tables. It took 2 h 18 min to the final database, 2 h 23 min
to the views and 2 h 49 min in all (``stage_times.txt``), beside the mutant
draws, the DRC draws and the proofs of this release. The recorded sign-off
gives **SIGNOFF PASS**: 29 checks pass, and frozen, antenna, levels, faults
and record have nothing to judge. The sign-off with the release bars
(``--release``) was then run by hand on the same build folder and clone
(section 3).

1. Same Layout as Run pass15
============================

Commit 791ff98 changes the RTL of release 1.2 in its assertions only, and
adds bench runs, cases and proofs. Synthesis ignores assertions, and the
netlist of run pass16 is byte for byte run pass15's:

.. code-block:: text

   2b799249eedb88757ca47b11b48a9cfc  pass15/synth.v
   2b799249eedb88757ca47b11b48a9cfc  pass16/synth.v
   f6f5087c1e98906d812a2b19bd98d32d  pass15/groute.odb
   f6f5087c1e98906d812a2b19bd98d32d  pass16/groute.odb
   6118b58b6a522715fb1d2640d64db05f  pass15/final.def
   6118b58b6a522715fb1d2640d64db05f  pass16/final.def
   gds_same: 18246588 and 18246588 records, 0 differ apart from the dates

The stages at a fixed thread count repeat exactly, so the global route, the
final DEF and the GDS (``scripts/gds_same.py``, which compares the records
apart from the dates of BGNLIB and BGNSTR) are run pass15's. The sign-off
wrote the same 15 figures to ``runs/signoff.csv`` as run pass15, and the
stage margins, the clock report and the picture are the same files. Every
figure of run pass15's record holds for this run (Run pass15, sections 1 to
4).

An earlier form of the assertion guard kept a register in each unit that
has assertions, set by the first reset. Its synthesis gave 70,591 cells
against 70,395, and a form with the register's update in an assertion
action gave 70,514. Yosys numbers its internal objects in the order in which
it reads them, and one object more changes the names, the order of the
mapping and so the netlist. The flag now lives in the package and is
written by an assertion's action in the reset pipe and read only by
assertions, which leaves the read design unchanged, object for object.

2. Sign-off
===========

The recorded sign-off passes every check that has something to judge. The
function group now runs twelve bench runs on the RTL and on both netlists
from three random starts and from all ones (gatesim, 24 items), with
coverage and the default mutant draw as in CI. Every one of the project's
own scripts passes: the clock report, the SLVT share (1.71%), the hold
buffers (2.48%), the scan shift through all 16 chains, the four-state reset
simulation, the feed points and the port table.

3. Release Bars
===============

The sign-off with the release bars (``--release``) was run by hand on the
same build folder and clone once the recorded run had ended, and gives
**SIGNOFF PASS**: 30 checks pass, the lock and the record of figures (17 of
17) among them, and frozen, antenna, levels and faults have nothing to
judge. It took 31 min.

4. DRC Windows
==============

The sign-off's deck ran on 94 of the die's 470 windows of 10 um without a
judged marker. Run pass15's draws with seeds 2 to 5 and seven more draws
ran on run pass15's database, whose GDS equals this run's apart from its
dates, and passed with no judged marker. The seven seeds were chosen from
seeds 6 to 46 by the windows that each draw clips before its deck runs:
those draws were stopped once their clips were written, and only the
chosen ones ran whole. The twelve draws cover 372 windows
(``drc_windows.txt``). Every channel window has been drawn. The 98 windows
not run are 95 over a macro and three logic windows in the die's north-west
corner, which hold filler only (1.8 and 1.9) and filler with 15 tap cells
and 22 logic cells (2.9). No draw of the 46 seeds whose windows are known
clipped those three.

5. Not Checked
==============

The 98 windows that no draw covered carry no DRC verdict. The picture shows
the final layout (``layout.png``, legend in ``layout_legend.txt``), the same
as run pass15's.
