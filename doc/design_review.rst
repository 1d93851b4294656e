.. ==========================================================================
.. design_review.rst   Findings against the plan and their cover
.. ==========================================================================

=======================
Catboat-PMI Plan Review
=======================

1. Scope
========

The plan was reviewed against the requirements before design work, by
reading and arithmetic alone. A second reading of the plan later added the
cases C1 to C4. Each finding is listed in the following table with the
failing case, its severity, the fix or the reason for none, and the bench run
or flow run that covers it. Bench runs are named by their plusargs
(Catboat-PMI Verification, section 2). The status of each run is in the
README.

2. Findings
===========

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The group was chosen by the sum of all 8 beam energies, which is the
       same for every group (the 8 beams of a group span all ports), so a
       plane wave on beam (5, 2) gave 16 equal scores.
     - high
     - The plan's fix, the sum of the point's L strongest beams, still ties
       for L of 2 or more, because the two beams of a group that share a
       column span both rows (groups 1, 5, 9 and 13 scored alike on the same
       plane wave). The score is the group's largest beam energy
       (Catboat-PMI Specification, section 3.1).
     - ``test=directed``, case plane_wave_beam: group 9 is chosen.
   * - R2
     - Without an eligibility rule the chosen candidate wins again, stale
       entries of unconfigured points win, and a strong point takes all 8
       selections.
     - high
     - Eligibility mask (configured point, not chosen, point below its L),
       strict greater-than, ties to the lowest index (section 3.5).
     - ``test=strong_weak`` (strong_weak, four_then_one) and
       ``test=directed`` (all_zero).
   * - R3
     - The in-place rank-one update zeroes a phase-rotated copy of the
       chosen candidate, so its bitmap bit and co-phase were lost.
     - high
     - Residuals are updated in the lower half of each coefficient bank and
       the reported values are read from the copy in the upper half.
     - ``test=directed``, case pol_copy.
   * - R4
     - Two points sharing an energy macro needed two read-modify-writes a
       cycle in the rotation search, which stretched the report.
     - medium
     - Points 0 and 2 run together, then 1 and 3, one access a cycle per
       macro.
     - ``test=workload``: FIGURE report_cycles against 38,000.
   * - R5
     - The four receive-antenna values of a coefficient were never combined,
       so a plane wave across the antennas gave a phase that depended on the
       antenna taken.
     - medium
     - Receive combining by power iteration on the 4 x 4 covariance of the
       reported candidates (section 3.6). The iteration starts on the
       strongest antenna alone, because an equal start on every antenna is
       orthogonal to this very case.
     - ``test=directed``, case antenna_wave.
   * - R6
     - The next report's configuration beat overwrote the registers of the
       report in progress.
     - high
     - Two configuration sets; each report keeps its own up to the packer.
     - ``test=workload`` with alternating configurations.
   * - R7
     - With ``rst_n`` alone, the forced divide enable clocked the report
       outputs at the core rate while the encoder ran.
     - medium
     - The report domain is reset on a ``rpt_clk`` edge before the enable
       is forced, and every report output is reset and held.
     - ``test=reset_core``: ``rst_n`` at each phase of a report beat, report
       outputs checked on every ``clk`` edge.
   * - R8
     - In shift every clock gate is open, so ``rpt_clk`` is ``clk``; edges
       1, 2 and 5 in shift would time 20 ns against 10 ns.
     - medium
     - Report gate SE from ``scan_en``; in shift ``rpt_clk`` is created with
       edges 1, 2 and 3.
     - Shift simulation through every chain of the final netlist and
       sign-off in mode ``shift`` (run pass8).
   * - R9
     - A beam energy of 16 squared magnitudes overflowed a 32-bit word near
       full scale.
     - medium
     - Each term is rounded to a multiple of 16 and added with saturation
       at 32 bits (see C4). With the specification's scaling a term is at
       most 2^27, so a beam energy stays within 2^31.
     - ``test=saturation``: full-scale inputs reach 2^31 and every
       16-bit saturation of the datapath.
   * - R10
     - 900 ps of logic a stage did not fit after clock-to-output, setup,
       uncertainty and derate.
     - high
     - At most 780 ps of logic and wire a stage at SS.
     - Placed timing at SS (runs place4 and pass8) and sign-off timing in
       both modes at every corner (run pass8).
   * - R11
     - The report ports carried neither the report clock nor its phase.
     - high
     - Output ``rpt_phase`` (clk domain, 400 ps budget); the integration
       notes state its use.
     - Every bench run checks ``rpt_phase``; its port budget is timed in
       sign-off (run pass8).
   * - R12
     - The limits' cell count of 100,000 lets the size check pass at
       150,000 cells, and the limits hold no skew or insertion goal.
     - medium
     - Not adopted. The size is held by the lane count and the outline.
       Skew and insertion are measured by the project's own script.
     - Cell count at synthesis; skew and insertion script in ``make
       signoff`` (run pass8).
   * - R13
     - The sign-off adds the macro estimates to their own clock energy, so
       IR is judged at about 84 mW of macros.
     - medium
     - Kept as the stricter reading; the feed model has two rows of sites.
     - Static IR in sign-off, drop per rail in the run's record (run
       pass8).
   * - R14
     - No phase produced the residual energies that each running maximum
       needs; recomputing them would break the cycle budget.
     - medium
     - Closed-form update ``E - |rho|^2 / Es`` with one reciprocal a
       selection (section 3.5).
     - Every bench run compares selections; ``test=workload`` cycles.
   * - R15
     - Clock gates and coarse balancing use most of the 80 ps skew budget.
     - medium
     - Ungated taps, SRAM pins included, get a delay matching the gates'.
     - Skew and insertion script at every corner and in both modes, with
       the SRAM clock pins and the gates' branches (run pass8).
   * - C1
     - With L = 2, a strong beam's second polarization (0.9 times the
       first) is zeroed by the first selection, so the point reports its
       first polarization and a weak beam, losing the co-phasing.
     - high
     - A selection takes its beam in both polarizations: both candidates
       become ineligible, one beam counts towards L, and both are reported
       from the upper halves (section 3.5).
     - ``test=directed``, case pol_copy.
   * - C2
     - While ``rst_n`` forces the divide enable, ``rpt_phase`` stays high
       and an encoder that gates its clock with it gets core-rate edges.
     - medium
     - ``rpt_phase`` is held low while the enable is forced and restarts
       with the first normal-rate edge (Catboat-PMI Interface, section 4).
     - ``test=reset_core`` and ``test=reset_both``.
   * - C3
     - After a reset in mid-report the encoder, which was not reset, joins
       the unfinished report to the next one.
     - medium
     - New output ``rpt_first`` on the first beat of each report; the
       encoder discards an unfinished report when it sees it.
     - ``test=reset_report`` and ``test=reset_core``.
   * - C4
     - Beam energies that are accumulated in the 32-bit memory word by
       read-modify-write lose their low bits at every write, not once, so a
       beam of many small terms lost to a beam of one large term.
     - medium
     - One rule for the model and the RTL: each term is rounded to a
       multiple of 16 before it is added with saturation (section 3.1).
     - Every bench run compares groups; ``test=saturation``.

