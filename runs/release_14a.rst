..
   ===========================================================================
   release_14a.rst: record of the backlog start rule and release 1.4's run
   ===========================================================================

==============================================================================
repeater_pcs: Runs tb-07 to tb-11, pause-01, gap-01 and release-1.4a
==============================================================================

1. Why
======

During the catch-up after a replay a transmit unit still closed an open
packet with an error block when the packet started at received block 47
or 48: the correction unit makes no block for several cycles between
block 49 and the next block 0, and the start rule of release 1.3 kept one
block behind the start block. The runs below reproduce that in the
transmit unit bench, check the new start rule (*repeater_pcs: Interface
and Rules*, section 7.3, rule 3; *repeater_pcs: Specification*, section
12.1), measure the pause under the top bench, and lay the block out again
from synthesis.

All runs below ran on 25 December on one machine of 15 cores and 47 GB.

2. The bench's correction-unit source
=====================================

The transmit unit bench's pause test (commit 0fa3275) feeds the crossing
from a source that stands for the correction unit paying back a backlog:
a block every 3.25 cycles (13 quarter cycles), block 0 of a codeword
``+pause`` cycles after block 49, and at most ``+depth`` (4) made blocks
that the crossing has not taken, which it then offers one a cycle. Each
packet's start block is placed at received block 46 to 49 (``+start_at``,
or at random), and a replay is asked for every 4 to 9 codewords.

With the source of the older catchup test (a block every 4 or 5 cycles,
no pause) neither the RTL of c4d64d6 nor the new rule failed. With the
new source and a pause of 9 cycles the RTL of c4d64d6 passed too; it
failed from a pause of 10 cycles on, always with packets starting at
block 48 (run tb-08). The pause under the top bench is run pause-01.

3. Runs
=======

tb-08, before and after
-----------------------

The pause test at FORWARD_DELAY 459, 476 and 489, pauses of 10 and 11
cycles, the five start positions and two seeds, 200 codewords a run: the
RTL of c4d64d6 failed 16 of 60 runs (packets at block 48 at each delay,
random starts at 459 and 489), with 1 to 9 error blocks each. The first
form of the rule (commit 0fa3275, two blocks behind a start block more
than 503 cycles past its stamp) passed these 60, but at the default seed
it failed at FORWARD_DELAY 459 with a pause of 11 cycles and a start at
block 48 (run tb-07a, the first run of the unit suite, on that commit), and with seed 3 at a
pause of 10: in the tail of a backlog a start block there is younger than
504 cycles. That form was replaced by the one of commit 1d6fd34 before
the layout (below). Report: runs/reports/release_14a/tb_08_pause_before_after.txt,
which also lists the RTL of c4d64d6 at pauses of 9 (all pass) and 12
(5 of 15 fail) with the default seed.

tb-09, the rule's limit
-----------------------

The rule of commit 1d6fd34 (a start block whose position in its received
codeword is greater than the block position waits for two blocks behind
it) on a working copy whose only other difference, an unused age flag,
was removed in that commit: 120 runs at pauses of 9 to 12 cycles, three
delays, five start positions and seeds 0 and 3 all pass; at 16 cycles 10
of 30 fail, those with packets at block 47 or at random. The hold runs
(6 phases), the boundary runs (FORWARD_DELAY 459, 460, 462, 476 and 489,
4 phases each) and rules, start_alone and catchup pass, and every lag
equals that of release 1.3's runs tb-03 and tb-04. Report:
runs/reports/release_14a/tb_09_pause_limit.txt.

tb-07, the unit suite
---------------------

``make run`` in tests/unit/transmit of a clean clone of 1d6fd34, with the
pause runs in underrun_cases (FORWARD_DELAY 459, 476, 489, pauses 9 and
11, starts 46 to 49 and random): exit 0, 93 bench runs print BENCH PASS,
in 4 min 4 s. Report: runs/reports/release_14a/tb_07_unit_suite.txt.

tb-10, hand mutants of the new lines
------------------------------------

Each mutant of the rule (transmit_block_select.sv) or of head_backed
(transmit_block_queue.sv) was built and run through rules, start_alone,
catchup, the six hold phases, twelve boundary runs and the thirty pause
runs of tb-07 (tests/unit/transmit at 1d6fd34; script in the report).

