..
   ===========================================================================
   route_09.rst: records of runs rtl-02, cts-01, route-09 and ci-07
   ===========================================================================

==========================================================
repeater_pcs: Runs rtl-02, cts-01, route-09 and ci-07
==========================================================

1. Rtl-02: the rtl check on the ECO database
=============================================

Run rtl-02 is ``signoff run signoff/repeater_pcs.toml --only rtl -j 8``
on route-08's ECO database (the database that release-1.1b reproduced),
with signoff 1.6d, in an output folder of its own. It asks whether the
rtl check's failure on the SDFH scan flops (run rtl-01) still stands.

It does: OPEN, 4 of 6 items passed in 610 s, and the same 2,540 of
18,335 registers and the output status_uncorrect_a differ from the RTL.
Of the points that are not proved (points.txt of the check), 1,067
registers differ, 692 are undecided and 1,473 are unmatched; 132
registers of the RTL and 40 of the final netlist have no partner,
although the same names stand on both sides (such as
u_config.u_parser_a.message_type and u_config.u_parser_a.nibble_index).
Excerpt: runs/reports/route_09/rtl_02.txt.

By the kit's Liberty the SDFH's next state is
``(!D*!SE)+(!D*!SI)+(SE*!SI)``, which is ``!D``, the DFFHQN's next
state, whenever SE is 0; the check compares with scan_en held at 0. The
row in tb/pending keeps its 'tool:' reason.

2. Cts-01: the clock tree stage without the register-gate move
===============================================================

flow/cts/pre_cts.tcl moves the six register gates of the receive paths
beside their regional gate before the tree is built, and post_cts.tcl
moves them there again after it. Run cts-01 is the clock tree stage on
route-08's placed database with the move of pre_cts.tcl taken out,
against the stage as committed
(runs/reports/route_09/cts_01.txt).

=========================================  ===================  ===================
Figure (tree stage log, SS)                as committed         cts-01 (no move)
=========================================  ===================  ===================
Regional gate output spread                7.3 ps               10.7 ps
core_clk sinks, earliest to latest         282.7 to 343.2 ps    290.1 to 350.7 ps
Skew at the sinks                          60.5 ps              60.6 ps
Worst setup slack after the stage          10.48 ps             10.48 ps
Worst hold slack after the stage           14.65 ps             14.81 ps
=========================================  ===================  ===================

The first load of each register gate's clock stood at the same distance
from the gate in both runs (86.5, 18.2, 46.0, 98.1, 22.2 and 74.1 um):
the move does not decide where the tree builder puts the gates' first
buffers. It does shift legalization, and without it the gate spread and
the sinks' arrivals came out worse, so the move stays for release 1.1,
with a comment that cites this run.

3. Route-09: the flow with the mended review notes
===================================================

Commit fbb31e4 puts the halfway buffer of the trunk and of the ECO
stage's slew repair into one procedure (buffer_halfway in
flow/cts/clock_edit.tcl, measured from cell centres in both), the spare
cells' dont_touch rule into one procedure (mark_spare_cells in
flow/hooks/spare_marks.tcl, called by the spare-cell hook and by the ECO
merge) and the rtl stand-in's command line into one Makefile variable.
Before the commit, global placement, detailed placement and the clock tree
stage were rerun on route-08's inputs: 3_3_place_gp.odb, 3_place.odb and
4_cts.odb equalled route-08's byte for byte, and mark_spare_cells marked
the same 1,332 objects that the database carried.

Run route-09 is ``make eco NUM_CORES=12`` in the main checkout at commit
fbb31e4, from the placed database on. It ended with exit status 0 after
1 h 35 min. Its routed, final and ECO databases were not compared with
route-08's before the machine was replaced, and they are lost with it:
route-09 decides nothing beyond the exit status. The clean-clone run of
the same commit rebuilds them (release_11c.rst).

4. Ci-07
========

Run ci-07 is ``.ci/run`` in a clean clone of commit fbb31e4 with an
empty HOME and ``CI_JOBS=3``, beside route-09 at 12 threads. All nine
parts passed in 30 min: mutants 1,221 s, quick-place 409 s, bench 186 s,
early 172 s, gates 167 s, check-flow 55 s and xcheck 30 s. At three
threads it is longer than CI's 20 minutes; ci-06 (``CI_JOBS=15``, idle
machine) gives the CI figure, 12 min 13 s.

5. Not done
===========

* The rtl check's scripts were not read; why the SDFH cell trips it in
  release 1.1 and did not in release 1.0 is not known.
* Route-09's databases were not compared with route-08's (section 3).