3. Lane Schedule Review
=======================

The move from four lanes to a lane count of 3 to 5 had a review of its own,
by a reviewer who had only the requirements and the drafts of the lane
schedule. The reviewer modelled every bank and energy-buffer access of a
four-point report cycle by cycle at 3, 4 and 5 lanes, and found the six
cases L1 to L6. Each is listed in the following table with the fix in the
RTL and the schedule (Catboat-PMI Specification, section 9). The covering
runs are the ten bench runs at 3, 4 and 5 lanes with assertions on
(``scripts/bench_lanes.sh``). The RTL asserts one access a bank a cycle in
the sequencer and in the pursuit, and one ES access a cycle in the rotation
search. No assertion spans two owners of a bank.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The draft issued the square of each ``z`` one group after it and
       added a square-only last group. With ``16 S mod LANES`` not 0 the
       lanes without an item in the last z group never squared their last
       ``z``, and the square-only group squared a square. At 3 lanes and
       ``S = 8`` the power of ``z_125`` was missing from ``T[7]`` and a
       wrong term was added to ``T[0]``, so the FD bases could be wrong.
     - high
     - Each lane squares every ``z`` in the cycle in which it appears,
       which is the lane's free fifth cycle of its next group, and the
       square-only group is gone (section 9.3.4).
     - The bench at 3, 4 and 5 lanes, which compares the FD bases and the
       coefficients of every report with the model. ``T`` is not visible
       at the ports, so a wrong tap power is seen only when it changes
       the choice of the bases.
   * - L2
     - The DFT's last writes reach CB(2p+1) up to 22 cycles after its last
       group ends. With one configured point, or two at 4 or 5 lanes, the
       first energy group reads that bank, and an energy pass that started
       16 to 36 cycles after the last DFT group would have met the last
       write in the same cycle.
     - high
     - The sequencer ends a phase 26 cycles after its last operation. The
       DFT's last write is at the macro 2 cycles before the phase ends, and
       the first energy read comes 39 cycles after that write, because the
       energy pass issues its first group at the end of its first frame
       (section 9.1.4).
     - The single-point cases of ``test=sizes`` (smallest) and
       ``test=directed`` at 3, 4 and 5 lanes, in which the first energy
       group reads the bank of the DFT's last writes. No assertion covers
       the case, because the sequencer and the pursuit check only their
       own commands, so a clash would be seen only as a wrong report.
   * - L3
     - A member's bank is busy in nearly every cycle of the update, so a
       group holds at most one member a bank. Once fewer than LANES banks
       take part, lanes are idle in every group of the pass. At 5 lanes in
       a round-robin order, pass 5 has 7 groups of 4 and pass 6 has 7
       groups of 2.
     - medium
     - None. It costs frames only, and the report interval stays within
       its limit. The idle lanes are recorded as a consequence of one
       member a bank (section 9.2.6).
     - The pursuit's assertion of one group access a cycle, and
       ``test=workload`` with ``report_cycles`` against the limit at 3, 4
       and 5 lanes.
   * - L4
     - The draft stated that two points have all their selections after
       four selections, which is false. After five selections the groups
       at 5 lanes can still have five members.
     - low
     - The text says after the sixth selection (section 9.2.6).
     - A statement of the text only. No test covers it.
   * - L5
     - The draft stated that a member's bank is busy in every cycle from
       age 112 to 143, and from frame age 40 to 71. Ages 113, 115, 117 and
       119 have no access. There is no hazard.
     - low
     - The busy ages and the table of bank use are corrected (sections
       9.2.3 and 9.2.4).
     - The pursuit's assertion of one group access a cycle, in every
       bench run at 3, 4 and 5 lanes.
   * - L6
     - The power-iteration pass is 26 cycles at 3 lanes against 22 at 4,
       although the last row is taken at about the same time, which costs
       32 cycles a report.
     - low
     - Not adopted. The pass lasts ``4 x groups + 18`` cycles at every
       lane count, so 26 at 3 lanes. The 32 cycles are 0.07% of the
       report interval at 3 lanes, and the shorter pass was not tried.
     - ``test=workload`` at 3 lanes, where the power iteration takes 208
       cycles and ``report_cycles`` is 44,315 against 50,666. No test
       checks the pass length itself.

4. Area Schedule Review
=======================

