..
   ===========================================================================
   ci_01.rst: quick placement for continuous integration
   ===========================================================================

=========================================================
Runs ci-01 and ci-02: a quick placement for the CI checks
=========================================================

1. What was run
===============

Run ci-01 was ``.ci/run`` with ``CI_JOBS=3`` and an empty HOME on commit
980913d, in a fresh build folder of the worktree, from 02:17 to 02:58 UTC.
The RTL, constraints and flow inputs are those of d131392. The flow lane
ran at 1 thread and the check lane at 2. Another flow run shared the
machine throughout (load average 8 to 14, available memory down to 12 GB),
so every time below is inflated by an unknown amount. All eight parts
passed in 41 min 7 s.

Run ci-02 repeated the changed parts on commit 8831420 in the same build
folder (``make ci-check-flow CI_JOBS=3``, then ``make early`` at 3 threads
on its database). Synthesis and floorplan were taken from ci-01 by their
stage keys, so only the quick placement ran again.

Trials beside the two runs used at most 3 threads: the quick placement
script on its own at 1 to 3 threads and with other placer settings,
``signoff run --early`` on three quick databases, check-flow on a quick
database with one gate enable tied high, ``make global-place`` in ci-01's
build folder after the CI run, and a synthesis with ``yosys -d`` for a pass
profile. The machine was loaded as in ci-01.

2. Cause
========

In the clean clone of d131392 at ``CI_JOBS=15`` (35 min 53 s), global-place
took 1,915 s, of which the flow's global placement (3_3_place_gp) took
821 s. Its global_placement command alone took 696 s: two timing-driven
passes, each with design repair (5,323 buffers in the first), and one
routability pass with global routing. The early check then waited for that
database and took 237 s.

CI's two placed-database checks need none of this. check_place.tcl reads
the constraints, clock gate enables, macros and supplies,
check_floorplan.py the outline, memories, rows, pins, layers, M7
reservation and scan chains, and ``signoff run --early`` the constraints,
exceptions and taps with ideal clocks and no parasitics. Only the tap rule
reads cell locations ("the cells that lie on a row"). The early check does
need stitched scan chains, since it leaves unjudged what an unstitched
database cannot show, so the database must have gone through the flow's
post-placement hook.

3. Fix
======

``make quick-place`` runs flow/quick_place.tcl on the flow's
2_floorplan.odb and writes build/flow/results/asap7/repeater_pcs/ci/
quick_place.odb under the key quick_place. The script removes the
synthesis buffers and buffers the ports as the flow's global placement
does, places by wirelength at the flow's density, runs the flow's
post-placement hook (scan stitching, scan port buffers, output hold
buffers) and writes the database. The flow's 3_1 and 3_2 steps are left
out. In the d131392 clone their output equals 2_floorplan.odb in every
instance, net, pin, row and supply wire. Run ci-02 added two settings: only
the slow corner is read, and the density penalty may grow by 10% an
iteration instead of 5%.

The following table compares the trials of the script at 3 threads. The
slow corner alone gave the same database as both corners.

=======================================  ==========  ==========  ========  =====  ==========
Trial                                    Wall        Placement   Hook      Iter.  HPWL (um)
=======================================  ==========  ==========  ========  =====  ==========
both corners, 5% step                    174 s       101 s       36 s      447    396,385
slow corner, 5% step, two runs           172, 190 s  124, 132 s  25, 32 s  447    396,385
slow corner, 5% step, overflow 0.2       181 s       129 s       32 s      399    \-
slow corner, 5% step, 256 x 256 bins     138 s       114 s       \-        437    \-
slow corner, 10% step (kept)             105 s       64 s        21 s      226    435,010
slow corner, 10% step, 5 initial iter.   121 s       66 s        32 s      224    438,306
slow corner, 20% step                    104 s       52 s        34 s      110    diverged
=======================================  ==========  ==========  ========  =====  ==========

