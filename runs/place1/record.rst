.. ==========================================================================
.. record.rst   Run place1, first full-size placement
.. ==========================================================================

=====================================
Run place1: First Full-Size Placement
=====================================

The first synthesis of the whole RTL gave 69,268 cells and 21,736 um2
including the macros. The flow placed it on a 475.5 x 95.1 um core with the
planned macro row. Functional-mode timing of the detailed placement at SS
was read outside the flow with ``constraints/func.sdc`` and placement
parasitics, and is given in the following table (``func_slack_by_unit.txt``).

==================  =========  ==========  ===========
Unit                Endpoints  Worst (ps)  TNS (ps)
==================  =========  ==========  ===========
combiner            519        -436        -92,357
ingest              85         -385        -27,530
mac_array           768        -377        -131,537
pursuit             194        -317        -24,822
rotation_search     45         -310        -7,593
quantizer           12         -233        -1,636
sequencer           193        -140        -9,143
==================  =========  ==========  ===========

The worst path of the combiner shows the cause. From ``u_combiner.step[0]``
to ``u_combiner.mu[12]`` the path has 30 cells, and 9 of them form one
AO21 chain, a ripple carry::

     2    1.4   18.6   30.6  545.3 v _090487_/Y (AO21x1_ASAP7_75t_L)
     2    1.6   20.9   31.9  577.2 v _090488_/Y (AO21x1_ASAP7_75t_L)
     ...
                            -436.0   slack (VIOLATED)

The generic adder map of Yosys builds ripple chains, which ABC does not
restructure, and the ABC target of the full period let every path relax to
it. The synthesis wire-free WNS was -114 ps. The fix was to map adders as
Kogge-Stone prefix trees and to give ABC a target of 700 ps (run place2).

The flow's own SDC, which leaves ``scan_en`` free for shift hold repair,
read -3,005 ps on the ``scan_en`` fan-out (``placed_slack_by_unit.txt``).
That net is held at 0 in the functional mode and is not a functional path.
