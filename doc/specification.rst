.. ==========================================================================
.. specification.rst   Catboat-PMI algorithm and fixed-point formats
.. ==========================================================================

=============================
Catboat-PMI Specification
=============================

1. Design
=========

Catboat-PMI selects the multi-TRP Type II joint codebook of an NR handset
modem. It takes channel estimates for up to four transmission points of 16
ports in two polarizations, 16 subbands and four receive antennas, picks each
point's beams and the frequency-domain (FD) bases common to all points by
greedy residual-energy pursuit, quantizes the coefficients and sends the
report to the UCI encoder. The ports, packet formats and report format are in
the interface document (Catboat-PMI Interface).

A report is computed in phases on one shared array of ``LANES`` complex
multiply-accumulate (MAC) lanes:

1. rotation search, which picks each point's beam group;
2. projection onto the group's 8 beams;
3. subband DFT to 8 delay taps;
4. candidate energies;
5. pursuit, 1 to 8 selections;
6. receive combining;
7. FD basis choice, quantization and packing.

2. Notation and Arithmetic
==========================

All arithmetic is on two's complement integers. A complex value has 16-bit
real and imaginary parts unless a width is given.

==========================  ================================================
Name                        Definition
==========================  ================================================
``rnd(x, s)``               ``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0``
``sat16(x)``                ``x`` clamped to [-32768, 32767], each part
``cmul(a, b)``              ``(a.re*b.re - a.im*b.im, a.re*b.im + a.im*b.re)``
``conj(a)``                 ``(a.re, -a.im)``
``pow(a)``                  ``a.re^2 + a.im^2``, exact
``bitlen(x)``               bits of the unsigned ``x`` without leading zeros
                            (``bitlen(0) = 0``)
``W[k]``                    ``e^(-j 2 pi k / 16)`` as 16-bit numbers with
                            1.0 = 16384, ``k`` mod 16
==========================  ================================================

The twiddle table is given in the following table; the other entries follow
from ``W[k+4] = -j W[k]``.

===  =======  ========
k    re       im
===  =======  ========
0    16384    0
1    15137    -6270
2    11585    -11585
3    6270     -15137
===  =======  ========

A sum of products is formed exactly (the lane accumulators are 40 bits and
saturate, which no input reaches) and is then rounded and saturated once.

3. Algorithm
============

``h[p][q][sb][a][n]`` is the estimate of point ``p``, polarization ``q``,
subband ``sb``, receive antenna ``a`` and port ``n = 4 n2 + n1``. Only
configured points are processed. ``L[p]`` and ``M`` come from the report's
configuration set.

3.1 Rotation search
-------------------

The beams are the 128 oversampled DFT beams ``(l, m)``, ``l`` 0 to 15 and
``m`` 0 to 7. For each configured point, each polarization, each antenna and
the decimated subbands 0 and 8, the beam outputs are computed separably:

- ``t[l][n2] = sat16(rnd(sum over n1 of cmul(h[4 n2 + n1], W[n1 l]), 16))``
- ``y[l][m] = sat16(rnd(cmul(t[l][0], W[0]) + cmul(t[l][1], W[2m]), 15))``

Each output adds ``(pow(y[l][m]) + 8) div 16`` to the beam's energy, which is
a 32-bit unsigned word that saturates at ``2^32 - 1``. The energy of a beam
therefore sums 16 rounded terms (2 polarizations, 4 antennas, 2 subbands).
A term is at most ``2^27``, so a beam energy never exceeds ``2^31`` and the
saturation is never reached.

Beam ``(l, m)`` belongs to group ``g = 4 (m mod 4) + (l mod 4)`` as beam
``b = 4 (m div 4) + (l div 4)``. The score of a group is its largest beam
energy. The point's group is the one with the largest score, ties going to
the lowest ``g``.

A sum over the ``L[p]`` largest beam energies is not used as the score. The
two beams of a group that share ``l`` (``m`` and ``m + 4``) are orthogonal
over the two rows and together hold all the energy of that column. For a
single path such sums are therefore equal for the four values of
``m mod 4`` once ``L[p]`` is 2 or more, and the choice would fall to
rounding.

3.2 Projection
--------------

For the chosen group ``g = 4 q2 + q1`` and beam ``b = 4 k + i``, the beam is
``l = 4 i + q1``, ``m = 4 k + q2``, and

``y[p][q][b][a][sb] = sat16(rnd(sum over n of cmul(h[..][n], W[n1 l + 2 n2 m]), 17))``

for all 16 subbands and 4 antennas.

3.3 Subband DFT
---------------

``x[p][q][b][a][tau] = sat16(rnd(sum over sb of cmul(y[..][sb], W[sb tau]), 16))``
for taps ``tau`` 0 to 7.

3.4 Candidates and energies
---------------------------

Candidate ``c = 8 (2p + q) + b`` (0 to 63) is the vector
``x_c[k]``, ``k = 8 a + tau`` (32 values). Its energy is
``E_c = sum over k of pow(x_c[k])``, exact (37 bits).

3.5 Pursuit
-----------

The number of selections is ``S = min(8, sum of L[p] over configured
points)``. Each selection ``j`` from 0 to ``S - 1``:

1. A candidate is eligible while its point is configured, it is not chosen,
   and its point has fewer than ``L[p]`` selections.
2. ``s`` is the eligible candidate with the largest ``E_c``, compared with a
   strict greater-than, so ties go to the lowest index. The comparison
   starts from the first eligible candidate, so a candidate is selected
   even when every eligible energy is 0.
3. ``s`` and its other polarization ``s xor 8`` are marked chosen, and the
   point's count rises by one. Selection ``j`` records ``(p, b, q)`` of ``s``.
4. If ``E_s = 0`` the selection ends here. Otherwise, with
   ``n = bitlen(E_s)`` and ``r = floor(2^(n+15) / E_s)`` (17 bits), every
   candidate ``c`` that is not chosen and whose point is configured and has
   fewer than ``L[p]`` selections, counting this one, is updated:

   - ``rho = sum over k of cmul(conj(x_s[k]), x_c[k])``, exact;
   - ``rho' = rho div 2^(n-17)`` (floor) for ``n >= 17``, else
     ``rho * 2^(17-n)``, each part clamped to 20 bits
     [-524288, 524287];
   - ``g = sat16(rnd(rho' * r, 18))``, each part;
   - ``d = floor((g.re rho.re + g.im rho.im) / 2^14)``, and
     ``E_c = max(E_c - max(d, 0), 0)``;
   - ``x_c[k] = sat16(x_c[k] - sat16(rnd(cmul(g, x_s[k]), 14)))`` for every
     ``k``, with ``x_s`` as it was before the selection.

``E_s`` and ``x_s`` are the energy and residual of ``s`` as they stand at
the start of the selection. The candidates of a point that has all its
``L[p]`` selections are not updated, because they are never eligible again,
so leaving them out does not change the report. The updated residuals
``x_c`` serve only the following selections, so the updates of the last
selection do not change the report either. The coefficients reported are
those of section 3.3.

3.6 Receive combining
---------------------

The reported candidates are, in order, for each selection ``j`` its
candidates of polarization 0 and 1 (``2 S`` vectors ``v_r``, ``r`` 0 to
``2 S - 1``), taken from section 3.3.

1. ``R[a][a'] = sum over r and tau of cmul(v_r[8a + tau], conj(v_r[8a' + tau]))``,
   exact, for ``a <= a'``; ``R[a'][a] = conj(R[a][a'])``.
2. With ``mx`` the largest absolute value of any part of any entry and
   ``sh = max(0, bitlen(mx) - 15)``, every part becomes ``floor(part / 2^sh)``.
   The entries below the diagonal are shifted after the conjugate is taken,
   so such an imaginary part is ``floor(-im / 2^sh)`` of the exact upper
   entry's ``im``.
3. The start vector is ``u_a = (16384, 0)`` for the antenna ``a0`` with the
   largest real part of the shifted ``R[a][a]``, ties going to the lowest
   ``a``, and ``(0, 0)`` for the other antennas. Starting from it, four times:
   ``w_a = sum over a' of cmul(R[a][a'], u_a')``, exact; ``mu`` is the
   largest absolute value of any part of ``w``. If ``mu = 0``, ``u`` is
   unchanged. Otherwise every part becomes ``floor(part / 2^(bitlen(mu)-15))``
   when ``bitlen(mu) > 15``, and ``part * 2^(15 - bitlen(mu))`` otherwise.
4. ``z_r[tau] = sat16(rnd(sum over a of cmul(conj(u_a), v_r[8a + tau]), 17))``.

The start vector is a single antenna because an equal start on every
antenna is orthogonal to a path whose antenna vector is
``[1, j, -1, -j]``, and the iteration would then follow rounding residue.

3.7 FD bases
------------

``T[tau] = sum over r of pow(z_r[tau])``, exact. The ``M`` taps with the
largest ``T`` are the FD bases, ties going to the lower tap, and form
``fd_mask``.

3.8 Quantization
----------------

The coefficients of a point are its fields in report order (interface
document, section 3.2), with ``P = pow(z_r[tau])``. ``Pmax`` is the largest
``P`` of the point, and the reference is the first coefficient that has it.

- Amplitude: with ``k`` the smallest of 0 to 6 for which
  ``P * 2^k >= Pmax``, the code is ``7 - k``; with no such ``k``, or with
  ``Pmax = 0``, the code is 0.
- Phase index ``phi(z)`` of ``(x, y) = (z.re, z.im)``: with
  ``ax = |x|``, ``ay = |y|``, ``j`` is the number of true conditions among
  ``1024 ay > 204 ax``, ``1024 ay > 684 ax``, ``1024 ax < 684 ay`` and
  ``1024 ax < 204 ay``. Then ``phi = j`` for ``x >= 0, y >= 0``;
  ``8 - j`` for ``x < 0, y >= 0``; ``8 + j`` for ``x < 0, y < 0``;
  ``(16 - j) mod 16`` for ``x >= 0, y < 0``.
- The phase field is ``(phi(z) - phi(z_ref)) mod 16``, and 0 when the code
  is 0.
- The point's strongest coefficient indicator is the reference's index.

4. Work per Report
==================

A MAC is one complex product of a sum in section 3, the products by
``W[0]`` and the squares of section 3.4 included. The beam energies of
section 3.1, ``T`` and the quantization are not counted. The MACs of a full
report (4 points, each ``L = 2``, so ``S = 8``) are counted by the reference
model and given in the following table.

==================  =============================================  =========
Phase               Work                                           MACs
==================  =============================================  =========
Rotation search     64 vectors x (128 + 256)                       24,576
Projection          4 x 2 x 8 x 4 x 16 outputs x 8                 32,768
Subband DFT         4 x 2 x 8 x 4 x 8 outputs x 16                 32,768
Energies            64 candidates x 32                             2,048
Pursuit             440 candidate updates x 64                     28,160
Receive combining   10 x 128 + 4 x 16 + 16 x 8 x 4                 1,856
Total                                                              122,176
==================  =============================================  =========

Selection ``j`` updates at most the ``62 - 2j`` candidates that are not
chosen, 32 MACs for ``rho`` and 32 for the residual each, which gives the
440 updates. The table counts them as a bound, since the candidates of a
point that has all its selections are left out (section 3.5). A selection
with ``E_s = 0`` makes none. The 48 updates of the last selection (3,072
MACs) do not change the report.

The report interval is measured by the testbench as ``report_cycles`` in
the workload (Catboat-PMI Verification, section 4) and must not exceed
``max(38,000, 152,000 / LANES)`` cycles. The figures at each lane count are
given in the following table, and the schedule behind them is in section 9.

=======  ===============  ===========
LANES    report_cycles    Limit
=======  ===============  ===========
3        44,315           50,666
4        31,067           38,000
5        30,063           38,000
=======  ===============  ===========

5. Units and Memories
=====================

Every unit is one module. The units and their place along the strip are
given in the following table, from west to east.

===================  ========================================================  ==================
Module               Function                                                  Place
===================  ========================================================  ==================
``ingest``           stream parser, two configuration sets, error count        west end
``estimate_buffer``  EB0 to EB7 and their read pipeline                        over the EB pairs
``sequencer``        phase control and addresses of rotation search,           beside the array
                     projection and DFT
``twiddle_rom``      the 16 twiddles ``W[k]``                                  beside the array
``mac_array``        ``LANES`` complex MAC lanes (``mac_lane``)                over the CB pairs
``coef_bank``        one CB macro with its channel registers, eight copies     in each CB channel
``rotation_search``  beam energy terms, ES read-modify-writes, group choice    east of the array
``energy_buffer``    ES0 and ES1                                               east end
``pursuit``          candidate energies, running maximum, reciprocal,          east of the array
                     residual update, selections
``combiner``         covariance, power iteration, combined coefficients,       east of the array
                     tap powers ``T`` in registers, FD bases
``quantizer``        amplitude, phase and strongest coefficient                east end
``packer``           report beats in the ``clk`` domain                        east end
``report_if``        output stage in the ``rpt_clk`` domain                    east edge
``report_clock``     divide-by-two enable, report clock gate, ``rpt_phase``    east end
``reset_pipe``       reset sampling and distribution                           along the strip
===================  ========================================================  ==================

The 18 macros are the kit's single-port ``fakeram_256x64`` (16.72 x 42.0
um) and ``fakeram7_256x32`` (8.36 x 42.0 um), each behind a wrapper that
holds it idle while ``scan_en`` is high. Their contents are given in the
following table.