The area recovery at three lanes (run area1) changed the schedules of the
pursuit, the combiner, the rotation search and the sequencer. The proposed
changes had a review of their own, by a reviewer who had only the
specification and the proposals. The reviewer worked each proposal cycle
by cycle at 3, 4 and 5 lanes: the coefficient update from read to write
back, the running maximum's compare and select, every access of each bank
that a proposal touches across group and frame boundaries, a reset in
mid-report, the rotation search's energy read-modify-write with shared
power trees, the sequencer's words formed from the lane outputs and the
combiner's slot line. Two cases were found, which are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The sequencer forms each lane's horizontal-beam word from the lane
       output, which the proposal took to hold the second result until the
       next group. After a point's last horizontal group the vertical beams
       follow without a gap, and their first results reach the lanes 14
       cycles after the group starts. At four lanes that group is full, so
       lanes 2 and 3 formed their words from the first vertical result, and
       vector 15 added a wrong term to 16 beam energies of every point. At
       three and five lanes only lane 0 is valid in that group.
     - high
     - A lane takes a copy of its second result in the load cycle when its
       word is formed after ``G + 13`` in a point's last horizontal group:
       lanes 2 and 3 at four lanes, as lane 4 at five (section 9.1.1). No
       register is added at three lanes.
     - The sequencer asserts that every lane without a copy still holds
       its result at its turn. Without the copy the assertion fails in all
       ten bench runs at four lanes, and with it every run passes at 3, 4
       and 5 lanes. The bench's report checks passed at four lanes with
       the two wrong words, so only the assertion covers the case.
   * - A2
     - Section 7 gave the coefficient update a latency of 8 cycles from
       read address to write. With the new update schedule it is 5.
     - low
     - The text says 5 cycles (section 7).
     - A statement of the text only. The bench's bank assertions cover the
       schedule itself.

5. Outline Review
=================

