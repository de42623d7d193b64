..
   ===========================================================================
   views_02.rst: record of runs views-01, views-02, tb-01 and ci-08
   ===========================================================================

=======================================================
repeater_pcs: Runs views-01, views-02, tb-01 and ci-08
=======================================================

1. Why
======

``make views`` of run release-1.1c (runs/release_11c.rst) had not finished
when that run was recorded, so its trunk report was not compared with
release-1.1b's. The Liberty views gave the block the sum of its cells'
areas, written without a semicolon, and no power figure at all. Two gate
benches repeated the device's port list. These runs close those points.

2. Views-01
===========

Run views-01 is ``make views NUM_CORES=12`` in the clean clone of run
release-1.1c (commit fbb31e4), on its build folder, on 23 December. The
view files were already there, so only the trunk report, the integration
tables and the spare-cell table were written, in about 3 minutes.

* The trunk report equals runs/reports/release_11b/trunk_report.txt byte
  for byte: insertion 325.9 ps and skew 66.6 ps for core_clk at SS, gate
  output spread 5.2 ps at SS and 9.0 ps at FF, 16,088 of 17,651 core_clk
  flops behind gates, and the same closed shares of every regional and
  leaf gate on the workload.
* The spare-cell table equals views/repeater_pcs_spare_cells.tsv.
* The integration tables hold the pin, supply, clock and scan tables of
  *repeater_pcs: Integration Datasheet*, sections 3 to 6, as they stand.

3. Views-02
===========

flow/views/timing_view.tcl now replaces the cell area that
write_timing_model writes (the sum of the instances' areas, 28,823.650
um2, with no semicolon) by the outline's area, 52,485.667 um2 as in the
LEF's SIZE, and adds a cell_leakage_power from OpenSTA's power report at
the view's corner (``report_power -corner CORNER -digits 6``, every cell
and memory). scripts/check_view_lib.tcl reads each written view back in a
session of its own and fails ``make views`` on a view that OpenSTA cannot
read, on a library with another cell, on an area other than the LEF's or
on a leakage that is missing, repeated or not above zero.

Run views-02:

* The four views were written with the new script from release-1.1c's ECO
  database into a scratch folder, one session each with one thread, and
  committed in views/ (commit ec9354f). Each differs from the view before
  only in two header lines, the area line and the new leakage line.
* In the release-1.1c clone, updated to commit ec9354f, ``make views
  NUM_CORES=12 VIEWS_JOBS=4`` wrote the four views again in about 5
  minutes, each passed scripts/check_view_lib.tcl
  (runs/reports/views_02/check_view_lib.txt), and each equals the committed
  one byte for byte. ``signoff run signoff/repeater_pcs.toml --only
  rebuilt`` there gave PASS, 5 of 5 items (runs/reports/views_02/rebuilt.txt).
* ``make views-test`` there: the good view passes, and a view cut off
  inside its first pin group, one with the cells' area, one with no
  leakage and one with a leakage of 0 each fail, beside the LEF and trunk
  report cases (runs/reports/views_02/views_test.txt).

=====  ==========  =================  ==============
Mode   Corner      Area, um2          Leakage, mW
=====  ==========  =================  ==============
func   SS (100 C)  52,485.667         2.5168
func   FF (0 C)    52,485.667         2.0949
shift  SS (100 C)  52,485.667         2.5106
shift  FF (0 C)    52,485.667         2.0952
=====  ==========  =================  ==============

The views still give no internal or switching power, whose figures follow
the chip's activity. A clean-clone ``make signoff`` has not been run on
commit ec9354f; the rebuilt check above ran on release-1.1c's build.

4. Tb-01
========

replay_banks_tb and gates_reset_tb connect the device by name (``.*``),
with the three scan inputs tied as before, and no longer repeat its port
list (commit ec9354f). Run tb-01 judges the changed benches:

* ``tests/gates/run.sh`` with four threads (what ``make gates`` runs): PASS
  in 254 s, every top-level, bypass, reset, unit and replay run as before,
  with replay_banks serving a replay from every retransmit memory of both
  transmitters.
* ``signoff run signoff/repeater_pcs.toml --only bench,coverage,mutants -j
  8``: bench 19 of 19 items in 204 s, coverage 99.0% of lines and 98.6% of
  branches in 228 s, mutants 27 of 30 and 20 of 20 in control logic in 657
  s, the figures of run release-1.1c's commit.

5. Ci-08
========

Run ci-08 is ``.ci/run`` in a clean clone of commit bc3e175 with an empty
HOME and ``CI_JOBS=6``, from 20:58 to 21:31 on 23 December, while run
rtl-09 (runs/rtl_04.rst) used eight threads beside it. All 9 parts passed
in 33 min 13 s: mutants 1,004 s, quick placement 1,305 s (one thread, in
the flow lane beside the checks), gates 366 s, early 274 s, bench 252 s,
check-flow 152 s, xcheck 94 s, model-test and exceptions-test under 2 s.
The CI of the landing of commit fe37d7c had passed in 1,377 s on the CI
machine.
