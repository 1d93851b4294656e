.. ==========================================================================
.. record.rst   Run area1, registers of the lane schedule
.. ==========================================================================

==============================================
Run area1: Registers of the Lane Schedule
==============================================

Release 1.0 has 83,427 cells at synthesis, three lanes, against 74,904 for
the earlier four-lane RTL (commit 96b2ae0), which had one lane more. This
run counts where the difference lies before the RTL is changed. Both
designs were synthesized with the units kept apart (``make synth
SYNTH_UNITS=1``) by the synthesis script of commit 2da3ef6, on commit
b49df40 (three lanes) and on 96b2ae0 (four lanes). Cells and area come from
``unit_cells.py`` and flip-flops from ``register_groups.py``, which counts
them by unit and by RTL register with the indices dropped. The raw tables
are ``units_3.txt``, ``units_4lane.txt`` and ``registers.txt``.

1. Size by Unit
===============

The units are compared in the following table. Areas are those of the
standard cells, without the macros. The by-unit sums lie 7% above the flat
counts, because optimization across units is lost.

===================  ===============  ===============  =======  ======  ======
Unit                 Three lanes      Four-lane RTL    Change   Flops   Flops
                     cells / um2      cells / um2      cells    (3)     (4)
===================  ===============  ===============  =======  ======  ======
``pursuit``          23,360 / 3,651   15,845 / 2,609   +7,515   7,122   5,515
``combiner``         14,646 / 1,936   9,620 / 1,236    +5,026   2,477   1,781
``rotation_search``  6,673 / 835      5,042 / 620      +1,631   666     481
``sequencer``        5,810 / 742      4,385 / 511      +1,425   1,114   603
``mac_lane``         22,416 / 3,074   29,872 / 4,091   -7,456   3,174   4,232
(all lanes)
``estimate_buffer``  1,901 / 313      2,394 / 412      -493     737     893
Other units          14,317 / 1,857   14,395 / 1,862   -78      2,629   2,629
Sum                  89,123 / 12,408  81,553 / 11,341  +7,570   17,919  16,134
===================  ===============  ===============  =======  ======  ======

The four units whose schedule was made general grew by 15,597 cells, and
dropping the fourth lane gave back 7,949. The flat design must lose about
13,500 cells to meet the size goal of 70,000.

2. Register Groups
==================

Every group that the general schedule added or widened is listed below
with what it holds, how long, how it grows with the lane count ``L`` and
whether a cheaper form can hold it. The cell savings are estimates from the
unit synthesis, to be replaced by the measured figures of the changes.

2.1 Pursuit
-----------

The pursuit's groups are given in the following table.

====================================  =====  ==========================  =========  =========  ============================================
Group                                 Flops  Holds                       Cycles     Grows      Cheaper form
====================================  =====  ==========================  =========  =========  ============================================
``residual_hold``                     576    updated residual word of    3          3 x 64 L   None needed. The write is eight cycles after
                                             each member                                       the read only because of the blocked read
                                                                                               pattern. With reads on even and writes on
                                                                                               odd ages five cycles apart, the word is
                                                                                               written as it is formed.
``g_residual`` products               192    both products of a word,    1          2 x 32 L   None needed once no word is late. The
                                             picked for late words                             product registers already hold them.
``write_data``                        512    write word of each of the   1          8 x 64     A word for each lane and a registered
                                             eight banks                                       one-hot bank select.
``g_queue.entry``                     228    energies and drops waiting  up to 2 L  38 x 2 L   Entries that stay in place, with read and
                                             for the table                                     write pointers, in place of a shifting queue
                                                                                               with three selects a bit.
``history``, ``stage``, ``gather``    313    three group records, the    152 and 1  47 + 4 L   Narrower records, and the pass-end flag
                                             command and the gathered                          registered beside the running maximum.
                                             group
``held_re``, ``held_im``              228    rho or the energy of each   up to      2 x 38 L   Kept. The clamp of each member can be judged
                                             member                      14 L                  once, for the member at the head.
``gain``, ``product``, ``stream``     576    gains of two groups, two    2 to 90    32 L each  Kept. Both gain sets are live, and the
                                             products, the read word                           products and the read word meet in the write
                                                                                               cycle.
====================================  =====  ==========================  =========  =========  ============================================

The energy table (64 x 37 bits) and the selected residual (16 x 64 bits)
were in the four-lane design too. The table is read at its head and written
at its tail in every cycle of a pass, which a single-port macro can't do,
and no macro is free to hold the residual during the pursuit. Both stay in
flip-flops.

2.2 Combiner
------------

The combiner's groups are given in the following table.

====================================  =====  ==========================  =========  =========  ============================================
Group                                 Flops  Holds                       Cycles     Grows      Cheaper form
====================================  =====  ==========================  =========  =========  ============================================
``slot``, ``slot_copy``               576    four words a parity,        4 to 5     fixed      A line of five words a parity that moves
                                             indexed by antenna                                every cycle, so that each word is read at a
                                                                                               fixed age and the 16-to-1 operand selects
                                                                                               become 4-to-1.
