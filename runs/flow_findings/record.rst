.. ==========================================================================
.. record.rst   Flow findings of run pass8 and their fixes
.. ==========================================================================

======================================
Flow Findings of Run pass8: Four Fixes
======================================

Run pass8 met sign-off, but its flow showed four faults: routed setup far
below the global-route estimate, false hold misses in the two-corner
sessions, a clock insertion that moved between runs with the same tree, and
an ECO that could spend margin. Each was traced on the databases of runs
pass7 and pass8 and fixed in the flow scripts. The fixes were judged on
pass8's placement through clock tree synthesis and global route
(``THREADS=8``), and on pass8's routed and final databases. No detailed
route or ECO was run.

1. Parasitic Estimate at Global Route
=====================================

In every run the routed setup slack was 35 to 70 ps below the estimate that
global route repaired against. On pass8 the estimate read +3.6 ps after
repair, and the same netlist read -41.5 ps routed and extracted. The worst
routed paths (``u_quantizer.cfg_far[*]``) run through long buffered wires,
and the estimate gave them +7.6 to +53.6 ps.

The flow took the platform's layer values, a correlation to other designs.
A least-squares fit of every extracted net's resistance and capacitance to
its routed length per layer (pass8's ``route.odb`` and ``route.spef``, 80,514
signal nets) gives the values of the following table. The cuts' resistance
agreed with the kit's figures.

=====  ===============  ===============  ===============  ===============
Layer  R platform       R extracted      C platform       C extracted
       (ohm/um)         (ohm/um)         (fF/um)          (fF/um)
=====  ===============  ===============  ===============  ===============
M2     46.2             30.7             0.185            0.154
M3     36.3             32.0             0.154            0.145
M4     20.3             18.2             0.189            0.194
M5     19.3             19.1             0.172            0.192
M6     11.9             11.9             0.176            0.190
M7     12.5             12.7             0.147            0.193
=====  ===============  ===============  ===============  ===============

The estimate thus made short nets on M2 and M3 too slow and long nets on
M5 to M7 too fast. Second, a routed net has more cuts than its global route.
The following table counts them for signal nets by routed length.

==============  ======  ======================  ======================
Routed length   Nets    V1 to V3, routed/est.   V4 and V5, routed/est.
==============  ======  ======================  ======================
5 to 20 um      10,322  1.89                    2.5 to 8.6
20 to 40 um     3,467   1.94                    1.79
40 to 80 um     3,799   1.94                    1.49
over 80 um      1,857   1.93                    1.39
==============  ======  ======================  ======================

On a long net the cuts carry about 40% of the resistance, so the estimate
missed a fifth of it. ``net10724`` on the worst path, for example, has 84
cuts routed and 40 in its global route.

The flow now sets the fitted layer values and gives each cut the resistance
of 1.9 (V1 to V3) or 1.4 (V4 to V6) cuts of the kit (``libraries.tcl``,
used by the global route stage). The following table compares the estimate
on pass8's ``groute.odb`` with the routed and extracted figure, at SS, over
the 3,000 worst endpoints.

==========================  ==========  ==============  =================
Estimate                    Worst (ps)  cfg_far[20]     Routed minus
                                        (ps)            estimate, median
                                                        and 10th pct (ps)
==========================  ==========  ==============  =================
Platform values             +3.6        +27.5           +22.1 / -29.4
Fitted layers only          +9.1        +38.4           +8.2 / -35.4
Fitted layers and cuts      -12.5       +11.0           +10.2 / -28.4
Routed, extracted           -41.5       -41.5           .
==========================  ==========  ==============  =================

With both corrections the estimate's worst endpoint is
``u_quantizer.cfg_far[24]``, one of the routed worst, and the gap on the
worst slack falls from 45 to 29 ps. Global route and repair on pass8's
``cts.odb`` then started its setup repair at the quantizer:

.. code-block:: text

      0* |  0 |   0 |  0 | 0 | 0 | +0.0% | -41.631 | -887.3 | -1823.9 | 276 | u_quantizer.cfg_far\[21\]$_DFFE_PP_/D
   final |  2 | 106 | 40 | 0 | 3 | +0.0% |   5.004 |    0.0 |     0.0 |   0 | u_mac_array.g_lane\[1\].u_lane.result_re\[22\]$_DFFE_PP_/D