The outline of release 1.2 was derived again at 53% for the recovered size
(Catboat-PMI Specification, sections 8.2 and 8.3). The derivation had a
review of its own, by a reviewer who had only the specification and the
kit's views. The reviewer worked the snapping of the outline, the macro
row and its pins against the macros' LEF, the channels' registers and the
hold of the macro inputs, the east end with the report path and its ports,
the clock entry and taps on the shorter strip, the feed sites and supply
pins, and the densest region at global route. The cases that held are not
listed. Seven faults were found, which are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The text let the cell area move 2% either way within the rule's
       bounds of 52.5% to 53.5%. A 2% recovery gives 52.48%, under the
       lower bound: the bounds hold cells at synthesis from 10,306 to
       10,730 um2, -1.9% to +2.1%.
     - low
     - The text and the rule script state the window in um2 of cells at
       synthesis, with the bounds unchanged (section 8.2).
     - The floorplan rule script on every placement (CI, and run
       pass15's checks).
   * - B2
     - The derivation cited run pass13's 750 of 1,112 coefficient-bank
       flip-flops in channels as showing that the channels hold their
       registers. Nearly all of those flip-flops are channel registers, so
       the figure shows that about a third stood outside.
     - medium
     - The text gives the placement as it is (run out1: 763 and 697 in
       the channels, 253 and 39 within 10 um of a mouth, 96 farther) and
       no longer claims more. No placement region binds the registers: the
       structure rule of section 5 (a register on every macro pin, with no
       logic between) is kept by the RTL, and where each register stands
       is judged by the macro pins' setup and hold.
     - Setup and hold at the macro pins in the sign-off of run pass15,
       every mode and corner.
   * - B3
     - The derivation moved about 600 um2 of the pursuit out of the east
       end, although the same cells fill only 50.3% of it, and it compared
       density over the whole core only. East of the EB pairs the units of
       section 5 fill about two thirds of the free area, so the band over
       the lanes and the ES pair is the densest region, and the plan added
       to it.
     - medium
     - The plan moves nothing on purpose (section 8.2). Run out1's
       placement kept the report path and 2,357 pursuit flip-flops in the
       east end (43.2% filled). The densest region is read in the global
       route's congestion map before detailed routing.
     - Run out2's global route: no overflow after 36 extra iterations
       (run out1: 19), and the densest bins in the band at x = 225 to
       255 um, over CB0 to CB3, at up to 93% of M4's tracks against 88% in
       run pass13 (``congestion_map.py``). Run pass15's global route.
   * - B4
     - The static drop was scaled by the count of VDD sites (2.04 x 1.1).
       Run pass13's VSS, with fewer sites than VDD, had the lower drop, so
       count does not set it, and the new row puts one end site of each
       net 43.67 um from its edge of the die. The margin under 3% was not
       shown.
     - medium
     - The text names the end sites (VDD at the west end, VSS at the east)
       and drops the scaling (section 8.3). The case also showed that the
       M8 pitch of 10.8 um left VDD eight straps in the new core, the
       north rows 7.6 um from the nearest. An estimate outside the flow on
       run out1's placement with run pass13's instance power gave 2.25%
       and 2.41% (VDD, VSS) at that pitch and 1.79% and 2.07% at 10.2 um.
       The 10.2 um pitch was built in run pass14, whose global route then
       failed with 113 overflows, so the pitch stays 10.8 um and the
       estimate's margin under 3% is what remains.
     - The static drop in the sign-off of run pass15.
   * - B5
     - The text said the SRAM clock chains keep their length. The clock
       pins are at the top of the macros, so each chain runs across from
       its tap, and the taps moved: the runs change by up to 12 um, and
       two channels hang on other taps.
     - low
     - The text says so, and that the tree script sizes each chain against
       the measured arrival of its channel's registers when the tree is
       built (section 8.2).
     - ``clock_report.py`` with the SRAM clock pins among the sinks, run
       pass15.
   * - B6
     - The text gave each tap about 45 leaf drivers. The flip-flops are not
       spread evenly, and the east tap serves the east end alone.
     - low
     - The text gives the leaves and flip-flops of each tap from the trees
       of runs pass13 and out1 (east tap: 194 leaves, 3,707 flip-flops).
     - A statement of the text only.
   * - B7
     - The VDD factor 10 / 9 is 1.11, not 1.1.
     - low
     - The scaling is gone (B4).
     - As B4.

6. Spare and Grid Review
========================

The spare plan and the grid change of release 1.4 (Catboat-PMI
Specification, sections 8.3 and 8.4, and Catboat-PMI Integration Notes,
section 7.1) were reviewed before the layout by a reviewer who had only the
requirements and those sections. The reviewer worked the area, the tie
cells, the clock tree, scan, equivalence, LVS, the routing resources over the
macros, the metal-only change and the islands' reach. The area, the feed
points, the threshold flavours and the reach held. Sixteen findings are
listed in the following table. The release run named in the README covers
every run-based entry.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The metal-only change named no frozen layers, so a repair or fill
       step could add or move cells unnoticed.
     - high
     - The notes keep every cell with its place and master, forbid every
       command that changes a cell, and sign off with a ``[frozen]`` table
       of placement and base layers.
     - A statement of the notes; no metal change has been made.
   * - S2
     - The change had no timing step, and hold is judged at the fast
       corner and in the shift mode too.
     - medium
     - The notes extract the whole block and time both corners in both
       modes, and mend a miss with another spare.
     - A statement of the notes.
   * - S3
     - Clearing the tie net's dont_touch left it off, and the spare check
       fails on any used spare.
     - medium
     - The tie net is marked again, and ``spare_cells.py --used`` exempts
       the used spares.
     - ``spare_cells.py`` on the stages of the release run, and with
       ``--used`` on run sp1's spares database.
   * - S4
     - A used spare flip-flop is off the chains and has no reset.
     - medium
     - The specification says both: SI and SE can be rewired in metal, and
       a reset is a gate in front of D, as for every design flip-flop.
     - A statement of the specification.
   * - S5
     - A spare on ``rpt_clk`` needed its clock pin moved onto the report
       clock gate, unbalanced.
     - medium
     - Two flip-flops of the island nearest the report clock gate are on
       ``rpt_clk`` from the start, balanced by the tree.
     - The floorplan check and ``clock_report.py`` of the release run.
   * - S6
     - The deck's M8.W.5 and M9.W.5 shrink twice, so they flag only shapes
       over 4 um, and wide wires need vias of two or more cuts.
     - medium
     - The floorplan check holds every M8 and M9 shape at 2.0 um. The V7
       and V8 arrays have 7 by 26 and 14 by 17 cuts.
     - The floorplan check (seen failing on the 1.6 um grid), a DRC draw
       of the grid on run pass16's placement and the sign-off's DRC.
   * - S7
     - Wider M9 straps change the supply pins that the modem connects to.
     - medium
     - The centres stay (the feed points are unchanged), and the notes give
       the new width and the two-cut rule.
     - ``make feed-points`` against the new grid, the committed LEF.
   * - S8
     - The requirements want every cell to serve the function, and spares
       do not.
     - medium
     - That sentence governs the RTL. The spares are layout cells for
       changes after tape-out, added after synthesis and absent from the
       netlist that equivalence starts from.
     - A statement of this review.
   * - S9
     - The share was given after global placement only, and drive
       strengths were not all named.
     - low
     - The specification names every cell, and ``spare_cells.py`` gives
       the share on every stage's database.
     - ``spare_cells.py`` of the release run.
   * - S10
     - One tie per eight cells holds about 20 inputs, and there is no
       tie-high cell.
     - low
     - The specification says so. A constant 1 comes from a spare inverter
       on a tie net.
     - A statement of the specification.
   * - S11
     - The spare flip-flops' tied inputs might show as unconstrained.
     - low
     - None needed: the constraint check finds no unclocked or
       unconstrained pin with the spares in.
     - CI's checks on the spares database.
   * - S12
     - Identical unused spares could match ambiguously in LVS, and a used
       spare needs equivalence against the changed RTL.
     - low
     - The sign-off's LVS compares each pin's net with the database's. The
       change's own sign-off runs equivalence.
     - The sign-off's LVS and equivalence of the release run.
   * - S13
     - The grid generator dropped a second M8 pattern silently, and no
       check counted the mesh.
     - low
     - The floorplan check counts the straps on M7 to M9 and their width.
     - The floorplan check.
   * - S14
     - Channel islands sit among the channel registers of the bank loops.
     - low
     - Each goes where global placement left the least cell area within
       6 um of the channel's centre.
     - Setup at placement of run sp1 against run pass16 (the same
       -49.25 ps), and the first global route of runs sp1 and pass17
       without overflow.
   * - S15
     - The kit's LEF has no antenna data, so the antenna check of a metal
       change judges nothing.
     - low
     - The notes say so, and keep long new wires on the upper layers.
     - A statement of the notes.
   * - S16
     - Spare flip-flops are free after the tree, so a later step could
       resize them unnoticed.
     - low
     - None: they have no timing path, and ``spare_cells.py`` compares
       every spare's master at every stage.
     - ``spare_cells.py`` of the release run.

7. Report Sequence Review
=========================

The report sequence change of release 1.6 (Catboat-PMI Specification,
sections 8.4 and 10, and Catboat-PMI Interface, sections 3.1, 4.2 to 4.4 and
5) was read against the interface rule, the packer patch, the quantizer's
item registers, the reset pipe and the connection table of
``eco/report_sequence/eco.tcl`` on release 1.5's netlist. The cases worked
were a report reset at the header beat, a block reset during a report, the
wrap of the count, a last beat taken on F1, a report abandoned at the
ingest, a report waiting in the quantizer at a report reset, the gate-level
function over every register state, setup and hold of the new paths at SS
and FF in both modes, the wires of island 21 and scan chain 13. The gate
function was checked by an exhaustive evaluation of the changed cone. The
timing was measured on the routed trial database of the change, extracted
with the rules of ``flow/eco_extract.tcl``, against the same extraction of
run pass18's final database, which reproduces pass18's own figures. The
trial stopped after writing its database, so it has no netlist or chain
file, and the scan shift simulation, the reset simulation and the change's
sign-off were not run. The reports of the change's own run that were written
by then (``seq_SS_func_new_paths.txt``, ``seq_FF_func_new_paths.txt`` and
``seq_SS_shift_new_paths.txt``) give the same slack at every spare output.

The block's worst slack does not move. Setup at SS stays at 4.9 ps and hold
at FF goes from 5.0 to 5.1 ps in function mode. The figures of the new paths
are given in the following table, in ps, with release 1.5's figure for the
path that each one replaces or loads.

==================================  =========  ===========  ===========
Path                                Release    SS setup     FF hold
                                    1.5        (change)     (change)
==================================  =========  ===========  ===========
Count bit 3 next state              none       158.4        57.4
Count bit 0 next state              none       341.0        52.2
Header select, bits 44, 45, 47      748.6 SS   263.1        75.7
Bit 46 entry gates                  358.3 SS   301.4        28.0
Scan links inside island 21         none       869.8        23.1
Count bit 3 to ``item_valid`` SI    16.6 FF    855.8        30.5
``keep`` to the packer clock gates  466.6 SS   430.8        96.5
==================================  =========  ===========  ===========

Eighteen findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - ``eco/report_sequence/tb.patch`` is empty, and ``patch`` applies an
       empty file without error, so the change's copy gets the locked
       bench. That bench compares every beat whole with vectors that hold 0
       in bits [47:44], so the second report of every chain fails, and no run
       checks the sequence rule.
     - high
     - A bench patch that gives each expected header the reference count of
       the interface rule, checks 0 in the first report after every reset,
       sends a chain of at least 20 reports, and places a report reset at
       each beat of a report, the header included.
     - The change's function check with that patch, and the patched bench
       seen failing on the count not cleared by the flush, the count
       advanced on every beat and two count bits swapped.
   * - R2
     - Section 10.4 expects 200 ps of setup slack at SS on every new path.
       Count bit 3 has 158.4 ps. The late input is the first word flag, not
       ``keep``. It leaves ``item_word`` through ``place10732`` and the
       NOR2x1 ``_115447_``, which now drives 38.7 um (127 ps slew), and then
       passes ten gates. From ``keep`` the same eight gates leave about 256
       ps, as the plan says.
     - medium
     - None to the connections, because the slack is positive with the
       clock uncertainty included and the block's worst is unchanged.
       Section 10.4 gives 158 ps and names the first word flag as the late
       input.
     - ``seq_SS_func_new_paths.txt`` of the change's run (158.4 ps through
       ``spare_i21_xor2x2_0``), the same on the trial.
   * - R3
     - The header select was estimated from the data path (748.6 ps at SS),
       but its select is the first word flag, whose path had 534.0 ps. The
       new path has 263.1 ps, and the flag's four old loads lose 33 ps to
       the longer net.
     - low
     - None to the connections. Section 10.4 states the select path and its
       figure.
     - ``seq_SS_func_new_paths.txt`` (``spare_i21_invx1_0``, 263.1 ps).
   * - R4
     - Section 10.4 says the joined paths had at least 88 ps of hold at FF
       in release 1.5 and that the count loop has three gates at least. At
       FF release 1.5 had 39.7 ps through the first word flag, 40.6 ps
       through ``_096924_/A2`` and 52.5 ps through the clear. The count loop
       is two gates (QN, toggle, AOI21).
     - low
     - None to the connections. The change has 49.6 ps or more on the count
       registers' D, 23.1 ps or more on the scan links and 30.5 ps at
       ``item_valid``'s SI (16.6 ps before), so no spare buffer is needed.
       Section 10.4 takes these figures.
     - ``seq_FF_func_new_paths.txt`` and ``seq_FF_shift_new_paths.txt``.
   * - R5
     - Sections 10.3 and 10.4 give 17 to 24 um each way on M2 to M4 and 45 um
       a path. The routed nets that cross are 22.5 to 38.7 um, with their
       long runs on M5 and M6. The merged bit 46 runs 35.4 um to entry gates
       at x 448 to 449.4 um, outside the header box that the plan quotes.
     - low
     - None. Section 10.3 quotes the routed lengths. Every changed net is
       routed and no other net's wire changed (45 changed nets, 30 of them
       new, 0 other nets with a different wire).
     - ``touched_nets.py`` of the change's run, and the same comparison
       made on the trial's database.
   * - R6
     - The spare logic might differ from the patched RTL in a state that
       cannot be reached, which equivalence would still fail.
     - low
     - None needed. Every one of the 2^17 states of ``item_word``,
       ``item_first``, ``keep``, the flush, the core reset, SE, SI, item data
       44, 45 and 47, the byte inputs of a header gate, bit 46's byte value
       and the four count bits gives the same next state and header bits as
       the patch. The header gates read A2 only while ``item_word`` is high,
       and ``_096919_`` is high then, so a byte beat with ``item_first`` set
       is masked.
     - The exhaustive evaluation with the kit's cell functions, and the
       change's equivalence check, which pairs ``spare_i21_sdfhx1_0`` to
       ``_3`` with ``sequence_count[0]`` to ``[3]`` (not run).
   * - R7
     - A report reset with F0 at a header beat, either kept by the packer
       and not taken, or taken with the report unfinished at F1, might leave
       the next report with a number other than 0.
     - low
     - None needed. The flush clears the count on the same edges at which
       ``keep`` is low, the rest of the cut report is discarded, and the next
       kept header takes 0. Interface sections 3.1 and 4.4 say the same.
     - ``test=reset_report`` with F0 at beat 0, with the bench patch.
   * - R8
     - A block reset during a report might leave the count running.
     - low
     - None needed. The clear reads ``rst_core_n[17]``, the packer's copy,
       and acts on E3, as section 4.3 says, so the first report after R+5
       carries 0.
     - ``test=reset_core`` with the bench patch.
   * - R9
     - The 16th and 17th reports after a reset might not wrap.
     - low
     - None needed. Reports 16, 17 and 18 carry 15, 0 and 1, by the carry
       chain and in the exhaustive evaluation.
     - A chain of at least 20 reports in ``test=workload`` or
       ``test=sizes`` with the bench patch.
   * - R10
     - A report whose last beat is taken on F1 might lose its number, or
       the next report's header might be kept before the flush.
     - low
     - None needed. Its header was numbered when kept. The next header
       reaches the packer at least three ``clk`` cycles after the last beat
       is taken, because the quantizer waits for ``pack_idle``, so it
       arrives after the flush has started and takes 0.
     - ``test=reset_report`` with F0 one ``rpt_clk`` cycle before a last
       beat transfer, with the bench patch.
   * - R11
     - A report abandoned at the ingest might take a number.
     - low
     - None needed. An abandoned collection keeps its set and is never
       queued, so the quantizer sends no header for it.
     - ``test=malformed`` and ``test=backpressure`` with the bench patch.
   * - R12
     - A report waiting in the quantizer when a report reset of three or
       more ``rpt_clk`` cycles starts is offered inside the flush and is
       dropped whole.
     - low
     - None for the change. The report counts as cut by section 4.4, since
       its first beat entered before G+1, and the next report carries 0. No
       run holds the reset that long in that window.
     - The step of Catboat-PMI Verification, section 6, for the
       ``in_report_next`` mutant, held once for three cycles.
   * - R13
     - Scan chain 13 grows from 1,057 to 1,061 flip-flops, and its
       inversion might not be what the shift simulation expects.
     - low
     - None needed. Each new link is QN to SI with no gate, so position k
       is inverted where k is even, and 1,060 is even as 1,056 was, so
       ``scan_out[13]`` keeps its polarity. SE is the discard flag's net.
       The longest chain becomes 1,061, three shift cycles more.
     - ``seq-scan-shift`` on the changed netlist and chain file (not run).
   * - R14
     - In shift mode with ``constraints/shift.sdc`` the worst hold is
       -113.6 ps at FF and -138.0 ps at SS, on ``rpt_clk`` to ``clk``
       paths, which ``timing.tcl`` writes into the change's slack reports.
     - low
     - None for the change. Release 1.5 gives the same figures with the
       same constraints, and no new path is among them.
     - ``margins.py``, which compares the change with release 1.5.
   * - R15
     - Section 10.3 says the new register paths see no skew because the
       count registers hang on ``clk_leaf_290``. The select and count paths
       start at ``item_word``, ``item_first`` and ``item_data`` on the
       quantizer's clock gate copies and end partly at the packer's.
     - low
     - None to the connections. Section 10.3 says that the count registers
       share the leaf of ``u_packer.discard`` and ``item_valid``, and the
       figures of R2 to R4 include the skew.
     - ``seq_*_new_max.txt`` and ``seq_*_new_min.txt``.
   * - R16
     - ``spare_i21_tie0`` is left driving a net without loads, since all its
       inputs went to the change.
     - low
     - None. It is like the open outputs of the other spares, and
       ``spare_cells.py`` accepts a tie whose net holds only spares.
     - ``spare_cells.py --used`` on the change's database.
   * - R17
     - Island 21 keeps no inverter, buffer, NAND2 or NOR2 after the change.
       Its eight free spares are ``ao22x1_0``, ``oai21x1_1`` to ``_3``,
       ``oai22x1_0`` to ``_2`` and ``xor2x2_1``, so a later mend there needs
       an OAI22 with its inputs joined as an inverter.
     - low
     - None. No new path needs a mend (R2 to R4), and islands 22 and 19 stay
       whole, as section 10.4 says.
     - ``spare_cells.py`` of the change's run.
   * - R18
     - ``timing.tcl`` lists the worst paths through each used spare's
       output, so the scan link from ``u_packer.discard`` to
       ``spare_i21_sdfhx1_0/SI``, which passes no spare output, is in none
       of its tables. It is the link that had the least hold in release 1.5.
     - low
     - The script also reports the worst paths to the D and SI pins of the
       four count registers. The link has 24.0 ps of hold at FF and 58.0 ps
       at SS on the trial.
     - ``seq_FF_shift_new_paths.txt`` with the added rows.