Run-to-run spread on this machine was about 15%, so only the 10% step is a
clear gain. The 20% step diverged and stopped at 16% overflow, and the
bin trial ran without the hook. The 5% script placed every cell at the same
location at 1, 2 and 3 threads, and the kept script at 1 and 3, so the flow
lane's thread count may follow ``CI_JOBS``. The floorplan of ci-01 (1
thread) equals that of the d131392 clone (4 threads), and the synthesized
netlist of ci-01 has the same bytes as that clone's (sha256 b48f5d36).

4. What the checks see
======================

The quick database of ci-02 and the flow's global placement from ``make
global-place`` in the same build folder (3 threads, 13 min 4 s) differ in
the 4,642 buffers that design repair adds to the flow's (117,032 instances
against 112,390) and in 251 cells that it resizes. Flops, clock gates,
ties, taps, memories and the hook's 129 port and hold buffers are in both,
and both have 16 chains (112, 310, 310, twelve of 1,340 and one of 1,337
flops). The hook's chain numbering follows placement: two trials put
rxa_clk on chain 0 instead of tx_clk.

The early check's results on the two kinds of database are given in the
following table.

===========================  =======  =======  ======================  ==========================
Database                     Run      Threads  Cells on a row          Verdicts and figures
===========================  =======  =======  ======================  ==========================
flow's global placement      d131392  11       110,774 of 110,992      4 pass, 75,032 / 25 / 520
quick, 5% step               ci-01    3        106,223 of 106,350      4 pass, 75,032 / 25 / 520
quick, 10% step              ci-02    3        106,265 of 106,350      4 pass, 75,032 / 25 / 520
===========================  =======  =======  ======================  ==========================

The figures are timed endpoints, exceptions and excepted endpoints, and
max_delays_ns is 1 in every run. placement, constrained, exceptions and
sdc passed with the same item counts (2, 19, 3, 26) and the same notes.

check-flow passed on both quick databases. On a copy of the ci-01 quick
database with clock gate u_gate_rxa.u_gate.u_icg's enable moved to a TIEHI
output, it failed as it should:

::

    check_place (func): 7596 failures, listed in .../checks/place_func.txt
      check_place (func): clock gate u_gate_rxa.u_gate.u_icg has its enable tied
    check_place (shift): 7757 failures, listed in .../checks/place_shift.txt

After ci-01, ``make global-place`` ran the flow's 3_1, 3_2 and 3_3 steps
and nothing before them. The CI database had neither replaced the flow's
3_3_place_gp.odb nor touched its stage key.

5. Measured times
=================

The following table gives each part's wall and CPU time (user and system,
children included) as ci-01 and ci-02 recorded them in build/ci.

===============  =======  ===========  ===========  ===============
Part             Threads  ci-01 wall   ci-01 CPU    ci-02 wall, CPU
===============  =======  ===========  ===========  ===============
quick-place      1        1,057 s      1,101 s      147 s, 146 s
check-flow       1        144 s        142 s        164 s, 147 s
mutants          2        1,648 s      3,160 s      \-
bench            2        329 s        602 s        \-
xcheck           1        93 s         93 s         \-
model-test       1        1 s          1 s          \-
exceptions-test  1        2 s          2 s          \-
early            3        395 s        585 s        484 s, 642 s
whole run        3        41 min 7 s   94 min 46 s  \-
===============  =======  ===========  ===========  ===============

Inside ci-01's quick-place part, synthesis took 684 s (canonicalize 29 s,
1_2_yosys 623 s at 1.07 CPUs, 1_synth 32 s), the floorplan 150 s and the
quick placement 220 s. Run ci-02's quick placement alone took 147 s (global
placement 90 s, hook 32 s). Before, at 3 threads, the flow's global
placement steps took 13 min 4 s in the trial above.

The early check's length is set by two audit sessions of about one thread
each, which run one after the other at 3 threads and side by side at 6 or
more. Each took 121 to 186 s in the runs above, against 174 s and 138 s in
the d131392 clone. The 10% database's audits took 186 s and 182 s in ci-02,
and the 5% database's 165 s and 150 s in a repeat just after it, so the
faster placement may cost the early check up to half a minute. That is
within this machine's spread and was not settled.

