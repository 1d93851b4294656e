.. ==========================================================================
.. record.rst   Run out2, placement and global route of release 1.2
.. ==========================================================================

=================================================
Run out2: Placement and Global Route, Release 1.2
=================================================

Run out2 is ``make groute THREADS=12 BACKEND_THREADS=12`` of release 1.1's
RTL with the sequencer's chosen group carried from the front walker (commit
2010986), in the outline of release 1.2 and with release 1.1's power grid.
Its placement and tree are those of runs pass14 and pass15, and its global
route that of run pass15, whose grid is the same. Run pass14's denser M8
changed the global route's resources, and its route did not converge.

1. Placement
============

With an ideal clock at SS the worst slack is -49.3 ps and the total -181.5
ps, within the aim of about -51 ps (``placed_slack_by_unit.txt``), against
-105.1 ps in run out1 and -41.4 ps in run pass13. The sequencer's
``issue_index`` registers now have +319.3 ps. The worst paths are the
quantizer's own square-to-power adder and the combiner's gathered tap
powers, both inside their units. The quantizer's state to its far
configuration copy, the other path that was the worst at global route in
every release, has +49.5 ps here. Lines from the report:

.. code-block:: text

   u_quantizer.x_square[5]      u_quantizer.power[31]        -49.3
   u_quantizer.x_square[5]      u_quantizer.power[30]        -48.5
   u_combiner.gathered_power[0] u_combiner.tap_low[1][23]     -9.9

``region_units.txt`` gives the flip-flops of each unit and the cell area of
each region. The east end holds 1,964 um2 (42.7%), and 784 of the
coefficient banks' 1,112 flip-flops stand in their channels.

2. Global Route
===============

The global route ends without overflow after 36 extra iterations (run
out1: 19). Usage by layer is given in the following table.

=====  ==========
Layer  Usage
=====  ==========
M2     57.5%
M3     40.2%
M4     43.3%
M5     17.8%
M6     37.7%
M7     3.8%
=====  ==========

The map ``congestion.png`` (``scripts/congestion_map.py``, 5 um bins, the
highest usage of any layer, white to red) shows the densest region in the
band at x = 225 to 255 um, over CB0 to CB3 in the strip's middle, where
M4 carries the horizontal runs between the strip's halves: 21 bins reach
90% or more, up to 93.1%, against 88.2% at the same place in run pass13
(``congestion.txt``). The east end averages 32.1% and the band 58.4%.

Timed on the global route at SS, the worst slack was -403.6 ps before the
stage's repair and -21.9 ps after it (TNS -49.6 ps), against -179.2 and
-163.1 ps in run pass13. The paths before the repair were not reported.
After it the worst run from CB7's read data to the sequencer's operand
registers, and from the rotation search to the front walker:

.. code-block:: text

   g_coef_bank[7].u_coef_bank.rdata[43]  u_sequencer.seq_op[235]   -21.9
   g_coef_bank[7].u_coef_bank.rdata[43]  u_sequencer.seq_op[59]    -13.9
   u_rotation_search.valid_a             u_sequencer.front[23]     -10.7

The stage took 41.2 min, of which the global route itself 23.0 min, beside
run pass14's placement and an ECO trial (run pass13: 17.5 min in all).