=========  ================  ===================================================
Macros     Kind              Contents
=========  ================  ===================================================
EB0-EB7    fakeram_256x64    estimates of point p, polarization q in EB(2p+q),
                             address ``16 sb + 4 a + port_pair``
CB0-CB7    fakeram_256x64    The horizontal beams ``t[l]`` of the rotation
                             search, as scratch in CB0 to CB(LANES-1). Then the
                             projected coefficients and the DFT taps of point
                             p, polarization q in CB(2p+q). The DFT writes the
                             residuals to the lower half at
                             ``16 b + 4 a + tau div 2`` and their unchanged
                             copy to the upper half.
ES0, ES1   fakeram7_256x32   beam energies of points 0 and 1 (ES0) and 2 and 3
                             (ES1) at ``{p mod 2, g, b}``; after the pursuit,
                             ES0 holds ``z_r[tau]`` at ``8 r + tau``
=========  ================  ===================================================

Each macro makes at most one access a cycle. Its read data appears 218 ps
after the clock in the kit's typical-only Liberty, and it needs 50 ps of
setup and hold on every input. Every macro input is driven by a register in
the macro's pin channel, and read data is captured by a register in the same
channel before any logic. Figures that rest on these views are estimates.

6. Clocks, Resets and Modes
===========================

``clk`` (1,017.25 ps) enters at the middle of the north edge. ``rpt_clk``
(2,034.5 ps) is ``clk`` through one kit clock gate whose enable toggles
every cycle, so both clocks share the tree's root and their rising edges
coincide. Every path between the two domains is an ordinary single-cycle
``clk`` path, and the design has no asynchronous input and no exception
between the clocks. The resets and ``rpt_phase`` are given in the interface
document (Catboat-PMI Interface, section 4).

Clock gates are instantiated through ``clock_gate``, one for each MAC lane
and one each for the rotation search, the pursuit table, the quantizer, the
packer and the ingest data registers, besides the report clock gate. From
release 1.7 each SRAM is clocked through a gate of its own in its wrapper,
enabled by its access (section 11.3). Every gate's test enable is
``scan_en``. The modes are given in the following table.

=======  ===========  ===================  ======================================
Mode     ``scan_en``  Clocks               Notes
=======  ===========  ===================  ======================================
func     0            clk 1,017.25 ps,     ``rpt_clk`` from edges 1, 2 and 5 of
                      rpt_clk 2,034.5 ps   ``clk``
shift    1            every clock 10 ns    every gate open, so ``rpt_clk`` is
                                           ``clk`` (edges 1, 2 and 3)
=======  ===========  ===================  ======================================

The flow replaces every flip-flop by the scan flip-flop ``SDFHx1``, whose
only output is QN, so the chains invert. It stitches 16 chains by location
along the strip, and no chain mixes ``clk`` and ``rpt_clk`` flip-flops.

The clock tree is built by the flow's own script, of SLVT cells. A root
buffer below the ``clk`` pin drives one buffer at the middle of each half of
the strip, and each of those drives four taps at the middles of its eighths.
Each tap drives mid buffers, and each mid buffer drives leaf buffers or
copies of a clock gate, each at the centre of at most 44 registers (30 behind
a gate). Early branches are padded with buffers up to the latest. The two
SRAMs of a channel hang on a buffer chain from their tap that clocks them
about 10 ps ahead of the channel's registers, so that their inputs need
fewer hold buffers. A channel's two gates stand at the chain's end in the place of its mouth
buffer, each driving only its SRAM's clock pin. The targets are a skew of at most 80 ps in each domain
with the SRAM clock pins included, and an insertion of at most 350 ps on
``clk`` and 420 ps on ``rpt_clk``, at every corner.

The tree's nets above the leaf drivers (the trunk, mid buffer, pad and SRAM
chain nets) are routed on M5 to M7, so M6 is their one horizontal layer, and
the global router serves them among the signals. In the middle of the logic
band, from about x = 217 to 262 um, the signals fill M6 to 93% and half of
its gcells to the last track (runs pass16 and pass17 alike), and a tree net
there can be sent a long way round. The global route stage therefore checks
every tree net's guides against the span of its pins, the length of the
rectilinear minimum spanning tree through them, which is never shorter than
the shortest route through the pins. The limit is::

    length <= 1.25 * (span + 0.57 um * pins)

where 0.57 um, one gcell, covers the snap of each pin to its gcell's centre,
and the factor 1.25 the bends round full gcells. The factor is set by what a
longer route costs the skew. On the longest mid net (span 54 um) a quarter
more wire is 13.5 um of M5 (0.0173 kohm and 0.186 fF per um in the flow's
estimate), which by the Elmore delay adds about 4 ps at its farthest leaf:
2.6 ps in the wire itself, 1.0 ps for the mid buffer driving 2.5 fF more
(BUFx12 SLVT, 0.40 ps per fF at SS) and 0.3 ps for the leaf's 1.2 fF pin.
Against a target of 80 ps and a tree that measured 43.9 ps at SS in release
1.3 that is a small share, while the 92 um detour of run pass17 costs about
26 ps by the same estimate, before the slower slew at the leaf buffer, and
the clock report measured 40.8 ps more skew. A tree net whose guides pass
0.9 of its limit is routed again in a session of its own, in which every
other net is set aside, and its new guides replace the shared route's where
they are shorter. The detailed router fits it in the M6 capacity that the
layer adjustment keeps back (15%). The band is there because the detailed
route can add length that no later stage takes back: in release 1.5
``clk_mid_13_out`` had 48.5 um of guides and 48.8 um of wire against its
49.0 um limit. The stage fails, before the detailed route, if any tree net
is still over its limit. The same check on the routed database is recorded
after the detailed route and on the final database, where make signoff
needs it to pass, and each report gives every net's margin and lists each
routed net within 5% of its limit with its cause.

7. Timing Budget
================

Setup is signed off at the SS corner (0.63 V, 100 C) with 5% OCV and 30 ps
of setup uncertainty, and hold at SS and FF with 8 ps. A register-to-register
stage has the budget given in the following table.

=====================================  ==========
Item                                   ps
=====================================  ==========
Period                                 1,017
Setup uncertainty                      -30
Clock to QN of SDFHx1, derated         -89
Setup of SDFHx1                        -30
Clock OCV on unshared branches         -10
Logic and wire, derated                858
Logic and wire at SS, 858 / 1.05       817
Design limit (5% kept for placement)   780
=====================================  ==========

The RTL therefore holds every stage to at most 780 ps of logic and wire at
SS. A 16 x 16 multiplier takes two stages, SRAM inputs come straight from
registers and read data is registered before any logic, and a bus between
the far ends of the strip gets a register every 150 um at most. The
coefficient update loop has a fixed latency of 5 cycles from read address to
write, and the running maximum compares and selects in one cycle.

8. Floorplan
============

8.1 Size
--------

Lane count moves size most, so the design was synthesized at three, four and
five lanes with the same script (``make synth SYNTH_LANES=N``). The results
after the area recovery of run area1 are given in the following table.
Areas are those of the standard cells, without the macros. ABC's fanout
buffers are left out of the netlist, since global placement removes every
synthesis buffer before it places.

=====  ==========  ==========  ===========  ======================
Lanes  Cells       Area um2    Flip-flops   Workload cycles
=====  ==========  ==========  ===========  ======================
3      70,553      10,506      15,913       44,315 (limit 50,666)
4      80,810      12,025      17,794       31,067 (limit 38,000)
5      92,251      13,719      19,625       30,063 (limit 38,000)
=====  ==========  ==========  ===========  ======================

Release 1.2 changed only the sequencer, which carries the chosen group
from its front walker to the op (run out1), and gives 70,377 cells,
10,505 um2 and 15,933 flip-flops at three lanes (run pass15).

``LANES`` is 3, the count nearest the planned size. The planned size is now
that of this synthesis, about 70,000 cells at three lanes, and not the
50,000 of the first plan. Release 1.0 had 83,427 cells at three lanes, of
which 5,854 were ABC's buffers. The recovery removed registers that the
general lane schedule had added (run area1), and with ABC's buffers kept the
design would have 75,697 cells and 10,882 um2.

The units at three lanes are given in the following table, from a synthesis
that keeps them apart (``SYNTH_UNITS=1``, counted by ``unit_cells.py``).
Optimization across units is lost there, so its sum is 7% above the flat
count.

====================  ==========  ==========  ===========
Unit                  Cells       Area um2    Flip-flops
====================  ==========  ==========  ===========
``mac_lane`` x 3      20,835      2,959       3,174
``pursuit``           19,187      3,062       5,941
``combiner``          11,314      1,568       2,329
``quantizer``         5,330       721         733
``rotation_search``   4,774       592         445
``coef_bank`` x 8     4,392       601         1,112
``sequencer``         4,269       541         763
``estimate_buffer``   1,786       305         737
``packer``            1,256       160         274
``ingest``            942         130         263
``energy_buffer``     575         77          150
``report_if``         490         62          70
other                 339         34          27
Sum                   75,489      10,811      16,018
====================  ==========  ==========  ===========

8.2 Outline
-----------

