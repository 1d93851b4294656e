.. ==========================================================================
.. record.rst   Run pass14, a release run stopped at global route
.. ==========================================================================

==================================================
Run pass14: Release Run Stopped at Global Route
==================================================

Run pass14 is ``make signoff RUN=pass14 THREADS=12 BACKEND_THREADS=12`` from
a clean clone of commit 0ffda20 with an empty build folder, started at 14:45
on 2026-12-26. That commit had the M8 straps at a pitch of 10.2 um, so that
nine straps of each net fit the new core. Its placement and tree were those
of run out2 to the picosecond (-49.3 ps placed, 3,028 hold buffers in the
tree's repair), since the M8 pitch touches neither.

Its global route stopped with ``GRT-0116`` after 47.7 min. The first route
ran 54 extra iterations and ended with 113 overflows, where run out2's
ended without overflow after 36. The grid's M7 landings of the denser M8
took 323 of M7's routing resources (819,206 against 819,529), and the
route, which needed 36 iterations even in run out2, no longer converged.
Lines from the log:

.. code-block:: text

   M2     515667   281297   54.55%   1 /  0 / 18
   M4     826488   371330   44.93%   1 /  0 /  9
   M6     810046   305265   37.68%   2 /  0 / 85
   Total 4663893  1495187   32.06%   5 /  0 / 113
   [ERROR GRT-0116] Global routing finished with congestion.

The M8 pitch went back to 10.8 um (commit 7209023), which makes the grid
that of run out2, and the release run was started again as run pass15.
