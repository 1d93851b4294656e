.. ==========================================================================
.. integration.rst   Hand-off views and notes for the modem top
.. ==========================================================================

================================
Catboat-PMI Integration Notes
================================

1. Design
=========

Catboat-PMI is a 5:1 strip placed between the demodulator (north) and the
LDPC decoder (south). The estimate ports are on the west edge, for an
estimator that abuts the block, and the report ports on the east edge, for a
UCI encoder one block away. The north edge carries ``clk`` at its middle, the
two resets beside it and the scan ports over their chains. The south edge
carries no pin.

The block is handed over as GDS, a LEF abstract, Liberty timing models at
SS, TT and FF, the netlist with its scan chains, SPEF and the constraints of
each mode (section 8). Release 1.7 is a new layout in release 1.5's
outline, with the report sequence number of interface revision 2 in the RTL
(release 1.6 had added it to release 1.5's layout in metal alone) and a
clock gate in front of every SRAM (Catboat-PMI Specification, sections 10
and 11). Its pins keep their edges and order, and the scan ports follow
their chains (section 7). Every view is written by ``make views`` from the
signed-off database, and every figure of this document that depends on the
layout comes from a table generated from the same run. The tables name the
run and commit that they describe.

2. Abstract
===========

2.1 Outline and pins
--------------------

.. include:: generated/outline.rst

The signal pins lie on the block's edges, each on a single shape that
reaches the outline.

.. include:: generated/pins.rst

2.2 Changes from release 1.1
----------------------------

Release 1.2 has a smaller outline, derived again for the recovered size
(Catboat-PMI Specification, section 8.2). The macros, their channels and
the west edge keep their places, the die loses 14.96 um of width at the
east end and 2.97 um of height, and the pins follow the new edges. Every
signal port's place in both releases is given in the following table. The
supply straps keep their pitch, so the modem's feed sites move with the
die (section 3).

.. include:: generated/port_moves.rst

2.3 Keep-outs and routing over the block
----------------------------------------

Signals inside the block use M1 to M7, and its supply mesh uses M8 and M9.
The abstract therefore blocks M1 to M8 over the whole outline and blocks M9
everywhere except on the supply straps, which are the supply pins. The modem
top must place no cell inside the outline and route no wire over it on M1 to
M9. Its only connections over the block are the vias onto the M9 supply
straps at the feed sites of section 3. The signal pins are reached from
outside the outline on their own layers.

In release 1.4 the M8 and M9 straps are 2.0 um wide, the kit's greatest
width, where release 1.3 had 1.6 um. Their pitches and the centres of the
M9 supply pins are unchanged, so the feed sites stay where they were. A via
that the modem drops onto a pin must keep within the 2.0 um width and have
at least two cuts, as the kit's rules require for a wire of that width.

3. Supply
=========

The block has one supply net (``VDD``) and one ground (``VSS``), and the M9
straps are their only pins. The static drop was judged with the modem's grid
modelled as ideal supplies at two rows of sites, at a quarter and at three
quarters of the block's height. Each row has a ``VDD`` and a ``VSS`` site
every 50 um, and each site is a 16 um pad whose feed points are the places
where it crosses the straps of its net. The modem's grid must feed the
straps at those sites or more densely.

The drop in the following table is the block's own, from the feed sites to
the cells. The modem's drop up to the sites adds to it, so the sum is what
the block's cells see. The block's share of the 3% limit is 2.25% of each
rail, and the remaining 0.75% is the modem grid's.

.. include:: generated/drop.rst

The drop rests on estimates. The SRAM macros have only the kit's typical
views, and their power is the specification's figure of 2.0 mW for each
``fakeram_256x64`` and 1.0 mW for each ``fakeram7_256x32``, added to the
switching power of the workload simulation.

4. Clocks
=========

4.1 Clock entry and tree
------------------------

``clk`` is the only clock input. Inside the block a root buffer below the
pin drives a tree of SLVT buffers and clock gates, and ``rpt_clk`` is made
from ``clk`` by a clock gate that passes every second edge. Both clocks
share the root at the pin, so no path between them needs an exception. The
insertion and skew of the signed-off tree are given in the following table,
the SRAM clock pins included.

.. include:: generated/clock.rst

The port budgets of the interface (Catboat-PMI Interface, section 1) count
from the mean arrival of ``clk`` at the block's registers. The modem's tree
must therefore deliver ``clk`` to the block's pin earlier than to the
neighbouring registers by the mean insertion of ``clk`` in the table above,
at each corner. In run pass21 (commit d19dd59), the release run of release
1.7, that latency is 275.4 ps at SS, 212.9 ps at TT and 179.6 ps at FF, with
a skew of 44.9, 38.6 and 36.6 ps over the register and SRAM clock pins. The
timing models carry a span of insertion of their own
(section 5), which the port table uses.

From release 1.7 each SRAM's clock pin is driven by a clock gate of its own
at the end of its channel's chain, enabled on the cycles with an access and
held open by ``scan_en``. The gates are inside the tree, so the table above
includes them, and the modem sees no change at the ``clk`` pin. The block's
power at TT on the workload of the specification is given in the README
and in the run record of the release run.

Hold was repaired inside the block at every corner with the buffers given
in the following table.

.. include:: generated/hold_buffers.rst

4.2 Report clock and phase
--------------------------

The report ports are timed on ``rpt_clk``, which the modem does not see
directly. ``rpt_phase`` is high in every ``clk`` cycle that ends on a rising
edge of ``rpt_clk``. The encoder must run on ``clk`` and take the report
ports on the edges at which ``rpt_phase`` was high, for example with
``rpt_phase`` as the enable of its own clock gate. It must also change
``rpt_ready`` and ``rpt_rst_n`` only in the cycle after such an edge.

The phase of ``rpt_clk`` is set again at every release of ``rst_n``.
``rpt_phase`` is held low while ``rst_n`` forces the divider, so a clock
gate enabled by it never passes core-rate edges to the encoder. The exact
cycles are in Catboat-PMI Interface, section 4.1.

5. Port Timing
==============

The timing models have their arcs against ``clk`` only, because a model can
refer only to its own clock pins. The report ports (``rpt_valid``,
``rpt_first``, ``rpt_last``, ``rpt_data``, ``rpt_ready`` and ``rpt_rst_n``)
therefore appear as ``clk`` ports, and the modem's constraints must give
every path through them two ``clk`` cycles for setup and keep hold on the
launching edge (``set_multicycle_path -setup 2`` and ``-hold 1``). This
holds only when the encoder uses ``rpt_phase`` as section 4.2 requires.
``scan_en`` has no arc, since the functional models hold it low (section 7).

The port table below is generated from the three models and the port
budgets of the specification. For each port it takes the setup and hold of
an input, or the clock-to-output delay of an output at the budget's load,
and computes the time left to the neighbour after the setup uncertainty.
For an input this is the time from the neighbour's clock edge to the pin,
for an output the time from the pin to the neighbour's next capturing edge,
over two ``clk`` cycles for the report ports. The neighbour's clock edge is
taken at whichever end of the model's insertion is worse for the check. A
port misses when it leaves less than its budget, or when its hold margin
after the hold uncertainty is negative. Each row gives the worst port of its
group.

.. include:: generated/port_table.rst

6. Resets and Report Framing
============================

Both resets are synchronous and active low. ``rst_n`` is sampled on ``clk``
and clears the whole block, both clock domains, the error count and both
configuration sets. ``rpt_rst_n`` is sampled on ``rpt_clk`` and clears the
report domain and the reports that Catboat-PMI Interface, section 4.4, cuts,
while the ``clk`` domain goes on working and ``rpt_clk`` keeps its phase. The minimum length of each reset
is given in the following table.

=============  ==========================================================
Reset          Minimum length
=============  ==========================================================
``rst_n``      low at 5 consecutive rising edges of ``clk``
``rpt_rst_n``  low at 1 rising edge of ``rpt_clk``, that is at a ``clk``
               edge that ends a cycle with ``rpt_phase`` high
=============  ==========================================================

Neither stream accepts a transfer while the logic behind it is in reset, and
every output except ``scan_out`` resets to 0; ``scan_out`` follows its
chain. After either reset the next report sent is whole
and starts with ``rpt_first``. The encoder must discard any report that it
had not finished when it sees ``rpt_first``, since a reset in mid-report
cuts that report. The cycle-by-cycle sequences are in Catboat-PMI Interface,
sections 4.3 and 4.4.

From release 1.6 the header carries the report's sequence number in bits
[47:44]. The first report sent whole after either reset carries 0 and each
report after it one more, modulo 16, so the encoder can tell a lost or
repeated report (Catboat-PMI Interface, section 3.1). Releases up to 1.5
send 0 there. Release 1.7 has the number in the RTL, with the same rule.

7. Scan
=======

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``. The flip-flops are ``SDFHx1``, whose only output is QN,
so each chain inverts at every stage. No chain mixes the two clocks, so one
chain holds the ``rpt_clk`` flip-flops alone and is the shortest. The scan
ports stand over their chains, so their places follow the chains: in
release 1.1 all 32 scan ports moved along the north edge against release
1.0, and every other pin of the abstract stayed where it was. In release
1.2 every pin moved with the outline (section 2.2). In release 1.6 the four
registers of the report sequence count joined chain 13 by metal after
``u_packer.discard``, so that chain is four flip-flops longer and no port
moved. Release 1.7 is placed and stitched again, with the count registers
among the packer's flip-flops, so its scan ports stand over its own chains.
The chains are given in the following table.

.. include:: generated/scan.rst

The order of the flip-flops along each chain is in the chain file of the
hand-off (section 8). ``scan_en`` high selects shift, opens every clock gate
and holds every SRAM idle, so in shift ``rpt_clk`` follows every edge of
``clk``. Shift runs with ``clk`` at 100 MHz.

``scan_en`` must be tied low in functional operation and may change only
while ``clk`` runs at the shift rate. It must reach the pin within its
functional budget after a ``clk`` edge (Catboat-PMI Interface, section 1).
Inside the block a change then settles at every
flip-flop and clock gate within nine core cycles (9.16 ns) on the ``clk``
flip-flops and four report cycles (8.14 ns) on the ``rpt_clk`` ones, which
is before the next shift edge. That settling time is a multicycle path of
the flow's constraints. The sign-off modes hold ``scan_en`` constant and do
not time its change.

7.1 Spare cells
---------------

The block holds 23 islands of spare cells for changes after tape-out that
keep every base layer (Catboat-PMI Specification, section 8.4). Each island
has four ``SDFHx1`` on the clock tree (two of them on ``rpt_clk`` in the
island nearest the report clock gate) and 34 gates, with every input on a
tie cell of its island and every output open. A metal-only change keeps
every cell, with its place and master, and so every layer up to the cells'
own M1. It is made on the final database in the following order, which release
1.6 carried out (its change script is in the repository at that release's
commit, Catboat-PMI Specification, section 10).

1. Read the final database with the libraries of the slow corner and start
   an incremental global route (``global_route -start_incremental``). The
   session changes connections only, so it needs no constraints. No command
   that adds, moves, resizes or removes a cell may run, repair commands
   included.
2. Choose spares by name (``spare_i*``) near the logic to be changed. Clear
   the dont_touch mark of each chosen cell and of its tie net first, since
   the database refuses to disconnect a pin from a dont_touch net.
3. Disconnect the chosen inputs from the tie net and connect them, and the
   outputs, to the functional nets. A spare flip-flop keeps its clock pin,
   and its SI and SE stay tied unless it also joins a chain. Mark the tie
   net dont_touch again, since it still holds the island's unused inputs.
4. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``),
   the new nets, the functional nets that gained or lost a pin and the tie
   nets, then end the incremental global route (``global_route
   -end_incremental``) and run ``detailed_route``. The global router prints
   nothing in either step, but it routes exactly the nets whose pins
   changed, new nets included, and writes their guides; a net whose guides
   are only cleared is not among them, which is what run pass17 met. The
   detailed router routes the nets without wires and keeps every other
   wire. In release 1.6 all 45 changed nets had guides and wires within 12%
   of their pins' half perimeter (the scan enable net aside, which spans its
   44 loads), no other net's wires changed (``touched_nets.py`` on the two
   DEFs), and the route took 20 min at 8 threads, most of it in pin access
   and two passes over the whole block (66 markers, then none).
