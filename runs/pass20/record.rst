.. ==========================================================================
.. record.rst   Run pass20, the clean release run of release 1.6
.. ==========================================================================

==============================================
Run pass20: Clean Release Run, Release 1.6
==============================================

Run pass20 is the release run of release 1.6. It is ``make signoff
RUN=pass20 THREADS=12 BACKEND_THREADS=12`` from a clean clone of commit
68346e6 with an empty build folder, started at 15:28 on 2026-12-27, in a
clone beside the locked limits. It rebuilds release 1.5 as run pass18 did
and signs it off, then makes the report sequence change on its final
database in metal alone and signs that off in its own right (Catboat-PMI
Specification, section 10). It took 2 h 02 min to release 1.5's final database, 2 h 35 min to
release 1.5's sign-off and tables, and 3 h 43 min in all
(``stage_times.txt``): the change's stage 22 min, its synthesis 2 min, its
views 7 min and its sign-off beside its own scripts 35 min. The make target
exits without error. Release 1.5's sign-off gives **SIGNOFF PASS** (29
checks pass, and frozen, antenna, levels, faults and record have nothing to
judge), its ``synth.v`` has run pass18's MD5
(2b799249eedb88757ca47b11b48a9cfc) and its GDS equals run pass18's
(``scripts/gds_same.py``: 0 of 18,291,770 records differ apart from the
dates), so the frozen scripts stayed frozen. The change's sign-off gives
**SIGNOFF PASS**: 31 checks pass, frozen (9 of 9), equiv, rtl, bench,
gatesim and faults among them, and antenna, levels and record have nothing
to judge. Every one of the project's own scripts passes on both databases.

1. The Change
=============

Interface revision 2 puts the report's sequence number into bits [47:44] of
the header (Catboat-PMI Interface, section 3.1). The packer holds a 4-bit
count, cleared by the core reset and the report flush and advanced by each
kept header beat, and a header beat takes the count on its way into the
report buffer. The RTL and the bench of release 1.5 stay locked, and the
change is kept as patches (``eco/report_sequence/rtl.patch``,
``tb.patch``, ``model.patch``) that make applies to a copy in the change's
build folder. Synthesis of the patched RTL gives the netlist that the
change's equivalence check compares with.

The change uses 30 spares of island 21, in the east end 17 to 24 um south
of the header path: the four ``SDFHx1`` as the count registers and 26 gates
(two buffers, five NAND2, four NOR2, three XNOR2, one XOR2, four AOI21,
three AOI22, two INVx1, one INVx4 and one OAI21). Eight spares of the island
and every spare of the other 22 islands stay unused. The four registers
join scan chain 13 after ``u_packer.discard``, and eight cells of release
1.5 move one input each to a new net: the shared header gates of bits 44,
45 and 47 (``_096924_``, ``_096921_``, ``_110656_``), the four entry gates
of bit 46 (``_096920_``, ``_097074_``, ``_102926_``, ``_103190_``) and
``u_quantizer.item_valid``'s SI.

2. Route of the Changed Nets
============================

The script (``eco/report_sequence/eco.tcl``) reads release 1.5's final
database, checks the master of every net's driver that it reads, clears the
dont_touch marks of the chosen spares and their ties, moves the pins, marks
the ties again, destroys the wires of every net whose pins changed and runs
the incremental global route and the detailed route. 45 nets changed: the
30 new nets, the 10 functional nets that gained or lost a pin (``keep``,
the first word flag, ``~item_first``, the clear term, the three data bits,
bit 46's value, the discard flag's QN and its scan enable) and 5 tie nets.

The incremental global route prints nothing at either end, but it routed
exactly the 45 nets and wrote their guides: every one of them has guides
and wires in the result, within 12% of its pins' half perimeter (the scan
enable net, 156.6 um for its 48 pins, aside). The detailed router kept every
other wire. Its first pass over the whole block left 66 markers and its
second none, in 20 min at 8 threads and 22 min at 12. The comparison of
the two DEFs (``touched_nets.py``) gives::

    changed nets      45  (pins changed, routed again)
    touched nets       0  (same pins, wires rewritten by the router)
    other nets     83228  (wires as in the start)
    PASS every changed net routed, no other net rewired

The wire length grew by 386 um (857,419 to 857,805 um). The trial on run
pass18's database at 8 threads, run seq1 (with the files of commit c28252c) on a copy of it at 12 threads and
run pass20 wrote the same DEF (MD5 16a894f1dc85e5d084ce1a4d811f6229), so
the route repeats exactly at either thread count.

3. New Paths
============

The worst paths through each used spare's output and into each count
register's D and SI were timed with the change's extraction, one corner and
mode a session (``eco/report_sequence/timing.tcl``). The worst of them are
given in the following table, in ps, for the function mode, from the
``seq_*_new_paths.txt`` reports. In shift mode the same paths of the count
and the chain hold the same hold slack and over 9.2 ns of setup, and the
header select and bit 46 paths are not timed.

=====================================  ========  =======  ========  =======
Path (function mode)                   Setup SS  Hold SS  Setup FF  Hold FF
=====================================  ========  =======  ========  =======
Count next state, worst of the bits    158.4     110.8    586.6     49.6
Count bit 0 next state                 341.0     116.9    673.9     52.2
Header select, bits 44, 45 and 47      263.1     172.7    627.9     75.7
Bit 46 entry gates                     301.4     146.0    644.4     62.9
Count registers' outputs               595.3     54.9     797.1     23.1
Scan links in island 21                869.8     54.9     926.6     23.1
Discard flag to the first register's   873.3     58.0     929.2     24.0
SI
=====================================  ========  =======  ========  =======

