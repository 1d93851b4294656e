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
                         ``rpt_rst_n`` low from time 0 up to     section 4.3)
                         E4, 95% on both streams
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
Report latency          The first beat of a report is offered within the
                        bound of the interface (section 3.3) for each of its
                        configured points.
Beat spacing            Every other beat of a report is offered within the
                        bound of the interface (section 3.3) after the beat
                        before it was taken.
======================  ====================================================

The last three checks are not made from E0 until the block reset ends, nor
from F0 of a report reset until the last beat of the next report has been
taken. Every run prints the largest values that it saw.

In ``test=power_up`` the checks of the block reset start from random values
of every register and memory, so ``est_ready`` low from E2 and the report
outputs at 0 from E4 are checked against an unknown start.

3.1 Timing Bounds
-----------------

The bounds of the interface were set from the largest values over the ten
runs at 3 lanes, which are given in the following table. In every run
``est_ready`` was already high when the first beat was offered. Its bound
leaves room for the four registers between the release of a configuration
set and the port. The latency of the first beat is largest for the
largest case, which has L of 4 at every point and M of 8, at 46,730 cycles
for 4 points. Its bound is set 2 cycles above that, because the
``combiner`` sweep mutant of section 6 delays that report by 3 cycles and
nothing else at the ports. The beat spacing is set one ``rpt_clk`` cycle
above its largest value.

=====================  =====================  ==================  ===============
Check                  Largest value seen     Bound               Margin
=====================  =====================  ==================  ===============
``est_ready`` release  0 cycles               8 cycles            8 cycles
Report latency         11,682.5 cycles a      11,683 cycles a     2 cycles at 4
                       point (``sizes``)      point               points
Beat spacing           38 cycles              40 cycles           2 cycles
=====================  =====================  ==================  ===============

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
signoff/catboat_pmi.toml --only design,bench -j 2`` at commit 9caa25c on the
shared build machine, beside other long runs. The cycles are ``clk`` edges
and the seconds are Verilator's processor time, with two runs side by side.
The first ten runs take the same cycles as at commit f87717f, where their
total was 19.1 s.

======================  =========  =======  ======
Run                     Cycles     Seconds  Result
======================  =========  =======  ======
``test=workload``       178,990    4.1      pass
``test=sizes``          58,378     1.4      pass
``test=malformed``      27,680     0.6      pass
``test=saturation``     45,958     1.0      pass
``test=directed``       82,364     1.9      pass
``test=strong_weak``    102,446    2.4      pass
``test=backpressure``   46,544     1.0      pass
``test=reset_core``     141,075    3.1      pass
``test=reset_report``   139,216    3.3      pass
``test=reset_both``     60,777     1.3      pass
``test=reset_issue``    71,352     1.5      pass
``test=power_up``       9,806      0.2      pass
Total                   964,586    21.8
======================  =========  =======  ======

A second check at commit 44d11f0, which changes only comments of the bench,
gave the same cycles and 23.1 s. The coverage check (``--only coverage``)
with the twelve runs reaches 2,311 of 2,311 lines and 880 of 882 branches of
the RTL.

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

``test=reset_issue`` and ``test=power_up`` also pass at 4 and 5 lanes with
assertions on, ``test=power_up`` from the random start of section 2 and from
all ones. The processing is shorter there, so the resets of
``test=reset_issue`` fall after plane_wave_beam has been sent and exercise
only the restart.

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
benches. It took 60 s of wall time on two cores, most of it the build.

All nine starts pass on the RTL of this checkout, in 9,806 cycles each. The
assertions of the RTL wait for the first block reset, so random values
before it do not fire them.

6. Surviving Mutants
====================

The mutants of the sign-off that no run catches, and those that changed
only the timing at the ports until the checks of section 3.1, are given in
the following table, each with its answer. They are named by their place,
since their numbers change with the draw, and by the seed of the draw when
it is not the default. The draw at the default seed leaves the MAC lane
clock gate, the ``rotation_search`` ``access`` term, the two ``pursuit``
mutants and the ``combiner`` item stream reset. The ``ingest`` mutant was
drawn from an earlier text of its line.

The port outputs of all ten runs were compared in every cycle with and
without each of the ``rotation_search`` and ``pursuit`` mutants, on a bench
built from the sign-off's mutated netlist, and were the same. The sign-off's
own proof does not finish within its time for any of the four, so it counts
them as survivors.

=================================  ===========================================
Mutant                             Answer
=================================  ===========================================
MAC lane clock gate, SE at 1       Proved equivalent at the lane level by the
                                   proof ``mac_lane_gate`` (section 6.1). The
                                   lane is clocked in every cycle, but each
                                   lane register is either loaded under a
                                   valid bit or read only when its valid bit
                                   is set, so only the power changes.
