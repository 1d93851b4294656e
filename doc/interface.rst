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

``est_ready`` is low while either reset is active. It is also low while the
estimate buffers still hold the previous complete report (until that
report's projection ends) or no configuration set is free. The number of
cycles that ``est_ready`` stays low is not specified, and the outcome of a
stream does not depend on it.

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
group           [63:48]     rotation group of point p in [51+4p:48+4p],
                            0 for a point that is not configured
==============  ==========  ==============================================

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

4. Clocks and Resets
====================

4.1 Report clock
----------------

``rpt_clk`` is ``clk`` through a clock gate whose enable toggles every cycle,
so its rising edges fall on every second rising edge of ``clk``. While
``rst_n`` is low, and for the cycles of the reset pipeline after it, the
enable is held at 1 and ``rpt_clk`` runs at the ``clk`` rate. ``rpt_phase``
is held low during that time. After release the divide restarts, and
``rpt_phase`` is high again in each ``clk`` cycle ending on a rising edge
of ``rpt_clk``.

4.2 Resets
----------

Both resets are synchronous and active low. Their effects are given in the
following table.

===============  ==============================  ===========================
Reset            Clears                          Minimum length
===============  ==============================  ===========================
``rst_n``        the whole block, both domains,  8 ``clk`` cycles
                 error count and both
                 configuration sets
``rpt_rst_n``    the report interface            2 ``rpt_clk`` cycles
                 (``rpt_clk`` domain); the
                 packer drops the rest of the
                 report in flight
===============  ==============================  ===========================

Every report output (``rpt_valid``, ``rpt_first``, ``rpt_last``,
``rpt_data``) is reset to 0 on a ``rpt_clk`` edge before ``rpt_clk`` is
sped up, and stays constant until release. After ``rpt_rst_n`` alone, the
next report sent is whole and starts with ``rpt_first``; an encoder that
sees ``rpt_first`` discards any report that it had not finished.
