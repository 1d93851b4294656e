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

5. Sign-off
===========

The ECO left one resized cell overlapping a locked neighbour, which stopped
the finish stage (DPL-0033). For a first sign-off run the ECO's database was
legalized by hand with ``detailed_placement`` and finished without routing
the three nets of that cell again, and the whole sign-off ran on the result
(``signoff run ... -D build=DIR``, 35 minutes). The ECO script now leaves
resized cells free to move. The checks that failed on their own figures are
given in the following table. Lock, design, bench, coverage, mutants, size,
structure, crossings, equivalence, gate simulation, placement, macros, grid,
antenna, power, IR, corners, clocks, constraints, exceptions and goals
passed, apart from the rows that the pending list still held for them.

============  =================================================================
Check         Figure and cause
============  =================================================================
routing, lvs  3 nets open and 1 short at the hand-legalized cell
parasitics    the same 3 nets without parasitics
slack         setup -13.5 ps in func at SS, 3 endpoints near that cell
electrical    169 pins over the 320 ps slew limit at SS (ECO without repair)
drc           886 M6.W.2 and 189 V7.M7.EN.1 markers from the M5 to M8 stacks
rtl           3,439 registers unmatched or differing (names, see section 2)
record        no ``runs/signoff.csv`` yet
============  =================================================================

Figures of that run: power 122.07 mW, die 47,305 um2, cell area 13,015 um2,
wire 755,970 um, hold slack +0.25 ps, ``report_cycles`` 31,335.
