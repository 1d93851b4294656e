.. ==========================================================================
.. runs.rst   Table of implementation runs
.. ==========================================================================

=====================
Catboat-PMI Run Table
=====================

Every run that decided something is listed in the following table. Timing
is the functional mode at the SS corner with 5% derate and 30 ps of setup
uncertainty, ideal clocks before the tree, and placement parasitics. Area is
the standard-cell area at synthesis (the macros add 11,938 um2).

=========  ========  ==========  =========  ==========  =====  ========  =====  ==========
Run        Commit    Stage       WNS (ps)   TNS (ps)    Hold   Overflow  DRC    Cells, um2
=========  ========  ==========  =========  ==========  =====  ========  =====  ==========
place1     f577366+  placement   -436       -294,618    .      .         .      69,268 cells, 9,798
place2     2badcb0   placement   -133       -10,347     .      .         .      71,604 cells, 9,835
place4     c89ff9d   placement   -70        -2,768      .      .         .      74,320 cells, 10,530
=========  ========  ==========  =========  ==========  =====  ========  =====  ==========

A dot marks a figure that the stage does not give yet. Run place1 was
synthesized from the working tree before the RTL was first committed. Each run has a short
record in its folder.