``rotation_search`` ``access``,    Proved by ``rotation_access`` (section
ES0 term at 0                      6.1). In every cycle with an ES0 command
                                   another term of the clock gate enable is
                                   high, so the enable and every register of
                                   the unit are the same with and without the
                                   mutant. The sequencer keeps ``rs_active``
                                   high until ``rs_pending`` falls, and every
                                   read leaves ``valid_a`` set beside it.
``pursuit`` ``pick`` of lane 0,    Proved by ``pursuit_pick_reset`` (section
reset lost                         6.1). Without the reset, ``pick[0]`` keeps
                                   its bank select through a block reset until
                                   the next read of member 0 leaves the delay
                                   line. ``stream[0]`` is read only by the
                                   lane 0 operand, the ring load and the
                                   member 0 write word, and none of these
                                   takes it while it is stale.
``pursuit`` gain start of          Proved by ``pursuit_gain_start`` (section
history entry 1, at 0              6.1). Update groups exist only in the
                                   update pass, whose frames are 72 cycles, so
                                   an update group in entry 1 or 2 is 72 to
                                   215 cycles old and never at the gain start
                                   age of 43.
``combiner`` item stream, reset    Listed, not answered. The mutant keeps
lost                               ``item_run`` of a counter copy set through
                                   a core reset, so a reset while the
                                   combined coefficients are issued would
                                   leave the item stream running. No bench
                                   run resets the core in that phase, and
                                   the bench is not changed in this release,
                                   so its better test waits.
``ingest`` free-set flag           Caught by the ``est_ready`` release check
                                   (section 3.1). With the set 0 term stuck
                                   at 0, ``est_ready`` stays low while set 0
                                   is free and set 1 is not, until set 1 is
                                   free. On RTL with the term stuck by hand,
                                   ``test=workload`` fails twice and gives
                                   ``report_cycles`` 44,894 instead of
                                   44,315.
``combiner`` sweep request,        Caught by the report latency check
``sweep_pending`` inverted         (section 3.1) in ``test=sizes``. A sweep
(seed 2)                           is requested whenever none is pending,
                                   which delays the first beat of every
                                   report by 2 to 8 cycles and changes
                                   nothing else at the ports.
``packer`` ``pack_space`` stuck    Caught by ``test=sizes``, which holds
at 1 (seed 3)                      beat 1 of the largest report for 400
                                   cycles. The quantizer then no longer waits
                                   for space in the report buffer, overwrites
                                   entries that were not sent, and beat 2 is
                                   wrong. No run filled the buffer before,
                                   so the mutant only let the coefficient
                                   beats leave 4 cycles earlier.
``quantizer`` step, space term     Caught as the ``packer`` mutant above, for
at 1 (seed 3)                      the same reason.
=================================  ===========================================

With the checks of section 3.1 and the held beat of ``test=sizes``, the
mutant check passes at the default seed and at seeds 2 and 3 on the RTL of
release 1.1 (29 of 30 and 16 of 20 at the default seed, and the bars at
seeds 2 and 3). The survivors of the other draws are given in the following
table. Those marked new come from the area recovery of run area1. The
others were also left on the RTL of release 1.0 and have not been analysed
further.

======  ==================================================================
Seed    Survivors
======  ==================================================================
2       ``reset_pipe`` ``rst_core_n[1]`` stuck at 1, ``mac_lane`` prefix
        term of the ``result_im`` adder at 0 (new in the draw, in RTL
        that did not change), ``sequencer`` ``tap_load`` of held entry 4
        at 1 (new), ``pursuit`` ``g_queue[5].moved`` and
        ``queue_filled``, ``quantizer`` ``pipe_valid`` clear, ``ingest``
        ``set_cfg`` reset, ``packer`` ``in_report_next`` condition
3       ``rotation_search`` ``carry_b`` data bit of tree 1 (new),
        ``pursuit`` ``update_busy`` (new), ``packer`` ``fill[0]`` in
        ``buffer_word``, ``combiner`` ``bank_read`` constant bit,
        ``combiner`` ``last_round`` condition, ``combiner`` ``diagonal``
        condition, ``combiner`` ``issue_run`` (new)
======  ==================================================================

Three of the new survivors were looked at. With ``update_busy`` stuck at 0
the update pass ends when the head passes slot 63, and the workload takes
43,849 cycles in place of 44,315 while every run passes, so the bench does
not see a pass that ends early. The ``carry_b`` bit changes the stored
beam energies and not the chosen groups of the bench's cases. Entry 4 of
the sequencer's tap buffer is read in the DFT only after it is loaded
again, which would make the ``tap_load`` mutant equivalent, but no proof
covers it. The ``combiner`` ``issue_run`` mutant and the ``mac_lane``
prefix term were not analysed.

Earlier proofs of both ``pursuit`` mutants asserted the argument of each row
on the ``pursuit`` alone and did not finish on abc pdr within 30 minutes.
Both are now proved by k-induction, with lemmas that make the argument
inductive (section 6.1).

6.1 Proofs
----------

