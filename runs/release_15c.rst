..
   ===========================================================================
   release_15c.rst: record of release-1.5c, release-1.5d and ci-13
   ===========================================================================

============================================================================
repeater_pcs: Runs release-1.5c, release-1.5d and ci-13
============================================================================

1. Why
======

tb/pending held one row, for signoff's rtl check, whose reason described
release 1.1's failure (scan flops with leaf clock gates). Nothing failed
under it in release-1.5b, and signoff noted that the row should go.
Commit d011ba4 empties tb/pending (``signoff lock`` passes) and states
in *repeater_pcs: Specification*, sections 10.2 and 12.3, the fast-side
clock margin that holds over the whole range of FORWARD_DELAY. Neither
change touches the RTL, the constraints, the flow or the views. The runs
below judge release-1.5a's ECO database again with the empty list, once
against the ordinary bars and once against the release bars.

All runs below ran on 25 December on one machine of 15 cores and 47 GB,
side by side, with build/flow and build/views linked to release-1.5a's.

2. Release-1.5c
===============

``signoff run signoff/repeater_pcs.toml -j 8 --out build/signoff/full15c``
in the project's checkout at commit d011ba4, started at 16:07 and ended
at 16:52: SIGNOFF PASS, 30 passed, with frozen, antenna, levels and
faults not applicable. lock passed 3 of 3 with the empty tb/pending, and
no check names a pending row. rtl passed 7 of 7 in 2,741 s, with 67 of
56,029 compare points on its random runs, as in release-1.5b. Every
figure equals release-1.5b's: setup slack +11.04 ps, hold slack +5.96 ps,
77.452 mW, latency 543.3 ns, throughput 100%. record passed 17 of 17.
Report: runs/reports/release_15c/signoff_summary_15c.txt.

3. Release-1.5d
===============

``signoff run signoff/repeater_pcs.toml --release -j 6 --out
build/signoff/rel15c`` beside release-1.5c, on the same checkout and
database: SIGNOFF FAIL, 29 passed, failed mutants. Its item "all" gives
83.333% against a bar of 85%: the top bench alone catches 25 of 30
mutants (one more proved equivalent). The survivors are 3, 9 and 11
(release 1.0's, section 6 of *repeater_pcs: Design Review*), 4 (the
memory gate enable of transmit B's first retransmit memory, which the
extra bench replay_banks_tb catches) and 10 (the start rule's two-block
condition, which the extra bench catchup_top_tb catches). Every other
check passed at the release bars, coverage included. Report:
runs/reports/release_15c/signoff_summary_15d.txt.

The top bench takes only ``+test=NAME`` and reads its cases from the
locked vector files, so no run can be added to it that reaches these
mutants, and the design is not changed to remove them.

4. CI
=====

Run ci-13: ``.ci/run`` with an empty HOME and ``CI_JOBS=4`` on a clean
clone of d011ba4, started beside the last part of release-1.5c's and
release-1.5d's rtl checks: 9 of 9 parts passed in 29 min 37 s. The
mutant check took 1,130 s in CI's check lane of three threads. Report:
runs/reports/release_15c/ci_13.txt.

5. Not run or open
==================

* The runs of core_clk off its period with packets that start at
  received blocks 40 to 49, which show the fast-side margin near the
  lower end of FORWARD_DELAY, are not in this repository. The
  specification's margin of at least 5,000 ppm is derived from row 2 of
  its latency table; no committed bench measures it.
* ``signoff run --release`` fails on mutants, as above.