========================================  =================================================
Mutant                                    Runs that fail (of 51)
========================================  =================================================
j >= position in place of j > position    hold at phase 190 (lag 54 cycles against 42)
two blocks behind at every position       hold at phase 190
head_backed without staged-and-offer      start_alone
head_backed without the crossing's offer  boundary at 459 (four phases), start_alone
one block of three in place of two        14 pause runs at all three delays, start_alone
the two arms swapped                      hold at 190, five pause runs at pause 11
========================================  =================================================

Every mutant is caught. The first two only by the hold run at phase 190,
whose lag limit of 42 cycles they break, and the third only by
start_alone. Report: runs/reports/release_14a/tb_10_mutants.txt.

tb-11, the rule checked at every decision
-----------------------------------------

A check in the transmit unit bench, written from rule 3's text alone,
judges every decision with a start block at the head in the catchup and
pause tests: from the blocks that entered the crossing behind the start
block it works out how many have reached the unit and whether the start
block is due, and requires the start block to be sent or an idle block
inserted accordingly. Its first form counted a block offered by the
crossing for the one-block wait as well, as the sentence of rule 3 then
said, and failed 20 to 24 decisions of every catchup run: the RTL counts
the offer only in the two-block wait, as release 1.3's start_alone test
expects. The sentence of rule 3 now says so, and the check follows it.
With that, catchup at FORWARD_DELAY 459, 460, 462, 476 and 489, the 30
pause runs, start_alone and rules pass (catchup at 476: 1,215 decisions
needing one block, 1,194 needing two, 44 at position 49). On a copy of
the RTL with the rule before 1d6fd34 the check fails in the pause run at
459 with a pause of 9 cycles, where the underrun check alone passes
(``FAIL idle block inserted at position 16 ahead of the start block of
received block 48, 1 of 2 blocks behind it arrived``). Report:
runs/reports/release_14a/tb_11_rule_check.txt.

pause-01, the pause under the top bench
---------------------------------------

tests/supply_pause/run.sh replay, in a clean clone of 1d6fd34: over the
top bench's replay run, 56 gaps between block 49 and the next block 0 at
the west crossing input in a backlog, 4 to 8 cycles; 79 and 74 gaps in
all, 14 to 22 cycles outside a backlog (east and west). The bench run
passes. The probe's failure path was seen on an earlier draft whose
figure table stayed empty (it printed ``supply_pause: FAIL, no backlog
pause``). Report: runs/reports/release_14a/pause_01.txt.

gap-01, a faster supply
-----------------------

