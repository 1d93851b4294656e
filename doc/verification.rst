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
their 1,000 ps budget. The scan inputs are held at 0.

The estimate stream is sent with random gaps and each beat is held until it
is taken. While ``est_valid`` is low, ``est_type`` and ``est_data`` carry
random values. Every case starts after a block reset of 16 cycles, except in
the chained runs, which join the clean one-point cases (smallest,
plane_wave_beam, pol_copy and antenna_wave) without a reset between them. A
case is clean when it ends idle with no error counted, which the bench checks
from its vectors before it joins it.

After a block reset in mid-traffic the stream restarts at the configuration
beat of the report in flight (``marks.hex``), or at the start of its case
when that report carries an error count. The stimulus comes from a fixed
xorshift generator, so every simulator sees the same stream (``+seed=N``
gives another). A watchdog ends a run with BENCH FAIL when no beat moves on
either stream for ``200,000 / LANES + 20,000`` cycles.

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
                         streams                                 (interface, section 3.1)
``test=malformed``       malformed, then a chain of 3 reports    collection rules and error count
                         with 300 and 200 dropped beats of the   (interface, section 2.4), its
                         four kinds ahead of the first and       saturation at 255 and clearing
                         third, 95% on both streams
``test=saturation``      saturation, 95% on both streams         every 16-bit saturation and the
                                                                 32-bit beam energy
``test=directed``        plane_wave_beam, pol_copy,              group choice, polarization copy,
                         antenna_wave, all_zero and              receive combining, zero channel,
                         carry_edges, 95% on both streams        carries of the prefix adders
``test=strong_weak``     strong_weak and four_then_one, 95%      eligibility and per-point limits
                         on both streams                         of the pursuit
``test=backpressure``    chain of 4 reports, est_valid low for   no beat lost or repeated, beats
                         3,000 and 2,000 cycles, a beat held     held while not ready
                         for 3,000 and 2,000 cycles,
                         ``rpt_ready`` toggling and high in one
                         ``rpt_clk`` cycle of 16
``test=reset_core``      chain of 8 reports, ``rst_n`` for 5     block reset sequence and report
                         cycles with E0 from 5 edges before to   outputs on every edge
                         1 edge after a beat transfer, an        (interface, section 4.3), and
                         estimate beat in the first cycle        the error count and collection
                         after release, then malformed reset     state cleared by the reset
                         twice with errors counted and a
                         collection open
``test=reset_report``    chain of 16 reports, ``rpt_rst_n`` for  report reset (interface,
                         1 ``rpt_clk`` cycle (once for 3) with   section 4.4)
                         F0 from 2 cycles before to 1 after a
                         middle beat transfer, on a first and a
                         last beat, and between reports
``test=reset_both``      chain of 12 reports, each reset alone   resets at their minimum lengths
                         and both together at random cycles of   from a random state
                         random traffic, an estimate beat in
                         the first cycle after each release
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
======================  ====================================================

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

The results of the sign-off's bench at three lanes (the RTL of this
checkout, run syn-lanes front) are given in the following table. The cycles
are ``clk`` edges and the seconds are Verilator's processor time, with four
runs side by side.

======================  =========  =======  ======
Run                     Cycles     Seconds  Result
======================  =========  =======  ======
``test=workload``       178,989    4.0      pass
``test=sizes``          57,993     1.3      pass
``test=malformed``      52,061     1.1      pass
``test=saturation``     45,957     1.2      pass
``test=directed``       82,363     1.8      pass
``test=strong_weak``    102,445    2.3      pass
``test=backpressure``   46,243     1.0      pass
``test=reset_core``     178,936    3.8      pass
``test=reset_report``   159,497    3.6      pass
``test=reset_both``     130,614    2.9      pass
Total                   1,035,098  22.8
======================  =========  =======  ======

The workload gives ``report_cycles`` 44,315 at 3 lanes (section 5.1).

5.1 Lane Counts
---------------

The package sets ``LANES`` to 3, the chosen count, and the sign-off's bench
runs at that count. The counts 4 and 5 are kept working by ``make
bench-lanes``, which runs ``scripts/bench_lanes.sh`` at 4 and at 5 lanes.
The script builds the testbench with ``CATBOAT_PMI_LANES`` set and with
assertions on, and runs all ten runs of section 2. A run passes only when it
ends with BENCH PASS and no assertion has failed. CI runs the target on
every change of the RTL.

All ten runs pass at 3, 4 and 5 lanes on the RTL of this checkout. The
workload's ``report_cycles`` at each count are given in the following table
against the limit ``max(38,000, 152,000 / LANES)``.

=======  ===============  ===========  ===========
LANES    report_cycles    Limit        Margin
=======  ===============  ===========  ===========
3        44,315           50,666       6,351
4        31,067           38,000       6,933
5        30,063           38,000       7,937
=======  ===============  ===========  ===========