``tap_low``, ``tap_high``             288    T of the eight taps         phase      fixed      Kept. A turning ring was tried and cost 374
                                                                                               cells more.
``gathered``, ``gathered_power``      161    a lane result and a square  1          by L       The z word can share the wide field, since
                                             after the first OR level                          they are never taken in one cycle.
``lower_im``                          96     conjugate parts below the   phase      fixed      Kept. Its reads are decoded entry by entry,
                                             diagonal                                          so no read of entries 6 and 7 is undefined.
``item_delay``, ``issue_delay``       116    the item and the read on    5 and 8    fixed      Second counters that run behind the first.
                                             their way to the lanes
``g_lane.row_pick``                   63     row select, kept copies     1          5 L        Kept, since the copies keep the operand
                                                                                               selects off the schedule decode.
====================================  =====  ==========================  =========  =========  ============================================

The per-lane selects of the general schedule cost more than their
registers: the z word select (about 1,400 cells), the u selects (about
1,000, shared between z and the rows of w) and the covariance operand view
(about 1,000, already folded by synthesis).

2.3 Rotation Search and Sequencer
---------------------------------

The groups are given in the following table. ``T`` is ``(L + 1) div 2``.

====================================  =====  ==========================  =========  =========  ============================================
Group                                 Flops  Holds                       Cycles     Grows      Cheaper form
====================================  =====  ==========================  =========  =========  ============================================
Power trees                           345    magnitudes, carry-save      1 of 2     115 L      ``T`` trees, each taking two lanes in turn,
                                             rows and rounded power of                         since beams arrive every second cycle. The
                                             each lane                                         rounding is exact in carry-save form, so no
                                             (``magnitude_*``,                                 per-lane adder is needed.
                                             ``sum_b``, ``carry_b``,
                                             ``term_c``)
``sum_d``, ``carry_d``, ``terms_e``   86     carry-save sum of the L     1          by depth   One carry-save accumulator over two cycles.
                                             terms
``chain``                             192    result words shifted to     1 to L     64 L       Removed. Each lane's word is chosen from the
                                             the bank command                                  lane output, which holds it until the next
                                                                                               result.
``hold``                              96     the first result of a lane  4 to 8     32 L       Shared with the DFT tap buffer.
``taps``                              256    eight DFT taps              up to 16   fixed      Only the taps of groups before the last. The
                                                                         K8                    last group's are read from the lanes.
====================================  =====  ==========================  =========  =========  ============================================

3. Changes and Outcome
======================

The changes that landed are given in the following table, with the unit
synthesis of each unit before and after its changes (same script, ABC's
buffers kept as in section 1). Each commit names the register group of
section 2 that it answers and its own figures.

=========================  ===============  ===============  ============
Unit                       Before           After            Flip-flops
                           cells / um2      cells / um2      before/after
=========================  ===============  ===============  ============
``pursuit``                23,360 / 3,651   20,215 / 3,135   7,122 / 5,947
``combiner``               14,646 / 1,936   12,245 / 1,622   2,477 / 2,329
``rotation_search``        6,673 / 835      4,958 / 605      666 / 445
``sequencer``              5,810 / 742      4,611 / 568      1,114 / 763
=========================  ===============  ===============  ============

Two changes were taken back after the placement of the integrated RTL (run
integ4, ideal clock, SS), because each gave a unit's worst path. The
pursuit's insert queue as a ring put a six-way select of its head ahead of
the insert subtraction (-150.4 ps into ``energy_table[63]``), and the
combiner's scan of T through the selects of the T adds put the scan flag
ahead of every T add (-96.2 ps into ``tap_low``). Together they had saved
294 cells. With both taken back, the worst delay in ABC's own timing fell
from 843 to 753 ps (781 ps for release 1.0). ABC recovers area up to that
delay on every other path, so the MAC lanes' accumulate paths were mapped
slower with the two changes in (-91.6 ps at placement in run integ4).

The schedule review found one fault in the new sequencer (Catboat-PMI Plan
Review, section 4, case A1), fixed with no register at three lanes.

The flat synthesis of the release commit is given in the following table.
ABC's fanout buffers are removed after mapping, since global placement
removes every synthesis buffer before it places.

====================================  ===========  ==========  ===========
Synthesis                             Cells        Area um2    Flip-flops
====================================  ===========  ==========  ===========
Release 1.0 (run pass12)              83,427       12,029      17,814
This RTL, ABC's buffers kept          75,697       10,882      15,913
This RTL, ABC's buffers removed       70,553       10,506      15,913
====================================  ===========  ==========  ===========

The goal of at most 70,000 cells is missed by 553 after three attempts:
the register changes above (83,427 to 75,697), synthesis without ABC's
buffers (70,553), and Han-Carlson in place of Kogge-Stone adders, which gave
70,070 cells before the two changes were taken back but a longer ABC path
(824 against 753 ps) and so slower logic everywhere. What is left is
mostly the energy table and the selected residual of the pursuit (64 x 37
and 16 x 64 bits, read and written in every cycle of a pass), the lanes'
operand and read selects and the MAC lanes themselves, which the general
schedule did not change.