6. Estimate at CI_JOBS=15
=========================

At ``CI_JOBS=15`` the flow lane runs at 4 threads and the check lane at 11.
The check lane's parts are unchanged, and in the d131392 clone they took
890 s together (mutants 620 s, bench 170 s, xcheck 97 s), so the early check
waits on the flow lane alone. The estimate is built from the step times in
the following table.

=====================================  ========  ============================================
Step                                   Time      Source
=====================================  ========  ============================================
synthesis (three steps)                684 s     ci-01
floorplan, and make between steps      153 s     ci-01
quick placement                        105 s     trial at 3 threads, kept script
early check                            240 s     237 s in the d131392 clone, audits of ci-02
critical path                          1,182 s   19.7 min
=====================================  ========  ============================================

This is an estimate, not a measurement. With the synthesis and floorplan
times of the ``yosys -d`` trial (571 s and 143 s for the main steps) it
would be 18.6 min. With those of the d131392 clone, where synthesis took
842 s and the floorplan about 180 s beside the 11-thread check lane, it would be
about 23 min. In that clone 1_2_yosys took 748 s of user CPU against 663 s in
ci-01 for the same netlist, so the check lane slows synthesis by more than
its thread count suggests, and the estimate has that risk.

7. Synthesis profile
====================

The trial synthesis with ``yosys -d`` took 570 s and wrote the same
netlist bytes as ci-01. The following table gives the passes over 3 s.

=============  =====  =========  =====
Pass           Calls  Time       Share
=============  =====  =========  =====
abc            2      379.5 s    59%
opt_clean      44     82.3 s     12%
opt_expr       70     64.0 s     10%
opt_merge      42     19.9 s     3%
opt_muxtree    22     9.5 s      1%
check          5      7.9 s      1%
opt_dff        36     6.5 s      1%
flatten        1      6.1 s      <1%
opt_reduce     16     5.9 s      <1%
techmap        2      5.2 s      <1%
stat           2      4.7 s      <1%
share          1      4.7 s      <1%
synth          2      4.1 s      <1%
wreduce        1      4.0 s      <1%
fsm_detect     1      3.6 s      <1%
=============  =====  =========  =====

The final mapping (abc with the speed script) took 319 s of the abc time,
and the 52 passes under 3.5 s took 26 s together. The reporting steps that
the netlist does not depend on are the stat with Liberty areas, the check
written to synth_check.txt, and the JSON dump with its memory report
(1.5 s, and 2.2 s for mem_dump.py). Together they take about 8 s, 1.4% of
the step, so synthesis was left unchanged.

8. Not run or not settled
=========================

* No run at ``CI_JOBS=15`` was made here, and no clean clone on an idle
  machine. Every time here was taken beside another flow run. Run ci-03
  (section 9) made that measurement later.
* The whole of ``.ci/run`` was not repeated on the final script. Run
  ci-02 ran only the parts that it changes.
* It was not settled whether the 10% database lengthens the early
  check's audits.
* The flow's own global placement was judged by the CI checks only in
  the d131392 clone, and is no longer judged by CI at all.

9. Run ci-03: the measured time
===============================

Run ci-03 is ``.ci/run`` in a clean clone of commit 3e4f4ba, with an
empty HOME, the default ``CI_JOBS=15`` (flow lane 4 threads, check lane
11) and nothing else running on the machine of run release-1.0. It passed
8 of 8 parts, and the whole script took 577 s (9 min 37 s). The parts'
wall times were:

===============  =====  ==========
Part             Lane   Wall (s)
===============  =====  ==========
quick-place      flow   473.6
check-flow       flow   51.6
mutants          check  351.8
bench            check  85.2
xcheck           check  35.9
model-test       check  0.5
exceptions-test  check  0.7
early            both   101.8
===============  =====  ==========

The flow lane (quick-place and check-flow, 525 s) and then the early
check (102 s) make the critical path, against the estimate of 19.7 min
above. That machine routed the block 2.8 times faster than route-05's
(runs/release_10.rst), so these times are those of a fast machine; the
processors were not compared, and a slower machine will take longer.