The project's own proofs are run by ``make proofs``. Each proof in
``tests/proofs`` is an SBY job with two tasks. Task ``proof`` must pass.
Task ``broken`` checks the same properties on an edited copy of the RTL in
which the mutation does change an output, and must fail. The target fails
when either task ends otherwise, a time-out of 30 minutes and an unknown
result included, and when an edit no longer matches the RTL. The lane and
rotation proofs run on abc pdr, with z3 for the counterexample traces. The
broken input of ``rotation_access`` takes z3 minutes a step near the end of
its counterexample, so that task takes the status of abc pdr alone.

The two ``pursuit`` proofs are k-induction on smtbmc with yices, with their
lemmas asserted beside the property, and pass at a depth of 4. Their broken
tasks are a bounded check of 100 cycles on abc bmc3 and take its status
alone, because the conversion of its trace to a Yosys witness stops with an
internal error. Both proofs cut
``max_energy`` and ``max_candidate`` to values that are free in every cycle.
The properties never read them, and a cut only adds behaviour, so a pass
holds for the unit as written. The cut removes the energy table and the data
path from the model, and with them both clock gates.

The proofs are given in the following table. The times are for one task on
one thread.

========================  ====================================  ================================
Proof                     Property and start                    Broken input and result
========================  ====================================  ================================
``mac_lane_gate``         Two ``mac_lane`` instances take the   The condition ``emit_3`` of the
                          same ``clk``, ``rst_core_n`` and      output registers replaced by
                          ``op``, one with ``scan_en`` at 0     ``1'b1``, so the outputs load on
                          and one with ``scan_en`` at 1. The    every edge of the gated clock.
                          lane's ``scan_en`` drives only its    FAIL in 13 s on the output
                          clock gate, so this is the mutant.    property.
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
                          are proved with it. PASS in 867 s.
``rotation_access``       ``sequencer``, ``mac_array`` and      The sequencer ends the rotation
                          ``rotation_search`` as wired in the   phase one cycle after its last
                          top level, with ``clk``,              op without waiting for
                          ``rst_core_n`` and every other input  ``rs_pending``, and tags no
                          free. The ops of the pursuit and the  write as final. ES0 writes are
                          combiner are held at 0, because they  then still set after the phase
                          drive ops only in their own phases.   ends. The phases are cut to one
                          The run starts with a reset from any  vector and one vertical round, so
                          state. In every later cycle with an   that abc pdr reaches the failure
                          ES0 command, one of ``rs_start``,     in about 150 steps. With the full
                          ``rs_active``, ``rs_pending``, an     walk it did not reach it within
                          ES1 command or the reset is high.     the time-out on this RTL. FAIL in
                          The units' own assertions are         63 s.
                          removed. PASS in 96 s.
``pursuit_pick_reset``    ``pursuit`` with every input free,    ``OPERATE_A`` moved from 6 to 5,
                          from a reset in any state. A flag     so the lane operations of a
                          marks ``pick[0]`` stale from a reset  group start a cycle before its
                          until a member 0 read leaves the      first read data. FAIL in 6 s,
                          delay line, and its copies one to     with the lane 0 operand
                          four cycles later mark ``stream[0]``  property broken in frame 39.
                          and the member 0 write word. In
                          every cycle the lane 0 energy or
                          correlation operand, the ring load
                          and a member 0 write never take a
                          stale word. The 15 lemmas bound the
                          age of every group while a flag is
                          set and place its first read in the
                          command path. PASS in 2 s.
``pursuit_gain_start``    ``pursuit`` with every input free,    ``issued.update`` set for every
                          from a reset in any state. Entries    group, so the groups of the
                          1 and 2 of the history never hold a   energy pass, with frames of 32
                          valid update group at age             cycles, count as update groups.
                          ``GAIN_START``. Six lemmas keep       FAIL in 3 s, with the lemma on
                          update groups to the update pass,     entry 0 broken in frame 34.
                          entry 0 as old as the frame and each
                          later entry a frame of 72 cycles
                          older. PASS in 2 s.
========================  ====================================  ================================

``rotation_access`` proves a property of the design rather than the
equality of two copies. The mutant changes only the enable of the unit's
clock gate, and the property makes that enable the same in every state that
the design reaches, so the two designs step together. That step is argued.

The ``pursuit`` proofs take the same approach. The mutant of
``pursuit_pick_reset`` changes ``pick[0]`` only while the flag is set.
``pick[0]`` drives only ``stream[0]``, which drives only the lane 0 operand,
the ring and the member 0 write word, which drives only the write data of a
member 0 write. None of these takes a stale word, so
every output is the same. Before the first reset the mutant has no effect,
and the proof covers every state from which that reset is taken. The mutant
of ``pursuit_gain_start`` removes a term that is never true once the unit
has been reset. The sign-off names the
mutated comparison by its line only, which every history entry shares, so
the proof covers entries 1 and 2. The term of entry 0 starts the gain
sequence of every update group and is not covered.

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