8. Power Plan Review
====================

The power plan of release 1.7 (Catboat-PMI Specification, sections 6, 7 and
11, and Catboat-PMI Interface, section 4) was read against the SRAM wrappers,
``clock_gate``, the enable registers of ``coef_bank``, ``estimate_buffer``
and ``energy_buffer``, the ``scale_select`` copy in ``pursuit`` and the edit
of ``flow/cts.tcl``, which changed during the review. The first edit hung
each gate behind its channel's mouth buffer. The second, committed as
a734ab0, puts the two gates of a channel in the mouth buffer's place.
Both were run on the placed database of the development build, and the
second one was also run again in a separate folder, which gave identical
reports. The cases worked were the enable's setup and hold at
the gate, the shift mode, power-up and both resets, the first access after a
gate opens, back-to-back and idle cycles, hold on the SRAM inputs, the SRAM
lead on the channel registers, skew, insertion and clock pin slew at SS, TT
and FF, the power arithmetic of section 11 and the sign-off checks that the
gates reach.

Timing was measured on the development build's CTS database with
``constraints/func.sdc``, propagated clocks and the placement estimate of
parasitics, one corner per session, and release 1.5's CTS database was
measured the same way. A coefficient bank with its wrapper was simulated in
four states with the bench's gate model and with the kit's ICGx4 model. The
project's reset simulation was run on the working tree, together with a copy
of its bench that probes all 18 gate latches. The power figures were
computed from release 1.6's sign-off power run and its workload activity.
The development build's global route reports, written near the end of
the review, were read for the chain nets' lengths and the slack. Routed
parasitics, the gate-level benches, the mutants and the sign-off itself
were not run, because no routed or final database of release 1.7 existed
yet.

