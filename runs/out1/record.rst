.. ==========================================================================
.. record.rst   Run out1, first placement in the outline of release 1.2
.. ==========================================================================

==========================================
Run out1: First Placement, Release 1.2
==========================================

Run out1 is ``make groute THREADS=12 BACKEND_THREADS=12`` of commit 0aa780c,
release 1.1's RTL in the outline derived again at 53% (Catboat-PMI
Specification, section 8.2). It was stopped during the global route's
repair once the placement had been read, since its worst path led to an RTL
change. Its placement and tree were also used to check the derivation.

1. Placement
============

With an ideal clock at SS the worst slack is -105.1 ps and the total -641.6
ps, against the aim of about -51 ps (``placed_slack_by_unit.txt``). Every
failing endpoint is one of the sequencer's ``issue_index`` registers, from
the op walker's ``op[26]``, the op's point. The path leaves the register in
the EB6/EB7 channel (x = 164 um), runs through three buffers to the east
end (x = 413 um), where the select of the chosen group stands beside the
group copy, and comes back to the decode at x = 165 um in the same cycle.
Lines from the report:

.. code-block:: text

   op[26]$_DFFE_PP_/QN      (SDFHx3_ASAP7_75t_R)  163.8 um  114.3   114.3
   place12592/Y             (BUFx10_ASAP7_75t_R)  307.4 um  128.7   302.2
   _093754_/Y               (NAND2x1_ASAP7_75t_R) 413.5 um   34.2   432.4
   _093757_/Y               (AOI21x1_ASAP7_75t_R) 333.4 um   46.1   666.9
   _093759_/Y               (NAND3x1_ASAP7_75t_R) 169.3 um   44.7   880.9
   issue_index[11]$_DFF_P_/D                                        1064.4   -105.1

The copy of the rotation search's groups was meant to keep the long wire
out of the decode, but its 16 bits feed a select whose output is only four,
so the placer put the copy and the select beside their source. In release
1.1 the same path was the worst at placement (-41.4 ps) and at global route
(-163.1 ps). The sequencer now selects the chosen group by the front
walker's point and carries it LEAD cycles to the op, so each stage has a
whole cycle for the wire (run out2).

2. Regions and Tree
===================

``region_units.txt`` counts the flip-flops of each unit and the cell area
in each region of the floorplan. The east end holds 1,989 um2 of cells
(43.2% of it): the report path, 2,357 of the pursuit's flip-flops and 70 of
the combiner's. Of the coefficient banks' 1,112 flip-flops, 763 stand in
their channels. The tree's eight taps serve from 1,190 to 3,707 flip-flops,
the east tap the most (specification, section 8.2). The picture
``placed.png`` shows the placement with the flip-flops of each unit in
their colours (legend as in run pass13).

The global route reached no overflow after 19 extra iterations. The run was
stopped in the repair that follows, so it has no routed timing.