6. Surviving Mutants
====================

The mutants of the sign-off that no run catches are given in the following
table, each with its answer. They are named by their place, since their
numbers change with the draw. The draw at the default seed leaves the MAC
lane clock gate, the ``rotation_search`` ``access`` term and the two
``pursuit`` mutants. The ``ingest`` mutant was drawn from an earlier text of
its line and is kept because it is not equivalent.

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
``pursuit`` ``pick`` of lane 0,    Argued, not proved. Without the reset,
reset lost                         ``pick[0]`` keeps its bank select through a
                                   block reset until the first read of member
                                   0 sets it. ``stream[0]`` is read only by
                                   the ring load, the lane 0 operation and
                                   the lane 0 residual update. Each of these
                                   comes six or more cycles after a read of
                                   member 0 in its own group, and the read
                                   has set ``pick[0]`` by then.
``pursuit`` gain start of          Argued, not proved. The term is read only
history entry 1, at 0              for a valid update group in entry 1. An
                                   update group is issued at the end of a
                                   load or update frame and is followed by an
                                   update frame of 72 cycles, so it is still
                                   in entry 0 at the gain start age of 43.
                                   The update pass ends only when no update
                                   group in the history is younger than 152
                                   cycles. It cannot end on the edge that
                                   issues a group, because the table head
                                   does not pass the slots of a group before
                                   their drops are inserted.
``ingest`` free-set flag           Not equivalent, and no check written from
                                   the interface can catch it. With the set 0
                                   term stuck at 0, ``est_ready`` stays low
                                   while set 0 is free and set 1 is not. All
                                   ten runs pass, and the workload gives
                                   ``report_cycles`` 31,903 instead of
                                   31,335. The interface leaves the time that
                                   ``est_ready`` is low open, and the only
                                   bound on the report interval is the goal
                                   of 38,000 cycles. A check would need a
                                   stated bound, such as ``est_ready`` high
                                   within a given number of cycles once a set
                                   is free and the estimate buffers are
                                   released, or a goal under 31,903 cycles at
                                   4 lanes.
=================================  ===========================================

Proofs of both ``pursuit`` mutants were tried on the ``pursuit`` alone, from
a reset, with every input free and the running maximum cut to a free value.
Each asserted the argument of its row in every cycle. Neither finished on abc
pdr within 30 minutes, so both mutants remain survivors that are argued and
not proved.

6.1 Proofs
----------

The project's own proofs are run by ``make proofs``. Each proof in
``tests/proofs`` is an SBY job with two tasks. Task ``proof`` must pass.
Task ``broken`` checks the same properties on an edited copy of the RTL in
which the mutation does change an output, and must fail. The target fails
when either task ends otherwise, a time-out of 30 minutes and an unknown
result included, and when an edit no longer matches the RTL. The proofs run
on abc pdr, with z3 for the counterexample traces. The counterexample of the
broken input of ``rotation_access`` is 4,633 steps long, which z3 does not
replay within the time-out, so that task takes the status of abc pdr alone.

The proofs are given in the following table. The times are for one task on
one thread.

=====================  ====================================  ================================
Proof                  Property and start                    Broken input and result
=====================  ====================================  ================================
``mac_lane_gate``      Two ``mac_lane`` instances take the   The condition ``emit_3`` of the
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
                       are proved with it. PASS in 489 s.
``rotation_access``    ``sequencer``, ``mac_array`` and      The sequencer ends the rotation
                       ``rotation_search`` as wired in the   phase one cycle after its last
                       top level, with ``clk``,              op without waiting for
                       ``rst_core_n`` and every other input  ``rs_pending``, and tags no
                       free. The ops of the pursuit and the  write as final. ES0 writes are
                       combiner are held at 0, because they  then still set after the phase
                       drive ops only in their own phases.   ends. FAIL in 297 s, with the
                       The run starts with a reset from any  property broken at step 4,633.
                       state. In every later cycle with an
                       ES0 command, one of ``rs_start``,
                       ``rs_active``, ``rs_pending``, an
                       ES1 command or the reset is high.
                       The units' own assertions are
                       removed. PASS in 63 s.
=====================  ====================================  ================================

``rotation_access`` proves a property of the design rather than the
equality of two copies. The mutant changes only the enable of the unit's
clock gate, and the property makes that enable the same in every state that
the design reaches, so the two designs step together. That step is argued.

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
the others pass (Run pass9, section 3).

The floorplan rule script holds the outline to its derivation: the
synthesized cells and the macros must fill 52 to 53% of the core, the core
must be 5:1 within 2%, and the die must lie within the outline goal. On the
global-placement database of run pass8, whose outline was derived for four
lanes with scan and repair counted, it fails (49.4%, exit 1), and it passes
on the three-lane outline (53.0%) in CI.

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
