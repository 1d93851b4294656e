.. ==========================================================================
.. interface.rst   Ports, packet formats and report format
.. ==========================================================================

=========================
Catboat-PMI Interface
=========================

1. Ports
========

Catboat-PMI has one estimate stream in, one report stream out, two clocks
that share a root, two synchronous resets and the scan ports. Every port is
listed in the following table. Times are budgets outside the block.

========================  ===  =====  =====  =========  ==========================
Port                      Dir  Width  Edge   Clock      Budget (func)
========================  ===  =====  =====  =========  ==========================
``clk``                   in   1      north  .          983.04 MHz, 1,017.25 ps
``rst_n``                 in   1      north  clk        500 ps input delay
``rpt_rst_n``             in   1      north  rpt_clk    1,000 ps input delay
``est_valid``             in   1      west   clk        400 ps input delay
``est_type``              in   2      west   clk        400 ps input delay
``est_data``              in   128    west   clk        400 ps input delay
``est_ready``             out  1      west   clk        400 ps output delay
``rpt_valid``             out  1      east   rpt_clk    1,000 ps output delay
``rpt_first``             out  1      east   rpt_clk    1,000 ps output delay
``rpt_last``              out  1      east   rpt_clk    1,000 ps output delay
``rpt_data``              out  64     east   rpt_clk    1,000 ps output delay
``rpt_ready``             in   1      east   rpt_clk    1,000 ps input delay
``rpt_phase``             out  1      east   clk        400 ps output delay
``scan_en``               in   1      north  clk        500 ps (4 ns in shift)
``scan_in``               in   16     north  clk        500 ps (4 ns in shift)
``scan_out``              out  16     north  clk        500 ps (4 ns in shift)
========================  ===  =====  =====  =========  ==========================

Both streams use valid/ready. A beat is transferred on a rising edge of its
clock at which valid and ready are both high. Valid, type and data must be
held until the beat is transferred. The block never makes ``est_ready``
depend on ``est_valid`` in the same cycle, and ``rpt_valid`` with its data is
held until the encoder takes the beat. ``rpt_first``, ``rpt_last`` and
``rpt_data`` are free while ``rpt_valid`` is low, and ``scan_out`` is free
while ``scan_en`` is low.

The report stream is timed on ``rpt_clk``, which is ``clk`` divided by two
inside the block. ``rpt_phase`` is high in every ``clk`` cycle that ends on a
rising edge of ``rpt_clk``, so the encoder can sample the report ports on
the ``clk`` edges at which ``rpt_phase`` was high.

2. Estimate Stream
==================

2.1 Beat types
--------------

``est_type`` tells the kind of each beat. The types are given in the
following table.

==========  ==============  ==============================================
est_type    Beat            Action
==========  ==============  ==============================================
0           estimate        written to the estimate buffers of the report
                            being collected
1           configuration   starts the collection of a new report
2, 3        reserved        dropped and counted as an error
==========  ==============  ==============================================

2.2 Configuration beat
----------------------

The fields of a configuration beat are given in the following table. Bits
not listed are ignored.

==============  ==========  ==============================================
Field           Bits        Meaning
==============  ==========  ==============================================
point_mask      [3:0]       bit p set: transmission point p is configured
l_code          [11:4]      L of point p is 1 + bits [5+2p:4+2p] (1 to 4)
m_code          [14:12]     M, the number of FD bases, is 1 + m_code
report_id       [23:16]     returned in the report header
==============  ==========  ==============================================

A configuration beat with ``point_mask`` 0 is dropped and counted as an
error.

2.3 Estimate beats
------------------

A report carries 256 estimate beats for each configured point, the points in
ascending order. Within a point, beat ``i`` (0 to 255) is the address
``i = 16 * subband + 4 * antenna + port_pair`` and carries both
polarizations, as given in the following table. A complex value is
``{Q[31:16], I[15:0]}``, each a 16-bit two's complement number.

==============  ============================================================
Bits            Content
==============  ============================================================
[31:0]          polarization 0, port ``2 * port_pair``
[63:32]         polarization 0, port ``2 * port_pair + 1``
[95:64]         polarization 1, port ``2 * port_pair``
[127:96]        polarization 1, port ``2 * port_pair + 1``
==============  ============================================================

Port ``n`` (0 to 7) of a polarization is column ``n1 = n mod 4`` and row
``n2 = n div 4`` of the 4 x 2 array.

2.4 Collection rules
--------------------

The ingest collects one report at a time. Its outcome for each beat is given
in the following table. Every drop and every abandoned report adds one to an
8-bit saturating error count.

=====================================  =====================================
Beat                                   Outcome
=====================================  =====================================
configuration, collection idle         collection starts with this set
configuration, collection active       the active report is abandoned
                                       (error) and a new collection starts
