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
held until the encoder takes the beat.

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
report's projection ends) or no configuration set is free.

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
``clk`` cycles at 3 lanes. The bounds are given in the following table. A
beat is offered in the first ``rpt_clk`` cycle in which ``rpt_valid`` shows
it, and taken on the edge at which ``rpt_ready`` is also high.

===================  ========================================  ===============
Beat                 Counted from                              Offered within
===================  ========================================  ===============
first of a report    the later of the last estimate beat of    11,683 cycles
                     the report taken, the last beat of the    for each
                     report before it taken, or the end of a   configured
                     block reset                               point
any other            the beat before it taken                  40 cycles
===================  ========================================  ===============

Neither bound applies to a report that follows a report reset, since the
block discards the rest of the cut report out of sight. More lanes shorten
the processing, so the bounds also hold at 4 and 5 lanes.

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
``rpt_rst_n``  the report domain and the report in   1 ``rpt_clk`` cycle
               flight
=============  ====================================  =====================

A reset is held for its minimum length when it is low at that many
consecutive rising edges of its clock. Every output resets to 0.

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
R+3       last ``rpt_clk`` edge at the ``clk`` rate, ``est_ready`` may rise
          after it
R+4       the ``clk`` domain leaves reset
R+5       first divided ``rpt_clk`` edge, the report domain leaves reset,
          ``rpt_phase`` is high in the cycle that ends here
========  ================================================================

The reset reaches the divide enable through four registers, so E4 is the
first ``rpt_clk`` edge at the ``clk`` rate. A reset held for the five edges
E0 to E4 clears the report domain on that edge even at power-up, when the
divide is unknown, and every output has its reset value from E4 on.

The report outputs change only on the edge that clears them, and they hold
0 until the report domain leaves reset. A beat may still be taken on that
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
G+1, the ``rpt_clk`` edge after G. ``est_ready`` is low over the same span.
The ``clk`` domain goes on working, and ``rpt_clk`` keeps its phase.

The report path holds one report at a time, since the first beat of a
report enters it only after the encoder has taken the last beat of the one
before. A report is cut when its first beat has entered the path before G+1
and its last beat has not been taken by F1. Its beats that were not taken by
F1 are discarded, up to and including its last beat, even where the block
produces that beat after G+1. The next report is sent whole and starts with
``rpt_first``. An encoder that sees ``rpt_first`` discards any report that
it had not finished.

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
