.. ==========================================================================
.. record.rst   Run place2, prefix adders
.. ==========================================================================

==========================
Run place2: Prefix Adders
==========================

The same RTL was synthesized with Kogge-Stone adders and an ABC target of
700 ps (``make place BUILD_DIR=... THREADS=8``). The netlist has 71,604 cells
(+3%), and the wire-free WNS moved from -114 ps to +91 ps. After placement,
functional-mode timing at SS is given in the following table
(``slack_by_unit.txt``).

==================  =========  ==========  ===========
Unit                Endpoints  Worst (ps)  TNS (ps)
==================  =========  ==========  ===========
ingest              61         -133        -1,527
mac_array           141        -116        -3,210
sequencer           81         -77         -2,880
pursuit             31         -72         -974
combiner            53         -47         -1,711
rotation_search     7          -18         -45
==================  =========  ==========  ===========

WNS is -133 ps and TNS -10.3 ns over 374 endpoints, against -436 ps and
-295 ns in place1. The remaining misses have three causes, each fixed in the
RTL:

- ``est_ready`` is computed from handshake signals that come from the
  centre and the east end of the strip, through two long buffered wires.
- The lane's output stage rounds by a general shift of 0 to 31, with the
  shift amount on a net of fan-out 28.
- The core reset leaves one register and reaches every control register of
  the strip through a chain of eight buffers, arriving at about 960 ps.

``placed.png`` shows the placement, coloured by unit for the cells that keep
a unit's name.
