.. ==========================================================================
.. record.rst   Run route5, first routed layout
.. ==========================================================================

==================================
Run route5: First Routed Layout
==================================

Run route5 is the first layout of the current RTL taken through detailed
routing. It was built from commit 69d94d9 with ``make route THREADS=8`` and
``BACKEND_THREADS=8``, then through the ECO and finish stages of that commit.
It decided three changes, each made in the following commit.

1. Detailed Route
=================

The trial on the older RTL had stalled at about 30 violations after 40
iterations, all of them Rect Only and spacing markers on the clock trunk's
nets of double width. The trunk took the default rule here, and the router
ended with no violation after 28 minutes. Global route had no overflow on
any layer.

2. Register Names
=================

The sign-off's RTL comparison on this run's placed netlist left 3,106 RTL
registers without a partner and found 3,437 next states that it could not
match, among them the pursuit's shift tables. Synthesis had optimised the
arrays before the registers were named. Synthesis now maps arrays to
registers right after elaboration, and the same comparison on the new
netlist proves all points but two, which rest on random cycles.

3. Clock Tree
=============

The tree had one root wire to four taps. The following lines are from
``scripts/clock_report.py`` on the routed database with its extracted
parasitics, functional mode at SS.

.. code-block:: text

   func  SS  clk      sinks  15729  mean  367.2  min  323.4  max  404.2  skew  80.7
   func  SS  rpt_clk  sinks     71  mean  347.0  min  338.1  max  351.7  skew  13.5
   FAILED: func SS clk: skew 80.7 ps over 80
   FAILED: func SS clk: insertion 404.2 ps over 350

The path to the latest register shows where the time goes. The outer taps
were 154 ps after the root's output, through 180 um of trunk wire, while the
inner taps were padded by two buffers to match. Each tap's net carried up
to 37 mid buffers over 120 um, and the mid buffers were padded by up to
three more buffers to the latest of them. About 140 ps of the insertion was
padding.

The next runs split the trunk. Run pass6 kept one trunk wire but used eight
taps, which cut the mid buffers' target from 384 to 368 ps at placement
parasitics. Run pass7 drives the eight taps from one buffer in each half of
the strip and builds the tree of SLVT cells, and its taps needed no padding.

4. Timing
=========

The table gives the worst slack of the functional mode at SS and FF as the
flow measured it at each stage.

=================================  ==========  ========  ============
Stage                              Setup (ps)  TNS (ps)  Hold (ps)
=================================  ==========  ========  ============
Detailed placement, ideal clock    -130.6      -4,745    .
Tree and repair                    -1.3        -2.8      -72.3
Global route and repair            -0.8        -0.8      -58.7
Routed, extracted, before the ECO  -68.8       -1,132    -36.3
After the ECO                      1.6         0         -40.9
=================================  ==========  ========  ============

At placement the worst path ran from ``above_best`` in the combiner through
an OR3x1 at 252 ps of slew, a sizing fault that the tree stage's repair
removed. The remaining hold figure is a single endpoint, the first flip-flop
of the report clock's scan chain, and belongs to the flow's two-corner
session. There the report clock takes the slow corner's latency up to its
gate at the fast corner too. It is not a sign-off figure.
