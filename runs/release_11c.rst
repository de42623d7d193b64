..
   ===========================================================================
   release_11c.rst: the third clean-clone run of release 1.1
   ===========================================================================

====================================================
repeater_pcs: Runs rtl-03 and release-1.1c
====================================================

1. Why
======

The machine was replaced after run route-09 (runs/route_09.rst), and its
databases were lost before they were compared with route-08's. Commit
fbb31e4 changed the trunk, the ECO stage and the spare-cell hook (one
procedure each for shared code). Release-1.1c rebuilds the block from
that commit in a clean clone, on the new machine, and tries the rtl
check's tool row again; rtl-03 tries the row on the floorplan database
first, so that a passing check would have been known early.

2. Rtl-03
=========

Run rtl-03 is ``make floorplan NUM_CORES=3`` in the main checkout at
commit 41fe0ef, then ``signoff run signoff/repeater_pcs.toml -D
variant=fp --only rtl -j 3`` with the floorplan database put where the
variant's 6_final.odb is read, as in run rtl-01. signoff 1.6d.

The check gave OPEN, 4 of 6 items, in 1,331 s: 2,479 of 18,337 registers
and the output status_uncorrect_a differ from the RTL, and 133 registers
of the RTL and 40 of the netlist have no partner, as in rtl-01 on the
floorplan database of route-07 (runs/reports/release_11c/rtl_03.txt).
On that database the SDFH flops have SI open and SE on scan_en, so the
chains' wiring plays no part. The row in tb/pending stays.

3. Release-1.1c
===============

Run release-1.1c is ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in
a clean clone of commit fbb31e4 with no build folder, started at 12:04 on
23 December as one command, on the new machine (15 cores of a 2.0 GHz
Xeon, 48 GB). Synthesis to the ECO stage's GDS took 3 h 39 min, detailed route
1 h 55 min of it (0 violations after the seventh pass, 43.5 GB at its
peak), against 57 min for route-08 on the old machine; the sign-off run
inside it took about 55 min (its slowest check, rtl, 3,237 s).

What it shows of the layout:

* global placement's database has the SHA-1 a94513b2 that route-08's had;
* the ECO stage's table equals release-1.1b's line for line: setup
  -11.14 ps before the Vt swaps and +9.06 ps after them, hold +6.04 ps
  (func) and +11.29 ps (shift), 13 pins over the slew limit before the
  swaps and none after, 118,638 signal nets, 295,289 instances, no new
  cell placed or routed (runs/reports/release_11c/eco_table.txt);
* the layout picture equals release-1.1b's byte for byte, and the
  rebuilt check found the LEF and the four Liberty views equal to the
  committed ones;
* the 15 figures that the run wrote to runs/signoff.csv equal
  release-1.1b's, power 77.48 mW, setup +9.1 ps and hold +6.0 ps among
  them.

The sign-off run gave SIGNOFF OPEN: 27 checks passed, and the only
failure is rtl, under its pending row whose reason starts with 'tool:'
(runs/reports/release_11c/signoff_summary.txt). The rtl check failed as
before, on 2,540 of 18,335 registers and status_uncorrect_a, with 132
registers of the RTL and 40 of the netlist without a partner. The mutant
check passed with three survivors of the top bench, those of release 1.0
(27 of 30 and 20 of 20): the memory gate mutant, which release-1.1b
counted as a survivor, is caught by the extra bench replay_banks_tb,
which fbb31e4 holds.

The own checks of ``make signoff`` gave the same reports as release-1.1b's
(runs/reports/release_11c/): the clock report (core_clk insertion
325.9 ps and skew 66.6 ps at the slow corner, 91.1% of core_clk flops
behind gates that close, all clock targets met), the M7 reservation, the
layout figures, the four-state reset check, the shift exception proof and
the spare-cell check (1,110 cells in 111 groups, 0.94%) passed with equal
text, and scan shift through all 16 chains passed with equal text but for
its run time (378 s). The rtl stand-in put the 18,159 scan flops back
to their DFFHQN twins (SE traced through 1,067 nets of the scan_en tree),
and signoff's rtl check passed 7 of 7 items on that netlist; 61 of 55,993
compare points rest on its random runs, as in release-1.1b
(runs/reports/release_11c/rtl_standin.txt). The trunk report of ``make
views``, which follows it, was still running when these records were
written and is not part of this record.

``signoff run --release`` was not run, since it allows nothing open and
the rtl row is.

4. Not done
===========

* The rtl check's scripts were not read; the row stays a tool item.
* ``make views`` of release-1.1c (the trunk report) did not finish before
  these records (section 3).
* The databases of release-1.1c could not be compared with release-1.1b's,
  which are gone with the old machine; the flow's log gives the first 20
  characters of each database's SHA-1, and of the earlier runs only global
  placement's (a94513b2, route-08) was recorded. The comparison rests on
  that, on the ECO stage's figures and on the views.
