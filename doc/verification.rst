.. ==========================================================================
.. verification.rst   Top-level testbench, runs and results
.. ==========================================================================

==========================
Catboat-PMI Verification
==========================

1. Testbench
============

The top-level testbench ``catboat_pmi_tb`` drives the ports of
``catboat_pmi`` and compares every report beat with the vectors of the
reference model (Catboat-PMI Test Vectors). It is written from the interface
document (Catboat-PMI Interface) and does not look inside the block.

The bench drives its inputs a tenth of a ``clk`` period after each rising
edge and samples every port half a period after it. A beat is transferred on
an edge when valid and ready were both high in the cycle before it. The bench
stands for the UCI encoder. It takes report beats only on the ``clk`` edges
that end a cycle with ``rpt_phase`` high, and it changes ``rpt_ready`` and
``rpt_rst_n`` only in the cycle after such an edge, which keeps them within
their 1,000 ps budget. The scan inputs are held at 0. Every input holds
its start value from time 0, with both resets low, so a random start value
of a testbench variable never reaches the block.

The estimate stream is sent with random gaps and each beat is held until it
is taken. While ``est_valid`` is low, ``est_type`` and ``est_data`` carry
random values. Every case starts after a block reset of 16 cycles, except in
the chained runs, which join the clean one-point cases (smallest,
plane_wave_beam, pol_copy and antenna_wave) without a reset between them, and
the first case of ``test=power_up``, which follows the power-up reset. A
case is clean when it ends idle with no error counted, which the bench checks
from its vectors before it joins it.

After a block reset in mid-traffic the stream restarts at the configuration
beat of the report in flight (``marks.hex``), or at the start of its case
when that report carries an error count. The stimulus comes from a fixed
xorshift generator, so every simulator sees the same stream (``+seed=N``
gives another). A watchdog ends a run with BENCH FAIL when no beat moves on
either stream for ``200,000 / LANES + 20,000`` cycles.

The three reset runs load a longer chain than they need and end the stream
at their last reset. From then on only the reports whose configuration beat
has been sent are sent whole and checked, and the rest of the chain is
dropped. Processing a report is what costs time in simulation, so a chained
report after the last reset would only repeat traffic that the runs have
already checked.

The block resets of ``test=reset_issue`` fall while the combiner issues the
combined coefficients of plane_wave_beam to the lanes. The bench cannot see
that phase, so each reset is placed a fixed number of cycles after the last
estimate beat of the case is taken, which is the port event that starts its
processing. The issue was measured once at 3 lanes with a probe inside the
combiner, in a copy of the testbench outside the repository. It lasts from
9,971 to 10,028 cycles after that beat, and up to 6 cycles earlier when the
case starts at another phase of the lane schedule. ``rst_n`` falls 9,975,
9,987, 9,999, 10,011 and 10,017 cycles after the beat, so the control
registers are cleared (E3) 4 cycles later, at the start, in the middle and
near the end of the issue. The case is sent again after each reset, and
smallest, held back until the last reset, follows it whole.

``test=power_up`` starts the block from random register and memory values
(``+verilator+rand+reset+2`` at a fixed seed). It holds ``rst_n`` and
``rpt_rst_n`` low from time 0 up to E4, the shortest reset that clears the
report domain when the divide is unknown (Catboat-PMI Interface, section
4.3). ``rpt_rst_n`` is released with ``rst_n``, so it is sampled on the
``rpt_clk`` edges at the ``clk`` rate from E4 on. The first case of the list
``power_up_cases`` in the bench (smallest) then follows, checked in full,
and every further case of that list is sent after a block reset of its own.