Pass8's repair had started at ``u_mac_array.g_lane[1].u_lane.res[107]``.
The rest of the gap sits in single nets. ``_048461_`` runs 78 um on M6
between parallel wires and extracts at 0.27 fF/um, against 0.19 on
average, and ``net10724`` and ``net10723`` carry 0.4 to 0.6 kohm more than
estimated. No per-layer value can foresee that, so the ECO still has work
on such paths. Whether the corrected estimate brings the routed figure
closer was not measured, since no detailed route was run.

2. Hold at the Fast Corner Alone
================================

With both corners loaded in one session, OpenSTA gives a generated clock
the latest insertion of any corner as its late latency and the earliest as
its early one. At FF the report clock's registers thus capture with the SS
latency up to ``u_report_clock.u_gate.u_icg`` (36.2 ps at the port where FF
has 15.6 ps), and at SS they capture setup with the FF latency. Both errors
are pessimistic, so the flow repaired misses that did not exist. In pass8's
tree stage the worst was ``u_reset_pipe.rpt_sample_n`` at -82.2 ps.

Every stage now repairs setup and slow-corner hold in a session of the slow
corner alone, and fast-corner hold in a session of the fast corner alone
(``hold.tcl``, started by the stage script). On pass8's final layout with the
sign-off's extracted parasitics, the flow's constraints give the hold slacks
of the following table, against the sign-off's FF figures in both modes.

====================  =========  ===================  ======================
Session               Endpoints  Largest difference   u_reset_pipe.
                      compared   to sign-off (ps)     rpt_sample_n/SI (ps)
====================  =========  ===================  ======================
Slow and fast         33,240     82.9                 12.9
Fast corner alone     33,240     0.0                  95.8
Sign-off, FF          .          .                    95.8
====================  =========  ===================  ======================

The two-corner session read 148 endpoints of the report clock 10.8 ps low
on average. Their buffers from pass8 are still there (83 ps of padding at
``rpt_sample_n``). The fast session has no slow-corner setup to guard, so a
hold buffer could cost setup there. Setup is judged again by the next slow
session, and on pass8's placement it did not move.

===========================  ===============  ===============
Tree stage on pass8's        Pass8 flow       Split sessions
placement                    (two corners)
===========================  ===============  ===============
Worst hold before repair     -82.2 ps         -27.6 SS, -23.7 FF
Hold buffers after the tree  3,128            2,872
Setup after repair           -6.2 ps          -6.2 ps
Fast hold after repair       8.1 ps (mixed)   9.9 ps
===========================  ===============  ===============

3. Clock Tree Layers
====================

Pass8's routed ``clk`` insertion was 30 ps lower than pass7's with the same
tree. The routed clock nets of both runs are given in the following table,
with the tree taken as every clock net that drives no register or SRAM.

========================  ========  ========  ========  ========  ======
Nets                      M2, M3    M4        M5        M6        M7
========================  ========  ========  ========  ========  ======
Tree, pass7 (um)          337       1,067     4,575     3,301     252
Tree, pass8 (um)          292       337       4,459     4,052     274
Leaf, both (um)           13,700    450       30 to 57  0         0
========================  ========  ========  ========  ========  ======

Pass7's tree ran 730 um more on M4 (18.2 ohm/um) and 750 um less on M6
(11.9 ohm/um), most of it on the mid buffers' nets, with 368 fewer V5 cuts.
The global route put it there. For ``clk_mid_40_out`` its guides held 50 um
of M4 in pass7 and 36 um of M6 in pass8. The clock layer range of M5 to M7
was thus honoured only while those layers had room. In pass7 the grid's
M5-to-M8 via stacks left landings of M8's width on M6, which pass8's M7
straps removed. The leaf nets (788 nets, 14 mm) route as signals on M2 and
M3 in both runs, since the router applies the clock range only to nets that
drive no register.

The global route stage now measures the tree's guides by layer
(``groute_clock_layers.txt``) and records a failure, which ``make signoff``
reports, where more than 5% of its run lies outside
``CLOCK_ROUTING_LAYERS``. Pass7's global route gives 10.0% and
fails, pass8's 1.6%, and the new flow on pass8's placement 1.3%.

4. Margin by Stage and the ECO
==============================