The worst new path, count bit 3, keeps 158.4 ps at SS, short of the plan's
200 ps: its late input is the first word flag, whose NOR2 now drives 38.7
um to the island, and not ``keep`` (Catboat-PMI Plan Review, row R2). No
path needed a mend.

4. Figures against Release 1.5
==============================

The figures of release 1.5 (run pass18) and of the change are given in the
following table. They are the sign-off's, except the skew and insertion
with SRAM pins (``scripts/clock_report.py``), the SLVT and hold-buffer
shares and the tree lengths, which the project's scripts measure, and the
new paths, from the change's own timing sessions.

=====================================  ===============  ===============
Figure                                 pass18 (1.5)     pass20 (1.6)
=====================================  ===============  ===============
Setup, func SS (ps)                    +4.9             +4.9
Hold, func SS / FF (ps)                +18.8 / +5.0     +18.8 / +5.05
Setup, shift SS (ns)                   5.458            5.456
Pins over 90% of the slew limit, SS    0                0
Static drop, worse rail                1.92%            1.92%
``clk`` skew SS / TT / FF (ps)         48.0 / 39.1      48.0 / 39.1
                                       / 35.4           / 35.4
``clk`` insertion SS (ps)              292.9            292.9
``rpt_clk`` skew / insertion SS (ps)   15.0 / 286.2     15.0 / 286.2
Tree nets over their length limit      0                0
Cells placed / added / moved           82,875           82,875 / 0 / 0
Cell area (um2)                        13,246           13,246
SLVT share                             1.64%            1.64%
Hold buffers (um2)                     3,177 (324.2)    3,177 (324.2)
Spares used                            0                30 (island 21)
Scan chain 13 (flip-flops)             1,057            1,061
Wire length (um)                       857,419          857,805
Power at TT (mW)                       119.3            119.3
Synthesis cells (patched RTL)          70,377           70,369
=====================================  ===============  ===============

Every margin of release 1.5 holds on the changed layout
(``eco/report_sequence/margins.py``). The clock tree, its sinks and every
clock net's route are untouched, so the skew, insertion and tree lengths are
release 1.5's to the last digit.

5. Sign-off and Release Bars
============================

The change's configuration (``signoff/catboat_pmi_seq.toml``) includes the
locked limits, so its bars are release 1.5's. Its ``[frozen]`` table starts
from release 1.5's final database and keeps the ports, the netlist, the
pins and their order, the outline, the placement, the base layers and the
clock tree, with the 30 used spares and the 8 cells that read the new nets
as its exceptions; its goals hold the cells added, removed, moved and
resized at 0. The items of its recorded run are given in the following
table.

============  ========  ==================================================
Check         Items     Note
============  ========  ==================================================
frozen        9 of 9    the netlist's changes are the 38 excepted cells
equiv         6 of 6    against the resynthesized patched RTL, scan_en at 0
rtl           7 of 7    against the patched RTL, 1 of 49,770 points on
                        random cycles (``u_quantizer.y_square[62]``)
bench         15 of 15  the patched bench on the patched RTL
gatesim       24 of 24  the patched bench on both netlists
faults        3 of 3    the hand-made faults (a) to (c)
mutants       2 of 2    96.7% and 80%, the five known survivors
goals         6 of 6    0 cells added, removed, moved or resized
============  ========  ==================================================

The change's sign-off with the release bars (``--release``), run by hand
at 19:11 on the same build folder and clone after the recorded run, gives
**SIGNOFF PASS**: 32 checks pass, the lock (2 of 2) and the record of
figures (17 of 17, against the rows that the recorded run wrote) among
them, and antenna and levels have nothing to judge (36 min).

6. DRC Draws
============

The changed layout differs from release 1.5's only in the wires of the 45
changed nets and in the used spares' connections, which lie in 14 of the
die's 470 windows (``eco/report_sequence/windows.py`` on the DEF): 42.1,
42.2, 43.1, 43.2, 44.1 to 44.3, 45.1 to 45.4 and 46.2 to 46.4, island 21
in 43.1 and 44.1. Four ``--seed`` draws of release 1.5 hold those windows
between them (8, 5, 17 and 33, from ``runs/pass18/drc_windows.txt``), and
each was run with ``--only drc`` and an output folder of its own on run
seq1's GDS, which run pass20's equals (``scripts/gds_same.py``, 0 records
differ apart from the dates). All four pass with no judged marker, in 32
to 35 min each at two threads, and with the sign-off's own draw they cover
272 windows, the 14 among them; the draws clipped the same windows as on
run pass18's layout (``drc_windows.txt``). The other windows hold no
changed wire or cell by the DEF comparison, so run pass18's draws of them
stand; this was not checked by a comparison of the windows' GDS clips,
whose records differ in order and names from run pass18's.

7. What Failed or Went Unchecked
================================

- Run seq1, the development run of the change on a copy of run pass18's
  build folder, failed the frozen check: its exceptions named the 30 used
  spares, none of whose kept properties changed (placement, base layers and
  clock tree), and the check fails an exception that matches nothing. The
  table now keeps the netlist too, whose changes are the 30 spares and the
  8 cells that read the new nets, and lists those 38 (9 of 9 items passed
  on seq1's database). Run seq1's record check failed as it ran without
  ``--record``.
- Run pass19, started at commit 8d9ec7a with that table, was stopped at its
  route stage and is not counted.
- The worst new path keeps 158.4 ps at SS against the plan's 200 ps (plan
  review row R2).
- In shift mode the change's own timing sessions, which have no port
  budgets, give -138.0 ps of hold at SS on port paths; release 1.5 gives the
  same in the same sessions, and the sign-off with its budgets gives +18.8
  ps (plan review row R14).
- The four-lane and five-lane benches were not run with the patched bench.
