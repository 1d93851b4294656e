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
   candidate ``c`` of a configured point that is not chosen is updated:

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
the start of the selection. The update also covers the candidates of a
point that already has its ``L[p]`` selections. The updated residuals
``x_c`` serve only the following selections, so neither those updates nor
the updates of the last selection change the report. The coefficients
reported are those of section 3.3.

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

Selection ``j`` updates the ``62 - 2j`` candidates that are not chosen, 32
MACs for ``rho`` and 32 for the residual each, which gives the 440 updates.
A selection with ``E_s = 0`` makes none. The 48 updates of the last
selection (3,072 MACs) do not change the report (section 3.5).

5. Units and Memories
=====================

Every unit is one module. The units and their place along the strip are
given in the following table, from west to east.

==================  ========================================================  ==================
Module              Function                                                  Place
==================  ========================================================  ==================
``ingest``          stream parser, two configuration sets, error count        west end
``estimate_buffer`` EB0 to EB7 and their read pipeline                        over the EB pairs
``sequencer``       phase control and addresses of rotation, projection,      beside the array
                    DFT and copy
``twiddle_rom``     the 16 twiddles ``W[k]``                                  beside the array
``mac_array``       ``LANES`` complex MAC lanes (``mac_lane``)                over the CB pairs
``coef_bank``       one CB macro with its channel registers, eight copies     in each CB channel
``rotation_search`` beam energy terms, ES read-modify-writes, group choice    east of the array
``energy_buffer``   ES0 and ES1                                               east end
``pursuit``         candidate energies, running maximum, reciprocal,          east of the array
                    residual update, selections
``combiner``        covariance, power iteration, combined coefficients,       east of the array
                    FD bases
``quantizer``       amplitude, phase and strongest coefficient                east end
``packer``          report beats in the ``clk`` domain                        east end
``report_if``       output stage in the ``rpt_clk`` domain                    east edge
``report_clock``    divide-by-two enable, report clock gate, ``rpt_phase``    east end
``reset_pipe``      reset sampling and distribution                           along the strip
==================  ========================================================  ==================

The 18 macros are the kit's single-port ``fakeram_256x64`` (16.72 x 42.0
um) and ``fakeram7_256x32`` (8.36 x 42.0 um), each behind a wrapper that
holds it idle while ``scan_en`` is high. Their contents are given in the
following table.

=========  ================  ===================================================
Macros     Kind              Contents
=========  ================  ===================================================
EB0-EB7    fakeram_256x64    estimates of point p, polarization q in EB(2p+q),
                             address ``16 sb + 4 a + port_pair``
CB0-CB7    fakeram_256x64    projected coefficients, then the DFT taps of
                             point p, polarization q in CB(2p+q): residuals in
                             the lower half at ``16 b + 4 a + tau div 2``, the
                             unchanged copy in the upper half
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
packer and the ingest data registers, besides the report clock gate. Their
test enable is ``scan_en``. The modes are given in the following table.

=======  ==========  ===================  ======================================
Mode     ``scan_en``  Clocks               Notes
=======  ==========  ===================  ======================================
func     0           clk 1,017.25 ps,     ``rpt_clk`` from edges 1, 2 and 5 of
                     rpt_clk 2,034.5 ps   ``clk``
shift    1           every clock 10 ns    every gate open, so ``rpt_clk`` is
                                          ``clk`` (edges 1, 2 and 3)
=======  ==========  ===================  ======================================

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
fewer hold buffers. The targets are a skew of at most 80 ps in each domain
with the SRAM clock pins included, and an insertion of at most 350 ps on
``clk`` and 420 ps on ``rpt_clk``, at every corner.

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
coefficient update loop has a fixed latency of 8 cycles from read address to
write, and the running maximum compares and selects in one cycle.

8. Floorplan
============

8.1 Size
--------

Lane count moves size most, so the design was synthesized at three, four and
five lanes with the same script (run syn-lanes, ``make synth SYNTH_LANES=N``).
The results are given in the following table. Areas are those of the standard
cells, without the macros.