``scripts/stage_margins.py BUILD_DIR`` prints the worst slack of each stage
from its reports and fails where a figure is missing. On pass8's folder it
fails, since that flow wrote no one-corner hold. For the new flow on pass8's
placement (``--last groute``) it gives the following table, in ps.

==========  ========  =======  =======
Stage       Setup SS  Hold SS  Hold FF
==========  ========  =======  =======
placement   -37.6     23.7     .
cts         -6.2      9.8      9.9
groute      3.6       23.1     5.8
==========  ========  =======  =======

Placement times ideal clocks at SS only, so it gives no FF hold. The route
stage now reports its SS slack after extraction, and the ECO's fast session
measures the routed FF hold before it repairs.

Pass8's ECO repaired at zero margin and was judged only by the sign-off. It
now repairs fast hold first, in its own session, then setup with a margin of
5 ps and slow hold, as global route does. Where setup or either hold ends
below the routed database's figure it records a failure in
``eco_margin.txt``, which ``make signoff`` reports, and goes on to route, so
that the rest of the sign-off still runs. On
pass8's routed database the ECO, stopped before its detailed route, gave the
figures of the following table.

==========  ================  ======================
Figure      Routed database   ECO, before its route
==========  ================  ======================
Setup SS    -41.5 ps          +9.2 ps
Hold SS     17.2 ps           22.8 ps
Hold FF     4.5 ps            5.2 ps
==========  ================  ======================

The fast session added 2 hold buffers, and the slow session 19 buffers for
slew and 5 threshold swaps for setup. Each check was seen to fail: the ECO's
fast-hold check against a routed figure of 100 ps, the stage table on
pass8's folder, and the layer check on pass7's global route. The routed
parasitics are read onto nets that the ECO has split, which leaves those
nets partly annotated (STA-1651), as in pass8's ECO.

5. Run pass9a
=============

The first full run of the three-lane design with these changes (run pass9a,
commit 10afdbc) stopped in global route. The fast-corner session there
read the main session's segments back and routed its hold buffers
incrementally, and the main session's own incremental route after repair
stopped at ``GRT-0229`` (a vertical edge usage of 65,535, an underflow),
after a setup repair that had removed 24 buffers. Pass8's repair had
removed one. Two changes followed. Setup repair at global route and in the
ECO keeps existing buffers (``-skip_buffer_removal``), and the global route
stage routes every net again should the incremental route still fail. Fast
hold at global route is judged only, and repaired after the tree and in the
ECO. The same global route on pass9a's tree then completed.

6. Not Checked
==============

No detailed route or ECO route was run, so the routed effect of the new
estimate and the ECO's final figures are open. The next full run gives them.
The margin check of the ECO compares figures that the ECO computes with the
routed parasitics, on which new cells have none yet. The 5% limit on the
tree's layers rests on the two runs above.

7. Estimate at Global Route Against Run pass9's Extraction
==========================================================

In run pass9 the estimate of global route read -129.8 ps of setup slack,
and the same netlist read -87.0 ps routed and extracted. Global route and
detailed route hold the same 95,116 cells with the same masters, so the two
were compared path by path at SS, with the flow's constraints and the
supply-port guard of the tree stage. One session read ``groute.odb``, its
segments and the estimate as the hold session of global route does, the
other ``route.odb`` and ``route.spef``:

.. code-block:: text

   read_db groute.odb; read_sdc flow.sdc; set_propagated_clock [all_clocks]
   set_estimate_rc; set_routing_layers -signal M2-M7 -clock M5-M7
   read_global_route_segments groute_segments.txt
   estimate_parasitics -global_routing [-spef_file ...]
   report_checks -path_delay max -from CK -through ... -to D -format json

The worst endpoint is the same in both (``u_quantizer.cfg_far[5]``), but
over many endpoints the gap is a spread rather than an offset. On the 2,755
endpoints below 100 ps routed, the estimate reads 4.3 ps above the routed
slack on average, with a standard deviation of 27.0 ps. The 100 worst routed
endpoints therefore read 27.2 ps above and the 100 worst estimated ones
37.2 ps below, and the worst slack takes the low tail. Repair at global
route works on that tail, which keeps the two selections apart.

The estimate was checked term by term. A resistance set to zero in turn
for each cut and for M2 and M3 shows what the estimate counts for every
unit of the global route's segments. M4 to M7 carry no stubs and were
taken at their segment lengths. The following table compares it with
the routed signal nets of 5 um and more (20,647 nets).