The bench is built and run from the project root as follows. The sign-off
adds ``+period_ns=1.01725`` to every run and supplies its own macro and
clock-gate models.

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Irtl --top-module catboat_pmi_tb \
       rtl/catboat_pmi_pkg.sv rtl/*.sv tb/models/fakeram_256x64.sv \
       tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv \
       tb/catboat_pmi_tb.sv -Mdir BUILD_FOLDER
   BUILD_FOLDER/Vcatboat_pmi_tb +test=workload +period_ns=1.01725

2. Runs
=======

The runs are given in the following table. Each is named by its plusargs.

=======================  ======================================  ================================
Run                      Cases and stimulus                      Covers
=======================  ======================================  ================================
``test=workload``        workload, both streams ready 90% of     sustained throughput, and two
                         the cycles, reports back to back        configuration sets in flight
                                                                 (specification, section 4)
``test=sizes``           smallest and largest, 95% on both       S of 1 and of 8, report length
                         streams, beat 1 of largest held for     (interface, section 3.1), and
                         400 cycles                              the quantizer stalled by a full
                                                                 report buffer
``test=malformed``       malformed with ``rst_n`` twice, with    collection rules and error count
                         errors counted and a collection open,   (interface, section 2.4), both
                         then whole, 95% on both streams         cleared by the block reset
``test=saturation``      saturation, 95% on both streams         every 16-bit saturation and the
                                                                 32-bit beam energy
``test=directed``        plane_wave_beam, pol_copy,              group choice, polarization copy,
                         antenna_wave, all_zero and              receive combining, zero channel,
                         carry_edges, 95% on both streams        carries of the prefix adders
``test=strong_weak``     strong_weak and four_then_one, 95%      eligibility and per-point limits
                         on both streams                         of the pursuit
``test=backpressure``    chain of 4 reports with 300 and 200     no beat lost or repeated, beats
                         dropped beats of the four kinds ahead   held while not ready, and the
                         of the first and third, est_valid low   error count's saturation at 255
                         for 3,000 and 2,000 cycles, a beat      and clearing (interface, section
                         held for 3,000 and 2,000 cycles,        2.4)
                         ``rpt_ready`` toggling and high in one
                         ``rpt_clk`` cycle of 16
``test=reset_core``      chain of up to 8 reports, ``rst_n``     block reset sequence and report
                         for 5 cycles with E0 from 5 edges       outputs on every edge
                         before to 1 edge after a beat           (interface, section 4.3)
                         transfer, an estimate beat in the
                         first cycle after release
``test=reset_report``    chain of up to 16 reports,              report reset (interface,
                         ``rpt_rst_n`` for 1 ``rpt_clk`` cycle   section 4.4)
                         (once for 3) with F0 from 2 cycles
                         before to 1 after a middle beat
                         transfer, on a first and a last beat,
                         and between reports
``test=reset_both``      chain of up to 12 reports, each reset   resets at their minimum lengths
                         alone and both together at random       from a random state
                         cycles of random traffic, an estimate
                         beat in the first cycle after each
                         release
``test=reset_issue``     plane_wave_beam with ``rst_n`` for 5    block reset while the combiner
                         cycles at five times over the issue     issues the combined
                         of its combined coefficients, the       coefficients, and the restart
                         case again after each reset, then       after it (interface, section
                         smallest whole, 95% on both streams     4.3)
``test=power_up``        smallest from random start values       power-up reset at its minimum
                         (``+verilator+rand+reset+2              length, and a report from a
                         +verilator+seed+7``), ``rst_n`` and     random start (interface,
                         ``rpt_rst_n`` low from time 0 up to     section 4.3), and value and
                         E4, then update_tail, energy_tie,       timing corners that random
                         antenna_taper, power_carries,           channels do not reach
                         energy_carries, turned_pair,            (section 6)
                         start_tie, shared_path and
                         one_beam_chain, each after a block
                         reset of its own, 95% on both streams
=======================  ======================================  ================================

The case carry_edges holds values at the carry boundaries of the prefix
adders, which random channels almost never reach. Its first report has a
beam output of (-8192, 200) on every term of the winning beam, so the
magnitude of its real part needs the carry through the 13 low bits. In the
same report groups 0 to 3 and 8 to 11 of another point tie exactly, with the
real and imaginary parts of their beam outputs swapped, so a wrong bit of
one magnitude moves the choice. Its second report turns polarization 1 of a
point by j, which gives nearly equal coefficient powers, and one update of
the quantizer's peak is decided in bits 11 and 10 above equal bits 9 and 8.

The cases that ``test=power_up`` sends after smallest hold values that random
channels almost never reach, and each of them was built for a mutant of
section 6 that no other run caught. Their content is given in the
Catboat-PMI Test Vectors. In update_tail the second selection and a
candidate that shares a path with the first one lie in the last group of
the first update pass. energy_tie and start_tie tie groups and diagonal
entries of R exactly, and turned_pair puts two candidates 172 apart against
a gain step of 634. antenna_taper spreads the diagonal entries of R over 23
to 28 bits. power_carries and energy_carries decide a peak update, a power
and a beam energy in the carries of their prefix adders. In shared_path a
polarization repeats a path of another point and is selected second, and
one_beam_chain sends four one-point reports back to back, so that each
combining starts at the same point of the covariance schedule.

The reset offsets are counted in ``clk`` edges from the edge T on which the
beat is taken. With E0 from T - 5 to T + 1, the report domain is cleared on
T - 2, T, T + 2 or T + 4, so both a beat taken on the clearing edge and a
beat cleared while held are seen. With F0 from T - 4 to T + 2, F1 falls
before, on and after T.

3. Checks
=========

The checks in the following table are made in every run, in every cycle in
which the interface defines the value. E, R, F and G are the edges of the
interface document, section 4.

======================  ====================================================
Check                   Rule
======================  ====================================================
Report beats            Every beat taken equals the next line of ``out.hex``
                        in ``rpt_first``, ``rpt_last`` and ``rpt_data``. A
                        beat beyond the vectors fails, and a run passes only
                        when every input beat and report beat has moved.
Report hold             ``rpt_valid``, ``rpt_first``, ``rpt_last`` and
                        ``rpt_data`` hold across an ``rpt_clk`` edge on which
                        ``rpt_valid`` is high and ``rpt_ready`` low.
Report edges            The report outputs change only on the ``clk`` edges
                        that end a cycle with ``rpt_phase`` high. In the
                        block reset they change only on the divided edges up
                        to the one that clears them.
``rpt_phase``           High in every second cycle in operation. After E0 it
                        keeps its phase until E3 and is low from E3. It is
                        low after R until the cycle that ends on R + 5, in
                        which it is high.
Block reset             ``est_ready`` is low from E2 up to R + 3. The report
                        outputs are 0 from the first divided edge after E2
                        (E4 at power-up) until R + 5.
Report reset            The report outputs are 0 from F1 until G + 1, and
                        ``est_ready`` is low in every cycle that begins on an
                        ``rpt_clk`` edge from F1 to G. Beats taken up to F1
                        are checked as usual.
Report after a reset    The first beat after F1 has ``rpt_first`` set. When
                        beats of the report in flight were taken, the next
                        report follows whole. When none were, either that
                        report or the next one follows whole.
Stable outputs          No output changes between ``clk`` edges, and
                        ``est_ready`` does not follow the estimate inputs
                        within a cycle.
Idle                    ``est_ready`` is high 200 cycles after every report
                        of a case has been sent.
``est_ready`` release   ``est_ready`` is high within the bound of the
                        interface (section 2.4) after the first beat of a
                        report is offered, unless the last estimate beat of
                        the next report has been taken by then.
Report latency          The first beat of a report is offered within
                        11,683 cycles for each of its configured points.
Beat spacing            Every other beat of a report is offered within 40
                        cycles after the beat before it was taken.
======================  ====================================================

The last three checks are not made from E0 until the block reset ends, nor
from F0 of a report reset until the last beat of the next report has been
taken. Every run prints the largest values that it saw.

In ``test=power_up`` the checks of the block reset start from random values
of every register and memory, so ``est_ready`` low from E2 and the report
outputs at 0 from E4 are checked against an unknown start.

3.1 Timing Bounds
-----------------

The bench holds its own cases to 40 cycles of beat spacing and 11,683
cycles a configured point of report latency. These are the bounds of its
cases, not of the interface: the interface's bounds are those of
Catboat-PMI Interface, section 3.3, which hold for every configuration and
are looser than the bench's for the configurations that the bench's cases
do not hold. No case of the bench has an ``M = 1`` report with four or more
selections, whose coefficient beats come up to 68 cycles apart, nor two or
three points at 3 lanes with eight selections, whose first beat comes more
than 11,683 cycles a point after its inputs. The bench counts both from the
sample of the cycle that ends on the taking edge to that of the cycle that
ends the first ``rpt_clk`` cycle of the beat, 2 cycles more than the count
of the interface.

The largest values over the ten runs at 3 lanes are given in the following
table. In every run ``est_ready`` was already high when the first beat was
offered. Its bound leaves room for the four registers between the release
of a configuration set and the port. Among the bench's cases the latency
of the first beat is largest for the largest case, which has L of 4 at
every point and M of 8, at 46,730 cycles for 4 points. The bench's bound is
set 2 cycles above that, because the ``combiner`` sweep mutant of section 6
delays that report by 3 cycles and nothing else at the ports. The bench's
beat spacing is set one ``rpt_clk`` cycle above its largest value.

=====================  =====================  ==================  ===============
Check                  Largest value seen     Bench bound         Margin
=====================  =====================  ==================  ===============
``est_ready`` release  0 cycles               8 cycles            8 cycles
Report latency         11,682.5 cycles a      11,683 cycles a     2 cycles at 4
                       point (``sizes``)      point               points
Beat spacing           38 cycles              40 cycles           2 cycles
=====================  =====================  ==================  ===============

The bounds of the interface were checked outside the repository, in two
runs, with no change to the RTL. Run lat1 sent 36 single-report
configurations, each with two random channels of the test vectors'
generator (1 to 4 points, L of 1 to 4 a point, M of 1 to 8, 1 to 8
selections), through a copy of this bench at 3, 4 and 5 lanes, with the
encoder always ready and again with ``rpt_ready`` high on 70% of its
cycles, and printed each report's latency, each beat's spacing and the
cycles of each phase. Every report matched its vectors, and every first
beat came within ``T1`` of the interface, with 0.1% to 6.8% to spare (the
least, 8 to 14 cycles, for one point with one selection, whose pursuit has
no update pass). The largest latencies were 11,583, 24,357, 35,537 and
46,727 cycles for 1 to 4 points at 3 lanes (``T1``: 12,174, 25,955, 37,067
and 48,763), 8,647, 17,473, 25,023 and 32,687 at 4 lanes and 8,573, 17,321,
24,191 and 31,143 at 5 lanes. The fill and handover cycles in ``D`` are the
largest that this run measured.

Run gap1 simulated the quantizer, the packer and the report output stage
alone, for every FD mask (1 to 255), every ``S`` from 1 to 8 and both
phases of the report clock, with the encoder always ready and with
``rpt_ready`` high on 80%, 50% and 20% of its cycles. The largest spacing of
a first coefficient beat was 68, 38, 28, 22, 20, 18, 16 and 14 cycles for
``M`` of 1 to 8, and of any later beat 62, 30, 22, 14, 12, 10, 16 and 12
cycles. No beat came later than ``8 n + 6`` cycles, and the bound is met
exactly by the first coefficient beat for ``M`` of 2, 4 and 8 (FD bases at
taps 1 and 7 with the divide in the later phase, where the three header
beats hold back the second read by 3 cycles).

Each check, and each run added for the resets, was seen to fail once on a
bad input, as given in the following table. The plusargs
``+ready_cycles=N``, ``+point_cycles=N`` and ``+beat_gap_cycles=N`` replace
the bounds for such a trial. The bad RTL was a copy outside the repository.

=====================  ==========================================  =====================================
Check                  Bad input                                   Result
=====================  ==========================================  =====================================
``est_ready`` release  RTL with the free flag of set 0 stuck at    ``test=workload`` fails twice,
                       0 in the ``ingest`` (section 6)             ``est_ready`` low 8 cycles after the
                                                                   first beats of reports 1 and 3
Report latency         the sign-off's netlist with the             ``test=sizes`` fails, the first beat
                       ``combiner`` sweep mutant on (section 6)    of the largest report offered after
                                                                   46,733 cycles
Report latency         ``+point_cycles=11682``                     ``test=sizes`` fails at 46,730
                                                                   cycles
Beat spacing           ``+beat_gap_cycles=36``                     ``test=directed`` fails, a beat
                                                                   offered 38 cycles after the one
                                                                   before
``test=reset_issue``   RTL whose sequencer keeps its state under   ``test=reset_issue`` fails on the
                       ``rst_n`` in its combining phase            watchdog after its first reset, 257
                                                                   of 514 input beats sent, and the
                                                                   other reset runs pass
``test=power_up``      RTL with the reset of ``rpt_data`` lost     ``test=power_up`` fails at E4, report
                                                                   outputs not cleared by ``rst_n``,
                                                                   and passes from a start of zeros
``bench-power-up``     RTL of commit 58b4652, whose assertions     7 of 9 starts fail, assertions of the
                       fire on random start values                 ``sequencer`` and ``mac_lane``
=====================  ==========================================  =====================================

4. Figures
==========

The workload run prints the figures given in the following table.

=================  =========================================================
Figure             Meaning
=================  =========================================================
``report_cycles``  mean number of ``clk`` cycles between the ``rpt_first``
                   transfers of reports 1 and 3 of the workload, which
                   covers one report of each configuration set in sustained
                   operation
``lanes``          ``LANES`` of the package
=================  =========================================================

5. Results
==========

The results of the sign-off's bench at three lanes are given in the
following table. They come from one check of ``signoff run
signoff/catboat_pmi.toml --only lock,design,bench,coverage -j 2`` at commit
791ff98 on the shared build machine, beside a layout run. The cycles are
``clk`` edges and the seconds are Verilator's processor time, with two runs
side by side. The first eleven runs take the same cycles as in the earlier
check at commit 9caa25c, where the twelve runs took 964,586 cycles and
21.8 s.

======================  =========  =======  ======
Run                     Cycles     Seconds  Result
======================  =========  =======  ======
``test=workload``       178,990    4.03     pass
``test=sizes``          58,378     1.55     pass
``test=malformed``      27,680     0.69     pass
``test=saturation``     45,958     1.22     pass
``test=directed``       82,364     2.18     pass
``test=strong_weak``    102,446    2.44     pass
``test=backpressure``   46,544     1.22     pass
``test=reset_core``     141,075    3.29     pass
``test=reset_report``   139,216    3.38     pass
``test=reset_both``     60,777     1.52     pass
``test=reset_issue``    71,352     1.71     pass
``test=power_up``       169,348    4.22     pass
Total                   1,124,128  27.45
======================  =========  =======  ======

The twelve runs take 27.4 s of the 40 s that the sign-off allows. The
coverage check of the same command reaches 2,297 of 2,297 lines and 872 of
874 branches of the RTL. The two branches left are the true branch of the
condition at line 41 of ``rtl/mac_lane.sv`` and the else branch at line
1069 of ``rtl/pursuit.sv``.

The workload gives ``report_cycles`` 44,315 at 3 lanes (section 5.1).

5.1 Lane Counts
---------------

The package sets ``LANES`` to 3, the chosen count, and the sign-off's bench
runs at that count. The counts 4 and 5 are kept working by ``make
bench-lanes``, which runs ``scripts/bench_lanes.sh`` at 4 and at 5 lanes.
The script builds the testbench with ``CATBOAT_PMI_LANES`` set and with
assertions on, and runs every run of section 2. A run passes only when it
ends with BENCH PASS and no assertion has failed. CI runs the target on
every change of the RTL.

All ten runs pass at 3, 4 and 5 lanes on the RTL of this checkout, with
the timing checks of section 3.1. The first beats come within 8,648 cycles
a point at 4 lanes and 8,574 at 5, and the beat spacing stays at 38 cycles.
The workload's ``report_cycles`` at each count are given in the following table
against the limit ``max(38,000, 152,000 / LANES)``.

=======  ===============  ===========  ===========
LANES    report_cycles    Limit        Margin
=======  ===============  ===========  ===========
3        44,315           50,666       6,351
4        31,067           38,000       6,933
5        30,063           38,000       7,937
=======  ===============  ===========  ===========

At four lanes two horizontal-beam words of every point were wrong in a
draft of the area recovery (Catboat-PMI Plan Review, case A1), and all ten
runs passed with them. The sequencer's assertion that a lane without a copy still holds its
result at its turn is the check of that case, and it fails in all ten runs
at four lanes on that draft.

``make bench-lanes`` at commit c59b56a, whose bench and RTL are those of
the release commit 791ff98, passes all twelve runs at 4 and at 5 lanes with
assertions on, ``test=power_up`` with all its cases included. At 4 and 5
lanes the processing is shorter, so the resets of ``test=reset_issue`` fall
after plane_wave_beam has been sent and exercise only the restart.

5.2 Run Time
------------

The sign-off counts the processor time of all runs against 40 s and
does not count the build of the bench. In one check on two cores the build
takes 25 to 31 s of wall time (Verilator 6 to 7 s and the C++ compile 19 to
24 s), and the ten runs take 9 to 11 s.

On the RTL of release 1.1 the ten runs took 18.2 s of processor time in a
check beside two placements (commit ef3948c, before two changes of the
pursuit and the combiner were taken back), and 29.2 s in CI run ci15 beside run pass13's routing, whose bench
check took 42.5 s of wall time with its build. Both are under the 40 s that
the sign-off allows. The aim of about 30 s of processor time under load is
met in these two checks, with no margin in the second.

In this release ``test=power_up`` grows from 9,806 to 169,348 cycles and
from 0.2 to 4.2 s, because it sends nine cases after smallest, each after a
block reset of its own. The twelve runs take 27.4 s in the check of section
5, beside a layout run. Scaled by the cycles, the 29.2 s of CI run ci15
would become 35 to 37 s for the twelve runs, so a check under that load
would leave only 3 to 5 s of the 40 s.

The bench was measured before the change. A profile of ``test=sizes``
under ``perf`` put 79% of the processor time in the MAC lanes, 12% in the
rest of the block, 4.5% in the simulator's scheduler and 1.2% in the
processes of the testbench. The lanes were clocked in 92% of the cycles of
the ten runs (81% in ``test=backpressure``, 91 to 94% in the others). A
cycle with the lanes clocked cost about 23 us and an idle cycle 3.7 us, so
the time follows the cycles in which the block computes reports. The 72,173
idle cycles took 1.3% of the time. Printing, lookups and idle waits of the
testbench could not give a saving that would show, and they were left as
they were.

Two parts of the stimulus were sent twice and are now sent once. The
malformed case was sent whole after a reset in ``test=malformed`` and again
after the two block resets of ``test=reset_core``. Those resets now run in
``test=malformed`` and end in its whole pass of the case. The chain of
smallest, plane_wave_beam and pol_copy with dropped beats repeated the first
three reports of ``test=backpressure``, whose chain now carries the dropped
beats. Every case, check and bound of section 3 is kept. The coverage check
leaves the same lines and branches uncovered before and after, and the
changed runs pass at 4 and 5 lanes with assertions on. The mutant check at
commit f87717f catches 29 of 30 and 17 of 20 mutants, and its survivors are
the four of the default draw in section 6.

The cycles and the processor time of each run before and after the change
are given in the following table. The seconds are the mean of three rounds
in which the programs that the check built at commits 8acbb1c and f87717f
ran the same run side by side, so that both saw the same load.

======================  =========  =========  =======  =======
Run                     Cycles     Cycles     Seconds  Seconds
                        before     after      before   after
======================  =========  =========  =======  =======
``test=workload``       178,990    178,990    3.95     4.00
``test=sizes``          58,378     58,378     1.31     1.27
``test=malformed``      52,062     27,680     1.17     0.57
``test=saturation``     45,958     45,958     1.16     1.07
``test=directed``       82,364     82,364     1.73     1.84
``test=strong_weak``    102,446    102,446    2.23     2.27
``test=backpressure``   46,244     46,544     0.92     0.96
``test=reset_core``     168,792    141,075    3.73     3.21
``test=reset_report``   139,216    139,216    3.32     3.27
``test=reset_both``     60,777     60,777     1.51     1.46
Total                   935,227    883,428    21.03    19.92
======================  =========  =========  =======  =======

The runs take 5.5% fewer cycles and 5.3% less processor time. A single run
took up to 45% longer in one round than in another, and whole checks of
``signoff run --only bench -j 2`` on the loaded machine gave 17.1 to 21.2 s
in four checks at commit 8acbb1c and 17.8 to 19.5 s in five at commit
f87717f. The spread between checks of one bench is larger than the saving.

The single-point cases of ``test=sizes`` and ``test=directed`` are also
sent whole in the chained runs, 41,730 cycles in all, but the plan review
names those runs as their cover (Catboat-PMI Plan Review, section 2), so
they were kept. Most of the remaining time is in the reports that the reset
runs compute again after each reset, which is the stimulus of those runs.

5.3 Power-Up
------------

The registers and memories of the block hold random values at power-up.
``make bench-power-up`` runs ``scripts/bench_power_up.sh``, which builds the
testbench once with assertions on and runs ``test=power_up`` from random
start values at seeds 1 to 8 (``+verilator+rand+reset+2``) and from all ones
(``+verilator+rand+reset+1``). A start passes only when its run ends with
BENCH PASS and no assertion has failed. CI runs the target beside the lane
benches.

All nine starts pass at commit 791ff98, in 169,348 cycles each, with the
nine cases that follow smallest. The target took 82 s of wall time on two
cores with the build. The assertions of the RTL wait for the first block
reset, so random values before it do not fire them.

An earlier note in the project's README said that the testbench stopped at
cycle 0 from random start values. It came from a probe run outside the
project root, where the vectors were not found, and not from the block.

6. Surviving Mutants
====================

The mutant check of the sign-off draws 30 mutants from the whole block and 20
from its control logic, and it passes when at least 85% of the first and 70%
of the second are caught. Five draws of the check (``--only mutants`` at the
default seed and at seeds 2 to 5) were run on the RTL of this release, first
with the bench of release 1.2 and then with the bench of this release at
commit 791ff98. The RTL of this release differs from release 1.2 only in its
assertions, and each draw holds the same mutants with both benches, as a
comparison mutant by mutant showed. The scores are given in the following
table.

========  ==========  ==========  ==========  ==========
Seed      All         Control     All         Control
          before      before      after       after
========  ==========  ==========  ==========  ==========
default   29 of 30    16 of 20    29 of 30    16 of 20
2         28 of 30    14 of 20    28 of 30    14 of 20
3         26 of 30    17 of 20    28 of 30    19 of 20
4         23 of 30    20 of 20    26 of 30    20 of 20
5         25 of 30    17 of 20    28 of 30    17 of 20
========  ==========  ==========  ==========  ==========

With the bench of release 1.2 the draws at seeds 4 and 5 fail the bar of the
whole block (76.7% and 83.3%). With the bench of this release every draw
passes, the one at seed 4 with 86.7%, one mutant above the bar. Ten mutants are caught that were not caught before, all of them by
``test=power_up``: four at seed 3, three at seed 4 and three at seed 5. At
seed 5 a prefix term of ``acc_im`` of lane 0 in ``mac_lane``, which the
sign-off's own proof found equivalent in the first check, was set aside in
the second, which leaves the score unchanged.

The 35 survivors of the draws with the bench of release 1.2 are given in the
following table, each with its answer. They are named by their place, since
their numbers change with the draw, and by the seed of the draw when it is
not the default. A survivor is caught by a named run, proved equivalent by a
job of ``make proofs`` (section 6.1), or listed as a weakness with what was
run and read. Every mutant that is answered as caught is caught by
``test=power_up`` in the draw of the same seed with the bench of this
release.

==================================  ===========================================
Mutant                              Answer
==================================  ===========================================
MAC lane clock gate, SE at 1        Proved equivalent at the lane level by the
                                    proof ``mac_lane_gate`` (section 6.1). The
                                    lane is clocked in every cycle, but each
                                    lane register is either loaded under a
                                    valid bit or read only when its valid bit
                                    is set, so only the power changes.
``rotation_search`` ``access``,     Proved by ``rotation_access`` (section
ES0 term at 0                       6.1). In every cycle with an ES0 command
                                    another term of the clock gate enable is
                                    high, so the enable and every register of
                                    the unit are the same with and without the
                                    mutant. The sequencer keeps ``rs_active``
                                    high until ``rs_pending`` falls, and every
                                    read leaves ``valid_a`` set beside it.
``pursuit`` ``pick`` of lane 0,     Proved by ``pursuit_pick_reset`` (section
reset lost                          6.1). Without the reset, ``pick[0]`` keeps
                                    its bank select through a block reset until
                                    the next read of member 0 leaves the delay
                                    line. ``stream[0]`` is read only by the
                                    lane 0 operand, the ring load and the
                                    member 0 write word, and none of these
                                    takes it while it is stale.
``pursuit`` gain start of           Proved by ``pursuit_gain_start`` (section
history entry 1, at 0               6.1). Update groups exist only in the
                                    update pass, whose frames are 72 cycles, so
                                    an update group in entry 1 or 2 is 72 to
                                    215 cycles old and never at the gain start
                                    age of 43.
``combiner`` item stream, reset     Proved equivalent by
lost                                ``combiner_item_reset``,
                                    ``array_reset_quiet`` and
                                    ``mac_lane_first_op`` (section 6.1), whose
                                    composition is argued. Without its reset,
                                    ``item_run`` of the lane copy stays set
                                    through a core reset taken while the
                                    combined coefficients are issued, and the
                                    stream then issues items 0 to 127 again,
                                    since ``sel_count`` is 0 after the reset.
                                    ``combiner_item_reset`` shows that the
                                    combiner with the mutant equals the written
                                    one at every output but the lane ops, and
                                    at those from cycle 217 after the release
                                    of ``rst_core_n``, while the written one
                                    issues no lane op before then. It assumes
                                    no ``combine_start`` and ``sel_count`` at 0
                                    in those cycles, which
                                    ``array_reset_quiet`` proves on the ingest,
                                    the sequencer and the pursuit for 259
                                    cycles, with no op of the sequencer or the
                                    pursuit, because a report needs 256
                                    estimate writes before ``rep_valid`` rises.
                                    The leftover results leave the lanes by
                                    cycle 221. ``mac_lane_first_op`` shows that
                                    the lane results from the first result
                                    after the next op on do not depend on what
                                    the stream left in the lanes, because the
                                    first walk starts with an op that opens an
                                    accumulation on every lane. With the mutant
                                    made by hand, ``test=reset_issue`` passes,
                                    its lane ops end 217 cycles after each of
                                    the five releases, and the first op of the
                                    sequencer follows 277 to 286 cycles after
                                    them.
``reset_pipe`` ``rst_core_n[1]``    Listed, not answered. The copy of the core
stuck at 1 (seed 2)                 reset that reaches the estimate buffer
                                    stays high, so its ``cmd_en``, ``enable``
                                    and ``write`` are not cleared. The ingest
                                    and the sequencer are cleared on the same
                                    edge, so the buffer only completes what was
                                    in flight, which is the write of the beat
                                    taken on E2 and up to two reads whose data
                                    no op takes. A later report reads that
                                    point only after it has written it whole.
                                    All twelve runs pass on RTL with this reset
                                    copy tied high by hand, and so does
                                    ``test=power_up`` from all ones and from
                                    random starts at seeds 1 to 8. No proof
                                    covers the claim that the sequencer reads
                                    only words written since the last reset.
``mac_lane`` prefix term of the     Proved equivalent by
``result_im`` adder at 0 (seed 2)   ``mac_lane_unsaturated`` (section 6.1). The
                                    term is the level 3 term of bit 24 in the
                                    adder of ``below_max`` of lane 2, as the
                                    mutated netlist of the draw shows. That
                                    adder is selected only while the
                                    accumulator is saturated at its maximum. A
                                    run of at most 128 ops of 33-bit products
                                    stays within 40 bits, so the lane never
                                    saturates. Every unit opens its runs with a
                                    first op. The longest run is a covariance
                                    entry of the combiner, 8 selections by 4
                                    tap pairs by 4 antennas, and the pursuit
                                    runs 32 ops and the sequencer at most 16.
                                    The same adder is covered by
                                    ``mac_lane_below_max``.
``sequencer`` ``tap_load`` of       Proved by ``sequencer_tap_hold`` (section
held entry 4 at 1 (seed 2)          6.1). The entry then loads lane 1 on every
                                    lane 0 tag of tap base 3, valid or not and
                                    in any phase. The loads before group 1 of a
                                    DFT vector are overwritten by its tap. The
                                    later ones come while lane 0 still shows
                                    that tap, when lane 1 holds the same value,
                                    and no tag of base 3 appears again before
                                    the tap writes of the vector are done.
``pursuit`` ``g_queue[5].moved``,   Proved equivalent by ``pursuit_queue_room``
term of fill 6 at 0 (seed 2)        (section 6.1). Entry 5 takes a value pushed
                                    beside a pop only at a fill of 6, and the
                                    queue is never pushed at that fill.
``pursuit`` ``queue_filled``,       Proved by ``pursuit_queue_room``. The fill
``queue_fill[3]`` at 0 (seed 2)     never exceeds 6, so its bit 3 is always 0.
``quantizer`` ``pipe_valid``,       Proved by ``quantizer_valid_reset``
clear of tag 5 lost (seed 2)        (section 6.1). Tag 5 of the coefficient
                                    tags keeps its value through a block reset
                                    instead of clearing. The tags are read only
                                    at the end of the chain and only in the
                                    pass and drain states. The sequencer raises
                                    ``quant_start`` no sooner than six edges
                                    after the release, so the held tag has left
                                    the chain before the first pass.
``ingest`` ``set_cfg``,             Proved by ``ingest_cfg_reset`` (section
``rst_core_n`` at 1 (seed 2)        6.1). In the first cycle of a block reset,
                                    a completion that was registered just
                                    before it still loads the error count of
                                    set 0, so the set leaves the reset with
                                    that count in place of 0. The set is free
                                    after the reset, and the start that takes
                                    it writes the whole configuration before
                                    the set can be queued and read.
``packer`` ``in_report_next``,      Listed, not answered. The mutant takes a
``item_valid`` at 1 (seed 2)        report as started from ``quant_start``
                                    instead of from its first header beat. A
                                    report reset while a report waits in the
                                    quantizer then discards that report whole.
                                    No run resets the report domain in that
                                    window. A step that holds the last beat of
                                    a report until the next report waits in the
                                    quantizer and then resets the report domain
                                    stops on the watchdog with the mutant made
                                    by hand, but it is not part of the bench.
``rotation_search`` ``carry_b``     Caught by ``test=power_up`` in the case
bit 9 of tree 1 stuck at 1          energy_tie. With ``LANES`` at 3, tree 1 has
(seed 3)                            no lane in the second cycle of a beam nor
                                    for vector 16, and there its carry row is
                                    zero, so the mutant adds 224 to every beam
                                    energy and 160 more when bit 9 is clear in
                                    the five lane 1 terms. Random channels do
                                    not tie that closely. In energy_tie point 0
                                    has port 4 alone, so groups 0 to 3 and 8 to
                                    11 tie at 1,379,360. Bit 9 of the carry row
                                    is set for beam (0, 0) and clear for beam
                                    (0, 2), so the mutant takes group 8. On RTL
                                    with the bit stuck by hand, the case fails
                                    on its header beat (group field 8 in place
                                    of 0) in a test that sends that case alone,
                                    and so does the mutated netlist of the
                                    draw. Seen failing in ``test=power_up`` on
                                    the RTL with the change made by hand.
``pursuit`` ``update_busy`` at 0    Caught by ``test=power_up`` in the case
(seed 3)                            update_tail. The update pass then ends when
                                    the head passes slot 63, before the
                                    residual reads and writes of its last
                                    group, which start at ages 112 and 117. In
                                    the case that group holds the second
                                    selection and a candidate that shares a
                                    path with the first, so the second pass
                                    correlates two residuals that were never
                                    updated and the third selection changes. On
                                    RTL with the flag stuck by hand, the case
                                    fails on beats 1 and 4 of its report in a
                                    test that sends it after the directed
                                    cases, and the workload gives
                                    ``report_cycles`` 43,849. Seen failing in
                                    ``test=power_up`` on the RTL with the
                                    change made by hand.
``packer`` ``fill[0]`` inverted     Proved by ``packer_fill_clear`` (section
in the clear of ``buffer_word``     6.1). Byte 1 of entry 2 is not cleared by
(seed 3)                            the first field of a beat. A report has
                                    ``sel_count`` times 2 times the number of
                                    FD bases fields, an even number, so no beat
                                    holds a single field and the second field
                                    writes byte 1 before the beat is pushed.
                                    The same proof shows that no item is kept
                                    while four beats wait, so the report side
                                    never reads the entry that is being filled.
``combiner`` ``bank_read``          Listed, not answered. The mutant sets the
constant bit (seed 3)               reset value of ``bank_read[6]`` to 1.
                                    ``coef_bank`` holds its enable low through
                                    the reset, so CB6 gets one extra read of
                                    word 0 in the cycle after the release, and
                                    only the read data held at ``cb_rdata[6]``
                                    changes. Every consumer selects that data
                                    only at the read latency after a read of
                                    its own. On RTL with the reset value set by
                                    hand, the port outputs of the first ten
                                    runs of section 2, hashed in every cycle,
                                    were the same as on the RTL. No proof
                                    covers it.
``combiner`` ``last_round``         Proved by ``combiner_last_round`` (section
condition stuck at 1 (seed 3)       6.1). ``last_round`` then takes the M code
                                    of the active set in every cycle. The set
                                    stays busy and ``act_set`` stays put from
                                    ``combine_start`` until the report is
                                    quantized, so the code does not change
                                    while the FD scan reads it. On RTL with the
                                    condition stuck by hand, the port outputs
                                    of the first ten runs of section 2, hashed
                                    in every cycle, were the same as on the
                                    RTL.
``combiner`` ``diagonal``           Caught by ``test=power_up`` in the case
condition inverted (seed 3)         antenna_taper. Inverted, the condition
                                    removes the fix-up write, so a diagonal
                                    entry of R keeps the shift known when it
                                    arrived. Random channels give every antenna
                                    the same power, so the first entry already
                                    sets the final shift and the fix-up changes
                                    nothing. In antenna_taper antenna 0 has
                                    gain 0.2 on two paths, the diagonal entries
                                    have 23, 28, 26 and 28 bits, and entry 0 is
                                    stored with shift 8 in place of 13. On RTL
                                    with the fix-up write removed by hand, the
                                    case fails on report beats 2 and 3 in a
                                    test that sends that case alone, and so
                                    does the mutated netlist of the draw. Seen
                                    failing in ``test=power_up`` on the RTL
                                    with the change made by hand.
``combiner`` ``issue_run`` at 1     Caught by ``test=power_up`` in the case
outside the issue (seed 3)          one_beam_chain. The mutant sets
                                    ``issue_run`` in every cycle after the
                                    reset, so the covariance issue counters run
                                    on outside the issue, and the lanes take
                                    covariance ops in the nine cycles of the
                                    covariance phase before the issue starts
                                    and in those after it ends. An extra op
                                    that closes an accumulation there gives a
                                    result from the old sum of the lane. When
                                    it is entry 9 (pass 3, lane 0), the
                                    covariance phase ends at once and the
                                    report is formed from the covariance
                                    registers of the report before. The
                                    counters restart at each issue, so the
                                    point that they have reached at the next
                                    combining depends on the gap between the
                                    two. The case has four one-point reports
                                    with L 1 and M 4 back to back, which puts
                                    each later combining 56 to 58 cycles into
                                    the 64-cycle schedule and ends the
                                    covariance phases of reports 1 to 3 early.
                                    On RTL with ``issue_run`` set by hand, a
                                    test that sends smallest and then that case
                                    fails on four beats of reports 2 and 3 of
                                    the case, and it passes on the RTL from
                                    three random starts and from all ones. In
                                    the twelve runs of release 1.2 an entry 9
                                    close fell in the window six times, in
                                    ``test=reset_core``, ``test=reset_report``
                                    and ``test=reset_both``, always in a
                                    combining with one selection, and these
                                    runs still pass. Seen failing in
                                    ``test=power_up`` on the RTL with the
                                    change made by hand.
``combiner`` ``strongest_value``    Caught by ``test=power_up`` in the case
bit 5 stuck at 0 (seed 4)           start_tie. The running maximum of the
                                    fix-up then reads 32 less when bit 5 is
                                    set, so a later diagonal entry within 32 of
                                    the strongest one, or equal to it, starts
                                    the power iteration. The case puts paths of
                                    equal power on antennas 0 and 1 at delays 1
                                    and 4, so R has two equal diagonal entries
                                    (23,906, bit 5 set) and no term between
                                    them, and the iteration stays on the
                                    antenna that it starts from. With the
                                    mutant made by hand it starts on antenna 1,
                                    and the header gives ``fd_mask`` 11 instead
                                    of 03 in a test that sends that case alone.
                                    No case had a tie or a near tie on the
                                    diagonal before. Seen failing in
                                    ``test=power_up`` on the RTL with the
                                    change made by hand.
``rotation_search`` energy adder,   Caught by ``test=power_up`` in the case
prefix term of bit 26 at level 3    energy_carries. The term carries a generate
at 0 (seed 4)                       of bits 11 to 18 through bits 19 to 26 into
                                    bit 27. The case sets every port of point 0
                                    to (-1287, -11899), so beam (0, 0) adds the
                                    same term for all 16 vectors and reaches
                                    134,289,915 (2^27 + 72,187) at its fifth
                                    write at three lanes. Without the term its
                                    energy ends 2^27 lower and group 12 wins
                                    instead of group 0. Only the saturation
                                    case brought a beam energy to 2^27 before,
                                    and there the mutant changes two beam
                                    energies but not the group. The case was
                                    seen failing with the mutant made by hand
                                    in a test that sends that case alone. Seen
                                    failing in ``test=power_up`` on the RTL
                                    with the change made by hand.
``quantizer`` ``greater`` of        Caught by ``test=power_up`` in the case
point 2, propagate of bits 23       power_carries. The stuck term lets a carry
and 22 at 1 (seed 4)                of bits 20 and 21 pass bits 22 and 23. In
                                    the case the peak of point 2 rises from
                                    72,675,370 to 75,703,330, equal in bits 31
                                    to 24, higher in bits 23 and 22 and lower
                                    in bits 21 and 20, so the mutant misses the
                                    update. The indicator, amplitudes and
                                    phases of point 2 change. Only point 2
                                    reads this comparison. The case was seen
                                    failing with the mutant made by hand in a
                                    test that sends that case alone. Seen
                                    failing in ``test=power_up`` on the RTL
                                    with the change made by hand.
``packer`` clock gate, SE at 1      Proved by ``packer_gate`` with
(seed 4)                            ``report_reset_order`` (section 6.1). With
                                    the gate always open, the entry at the
                                    write pointer takes the held outputs of the
                                    quantizer in every cycle without an item.
                                    That entry is never one that the report
                                    stage can load. Buffer and flight hold at
                                    most 25 fields, because a read needs the
                                    room flag, and a report has an even number
                                    of fields, so its padded last beat never
                                    makes a fourth waiting beat. A head beat,
                                    which writes a whole entry, comes only with
                                    no field collected. In simulation no run
                                    had more than three waiting beats.
``combiner`` ``step`` reset,        Proved by ``combiner_step_reset`` (section
constant bit 0 inverted (seed 4)    6.1). The step pipe resets to 1, so after a
                                    reset the unit loads its store tag once
                                    more and sees step 2 and step 3 in the next
                                    two cycles. Every reader of these bits is
                                    gated by a state other than idle, and the
                                    sequencer starts the unit at the earliest
                                    27 cycles after a reset.
``mac_lane`` saturated-sum adder,   Proved equivalent at the lane level by
propagate of bits 5 to 20 of        ``mac_lane_below_max`` (section 6.1). The
lane 2 ``acc_re`` inverted          term lies in the adder that forms
(seed 4)                            ``below_max``, the addend minus one, which
                                    only an accumulator saturated at its
                                    maximum takes. A sum of the schedule has at
                                    most 128 ops (a covariance entry with S of
                                    8), and 128 addends of 33 bits stay within
                                    40 bits, so the flag is never set. The
                                    proof holds for any value of ``below_max``.
``rotation_search`` carry row of    Proved constant by ``rotation_carry_bit``
tree 0, level 1, bit 7 of           (section 6.1), and equivalent at the ports
``x & y`` inverted (seed 4)         by the argument of that section. The term
                                    is always 0, so the mutant sets bit 8 of
                                    that carry row in every cycle, where it is
                                    otherwise always 0. Every tree 0 term then
                                    rises by exactly 16, zero inputs included.
                                    Every write of every beam takes two tree 0
                                    terms, so every beam energy rises by the
                                    same 192 at three lanes (128 at four and
                                    five), to at most 2^31 + 192, and the group
                                    choice, a greater-than with ties to the
                                    lowest group, is unchanged.
``pursuit`` ``bank_write`` of       Caught by ``test=power_up`` in the case
bank 3 stuck at 0 (seed 5)          shared_path. The residuals of point 1,
                                    polarization 1 are then never written back,
                                    which changes nothing while each selected
                                    residual is orthogonal to the earlier ones,
                                    because the energy drops do not depend on
                                    the part that is missing. It shows only
                                    when such a candidate is selected after the
                                    first selection and before the last one,
                                    since its load then reads the unchanged
                                    candidate. The random cases give
                                    polarization 1 less power than polarization
                                    0, so this is rare. In workload and
                                    strong_weak such a residual is loaded once
                                    (the fifth of eight selections of
                                    strong_weak) and changes no later choice.
                                    In shared_path, point 1 polarization 1
                                    repeats the strongest path of point 0, has
                                    one path of its own and is selected second.
                                    With the mutant made by hand the fourth
                                    selection is beam 3 of point 2 instead of
                                    beam 1, and three beats differ in a test
                                    that sends that case alone. Seen failing in
                                    ``test=power_up`` on the RTL with the
                                    change made by hand.
``mac_lane`` saturated-sum adder,   Proved equivalent at the lane level by
generate of bits 26 and 27 of       ``mac_lane_below_max``, as the lane 2 term
lane 0 ``result_im`` at 0           of seed 4 above. The term lies in the adder
(seed 5)                            that forms ``below_max``.
``mac_lane`` saturated-sum adder,   Proved equivalent at the lane level by
term of bit 13 at level 0 of        ``mac_lane_below_max``, as the lane 2 term
lane 2 ``acc_re`` inverted          of seed 4 above. The term lies in the adder
(seed 5)                            that forms ``below_max``.
``pursuit`` ``add_sum`` bit 12      Caught by ``test=power_up`` in the case
inverted (seed 5)                   turned_pair. Every step of the 20 x 10
                                    multiplier then adds 2^12 more or less, so
                                    a gain part moves by one step when its
                                    product lies within 2^13 of a rounding
                                    step, and the energy drop grows by up to 2.
                                    Point 1 of the case is point 0 turned by j,
                                    so candidates 0 and 16 lead selection 1
                                    only 172 apart, against 634 for one gain
                                    step, and one gain part of candidate 0 lies
                                    6,238 from its rounding step. The
                                    selections change from p0b1q0 p1b0q0 p0b6q0
                                    to p0b1q0 p0b0q0 p1b6q0 in a test that
                                    sends that case alone. Random channels
                                    seldom hold two candidates that close. Seen
                                    failing in ``test=power_up`` on the RTL
                                    with the change made by hand.
``quantizer`` ``power_sum``,        Caught by ``test=power_up`` in the case
prefix term of bit 25 at span 4     power_carries. The term carries a generate
at 0 (seed 5)                       of bits 18 to 21 through bits 22 to 25. The
                                    power 67,670,480 (bit 26 over clear bits 25
                                    to 20) loses 2^26 and its amplitude code 6
                                    becomes 0. The case was seen failing with
                                    the mutant made by hand in a test that
                                    sends that case alone. Seen failing in
                                    ``test=power_up`` on the RTL with the
                                    change made by hand.
``pursuit`` ``sel_count`` load      Listed, not answered. The mutant loads the
condition inverted (seed 5)         count in every cycle but the start, from
                                    the configuration set of ``act_set``, so it
                                    is the same as long as that set does not
                                    change from two cycles before the pursuit
                                    start until the quantizer takes the count
                                    at its start. The set stays busy until the
                                    quantizer is done, so this holds by design,
                                    but no proof covers the ingest, sequencer,
                                    pursuit, combiner and quantizer together. A
                                    check added to a copy of the RTL found the
                                    count equal in every cycle that reads it in
                                    the first ten runs of section 2 (about
                                    150,000 cycles).
``combiner`` ``landing`` entry 1    Proved by ``combiner_landing_reset``
of parity 0, reset lost (seed 5)    (section 6.1). The entry keeps its value
                                    through a reset, reaches the slot line of
                                    parity 0 three cycles after it and leaves
                                    the line before the covariance issue (at
                                    the earliest ten cycles after a reset) or a
                                    combining operation reads it.
``pursuit`` ``bank_write`` of       Listed, not answered. The flag keeps its
bank 6, reset lost (seed 5)         value through a reset, so a reset taken
                                    while the pursuit writes bank 6 (point 3,
                                    polarization 0) writes 0 to its address 0
                                    in the second cycle after the release.
                                    Every report writes that word in its DFT
                                    phase before the pursuit reads it, and the
                                    combiner reads only the upper half, so the
                                    mutant is equivalent by design. No proof
                                    covers the sequencer, the pursuit and the
                                    banks together. A check added to a copy of
                                    the RTL found no read of the word after a
                                    reset before its write in the first ten
                                    runs of section 2, out of 173 reads.
==================================  ===========================================

Each answer of a caught mutant was checked again on the bench of commit
791ff98. The change was made by hand in a copy of that commit's RTL, the
bench was built on it, and ``test=power_up`` was run at its design file
plusargs. The unchanged RTL ends that run with BENCH PASS after 169,348
cycles. The first failing beat of each mutant is given in the following
table. The ``combiner`` ``strongest_value`` mutant first fails in
update_tail, whose fix-up also reads the changed bit, and again in
start_tie at cycle 100,928.

======================================  =========  ===============  ===========================
Mutant                                  Cycle      Case             First failing beat
======================================  =========  ===============  ===========================
``rotation_search`` ``carry_b``         40,898     energy_tie       report 0, beat 0
``pursuit`` ``update_busy``             30,836     update_tail      report 0, beat 1
``combiner`` ``diagonal``               50,726     antenna_taper    report 0, beat 2
``combiner`` ``issue_run``              168,984    one_beam_chain   report 3, beat 0
``combiner`` ``strongest_value[5]``     31,070     update_tail      report 0, beat 3
``rotation_search`` energy prefix       70,492     energy_carries   report 0, beat 0
``quantizer`` ``greater`` prefix        60,604     power_carries    report 0, beat 2
``pursuit`` ``bank_write`` of bank 3    131,184    shared_path      report 0, beat 1
``pursuit`` ``add_sum`` bit 12          91,132     turned_pair      report 0, beat 1
``quantizer`` ``power_sum`` prefix      60,618     power_carries    report 0, beat 3
======================================  =========  ===============  ===========================

The port outputs of all ten runs were compared in every cycle with and
without each of the ``rotation_search`` and ``pursuit`` mutants of
the default draw, on a bench built from the sign-off's mutated netlist, and
were the same. The sign-off's own proof does not finish within its time for
any of the four, so it counts them as survivors.

Five survivors are listed as weaknesses. The ``reset_pipe`` reset copy, the
``combiner`` ``bank_read`` bit and the ``pursuit`` ``sel_count`` load and
bank 6 write are equivalent by an argument over several units that no proof
covers. The ``packer`` ``in_report_next`` mutant changes an output, but only
under a report reset that no run gives.

The update pass of the ``pursuit`` goes on after the head has passed slot
63, until the residual reads and writes of its last group are done. With
``update_busy`` stuck at 0 the pass ends at the head, and the workload takes
466 cycles fewer. Only the 67 of these cycles that fall in the last update
pass of a report are dead work, because no later pass reads the residuals
written there. This is a finding for a later change, and the RTL is not
changed in this release.

The mutants of earlier releases that no run caught, or that changed only the
timing at the ports until the checks of section 3.1, are given in the
following table with their answers. The ``ingest`` mutant was drawn from an
earlier text of its line.

==================================  ===========================================
Mutant                              Answer
==================================  ===========================================
``ingest`` free-set flag            Caught by the ``est_ready`` release check
                                    (section 3.1). With the set 0 term stuck at
                                    0, ``est_ready`` stays low while set 0 is
                                    free and set 1 is not, until set 1 is free.
                                    On RTL with the term stuck by hand,
                                    ``test=workload`` fails twice and gives
                                    ``report_cycles`` 44,894 instead of 44,315.
``combiner`` sweep request,         Caught by the report latency check (section
``sweep_pending`` inverted          3.1) in ``test=sizes``. A sweep is
(seed 2)                            requested whenever none is pending, which
                                    delays the first beat of every report by 2
                                    to 8 cycles and changes nothing else at the
                                    ports.
``packer`` ``pack_space`` stuck     Caught by ``test=sizes``, which holds beat
at 1 (seed 3)                       1 of the largest report for 400 cycles. The
                                    quantizer then no longer waits for space in
                                    the report buffer, overwrites entries that
                                    were not sent, and beat 2 is wrong. No run
                                    filled the buffer before, so the mutant
                                    only let the coefficient beats leave 4
                                    cycles earlier.
``quantizer`` step, space term      Caught as the ``packer`` mutant above, for
at 1 (seed 3)                       the same reason.
==================================  ===========================================

6.1 Proofs
----------

The project's own proofs are run by ``make proofs``, which runs the jobs side
by side, one on each thread. Each job in ``tests/proofs`` is an SBY job with two tasks. Task
``proof`` must pass. Task ``broken`` checks the same properties, or the
property alone where the table says so, on an edited copy of the RTL in
which the property no longer holds, and must fail. The target fails when
either task ends otherwise, a time-out of 30 minutes (60 minutes for
``combiner_item_reset``, ``array_reset_quiet`` and ``mac_lane_first_op``)
and an unknown result included, and when an edit no longer matches the RTL.

Every job reads the package through the shared edit
``tests/proofs/catboat_pmi_pkg.sed``, which makes the flag that arms the
units' own assertions a constant. Yosys reads no package variable in a
formal design, and every job removes the assertions of the units that it
reads.

The proofs are given in the following table.

==========================  ====================================  ================================
Proof                       Property and start                    Broken input and result
==========================  ====================================  ================================
``mac_lane_gate``           Two ``mac_lane`` instances take the   The condition ``emit_3`` of the
                            same ``clk``, ``rst_core_n`` and      output registers replaced by
                            ``op``, one with ``scan_en`` at 0     ``1'b1``, so the outputs load on
                            and one with ``scan_en`` at 1. The    every edge of the gated clock.
                            lane's ``scan_en`` drives only its    Fails on the output property.
                            clock gate, so this is the mutant.
                            Every field of ``res`` is equal in
                            both at every step, valid or not,
                            which is stronger than equality
                            where a valid bit qualifies it. The
                            lanes start in any state that they
                            share, with their clock gate latches
                            free. From then on ``clk``,
                            ``rst_core_n`` and every field of
                            ``op`` are free at every step, so
                            every reset sequence is covered. The
                            lane's shift assertion is removed,
                            and the clock gate is the latch of
                            its simulation model. Eleven lemmas
                            on the stages and the accumulator
                            are proved with it.
``rotation_access``         ``sequencer``, ``mac_array`` and      The sequencer ends the rotation
                            ``rotation_search`` as wired in the   phase one cycle after its last
                            top level, with ``clk``,              op without waiting for
                            ``rst_core_n`` and every other input  ``rs_pending``, and tags no
                            free. The ops of the pursuit and the  write as final. ES0 writes are
                            combiner are held at 0, because they  then still set after the phase
                            drive ops only in their own phases.   ends. The phases are cut to one
                            The run starts with a reset from any  vector and one vertical round,
                            state. In every later cycle with an   so that abc pdr reaches the
                            ES0 command, one of ``rs_start``,     failure in about 150 steps. With
                            ``rs_active``, ``rs_pending``, an     the full walk it did not reach
                            ES1 command or the reset is high.     it within the time-out.
                            The units' own assertions are
                            removed.
``pursuit_pick_reset``      ``pursuit`` with every input free,    ``OPERATE_A`` moved from 6 to 5,
                            from a reset in any state. A flag     so the lane operations of a
                            marks ``pick[0]`` stale from a reset  group start a cycle before its
                            until a member 0 read leaves the      first read data. Fails with the
                            delay line, and its copies one to     lane 0 operand property broken
                            four cycles later mark ``stream[0]``  in frame 39.
                            and the member 0 write word. In
                            every cycle the lane 0 energy or
                            correlation operand, the ring load
                            and a member 0 write never take a
                            stale word. The 15 lemmas bound the
                            age of every group while a flag is
                            set and place its first read in the
                            command path.
``pursuit_gain_start``      ``pursuit`` with every input free,    ``issued.update`` set for every
                            from a reset in any state. Entries 1  group, so the groups of the
                            and 2 of the history never hold a     energy pass, with frames of 32
                            valid update group at age             cycles, count as update groups.
                            ``GAIN_START``. Six lemmas keep       Fails with the lemma on entry 0
                            update groups to the update pass,     broken in frame 34.
                            entry 0 as old as the frame and each
                            later entry a frame of 72 cycles
                            older.
``pursuit_queue_room``      ``pursuit`` with every input free,    The issue allows 14 queued
                            from a reset in any state. The        values, and the head takes
                            insert queue is never pushed at a     energies only after the pointer
                            fill of 6, and bit 3 of               has walked every slot. Checked
                            ``queue_fill`` is never set. The 23   on the property without the
                            lemmas keep ``queued`` at most 6 and  lemmas, which breaks in frame
                            at least the fill plus the values     142.
                            still owed by the history, the gain
                            sequence and the drop delay line,
                            with the shape and age of every
                            group.
``sequencer_tap_hold``      ``sequencer`` and ``mac_array`` as    ``DRAIN`` of 8, so that the DFT
                            wired in the top level, with every    ends during its tap writes and
                            other input free, from a reset in     pursuit ops can replace the lane
                            any state. The pursuit and combiner   outputs before the held taps are
                            ops are free in their own phases and  written. The walks are cut to
                            zero in all others, and each unit     one vector. Checked on the
                            reports done only with the lanes      property without the lemmas,
                            empty. A register loads as the        which breaks in frame 215. With
                            mutant's entry 4 does, from the       the cuts alone the property
                            entry's start value, and equals       holds for 240 steps.
                            entry 4 at every tap write that
                            reads it. The 13 lemmas tie each
                            walk to its phase and place the
                            group 1 tap, the last group and the
                            tap writes of every vector against
                            the walker. The lanes take
                            ``scan_en`` at 1.
``mac_lane_unsaturated``    One ``mac_lane`` with ``clk``,        The overflow test of the
                            ``rst_core_n`` and every field of     accumulate step replaced by a
                            ``op`` free, from a reset in any      range of 33 bits, so the
                            state, and both products cut to free  accumulator saturates above
                            values of 33 bits. The ops are        2^32. Fails with the accumulator
                            assumed to come in runs of at most    lemma broken in step 11.
                            128 that open with a first op after
                            the last reset. Whenever a later op
                            of a run reaches the accumulate
                            step, ``acc_im`` is not saturated,
                            so neither ``acc_im`` nor
                            ``result_im`` takes ``below_max``.
                            Lemmas count each op down the
                            pipeline and bound the sum of n
                            terms by n 2^32.
``combiner_last_round``     ``ingest``, ``sequencer``,            The ingest frees the set with
                            ``combiner`` and ``quantizer`` as     the estimate buffers instead of
                            wired in the top level, on one core   at the end of quantization, and
                            reset, from a reset in any state,     a collection takes 4 beats, so
                            with the estimate stream and every    that the counterexample stays
                            other input free. The phase ends of   short. A new configuration then
                            the sequencer, the pass ends and      overwrites the active set during
                            pipeline flags of the quantizer and   the scan. Fails, and a trace
                            the counters behind the phase ends    taken once with z3 breaks the
                            of the combiner, except the FD scan,  property at step 41.
                            are cut to free values. While the FD
                            scan runs, ``last_round`` equals the
                            M code of the active set in the
                            cycle before, which is what the
                            mutant loads. One lemma keeps the
                            work of the quantizer to the last
                            phase of the sequencer.
``mac_lane_below_max``      Two ``mac_lane`` instances take the   Both lanes set ``at_max`` at the
                            same ``clk``, ``rst_core_n`` and      start of a sum with a positive
                            ``op``. In the second, ``below_max``  product, so the next op of the
                            is cut to a value that is free in     sum takes ``below_max``. Checked
                            every cycle. The lanes start in any   on the output property alone,
                            state that they share, with no sum    with the stage lemmas assumed,
                            open. Every sum starts with an op     which breaks in frame 5.
                            with ``first`` and takes at most 128
                            ops, counted at stage 2. Every field
                            of ``res`` is equal in both at every
                            step. Seven lemmas keep the stages,
                            the accumulators and their output
                            copies equal, and each accumulator
                            within the bound of its op count and
                            off saturation. The lane's shift
                            assertion is removed.
``rotation_carry_bit``      ``rotation_search`` with every input  Every carry row of the unit with
                            free. In every state, inputs 3 and 4  bit 7 of ``x & y`` inverted, as
                            of level 1 of tree 0 never both have  the mutant does in one of them.
                            bit 7 set, and bit 8 of carry row 3   Fails on the carry row property
                            of that level is 0. The unit's own    in step 0.
                            assertions are removed.
``combiner_item_reset``     Two ``combiner`` instances take the   The reset sets the bank copy of
                            same inputs, the written one and one  ``item_run`` instead of clearing
                            whose lane copy of ``item_run``       it, so a stream of bank reads
                            skips the reset, which is the         starts at every release. Fails
                            mutant. Both start from zeros, as     over 20 cycles. The lemma on
                            the mutant analysis does, and         ``item_run[0]`` breaks in frame
                            ``rst_core_n`` and every other input  1, and without the lemmas the
                            are free, so a reset can cut the      bank command property breaks in
                            item stream anywhere. For 217 cycles  frame 3.
                            after each release ``combine_start``
                            is held low and ``sel_count`` at 0,
                            which ``array_reset_quiet`` proves.
                            ``combine_done``, ``fd_mask``,
                            ``cm_cmd`` and every bank command
                            are equal in every cycle, the lane
                            ops from cycle 217 on, and the
                            written combiner issues no lane op
                            in cycles 1 to 216. The 170 lemmas
                            make every other register equal and
                            tie the leftover stream to the cycle
                            count, and the lane registers of
                            both to each other once the leftover
                            is done.
``array_reset_quiet``       ``ingest``, ``sequencer`` and         A point closes after 16
                            ``pursuit`` as wired in the top       estimate beats instead of 256.
                            level, with every other input free,   Fails over 40 cycles with the
                            from a reset in any state. The        lemma on ``set_complete``
                            registers behind clock gates (the     broken in frame 19. Without the
                            captured beat, the pursuit ring and   lemmas ``rep_valid`` rises in
                            energy table) are cut to free values  frame 20.
                            and the units' own assertions are
                            removed. For 259 cycles after each
                            release ``rep_valid``, ``rs_start``,
                            ``rs_active``, ``pursuit_start``,
                            ``combine_start`` and
                            ``quant_start`` are low,
                            ``sel_count`` is 0 and every
                            ``seq_op`` is 0, and from cycle 1
                            every ``pursuit_op`` is 0. Seventeen
                            lemmas bound the beat index by the
                            cycle count, keep both sets from
                            queued and busy and keep the
                            sequencer and the pursuit idle.
``mac_lane_first_op``       Two ``mac_lane`` instances take the   An op that opens an accumulation
                            same ``clk``, ``rst_core_n`` and      keeps the upper saturation flag
                            ``op``. They start idle, with no      of the old sum. Fails with the
                            valid bit set, as a reset or a        output property broken in frame
                            drained stream leaves them, and with  9.
                            any data of their own in every other
                            register. The first op, and the
                            first after each reset, opens an
                            accumulation. ``res.valid`` is equal
                            in every cycle and all of ``res``
                            from the first result on. The lane's
                            shift assertion is removed and the
                            clock gate latches are free.
                            Eighteen lemmas on the stages, the
                            accumulator and the output copies
                            are proved with it.
``combiner_landing_reset``  Two ``combiner`` instances take the   The burst registers keep their
                            same inputs, with ``combine_start``   value in reset. Checked on the
                            and every other input free, and the   outputs alone, which differ in
                            second keeps landing entry 1 of       the bank commands.
                            parity 0 through a reset, which is
                            the mutant. The copies start in any
                            state that they share. Every output
                            is equal at every step. The lemmas
                            follow the held entry into the slot
                            line and bound the covariance issue
                            and the combining operations to ten
                            and more cycles after a reset.
``combiner_step_reset``     Two ``combiner`` instances take the   ``combine_start`` of the
                            same inputs, and the step pipe of     sequencer set by its reset, so
                            the second resets to 1. The start     the unit starts in the cycle
                            comes from a ``sequencer``, as in     after the release. Fails on the
                            the top level, and every other input  lemma of the start.
                            of both units is free. The copies
                            start in any state that they share.
                            Every output is equal at every step.
                            Lemmas hold the other 84 registers
                            equal and bound the differing step
                            bits, store tag and scaled value to
                            the first cycles after a reset, with
                            the unit idle then.
``quantizer_valid_reset``   ``sequencer`` and ``quantizer`` as    The quantizer leaves its idle
                            wired in the top level, with          state without ``quant_start``,
                            ``clk``, ``rst_core_n`` and every     so a pass can follow a reset at
                            other input free, from a reset in     once. Fails at step 3.
                            any state. A copy of the tag chain
                            in which tag 5 holds through a reset
                            takes the issue stream of the
                            quantizer and starts from any value.
                            In every pass and drain state its
                            last tag equals that of the
                            quantizer. The phase end of the
                            sequencer and the FD mask, selection
                            count and last flags of the
                            quantizer are cut to free values,
                            which removes the data path and the
                            clock gate.
``ingest_cfg_reset``        Two ``ingest`` instances, the RTL     The sets leave reset queued in
                            and a copy with the mutation, take    both copies, so a report starts
                            the same inputs. The ``sequencer``    from a configuration that was
                            is driven by the first and its        never written. Fails at step 4.
                            handshakes reach both. The start is
                            a reset, with the registers that the
                            reset leaves equal and free, and the
                            captured beat is cut in both and
                            taken equal. ``est_ready``, the
                            request, its set and the estimate
                            writes are equal in every cycle, the
                            configuration of the queued set when
                            a request is raised, and that of the
                            active set while the sequencer is
                            not idle.
``packer_fill_clear``       ``quantizer`` and ``packer``, from a  The last selection ends after
                            reset in any state, with every other  one polarization, so a report
                            input free. The report side is        can have an odd number of
                            modelled by its read pointer, which   fields. Checked on the
                            moves on by one while an entry is     properties alone. Run once
                            available and is cleared before the   outside the job, a pass 2 that
                            report reset ends (Catboat-PMI        reads without waiting for space
                            Interface, section 4.4). Both resets  fails the buffer check at step
                            come from registers, that of the      91 in 1,306 s.
                            report domain whenever that of the
                            core. A field that ends a report is
                            never kept as the first field of its
                            beat, and no item is kept while four
                            beats wait. 26 lemmas relate the
                            parity and the number of the fields
                            of pass 2, counted from the position
                            of the read loop, the tags in flight
                            and the item register, to the fill
                            count and occupancy of the packer.
                            The clock gates are modelled.
``packer_gate``             Two ``packer`` instances take the     The quantizer reads without the
                            items of one ``quantizer``, one with  room flag. Fails in frame 85, on
                            ``scan_en`` at 0 and one at 1, each   a lemma.
                            read by its own ``report_if``. The
                            resets and the report clock come
                            from ``reset_pipe`` and
                            ``report_clock``, with ``rst_n``,
                            ``rpt_rst_n``, ``rpt_ready`` and
                            every input of the quantizer free,
                            and the item data cut to free
                            values. The run starts in a block
                            reset, with the two report paths in
                            any state that they share. The
                            report outputs are equal at every
                            step. The facts of
                            ``report_reset_order`` are assumed,
                            and lemmas bound buffer and flight
                            to 25 fields and follow the parity
                            of the fields of a pass.
``report_reset_order``      ``reset_pipe``, ``report_clock`` and  The report reset sampled on
                            a ``report_if`` with free inputs,     ``clk`` instead of ``rpt_clk``,
                            from a block reset. A release of the  so a short report reset can pass
                            report reset comes only after an      between two report clock edges.
                            edge of the report clock has found    Fails.
                            the report domain in reset, or on
                            such an edge, the report stage is
                            then at its reset values, and the
                            core reset holds the report domain.
==========================  ====================================  ================================

The engine and the time of each task are given in the following table.
k-induction runs on smtbmc with yices, at the depth given, and a bounded
check runs on abc bmc3, or on smtbmc where the table says so, over the
cycles given. The times are those of one ``make proofs THREADS=2`` at
commit acc9b16, which gave PROOFS PASS in 35 min of wall time beside the
release run pass16. Each task runs on one thread, and the times vary with
the load of the machine.

==========================  ==============================  ==============================
Proof                       Task ``proof``                  Task ``broken``
==========================  ==============================  ==============================
``mac_lane_gate``           abc pdr, PASS in 834 s          abc pdr, FAIL in 24 s
``rotation_access``         abc pdr, PASS in 188 s          abc pdr, FAIL in 80 s
``pursuit_pick_reset``      k-induction 4, PASS in 3 s      bmc3 100, FAIL in 4 s
``pursuit_gain_start``      k-induction 4, PASS in 2 s      bmc3 100, FAIL in 3 s
``pursuit_queue_room``      k-induction 4, PASS in 2 s      bmc3 160, FAIL in 177 s
``sequencer_tap_hold``      k-induction 10, PASS in 21 s    bmc3 240, FAIL in 75 s
``mac_lane_unsaturated``    k-induction 20, PASS in 5 s     k-induction 20, FAIL in 4 s
``combiner_last_round``     abc pdr, PASS in 95 s           abc pdr, FAIL in 5 s
``mac_lane_below_max``      k-induction 4, PASS in 107 s    bmc3 24, FAIL in 41 s
``rotation_carry_bit``      k-induction 2, PASS in 2 s      k-induction 2, FAIL in 1 s
``combiner_item_reset``     k-induction 8, PASS in 43 s     bmc3 20, FAIL in 16 s
``array_reset_quiet``       k-induction 8, PASS in 7 s      bmc3 40, FAIL in 11 s
``mac_lane_first_op``       abc pdr, PASS in 377 s          abc pdr, FAIL in 48 s
``combiner_landing_reset``  k-induction 3, PASS in 183 s    smtbmc 20, FAIL in 9 s
``combiner_step_reset``     k-induction 3, PASS in 167 s    smtbmc 20, FAIL in 4 s
``quantizer_valid_reset``   abc pdr, PASS in 2 s            abc pdr, FAIL in 3 s
``ingest_cfg_reset``        abc pdr, PASS in 255 s          abc pdr, FAIL in 2 s
``packer_fill_clear``       k-induction 24, PASS in 90 s    bmc3 80, FAIL in 25 s
``packer_gate``             k-induction 10, PASS in 8 s     bmc3 200, FAIL in 690 s
``report_reset_order``      abc pdr, PASS in 1 s            abc pdr, FAIL in 1 s
==========================  ==============================  ==============================

The proof tasks of ``mac_lane_gate``, ``rotation_access``,
``combiner_last_round`` and ``mac_lane_first_op`` take the counterexample
traces of abc pdr with z3. The broken tasks of the last three take the
status of abc pdr alone, since for the broken input of ``rotation_access``
z3 takes minutes a step near the end of the counterexample. The broken
tasks on abc bmc3 take its status alone, because the conversion of its trace
to a Yosys witness stops with an internal error. The broken tasks of
``pursuit_queue_room``, ``sequencer_tap_hold`` and ``packer_fill_clear``
check the property without the lemmas, so that the property itself is seen
to fail.

Several jobs cut signals to values that are free in every cycle. The
``pursuit`` proofs cut ``max_energy`` and ``max_candidate``,
``sequencer_tap_hold`` cuts the accumulator copies ``result_re`` and
``result_im`` of every lane, ``mac_lane_unsaturated`` cuts both products,
``packer_gate`` cuts the item data and first flag of the quantizer, and
``combiner_last_round``, ``array_reset_quiet``, ``quantizer_valid_reset``
and ``ingest_cfg_reset`` cut the registers named in their rows. A cut only
adds behaviour, so a pass holds for the units as written. In the ``pursuit``
proofs the cut removes the energy table and the data path from the model,
and with them both clock gates of the unit.

``rotation_access`` proves a property of the design rather than the
equality of two copies. The mutant changes only the enable of the unit's
clock gate, and the property makes that enable the same in every state that
the design reaches, so the two designs step together. That step is argued.

The ``pursuit`` proofs take the same approach. The mutant of
``pursuit_pick_reset`` changes ``pick[0]`` only while the flag is set.
``pick[0]`` drives only ``stream[0]``, which drives only the lane 0 operand,
the ring and the member 0 write word, which drives only the write data of a
member 0 write. None of these takes a stale word, so every output is the
same. Before the first reset the mutant has no effect, and the proof covers
every state from which that reset is taken. The mutant of
``pursuit_gain_start`` removes a term that is never true once the unit has
been reset. The sign-off names the mutated comparison by its line only,
which every history entry shares, so the proof covers entries 1 and 2. The
term of entry 0 starts the gain sequence of every update group and is not
covered. The mutants of ``pursuit_queue_room`` change a term whose condition
the proof shows never to be true once the unit has been reset. The mutated
``g_queue[5].moved`` differs from the design only when a value is pushed at
a fill of 6, and the mutated ``queue_filled`` only when bit 3 of the fill is
set, so both mutants form the same values in every cycle.

``sequencer_tap_hold`` carries the mutant's entry 4 beside the design,
loaded on the mutated condition from the same start value. Entry 4 drives
only the lower half of the tap 4 write data, under ``tap_pick[4]``, so
equality at every such write makes every output the same, and the rest of
the mutant is the design itself. The proof assumes that the pursuit and the
combiner drive ops only in their own phases and report done only when the
results of their ops have left the lanes. Its lanes take ``scan_en`` at 1,
and the clock gate cell is read as its case with the test enable at 1, in
which the gated clock is the clock. ``mac_lane_gate`` proves that a lane
gives the same results with ``scan_en`` at 0 and at 1 from any state that
both share, so the property holds for the lanes as used, and the proof needs
no second clock. ``sequencer_tap_hold`` needs a depth of 10, since its
lemmas reach back from step 7 of group 2 to the op of group 1 in the
walker.

``mac_lane_unsaturated`` and ``mac_lane_below_max`` prove the lane for the
op streams that the schedule issues, as ``rotation_access`` proves a
property of its unit. The bound of 128 ops a sum and the first op that opens
every sum come from the schedule of the three units that drive the lanes
(Catboat-PMI Specification, sections 4 and 9.3.2) and are argued, not
proved for the top level. A copy of the RTL that counts the ops of every sum
at stage 2 ran the first ten runs of section 2 and the cases power_carries,
energy_carries and turned_pair without an error. The longest sum had 128
ops (the covariance entries at S of 8), every sum after a reset began with
``first``, and no accumulator saturated. Without the bound an accumulator
can saturate, and every mutant of the adder then changes an output, as the
broken input of ``mac_lane_below_max`` shows.

``rotation_carry_bit`` proves only that the term is constant. The step from
a constant carry bit to an equal offset of every beam energy is argued. The
carry-save reduction and the term of the Catboat-PMI Specification, section
9.1.1, are exact, so a row bit that is always set adds 256 to the sum of the
tree and 16 to its term, and every write of every beam takes two tree 0
terms.

``combiner_last_round`` proves the value of ``last_round`` while the FD scan
runs. The scan reads ``last_round`` only then, so the two designs step
together. That step is argued.

The three proofs of the ``combiner`` item stream each cover one unit or
group of units, and their composition is argued. ``combiner_item_reset``
assumes two inputs for 217 cycles after each release of ``rst_core_n``, and
``array_reset_quiet`` proves them for 259 cycles on the units that drive
them, which take the same reset copy timing from ``reset_pipe``. In those
cycles no other unit drives a lane op, so the leftover ops of the mutant
reach the lanes alone, and their results are out by cycle 221.
``mac_lane_first_op`` then covers the lane state that they leave. That no
unit reads a lane result while it is idle (the sequencer only in its array
phases, the rotation search only with ``rs_active``, the combiner only in
its own phases and the pursuit only for its own groups) is read from the RTL
and not proved.

Both ``combiner`` proofs of two copies with a free start
(``combiner_landing_reset`` and ``combiner_step_reset``) read the case
tables of the unit as logic and set undefined values to 0 in both copies.
SBY would otherwise start the induction with a table memory of any content
and make an undefined value free in each copy on its own, and either gave a
false difference. The broken input of ``combiner_step_reset`` fails on the
lemma of the start, because a bounded check of the outputs did not reach the
ten cycles that the early start needs (abc bmc3 at five frames in 220 s).
Earlier runs of both properties without lemmas on abc pdr did not finish
within 10 minutes.

``packer_gate`` proves the equality under facts that it assumes, and
``report_reset_order`` proves those facts on the same units from the same
start for every input, so they hold in the composed model. Both tasks of
``report_reset_order`` take the status of abc pdr alone, for the reason
given for abc bmc3 above. An earlier run of the equality without lemmas on
abc pdr proved 11 of its 18 properties within 30 minutes.

``quantizer_valid_reset`` compares the last tag of the chain only in the
pass and drain states. That the tags are read only there is read from the
RTL and not proved.
``ingest_cfg_reset`` compares the outputs of the ingest that the sequencer
and the rest of the block read, in the cycles in which they read them.
``packer_fill_clear`` models the report side by its read pointer, as the
interface defines the report reset, and not by the RTL of ``report_if``.

Earlier proofs of ``pursuit_pick_reset`` and ``pursuit_gain_start`` asserted
the argument of each row on the ``pursuit`` alone and did not finish on abc
pdr within 30 minutes. Both are proved by k-induction, with lemmas that
make the argument inductive.

The target was also seen to fail with a time-out of 20 s, with an edit that
matches nothing in the RTL, and with the inputs of the two tasks swapped.

7. Own Checks on the Layout
===========================

Three scripts of the project check the layout. ``scan_shift_sim.py`` shifts
random bits at 100 MHz through every scan chain of the netlist, in the order
of the chain file. It compares ``scan_out`` with the bits shifted in and
reads every flip-flop on the last 8 edges, and it names each chain with an
error. ``slvt_share.py`` counts the standard cells by threshold flavour
without fill, decap and taps, and passes when at most 25% of them are SLVT.
``hold_buffers.py`` passes when the cells named ``hold<N>`` by hold repair
take under 10% of the standard cell area.

Each script was run once on a good input and once on each of its bad copies,
with the results given in the following table. The scan simulation takes
about 3 minutes and 20 seconds.

======================  ==============================  ====================================
Script                  Good input and result           Bad input and result
======================  ==============================  ====================================
``scan_shift_sim.py``   Netlist of the placed database  SI of position 501 of chain 7
                        of run place4 with its chain    connected to the QN of position 499.
                        file. All 16 chains are clean,  Chain 7 has 25 ``scan_out`` errors
                        SCAN SHIFT PASS, exit 0.        and 2,137 wrong flip-flop reads,
                                                        SCAN SHIFT FAIL, exit 1.

                                                        Positions 600 and 601 of chain 12
                                                        swapped in the netlist. Chain 12
                                                        has 4 wrong flip-flop reads and no
                                                        ``scan_out`` error, SCAN SHIFT
                                                        FAIL, exit 1.

                                                        Chain file without position 400 of
                                                        chain 3. The script stops before
                                                        the simulation because chain 3 has
                                                        a gap, exit 1.
``slvt_share.py``       Global-route database of an     The same database with 22,000 RVT
                        earlier trial. 591 SLVT cells   cells swapped to SLVT. 22,591 of
                        of 78,800 (0.75%), PASS,        78,800 cells (28.67%), FAIL,
                        exit 0.                         exit 1.
``hold_buffers.py``     Global-route database of an     The same database with its 7,641
                        earlier trial. 3,715 hold       other buffers renamed ``hold<N>``
                        buffers with 379.1 um2 of       and 1,500 unconnected HB4xp67 cells
                        12,113.5 um2 (3.13%), PASS,     added as ``hold<N>``. 12,856 hold
                        exit 0.                         buffers with 1,369.0 um2 of
                                                        12,266.6 um2 (11.16%), FAIL, exit 1.
======================  ==============================  ====================================

The swapped neighbours leave ``scan_out`` unchanged, because every stage
inverts and the chain keeps its length, so only the flip-flop reads find
them.

``clock_report.py`` measures skew and insertion for each clock in both modes
at SS, TT and FF, on the routed database with each corner's extracted
parasitics and with the SRAM clock pins among the sinks. It fails over 80 ps
of skew, over 350 ps of insertion on ``clk`` or 420 ps on ``rpt_clk``, and
over 60 ps of clock pin slew at TT. It failed on the routed database of run
route5 (404.1 ps of insertion and 80.7 ps of skew on ``clk`` at SS). On run
pass8 every script of this section passes (Run pass8, section 5). On run
pass9 ``clock_report.py`` fails (370.1 ps of insertion on ``clk`` at SS) and
the others pass (Run pass9, section 3). On runs pass10, pass11, pass12 and
pass13 every script of this section passes (Run pass10, section 1, Run
pass11, section 2, Run pass12, section 2, and Run pass13, section 3).
On run pass17 it fails on ``clk`` skew at SS (84.7 ps, both modes) and
every other script of this section passes (Run pass17, section 5). On run
pass18 every script of this section passes, the clock report with 48.0 ps
of ``clk`` skew at SS (Run pass18, section 5).

The clock tree length check (``flow/tree_length.tcl``) measures every net
of the clock tree above the leaf drivers against the rectilinear spanning
tree of its pins, with the limit of the Catboat-PMI Specification, section
6: on the global route's guides it stops the global route stage before the
detailed route, and on the routed lengths it is recorded after the detailed
route and on the final database, where ``make signoff`` needs its PASS
line. ``make tree-length`` runs it on any saved database and exits 1 when a
net is over its limit or the check cannot run (a tree net without guides or
without a routed length, an unparsed line of the wire length listing). On
run pass17's global route database it fails with clk_mid_53_out (131.1 um
of guides against a limit of 50.6 um), clk_mid_58_out (78.1 against 73.9)
and clk_pad_155_out (63.2 against 45.0), exit 1, and on its final database
with the routed lengths of clk_mid_53_out (129.9 um) and clk_pad_155_out
(58.1 um), exit 1. Run pass16 would have failed it too: six nets over their
limit at global route, among them clk_mid_55_out with 162.4 um of guides
for a span of 50.0 um, and three after the detailed route (Run pass18,
section 1). In run pass18 the global route stage routed the three nets of
run pass17 again and the check passed on all 399 tree nets, at global
route, after the detailed route and on the final database (Run pass18,
section 3).

The floorplan rule script holds the outline to its derivation
(Catboat-PMI Specification, section 8.2). The die and the core must be the
frozen ones of release 1.2, the synthesized cells and the macros must fill
52.5% to 53.5% of the core (52.97% at the freeze, and cells at synthesis
from 10,306 to 10,730 um2 after it), the core must be 5:1 within 2%, and the die must lie
within the die area limit. On run pass13's placement (release 1.1's
outline) the script fails on the outline, the utilization (49.7%) and the
die area (46,394 um2 against 43,600), exit 1. Release 1.1's rule held the
old outline and only the upper bound; it failed on a copy of run pass12's
placement with the die widened by 4 um (exit 1). Before the recovery the
bound was 52 to 53.5%: on the global-placement database of run pass8 the
script failed (49.4%, exit 1), and with the upper bound at 53% it failed in
CI on the combiner's change (53.1%, run ci10).

The spare rule of the floorplan script counts the islands (at least 23),
the mix of each, its ties, the dont_touch marks, one island in each pin
channel, the spares' share of the cell area (0.8% to 1.3%) and the distance
from every logic cell to the nearest island's centre (at most 40 um). On a
copy of run sp1's spares database with island ``spare_i05`` removed it
fails (22 islands, one channel unserved, 52.7 um), exit 1. The mesh rule
holds every M8 and M9 shape at 2.0 um and fails on run sp1's database,
whose grid is release 1.3's (1.6 um), exit 1. ``spare_cells.py`` compares
the spares of every stage's database with those of the spares stage and
checks that none is missing, changed, used or loose. It fails on the same
copy with the island removed (38 spares and 5 ties missing), exit 1, and passes on the
eight stages of run pass17.

In the new outline the rule's feed points failed in CI (run ci16), since
the script rounded the upper row at 70.6725 um to 70.672 where the
configuration, written by ``feed_points.py``, holds 70.673. The script now
rounds half up from the exact values, as ``feed_points.py`` does.

``hold_classes.py`` lists the worst hold endpoints of a sign-off run at one
corner, over both modes, with a class each (bank, cross-rate, scan, other).
It reports and judges nothing, and it stops with exit 1 where a timing table
is missing, has no hold rows or holds a row that does not parse. It was seen
to stop on a copy of run pass13's FF table cut to its first 2,000 lines (no
hold rows) and on one with a slack that is not a number.

``power_breakdown.py`` splits the sign-off's power by group, unit and SRAM
(Catboat-PMI Specification, section 11.1). It judges nothing, and it stops
with exit 1 on a missing file, a line it cannot parse, a power table whose
rows are fewer than the layout's components, or a sum more than 0.1% away
from the sign-off's ``power_mw``. It was seen to stop on copies of run
pass20's sign-off folder whose power table was cut inside a line (line
281,718 not parsed), cut at a line boundary (299,999 rows against 647,889
components), given 1 mW more on one macro (120.267 against 119.267 mW), and
removed (missing file).

8. Limits
=========

The following are not checked, each for the reason given.

- ``scan_out`` is not checked, because its value with ``scan_en`` low is not
  defined and the netlist connects it to the chains.
- ``est_ready`` may be high in the cycles after E0 and E1. The interface
  clears it on E2 and lets the beats taken up to E2 be lost.
- ``est_ready`` is not checked between F0 and F1 nor in the cycle that ends
  on G + 1, since the interface gives the span of the report reset in
  ``rpt_clk`` edges only.
- The transfer of a report from ``clk`` to ``rpt_clk`` inside the block is
  not visible at the ports, so the report reset is placed on the ``rpt_clk``
  edges around a beat transfer instead of on each cycle of that transfer.
- The timing rules of the interface bound only how late ``est_ready`` rises
  and beats leave. A block that is faster is never wrong for the encoder,
  so no lower bound is checked.
- The bound on the first beat of a report is 2 cycles above the largest
  case at 3 lanes. A change of the RTL that makes that case slower by more
  than that fails ``test=sizes``, and the bound must then be derived again
  (section 3.1).

9. Report Sequence Number
=========================

The report sequence number of interface revision 2 (Catboat-PMI Interface,
section 3.1) was added in release 1.6 as a change in metal alone and tested
by a patch of this testbench (Catboat-PMI Specification, section 10). From
release 1.7 the number is in the RTL (``rtl/packer.sv``) and the patched
testbench is the locked one. The vectors keep 0 in bits [47:44], and the
testbench compares every beat of every run with the vector beat whose
header field is replaced by its own count. The count follows the interface
rule. It is set to 0 on the edge that clears the report domain in a block
reset and at F1 of a report reset, and each header taken adds one, modulo
16. A header that differs in that field alone fails as ``report N: sequence
X, expected Y``, or as ``expected 0 as the first report after a reset``.
Every run prints the headers checked and the first headers after a reset,
and fails when a run with a reset checked no first header. The model gives
the field as well: it numbers the reports of a stream when asked, and the
vectors that it writes stay the locked ones.

In release 1.6's run pass20 the patched testbench passed on the patched RTL
(bench, 15 of 15 items), on both netlists from three random starts and all
ones (gatesim, 24 of 24), and the three planted faults each failed it
(faults, 3 of 3). On the RTL of release 1.7 it passes at three lanes (the
sign-off's bench) and at four and five lanes (``make bench-lanes``, 12 of
12 runs at each, development build dev35).

9.1 Runs
--------

The testbench keeps the twelve runs. The runs that the number changes
beyond the field are given in the following table.

=====================  ======================================================
Run                    Change
=====================  ======================================================
``test=backpressure``  Four more rounds follow the chain, 20 reports without
                       a reset, through the wrap from 15 to 0. The run fails
                       below 20 in a row.
``test=reset_report``  Ten report resets instead of seven, F0 on beats 0, 1
                       and 2, on a coefficient beat and on the last beat, one
                       between reports and one while the next report waits
                       in the quantizer, each alone in mid-traffic.
``test=reset_core``    The seven block resets in mid-report are each
                       followed by a checked first header.
``test=reset_issue``   Counts the block resets whose E3 falls in the window
                       in which the combined coefficients are issued (9,972
                       to 10,022 cycles after the last estimate beat, with
                       the report offered 10,105 cycles after it) and fails
                       below 5 at 3 lanes.
=====================  ======================================================

The step of ``test=reset_report`` that resets the report domain while a
finished report waits in the quantizer is the one that section 6 lists for
the ``packer`` ``in_report_next`` mutant. With that mutant made by hand in
the patched RTL the run fails at report 10, which is lost whole, so the gap
listed there is closed by the testbench of release 1.7.

The headers checked and the time of each run on the patched RTL are given
in the following table, for one sign-off bench run in a patched clone at a
load of about 13 (locked bench 29.6 s, patched 33.0 s in all, of the 40 s).

==================  ===========  =======  ==================
Run                 Cycles       Headers  First / resets
==================  ===========  =======  ==================
workload            178,990      4        1 / 1
sizes               58,378       2        2 / 2
malformed           27,680       2        1 / 3
saturation          45,958       1        1 / 1
directed            82,364       6        5 / 5
strong_weak         102,446      3        2 / 2
backpressure        205,512      20       1 / 1
reset_core          141,075      14       8 / 8
reset_report        130,734      13       11 / 11
reset_both          60,777       5        4 / 5
reset_issue         71,352       2        1 / 6
power_up            169,348      13       10 / 10
==================  ===========  =======  ==================

The eight resets without a first header are two resets of
``test=malformed`` and the five of the issue window, each followed by
another reset before any report, and one back-to-back pair of
``test=reset_both``. The report interval stays at 44,315 cycles.

9.2 Faults
----------

Each fault was applied to a copy of the patched RTL of release 1.6 and all
twelve runs were run, with the results given in the following table. Faults
(a) to (c) are ``[[fault]]`` entries of the block's sign-off configuration
(``faults/``), which plants each one in the RTL and needs the bench to
fail.

======================================  ==================  ==============================================
RTL                                     Failing runs        First message
======================================  ==================  ==============================================
patched                                 none                ..
unpatched (field at 0)                  10 of 12            ``backpressure: report 1: sequence 0,
                                                            expected 1``
(a) count not cleared by the flush      ``reset_report``    ``report 1: sequence 1, expected 0 as the
                                                            first report after a reset``
(b) count advanced on every kept item   10 of 12            ``workload: report 1: sequence 3, expected 1``
(c) count bits 0 and 1 swapped          10 of 12            ``workload: report 1: sequence 2, expected 1``
(d) count not cleared by the core       none                ..
reset
(e) count bit 3 at 0 in the header      ``backpressure``    ``report 8: sequence 0, expected 8``
(f) count in every word beat            12 of 12            beat 1 differs in bits [47:44]
======================================  ==================  ==============================================

Fault (d) cannot be caught, because the core reset term of the clear is
redundant: ``reset_pipe`` registers ``rst_core_n`` and ``rst_rpt_n`` from
the same stage on the same edge, and ``rst_rpt_n`` is also low in a report
reset, so the flush is high in every cycle in which ``rst_core_n`` is low.
Fault (e) is caught only by the chain of 20 and fault (a) only by
``test=reset_report``.

9.3 Coverage and mutants
------------------------

In release 1.6 the coverage and mutant checks of the change's configuration
ran on the patched RTL with the patched testbench. At the default seed they
gave 2,303 of 2,303 lines and 875 of 877 branches (the two branches of
section 5), and mutants of 29 of 30 over the block and 16 of 20 in control
logic, the five survivors being those of section 6. At seed 2 they gave 28
of 30 and 15 of 20, one more than release 1.5's testbench, since the
``packer`` ``in_report_next`` mutant is caught. Neither draw held a mutant
of the count, so faults (a) to (f) stand in for one, and the faults check
plants (a) to (c) at every sign-off.

On the RTL of release 1.7, with its SRAM gates, the same checks pass at the
default seed with the same five survivors (development build dev35; the
lane gate's SE stuck at 1 is drawn in the wrapper of an SRAM, as before),
and the faults check passes, 3 of 3. A gate held open by a stuck enable
clocks its SRAM on every cycle with ``ce_in`` low, which changes no output
(Catboat-PMI Plan Review, row P12).

9.4 Not checked
---------------

- The issue window of ``test=reset_issue`` comes from one probe run at 3
  lanes. A change that moves the issue against the first report beat by more
  than 6 cycles would not be seen from the ports. At 4 and 5 lanes the run
  expects no reset in the window, and it passes there.
- ``test=reset_both`` does not tell fault (a) from the design at its seed,
  since its report reset alone falls before the first header.
- No check counts SRAM accesses in shift. The scan shift simulation checks
  the chains only, and its testbench is locked (Catboat-PMI Plan Review,
  row P7).
