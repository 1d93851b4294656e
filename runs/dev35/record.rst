.. ==========================================================================
.. record.rst   Run dev35, development build of release 1.7 to route
.. ==========================================================================

==================
Run dev35
==================

Run dev35 is a development build of release 1.7 at 8 threads, from synthesis
to the detailed route, in a clone of commit 932653b with the SRAM gates, the
``scale_select`` copy and the tree script's gate handling applied on top
(committed next as a734ab0), and with the second repair round of the global
route stage added to its copy of ``flow/route.tcl`` (committed later as part
of d19dd59). Its RTL benches, coverage, mutants and faults ran from the same
clone. It is not a sign-off run, and it decided four things, given below
(``reports.txt`` holds the report lines).

1. Gates in the Mouth's Place
=============================

The first tree script hung each SRAM gate behind its channel's mouth buffer.
With a buffer and a gate in a row, four of the nine SRAM pairs came 1.9 to
7.0 ps behind their channel registers after the tree, against the 10 ps
lead that the chains aim at. That first tree stage also stopped at its last
step, because its script was edited while the stage was reading it (an
OpenROAD session reads its script as it goes). The second script puts a
channel's two gates in the mouth buffer's place, where both SRAMs are
gated, and the head of the chain drives them. The pairs then came 3.3 to
20.7 ps ahead, as the following lines of ``cts_branches.txt`` give (mean,
least and greatest SRAM arrival, then the channel registers' mean, in ps at
SS on the placement estimate).

::

    SRAM channel at 309.4 um     2    301.9    301.4    302.3   registers 307.4
    SRAM channel at 356.9 um     2    309.4    308.9    309.9   registers 312.7
    SRAM channel at 396.0 um     2    289.4    288.8    290.0   registers 306.1

The fast corner's hold repair after the tree inserted 3,030 buffers, where
run pass20 (release 1.5's layout) inserted 3,013.

2. Second Repair Round at Global Route
======================================

The global route read -436.7 ps of setup before its repair. The first
repair round ended at +5.2 ps on its own estimate, and after the
legalization of its buffers and the incremental route the stage read -92.1
ps (TNS -437.3 ps), as runs pass17 and pass18 did (-93.1 ps). The second
round on the new routes took it to +5.2 ps with TNS 0, by 14 threshold
swaps, and the incremental route after it kept that figure. The round is
in ``flow/route.tcl`` from commit d19dd59.

3. Route before the ECO Rounds
==============================

The detailed route gives -38.5 ps of setup at SS (TNS -913.2 ps), against
-58.9 ps in run pass18 (release 1.5) and -20.6 ps in run pass16 (release
1.3). The worst endpoints are the pursuit's ``pick`` registers from their
core reset copy ``u_reset_pipe.rst_core_n[14]``, through two BUFx2 of the
placement's repair with 132 and 166 ps of slew, and ``scale_select`` into
``wide_q`` (-36.7 ps). The coefficient bank to sequencer paths of release
1.5 are not among them. The ECO rounds were not run.

The tree's routed lengths all pass, the closest net being
``clk_pad_166_out`` at 43.2 um of its 46.9 um limit (7.9%), with the tree
script of this run and the length check before its guard band.

4. Register Copy Merged
=======================

In this run's ``synth.v`` the pursuit has no ``late[8]``: synthesis merged it
into the kept copy ``scale_select``, which drove all 102 pins of both
selects. The fix keeps ``late`` as well (commit b6c73a3). In a synthesis of
that commit ``late[8]`` drives 21 pins and ``scale_select`` 64.

5. Benches and Checks
=====================

On this clone's RTL the bench passed at four and five lanes
(``make bench-lanes``, 12 of 12 runs at each, reports of 31,067 and 30,063
cycles) and from the random power-up starts (``make bench-power-up``), and
the sign-off's lock, design, bench (44,315 cycles at three lanes),
coverage, mutants and faults checks passed, the mutants with the five
survivors of release 1.6. The early sign-off on the tree database passed
its placement, exceptions, constrained and sdc checks.
