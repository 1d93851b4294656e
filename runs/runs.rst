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
route5     69d94d9   sign-off    -13        -27         0.3    0         1,075  74,704 cells, 10,582
pass6      3e55fd6   global rt.  3.4        0           -47    0         .      74,922 cells, 10,576
pass7      07aba67   routed      -35        -745        -28    0         0      74,922 cells, 10,576
pass8      96b2ae0   sign-off    6.7        0           4.6    0         0      74,922 cells, 10,576
=========  ========  ==========  =========  ==========  =====  ========  =====  ==========

A dot marks a figure that the stage does not give. Run place1 was
synthesized from the working tree before the RTL was first committed. From
route5 on, the figures are those of the last stage reached. For a run that
reached sign-off they are the sign-off's own setup and hold slack over both
modes and every corner, and the markers of the DRC deck in the rules that it
judges. Route5's routed layout carries one overlap that was legalized by
hand after its ECO, so its sign-off run found three nets open. Pass6 was
stopped in detailed routing to free memory for pass7, which has the same
placement. Pass7 was stopped in its ECO, after the first detailed route had
stopped at DRT-1231, to give its cores to pass8. Hold in the flow's
two-corner session is not a sign-off figure (Run route5, section 4). Each
run that decided something has a short record in its folder.
