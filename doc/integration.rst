.. ==========================================================================
.. integration.rst   Notes for the modem top
.. ==========================================================================

================================
Catboat-PMI Integration Notes
================================

1. Placement
============

Catboat-PMI is a 5:1 strip placed between the demodulator (north) and the
LDPC decoder (south). The estimate ports are on the west edge, for an
estimator that abuts the block, and the report ports on the east edge, for a
UCI encoder one block away. The north edge carries ``clk`` at its middle, the
two resets beside it and the scan ports. The south edge carries no pin. The
outline is frozen at RTL freeze, and the abstract (LEF) and timing models
(Liberty at each corner) are built by ``make views``.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's supply
mesh, and the M9 straps are its supply pins. The modem's grid is expected to
feed them at a VDD and a VSS site every 50 um in two rows, at a quarter and
three quarters of the strip's height. The block's static drop is judged at
those sites against 3% per rail, so the modem's own drop must be budgeted on
top of it.

2. Clocks
=========

``clk`` is the only clock input. ``rpt_clk`` is made inside the block from
``clk`` by a clock gate that passes every second edge, so both clocks share
the root at the north pin and no path between them needs an exception. The
report ports are timed on ``rpt_clk``, which the modem does not see
directly. ``rpt_phase`` is high in every ``clk`` cycle that ends on a rising
edge of ``rpt_clk``. The encoder must therefore run on ``clk`` and take the
report ports on the edges at which ``rpt_phase`` was high, for example by
using ``rpt_phase`` as the enable of its own clock gate.

The phase of ``rpt_clk`` is set again at every release of ``rst_n``.
``rpt_phase`` is held low while ``rst_n`` forces the divider, so a clock
gate enabled by it never passes core-rate edges to the encoder. The exact
cycles are in Catboat-PMI Interface, section 4.

3. Resets and Report Framing
============================

Both resets are synchronous and active low. ``rst_n`` clears the whole
block and ``rpt_rst_n`` only the report interface. Neither port accepts a
transfer while the logic behind it is in reset. After either reset the next
report sent is whole and starts with ``rpt_first``, and an encoder that sees
``rpt_first`` must discard any report it had not finished. The minimum
lengths are in Catboat-PMI Interface, section 4.

4. Scan
=======

The block has 16 scan chains with ports ``scan_in[15:0]`` and
``scan_out[15:0]``. The flip-flops are ``SDFHx1``, whose only output is QN,
so each chain inverts at every stage. ``scan_en`` high selects shift, opens
every clock gate and holds every SRAM idle. Shift runs at 100 MHz.
``scan_en`` must be tied low in functional operation and may change only
while the clock runs at the shift rate, so that a change has 10 ns to reach
every flip-flop. The flow times its paths in nine core cycles (9.16 ns).