The pause test with ``+spacing_low=N`` (a block every N to 5 cycles at
random in place of the correction unit's source), FORWARD_DELAY 476,
pause 9, 400 codewords, three seeds: with blocks every 1 to 5 or 2 to 5
cycles the transmit line ran dry (a tx_clk cycle without a word, 2 or 3
times a run) in 5 of 6 runs, without an underrun; with 3 to 5 cycles all
three pass. The same supply gave line gaps on the RTL of c4d64d6 in the
first trials of the pause test, before its source took its final form, so
the new rule does not cause them. In the gap traced there, idle deletions
and waits for blocks in the arrival stage kept the position decisions
late for several positions in a row, the steps stalled on an empty
message buffer, and the FIFO ran dry. Whether the correction unit's real
supply can do the same was not found: the correction-unit source does not
(tb-07), and the top bench shows no gap. It is listed as open in the
README. Report: runs/reports/release_14a/gap_01.txt.

A stopped run
-------------

Run rel-1.4-0: ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on a clean clone of
0fa3275 was started at 05:05 and stopped in global placement at about
05:15, when tb-07's first run showed the age form's miss; no figure of it
was kept.

4. Release-1.4a
===============

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of
commit 1d6fd34 with an empty HOME and no build folder, started at 05:16,
gave its sign-off verdict at 07:59 (2 h 43 min) and ended with the own
checks at about 08:13. Detailed route took 60 min 31 s with a peak of
44.6 GB.

=========================  ==========  =======================================
Stage                      Time        Figure
=========================  ==========  =======================================
Synthesis                  5 min       117,260 cells, 26,858 um2
Global placement           7 min       \-
Clock tree                 9 min       setup +18.0 ps, hold +14.8 ps
Global route               9 min       setup +10.9 ps, hold +15.0 ps (FF)
Detailed route             61 min      44.6 GB peak, 0 violations
Final report               6 min       setup +4.9 ps, hold +5.9 ps (FF)
ECO stage                  about 20    setup +6.48 ps, hold +5.93 ps
Sign-off run               about 38    SIGNOFF FAIL, 26 passed
=========================  ==========  =======================================

The sign-off run (runs/reports/release_14a/signoff_summary.txt) failed
only on rebuilt, whose five items compared the committed views, still
release 1.3's, with this layout's, and left rtl open under its tool row
(2,542 of 18,347 registers and the outputs status_uncorrect_a and _b, as
in release 1.3). equiv proved the layout equal to the synthesis of
1d6fd34. Power 77.45 mW against the goal of 90, IR drop 0.44% (VSS) and
0.36% (VDD), setup +6.48 ps and hold +5.93 ps, bench 19 of 19, coverage
99.0% and 98.5%, gatesim 24 of 24, drc, lvs and routing clean. The ECO
stage needed no buffer: VT swaps alone took setup from +4.93 to +6.48 ps
(eco_table.txt). The ECO database's SHA-1 is 77c33532.

The mutant check caught 26 of 30 and 20 of 20. One of its four survivors
is the new rule with its condition held at 0, that is the rule of release
1.3, which the top bench cannot tell apart because it has no backlog. The
transmit unit bench's pause test with the decision check fails on that
rule (run tb-11), so the sign-off configuration took it as an extra bench
(section 5).

The own checks (runs/reports/release_14a/own_checks.txt) passed but for
the rtl stand-in, which fails as the check does (2,555 registers):
all clock targets met (core_clk insertion 321.5 ps and skew 59.3 ps at
SS, gate output spread 7.3 ps SS and 11.8 ps FF, 16,090 of 17,665
core_clk flops behind gates), no shape on the 1,677 reserved M7 tracks,
utilization 57.7%, SLVT 0.7%, scan shift through all 16 chains, shift
exceptions, 1,120 spare cells, xcheck, and the lockstep stand-in (5,838,542
samples in 12 runs, no mismatch). The views, the layout picture and
runs/signoff.csv were committed from this run.

5. Release-1.4b and ci-11
=========================

Commit 4ea20b3 holds the views, picture and runs/signoff.csv of
release-1.4a and the pause test as an extra bench. In release-1.4a's
clone, updated to that commit with nothing rebuilt, ``signoff run
signoff/repeater_pcs.toml -j 12 --record --out build/signoff/full14b``
judged the same ECO database (SHA-1 77c33532) from 08:26: SIGNOFF OPEN
with 27 checks passed and rtl open under its tool row (2,542 of 18,347
registers). rebuilt passed 5 of 5, so the committed views are this
layout's, and every figure equals release-1.4a's (runs/signoff.csv was
written again unchanged). Report:
runs/reports/release_14a/release_14b_signoff_summary.txt.

The extra bench did not change the mutant check: 26 of 30 and 20 of 20
again, with the same four survivors. The check compiles an extra bench
against the RTL files and a mutated copy of the flattened top
(mutants.csv and the bench's build command), and the mutants live only in
that top, which the transmit unit bench does not instantiate. The pause
run passed under the mutant of the rule (mutant 10) because the mutant
never reached it, and the gate_coming extra bench caught none either. So
the survivor stays, listed in the README, and the unit bench's own runs
are what catch it (tb-11 on the same change of the rule). The extra
bench still runs in the mutant check and costs about 1 s a mutant.

Run ci-11, ``.ci/run`` on a clean clone of d3723fc with an empty HOME at
``CI_JOBS=4`` beside release-1.4b, passed 9 of 9 in 32 min 53 s; the
mutant part alone took 20.6 min on three threads
(runs/reports/release_14a/ci_11.txt). Its time is not comparable with
ci-10's 14 min 58 s at 15 jobs on an idle machine, and CI was not run
again on an idle machine.