The block is a 5:1 strip between the demodulator (north) and the LDPC
decoder (south). The core is sized at RTL freeze for 53% utilization
counting the macros. The RTL was frozen again with the area recovery of run
area1 (release 1.1), and the outline is derived again from that synthesis
(run pass13), as given in the following table.

=========================================  ===========
Item                                       um2
=========================================  ===========
Standard cells at synthesis, three lanes   10,506
Macros (LEF outlines)                      11,938
Sum                                        22,444
Core at 53% (460.2 x 92.0 um at 5:1)       42,348
=========================================  ===========

Snapped to rows of 0.27 um and sites of 0.054 um, the core is 460.188 x
92.07 um (8,522 sites by 341 rows, 42,370 um2, 4.998:1) and the die, with
margins of 1.08 um, 462.348 x 94.23 um (43,567 um2, within the die area
limit of 43,600 um2). The synthesized cells and the macros fill 52.97% of
this core. The outlines of the releases are given in the following table;
utilization is that of the cells at synthesis with the macros.

=======  ==================  ==================  ======  ============
Release  Die um              Core um             um2     Utilization
=======  ==================  ==================  ======  ============
1.0      477.306 x 97.20     475.146 x 95.04     46,394  52.9%
1.1      477.306 x 97.20     475.146 x 95.04     46,394  49.7%
1.2      462.348 x 94.23     460.188 x 92.07     43,567  52.97%
=======  ==================  ==================  ======  ============

The outline is frozen with the RTL. The floorplan rule holds the frozen die
and core and a utilization from 52.5% to 53.5%, which a later RTL change
keeps while its cells at synthesis stay from 10,306 to 10,730 um2 (-1.9% to
+2.1%). A change outside that window derives the outline again. Release
1.1's outline fails the rule three times: its die and core are not the
frozen ones, its 49.7% is under the lower bound, and its die is over the
die area limit.

Macro row
~~~~~~~~~

The macros stand in one row against the south edge in nine face-to-face
pairs, each pair's pins facing its shared channel: mirrored (MY) on the west
of the channel and unmirrored (R0) on the east. From west to east the pairs
are EB0/EB1 to EB6/EB7, CB0/CB1 to CB6/CB7 and ES0/ES1. The 16 macros of
16.72 um and the 2 of 8.36 um take 284.24 um, and nine channels of 14 um
take 126 um, so the row ends 410.24 um east of the core's west edge (x =
411.32 um) and the east end is 49.95 um wide (64.9 um in release 1.1).

The channels keep their 14 um. A pair of 256 x 64 macros has about 280 channel
registers (74 inputs and 64 read-data bits a macro), which with their hold
buffers take about a quarter of the channel inside its halos. The floorplan script would allow up to 19.5 um at this width,
and narrower channels would give the east end at most 5.5 um each. No
placement region binds the channel registers. In run out1's placement 763
of the coefficient banks' 1,112 flip-flops and 697 of the estimate
buffer's 737 stood in their channels, 253 and 39 more within 10 um of a
channel's mouth, and 96 of the coefficient banks' farther away. Where they
stand is judged by the setup and hold of the macro pins at sign-off.

The east end, 49.95 x 92.07 um (4,599 um2, against 6,169), holds the report
path beside its ports: the quantizer, the packer, the report output stage
and the report clock, 1,079 flip-flops. In run pass13's placement it also
held 2,454 of the pursuit's 5,941 flip-flops and 262 of the combiner's,
with 2,315 um2 of cells filling 37.5% of it. The same cells would fill
50.3% of the new east end, under the placement's target density, so the
plan moves nothing west on purpose. In run out1's placement of the new
outline the east end holds 1,989 um2 (43.2%): the report path, 2,357 of
the pursuit's flip-flops and 70 of the combiner's. The combiner's other
190 moved into the band.

The band above the macros runs from y = 44.184 um (the macros' top at
43.104 um and a halo of 1.08 um) to the core's north edge at 93.15 um: 48.97
um tall (51.94 um in release 1.1) and 410.24 um long. It holds the ingest
at the west end, the estimate buffer's read pipeline over the EB pairs, the
MAC lanes over the CB pairs with the sequencer and twiddle ROM beside them,
and the rotation search, pursuit and combiner east of the lanes. The
regions' contents of a placed database are counted by
``scripts/region_units.py``.

Pins
~~~~

The short edges are the west and east edges, 94.23 um. The 132 estimate
ports are on the west edge and the 69 report ports (all ``rpt_`` ports but
``rpt_rst_n``) on the east edge, within the band's 48.97 um, on M4 and M6 at
least 0.5 um apart: at 66 pins a layer the estimate ports take about 33 um.
The long edges carry only clock, reset and scan pins, all on the north edge:
``clk`` at its middle (x = 231.174 um) on M7, ``rst_n``, ``rpt_rst_n`` and
``scan_en`` on M5 within 4 um of it, and each ``scan_in`` and ``scan_out``
port on M5 above the first or last flip-flop of its chain, which is stitched
by location after global
placement. The south edge has no pin. Signals route on M1 to M7, and power
on M8 and M9.

Placement density
~~~~~~~~~~~~~~~~~

Global placement keeps its target density of 0.55. Release 1.0 placed from
a padded fill of 51.8% of the free core with this target, its minimum
feasible density after the timing-driven repair was 0.52, and its final
cells with the macros filled 58.4% of the core, which routed without
overflow. In the new core the same cells as in release 1.1 (13,025 um2 at
sign-off in run pass13) with the macros fill 58.9%, and the padded fill at
the start is about 51.3% (14,919 um2 on about 29,070 um2 free of macros,
halos and taps), so the density's margin over the start is that of release
1.0 and the minimum feasible density after repair, about 0.53, stays under
the target.

Clock tree
~~~~~~~~~~

The tree keeps its eight taps at the middles of the eighths, 57.52 um wide
(59.39 um in release 1.1). Each half buffer reaches taps 172.6 um apart
(178.2 um), and the band is 3 um lower, so the trunk is shorter and the
leaf nets no longer. The flip-flops are not spread evenly over the eighths,
as the following table from the trees of runs pass13 and out1 shows. Leaf
drivers are the leaf buffers and clock gate copies under a tap's mid
buffers.

===  ===========================  ===========================
Tap  Run pass13 leaves / flops    Run out1 leaves / flops
===  ===========================  ===========================
0    43 / 790                     71 / 1,190
1    107 / 1,603                  125 / 1,987
2    122 / 2,552                  94 / 2,305
3    76 / 1,984                   74 / 1,798
4    77 / 1,853                   68 / 1,668
5    88 / 1,811                   80 / 1,562
6    72 / 1,664                   86 / 1,696
7    187 / 3,656                  194 / 3,707
===  ===========================  ===========================

The east tap serves the east end with the report path and much of the
pursuit, about twice the load of any other, as in release 1.1, and the
balance pads the other branches up to it. The insertion is therefore
expected near release 1.1's (292.7 ps on ``clk`` and 267.6 ps on
``rpt_clk`` at SS, against 350 and 420 ps), and the skew near its 46.1 ps
at SS, against 80 ps.

The SRAM clock pins stand at the top of the macros, so each channel's
chain runs from its tap across to the channel's mouth. The taps move with the
width and the channels do not, so those runs change by up to 12 um, and the
chains of EB4/EB5 and CB6/CB7 hang on other taps than before. The tree
script sizes each chain against the measured arrival at the channel's
registers, to clock the pair 10 to 22 ps ahead of them, so the new runs are
taken up when the tree is built, and the clock report judges the SRAM
clock pins with the registers.

8.3 Power Grid
--------------

The power grid has M1 and M2 rails, M5 and M6 straps (M5 over each macro to
its M4 supply pins), M7 straps and a main mesh on M8 and M9. The M9 straps
are the supply pins. The plan left M7 to via landings, but a stack from M5
to M8 leaves landings of the M8 strap's width on M6 and M7, which the kit's
rules forbid (M6.W.2, V7.M7.EN.1). Every via therefore joins neighbouring
layers. The straps are given in the following table; their pitches do not
depend on the outline.

=====  ==========  ==========  ========================================
Layer  Width um    Pitch um    Use
=====  ==========  ==========  ========================================
M1/M2  0.018       0.54        rails on every row
M5     0.12        2.16        straps over logic and over each macro
M6     0.288       5.4         straps
M7     0.544       10.8        straps carrying the stack to M8
M8     2.0         10.8        mesh
M9     2.0         8.0         mesh and supply pins
=====  ==========  ==========  ========================================

In the outline of release 1.2 the M9 supply pins are 57 VDD straps (x =
7.08 to 455.08 um) and 58 VSS straps (x = 3.08 to 459.08 um), every 8 um
(59 and 60 in release 1.1). For static drop the block is fed at sites every
25 um that alternate VDD and VSS, centred on the die, in two rows at a
quarter and three quarters of the height (y = 23.558 and 70.673 um), each
site being the points where the M9 straps of its net cross a 16 um pad.
The die now holds 18 sites a row, 9 of each net, where release 1.1 had 19,
10 of them VDD. ``scripts/feed_points.py`` derives the points from the grid
into the sign-off configuration (36 for each net, against 40 VDD and 36 VSS).