The measured figures are given in the following table, in ps, from late
arrivals, as the worst of the 18 gates or SRAMs unless a range is given.

=====================================  ===============  ===============  ===============
Figure                                 SS               TT               FF
=====================================  ===============  ===============  ===============
Gate delay, CLK to SRAM pin            51.4 to 54.4     .                28.9 to 30.9
Gate CLK ahead of enable register      56.9 to 72.9     .                35.3 to 46.0
Enable setup at the gate               712.3            .                836.7
Enable hold at the gate                131.0            .                71.6
SRAM input hold after CTS repair       66.5             .                10.0
SRAM lead on channel registers         3.3 to 20.7      .                .
Skew of ``clk``, SRAM pins included    44.9             39.3             36.4
Latest ``clk`` sink                    333.6            261.4            223.3
SRAM clock pin slew                    59.6             42.5             33.3
=====================================  ===============  ===============  ===============

Fourteen findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The ``scale_select`` copy does not split the load. Synthesis merged
       the original register into the kept copy, not the copy into the
       original. The development build's ``synth.v`` has no
       ``u_pursuit.late[8]``, and ``u_pursuit.scale_select`` drives every
       load of both selects (102 pins, where ``late[8]`` drove 101 in
       release 1.5). After the CTS repair its worst path into ``wide_q``
       has 12.9 ps at SS, where release 1.5's ``late[8]`` had 25.9 ps at
       the same stage. Release 1.6 signed off at 4.9 ps on this path.
     - medium
     - Fixed. Yosys 0.69 keeps two identical registers only when both
       processes are kept, and a keep on the signals alone does not stop
       the merge, so ``late`` is kept as well. In ``synth.v`` of the fixed
       RTL ``u_pursuit.late[8]`` drives 21 pins and ``scale_select`` 64.
     - ``synth.v`` (both registers and their fanout), ``cts_setup.txt`` and
       the route and ECO setup reports, sign-off ``slack/setup/func/SS``.
       The equivalence checks cannot see this, because the copies are
       equivalent.
   * - P2
     - The SRAM pins are not always 10 to 22 ps ahead of their channel
       registers, as sections 8.2 and 11.4 and the chain comment in
       ``flow/cts.tcl`` state. The stop rule (a buffer while the target is
       12 ps or more away, target 10 ps ahead) ends a chain 2 ps behind to
       22 ps ahead, and it cannot correct a chain that starts late. With the
       first edit, four of nine channels were 1.9 to 7.0 ps behind their
       registers. With commit a734ab0 they are 3.3 to 20.7 ps ahead
       (the channels at 309.4 and 356.9 um at 5.5 and 3.3 ps). Release 1.5
       was at 2.0 to 21.1 ps.
     - low
     - Section 11.4 and the chain comment give the lead as the rule gives
       it, 10 ps within half a pad buffer (2 ps behind to 22 ps ahead). A lead that must stay 10 ps or more needs a target of 22 ps.
       Hold on the SRAM inputs is repaired either way, with 3,030 hold
       buffers against release 1.5's 3,013.
     - ``reports/cts_branches.txt`` (SRAM channel rows),
       ``reports/cts_hold_fast.txt``.
   * - P3
     - Sections 6 and 11.4 describe the first edit. Commit a734ab0 drops
       the mouth buffer of every channel whose two SRAMs are both gated,
       places the gates at the mouth's position and lets the head drive
       them. The CTS database has 9 heads, 5 delay buffers and 18 gates,
       where release 1.5 has 9 heads, 9 mouths and 13 delay buffers. The
       chain comment still gives the 25 fF pins as the reason for the mouth.
     - low
     - Sections 6, 11.3 and 11.4 were rewritten for the gates in the
       mouth's place, with the 0.36 mW of the removed buffers.
     - ``logs/cts.log`` ("18 of them gated"), the chain cells of
       ``cts.odb``, ``reports/groute_tree_length.txt`` (each head net with
       its two gates at 0.98 to 1.03 of its span, against 1.25).
   * - P4
     - Enable setup at the gate at SS. The gate's clock is 56.9 to 72.9 ps
       ahead of the enable register's clock, not 20 to 60 ps as section
       11.4 states, because the gate delay is 51.4 to 54.4 ps at SS. The
       worst setup slack is 712.3 ps, so the enable path has most of a cycle
       as planned.
     - low
     - None needed. Section 11.4 gives the measured figures.
     - Sign-off ``slack/setup/func/SS``, where the gate's ENA is an
       ordinary setup endpoint.
   * - P5
     - Hold on the enable at FF and on the SRAM inputs with the new chain
       timing. The enable has 71.6 ps at the gate at FF, because the
       launch is 35.3 to 46.0 ps later than the gate's clock. Before repair
       the SRAM inputs read -24.4 ps at FF (release 1.5: -25.2 ps), and
       after it at least 10.0 ps.
     - low
     - None needed.
     - ``reports/cts_hold_fast.txt`` and the later stages' fast hold
       reports, sign-off ``slack/hold/func/FF``.
   * - P6
     - Skew, insertion and slew with the SRAM pins behind the gates. The
       skew of ``clk`` is 44.9 ps at SS (release 1.5 at CTS: 40.9 ps), and an
       SRAM pin is the earliest sink at every corner. The latest sink is a
       register at 333.6 ps, which leaves 16.4 ps against 350 ps at this
       stage. The gate driving the 25 fF pin gives 42.5 ps of slew at TT
       against the limit of 60 ps.
     - low
     - None needed. Routed figures were not yet available.
     - ``scripts/clock_report.py`` on the final database, every mode and
       corner (skew, insertion, pin slew at TT, SRAM pins included).
   * - P7
     - Shift mode. In the wrapper simulation, 40 shift cycles with random
       commands gave 40 macro edges with ``ce_in`` low and left all 256
       words unchanged, and ``synth.v`` drives ``ce_in`` from
       NOR2(enable QN, ``scan_en``). No check of the netlist covers this,
       because the sign-off compares the netlist only with ``scan_en`` at 0
       and the scan shift simulation checks only the chains. The gap was
       there before the gates.
     - low
     - Not made. ``tb/scan_shift_tb.sv`` belongs to the locked testbench,
       so the count cannot be added in this release, and the point is
       listed as open.
     - None.
   * - P8
     - A gate at the end of each reset. From an all-X start every gate latch
       is unknown until E3 clears the enables. All 18 latches hold 0 from
       E4, and the macros see no clock edge in the 400 idle cycles that
       follow. Before E3 the macro sees unknown edges with ``ce_in``
       unknown and writes nothing. The report reset does not reach the
       enables, so accesses go on through it as before.
     - low
     - None needed.
     - ``scripts/reset_sim.py`` (outputs only), with the latch probes of
       this review's copy of its bench, and the ``test=reset_*`` and
       ``test=power_up`` runs.
   * - P9
     - First access, back-to-back accesses and idle cycles. A write right
       after the reset, eight writes and eight reads back to back, and 20
       idle cycles gave one macro edge per access, no edge without
       ``ce_in`` and the right read data. Between accesses the macro now
       holds its read data where the kit's model made it undefined, so a
       consumer that read out of turn would no longer see X. None does.
       ``seq_op`` takes ``eb_operand`` only with ``issue_valid``, and the
       banks capture only on ``read_done``.
     - low
     - None needed. The comment on the estimate buffer's capture and
       section 11.3 should name these qualifiers as the reason.
     - Every ``test=`` run of the bench, which compares the reports with
       the model.
   * - P10
     - The power arithmetic of section 11. The 18 clock pins draw 47.56 mW,
       43.61 mW of it on cycles without ``ce_in`` (duties 6.29% to 10.05%),
       so 119.27 mW falls to 75.66 mW. The 17 chain buffers that are removed
       save about 0.36 mW, and the 18 gates cost about 0.04 mW, which gives
       about 75.3 mW. A gate draws 0.6 fJ a cycle closed and 2.2 fJ open,
       going by the existing ICGx4 SLVT copies.
     - low
     - Section 11.3 gives about 75.3 mW, with the buffers.
     - Sign-off ``power/total`` on ``test=workload``. Gated clock pins are
       annotated from the workload simulation, as the existing gates'
       outputs were in release 1.6 (100% of pins).
   * - P11
     - The saving is the macro model's. The kit's Liberty charges 1.345 pJ
       on every clock transition whatever ``ce_in`` is. A compiled SRAM
       whose clock energy follows its enable would save little of the
       43.6 mW, and the block would then stay near 119 mW against the
       107.3 mW goal.
     - medium
     - The caveat stays in section 11.3, which states that the goal is met
       on the kit's model. A real macro would need the measures of section
       11.2, and section 11.2 finds that together they fall short.
     - None in the flow. Sign-off ``power`` notes that the macro power is
       an estimate.
   * - P12
     - Mutants at the new gates. A gate whose ENA or SE is stuck at 1
       clocks its macro on every cycle and changes no output, so no bench
       can catch it. The sign-off follows such a difference with clock
       gates taken as enables and a kit RAM taken as idle without
       ``ce_in``. It should therefore set such a mutant aside and draw
       again. If it is counted, it is a survivor like release 1.6's
       survivor 9 (SE stuck at 1 at a lane gate), and 85% of 30 leaves
       room for four.
     - low
     - None needed. A survivor of this class is given its reason in the
       run record.
     - Sign-off ``mutants``.
   * - P13
     - Gate-level simulation with the kit's models. The sign-off models
       each ICGx4 from its Liberty function, as it did for the 485 gates of
       release 1.6. The macro model's X after an edge without
       ``ce_in`` now occurs only before E3 and in shift. The wrapper
       simulation gave the same results with the kit's ICGx4 model as with
       ``tb/models/ICGx1_ASAP7_75t_R.sv``, and the RTL bench passes at 4 and
       5 lanes and on nine power-up seeds.
     - low
     - None needed. The gate-level runs were not made.
     - Sign-off ``gatesim``, synthesised and final netlists.
   * - P14
     - Shift-mode timing of the SRAM pins. With ``constraints/shift.sdc`` and
       the kit's sequential Liberty as read, no rising edge passes a gate
       whose SE is held at 1. All 18 SRAM clock pins then have no arrival,
       and their input checks drop out, while the gates' own CLK pins stay
       clocked. ``scripts/clock_report.py`` and the sign-off read Liberty
       copies without the falling arc's condition. With those copies the
       SRAM pins keep their func arrivals in shift, and SRAM input hold is
       66.5 ps at SS and 10.0 ps at FF. Any other session that times the
       shift mode would lose them.
     - low
     - A project session that times the shift mode reads the same patched
       copies as ``scripts/clock_report.py``, and its report counts the
       SRAM pins that it clocks (18).
     - ``scripts/clock_report.py`` (``shift`` rows, 18 SRAM sinks),
       sign-off ``constrained/clock/shift``.