configuration with point_mask 0        dropped (error); an active
                                       collection goes on
estimate, collection active            written; after the last beat the
                                       report is complete and queued
estimate, collection idle              dropped (error), which covers
                                       estimates before any configuration
                                       and extra beats
reserved type                          dropped (error)
=====================================  =====================================

When a report is complete, the error count is copied into its configuration
set and cleared. The report header returns the copy, so a drop is reported
with the first report completed after it.

``est_ready`` is low while either reset is active, from the cycles given in section 4. It is also low while the
estimate buffers still hold the previous complete report (until that
report's projection ends) or no configuration set is free. In every other
cycle ``est_ready`` is high, except for up to two cycles after a beat taken
while the last one or two estimate beats of a collection are outstanding.

The first beat of a report leaves only after the projection of that report
has ended and every report before it has been quantized. From the cycle in
which that beat is first offered, the estimate buffers are therefore
released and a configuration set is free, and ``est_ready`` must be high
within 8 ``clk`` cycles. The rule does not apply once the last estimate beat
of the next report has been taken, because the buffers then hold that
report, nor while either reset is active. The outcome of a stream does not
depend on the time that ``est_ready`` stays low.

3. Report Stream
================

3.1 Beats
---------

A report has ``3 + ceil(2 * S * M / 8)`` beats of 64 bits, where ``S`` is the
number of selections (Catboat-PMI Specification, section 3.5). ``rpt_first`` is high
on the first beat and ``rpt_last`` on the last. Beats 0 to 2 are given in the
following tables. Bits not listed are 0.

Beat 0, header:

==============  ==========  ==============================================
Field           Bits        Meaning
==============  ==========  ==============================================
report_id       [7:0]       from the configuration beat
point_mask      [11:8]      from the configuration beat
l_code          [19:12]     from the configuration beat
m_code          [22:20]     from the configuration beat
fd_mask         [31:24]     bit t set: tap t is one of the M FD bases
error_count     [39:32]     errors counted before the report completed
selections      [43:40]     S, from 1 to 8
sequence        [47:44]     report sequence number, modulo 16
group           [63:48]     rotation group of point p in [51+4p:48+4p],
                            0 for a point that is not configured
==============  ==========  ==============================================

The sequence number lets the encoder tell a lost or repeated report. The
first report sent whole after a block reset or a report reset carries 0,
and each report after it carries one more, so that 15 is followed by 0. A
report cut by either reset takes no number, and neither does a report that
the ingest abandons (section 2.4), since neither reaches the report stream
whole. The encoder expects 0 in the first report after ``rpt_first`` ends a
cut report or follows a reset, and otherwise one more than in the report
before. A report reset whose F1 comes after the last beat of a report was
taken leaves that report's number as it was sent, and the next report
carries 0 (section 4.4).

Inside the block the count is held in the ``clk`` domain. It is cleared
with the control registers of the ``clk`` domain by a block reset, and by a
report reset over the span in which the ``clk`` domain discards report
items (from the ``clk`` edge after F0 to the ``clk`` edge after G), and each
header beat that the block keeps for sending takes the count and advances
it. Releases up to 1.5 send 0 in bits [47:44] (section 5).

Beat 1, selections. Selection ``j`` is bits ``[8j+7:8j]``:

==============  ==========  ==============================================
Field           Bits        Meaning
==============  ==========  ==============================================
point           [1:0]       transmission point
beam            [4:2]       beam within the point's group
polarization    [5]         polarization of the candidate that won
valid           [7]         1 for ``j < S``; the byte is 0 otherwise
==============  ==========  ==============================================

Beat 2, strongest coefficient indicators. Point ``p`` is bits
``[8p+5:8p]``: the index of its strongest coefficient among that point's
coefficients in report order, 0 for a point without selections.

3.2 Coefficient beats
---------------------

Beats 3 onwards carry ``2 * S * M`` coefficient fields of 8 bits, eight to a
beat, field ``i`` in bits ``[8(i mod 8)+7 : 8(i mod 8)]`` of beat
``3 + i div 8``. The last beat is padded with zeros. Fields follow
selection order; within a selection polarization 0 comes first, and within
a polarization the FD bases in ascending tap order. A field is given in the
following table.

==============  ==========  ==============================================
Field           Bits        Meaning
==============  ==========  ==============================================
phase           [3:0]       16-PSK phase relative to the point's
                            strongest coefficient, 0 when amplitude is 0
amplitude       [6:4]       amplitude code, 0 to 7
nonzero         [7]         bitmap bit, 1 when amplitude is not 0
==============  ==========  ==============================================

3.3 Beat timing
---------------

The block bounds the time at which report beats are offered, counted in
``clk`` cycles. A beat is offered in the first ``rpt_clk`` cycle in which
``rpt_valid`` shows it, and taken on the edge at which ``rpt_ready`` is also
high. Each count runs from the ``clk`` edge named (R+5 for a block reset) to
the ``clk`` edge that begins the ``rpt_clk`` cycle in which the beat is
offered. The bounds are given in the following table.

===================  ========================================  ===============
Beat                 Counted from                              Offered within
===================  ========================================  ===============
first of a report    the later of the last estimate beat of    ``T1`` below
                     the report taken, the last beat of the
                     report before it taken, or the end of a
                     block reset
any other            the beat before it taken                  ``8 n + 6``
===================  ========================================  ===============

``n`` is the number of selection and polarization pairs whose coefficient
fields the beat holds (section 3.2), and 0 for beats 1 and 2. The
quantizer steps all 8 taps of every pair and reads only the FD bases, so a
pair takes 8 cycles whatever ``M`` is. The 6 cycles cover the pipeline from
the read to the report buffer and the output stage, and the pause of up to
3 cycles after the three header beats enter the buffer together. Beats 1 and
2 follow the header at once. The largest value of the bound over the beats
of a report is given in the following table.

=====  ============================  ========================  ==============
M      Largest ``n``                 Bound (cycles)            First
                                                               coefficient
                                                               beat
=====  ============================  ========================  ==============
1      8                             70                        70
2      4                             38                        38
3      4 (3 in the first beat)       38                        30
4      2                             22                        22
5      3 (2 in the first beat)       30                        22
6, 7   2                             22                        22
8      1                             14                        14
=====  ============================  ========================  ==============

With ``P`` configured points, ``S`` selections, ``M`` FD bases and ``L``
lanes (Catboat-PMI Specification, section 9),

``T1 = P A + 32 G + (S - 1)(185 + 72 G) + S (82 + 16 ceil(10 / L))
+ 5 ceil(16 S / L) + 8 M + D``,

where ``G = ceil(16 P / min(L, 2 P))`` is the number of groups of the energy
pass, ``A = 384 ceil(16 / L) + 2048 ceil(8 / L)`` the lane cycles of a point
in the rotation search, projection and subband DFT, and ``D`` is 437 at 3
lanes, 406 at 4 and 407 at 5. The terms follow the schedule of sections 9.1
to 9.3 of the specification: ``P A`` and 96 cycles of ``D`` are the three
array phases; ``32 G`` and 46 + ``L`` cycles of ``D`` are the energy pass;
each selection takes its scan and mark (66 cycles), and each but the last a
load frame and an update pass of at most ``G + 1`` groups of 72 cycles plus
81 cycles; the combining takes ``16 ceil(10 / L) S`` cycles of covariance,
``5 ceil(16 S / L)`` of combined coefficients, ``8 M + 1`` for the FD bases
and ``8 (4 ceil(4 / L) + 18)`` for the power iteration (208 or 176 cycles
in ``D``), with 6 cycles of ``D`` for the fix-up of the diagonal and the
last cycle of the FD bases; and the quantizer's first pass takes ``16 S``
cycles. The rest of ``D`` is the fill and handover cycles that the schedule
does not count, 78 in all: at most 8 at the ports, 8 in the pursuit, 52 in
the combining and 10 in the quantizer, the largest values measured in run
lat1 (Catboat-PMI Verification, section 3.1).

An update pass has at most ``G + 1`` groups. With ``Q`` the points that
still take part and ``C`` their chosen pairs, ``16 Q - 2 C`` slots take
part. Each group but the last either has ``min(L, 2 Q)`` members or closes
on a repeated bank, and then holds every taking slot of eight consecutive
slots, that is a slot of every bank of those points less the slots of
chosen pairs among them. Summed over the groups, which do not overlap, the
members are at least ``(groups - 1) min(L, 2 Q) - 2 C``, so a pass has at
most ``1 + 16 Q / min(L, 2 Q)`` groups, and that figure does not fall as
``Q`` grows to ``P``.

Some values of ``T1`` for ``M = 8`` are given in the following table, with
``S`` of 4 for one point and 8 otherwise.

=====  ========  ========  ========  ========
L      1 point   2 points  3 points  4 points
=====  ========  ========  ========  ========
3      12,182    25,971    37,099    48,763
4      9,241     18,517    26,293    34,069
5      9,163     18,360    25,064    32,304
=====  ========  ========  ========  ========

Neither bound applies to a report that follows a report reset, since the
block discards the rest of the cut report out of sight.

4. Clocks and Resets
====================

4.1 Report clock
----------------

``rpt_clk`` is ``clk`` through a clock gate whose enable toggles every cycle,
so its rising edges fall on every second rising edge of ``clk``.
``rpt_phase`` is high in each ``clk`` cycle that ends on a rising edge of
``rpt_clk``. An encoder that samples the report ports only on the ``clk``
edges that end such a cycle never sees an edge closer than two ``clk``
cycles to the one before, in operation or in reset.

While the block is in reset the enable is held at 1, so ``rpt_clk`` runs at
the ``clk`` rate and clocks the report domain into its reset state. The
divide restarts after release, and ``rpt_phase`` is low while the enable is
held.

4.2 Resets
----------

Both resets are synchronous and active low. ``rst_n`` is sampled on ``clk``
and ``rpt_rst_n`` on ``rpt_clk``. Their effects are given in the following
table.

=============  ====================================  =====================
Reset          Clears                                Minimum length
=============  ====================================  =====================
``rst_n``      the whole block, both domains, the    5 ``clk`` cycles
               error count and both configuration
               sets
``rpt_rst_n``  the report domain and the reports     1 ``rpt_clk`` cycle
               that section 4.4 cuts
=============  ====================================  =====================

A reset is held for its minimum length when it is low at that many
consecutive rising edges of its clock. Every output except ``scan_out``
resets to 0, and ``scan_out`` follows its chain.

4.3 Block reset
---------------

The sequence of the block reset is given in the following table, in which
E0 is the first rising edge of ``clk`` that samples ``rst_n`` low and R the
first that samples it high again.

========  ================================================================
Edge      Event
========  ================================================================
E2        ``est_ready`` is cleared
E3        the control registers of the ``clk`` domain are cleared,
          ``rpt_phase`` is low and the divide enable is held at 1
E3 or E4  the report domain is cleared on the first ``rpt_clk`` edge after
          E2, which is a divided edge
E4        ``rpt_clk`` rises on every ``clk`` edge from here to R+3
R+3       last ``rpt_clk`` edge at the ``clk`` rate, ``est_ready`` rises
          on this edge unless a report reset holds it low
R+4       the ``clk`` domain leaves reset
R+5       first divided ``rpt_clk`` edge, the report domain leaves reset,
          ``rpt_phase`` is high in the cycle that ends here
========  ================================================================

The reset reaches the divide enable through four registers, so E4 is the
first ``rpt_clk`` edge at the ``clk`` rate. A reset held for the five edges
E0 to E4 clears the report domain on that edge even at power-up, when the
divide is unknown, and every output has its reset value from E4 on.

Up to the edge that clears them the report outputs change only on divided
``rpt_clk`` edges, as in operation, and from it they hold 0 until the report
domain leaves reset. A beat may still be taken on that
edge. Everything the block holds is lost, including estimate beats taken up
to E2.
The report sequence number is cleared on E3 with the ``clk`` domain, so the
first report sent after R+5 carries 0 (section 3.1).

4.4 Report reset
----------------

The report reset passes through one ``rpt_clk`` register and one ``clk``
register. F0 is the first rising edge of ``rpt_clk`` that samples
``rpt_rst_n`` low and G the first that samples it high again. The report
domain is cleared on the next ``rpt_clk`` edge, F1, and leaves reset on
G+1, the ``rpt_clk`` edge after G. ``est_ready`` is cleared on F1 and rises
on G+1 unless section 2.4 holds it low.
The ``clk`` domain goes on working, and ``rpt_clk`` keeps its phase.

The report path holds one report at a time, since the first beat of a
report enters it only after the encoder has taken the last beat of the one
before. A report is cut when its first beat has entered the path before G+1
and its last beat has not been taken by F1. Its beats that were not taken by
F1 are discarded, up to and including its last beat, even where the block
produces that beat after G+1. At the ports, only a report whose last
estimate beat was taken before G+1 can be cut, and which of those are cut is
free; every other report is sent whole and in order. The next report is sent whole and starts with
``rpt_first``. An encoder that sees ``rpt_first`` discards any report that
it had not finished.

A report reset that overlaps a block reset ends with it when R+3 samples
``rpt_rst_n`` high; otherwise it goes on after R+5 and ends as above, with G
on a divided edge.

The report sequence number restarts at 0 with the report reset alone,
while the ``clk`` domain goes on working. The first report sent whole after
the reset carries 0, whether or not a report was cut, and a report whose
last beat was taken by F1 keeps the number that it was sent with (section
3.1).

5. Revisions
============

The interface follows the releases of the block. Its revisions are given in
the following table.

========  ========  ========================================================
Revision  Release   Change
========  ========  ========================================================
1         1.0       first issue
2         1.6       header bits [47:44] carry the report sequence number
                    (section 3.1), where releases 1.0 to 1.5 send 0
========  ========  ========================================================