The row of sites starts with VDD at the west end (x = 18.674 um) and ends
with VSS at the east end (x = 443.674 um), so each net's last site on its
far side stands 43.67 um from that edge of the die (VDD's east of x =
418.674 um, VSS's west of x = 43.674 um). Release 1.1 had VDD at both ends.
The site count does not set the drop: in run pass13 VSS had fewer points
than VDD and the lower drop (1.72% against 2.04%).

The M8 straps keep release 1.1's pitch of 10.8 um. In the new core that
gives eight VDD straps and nine VSS, and the north rows lie 7.6 um from the
nearest VDD strap on M8 (release 1.1 had nine of each). A pitch of 10.2 um
gave nine of each, but its M7 landings took 323 of M7's routing resources,
and the global route of run pass14 ended with 113 overflows where run
out2's, with the same placement and the old pitch, had none. An estimate
outside the flow, on the placed databases of runs pass13 and out1 with run
pass13's instance power, put the new outline's drop at 2.25% (VDD) and 2.41%
(VSS) with the 10.8 um pitch (1.79% and 2.07% with 10.2 um), against 1.96%
and 1.67% for release 1.1's placement, which signed off at 2.04% and 1.72%.
That estimate is not rebuilt by the repository. The sign-off's static drop
of the release run is the measure, against the limit of 3%.

The block keeps 2.25% of each rail, three quarters of the limit, and leaves
the rest to the modem's grid. Release 1.3 dropped 2.40% on VDD and 2.56% on
VSS, both worst at SRAMs. The west SRAM (EB0) lies 9 um from a VDD site but
34 um from the nearest VSS site at x = 43.674 um, and its VSS current crosses
that distance on M8, the only low-resistance horizontal layer (0.25 ohm/um a
strap). EB1, the same macro under a VSS site, read 12.5 mV against EB0's 17.9 mV.
VDD was worse than VSS at every other SRAM because its M8 straps lie 3.6 and
3.3 um from the two rows of sites against 1.8 and 2.1 um for VSS, so the
current from a VDD site runs further along M9 before it reaches M8. Both
causes lie in the resistance of M8 and M9, so release 1.4 draws them at the
kit's greatest width of 2.0 um (M8.W.5, M9.W.5) and keeps every pitch. The
M8 offset moves from 2.7 to 2.5 um, so each M8 strap keeps its north edge
and the M7 straps end where they did. Below M8 only the M7 enclosures of
the V7 arrays change, inside the existing M7 straps, so no routing resource
is lost. The feed points are unchanged. On run pass16's placement with the
grid rebuilt, the drop estimate with the sign-off's script was 1.91% (VDD)
and 1.89% (VSS) with feed boxes as wide as the straps, and 2.10% on VSS
with the sign-off's 1.6 um boxes. Extra M8 straps over the macro row were
also tried, but the grid generator dropped a second M8 pattern without a
message.

8.4 Spare Cells
---------------

Islands of spare cells let a change of a few registers and a few tens of
gates be made in metal anywhere in the block. ``flow/spares.tcl`` makes them
after global placement, so that they stay off the scan chains, and the
detailed placement legalizes them with the rest of the logic. There are 23
islands: one in each of the nine pin channels, one in the east end under the
logic band, and 13 along the middle of the logic band, 35.4 um apart. Each
island goes where global placement left the least cell area within 6 um of
its place. At that spacing no logic cell lies more than 40 um from the
centre of an island (32.7 um in the trial placement sp1).

The mix follows the gate mix of the synthesized netlist. Each of its cells
is counted under the spare function that a metal change would rebuild it
from, as given in the following table, and 34 gates an island are shared
out in proportion. Inverters and buffers come in two strengths each, and
the kit has no multiplexer, so an ``AO22x1`` with one of the island's
inverters stands in for one.

==============  ===================================  ========  =================================
Spare function  Netlist cells counted                Cells     Each island
==============  ===================================  ========  =================================
AOI and OAI     AO, OA, AOI, OAI of every form, MAJ  24,923    4 AOI21, 4 OAI21, 3 AOI22, 3 OAI22
NAND2           NAND2, NAND3, AND2 to AND5           8,252     5 NAND2
XOR and XNOR    XOR2, XNOR2                          8,236     3 XNOR2, 2 XOR2
NOR2            NOR2, NOR3, OR2 to OR5               7,181     4 NOR2
Inverter        INV                                  5,761     2 INVx1, 1 INVx4
Buffer          BUF                                  80        1 BUFx2, 1 BUFx4
Multiplexer     none                                 0         1 AO22
Flip-flop       DFFHQN (scan flip-flop after scan)   15,933    4 SDFHx1
==============  ===================================  ========  =================================

The gates are RVT, as most of the netlist's are, and the flip-flops LVT, as
the design's are. Each island holds 38 spare cells and five tie cells,
5.56 um2, so the 23 islands take 127.8 um2, 1.03% of the 12,359 um2 of cells
after global placement and 0.97% of the final cell area of run pass17.

Every input is held low by an RVT ``TIELOx1`` of the island, one for each
eight spare cells, so a tie holds about 20 inputs. A constant 1 is taken
from a spare inverter on a tie net. The placement stage gives each load of an LVT tie cell a
cell of its own, and the RVT ties are not touched by that step. The outputs
are left open. The gates, the ties and the tie nets are dont_touch, so no
repair resizes, removes or uses them. The flip-flops are not, because the
tree builder moves their clock pins and a dont_touch cell refuses that
(ODB-0370). They have no timing path, since their D, SI and SE inputs are
tied, so no repair step changes them either.

The spare flip-flops join the clock tree as ordinary registers. A spare
register is then balanced with the registers around it and can be used with
no change to the tree, which a metal change could not rebalance. Two of the
four flip-flops of the island nearest the report clock gate (the east end,
beside the packer) are on ``rpt_clk`` and the other 90 on ``clk``, so the
tree has 92 more register clock pins, which are counted in the skew and
insertion figures. The spares are not on the scan chains, so the chain
figures leave them out, and their faults cannot be tested. A used spare
flip-flop stays off the chains unless the change also rewires its SI and SE
into a chain. No spare flip-flop has a reset, as no design flip-flop has
one, so a reset is a gate in front of D.

Spare names start with ``spare_i`` and the island's number, for example
``spare_i07_nand2x1_3`` and its tie ``spare_i07_tie0``. The floorplan check
counts the islands, their mix, ties, dont_touch marks, pin channels and
reach, and ``scripts/spare_cells.py`` checks at every stage from placement to
the final database that each spare is still there, unchanged and unused, and
gives the spares' share of the cell area.

9. Lane Schedule
================

Every array phase is spread over the ``LANES`` lanes of the array. The count
is set by the package (``CATBOAT_PMI_LANES``, default 3) and the schedule
below holds for 3, 4 and 5 lanes. ``L`` stands for ``LANES`` in this section,
and every division in it is integer division. A lane takes an operation in
the cycle in which it is at the lane inputs, and the result of a sum whose
last operation is at the lane inputs in cycle ``t`` appears at the lane
outputs in cycle ``t + 5``. A memory access is given as the cycle in which it
is at the macro inputs (the outputs of the channel registers), unless a
subsection states otherwise.

9.1 Rotation search, projection and subband DFT
-----------------------------------------------

The sequencer drives the array in groups. In a group every lane starts its
sum in the same cycle and all lanes take the same number of steps. The work
of a phase is a list of items, and lane ``i`` of group ``k`` takes item
``k L + i``. A lane whose item lies past the end of the list is idle for that
group, which happens only in the last group of the list. ``K8 = ceil(8 / L)``
and ``K16 = ceil(16 / L)`` are constants of the elaboration. The group's base
``k L`` is kept by a counter that adds ``L`` and clears at the end of the
list, so no unit divides by ``L`` in logic.

Cycle ``G + s`` is the cycle in which step ``s`` of a group that starts in
cycle ``G`` is at the lane inputs. An estimate read for step ``s`` is at the
EB inputs in cycle ``G + s - 4`` and a coefficient read in cycle
``G + s - 3``.

The phases, their item lists and the loop split over the lanes are given in
the following table. ``v = 4 a + 2 s8 + q`` is a rotation vector of the point
(antenna ``a``, subband ``8 s8``, polarization ``q``).

===================  =====================  =========  ======  =========
Phase                Items of one list      Group      Steps   Groups
                                            length             per list
===================  =====================  =========  ======  =========
Horizontal beams     ``l`` 0 to 15 of one   8          8       ``K16``
                     vector ``v``
Vertical beams       vectors ``v`` 0 to 15  16 rounds  16      ``K16``
                     of one point           (``l``)
Projection           beams ``b`` 0 to 7 of  8          8       ``K8``
                     one ``(q, a, sb)``
Subband DFT          taps ``tau`` 0 to 7    16         16      ``K8``
                     of one ``(q, b, a)``
===================  =====================  =========  ======  =========

The groups of a list of 8 and of 16 items are given in the following table.
Every list of a phase has the same groups.

=====  ==================================  ==========================================
L      List of 8 (projection, DFT)         List of 16 (horizontal, vertical beams)
=====  ==================================  ==========================================
3      0-2, 3-5, 6-7 (lane 2 idle)         0-2, 3-5, 6-8, 9-11, 12-14, 15 (lanes 1
                                           and 2 idle)
4      0-3, 4-7                            0-3, 4-7, 8-11, 12-15
5      0-4, 5-7 (lanes 3 and 4 idle)       0-4, 5-9, 10-14, 15 (lanes 1 to 4 idle)
=====  ==================================  ==========================================

Each list is the longest loop of its phase whose items share one operand
stream or, for the vertical beams, whose results share one energy word. A
longer list would need two estimate words or two energy read-modify-writes
in one cycle. At three lanes a list of 8 and a list of 16 each lose one lane
step in nine, and at five lanes one in five.

9.1.1 Rotation search
~~~~~~~~~~~~~~~~~~~~~

The configured points are taken in ascending order. For each point the
horizontal beams of all 16 vectors come first and the vertical beams follow
without a gap.

The horizontal beams take the vectors in the order ``v`` 0 to 15, each in
``K16`` groups of 8 steps. In step ``s`` every lane takes the estimate
``h[p][q][8 s8][a][s]`` from EB(2p+q) at address ``128 s8 + 4 a + s div 2``
(the low port on even steps) and the twiddle ``W[(s mod 4) l]`` of its own
``l``. Steps 0 to 3 form ``t[l][0]`` and steps 4 to 7 form ``t[l][1]``, both
with shift 16. ``t[l][0]`` is held when it appears in cycle ``G + 8``, and
``t[l][1]`` appears in cycle ``G + 12``. The word ``{t[l][1], t[l][0]}`` of
valid lane ``i`` is formed in cycle ``G + 12 + i`` and written in cycle
``G + 14 + i`` to CB(``v mod L``) at address ``16 (v div L) + l``. The lane
outputs keep ``t[l][1]`` until cycle ``G + 15``, but after a point's last
horizontal group only until ``G + 13``, because the first vertical results
appear in ``G + 14``. A lane whose word is formed later takes a copy of
``t[l][1]`` in cycle ``G + 12``: lane 4 at five lanes, and lanes 2 and 3 at
four lanes, where the last group is full. The bank and ``v div L`` come
from counters that wrap at ``L``. At three lanes, for example, vector 7
goes to CB1 at addresses 32 to 47 and vector 15 to CB0 at 80 to 95, and the
last group of vector 15 writes only ``l = 15``.

The vertical beams give lane ``j`` of group ``g`` (0 to ``K16 - 1``) the
vector ``v = g L + j``. A group takes 16 rounds, ``l`` 0 to 15, of 16 steps.
In the round that starts in cycle ``R`` every lane reads CB(``j``) at address
``16 g + l`` in cycle ``R - 3``, so each of the ``L`` banks is read once in
that cycle. Steps ``2m`` and ``2m + 1`` form
``y[l][m] = t[l][0] W[0] + t[l][1] W[2m]`` with shift 15 from the low and
then the high half of the lane's word. The last step carries the beam tag
(point, group, beam in the group), with *clear* in group 0 and *final* in
group ``K16 - 1``.

The ``L`` results of beam ``(l, m)`` appear together in cycle
``t = R + 2m + 6`` and stay at the lane outputs through cycle ``t + 1``. The
rotation search has ``T = (L + 1) div 2`` power trees. Tree ``j`` squares
the result of lane ``j`` in cycle ``t`` and that of lane ``j + T`` in cycle
``t + 1``, and it takes zero for an idle lane and for ``j + T >= L``. Each
term ``(pow(y[l][m]) + 8) div 16`` is taken exactly from the two carry-save
rows of its tree, as the high bits of both rows plus the carry out of their
low four bits, and the terms of both cycles are added in carry-save form. The
rotation search then reads, modifies and writes the energy word
``{p mod 2, g, b}`` of ES(``p div 2``). The read is at the ES inputs in cycle
``t + 2`` and the write in cycle ``t + 7``. Group 0 writes without a read,
and the write of group ``K16 - 1`` is final and enters the group choice.

The lanes of each tree are given in the following table.

=====  =====  ======================  ======================  ======================
L      T      Tree 0                  Tree 1                  Tree 2
=====  =====  ======================  ======================  ======================
3      2      lane 0, then lane 2     lane 1, then zero
4      2      lane 0, then lane 2     lane 1, then lane 3
5      3      lane 0, then lane 3     lane 1, then lane 4     lane 2, then zero
=====  =====  ======================  ======================  ======================

The accesses of one round are given in the following table, for a round
that starts in cycle ``R`` and a point whose energies go to ES0.

======================  ============================  ===================
Cycle                   Macro                         Access
======================  ============================  ===================
``R - 3``               CB0 to CB(L-1)                read ``16 g + l``
``R + 2m + 8``          ES0 (groups after the first)  read beam ``(l, m)``
``R + 2m + 13``         ES0                           write beam ``(l, m)``
======================  ============================  ===================

ES reads fall on even cycles after ``R`` and writes on odd ones, so the
accesses of a round never meet. The next read-modify-write of a beam comes
256 cycles later, in the next group. CB0 to CB(L-1) are scratch in this
phase, and their contents are overwritten by the projection.

The horizontal writes of a group that starts in cycle ``G`` fall in cycles
``G + 14`` to ``G + 18``, between the bank reads of the vertical beams in
cycles ``G + 5`` and ``G + 21`` when ``G`` is the last horizontal group. The
words those reads fetch were written by earlier groups, and the words of
vector 15 are first read in the last vertical group.

9.1.2 Projection
~~~~~~~~~~~~~~~~

The configured points are taken in ascending order, and within a point
``q``, ``a`` and the subband pair ``sp`` 0 to 7. For each ``(q, a, sp)`` the
beam groups ``kb`` 0 to ``K8 - 1`` each take two groups of 8 steps, first
subband ``2 sp`` and then ``2 sp + 1``. Lane ``i`` takes beam
``b = kb L + i``, ``l = 4 (b mod 4) + g1`` and ``m = 4 (b div 4) + g2`` for
the point's group ``4 g2 + g1``. In step ``s`` every lane takes
``h[p][q][sb][a][s]`` from EB(2p+q) at address ``16 sb + 4 a + s div 2`` and
the twiddle ``W[(s mod 4) l + 2 (s div 4) m]``, with shift 17.

The even result of a pair of groups that starts in cycle ``G`` appears in
cycle ``G + 12`` and is held. The odd one appears in cycle ``G + 20``, and
the word ``{y[2sp+1], y[2sp]}`` of valid lane ``i`` is formed in cycle
``G + 20 + i`` and written in cycle ``G + 22 + i`` to CB(2p+q) at address
``128 (sp div 4) + 16 b + 4 a + sp mod 4``. The next words are formed from
cycle ``G + 36``. The projection reads only the EB macros of the
point, once a cycle, and writes only its two CB macros, at most once a
cycle.

9.1.3 Subband DFT
~~~~~~~~~~~~~~~~~

The configured points are taken in ascending order, and within a point
``q``, ``b`` and ``a``. Each vector ``(q, b, a)`` takes ``K8`` groups of 16
steps, and lane ``i`` of group ``k`` forms tap ``tau = k L + i``. In step
``s`` every lane takes ``y[s]``, the low half on even and the high half on
odd steps of the word at ``128 (s div 8) + 16 b + 4 a + (s div 2) mod 4`` of
CB(2p+q), read in cycle ``G + s - 3`` for even ``s``, and the twiddle
``W[s tau]``, with shift 16.

The taps of a group appear in cycle ``G + 20``. The taps of groups 0 to
``K8 - 2`` are kept in a tap buffer of ``(K8 - 1) L`` entries, tap ``tau``
from lane ``tau mod L`` when group ``tau div L`` ends. The taps of the last
group are read from the lane outputs, which hold them until the next
vector's first taps appear in cycle ``G + 36``. Entries 0 to ``L - 1`` of
the buffer also hold ``t[l][0]`` and the even projection results, because
those phases never run with the DFT.

The words of a vector are rewritten only after its last group has read
them. With ``G`` the start of the vector's last group, the eight writes are
in cycles ``G + 24 + 2w`` (``w`` 0 to 7), and their data is read two cycles
earlier. Write ``w`` takes word ``j = (J + w div 2) mod 4``, where
``J = ((K8 - 1) L) div 2`` is the first word that holds a tap of the last
group. Word ``j`` is ``{x[2j+1], x[2j]}``, written at ``16 b + 4 a + j`` for
even ``w`` and at ``128 + 16 b + 4 a + j`` for odd ``w``. The DFT therefore
writes the residuals and their unchanged copy, and no phase copies them
later. Reads fall on odd and writes on even cycles after ``G``, because the
groups follow each other without a gap.

The word order is given in the following table.

=====  ===========  =====  ============  ==================================
L      Taps held    J      Word order    Last-group taps read from lanes
=====  ===========  =====  ============  ==================================
3      0 to 5       3      3, 0, 1, 2    ``G + 22`` and ``G + 24``
4      0 to 3       2      2, 3, 0, 1    ``G + 22`` to ``G + 28``
5      0 to 4       2      2, 3, 0, 1    ``G + 22`` to ``G + 28``
=====  ===========  =====  ============  ==================================

The last write reads the buffer in cycle ``G + 36``, the cycle in which the
taps of the next vector's first group enter it, so the buffer needs no
second half, and that write holds no tap of the last group.

9.1.4 Phase end and cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~

The accesses of the three phases are given in the following table. No two
of them meet in one macro in one cycle, for any ``L`` from 3 to 5.

===================  =============================  ===========================
Phase                Reads                          Writes
===================  =============================  ===========================
Horizontal beams     EB pair of the point, every    one CB a cycle, CB0 to
                     cycle                          CB(L-1), ``L`` a group
Vertical beams       CB0 to CB(L-1), once each      ES(p div 2), odd cycles
                     a round; ES(p div 2), even     after ``R``
                     cycles after ``R``
Projection           EB pair of the point, every    one CB a cycle, CB(2p)
                     cycle                          and CB(2p+1)
Subband DFT          CB(2p+q), odd cycles after     CB(2p+q) of the vector
                     ``G``                          before, even cycles
===================  =============================  ===========================

A phase ends ``DRAIN = 26`` cycles after the sequencer forms its last
operation, and the next phase, or ``pursuit_start`` after the DFT, follows
in the next cycle. With the last operation formed in cycle ``X`` (at the
lane inputs in ``X + 2 = G + 15``), the DFT's last write is at the macro
inputs in cycle ``X + 25`` (``G + 38``) and the phase ends in cycle
``X + 27``. ``pursuit_start`` is high in cycle ``X + 28``, and the first
read of the energy pass reaches a macro 36 cycles later, in cycle
``X + 64``, which is 39 cycles after the DFT's last write. The projection's
last write is in cycle ``X + 9 + L - 1`` at most. The rotation search also
waits until its last energy write is out.

A phase takes its lane cycles and 32 more (the lead of the operand reads,
the transport to the lanes and the drain). The cycles of a full report
(four points) are given in the following table, as measured by the
testbench in the workload.

=====  =====  ====  ==================  ==========  ===========  ========
L      K16    K8    Rotation search     Projection  Subband DFT  Total
=====  =====  ====  ==================  ==========  ===========  ========
3      6      3     9,248               12,320      12,320       33,888
4      4      2     6,176               8,224       8,224        22,624
5      4      2     6,176               8,224       8,224        22,624
=====  =====  ====  ==================  ==========  ===========  ========

A point takes ``384 K16`` lane cycles in the rotation search, ``1,024 K8``
in the projection and ``1,024 K8`` in the DFT.

9.2 Candidate energies and pursuit
----------------------------------

The candidate energies and the pursuit updates give every lane a whole
candidate. The candidates are taken in slot order, slot ``s = 8 b + k`` for
candidate ``c = 8 k + b`` (beam ``b``, CB bank ``k = c div 8``), so that
neighbouring slots lie in different banks. A group is up to ``L`` candidates
that are consecutive in slot order among those that take part in the pass.
Its members are numbered 0 to ``n - 1`` in slot order, member ``m`` runs on
lane ``m``, and every member of a group lies in a different bank.

A group is issued at the start of a frame, and every later event of the
group is at a fixed age in cycles from that start, independent of ``L``.
Every lane of a group works in lockstep, so member ``m`` takes value
``x_c[k']`` at the same age as every other member (``k' = 8 a + tau``, word
``w = k' div 2`` at address ``16 b + w`` of the member's bank, the even
``k'`` in bits 31 to 0). In this section the age of a bank access is the age
at which its command is formed, and the age of a lane operation is the age
at which it is formed. A command is at the macro inputs three cycles later
and its read data is in the lane's stream register six cycles after it is
formed. A lane operation is at the lane inputs one cycle after it is formed.

9.2.1 Group formation
~~~~~~~~~~~~~~~~~~~~~

A pointer walks the slots one a cycle from the slot after the last member of
the previous group. A slot that does not take part is passed over, and a
slot that takes part is added as the next member. Collection stops at ``L``
members, at a slot whose bank is already a member's bank (that slot starts
the next group), or at the end of the slots. The group is issued at the next
frame start, and a frame start without a complete group issues nothing. The
energy pass and the load frame restart the frames and the pointer, so the
first group of a pass is collected during the first frame and issued at its
end.

The slots that take part in each pass are given in the following table.

============  ===============================================================
Pass          Slot takes part when
============  ===============================================================
Energies      its point is configured
Update        its point is configured, its pair is not chosen and its point
              has fewer than ``L[p]`` selections
============  ===============================================================

9.2.2 Energy frames
~~~~~~~~~~~~~~~~~~~

An energy frame is 32 cycles. The events of a group issued at age 0 are given
in the following table.

=========  ================================================================
Age        Event
=========  ================================================================
2 w        member ``m`` reads word ``w`` (0 to 15) of its candidate
6 + k'     lane ``m`` is given ``x_c[k'] swap(x_c[k'])`` (``k'`` 0 to 31)
44         the lane sums (37 bits) are held
44 + m     the energy of member ``m`` enters the insert queue
=========  ================================================================

Each member reads only on even ages, and the members' banks are distinct,
so a group makes at most one access per bank per cycle. The reads of the
next group start at age 32, after the last read at age 30, so frames never
meet at the banks. The lanes take the next group's values from age 38, so
every lane is busy in every cycle of a full group.

9.2.3 Update frames
~~~~~~~~~~~~~~~~~~~

An update frame is 72 cycles. In each frame a lane first forms ``rho`` of
its member of the group issued in this frame (32 cycles) and then the
products ``g x_s[k']`` of its member of the group issued one frame earlier
(32 cycles). The other 8 cycles cover the read latency ahead of ``rho`` and
the product latency ahead of the residual writes. The events of a group
issued at age 0 are given in the following table.

==================  =======================================================
Age                 Event
==================  =======================================================
2 w                 member ``m`` reads word ``w`` for ``rho``
6 + k'              lane ``m`` is given ``conj(x_s[k']) x_c[k']``
44                  ``rho`` of every member is held
45 + 14 m to        member ``m``: steps 0 to 3 of the multiplier (``g``),
48 + 14 m           each with the clamp of its part of ``rho'``
51 + 14 m to        member ``m``: steps 8 to 15 of the multiplier
58 + 14 m           (``g.re rho.re + g.im rho.im``)
52 + 14 m           ``g`` of member ``m`` is written for lane ``m``
64 + 14 m           the energy drop of member ``m`` enters the insert queue
110 + k'            lane ``m`` is given ``g x_s[k']`` with shift 14, first
                    and last set
