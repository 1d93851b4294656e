.. ==========================================================================
.. record.rst   Run place4, RTL timing fixes
.. ==========================================================================

===============================
Run place4: RTL Timing Fixes
===============================

The RTL of commit c89ff9d fixes the causes found in run place2: ``est_ready``
from registered local handshakes, one copy of the core reset register per
unit, the lane's rounding restricted to the shifts in use, a split final add
and accumulate in the lane, and shorter select logic in the sequencer,
pursuit and combiner. It was placed from a clean checkout of that commit
(``make place THREADS=8``). The netlist has 74,320 cells and 22,468 um2 with
the macros, and placement reaches 53% utilization. Functional-mode timing at
SS with ideal clocks and placement parasitics is given in the following table
(``slack_by_unit.txt``).

==================  =========  ==========  ===========
Unit                Endpoints  Worst (ps)  TNS (ps)
==================  =========  ==========  ===========
rotation_search     11         -70         -346
mac_array           124        -55         -2,177
quantizer           6          -34         -127
pursuit             10         -22         -70
combiner            3          -18         -49
==================  =========  ==========  ===========

WNS is -70 ps (6.9% of the period) and TNS -2.8 ns over 154 endpoints,
against -133 ps and -10.3 ns in place2. Ingest, the reset fan-out and the
sequencer no longer fail. The target of about 5% (-50 ps) is not met. The
rotation search's worst paths start at the sequencer's phase state, and the
lane's at its accumulate stage. An intermediate state of the same RTL,
placed before the last lane change and not committed, read -29 ps, so the
result moves by about 40 ps between syntheses of near-equal RTL.

The clock tree and global route were tried on the place2 database by the
back-end scripts. After the tree and repair the worst setup slack was -21 ps
and hold -79 ps. After global route and repair it was -1.4 ps and hold
-38 ps, with no overflow on any layer. Detailed routing of that database was
still running at about 30 violations when this record was written. Those
figures belong to the older RTL and are not sign-off figures.