=====  ==========  ==========  ===========  ======================
Lanes  Cells       Area um2    Flip-flops   Workload cycles
=====  ==========  ==========  ===========  ======================
3      83,235      11,995      17,658       44,315 (limit 50,666)
4      97,448      13,976      19,937       31,067 (limit 38,000)
5      112,322     16,002      22,055       30,063 (limit 38,000)
=====  ==========  ==========  ===========  ======================

Three lanes is the count nearest the planned size of about 50,000 cells, and
``LANES`` is set to 3. The measured size at three lanes is 83,235 cells, not
50,000. The schedule that spreads every phase over any lane count costs
registers of its own, so the design at four lanes is 22,500 cells larger than
the earlier four-lane design, whose schedule was written for four lanes only
(74,904 cells and 10,817 um2 in the same count).

The units at three lanes are given in the following table, from a synthesis
that keeps them apart (``SYNTH_UNITS=1``, counted by ``unit_cells.py``).
Optimization across units is lost there, so its sum is 7% above the flat
count.

==================  ==========  ==========
Unit                Cells       Area um2
==================  ==========  ==========
``pursuit``         23,386      3,651
``mac_lane`` x 3    22,416      3,074
``combiner``        14,354      1,884
``rotation_search`` 6,673       835
``sequencer``       5,792       741
``quantizer``       5,731       750
``coef_bank`` x 8   4,720       624
``estimate_buffer`` 1,901       313
``packer``          1,326       165
``ingest``          977         132
``report_if``       616         71
``energy_buffer``   608         80
other               339         34
Sum                 88,839      12,355
==================  ==========  ==========

8.2 Outline
-----------

The block is a 5:1 strip between the demodulator (north) and the LDPC
decoder (south). The core is sized at RTL freeze for 53% utilization
counting the macros, as derived in the following table.

=========================================  ===========
Item                                       um2
=========================================  ===========
Standard cells at synthesis, three lanes   11,995
Macros (LEF outlines)                      11,938
Sum                                        23,933
Core at 53% (475.2 x 95.0 um at 5:1)       45,156
=========================================  ===========

The first outline, at four lanes, also counted scan flip-flops and 15% for
the tree and repair before taking 53%. The same count at three lanes gives a
core of 51,600 um2, larger than the four-lane outline, so the utilization is
now taken as the flow takes it, from the synthesized cells and the macros.
Scan, the tree, repair and taps add about 3,500 um2 after synthesis, which
brings the placed core to about 61%, and about half of the core outside the
macros and their halos.

Snapped to rows and sites, the core is 475.15 x 95.04 um and the die
477.31 x 97.20 um (46,394 um2). The macros stand in one row against the
south edge in nine face-to-face pairs, each pair's pins facing its shared
channel: mirrored (MY) on the west of the channel and unmirrored (R0) on the
east. From west to east the pairs are EB0/EB1 to EB6/EB7, CB0/CB1 to
CB6/CB7 and ES0/ES1, with 14 um channels. The 65 um east of the macro row
and the band above it, from y = 44.18 um, hold the logic. The estimate ports
are on the west edge and the report ports on the east edge within the logic
band, on M4 and M6. ``clk`` is at the middle of the north edge with the
resets beside it, and the scan ports are on the north edge over their
chains.

8.3 Power Grid
--------------

The power grid has M1 and M2 rails, M5 and M6 straps (M5 over each macro to
its M4 supply pins), M7 straps and a main mesh on M8 and M9. The M9 straps
are the supply pins. The plan left M7 to via landings, but a stack from M5
to M8 leaves landings of the M8 strap's width on M6 and M7, which the kit's
rules forbid (M6.W.2, V7.M7.EN.1). Every via therefore joins neighbouring
layers, and M7 carries 0.544 um straps every 10.8 um. For static drop the block is fed at a VDD and a
VSS site every 50 um in two rows, at a quarter and three quarters of the
height, each site being the points where the M9 straps cross a 16 um pad.