112 + 2 w           member ``m`` reads word ``w`` for the update
117 + 2 w           member ``m`` writes word ``w``
==================  =======================================================

Every update read is on an even age and every write on an odd age, five
cycles after the read of the same word, so the reads and writes of a member
never meet. The reads and writes of one member are given in the following
table.

=============  =========================================  ===================
Words          Reads at age                               Writes at age
=============  =========================================  ===================
0 to 3         112, 114, 116, 118                         117, 119, 121, 123
4 to 7         120, 122, 124, 126                         125, 127, 129, 131
8 to 11        128, 130, 132, 134                         133, 135, 137, 139
12 to 15       136, 138, 140, 142                         141, 143, 145, 147
=============  =========================================  ===================

The member's bank is therefore busy at ages 112, 114 and 116, in every cycle
from 117 to 143, and at ages 145 and 147. The product of ``x_s[k']`` is at
the lane outputs at age ``116 + k'`` and in the pursuit's product register at
``117 + k'``. The read data of word ``w`` is in the lane's stream register at
``118 + 2 w``, beside the products of ``x_s[2 w]`` (one cycle old) and
``x_s[2 w + 1]``, one cycle after the write of the word is formed. The
updated word goes from the subtraction to the write in that cycle, and it is
at the macro inputs at ``120 + 2 w``. The residual update of each member
meets its read data without a stall, and the next selection's reads of the
candidate come after the pass has ended.

With five members the last ``g`` is written at age 108 and the first
product is formed at 110. The multiplier is busy for 14 cycles a member, at
most 70 of the 72 cycles of a frame, and the steps of the next group start
at age 117. ``g`` is held in two sets of ``L`` registers, one for the groups
of even and one for those of odd frames.

9.2.4 Bank use in a frame
~~~~~~~~~~~~~~~~~~~~~~~~~

The accesses within one update frame (ages taken modulo 72 from the frame
start) are given in the following table, for group ``G`` issued at this
frame's start.

=============  ===========================  ===============================
Frame age      Group ``G`` (``rho``)        Group ``G - 1`` (update)
=============  ===========================  ===============================
0 to 3         reads on even ages           writes of words 14 and 15 of
                                            ``G - 2`` on odd ages 1 and 3
4 to 31        reads on even ages           none
32 to 39       none                         none
40 to 44       none                         reads on even ages
45 to 71       none                         reads on even and writes on odd
                                            ages, every cycle
=============  ===========================  ===============================

In every cycle at most one group touches the banks, except at ages 0 to 3,
where the ``rho`` reads are on even ages and the last writes of the update
two frames back are on odd ages. Within a group the members' banks are
distinct, so no bank sees two accesses in one cycle, for any choice of
members and for every ``L``.

The use of the lanes in an update frame is given in the following table.

=============  ===========================================================
Frame age      Lane ``m``
=============  ===========================================================
6 to 37        ``rho`` of member ``m`` of ``G``
38 to 69       products of member ``m`` of ``G - 1``
70, 71, 0-5    idle
=============  ===========================================================

9.2.5 Selected residual
~~~~~~~~~~~~~~~~~~~~~~~

``x_s`` is kept in a ring of 16 words that every lane reads at its head. It
is loaded in a load frame of 32 cycles after the selection, which reads
words 0 to 15 of ``s`` at ages 0 to 15 and shifts them in at ages 6 to 21.
The load frame starts in the cycle after the selection is marked, and the
first update frame follows it. The reciprocal takes 34 cycles from the mark,
so it is ready long before the first gain step at age 45 of that frame. In
an update frame the ring turns one word every two cycles, on the odd frame
ages from 7 to 69, and the half at its head is picked by the parity of the
age. ``x_s[k']`` is therefore at the head at ages ``6 + k'`` and
``38 + k'``, and the ring is back at word 0 at the start of every frame. A
lane that has no member in a group is given no operation.

9.2.6 Energy table head
~~~~~~~~~~~~~~~~~~~~~~~

The candidate energies are held in a table of 64 entries in the pursuit,
which rotates one slot a cycle through its own clock gate and takes a new
value at its tail as a slot leaves its head. The head visits the slots in
the same order as the pointer, and in an update pass it waits one cycle at
each taking slot for the lower half of the subtraction. The energies (energy frames) or
energy drops (update frames) leave the insert queue in member order, one at
the head of each taking slot. An energy frame adds one value a cycle from
age 44, and an update frame adds one value every 14 cycles from age 64. The
queue holds ``2 L`` values. A count of the values issued and not yet
inserted rises by ``n`` when a group is issued and falls by one at each
insert, and a group is issued only while this count plus ``n`` is at most
``2 L``. In normal operation the head has finished a group before the group
two frames later is issued, so the count never holds back an issue. A pass
ends when the head has passed slot 63 and the last group's writes are done.

A group can repeat a bank, and so close early, only when it would span more
than eight slots, that is when at least ``9 - n`` slots inside its span do
not take part. In the energy pass the slots that take part depend on the
bank alone, so every group of the pass has ``min(L, configured banks)``
members except the last. In an update pass a member's bank is busy in
nearly every cycle of the update (section 9.2.3), so a group holds at most
one member a bank. Once fewer than ``L`` banks take part, lanes are idle in
every group of the pass, not only in its last. At full load (four points,
each ``L[p] = 2``) two points have all their selections only after the
sixth selection, which leaves four banks, so from then on a five-lane group
has at most four members. At any lane count a group also closes early where
the chosen pairs of several points share a beam. Both cases cost frames and
never an access conflict.

9.2.7 Cycle counts
~~~~~~~~~~~~~~~~~~

The energy pass has ``ceil(64 / L)`` groups at full load, every one full
except the last. Its first group is issued at the end of the first frame,
and the pass ends when the last group's values are inserted,
``32 x groups + 46 + n`` cycles after the pass starts, with ``n`` the size
of the last group. An update pass ends ``72 x groups + 81`` cycles after the
load frame, at age 152 of the last group, four cycles after its last write
is formed. Each selection also takes a scan of 65 cycles, the mark (1 cycle)
and, when an update follows, the load frame of 32 cycles, all independent of
``L``.

The cycles of each pass of the first workload report (four points, each
``L[p] = 2``, ``S = 8``) are given in the following table, as measured by
the testbench. The update passes shorten as the points reach their
selections.

=====  =======  ==========================================  ======  ========
L      Energy   Update passes, ``j`` 0 to 6                 Groups  Pursuit
=====  =======  ==========================================  ======  ========
3      751      1,593 1,521 1,521 1,161 1,161 801 585       22      9,848
4      562      1,233 1,161 1,161 873 873 585 585           16      7,787
5      466      1,017 945 945 801 729 585 585               13      6,827
=====  =======  ==========================================  ======  ========

The column Groups holds the groups of the energy pass, and the column
Pursuit the cycles from ``pursuit_start`` to ``combine_start``.

9.3 Receive combining and FD bases
----------------------------------

The combiner runs the covariance, its shift, the power iteration, the
combined coefficients with the tap powers, and the choice of the FD bases,
in that order. ``S`` is the number of selections and ``V = 2 S`` the number
of reported vectors. Selection ``j`` has point ``p_j`` and beam ``b_j``, and
its vectors ``r = 2 j`` and ``r = 2 j + 1`` (polarizations 0 and 1) lie in
CB(2 p_j) and CB(2 p_j + 1). In this section a cycle is counted at the input
of the combiner's lane operation register, so a lane sees an operation one
cycle later and gives a result 5 cycles after that for an operation with
``last`` set.

9.3.1 Pair stream
~~~~~~~~~~~~~~~~~

The covariance and the combined coefficients read the vectors as blocks. A
block ``m = 4 j + t`` (``t`` 0 to 3) is the tap pair ``t`` of both vectors of
selection ``j``, eight words in all. The word of antenna ``a`` is read from
address ``128 + 16 b_j + 4 a + t``. Every block reads its polarization 0
words from the even bank CB(2 p_j) in four consecutive cycles, antenna 0
first, and its polarization 1 words from the odd bank CB(2 p_j + 1) in the
same way. The read data of each parity enters a line of five slot
registers, which shifts by one slot every cycle and takes zero in a cycle
without read data. A word that enters slot 0 in cycle ``t`` is in slot ``k``
in cycle ``t + k``, so every reader takes it from a fixed slot. ``E[a]`` is a
word of the even line and ``O[a]`` a word of the odd line.

At most one even bank and one odd bank are read in any cycle, and no two
reads of the same parity overlap, so no macro sees two accesses in a cycle.
The banks of other points are not touched, and the combiner makes no CB
writes.

9.3.2 Covariance
~~~~~~~~~~~~~~~~

The entries are numbered ``e`` in the order given in the following table.

===  =========  ===  =========
e    Entry      e    Entry
===  =========  ===  =========
0    R[0][0]    5    R[0][2]
1    R[1][1]    6    R[0][3]
2    R[2][2]    7    R[1][2]
3    R[3][3]    8    R[1][3]
4    R[0][1]    9    R[2][3]
===  =========  ===  =========

An entry is one accumulation of ``8 V`` products, so it stays on one lane.
Pass ``P`` gives entry ``P L + l`` to lane ``l``, and a lane whose entry
number exceeds 9 is idle for that pass. The passes are given in the
following table.

=====  ==================================  ========  ===================
L      Entries of each pass                Passes    Idle lanes
=====  ==================================  ========  ===================
3      {0 1 2} {3 4 5} {6 7 8} {9}         4         lanes 1, 2 in pass 3
4      {0 1 2 3} {4 5 6 7} {8 9}           3         lanes 2, 3 in pass 2
5      {0 1 2 3 4} {5 6 7 8 9}             2         none
=====  ==================================  ========  ===================

The sum over ``r`` and ``tau`` is not split over lanes. Every product needs
two words, and only one even and one odd bank can be read in a cycle, so the
lanes can be fed at one product a cycle each only when the words of a block
serve several entries at once.

Every pass reads all ``4 S`` blocks in order. A read requested in cycle
``c`` enters slot 0 of its line in cycle ``c + 5`` (command register, bank
channel register, macro, capture register, slot). Blocks ``m`` are counted
over the whole phase from its start ``c0``, and block ``m`` reads data block
``m mod 4 S``. The even bank is read for antenna ``a`` in cycle
``c0 + 4 m + a - 8`` and the odd bank in cycle ``c0 + 4 m + a - 6``.
``E[a]`` then enters the even line in cycle ``c0 + 4 m + a - 3`` and
``O[a]`` the odd line in cycle ``c0 + 4 m + a - 1``, and all lanes take the
products of the block as given in the following table. A product takes its
low halves from slot ``3 - a`` and its high halves from slot ``4 - a``.

=============  ==========  =======  ===================================
Cycle          Vector      Tap      Operands of lane l, entry (a, a')
=============  ==========  =======  ===================================
c0 + 4 m       2 j         2 t      ``E[a]`` low, ``E[a']`` low
c0 + 4 m + 1   2 j         2 t + 1  ``E[a]`` high, ``E[a']`` high
c0 + 4 m + 2   2 j + 1     2 t      ``O[a]`` low, ``O[a']`` low
c0 + 4 m + 3   2 j + 1     2 t + 1  ``O[a]`` high, ``O[a']`` high
=============  ==========  =======  ===================================

In the second cycle of each parity ``E[0]`` or ``O[0]`` of the block is in
slot 4, and slot 0 already holds that word of the next block. The lane forms
``cmul(v[a'], swap(v[a]))``, which is ``(R.im, R.re)``. The first product of
the first block of a pass has ``first`` and the last product of its last
block has ``last``. The passes follow each other without a gap, so the
phase issues ``ceil(10 / L) x 16 S`` products a lane.

The results of a pass appear on all its lanes in the same cycle and are held
by the lanes for ``16 S`` cycles. The combiner takes them in lane order, one
every two cycles, through a two-level OR tree with a register after each
level. Entries therefore arrive in the order of the table, the four diagonal
entries ahead of every off-diagonal one at every ``L``. Each diagonal entry
updates the shift with its own bit length and is stored scaled by that
shift, which therefore already covers the entry itself. Each off-diagonal
entry is stored scaled by the shift of all four diagonal entries, which is
final by then because no off-diagonal part is larger than the largest
diagonal entry. After the last pass a fix-up of 5 cycles shifts each
diagonal entry again by the difference to the final shift, which gives the
value of section 3.6 because floor divisions by powers of two compose.

9.3.3 Power iteration
~~~~~~~~~~~~~~~~~~~~~

Each of the four steps is a measure pass, which finds ``mu``, and a scale
pass with the same products, which writes ``u``. The scale pass is left out
when ``mu = 0``. A pass deals the rows ``a`` to the lanes in groups of
``L``. Row ``g L + l`` goes to lane ``l`` of group ``g``, and group ``g``
issues in cycles ``4 g`` to ``4 g + 3`` of the pass the products
``cmul(R[a][a'], u_a')`` for ``a' = 0`` to 3, with ``first`` on ``a' = 0``
and ``last`` on ``a' = 3``. A pass lasts ``4 x groups + 18`` cycles. The
groups are given in the following table.

=====  ======================  ==============  ============
L      Groups (rows)           Idle lanes      Pass cycles
=====  ======================  ==============  ============
3      {0 1 2} {3}             lanes 1, 2 in   26
                               group 1
4      {0 1 2 3}               none            22
5      {0 1 2 3}               lane 4          22
=====  ======================  ==============  ============

A row is one accumulation of four products, so the iteration has only four
work items and five lanes leave one idle. The rows of a group are taken from
the lanes in lane order, one every two cycles, as in the covariance, and a
group whose rows appear while the rows of the group before are being taken
follows it. Only row 3 on lane 0 follows another row on the same lane, and
it is taken after row 0. The scale pass writes ``u_a`` after every product
of the pass has been issued. The phase lasts eight pass lengths.

9.3.4 Combined coefficients and tap powers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Output ``n = 4 m + 2 q + i`` is ``z_r[tau]`` with ``r = 2 j + q`` and
``tau = 2 t + i`` of block ``m = 4 j + t``, so there are ``16 S`` outputs.
Each output is one item of four lane operations on lane ``l = n mod L``. The
items are issued in groups of ``L`` every five cycles, so item ``n = g L + l``
starts in cycle ``s(n) = 5 g + l``. Its operations and the square of its
result are given in the following table.

============  ===================================================  ===========
Cycle         Operation on lane ``l``                              Flags
============  ===================================================  ===========
s(n) + a      ``cmul(swap(v_r[8 a + tau]), u_a)``, rounding        first on
              shift 17, for ``a = 0`` to 3                         a = 0, last
                                                                   on a = 3
s(n) + 9      ``cmul(swap(z), z)`` with ``z = z_n`` as it appears  first and
              at the lane's output                                 last
============  ===================================================  ===========

The word is operand ``a`` and ``u_a`` operand ``b``, so that z and the rows
of w read ``u`` through one select a lane. The second line gives
``(0, pow(z))``. Lane ``l`` gives ``z_n`` in cycle
``s(n) + 9``, and the lane squares it in that cycle, which is
``s(n + L) + 4``, the fifth cycle of the lane's next group. That cycle is
free whether or not the next group holds an item on the lane, so the square
needs neither a mux across lanes nor storage, and the last outputs need no
group of their own. The z groups are ``ceil(16 S / L)``, 43, 32 and 26 at
three, four and five lanes for ``S = 8``.

The words come from the pair stream. The word of antenna ``a`` of block
``m`` and polarization ``q`` enters slot 0 of its line in cycle
``s(4 m + 2 q) + a``, when output ``4 m + 2 q`` takes it. Output
``4 m + 2 q + 1`` takes it in cycle ``s(4 m + 2 q + 1) + a`` from slot
``s(4 m + 2 q + 1) - s(4 m + 2 q)``. That is 1 when the odd output follows
its even output in the same group, and ``6 - L`` when the odd output starts
a group on lane 0. The slots that the outputs read are given in the
following table.

=====  ================  ========================  ========================
L      Even output       Odd output, other lanes   Odd output, lane 0
=====  ================  ========================  ========================
3      slot 0, low half  slot 1, high half         slot 3, high half
4      slot 0, low half  slot 1, high half         none (even outputs are
                                                   on lanes 0 and 2 only)
5      slot 0, low half  slot 1, high half         slot 1, high half
=====  ================  ========================  ========================

A word is never overwritten in the line, only moved on, so the reads of one
parity never meet, and every lane selects among four fixed sources.

Lane ``l`` of group ``g`` gives ``z`` in cycle ``5 g + l + 9`` and the square
in cycle ``5 g + l + 15``, so in any cycle at most one lane gives a ``z``
and at most one lane gives a square. Each ``z`` goes to ES0 at address
``8 r + tau`` (one write a cycle, and ES0 is not read in this phase), and
each square is added to ``T[tau]``. ``T`` is held in combiner registers, a
lower part of 24 bits and an upper part that takes the carry one cycle
later, so that no add is wider than 24 bits.

9.3.5 FD bases
~~~~~~~~~~~~~~

The choice uses no lane. Each of the ``M`` rounds scans ``T[0]`` to
``T[7]``, one tap a cycle, and marks the largest tap not yet chosen, ties
going to the lower tap. The phase takes ``8 M + 1`` cycles.

9.3.6 Cycle counts
~~~~~~~~~~~~~~~~~~

The cycles of each part for ``S = 8`` and ``M = 4`` are given in the
following table, as measured by the testbench in the first workload report.
The lane cycles of the formula come first, and the rest is the fill of the
pipeline and the bank reads.

======================  ==========================  =======  =======  =======
Part                    Lane cycles                 L = 3    L = 4    L = 5
======================  ==========================  =======  =======  =======
Covariance              ceil(10 / L) x 16 S         532      406      284
Fix-up of the diagonal  none                        5        5        5
Power iteration         8 x pass cycles             208      176      176
Combined coefficients   5 ceil(16 S / L)            235      182      151
FD bases                none                        33       33       33
Combining in all                                    1,015    804      651
======================  ==========================  =======  =======  =======

The last row counts from ``combine_start`` to the start of the
quantization.

10. Report Sequence Change
==========================

Release 1.6 adds the report sequence number of revision 2 of the interface
(Catboat-PMI Interface, section 3.1) to release 1.5's layout as a change in
metal alone. Every cell keeps its master and place, so every base layer
stays as taped out, and the change uses 30 spare cells of one island
(section 8.4). The RTL of release 1.5 stayed as it was, and the change was
kept as patches of the packer and of the testbench, which make applied to a
copy. Release 1.7 takes the change into the RTL (``rtl/packer.sv``) and
lays the block out again, so the patches, the change's script and its
configuration have left the repository, and release 1.6 rebuilds from its
own commit (README). This section describes the change as release 1.6 made
it.

10.1 Function
-------------

The packer holds a 4-bit count in the ``clk`` domain. The core reset and
the report flush clear it, and each kept header beat (``keep``,
``item_word`` and ``item_first``) advances it by one, modulo 16. On its way
into the report buffer a word beat with ``item_first`` takes the count in
bits [47:44] in place of the quantizer's data, which is 0 there. The flush
is the report reset in the ``clk`` domain, so the first header kept after a
report reset carries 0, and a report cut by a reset leaves no number behind
it.

10.2 Netlist of release 1.5
---------------------------

Synthesis shares one gate for each header bit among the four buffer
entries, which selects the quantizer's word data or its byte data. The
change replaces the word data at those gates. Bit 46 of every word beat is
0 in release 1.5, so synthesis removed its data register, and the count bit
is merged into the shared value of that bit. The nets that the change reads
or moves are given in the following table. The script takes each from its
driver and checks the driver's master, so that it stops on any netlist but
release 1.5's.

================================  ==================================  =============================
Net (driver)                      Function                            Use in the change
================================  ==================================  =============================
``u_packer.keep``                 item kept                           count advance
``_115447_/Y`` (NOR2)             ``item_word & item_first``          advance, header select
``item_first`` QN                 ``~item_first``                     header select
``_100155_/Y`` (NOR2)             ``rst_core_n & ~flush``             count clear
``item_data[44]``, ``[45]``,      inverted word data of bits 44, 45   replaced at the shared gates
``[47]`` QN                       and 47                              ``_096924_``, ``_096921_``,
                                                                      ``_110656_``
``_096919_/Y`` (OR2)              inverted value of bit 46            four entry gates move to the
                                                                      merged value
``u_packer.discard`` QN           scan chain 13, position 695         first count register's SI
================================  ==================================  =============================

10.3 Spares
-----------

Island 21 stands in the east end under the logic band (x 431.5 to 436.6 um,
y 15.1 to 16.7 um), 17 to 24 um south of the quantizer's item registers and
the packer's shared gates (x 435 to 443 um, y 33 to 36 um). It is the island
nearest the header path, and its four flip-flops hang on ``clk_leaf_290``,
the leaf of the packer's discard flag and the quantizer's ``item_valid``,
so the count registers share the leaf of the registers next to them in
chain 13. The paths into the island start at the quantizer's registers,
behind copies of its clock gate, and end partly at the packer's, so their
figures include that skew (section 10.4). Island 22 (x 445 to 450 um, y 62 um)
is 27 um further north, and two of its flip-flops are on ``rpt_clk``. The cells used are given in the following table.
The count registers store the count, so each QN gives its inverse, and a
NAND2 or NOR2 with both inputs joined serves as an inverter where the
island's three are taken.

=====================  ======  ==============================================
Function               Cells   Spares of island 21
=====================  ======  ==============================================
Buffers of the first   2       ``bufx4_0`` (first word), ``bufx2_0``
word and first flags           (``~item_first``)
Advance and clear      2       ``nand2x1_0``, ``nand2x1_1`` as an inverter
Carries                5       ``nor2x1_0`` to ``nor2x1_2``, ``nand2x1_2``
                               and ``nand2x1_3`` as inverters
Toggles                4       ``xnor2x2_0`` to ``xnor2x2_2``, ``xor2x2_0``
Cleared next state     4       ``aoi21x1_0`` to ``aoi21x1_3``, A1 and A2 on
                               the clear
Count registers        4       ``sdfhx1_0`` to ``sdfhx1_3``
Header select, bits    6       ``aoi22x1_0`` to ``aoi22x1_2``, ``invx1_0``,
44, 45, 47                     ``invx1_1``, ``invx4_0``
Header select, bit 46  3       ``nor2x1_3`` as an inverter, ``oai21x1_0``,
                               ``nand2x1_4`` as an inverter
=====================  ======  ==============================================

For bit ``b`` of the count ``s``, with ``t`` the carry into it (the advance
for bit 0), the next state is ``(s ^ t) & ~clear``, which each AOI21 forms
from the inverted toggle. The header select of bits 44, 45 and 47 is
``first_word ? ~s : ~data`` in the inverted sense that the shared gate
reads; the select is the first word flag, which equals ``item_first`` on a
word beat, the only beat for which the shared gate reads the word data. Bit
46's merged value is ``value & ~(first_word & s[2])`` in the inverted
sense. Eight spares of the island stay unused (``ao22x1_0``, ``oai21x1_1``
to ``oai21x1_3``, ``oai22x1_0`` to ``oai22x1_2`` and ``xor2x2_1``).

10.4 Wires and timing
---------------------

The new nets run between the island and the header path, 22 to 39 um each
way with their long runs on M5 and M6, and within the island. The scan
enable net, which gains the four SE pins, spans its 48 pins. The plan's
figures, before and after the route, are given in the following table, in
ps, at SS for setup and at FF for hold in function mode. Release 1.5's
figure is that of the path that each new one replaces or loads (run
pass18's extraction), and the change's is that of run seq1
(``seq_*_new_paths.txt``), which the release run pass20 repeats to the
same DEF and figures.

=================================  ===========  ============  ==============
Path                               Release 1.5  Planned       Change, run
                                                              seq1
=================================  ===========  ============  ==============
Count next state, setup            none         200 or more   158.4 (bit 3)
Header select, setup               534.0        200 or more   263.1
Bit 46 entry gates, setup          447.3        200 or more   301.4
Count registers' D, hold           none         15 or more    49.6
Scan links in the island, hold     none         15 or more    23.1
Scan link to ``item_valid``, hold  16.6         15 or more    30.5
=================================  ===========  ============  ==============

The plan took ``keep`` as the late input of the count's next state, about
250 ps from its end. The late input is the first word flag instead: the
NOR2 ``_115447_`` that forms it now drives 38.7 um to the island, and ten
gates follow, so the worst new path keeps 158.4 ps rather than 200 ps. The
header select also starts at that flag (534.0 ps in release 1.5), not at the
data registers (748.6 ps), and the flag's four old loads lose 33 ps to the
longer net. At FF the joined paths had as little as 39.7 ps of hold in
release 1.5, not 88 ps, and the count's own loop is two gates (the toggle
and the AOI21). Every figure keeps its margin, the block's worst slack does
not move (4.9 ps of setup at SS and 5.1 ps of hold at FF, against 5.0 ps),
and no spare buffer was needed to mend a path.

10.5 Resets and scan
--------------------

The clear is synchronous, as every reset of the block, and forces each next
state to 0 through its AOI21, so the count leaves a block reset or a report
flush at 0 and needs no reset pin. Every input of the used spares leaves its
tie. The four registers join scan chain 13 by metal after
``u_packer.discard`` (position 695), with their SE on the discard flag's
scan enable net, and the last one's QN takes the discard flag's place at
``u_quantizer.item_valid``'s SI. Chain 13 becomes four flip-flops longer,
the chain file of the hand-off follows (``eco/report_sequence/chains.py``),
and the scan shift simulation runs through every chain of the changed
netlist. The other spares stay off the chains and unused.

11. Power
=========

The block's power is signed off at TT on the workload run of the testbench,
with the activity of every pin simulated on the final netlist and the
parasitics extracted. The SRAM
figures are estimates: each macro takes its Liberty power plus a fixed
2.0 mW (256 x 64) or 1.0 mW (256 x 32), 34.0 mW in all, which no measure
changes. Release 1.7 must draw at most 107.3 mW, 90% of release 1.5's
119.3 mW, with the same function, reports and workload and a report
interval at three lanes of at most 44,315 cycles, so that the saving is in
energy per report.

11.1 Breakdown of release 1.6
-----------------------------

Release 1.6 (run pass20) draws 119.27 mW, as release 1.5 does to 0.001 mW.
The figures below are from the sign-off's power run on the final database
(``report_power`` of each instance at TT), grouped by
``scripts/power_breakdown.py``. The clock network is the tree's buffers and
every clock gate, the registers are the scan flip-flops, and every other
standard cell is combinational. The power by group is given in the
following table (mW).

=========================  ========  =========  =======  ========  ======  =====
Group                      Internal  Switching  Leakage  Estimate  Total   Share
=========================  ========  =========  =======  ========  ======  =====
Clock network (1,210)      6.26      5.68       0.05     .         11.99   10.1%
Registers (16,025)         14.36     1.09       0.04     .         15.49   13.0%
Combinational logic        3.16      4.68       0.01     .         7.85    6.6%
SRAM macros, Liberty (18)  47.58     0.05       2.32     .         49.94   41.9%
SRAM macros, estimate      .         .          .        34.00     34.00   28.5%
Sum                        71.36     11.49      2.42     34.00     119.27  100%
=========================  ========  =========  =======  ========  ======  =====

A cell named with its unit's hierarchy counts with that unit. A cell with a
flat name (a synthesis or repair cell) counts with the unit of the cells it
drives, by the majority of their input pins, and the tree's own buffers
form a row of their own. The power by unit is given in the following table
(mW, the SRAM estimates included).

=================  ======  ========  =========  =======  ======  =====
Unit               Cells   Internal  Switching  Leakage  Total   Share
=================  ======  ========  =========  =======  ======  =====
coef_bank          6,461   22.57     0.37       1.04     39.98   33.5%
estimate_buffer    2,695   22.11     0.18       1.03     39.32   33.0%
mac_lane           21,990  7.14      4.96       0.02     12.13   10.2%
clock tree         725     5.63      4.63       0.03     10.29   8.6%
energy_buffer      656     5.47      0.01       0.26     7.74    6.5%
pursuit            20,923  3.68      0.52       0.03     4.22    3.5%
combiner           11,650  2.86      0.11       0.01     2.98    2.5%
sequencer          3,896   1.18      0.48       0.00     1.66    1.4%
other units (8)    13,897  0.71      0.23       0.01     0.96    0.8%
=================  ======  ========  =========  =======  ======  =====

Each SRAM's Liberty charges 1.345 pJ to its clock pin on every edge of
``clk``, whatever ``ce_in`` is, so each macro draws 2.64 mW on its clock pin,
47.56 mW for the 18, which is 40% of the block. The chip enables are high on
6.3% to 10.1% of cycles over the workload (the energy buffer's 6.3% and
6.9%, the coefficient banks' 7.1% to 10.1%, 9.2% on every estimate buffer
macro), so 43.61 mW is drawn on cycles on which the macro does nothing.

11.2 Other sources
------------------

The other sources of waste are much smaller. Their estimates from the same
run are given in the following table.

==========================================  ============  ==========================
Source                                      Saving (mW)   Cost
==========================================  ============  ==========================
Hold-mux registers in groups of 8 or more   0.3 to 4.4    293 gates, 4,563 registers
on one enable, gated at the group                         with enable paths at SS
Combiner clocked while idle (2,329          up to 2.7     a busy enable, about 78
registers, 0.3% of them change a cycle)                   gate copies at the leaves
Leaf buffers behind such gates              about 1.7     comes with the gates
Operands into the MAC lanes' first stage    at most 0.47  192 AND2 cells, one gate
when no MAC issues (lanes issue 69% to 93%)               delay on the stage
Pad buffers of the tree (2.58 mW)           part of it    skew margin
==========================================  ============  ==========================

The hold-mux registers' range is wide because their enables' polarity was
not resolved from the netlist. The pursuit's 67 dead cycles a report are
0.15% of the 44,315-cycle interval and would save at most 0.15% of the
pursuit's 4.22 mW. These sources overlap, and together they cannot reach the
goal's 12.0 mW.

11.3 Measures
-------------

One measure is chosen: each SRAM's clock goes through a clock gate of its
own, enabled by the same registered enable that drives ``ce_in``. The gate
sits in the SRAM wrapper (``clock_gate``, test enable ``scan_en``), so the
macro sees a clock edge only on a cycle with an access, or in shift. Since
the enable is a channel register's output and reaches ``ce_in`` in the same
cycle, the macro's function is unchanged. A macro that is not clocked holds
its read data, where the kit's model would make it undefined, and no output
of the block reads it on those cycles.

The expected saving is the clock-pin energy on the idle cycles, 43.61 mW,
less the gates' own power (18 ICGx4 SLVT at about 2 fJ a cycle, under 0.1
mW), and the chains' nets now drive 2.35 fF gate pins instead of the 25 fF
macro pins on every cycle. The nine mouth buffers that the gates replace
save about 0.36 mW more, so release 1.7 is expected at about 75.3 mW, 32 mW
below the goal. The measure costs 18 gates (5.5 um2) and no register, and
the report interval is unchanged. Release 1.7 measured 75.03 mW in its
release run (run pass21), the macros' Liberty power 43.62 mW below release
1.6's.

The saving is the macro model's. A compiled SRAM whose clock energy follows
its enable would save little of it from the gate, and the block would then
need the measures of section 11.2, which together fall short of the goal.

11.4 Clock tree and timing
--------------------------

The two gates of a channel stand at the channel's mouth in the place of
the mouth buffer, each driving only its SRAM's clock pin, and the chain
from the tap ends at them (section 6). A mouth buffer and a gate in a row
put four of the nine pairs 2 to 7 ps behind their channel registers in the
development build (run dev35), so the buffer was dropped where both SRAMs
of a channel are gated. The chain is sized against the measured arrival at
the SRAM pins, through the gates, and its stop rule leaves a pair between 2
ps behind and 22 ps ahead of its channel registers. In run dev35 the pairs
were 3.3 to 20.7 ps ahead after the tree. The skew and insertion targets
include the SRAM pins as before.

The gate's enable is a channel register beside it. In run dev35 the gate's
clock arrived 57 to 73 ps at SS (35 to 46 ps at FF) ahead of the launching
register, so the enable path had 712 ps of setup at SS after the tree, and
the later launch gave the gate's hold check 72 ps at FF. In shift the test
enable opens every gate, ``ce_in`` is held low, and the macros take no
access while the chains shift. Each enable register is cleared by the core
reset, so every gate is closed when a reset ends and opens first on the
cycle of the first access, whose edge it passes.

11.5 Route timing
-----------------

Release 1.5 read -58.9 ps of setup at route before its ECO rounds (release
1.3: -20.6 ps) on two groups of paths. The first is the pursuit's
``late[8]`` (``multiply_step[1]``) into ``wide_q``, whose register drove 66
loads through one RVT buffer tree: the select of the 38-bit scale input and
of the 20-bit factor. Release 1.7 gives the scale select a register of its
own (``scale_select``, kept through synthesis), loaded from the same next
state, so each register drives about half the loads. The second is a
coefficient bank's read register to the sequencer's operand registers
(``seq_op``), through the eight-bank OR of the DFT word. Bank 7's read
register sits in its channel at x = 359 um and the operand registers near
x = 210 um, so the path carries about 200 um of wire in every release.

Both groups were left by the global route stage's repair, which ended at
+5.2 ps on its own estimate and read -93.1 ps once its buffers were
legalized and routed again, and the detailed route inherited the deficit.
Release 1.7 repairs a second time on those routes, which took the
development build from -92.1 to +5.2 ps at global route and to -38.5 ps at
the detailed route (run dev35). In the release run (run pass21), with both
select registers kept, the global route ended at +5.2 ps and the detailed
route at -30.8 ps, whose worst endpoints are ``wide_q`` bits from the
scale select's 64 loads, and the first ECO round at +5.9 ps.
