.. ==========================================================================
.. record.rst   Runs pass6 to pass8, first full pass to sign-off
.. ==========================================================================

================================================
Runs pass6 to pass8: First Full Pass to Sign-off
================================================

Run pass8 is the first layout of the frozen RTL that meets every check of
the sign-off and every target of the project's own scripts. It was built
from commit 96b2ae0 with ``THREADS=8`` and ``BACKEND_THREADS=8``, the
synthesis, floorplan and pins being those of pass7, which the same commit
builds unchanged. Runs pass6 and pass7 share its synthesis and placement and
decided its clock tree and ECO.

1. Placement
============

Synthesis keeps the RTL's register names (Run route5, section 2) and gives
74,922 cells. Detailed placement with an ideal clock, scan flip-flops, 5%
OCV and 30 ps of uncertainty reads as follows at SS (``placed_slack_by_unit.txt``).

==================  ==========  =========
Unit                Worst (ps)  Endpoints
==================  ==========  =========
mac_array           -37.6       19
pursuit             -21.4       11
rotation_search     -7.0        3
==================  ==========  =========

WNS is -37.6 ps (3.7% of the period) and TNS -0.2 ns, inside the aim of
about -50 ps. Utilization is 52.6% at global placement.

2. Clock Tree
=============

The three runs differ in the trunk. The figures are the flow's balance
targets with placement parasitics, and the insertion and skew of
``scripts/clock_report.py`` on the routed database at SS.

======  ==========================  ==========  ==========  ==========
Run     Trunk                       Tap target  Mid target  Routed
======  ==========================  ==========  ==========  ==========
route5  one wire, 4 taps, LVT       216.9 ps    383.7 ps    404 / 81
pass6   one wire, 8 taps, LVT       238.6 ps    367.9 ps    not routed
pass7   halves, 8 taps, SLVT        203.1 ps    305.1 ps    335 / 64
pass8   halves, 8 taps, SLVT        203.1 ps    305.1 ps    305 / 54
======  ==========================  ==========  ==========  ==========

The last column gives the largest insertion and the skew of ``clk`` in ps.
Eight taps alone made the taps later, because the single trunk wire now
carried eight loads, but lowered the mid buffers' target by 16 ps. Splitting
the trunk at the halves let every tap arrive within 9 ps of the others with
no padding, and together with the SLVT cells it took a further 63 ps off the
target. Pass7 and pass8 build the same tree and differ only in the power
grid (M7 straps), and pass8's routed insertion came out 30 ps lower. That
difference lies in the routing of the clock nets and was not analysed
further.

3. ECO
======

Setup after global route and repair was +3.6 ps, and after detailed route
and extraction -41.5 ps (TNS -325 ps). The ECO repaired 19 slew violations
with 19 buffers and resized 5 cells, which gave +9.2 ps in the flow's
session. In pass7 its incremental detailed route had stopped twice at
DRT-1231 (a scan enable pin without an access point), so the ECO now routes
every signal net again along its guides. That took 26 minutes and ended
with no violation.

4. Sign-off
===========

The whole sign-off ran on pass8 in both modes at SS, TT and FF
(``signoff run signoff/catboat_pmi.toml -D build=DIR --record``, 25
minutes). Every check passed on its own figures. The verdict of that run
was FAIL only because the pending list still held a row for each check that
had not run on a layout before, and the command fails a row under which
nothing fails. With those rows removed, a second run gave the verdict in
the README. The main figures are given in the following table.

=========================  =====================================
Figure                     Value
=========================  =====================================
Setup slack                +6.7 ps (func, SS)
Hold slack                 +4.6 ps (func and shift, FF)
Port skew                  24.9 ps
Static drop                VDD 2.08% (14.6 mV), VSS 1.72% (12.0 mV)
Power at TT, workload      121.6 mW, of which macros 83.9 mW
DRC                        no marker in the judged rules
Router violations          0
RTL comparison             proved but 2 of 50,714 points
Coverage                   99.4% of lines, 99.2% of branches
Mutants                    96.7% of all, 90% of control
=========================  =====================================

The DRC deck ran on 98 of the die's 490 windows, as the sign-off draws
them, and 95,009 markers lie in 15 rules that stock blocks of the kit also
break, which the sign-off does not judge. The two RTL comparison points
that are not proved (``u_quantizer.x_square[62]`` and ``y_square[62]``)
rest on 20,000 random cycles. The drop and power rest on the SRAMs'
typical-only views and the macro estimates of the specification, so they
are estimates.

5. Own Checks
=============

The project's scripts ran on the same database and netlist.

=================================  ==========================================
Script                             Result
=================================  ==========================================
``clock_report.py``                ``clk`` 305.0 ps insertion, 53.7 ps skew
                                   at SS; ``rpt_clk`` 269.1 ps, 12.4 ps; both
                                   modes, every corner, PASS
``slvt_share.py``                  1.72% of 80,438 cells, PASS
``hold_buffers.py``                3,129 buffers, 2.48% of cell area, PASS
``scan_shift_sim.py``              16 chains, every bit, SCAN SHIFT PASS
``reset_sim.py``                   PASS
=================================  ==========================================
