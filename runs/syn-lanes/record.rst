.. ==========================================================================
.. record.rst   Run syn-lanes, sizing at three, four and five lanes
.. ==========================================================================

============================================
Run syn-lanes: Sizing at Three to Five Lanes
============================================

The lane schedule was rewritten so that every phase spreads over ``LANES``
lanes for any count from 3 to 5 (Catboat-PMI Specification, section 9).
This run sized the new RTL at each count, chose the count and checked the
front end before the outline was derived again. It was taken from the
integration branch that became commit 860b9b5, at the same synthesis
script for every count.

1. Size
=======

``make synth SYNTH_LANES=N`` gives the following counts. Areas are the
standard cells without the macros.

=====  ==========  ==========  ===========
Lanes  Cells       Area um2    Flip-flops
=====  ==========  ==========  ===========
3      83,235      11,995      17,658
4      97,448      13,976      19,937
5      112,322     16,002      22,055
=====  ==========  ==========  ===========

The earlier four-lane RTL gave 74,904 cells and 10,817 um2 in the same count
(run pass8's synthesis). The general schedule adds about 22,500 cells at
four lanes, mostly registers: per-lane operand streams and residual stages
and per-bank write data in the pursuit, slot registers and the tap powers
in the combiner, and one power tree per lane in the rotation search. Three
lanes is nearest the planned 50,000 cells and was chosen. The count by unit,
from a synthesis that keeps the units apart, is in ``units_3.txt``.

2. Throughput
=============

``scripts/bench_lanes.sh`` ran all ten bench runs at each count, with
assertions on, and every run passed. The workload's ``report_cycles`` is
given in the following table.

=====  ==============  =======
Lanes  report_cycles   Limit
=====  ==============  =======
3      44,315          50,666
4      31,067          38,000
5      30,063          38,000
=====  ==============  =======

3. Front End at Three Lanes
===========================

The sign-off's design, bench, coverage and mutants checks passed
(``front_summary.txt``). The bench's ten runs take 38 s of the 40 s that
the design file allows. Four mutants survived the default draw, each
answered in the test plan (Catboat-PMI Verification, section 6).

4. Placement of the New Sequencer
=================================

Before the pursuit and the combiner were converted, the new sequencer and
rotation search were placed at four lanes with the old outline (ideal
clock, SS). The worst path, -80.9 ps, ran from the quantizer's state to its
far configuration copy (16 endpoints), a path that the new units do not
touch. No path of the sequencer or rotation search failed. The three-lane
design was not placed before the full run that counts.