5. Write the database, extract the whole block, and time setup and hold at
   both corners in both modes, one corner in each session. A miss is mended
   with another spare buffer or inverter, from step 2.
6. Write the GDS and sign off with a ``[frozen]`` table that keeps the
   ports, pins, pin order, outline, placement, base layers and clock tree,
   and lists the used spares as exceptions.
   ``scripts/spare_cells.py --used`` with the same names checks that every
   other spare is still unused. The kit's LEF carries no antenna data, so
   check_antennas finds nothing to judge and long new wires are best kept
   on the upper layers.

The filler cells are not removed, since no cell moves.

8. Hand-off Views
=================

``make views`` writes every view into the build folder's ``views`` folder,
and ``make refresh-views`` copies the LEF and the three Liberty models into
the repository's ``views`` folder, where sign-off compares them with the
views just built. ``make port-table`` and ``make handoff-tables`` regenerate
the tables of this document from the same build and the sign-off report. The
views are given in the following table.

===========================  ===========  ==========================================
File                         Committed    Content
===========================  ===========  ==========================================
``catboat_pmi.gds``          no           layout, SRAM cells empty
``catboat_pmi.lef``          yes          abstract: outline, pins, obstructions
``catboat_pmi_SS.lib``       yes          timing model, SS corner
``catboat_pmi_TT.lib``       yes          timing model, TT corner
``catboat_pmi_FF.lib``       yes          timing model, FF corner
``catboat_pmi.v``            no           netlist, without fill and taps
``catboat_pmi_scan_chains``  no           chain, position, instance and clock of
                                          every scan flip-flop (text)
``catboat_pmi_SS.spef``      no           parasitics, with a copy for TT and FF
``catboat_pmi_func.sdc``     no           functional mode constraints
``catboat_pmi_shift.sdc``    no           scan shift constraints
===========================  ===========  ==========================================

The following points apply to the views.

- Each timing model is written in an OpenROAD session of its own corner,
  from constraints that leave ``clk`` without a driving cell, so that no
  arc counts a driver that the modem's tree replaces. They are written with
  the sign-off derates of 5% on cells and wires and 10% on the SRAMs.
- The SRAMs have only the kit's typical views at every corner, so their
  delays and checks in the SS and FF models are estimates.
- The kit has one set of RC rules, so the SPEF is the same at every corner.
- The constraints of each mode are written with the port budgets resolved
  to a reference register near the mean clock arrival, so they need no
  project script to be read.
- The Liberty models list ``VDD`` and ``VSS`` as inputs without arcs. They
  must be connected as the supply pins of the abstract.
- The SRAM cells in the GDS are empty, since the kit has no layout for
  them. The modem's GDS must supply them.