=========  ===================  ================
Item       Counted in estimate  Routed
=========  ===================  ================
V1 cuts    2.04                 1.05
V2 cuts    1.13                 2.39
V3 cuts    1.00                 2.43
V4 cuts    1.01                 1.68
V5 cuts    1.00                 1.31
V6 cuts    1.00                 1.41
M2 length  1.32                 0.97
M3 length  1.07                 1.07
=========  ===================  ================

The estimate adds a V1 cut and an M2 stub from every pin to its gcell
center. With the fitted 1.9 cuts on each, a pin carried 67 ohm of V1
against 18 ohm routed, and on M2 a third more wire than routed. On the other
hand, pass9's routes have more V2 and V3 cuts than pass8's, and its routed
layers are more capacitive, 0.180, 0.206 and 0.202 fF/um on M2, M4 and M6
against 0.154, 0.194 and 0.190 fitted on pass8.

The estimate now takes these counts. Each cut carries the kit's resistance
times the routed count over the counted one, and M2 is scaled down by its
stub. The layer capacitance is pass9's fit on the routed lengths, and the
layer resistance is set so that two-pin nets, whose whole resistance lies
between driver and load, match their extraction. The following table gives
the extracted net totals over the estimated ones.

======================  ======  ==================  ==================
Nets by routed length   Nets    R, two-pin nets     C, all nets
======================  ======  ==================  ==================
Signal, 5 to 20 um      9,679   0.814 to 1.018      0.981 to 0.997
Signal, 20 to 80 um     8,314   0.877 to 0.970      1.017 to 0.986
Signal, over 80 um      2,654   0.928 to 0.996      1.042 to 0.999
Clock                   871     0.714 to 0.773      0.841 to 0.864
======================  ======  ==================  ==================

The same endpoints and the same paths give the gaps of the following table,
estimate minus extraction in ps, as mean and standard deviation. Launch and
capture are the clock arrivals at the two registers, and the data part runs
from the launch clock pin to the endpoint.

=========================  ============  ============  ============  ============
Figure                     100 worst     100 worst     100 worst     100 worst
                           routed,       routed,       estimated,    estimated,
                           before        after         before        after
=========================  ============  ============  ============  ============
Slack                      +27.2 / 37.4  +26.6 / 37.6  -37.2 / 23.7  -31.6 / 23.7
Launch clock               +27.2 / 3.5   +24.8 / 3.4   +28.4 / 5.3   +25.5 / 4.9
Capture clock              +26.1 / 4.4   +24.4 / 4.6   +28.4 / 4.6   +26.6 / 4.7
Data, wires                -16.9 / 22.1  -21.2 / 23.4  +19.9 / 17.2  +16.7 / 17.1
Data, cells                -10.3 / 15.8  -5.0 / 16.1   +19.1 / 12.2  +17.7 / 11.9
=========================  ============  ============  ============  ============

Over the 2,755 endpoints below 100 ps routed, the mean gap is 4.3 ps before
and 5.7 ps after, and the deviation falls from 27.0 to 25.6 ps. The worst
estimated slack moves from -129.8 to -140.9 ps, and the total from -2,280
to -1,890 ps (routed -1,026 ps). Slow-corner hold reads 4.6 ps where it read
6.1 ps (routed 8.2 ps).

The correction thus fixes the estimate's counting but narrows the spread
only a little. The spread sits in single nets. ``net14713`` on 16 of the
routed worst paths has 79 V2 cuts routed and 14 in its global route, and
its wire reads 38 ps fast. ``net13021`` on the worst path has a global route
10% longer than its route and a slew of 730 ps at its load, and it reads 34
to 36 ps slow before and after. No layer value foresees either.

The clock reads about 25 ps slow at both registers. Its nets extract at 14%
less capacitance than estimated (0.131 fF/um on M5, where signal nets have
0.190), and their cut stacks to M5 are routed as estimated. The
estimate takes one value per layer for clock and signal nets alike (a
``set_wire_rc -clock`` leaves it unchanged), so this part stays. It cancels
in register-to-register slack to 2 ps or less, but it makes the estimated
insertion about 7% long.

Global route and repair were not run again with the new values on pass9.
Run pass10 then read -51.4 ps at global route and -54.6 ps routed and
extracted, and fast hold 0.2 against -2.3 ps (Run pass10, section 7).
